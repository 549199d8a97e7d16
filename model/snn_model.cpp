#include "snn_model.h"

#include <algorithm>

namespace snn {

namespace {

int floor_div(int value, int divisor) {
  int quotient = value / divisor;
  if ((value % divisor != 0) && ((value < 0) != (divisor < 0))) --quotient;
  return quotient;
}

int64_t shift_right_floor(int64_t value, int shift) {
  return value >= 0 ? (value >> shift) : ~((~value) >> shift);
}

uint16_t rotl16(uint16_t value, int amount) {
  return static_cast<uint16_t>((value << amount) | (value >> (16 - amount)));
}

// Serial-number order on the 32-bit microsecond count, which wraps every 2^32 us
bool at_or_after(uint32_t a, uint32_t b) { return static_cast<uint32_t>(a - b) < 0x80000000u; }

int sign_extend(uint32_t value, int bits) {
  uint32_t mask = 1u << (bits - 1);
  value &= (1u << bits) - 1;
  return static_cast<int>(value ^ mask) - static_cast<int>(mask);
}

}  // namespace

// LANE ARITHMETIC

int32_t decay_fraction(int k) {
  static const int32_t table[8] = {65536, 60097, 55109, 50535, 46341, 42495, 38968, 35734};
  return table[k & 7];
}

int32_t saturate(int32_t value) {
  return std::clamp(value, static_cast<int32_t>(potential_min), static_cast<int32_t>(potential_max));
}

int32_t decay(int32_t potential, uint32_t dt, uint16_t random) {
  if (dt >= static_cast<uint32_t>(rest_dt)) return 0;
  int64_t product = static_cast<int64_t>(potential) * decay_fraction(dt & 7);
  int64_t shifted = shift_right_floor(product, static_cast<int>(dt >> 3));
  return static_cast<int32_t>(shift_right_floor(shifted + random, 16));
}

Xoroshiro32pp Xoroshiro32pp::seeded(int map, int lane) {
  uint32_t n = 0x9E3779B9u * static_cast<uint32_t>(25 * map + lane + 1);
  Xoroshiro32pp generator;
  generator.s0 = static_cast<uint16_t>(n & 0xFFFF);
  generator.s1 = static_cast<uint16_t>(n >> 16);
  return generator;
}

uint16_t Xoroshiro32pp::next() {
  uint16_t result = static_cast<uint16_t>(rotl16(static_cast<uint16_t>(s0 + s1), 9) + s0);
  uint16_t t = s1 ^ s0;
  s0 = static_cast<uint16_t>(rotl16(s0, 13) ^ t ^ static_cast<uint16_t>(t << 5));
  s1 = rotl16(t, 10);
  return result;
}

// WINDOW MAPPING

LaneTarget lane_target(int event_x, int event_y, int lane) {
  int row_x = lane / 5;
  int row_y = lane % 5;

  int offset_x = event_x - 2;
  int block_x = floor_div(offset_x, 5);
  int phase_x = offset_x - 5 * block_x;
  int offset_y = event_y - 2;
  int block_y = floor_div(offset_y, 5);
  int phase_y = offset_y - 5 * block_y;

  LaneTarget target;
  target.x = 5 * (block_x + (row_x < phase_x ? 1 : 0)) + row_x;
  target.y = 5 * (block_y + (row_y < phase_y ? 1 : 0)) + row_y;
  target.tap = 5 * (target.x - event_x + 2) + (target.y - event_y + 2);
  target.clipped = target.x < 0 || target.x >= map_width || target.y < 0 || target.y >= map_height;
  return target;
}

int lane_of(int x, int y) { return 5 * (x % 5) + (y % 5); }

int address_of(int x, int y) { return block_rows * (x / 5) + (y / 5); }

int tile_of(int x, int y) { return tile_columns * (y / tile_size) + x / tile_size; }

// OUTPUT WORD BUILDERS

uint32_t feature_word(int map, int x, int y, uint32_t time) {
  return 0x80000000u | (static_cast<uint32_t>(map & 3) << 29) | (static_cast<uint32_t>(x & 0xFF) << 21) |
         (static_cast<uint32_t>(y & 0x7F) << 14) | (time & 0x1FFF);
}

uint32_t control_word(unsigned type, int group, uint32_t payload) {
  return ((type & 0xF) << 27) | (static_cast<uint32_t>(group & 1) << 26) | (payload & 0x3FFFFFF);
}

// MODEL STATE

Model::Model(bool stereo) : stereo_(stereo) { reset(); }

void Model::reset() {
  for (int map = 0; map < map_count; ++map) {
    shadow_[map] = KernelSet{};
    active_[map] = KernelSet{};
    for (int lane = 0; lane < lane_count; ++lane) generators_[map][lane] = Xoroshiro32pp::seeded(map, lane);
    neurons_[map].assign(map_width * map_height, Neuron{});
    regions_[map] = Region{};
    regions_[map].active.set();
    regions_[map].shadow.set();
  }
  channels_ = {};
  groups_ = {};
  swap_time_ = 0;
  source_register_ = 0;
  selected_ = 0;
  phase_ = Phase::issuing;
}

int Model::potential(int map, int x, int y) const {
  const Neuron& neuron = neurons_[map][x * map_height + y];
  return neuron.active ? neuron.potential : 0;
}

// REGISTER WRITES

void Model::write_register(uint16_t address, uint32_t data) {
  if (address == r_source) {
    source_register_ = static_cast<int>(data & 1);
    return;
  }
  if (address == r_swap_time) {
    swap_time_ = data;
    return;
  }
  if (address == r_swap_arm) {
    for (int group = 0; group < group_count(); ++group) {
      bool arm = (data >> group) & 1;
      groups_[group].swap_armed = arm;
      if (arm) groups_[group].swap_at = swap_time_;
    }
    return;
  }
  if (address >= r_limit_base && address < r_limit_base + map_count) {
    RateLimit& limit = regions_[address - r_limit_base].shadow_limit;
    limit.count = data & 0xFFFF;
    limit.shift = static_cast<int>((data >> 16) & 0xF);
    return;
  }
  if (address >= r_mask_base && address < r_mask_base + mask_map_stride * map_count) {
    int map = (address - r_mask_base) / mask_map_stride;
    int word = (address - r_mask_base) % mask_map_stride;
    if (word >= mask_words) return;
    Region& region = regions_[map];
    for (int bit = 0; bit < tiles_per_write; ++bit) region.shadow[tiles_per_write * word + bit] = (data >> bit) & 1;
    region.written = true;
    return;
  }
  if (address < r_kernel_base || address >= r_kernel_base + 64 * map_count) return;

  int map = (address - r_kernel_base) >> 6;
  unsigned offset = address & 0x3F;
  KernelSet& shadow = shadow_[map];
  if (offset < k_tap0 + lane_count) {
    shadow.taps[0][offset - k_tap0] = static_cast<int8_t>(sign_extend(data, 8));
  } else if (offset >= k_tap1 && offset < k_tap1 + lane_count) {
    shadow.taps[1][offset - k_tap1] = static_cast<int8_t>(sign_extend(data, 8));
  } else if (offset == k_threshold) {
    shadow.threshold = sign_extend(data, 11);
  } else if (offset == k_tick_shift) {
    shadow.tick_shift = static_cast<int>(std::clamp<uint32_t>(data, tick_shift_min, tick_shift_max));
  }
}

// CHANNEL WORD DECODE

void Model::take(int channel, uint16_t word) {
  Channel& state = channels_[channel];

  if (state.pending == 2) {
    state.high = word;
    state.pending = 1;
    return;
  }
  if (state.pending == 1) {
    state.pending = 0;
    word_time(channel, (static_cast<uint32_t>(state.high) << 16) | word, true, state.kind);
    return;
  }

  if ((word >> 13) == marker_code) {
    uint32_t marker = word & 0x1FFF;
    uint32_t time = state.time + ((marker - (state.time & 0x1FFF)) & 0x1FFF);
    word_time(channel, time, false, 0);
    return;
  }
  if ((word >> 12) == full_time_code) {
    state.kind = (word >> 8) & 0xF;
    state.pending = 2;
    return;
  }

  int x = word >> 8;
  int y = (word >> 1) & 0x7F;
  if (x >= map_width || y >= map_height) {
    ++counters_.illegal[channel];
    return;
  }
  word_event(channel, x, y, word & 1);
}

// SOURCE SELECTION

void Model::word_event(int channel, int x, int y, int pol) {
  if (stereo_) {
    issue_event(channel, channel, x, y, pol);
    return;
  }
  if (channel == selected_ && phase_ == Phase::issuing) {
    issue_event(0, channel, x, y, pol);
    return;
  }
  ++counters_.discarded[channel];
}

// A time word behind its channel's time is issued at the channel's time, so engine time never
// decreases. A full-time word more than 2^31 us behind cannot be told from one ahead and is taken.
// The first full-time word after reset is taken as it stands. A discarded time word sets the
// channel's time as it stands.
void Model::word_time(int channel, uint32_t time, bool full, unsigned kind) {
  Channel& state = channels_[channel];
  uint32_t& channel_time = state.time;
  uint32_t issue_at = (!state.known || at_or_after(time, channel_time)) ? time : channel_time;
  if (full) state.known = true;
  if (stereo_) {
    channel_time = issue_at;
    issue_time(channel, issue_at, full, kind);
    return;
  }

  if (channel != selected_) {
    channel_time = time;
    ++counters_.discarded[channel];
    return;
  }
  if (phase_ == Phase::await_full) {
    if (!full) {
      channel_time = time;
      ++counters_.discarded[channel];
      return;
    }
    phase_ = Phase::await_time;
  }
  if (phase_ == Phase::await_time) {
    if (!at_or_after(time, static_cast<uint32_t>(groups_[0].time))) {
      channel_time = time;
      ++counters_.discarded[channel];
      return;
    }
    phase_ = Phase::issuing;
  }

  channel_time = issue_at;
  issue_time(0, issue_at, full, kind);

  // A source change takes effect only after a marker of the old source.
  if (!full && source_register_ != selected_) {
    selected_ = source_register_;
    phase_ = Phase::await_full;
    ++counters_.source_starts[selected_];
  }
}

// ISSUE

void Model::advance(int group, uint32_t time) {
  Group& state = groups_[group];
  state.time += static_cast<uint32_t>(time - static_cast<uint32_t>(state.time));
}

void Model::check_swap(int group, uint32_t op_time) {
  Group& state = groups_[group];
  if (!state.swap_armed || !at_or_after(op_time, state.swap_at)) return;
  state.swap_armed = false;

  uint32_t changed = 0;
  for (int map = first_map(group); map < first_map(group) + maps_in_group(); ++map) {
    if (shadow_[map].tick_shift != active_[map].tick_shift) {
      changed |= 1u << map;
      clear_map(map);
    }
    active_[map] = shadow_[map];

    Region& region = regions_[map];
    if (region.written) {
      std::swap(region.active, region.shadow);
      region.written = false;
    }
    if (region.shadow_limit != region.limit) {
      region.limit = region.shadow_limit;
      region.passed = 0;
    }
  }

  output_.push_back({group, control_word(ow_swap, group, (changed << 22) | (op_time & 0x1FFF))});
  ++counters_.swaps[group];
}

void Model::clear_map(int map) {
  for (Neuron& neuron : neurons_[map]) neuron.active = false;
}

void Model::issue_time(int group, uint32_t time, bool full, unsigned kind) {
  advance(group, time);
  if (full) groups_[group].time_known = true;
  check_swap(group, time);

  if (full) {
    output_.push_back({group, control_word(ow_mark, group, (kind << 22) | (time & 0x1FFF))});
    ++counters_.marks[group];
  } else {
    ++counters_.markers[group];
  }
  output_.push_back({group, control_word(ow_marker, group, time)});
}

// An event whose tile is out in every map of its group is dropped here, after any swap due at
// it, so it steps no generator and makes no fire-mask entry.
void Model::issue_event(int group, int channel, int x, int y, int pol) {
  Group& state = groups_[group];
  uint32_t time = static_cast<uint32_t>(state.time);
  check_swap(group, time);

  int tile = tile_of(x, y);
  bool inside = false;
  for (int map = first_map(group); map < first_map(group) + maps_in_group(); ++map) inside |= regions_[map].active[tile];
  if (!inside) {
    ++counters_.in_drops[channel];
    return;
  }

  if (!state.time_known) ++counters_.events_before_time;
  ++counters_.events[group];

  for (int map = first_map(group); map < first_map(group) + maps_in_group(); ++map) {
    const KernelSet& kernel = active_[map];
    uint64_t tick = state.time >> kernel.tick_shift;
    uint32_t fired = 0;

    for (int lane = 0; lane < lane_count; ++lane) {
      uint16_t random = generators_[map][lane].next();
      LaneTarget target = lane_target(x, y, lane);
      if (target.clipped) continue;

      Neuron& neuron = neurons_[map][target.x * map_height + target.y];
      int32_t decayed = 0;
      if (neuron.active && tick - neuron.tick < static_cast<uint64_t>(rest_dt))
        decayed = decay(neuron.potential, static_cast<uint32_t>(tick - neuron.tick), random);

      int32_t sum = saturate(decayed + kernel.taps[pol][target.tap]);
      bool fire = sum >= kernel.threshold;
      neuron.potential = static_cast<int16_t>(fire ? 0 : sum);
      neuron.tick = tick;
      neuron.active = true;
      if (fire) fired |= 1u << lane;
    }

    for (int lane = 0; lane < lane_count; ++lane) {
      if (!(fired & (1u << lane))) continue;
      LaneTarget target = lane_target(x, y, lane);
      send_feature(group, map, target.x, target.y, time);
    }
  }
}

// OUTPUT FILTER

void Model::send_feature(int group, int map, int x, int y, uint32_t time) {
  Region& region = regions_[map];
  if (!region.active[tile_of(x, y)]) {
    ++counters_.mask_drops[map];
    return;
  }

  uint32_t window = time >> region.limit.shift;
  if (window != region.window) {
    region.window = window;
    region.passed = 0;
  }
  if (region.limit.count != 0 && region.passed >= region.limit.count) {
    ++counters_.limit_drops[map];
    return;
  }
  ++region.passed;
  output_.push_back({group, feature_word(map, x, y, time)});
}

}  // namespace snn
