#pragma once

#include <array>
#include <bitset>
#include <cstdint>
#include <string>
#include <vector>

namespace snn {

// GEOMETRY AND ENTRY
constexpr int map_width = 160;
constexpr int map_height = 120;
constexpr int lane_count = 25;
constexpr int map_count = 4;
constexpr int block_rows = 24;
constexpr int address_count = 768;
constexpr int potential_max = 1023;
constexpr int potential_min = -1024;
constexpr int rest_dt = 96;

// REGION TILES
constexpr int tile_size = 4;
constexpr int tile_columns = map_width / tile_size;
constexpr int tile_rows = map_height / tile_size;
constexpr int tile_count = tile_columns * tile_rows;
constexpr int tiles_per_write = 16;
constexpr int mask_words = tile_count / tiles_per_write;   // 75 writes per map

// CHANNEL WORDS
constexpr unsigned marker_code = 0x5;      // word[15:13]
constexpr unsigned full_time_code = 0xC;   // word[15:12]
constexpr unsigned ft_link_up = 0;
constexpr unsigned ft_input_loss = 1;
constexpr unsigned ft_post_reset = 2;
constexpr unsigned ft_source_start = 3;
constexpr unsigned ft_link_down = 4;

// OUTPUT WORDS
constexpr unsigned ow_marker = 0;
constexpr unsigned ow_swap = 1;
constexpr unsigned ow_mark = 6;

// ENGINE REGISTERS
constexpr uint16_t r_source = 0x2000;
constexpr uint16_t r_swap_time = 0x2008;
constexpr uint16_t r_swap_arm = 0x2009;
constexpr uint16_t r_kernel_base = 0x2100;
constexpr unsigned k_tap0 = 0x00;
constexpr unsigned k_tap1 = 0x20;
constexpr unsigned k_threshold = 0x3E;
constexpr unsigned k_tick_shift = 0x3F;
constexpr int tick_shift_min = 4;
constexpr int tick_shift_max = 11;
constexpr int threshold_reset = 256;

// REGION AND LIMIT REGISTERS
constexpr uint16_t r_limit_base = 0x2014;   // + map
constexpr uint16_t r_mask_base = 0x2200;    // + 128 * map + word
constexpr int mask_map_stride = 128;

// LANE ARITHMETIC
int32_t decay_fraction(int k);
int32_t saturate(int32_t value);
int32_t decay(int32_t potential, uint32_t dt, uint16_t random);

struct Xoroshiro32pp {
  uint16_t s0 = 0;
  uint16_t s1 = 0;

  static Xoroshiro32pp seeded(int map, int lane);
  uint16_t next();
};

// WINDOW MAPPING
struct LaneTarget {
  int x;
  int y;
  int tap;        // 5*i + j
  bool clipped;
};

LaneTarget lane_target(int event_x, int event_y, int lane);
int lane_of(int x, int y);
int address_of(int x, int y);

// OUTPUT WORD BUILDERS
uint32_t feature_word(int map, int x, int y, uint32_t time);
uint32_t control_word(unsigned type, int group, uint32_t payload);

struct KernelSet {
  std::array<std::array<int8_t, lane_count>, 2> taps{};
  int threshold = threshold_reset;
  int tick_shift = tick_shift_min;
};

// Tile bit set means the tile is inside the region
using TileMask = std::bitset<tile_count>;

int tile_of(int x, int y);

struct RateLimit {
  uint32_t count = 0;        // N, 0 is off
  int shift = 0;             // k, window of 2^k us

  bool operator==(const RateLimit& other) const { return count == other.count && shift == other.shift; }
  bool operator!=(const RateLimit& other) const { return !(*this == other); }
};

struct OutputWord {
  int group;
  uint32_t word;
};

struct Counters {
  std::array<uint64_t, 2> events{};          // per group
  std::array<uint64_t, 2> markers{};
  std::array<uint64_t, 2> marks{};
  std::array<uint64_t, 2> swaps{};
  std::array<uint64_t, 2> illegal{};         // per channel
  std::array<uint64_t, 2> discarded{};       // per channel, words
  std::array<uint64_t, 2> source_starts{};   // per channel
  uint64_t events_before_time = 0;           // events issued before the first full-time word
  std::array<uint32_t, 2> in_drops{};        // per channel, kept over engine resets like the others
  std::array<uint32_t, map_count> mask_drops{};
  std::array<uint32_t, map_count> limit_drops{};
};

class Model {
 public:
  explicit Model(bool stereo);

  void reset();
  void write_register(uint16_t address, uint32_t data);
  void take(int channel, uint16_t word);

  std::vector<OutputWord>& output() { return output_; }
  const std::vector<OutputWord>& output() const { return output_; }
  const Counters& counters() const { return counters_; }
  bool stereo() const { return stereo_; }
  int group_count() const { return stereo_ ? 2 : 1; }
  int group_of_map(int map) const { return stereo_ ? map / 2 : 0; }

  // INSPECTION
  int potential(int map, int x, int y) const;
  uint32_t engine_time(int group) const { return static_cast<uint32_t>(groups_[group].time); }
  uint32_t channel_time(int channel) const { return channels_[channel].time; }
  int selected_source() const { return selected_; }
  const KernelSet& active_kernel(int map) const { return active_[map]; }
  const Xoroshiro32pp& generator(int map, int lane) const { return generators_[map][lane]; }
  bool partial_full_time(int channel) const { return channels_[channel].pending != 0; }
  const TileMask& active_mask(int map) const { return regions_[map].active; }
  const RateLimit& active_limit(int map) const { return regions_[map].limit; }

 private:
  enum class Phase { issuing, await_full, await_time };

  struct Neuron {
    int16_t potential = 0;
    bool active = false;       // false means at rest
    uint64_t tick = 0;         // full tick of the last write
  };

  struct Channel {
    uint32_t time = 0;
    bool known = false;        // a full-time word taken since reset
    int pending = 0;           // data words still due in a full-time group
    unsigned kind = 0;
    uint16_t high = 0;
  };

  // Region mask banks and limit of one map. Both banks exchange at a swap only if the map's
  // shadow bank was written since the group's last swap.
  struct Region {
    TileMask active;
    TileMask shadow;
    bool written = false;
    RateLimit limit;
    RateLimit shadow_limit;
    uint32_t window = 0;       // t >> k of the last feature that reached the limit
    uint32_t passed = 0;       // features passed in that window
  };

  struct Group {
    uint64_t time = 0;         // engine time, unwrapped
    bool time_known = false;
    bool swap_armed = false;
    uint32_t swap_at = 0;      // swap time latched when armed
  };

  void word_event(int channel, int x, int y, int pol);
  void word_time(int channel, uint32_t time, bool full, unsigned kind);
  int route(int channel, bool is_event, uint32_t time);

  void issue_event(int group, int channel, int x, int y, int pol);
  void send_feature(int group, int map, int x, int y, uint32_t time);
  void issue_time(int group, uint32_t time, bool full, unsigned kind);
  void check_swap(int group, uint32_t op_time);
  void advance(int group, uint32_t time);
  void clear_map(int map);
  int first_map(int group) const { return stereo_ ? 2 * group : 0; }
  int maps_in_group() const { return stereo_ ? 2 : 4; }

  bool stereo_;
  std::array<KernelSet, map_count> shadow_;
  std::array<KernelSet, map_count> active_;
  std::array<std::array<Xoroshiro32pp, lane_count>, map_count> generators_;
  std::array<std::vector<Neuron>, map_count> neurons_;
  std::array<Region, map_count> regions_;
  std::array<Channel, 2> channels_;
  std::array<Group, 2> groups_;
  uint32_t swap_time_ = 0;
  int source_register_ = 0;
  int selected_ = 0;
  Phase phase_ = Phase::issuing;
  std::vector<OutputWord> output_;
  Counters counters_;
};

}  // namespace snn
