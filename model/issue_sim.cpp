#include "issue_sim.h"

#include <algorithm>

#include "snn_model.h"

namespace snn {

namespace {

// ITEM AND OPERATION KINDS
constexpr int item_event = 0;
constexpr int item_marker = 1;
constexpr int item_full = 2;
constexpr int item_illegal = 3;

constexpr int op_event = 0;
constexpr int op_marker = 1;
constexpr int op_scrub = 2;
constexpr int op_clear = 3;
constexpr int op_swap = 4;
constexpr int op_mark = 5;

// SEQUENCER STATES
enum State { run, calc_split, calc_scale, calc_jump, decide, step_time, pass, emit_time, swap, swap_post };

constexpr int queue_depth = 4;
constexpr int slot_depth = 3;
constexpr int history_depth = 3;
constexpr int loop_depth = 4;
constexpr unsigned swap_gap = 16;
constexpr unsigned scrubs_per_tick = 48;
constexpr unsigned max_step_ticks = 15;
constexpr uint16_t r_swap_arm_address = 0x2009;

bool at_or_after(uint32_t a, uint32_t b) { return static_cast<uint32_t>(a - b) < 0x80000000u; }

uint32_t stamps_at(uint32_t time, const std::array<int, 4>& shift, unsigned mask) {
  uint32_t stamps = 0;
  for (int map = 0; map < map_count; ++map)
    if (mask >> map & 1) stamps |= ((time >> (4 + shift[map])) & 127u) << (7 * map);
  return stamps;
}

unsigned changed_maps(const std::array<int, 4>& active, const std::array<int, 4>& shadow) {
  unsigned changed = 0;
  for (int map = 0; map < map_count; ++map)
    if (active[map] != shadow[map]) changed |= 1u << map;
  return changed;
}

bool near(int a, int b) {
  unsigned diff = static_cast<unsigned>(a - b) & 0x1FF;
  return diff <= 4 || diff >= 0x1FC;
}

int clamp_shift(uint32_t value) {
  if (value < 4) return 0;
  if (value > 11) return 7;
  return static_cast<int>(value - 4);
}

}  // namespace

IssueSim::IssueSim(const IssueConfig& config) : config_(config) { reset(); }

void IssueSim::reset() {
  for (auto& channel : channels_) channel.clear();
  for (auto& pops : pops_) pops.clear();
  writes_.clear();
  counters_ = {};
  bad_pops_ = 0;
  first_bad_pop_.clear();
  last_pick_ = false;
  taken_valid_ = false;
  taken_channel_ = 0;
  taken_word_ = 0;
  full_phase_ = {};
  full_high_ = {};
  full_ahead_ = {};
  full_ahead_borrow_ = {};
  channel_known_ = {};
  channel_time_ = {};
  item_valid_ = false;
  item_kind_ = 0;
  item_channel_ = 0;
  item_word_ = 0;
  item_time_ = 0;
  swap_time_ = 0;
  swap_armed_ = {};
  swap_at_ = {};
  shadow_shift_ = {};
  for (int map = 0; map < map_count; ++map) {
    active_mask_[map].set();
    shadow_mask_[map].set();
  }
  mask_written_ = {};
  for (int index = 0; index < 2; ++index) {
    Group group;
    group.map_mask = config_.stereo ? (index == 0 ? 0x3u : 0xCu) : 0xFu;
    group.last_channel = index;
    group.credits = config_.credits;
    group.issued_age = {loop_depth, loop_depth, loop_depth};
    groups_[index] = group;
  }
}

void IssueSim::offer(int channel, uint16_t word, uint64_t cycle) { channels_[channel].push_back({word, cycle}); }

void IssueSim::pop(int group, uint64_t cycle) { pops_[group].push_back(cycle); }

bool IssueSim::write_register(uint64_t cycle, uint16_t address, uint32_t data) {
  writes_.push_back({cycle, address, data});
  return address != r_source;
}

bool IssueSim::swap_pending(const Group& group) const {
  for (size_t index = 0; index < group.items.size(); ++index)
    if (group.items[index].swap && (index != 0 || !group.swap_applied)) return true;
  return false;
}

void IssueSim::flip_masks(int group) {
  for (int map = 0; map < map_count; ++map) {
    if (!(groups_[group].map_mask >> map & 1) || !mask_written_[map]) continue;
    std::swap(active_mask_[map], shadow_mask_[map]);
    mask_written_[map] = false;
  }
}

bool IssueSim::drained() const {
  if (!channels_[0].empty() || !channels_[1].empty() || taken_valid_ || item_valid_) return false;
  for (const Group& group : groups_)
    if (!group.items.empty() || group.emit_valid || !group.slots.empty() || group.state != run || group.debt != 0)
      return false;
  return true;
}

uint64_t IssueSim::group_cycles(int group) const {
  const Group& entry = groups_[group];
  return entry.first_issue < 0 ? 0 : static_cast<uint64_t>(entry.last_issue - entry.first_issue + 1);
}

void IssueSim::run_until(uint64_t cycle) {
  while (now_ < cycle) step();
}

void IssueSim::run_until_drained(uint64_t limit) {
  while (!drained() && now_ < limit) step();
}

void IssueSim::step() {
  const int groups = config_.stereo ? 2 : 1;

  // TAKE ARBITRATION
  // Only channel A feeds group 0 in the mono image, and channel B is read and discarded.
  std::array<bool, 2> wants{};
  for (int channel = 0; channel < 2; ++channel) {
    bool valid = !channels_[channel].empty() && channels_[channel].front().cycle <= now_;
    bool drain_safe = !config_.stereo && channel == 1;
    int level = static_cast<int>(groups_[config_.stereo ? channel : 0].items.size());
    bool room = level + taken_valid_ + item_valid_ < queue_depth;
    wants[channel] = valid && (drain_safe || room);
  }
  bool take = wants[0] || wants[1];
  int pick = (wants[0] && wants[1]) ? !last_pick_ : wants[1];

  // WORD DECODE
  bool decoded_item = false;
  int decoded_kind = item_illegal;
  uint32_t decoded_time = 0;
  if (taken_valid_) {
    int channel = taken_channel_;
    uint16_t word = taken_word_;
    uint32_t base = channel_time_[channel];
    int phase = full_phase_[channel];
    bool is_header = (word >> 12) == full_time_code;
    bool is_marker = (word >> 13) == marker_code;
    bool is_event = (word >> 8) < map_width && ((word >> 1) & 0x7F) < map_height;
    bool decoded_full = phase == 2;
    decoded_kind = decoded_full ? item_full : is_marker ? item_marker : is_event ? item_event : item_illegal;
    decoded_item = decoded_full || (phase == 0 && !is_header);
    if (decoded_full) {
      bool ahead = word < (base & 0xFFFF) ? full_ahead_borrow_[channel] : full_ahead_[channel];
      decoded_time = (!channel_known_[channel] || ahead) ? (uint32_t{full_high_[channel]} << 16 | word) : base;
    } else if (is_marker) {
      uint32_t high = (base >> 13) + ((word & 0x1FFFu) < (base & 0x1FFFu) ? 1 : 0);
      decoded_time = (high << 13) | (word & 0x1FFFu);
    } else {
      decoded_time = base;
    }

    if (phase == 0 && is_header) {
      full_phase_[channel] = 1;
    } else if (phase == 1) {
      uint16_t high_diff = static_cast<uint16_t>(word - (base >> 16));
      full_high_[channel] = word;
      full_ahead_[channel] = high_diff < 0x8000;
      full_ahead_borrow_[channel] = static_cast<uint16_t>(high_diff - 1) < 0x8000;
      full_phase_[channel] = 2;
    } else if (decoded_full) {
      full_phase_[channel] = 0;
    }
    if (decoded_item && (decoded_kind == item_marker || decoded_kind == item_full)) channel_time_[channel] = decoded_time;
    if (decoded_item && decoded_kind == item_full) channel_known_[channel] = true;
  }

  // ISSUE DECISION
  bool forward = false;
  int item_group = config_.stereo ? item_channel_ : 0;
  if (item_valid_) {
    forward = item_kind_ != item_illegal && (config_.stereo || item_channel_ == 0);
    if (!forward) ++counters_[item_channel_].discards;
  }
  bool push_swap = swap_armed_[item_group] && item_kind_ != item_illegal && at_or_after(item_time_, swap_at_[item_group]);

  // REGION TEST
  // The banks flip where the swap is tagged, so a tagged event already meets the new mask. A
  // dropped event is queued only to carry its swap.
  bool dropped = false;
  if (item_valid_ && forward && push_swap) flip_masks(item_group);
  if (item_valid_ && forward && item_kind_ == item_event) {
    int tile = tile_of(item_word_ >> 8, (item_word_ >> 1) & 0x7F);
    dropped = true;
    for (int map = 0; map < map_count; ++map)
      if ((groups_[item_group].map_mask >> map & 1) && active_mask_[map][tile]) dropped = false;
    if (dropped) ++counters_[item_channel_].region_drops;
  }
  Item push_item;
  push_item.kind = item_kind_;
  push_item.x = item_word_ >> 8;
  push_item.y = (item_word_ >> 1) & 0x7F;
  push_item.time = item_time_;
  push_item.swap = push_swap;
  push_item.dropped = dropped;
  push_item.channel = item_channel_;
  std::array<bool, 2> push_valid{};
  push_valid[item_group] = item_valid_ && forward && (!dropped || push_swap);

  // REGISTER WRITES, SERVED TWO CYCLES AFTER REG_VALID
  std::array<bool, 2> hold{};
  for (int group = 0; group < 2; ++group) hold[group] = swap_pending(groups_[group]) || (push_valid[group] && push_swap);
  std::array<int, 4> next_shadow = shadow_shift_;
  std::array<bool, 2> next_armed = swap_armed_;
  std::array<uint32_t, 2> next_swap_at = swap_at_;
  uint32_t next_swap_time = swap_time_;
  if (push_valid[item_group] && push_swap) next_armed[item_group] = false;
  while (!writes_.empty() && writes_.front().cycle + 2 <= now_) {
    Write write = writes_.front();
    writes_.pop_front();
    if (write.cycle + 2 < now_) continue;
    if ((write.address >> 8) == (r_kernel_base >> 8)) {
      int map = (write.address >> 6) & 3;
      int group = config_.stereo ? map >> 1 : 0;
      if (hold[group]) ++refused_writes_;
      else if ((write.address & 0x3F) == k_tick_shift) next_shadow[map] = clamp_shift(write.data);
    } else if (write.address >= r_limit_base && write.address < r_limit_base + map_count) {
      int map = write.address - r_limit_base;
      int group = config_.stereo ? map >> 1 : 0;
      if (hold[group] || merger_pending(groups_[group])) ++refused_writes_;
    } else if (write.address >= r_mask_base && write.address < r_mask_base + mask_map_stride * map_count) {
      int map = (write.address - r_mask_base) / mask_map_stride;
      int word = (write.address - r_mask_base) % mask_map_stride;
      int group = config_.stereo ? map >> 1 : 0;
      if (word >= mask_words) continue;
      if (hold[group] || merger_pending(groups_[group])) {
        ++refused_writes_;
        continue;
      }
      for (int bit = 0; bit < tiles_per_write; ++bit)
        shadow_mask_[map][tiles_per_write * word + bit] = write.data >> bit & 1;
      mask_written_[map] = true;
    } else if (write.address == r_swap_time) {
      next_swap_time = write.data;
    } else if (write.address == r_swap_arm_address) {
      for (int group = 0; group < 2; ++group) {
        next_armed[group] = (write.data >> group & 1) && group < groups;
        if (write.data >> group & 1) next_swap_at[group] = swap_time_;
      }
    }
  }

  // GROUPS
  for (int group = 0; group < 2; ++group) {
    if (group < groups) step_group(groups_[group], push_valid[group], push_item);
  }
  shadow_shift_ = next_shadow;
  swap_armed_ = next_armed;
  swap_at_ = next_swap_at;
  swap_time_ = next_swap_time;

  // PIPELINE REGISTERS
  item_valid_ = taken_valid_ && decoded_item;
  item_kind_ = decoded_kind;
  item_channel_ = taken_channel_;
  item_word_ = taken_word_;
  item_time_ = decoded_time;

  taken_valid_ = take;
  if (take) {
    last_pick_ = pick;
    Offered offered = channels_[pick].front();
    channels_[pick].pop_front();
    if (offered.cycle != now_) {
      if (late_takes_ == 0)
        first_late_take_ = "word " + std::to_string(offered.word) + " on channel " + std::to_string(pick) +
                           " offered at cycle " + std::to_string(offered.cycle) + ", taken at " + std::to_string(now_);
      ++late_takes_;
    }
    taken_channel_ = pick;
    taken_word_ = offered.word;
  }
  ++now_;
}

void IssueSim::step_group(Group& group, bool push_valid, const Item& push_item) {
  // OP EMISSION
  bool head_valid = !group.items.empty();
  Item head = head_valid ? group.items.front() : Item{};
  bool head_swap_due = head.swap && !group.swap_applied;
  bool room = static_cast<int>(group.slots.size()) + group.emit_valid < slot_depth;
  bool slot_push = false;
  bool item_pop = false;
  bool emit_lane = false;
  Slot slot_in;
  slot_in.op.stamp = stamps_at(group.now_time, group.shift, group.map_mask);
  slot_in.channel = head_valid ? head.channel : group.last_channel;

  switch (group.state) {
    case run:
      if (group.debt != 0) {
        slot_push = room;
        slot_in.op.kind = op_scrub;
        slot_in.op.x = group.scrub_x;
        slot_in.op.y = group.scrub_y;
        emit_lane = true;
      } else if (head_valid && head.dropped && !head_swap_due) {
        item_pop = true;
      } else if (head_valid && head.kind == item_event && !head_swap_due) {
        slot_push = room;
        item_pop = room;
        slot_in.op.kind = op_event;
        slot_in.op.x = head.x;
        slot_in.op.y = head.y;
        emit_lane = true;
        slot_in.entry = true;
      }
      break;
    case pass:
      slot_push = room;
      slot_in.op.kind = group.pass_clear ? op_clear : op_scrub;
      slot_in.op.x = group.scrub_x;
      slot_in.op.y = group.scrub_y;
      emit_lane = true;
      break;
    case emit_time:
      if (!head_swap_due) {
        slot_push = room;
        item_pop = room;
        slot_in.op.kind = head.kind == item_full ? op_mark : op_marker;
        slot_in.entry = true;
      }
      break;
    case swap:
      slot_push = room;
      slot_in.op.kind = op_swap;
      slot_in.op.stamp = stamps_at(group.now_time, shadow_shift_, group.map_mask);
      slot_in.entry = true;
      break;
    default:
      break;
  }

  // HAZARD CHECK
  bool hazard = false;
  if (!group.slots.empty()) {
    const Slot& slot_head = group.slots.front();
    for (int h = 0; h < history_depth; ++h)
      if ((slot_head.conflict >> h & 1) && group.issued_age[h] < loop_depth) hazard = true;
  }
  bool issue = false;
  if (!group.slots.empty()) {
    const Slot& slot_head = group.slots.front();
    bool credit_ok = !slot_head.entry || group.credits != 0;
    bool swap_ok = slot_head.op.kind != op_swap || group.idle_count >= swap_gap;
    issue = !hazard && credit_ok && swap_ok;
  }

  // COUNTERS
  bool work = head_valid || group.emit_valid || !group.slots.empty() || group.state != run || group.debt != 0;
  bool stall = !group.slots.empty() && hazard;
  if (stall) ++counters_[group.slots.front().channel].stalls;
  if (!issue && !stall && work) ++counters_[slot_in.channel].idle;
  if (!group.slots.empty() && !stall && group.slots.front().entry && group.credits == 0) ++group.credit_waits;
  if (issue) {
    const Slot& slot_head = group.slots.front();
    IssueCounters& counter = counters_[slot_head.channel];
    ++counter.ops;
    if (slot_head.op.kind == op_event) ++counter.events;
    if (slot_head.op.kind == op_scrub || slot_head.op.kind == op_clear) ++counter.scrubs;
    if (group.first_issue < 0) group.first_issue = static_cast<int64_t>(now_);
    group.last_issue = static_cast<int64_t>(now_);
  }

  // EMISSION HISTORY AND CLASH
  Slot slot_entry = group.emit_slot;
  slot_entry.conflict = 0;
  for (int h = 0; h < history_depth; ++h) {
    const Emitted& earlier = group.history[h];
    if (group.emit_is_lane && earlier.lane && near(group.emit_slot.op.x, earlier.x) &&
        near(group.emit_slot.op.y, earlier.y) && group.emit_slot.op.stamp != earlier.stamp)
      slot_entry.conflict |= 1u << h;
  }

  // SEQUENCER
  Group next = group;
  if (item_pop) {
    next.swap_applied = false;
    next.last_channel = head.channel;
  }
  if (slot_push && emit_lane && slot_in.op.kind != op_event) {
    if (group.scrub_y == 117) {
      next.scrub_y = 2;
      next.scrub_x = group.scrub_x == 157 ? 2 : group.scrub_x + 5;
    } else {
      next.scrub_y = group.scrub_y + 5;
    }
  }

  switch (group.state) {
    case run:
      if (group.debt != 0) {
        if (room) next.debt = (group.debt - 1) & 0xFFF;
      } else if (head_valid && head_swap_due && head.kind == item_event) {
        next.state = swap;
      } else if (head_valid && head.kind != item_event) {
        next.target_time = head.time;
        if (group.fresh && head.kind == item_full) {
          next.now_time = head.time;
          next.fresh = false;
          next.state = emit_time;
        } else {
          next.first_calc = true;
          next.state = calc_split;
        }
      }
      break;

    case calc_split: {
      uint32_t high_diff = ((group.target_time >> 11) - (group.now_time >> 11)) & 0x1FFFFF;
      next.jump_far = (high_diff >> 7) != 0;
      next.jump_high = high_diff & 0x7F;
      next.gap = group.target_time - group.now_time;
      for (int map = 0; map < map_count; ++map) {
        int target_low = static_cast<int>((group.target_time >> 4 & 0x7F) >> group.shift[map]);
        int now_low = static_cast<int>((group.now_time >> 4 & 0x7F) >> group.shift[map]);
        next.low_moved[map] = static_cast<int8_t>(static_cast<uint8_t>(target_low - now_low));
      }
      next.state = calc_scale;
      break;
    }
    case calc_scale:
      for (int map = 0; map < map_count; ++map)
        next.ticks_moved[map] = ((group.jump_high << (7 - group.shift[map])) + static_cast<unsigned>(group.low_moved[map])) & 0xFFFF;
      next.state = calc_jump;
      break;
    case calc_jump: {
      unsigned map_big = 0, map_two = 0, map_one = 0, map_step = 0;
      for (int map = 0; map < map_count; ++map) {
        unsigned ticks = group.ticks_moved[map];
        if (group.jump_far || ticks >= static_cast<unsigned>(rest_dt)) map_big |= 1u << map;
        if (group.jump_far || ticks > max_step_ticks) map_step |= 1u << map;
        if (group.jump_far || ticks >= 2) map_two |= 1u << map;
        if (!group.jump_far && ticks == 1) map_one |= 1u << map;
      }
      next.map_step = map_step;
      if (group.first_calc) {
        next.orig_big = map_big & group.map_mask;
        next.orig_jump = (map_two & group.map_mask) != 0;
        next.orig_tick = (map_one & group.map_mask) != 0;
        next.first_calc = false;
      }
      next.state = decide;
      break;
    }
    case decide: {
      unsigned step_maps = group.map_step & ~group.orig_big & group.map_mask;
      if (step_maps != 0) {
        int best = 7;
        for (int map = 0; map < map_count; ++map)
          if ((step_maps >> map & 1) && group.shift[map] < best) best = group.shift[map];
        next.step_amount = (15u << (best + 4)) & 0xFFFF;
        next.state = step_time;
      } else {
        next.now_time = group.target_time;
        if (group.orig_jump) {
          next.pass_clear = true;
          next.pass_count = 0;
          next.pass_return = emit_time;
          next.state = pass;
        } else {
          if (group.orig_tick) next.debt = (group.debt + scrubs_per_tick) & 0xFFF;
          next.state = emit_time;
        }
      }
      break;
    }
    case step_time:
      next.now_time = group.gap <= group.step_amount ? group.target_time : group.now_time + group.step_amount;
      next.pass_clear = false;
      next.pass_count = 0;
      next.pass_return = calc_split;
      next.state = pass;
      break;

    case pass:
      if (room) {
        next.pass_count = group.pass_count + 1;
        if (group.pass_count == address_count - 1) next.state = group.pass_return;
      }
      break;

    case emit_time:
      if (head_swap_due) next.state = swap;
      else if (room) next.state = run;
      break;

    case swap:
      if (room) {
        next.swap_changed = group.map_mask & changed_maps(group.shift, shadow_shift_);
        for (int map = 0; map < map_count; ++map)
          if (group.map_mask >> map & 1) next.shift[map] = shadow_shift_[map];
        next.state = swap_post;
      }
      break;
    case swap_post:
      if (!group.emit_valid && group.slots.empty() && !group.op_valid && group.idle_count >= swap_gap) {
        next.swap_applied = true;
        next.pass_return = head.kind == item_event ? run : emit_time;
        if (group.swap_changed != 0) {
          next.pass_clear = true;
          next.pass_count = 0;
          next.state = pass;
        } else {
          next.state = head.kind == item_event ? run : emit_time;
        }
      }
      break;
    default:
      next.state = run;
      break;
  }

  // QUEUES
  if (item_pop) next.items.erase(next.items.begin());
  if (push_valid) next.items.push_back(push_item);
  if (issue) next.slots.erase(next.slots.begin());
  if (group.emit_valid) {
    next.slots.push_back(slot_entry);
    for (int h = history_depth - 1; h > 0; --h) next.history[h] = group.history[h - 1];
    next.history[0] = {group.emit_is_lane, group.emit_slot.op.x, group.emit_slot.op.y, group.emit_slot.op.stamp};
  }
  next.emit_valid = slot_push;
  next.emit_is_lane = emit_lane;
  next.emit_slot = slot_in;

  // OUTPUT
  if (issue) {
    next.issued_age[0] = 1;
    for (int h = 1; h < history_depth; ++h)
      next.issued_age[h] = group.issued_age[h - 1] < loop_depth ? group.issued_age[h - 1] + 1 : group.issued_age[h - 1];
  } else {
    for (int h = 0; h < history_depth; ++h)
      next.issued_age[h] = group.issued_age[h] < loop_depth ? group.issued_age[h] + 1 : group.issued_age[h];
  }
  next.op_valid = issue;

  // CREDITS
  bool entry_issued = issue && group.slots.front().entry;
  bool credit_return = false;
  if (config_.logged_pops) {
    int index = &group == &groups_[1];
    std::deque<uint64_t>& pops = pops_[index];
    credit_return = !pops.empty() && pops.front() <= now_;
    if (credit_return) {
      ++next.pops_done;
      bool early = group.entries_out == 0;
      bool crowded = pops.front() < now_;
      if (early || crowded) {
        if (bad_pops_ == 0)
          first_bad_pop_ = "pop of group " + std::to_string(index) + " logged for cycle " + std::to_string(pops.front()) +
                           ", " + (early ? "no entry issued before it" : "a pop already in that cycle") +
                           ", model cycle " + std::to_string(now_);
        ++bad_pops_;
      }
      pops.pop_front();
    }
  } else {
    credit_return = !group.credit_due.empty() && group.credit_due.front() <= now_;
    if (credit_return) next.credit_due.pop_front();
    if (entry_issued) next.credit_due.push_back(now_ + static_cast<uint64_t>(config_.credit_latency));
  }
  next.credits = group.credits - (entry_issued ? 1 : 0) + (credit_return ? 1 : 0);
  next.entries_issued = group.entries_issued + (entry_issued ? 1 : 0);
  next.entries_popped = group.entries_popped + (credit_return ? 1 : 0);
  if (entry_issued && group.slots.front().op.kind == op_swap) next.last_swap_entry = next.entries_issued;
  next.entries_out = std::max(0, group.entries_out - (credit_return ? 1 : 0)) + (entry_issued ? 1 : 0);
  next.peak_entries_out = std::max(group.peak_entries_out, next.entries_out);
  if (issue) next.idle_count = 0;
  else if (group.idle_count != 31) next.idle_count = group.idle_count + 1;

  group = std::move(next);
}

}  // namespace snn
