#include <cstdio>
#include <exception>
#include <functional>
#include <set>
#include <string>
#include <vector>

#include "issue_sim.h"
#include "snn_model.h"

namespace {

// TEST HARNESS
int check_failures = 0;

void report(bool ok, const std::string& text, int line) {
  if (ok) return;
  ++check_failures;
  std::printf("  line %d: %s\n", line, text.c_str());
}

#define CHECK(condition) report((condition), #condition, __LINE__)
#define CHECK_EQ(actual, expected)                                                                     \
  do {                                                                                                 \
    long long actual_value = static_cast<long long>(actual);                                           \
    long long expected_value = static_cast<long long>(expected);                                       \
    report(actual_value == expected_value,                                                             \
           std::string(#actual) + " = " + std::to_string(actual_value) + ", expected " +              \
               std::to_string(expected_value),                                                         \
           __LINE__);                                                                                  \
  } while (0)

struct Test {
  const char* name;
  std::function<void()> body;
};

std::vector<Test>& registry() {
  static std::vector<Test> tests;
  return tests;
}

struct Register {
  Register(const char* name, std::function<void()> body) { registry().push_back({name, body}); }
};

#define TEST(name)                       \
  void name();                           \
  Register register_##name(#name, name); \
  void name()

// INDEPENDENT REFERENCES
// Generator written bit by bit over a 32-bit state so that it shares no code with the model.
struct ReferenceGenerator {
  uint32_t low;
  uint32_t high;

  ReferenceGenerator(int map, int lane) {
    uint64_t n = (uint64_t{2654435769u} * static_cast<uint64_t>(25 * map + lane + 1)) % 4294967296ull;
    low = static_cast<uint32_t>(n % 65536);
    high = static_cast<uint32_t>(n / 65536);
  }

  static uint32_t rotate(uint32_t value, int amount) {
    for (int step = 0; step < amount; ++step) value = ((value * 2) % 65536) + (value / 32768);
    return value;
  }

  uint32_t next() {
    uint32_t result = (rotate((low + high) % 65536, 9) + low) % 65536;
    uint32_t mixed = low ^ high;
    low = rotate(low, 13) ^ mixed ^ ((mixed * 32) % 65536);
    high = rotate(mixed, 10);
    return result;
  }
};

uint32_t expect_feature(int map, int x, int y, uint32_t time) {
  return 0x80000000u + static_cast<uint32_t>(map) * 0x20000000u + static_cast<uint32_t>(x) * 0x200000u +
         static_cast<uint32_t>(y) * 0x4000u + time % 8192;
}
uint32_t expect_marker(int group, uint32_t time) { return static_cast<uint32_t>(group) * 0x4000000u + time % 67108864; }
uint32_t expect_swap(int group, uint32_t maps, uint32_t time) {
  return 0x08000000u + static_cast<uint32_t>(group) * 0x4000000u + maps * 0x400000u + time % 8192;
}
uint32_t expect_mark(int group, uint32_t kind, uint32_t time) {
  return 0x30000000u + static_cast<uint32_t>(group) * 0x4000000u + kind * 0x400000u + time % 8192;
}

// STREAM FUNCTIONS
uint16_t event(int x, int y, int pol) { return static_cast<uint16_t>(x * 256 + y * 2 + pol); }
uint16_t marker(uint32_t time) { return static_cast<uint16_t>(0xA000 + time % 8192); }

void full_time(snn::Model& model, int channel, unsigned kind, uint32_t time) {
  model.take(channel, static_cast<uint16_t>(0xC000 + kind * 256));
  model.take(channel, static_cast<uint16_t>(time >> 16));
  model.take(channel, static_cast<uint16_t>(time & 0xFFFF));
}

void set_tap(snn::Model& model, int map, int pol, int tap, int weight) {
  model.write_register(static_cast<uint16_t>(0x2100 + 64 * map + (pol ? 0x20 : 0) + tap),
                       static_cast<uint32_t>(weight) & 0xFF);
}

void set_all_taps(snn::Model& model, int map, int weight) {
  for (int pol = 0; pol < 2; ++pol)
    for (int tap = 0; tap < 25; ++tap) set_tap(model, map, pol, tap, weight);
}

void set_threshold(snn::Model& model, int map, int threshold) {
  model.write_register(static_cast<uint16_t>(0x2100 + 64 * map + 0x3E), static_cast<uint32_t>(threshold) & 0x7FF);
}

void set_shift(snn::Model& model, int map, uint32_t shift) {
  model.write_register(static_cast<uint16_t>(0x2100 + 64 * map + 0x3F), shift);
}

void arm_swap(snn::Model& model, uint32_t time, uint32_t groups) {
  model.write_register(0x2008, time);
  model.write_register(0x2009, groups);
}

std::vector<uint32_t> words_of(const snn::Model& model, int group) {
  std::vector<uint32_t> words;
  for (const snn::OutputWord& word : model.output())
    if (word.group == group) words.push_back(word.word);
  return words;
}

void check_words(const std::vector<uint32_t>& actual, const std::vector<uint32_t>& expected, int line) {
  bool same = actual == expected;
  std::string text = "output words differ:";
  if (!same) {
    for (size_t index = 0; index < std::max(actual.size(), expected.size()); ++index) {
      char row[64];
      std::snprintf(row, sizeof row, "\n    [%zu] %08x %08x", index, index < actual.size() ? actual[index] : 0u,
                    index < expected.size() ? expected[index] : 0u);
      text += row;
    }
  }
  report(same, text, line);
}

// A mono model with only the centre tap set on map 0, active from the first op at or after swap_time.
snn::Model centre_tap_model(int weight, int threshold, uint32_t swap_time = 0) {
  snn::Model model(false);
  set_tap(model, 0, 0, 12, weight);
  set_tap(model, 0, 1, 12, weight);
  set_threshold(model, 0, threshold);
  arm_swap(model, swap_time, 1);
  return model;
}

// LANE ARITHMETIC

TEST(decay_of_known_potential) {
  CHECK_EQ(snn::decay(1000, 11, 32768), 386);
  CHECK_EQ(snn::decay(1000, 11, 0), 385);
  CHECK_EQ(snn::decay(-1000, 11, 0), -386);
  CHECK_EQ(snn::decay(-1000, 11, 65535), -385);
  CHECK_EQ(snn::decay(1, 95, 65535), 1);
  CHECK_EQ(snn::decay(1, 95, 0), 0);
  CHECK_EQ(snn::decay(-1, 95, 0), -1);
  CHECK_EQ(snn::decay(-1, 95, 65535), 0);
  CHECK_EQ(snn::decay(1023, 96, 65535), 0);
  CHECK_EQ(snn::decay(-1024, 96, 0), 0);       // the formula would give -1 here
  CHECK_EQ(snn::decay(-1024, 95, 0), -1);
  CHECK_EQ(snn::decay(-1024, 127, 0), 0);
}

TEST(decay_table_values) {
  const int expected[8] = {65536, 60097, 55109, 50535, 46341, 42495, 38968, 35734};
  for (int k = 0; k < 8; ++k) CHECK_EQ(snn::decay_fraction(k), expected[k]);
}

TEST(decay_identity_at_zero_dt) {
  const int potentials[] = {-1024, -513, -1, 0, 1, 700, 1023};
  const int randoms[] = {0, 1, 12345, 32768, 65535};
  for (int potential : potentials)
    for (int random : randoms) CHECK_EQ(snn::decay(potential, 0, static_cast<uint16_t>(random)), potential);
}

TEST(saturation_limits) {
  CHECK_EQ(snn::saturate(1143), 1023);
  CHECK_EQ(snn::saturate(1023), 1023);
  CHECK_EQ(snn::saturate(-1024), -1024);
  CHECK_EQ(snn::saturate(-1152), -1024);
}

TEST(generator_first_outputs) {
  // Seed and first outputs of map 0 lane 0 worked by hand (n = 0x9E3779B9).
  snn::Xoroshiro32pp generator = snn::Xoroshiro32pp::seeded(0, 0);
  CHECK_EQ(generator.s0, 0x79B9);
  CHECK_EQ(generator.s1, 0x9E37);
  CHECK_EQ(generator.next(), 0x59E8);
  CHECK_EQ(generator.next(), 0x6863);

  const int cases[][2] = {{0, 0}, {1, 7}, {2, 17}, {3, 24}};
  for (const auto& pair : cases) {
    snn::Xoroshiro32pp model = snn::Xoroshiro32pp::seeded(pair[0], pair[1]);
    ReferenceGenerator reference(pair[0], pair[1]);
    for (int step = 0; step < 200; ++step) CHECK_EQ(model.next(), reference.next());
  }
}

// WINDOW MAPPING

TEST(lane_mapping_covers_window) {
  bool ok = true;
  for (int x = 0; x < snn::map_width && ok; ++x) {
    for (int y = 0; y < snn::map_height && ok; ++y) {
      std::set<int> neurons;
      for (int lane = 0; lane < 25; ++lane) {
        snn::LaneTarget target = snn::lane_target(x, y, lane);
        int i = target.x - x + 2;
        int j = target.y - y + 2;
        ok &= i >= 0 && i < 5 && j >= 0 && j < 5 && target.tap == 5 * i + j;
        ok &= ((target.x % 5 + 5) % 5) * 5 + ((target.y % 5 + 5) % 5) == lane;
        if (!target.clipped) {
          ok &= snn::lane_of(target.x, target.y) == lane;
          ok &= snn::address_of(target.x, target.y) == 24 * (target.x / 5) + target.y / 5;
        }
        neurons.insert(i * 5 + j);
      }
      ok &= neurons.size() == 25;
    }
  }
  CHECK(ok);
  CHECK_EQ(snn::address_of(159, 119), 767);
  CHECK_EQ(snn::lane_of(7, 9), 14);
}

TEST(clipping_at_four_edges) {
  snn::Model model = centre_tap_model(0, 1);
  set_all_taps(model, 0, 1);
  full_time(model, 0, 2, 1000);
  model.take(0, event(0, 0, 0));
  model.take(0, event(159, 119, 1));
  model.take(0, event(0, 119, 0));
  model.take(0, event(159, 0, 1));

  // With weight 1 and threshold 1 every in-range neuron fires once, lanes in bank order.
  std::vector<uint32_t> expected = {expect_swap(0, 0, 1000), expect_mark(0, 2, 1000), expect_marker(0, 1000)};
  const int corners[4][2] = {{0, 0}, {159, 119}, {0, 119}, {159, 0}};
  for (const auto& corner : corners) {
    for (int lane = 0; lane < 25; ++lane) {
      int x = 0, y = 0;
      for (int dx = -2; dx <= 2; ++dx) {
        for (int dy = -2; dy <= 2; ++dy) {
          int neuron_x = corner[0] + dx;
          int neuron_y = corner[1] + dy;
          if ((neuron_x + 10) % 5 * 5 + (neuron_y + 10) % 5 == lane) {
            x = neuron_x;
            y = neuron_y;
          }
        }
      }
      if (x >= 0 && x < 160 && y >= 0 && y < 120) expected.push_back(expect_feature(0, x, y, 1000));
    }
  }
  check_words(words_of(model, 0), expected, __LINE__);
  CHECK_EQ(expected.size(), 3 + 4 * 9);

  // Every lane of every map stepped once per event, clipped or not.
  for (int map = 0; map < 4; ++map) {
    for (int lane = 0; lane < 25; ++lane) {
      ReferenceGenerator reference(map, lane);
      for (int step = 0; step < 4; ++step) reference.next();
      CHECK_EQ(model.generator(map, lane).s0, reference.low);
      CHECK_EQ(model.generator(map, lane).s1, reference.high);
    }
  }
}

// NEURON UPDATE THROUGH THE STREAM

TEST(decay_through_stream_with_known_random) {
  snn::Model model = centre_tap_model(100, 1023);
  full_time(model, 0, 2, 1000000);
  model.take(0, event(10, 20, 0));
  CHECK_EQ(model.potential(0, 10, 20), 100);

  // Eleven ticks of 16 us later lane 0 draws its second output 0x6863 (26723), so the
  // decayed value is ((100 * 50535 >> 1) + 26723) >> 16 = 38 and the sum is 138.
  model.take(0, marker(1000000 + 11 * 16));
  model.take(0, event(10, 20, 1));
  CHECK_EQ(snn::lane_of(10, 20), 0);
  CHECK_EQ(model.potential(0, 10, 20), 138);
}

TEST(clipped_lane_steps_before_later_use) {
  snn::Model model = centre_tap_model(100, 1023);
  full_time(model, 0, 2, 1000000);
  model.take(0, event(0, 3, 0));   // lane 3 writes (0, 3), first output
  model.take(0, event(0, 0, 0));   // lane 3 is clipped (Y = -2), second output
  CHECK_EQ(model.potential(0, 0, 3), 100);
  ReferenceGenerator stepped(0, 3);
  stepped.next();
  stepped.next();
  CHECK_EQ(model.generator(0, 3).s0, stepped.low);
  CHECK_EQ(model.generator(0, 3).s1, stepped.high);

  model.take(0, marker(1000000 + 11 * 16));
  model.take(0, event(0, 3, 0));   // third output
  ReferenceGenerator reference(0, 3);
  reference.next();
  reference.next();
  uint32_t random = reference.next();
  CHECK_EQ(model.potential(0, 0, 3), snn::decay(100, 11, static_cast<uint16_t>(random)) + 100);
}

TEST(saturation_in_stream) {
  snn::Model low = centre_tap_model(-128, 1023);
  full_time(low, 0, 2, 5000);
  for (int index = 0; index < 8; ++index) low.take(0, event(30, 40, 0));
  CHECK_EQ(low.potential(0, 30, 40), -1024);
  low.take(0, event(30, 40, 0));
  CHECK_EQ(low.potential(0, 30, 40), -1024);

  // Eight adds of 127 reach 1016. The ninth saturates to 1023 and fires.
  snn::Model high = centre_tap_model(127, 1023);
  full_time(high, 0, 2, 5000);
  for (int index = 0; index < 8; ++index) high.take(0, event(30, 40, 0));
  CHECK_EQ(high.potential(0, 30, 40), 1016);
  high.take(0, event(30, 40, 0));
  CHECK_EQ(high.potential(0, 30, 40), 0);
  std::vector<uint32_t> words = words_of(high, 0);
  CHECK(!words.empty() && words.back() == expect_feature(0, 30, 40, 5000));
}

TEST(fire_and_reset_at_threshold) {
  snn::Model model = centre_tap_model(100, 200);
  full_time(model, 0, 2, 9000);
  model.take(0, event(12, 34, 1));
  CHECK_EQ(model.potential(0, 12, 34), 100);
  model.take(0, event(12, 34, 1));   // 200 >= 200 fires
  CHECK_EQ(model.potential(0, 12, 34), 0);
  model.take(0, event(12, 34, 1));
  CHECK_EQ(model.potential(0, 12, 34), 100);
  check_words(words_of(model, 0),
              {expect_swap(0, 0, 9000), expect_mark(0, 2, 9000), expect_marker(0, 9000), expect_feature(0, 12, 34, 9000)},
              __LINE__);

  snn::Model negative = centre_tap_model(-100, -50);
  full_time(negative, 0, 2, 9000);
  negative.take(0, event(12, 34, 1));
  CHECK_EQ(negative.potential(0, 12, 34), -100);
  CHECK_EQ(words_of(negative, 0).size(), 3 + 24);   // every other lane sums 0 >= -50 and fires
}

// TIME

TEST(marker_unwrap_across_8192) {
  snn::Model model(true);
  full_time(model, 0, 2, 8190);
  model.take(0, marker(8195));
  full_time(model, 1, 2, 3 * 8192 - 1);
  model.take(1, marker(3 * 8192 - 2));      // one behind unwraps to almost a period ahead
  CHECK_EQ(model.engine_time(0), 8195);
  CHECK_EQ(model.engine_time(1), 4 * 8192 - 2);
  check_words(words_of(model, 0), {0x30801FFEu, 0x00001FFEu, 0x00002003u}, __LINE__);
  check_words(words_of(model, 1), {expect_mark(1, 2, 24575), expect_marker(1, 24575), expect_marker(1, 32766)},
              __LINE__);
}

TEST(full_time_jump_of_half_an_hour) {
  snn::Model model = centre_tap_model(100, 1023);
  set_shift(model, 0, 11);
  full_time(model, 0, 2, 1000);
  model.take(0, event(10, 20, 0));
  CHECK_EQ(model.potential(0, 10, 20), 100);

  uint32_t later = 1000u + 1800000000u;
  full_time(model, 0, 1, later);
  CHECK_EQ(model.engine_time(0), 1800001000u);
  model.take(0, marker(later + 3));
  model.take(0, event(10, 20, 0));
  CHECK_EQ(model.potential(0, 10, 20), 100);

  // An hour ahead is more than 2^31 us away, so the word counts as behind and is held.
  full_time(model, 0, 0, later + 3 + 3600000000u);
  CHECK_EQ(model.engine_time(0), later + 3);
  check_words(words_of(model, 0),
              {expect_swap(0, 1, 1000), expect_mark(0, 2, 1000), expect_marker(0, 1000), expect_mark(0, 1, later),
               expect_marker(0, later), expect_marker(0, later + 3), expect_mark(0, 0, later + 3),
               expect_marker(0, later + 3)},
              __LINE__);
}

TEST(full_time_behind_engine_time) {
  snn::Model model = centre_tap_model(100, 1023);
  full_time(model, 0, 2, 50000);
  model.take(0, event(10, 20, 0));
  full_time(model, 0, 2, 100);            // behind: issued at engine time
  model.take(0, event(10, 20, 0));
  model.take(0, marker(50004));
  CHECK_EQ(model.engine_time(0), 50004);
  CHECK_EQ(model.potential(0, 10, 20), 200);
  check_words(words_of(model, 0),
              {expect_swap(0, 0, 50000), expect_mark(0, 2, 50000), expect_marker(0, 50000), expect_mark(0, 2, 50000),
               expect_marker(0, 50000), expect_marker(0, 50004)},
              __LINE__);
}

// Module time wraps from 2^32 - 1 to 0 every 71.6 minutes.
TEST(time_wrap_events_and_markers) {
  const uint32_t start = 0xFFFFFED4u;   // 2^32 - 300
  snn::Model model = centre_tap_model(100, 1023, start);
  full_time(model, 0, 2, start);
  CHECK_EQ(model.engine_time(0), start);
  model.take(0, marker(start + 150));
  model.take(0, marker(start + 292));   // 2^32 - 8, tick 0x0FFFFFFF
  model.take(0, event(10, 20, 0));
  model.take(0, marker(8));             // one 16 us tick later
  CHECK_EQ(model.engine_time(0), 8);

  // Lane 0 draws its second output 0x6863, so (100 * 60097 + 26723) >> 16 = 92 remains.
  model.take(0, event(10, 20, 0));
  CHECK_EQ(model.potential(0, 10, 20), 192);

  // 97 ticks later the neuron is at rest
  model.take(0, marker(200));
  full_time(model, 0, 1, 200 + 97 * 16);
  model.take(0, event(10, 20, 1));
  CHECK_EQ(model.potential(0, 10, 20), 100);
  CHECK_EQ(model.engine_time(0), 1752);
  check_words(words_of(model, 0),
              {expect_swap(0, 0, start), expect_mark(0, 2, start), expect_marker(0, start), expect_marker(0, start + 150),
               expect_marker(0, 0xFFFFFFF8u), expect_marker(0, 8), expect_marker(0, 200), expect_mark(0, 1, 1752),
               expect_marker(0, 1752)},
              __LINE__);

  // A jump across the wrap that passes 96 ticks also rests the neuron.
  snn::Model jump = centre_tap_model(100, 1023, start);
  full_time(jump, 0, 2, start);
  jump.take(0, event(10, 20, 0));
  full_time(jump, 0, 1, 97 * 16 - 300);
  jump.take(0, event(10, 20, 0));
  CHECK_EQ(jump.engine_time(0), 97 * 16 - 300);
  CHECK_EQ(jump.potential(0, 10, 20), 100);
}

TEST(time_wrap_swap_armed_after_wrap) {
  const uint32_t start = 0xFFFFFED4u;
  snn::Model model(false);
  set_tap(model, 0, 0, 12, 100);
  set_threshold(model, 0, 50);
  arm_swap(model, 100, 1);
  full_time(model, 0, 2, start);
  model.take(0, event(10, 20, 0));       // old kernel, all taps 0
  model.take(0, marker(start + 290));
  model.take(0, marker(96));
  model.take(0, event(10, 20, 0));
  model.take(0, marker(100));
  model.take(0, event(10, 20, 0));
  check_words(words_of(model, 0),
              {expect_mark(0, 2, start), expect_marker(0, start), expect_marker(0, start + 290), expect_marker(0, 96),
               expect_swap(0, 0, 100), expect_marker(0, 100), expect_feature(0, 10, 20, 100)},
              __LINE__);
  CHECK_EQ(model.counters().swaps[0], 1);
}

TEST(time_wrap_full_time_near_channel_time) {
  const uint32_t start = 0xFFFFFFF0u;    // 2^32 - 16
  snn::Model model = centre_tap_model(100, 1023, start);
  full_time(model, 0, 2, start);
  model.take(0, marker(2));              // channel time 2, after the wrap
  model.take(0, event(10, 20, 0));
  full_time(model, 0, 4, 0xFFFFFFFAu);   // 8 us behind, before the wrap: held
  CHECK_EQ(model.engine_time(0), 2);
  CHECK_EQ(model.channel_time(0), 2);
  model.take(0, event(10, 20, 0));
  CHECK_EQ(model.potential(0, 10, 20), 200);
  check_words(words_of(model, 0),
              {expect_swap(0, 0, start), expect_mark(0, 2, start), expect_marker(0, start), expect_marker(0, 2),
               expect_mark(0, 4, 2), expect_marker(0, 2)},
              __LINE__);

  // Just ahead across the wrap: taken
  snn::Model ahead = centre_tap_model(100, 1023, start);
  full_time(ahead, 0, 2, 0xFFFFFFFCu);
  full_time(ahead, 0, 1, 3);
  CHECK_EQ(ahead.engine_time(0), 3);
  CHECK_EQ(ahead.channel_time(0), 3);

  // The first full-time word after reset is taken even from the upper half of the range.
  snn::Model first(true);
  full_time(first, 1, 2, 0x80000000u);
  CHECK_EQ(first.engine_time(1), 0x80000000u);
}

TEST(swap_before_first_op_at_swap_time) {
  snn::Model model(false);
  set_tap(model, 0, 0, 12, 100);
  set_threshold(model, 0, 50);
  arm_swap(model, 5000, 1);
  full_time(model, 0, 2, 4990);
  model.take(0, event(10, 20, 0));   // old kernel, all taps 0
  model.take(0, marker(4996));
  model.take(0, marker(5002));
  model.take(0, event(10, 20, 0));
  check_words(words_of(model, 0),
              {expect_mark(0, 2, 4990), expect_marker(0, 4990), expect_marker(0, 4996), expect_swap(0, 0, 5002),
               expect_marker(0, 5002), expect_feature(0, 10, 20, 5002)},
              __LINE__);

  // Armed after the swap time has passed: the next op, here an event, takes it.
  set_tap(model, 0, 0, 12, 0);
  arm_swap(model, 100, 1);
  model.take(0, event(10, 20, 0));
  std::vector<uint32_t> words = words_of(model, 0);
  CHECK(words.size() == 7 && words.back() == expect_swap(0, 0, 5002));

  // A full-time word at the swap time also takes it, ahead of its mark word.
  snn::Model mark(true);
  arm_swap(mark, 7000, 2);
  full_time(mark, 1, 4, 7000);
  check_words(words_of(mark, 1), {expect_swap(1, 0, 7000), expect_mark(1, 4, 7000), expect_marker(1, 7000)},
              __LINE__);
  CHECK(words_of(mark, 0).empty());

  // An arm write sets every group's arm bit and latches the swap time for the groups it arms.
  snn::Model arms(true);
  arm_swap(arms, 50, 3);
  arms.write_register(0x2008, 80);
  arms.write_register(0x2009, 2);
  full_time(arms, 0, 2, 60);
  full_time(arms, 1, 2, 60);
  full_time(arms, 1, 2, 80);
  CHECK_EQ(words_of(arms, 0).size(), 2);

  snn::Model latch(false);
  arm_swap(latch, 50, 1);
  latch.write_register(0x2008, 80);
  full_time(latch, 0, 2, 60);
  CHECK_EQ(words_of(latch, 0).front(), expect_swap(0, 0, 60));
  check_words(words_of(arms, 1),
              {expect_mark(1, 2, 60), expect_marker(1, 60), expect_swap(1, 0, 80), expect_mark(1, 2, 80),
               expect_marker(1, 80)},
              __LINE__);
}

TEST(tick_change_clears_map) {
  // At 40 us the 32 us tick is 1 and the 16 us tick is 2, so a missed clear would decay by one tick only.
  for (int change = 0; change < 2; ++change) {
    snn::Model model = centre_tap_model(100, 1023);
    set_shift(model, 0, 5);
    full_time(model, 0, 2, 40);
    model.take(0, event(50, 60, 0));
    model.take(0, event(50, 60, 0));
    CHECK_EQ(model.potential(0, 50, 60), 200);

    set_shift(model, 0, change ? 4 : 5);
    arm_swap(model, 40, 1);
    model.take(0, event(50, 60, 0));
    CHECK_EQ(model.potential(0, 50, 60), change ? 100 : 300);
    CHECK_EQ(model.active_kernel(0).tick_shift, change ? 4 : 5);
    CHECK_EQ(words_of(model, 0).back(), expect_swap(0, change ? 1 : 0, 40));
  }

  snn::Model clamp(false);
  set_shift(clamp, 1, 2);
  set_shift(clamp, 2, 40);
  arm_swap(clamp, 0, 1);
  full_time(clamp, 0, 2, 0);
  CHECK_EQ(clamp.active_kernel(1).tick_shift, 4);
  CHECK_EQ(clamp.active_kernel(2).tick_shift, 11);
  CHECK_EQ(words_of(clamp, 0).front(), expect_swap(0, 4, 0));
}

// SOURCE SELECTION

TEST(mono_switch_both_ways) {
  snn::Model model = centre_tap_model(100, 50);
  full_time(model, 0, 2, 1000);
  full_time(model, 1, 2, 995);
  model.take(1, event(90, 90, 0));        // unselected channel, discarded
  model.take(0, marker(1001));
  model.write_register(0x2000, 1);
  model.take(0, event(1, 1, 0));          // still A
  model.take(0, marker(1002));            // A's marker, then the switch

  // B is behind engine time 1002, so it is discarded up to a time word at or after it.
  model.take(1, event(91, 91, 0));
  full_time(model, 1, 3, 990);
  model.take(1, marker(1000));
  model.take(1, event(92, 92, 0));
  model.take(0, event(93, 93, 0));        // A is now discarded
  model.take(0, marker(1003));
  model.take(1, marker(1004));
  model.take(1, event(2, 2, 0));

  // Back to A, which is ahead: its source-start word is issued.
  model.write_register(0x2000, 0);
  model.take(1, marker(1005));
  model.take(0, event(94, 94, 0));
  full_time(model, 0, 3, 1010);
  model.take(0, event(3, 3, 0));

  check_words(words_of(model, 0),
              {expect_swap(0, 0, 1000), expect_mark(0, 2, 1000), expect_marker(0, 1000), expect_marker(0, 1001),
               expect_feature(0, 1, 1, 1001),
               expect_marker(0, 1002), expect_marker(0, 1004), expect_feature(0, 2, 2, 1004), expect_marker(0, 1005),
               expect_mark(0, 3, 1010), expect_marker(0, 1010), expect_feature(0, 3, 3, 1010)},
              __LINE__);
  CHECK_EQ(model.selected_source(), 0);
  CHECK_EQ(model.counters().source_starts[0], 1);
  CHECK_EQ(model.counters().source_starts[1], 1);
  CHECK_EQ(model.channel_time(1), 1005);
  CHECK_EQ(model.channel_time(0), 1010);

  // A discarded time word sets its channel's time even when it is behind.
  full_time(model, 1, 0, 300);
  CHECK_EQ(model.channel_time(1), 300);
}

TEST(mono_switch_waits_for_full_time) {
  snn::Model model = centre_tap_model(100, 50);
  full_time(model, 0, 2, 100);
  full_time(model, 1, 2, 100);
  model.write_register(0x2000, 1);
  model.take(0, marker(104));
  model.take(1, marker(200));             // ahead, but no full-time word yet
  model.take(1, event(5, 5, 0));
  full_time(model, 1, 3, 210);
  model.take(1, event(6, 6, 0));
  check_words(words_of(model, 0),
              {expect_swap(0, 0, 100), expect_mark(0, 2, 100), expect_marker(0, 100), expect_marker(0, 104),
               expect_mark(0, 3, 210),
               expect_marker(0, 210), expect_feature(0, 6, 6, 210)},
              __LINE__);
}

TEST(mono_switch_at_equal_time) {
  snn::Model model = centre_tap_model(100, 50);
  full_time(model, 0, 2, 500);
  model.write_register(0x2000, 1);
  model.take(0, marker(504));
  full_time(model, 1, 3, 504);            // equal to engine time: issued
  model.take(1, event(8, 8, 1));
  check_words(words_of(model, 0),
              {expect_swap(0, 0, 500), expect_mark(0, 2, 500), expect_marker(0, 500), expect_marker(0, 504),
               expect_mark(0, 3, 504), expect_marker(0, 504), expect_feature(0, 8, 8, 504)},
              __LINE__);
}

TEST(time_wrap_mono_switch) {
  const uint32_t start = 0xFFFFFF00u;    // 2^32 - 256
  snn::Model model = centre_tap_model(100, 50, start);
  full_time(model, 0, 2, start);
  full_time(model, 1, 2, start);
  model.take(0, marker(start + 250));
  model.write_register(0x2000, 1);
  model.take(0, marker(start + 254));    // switch at engine time 2^32 - 2

  // B starts behind engine time and catches up after the wrap.
  full_time(model, 1, 3, start + 200);
  model.take(1, event(91, 91, 0));
  model.take(1, marker(3));
  model.take(1, event(2, 2, 0));
  CHECK_EQ(model.selected_source(), 1);
  CHECK_EQ(model.engine_time(0), 3);

  // Back to A, whose source-start word is ahead across the wrap.
  model.write_register(0x2000, 0);
  model.take(1, marker(5));
  full_time(model, 0, 3, 7);
  model.take(0, event(3, 3, 0));
  CHECK_EQ(model.engine_time(0), 7);
  check_words(words_of(model, 0),
              {expect_swap(0, 0, start), expect_mark(0, 2, start), expect_marker(0, start), expect_marker(0, start + 250),
               expect_marker(0, start + 254), expect_marker(0, 3), expect_feature(0, 2, 2, 3), expect_marker(0, 5),
               expect_mark(0, 3, 7), expect_marker(0, 7), expect_feature(0, 3, 3, 7)},
              __LINE__);
  CHECK_EQ(model.counters().discarded[1], 3);
}

TEST(illegal_words_dropped) {
  snn::Model model = centre_tap_model(100, 50);
  full_time(model, 0, 2, 100);
  model.take(0, 0xD000);
  model.take(0, 0xFFFF);
  model.take(0, event(10, 120, 0));
  model.take(0, event(159, 127, 1));
  model.take(0, 0xCF12);                  // a header with kind 15 is legal
  model.take(0, 0xFFFF);                  // data words are never decoded
  model.take(0, 0xD000);
  model.take(0, event(159, 119, 1));
  CHECK_EQ(model.counters().illegal[0], 4);

  // 0xFFFFD000 is 12388 us behind 100 in serial order, so it is held at 100.
  CHECK_EQ(model.engine_time(0), 100);
  check_words(words_of(model, 0),
              {expect_swap(0, 0, 100), expect_mark(0, 2, 100), expect_marker(0, 100), expect_mark(0, 15, 100),
               expect_marker(0, 100), expect_feature(0, 159, 119, 100)},
              __LINE__);
}

TEST(stereo_groups_own_maps) {
  snn::Model model(true);
  for (int map = 0; map < 4; ++map) {
    set_tap(model, map, 0, 12, 100);
    set_threshold(model, map, 50);
  }
  arm_swap(model, 0, 3);
  full_time(model, 1, 2, 300);
  model.take(1, event(7, 8, 0));
  check_words(words_of(model, 1),
              {expect_swap(1, 0, 300), expect_mark(1, 2, 300), expect_marker(1, 300), expect_feature(2, 7, 8, 300),
               expect_feature(3, 7, 8, 300)},
              __LINE__);
  CHECK(words_of(model, 0).empty());
  CHECK_EQ(model.generator(0, 0).s0, snn::Xoroshiro32pp::seeded(0, 0).s0);
  CHECK(model.generator(2, 0).s0 != snn::Xoroshiro32pp::seeded(2, 0).s0);
}

TEST(feature_order_maps_then_lanes) {
  snn::Model model(false);
  for (int map = 0; map < 2; ++map) {
    set_tap(model, map, 0, 12, 100);
    set_tap(model, map, 0, 13, 100);
    set_threshold(model, map, 50);
  }
  arm_swap(model, 0, 1);
  full_time(model, 0, 2, 700);
  model.take(0, event(20, 24, 0));       // lanes 4 (20, 24) and 0 (20, 25)
  check_words(words_of(model, 0),
              {expect_swap(0, 0, 700), expect_mark(0, 2, 700), expect_marker(0, 700), expect_feature(0, 20, 25, 700),
               expect_feature(0, 20, 24, 700), expect_feature(1, 20, 25, 700), expect_feature(1, 20, 24, 700)},
              __LINE__);
}

TEST(engine_reset_restores_state) {
  snn::Model model = centre_tap_model(100, 1023);
  full_time(model, 0, 2, 100);
  model.take(0, event(10, 20, 0));
  model.reset();
  CHECK_EQ(model.potential(0, 10, 20), 0);
  CHECK_EQ(model.engine_time(0), 0);
  CHECK_EQ(model.active_kernel(0).threshold, 256);
  CHECK_EQ(model.generator(1, 4).s1, snn::Xoroshiro32pp::seeded(1, 4).s1);
}

// REGION MASK AND RATE LIMIT
// Mask word w of map m covers tiles 16w to 16w + 15, tile t = 40 * row + column.
void write_mask(snn::Model& model, int map, const std::function<bool(int, int)>& inside) {
  for (int word = 0; word < 75; ++word) {
    uint32_t data = 0;
    for (int bit = 0; bit < 16; ++bit) {
      int tile = 16 * word + bit;
      if (inside(tile % 40, tile / 40)) data |= 1u << bit;
    }
    model.write_register(static_cast<uint16_t>(0x2200 + 128 * map + word), data);
  }
}

void set_limit(snn::Model& model, int map, uint32_t count, uint32_t shift) {
  model.write_register(static_cast<uint16_t>(0x2014 + map), count | shift << 16);
}

// Every tap 1 and threshold 1, so every neuron of an issued event's window fires.
snn::Model firing_model(bool stereo) {
  snn::Model model(stereo);
  for (int map = 0; map < 4; ++map) {
    set_all_taps(model, map, 1);
    set_threshold(model, map, 1);
  }
  return model;
}

// Centre tap only on map 0, so every issued event gives exactly one feature, at its own neuron.
snn::Model single_feature_model() {
  snn::Model model(false);
  set_tap(model, 0, 0, 12, 1);
  set_tap(model, 0, 1, 12, 1);
  set_threshold(model, 0, 1);
  return model;
}

// Features of one issued event in a firing model: maps in order, lanes in bank order, clipped
// neurons and neurons in tiles out of their map's region left out.
using Region = std::function<bool(int map, int column, int row)>;

void add_window(std::vector<uint32_t>& words, const std::vector<int>& maps, int x, int y, uint32_t time,
                const Region& inside) {
  for (int map : maps) {
    for (int lane = 0; lane < 25; ++lane) {
      for (int dx = -2; dx <= 2; ++dx) {
        for (int dy = -2; dy <= 2; ++dy) {
          int neuron_x = x + dx;
          int neuron_y = y + dy;
          if ((neuron_x + 10) % 5 * 5 + (neuron_y + 10) % 5 != lane) continue;
          if (neuron_x < 0 || neuron_x >= 160 || neuron_y < 0 || neuron_y >= 120) continue;
          if (inside(map, neuron_x / 4, neuron_y / 4)) words.push_back(expect_feature(map, neuron_x, neuron_y, time));
        }
      }
    }
  }
}

void check_generators(const snn::Model& model, int map, int steps, int line) {
  bool same = true;
  for (int lane = 0; lane < 25; ++lane) {
    ReferenceGenerator reference(map, lane);
    for (int step = 0; step < steps; ++step) reference.next();
    same &= model.generator(map, lane).s0 == reference.low && model.generator(map, lane).s1 == reference.high;
  }
  report(same, "generators of map " + std::to_string(map) + " not stepped " + std::to_string(steps) + " times", line);
}

// Tile column 0 and 39 and row 0 and 29 out in every map. Events in those tiles are dropped
// whole, and the windows of events just inside lose their neurons in the border tiles.
TEST(region_mask_at_map_borders) {
  snn::Model model = firing_model(false);
  Region inside = [](int, int column, int row) { return column != 0 && column != 39 && row != 0 && row != 29; };
  for (int map = 0; map < 4; ++map) write_mask(model, map, [&](int column, int row) { return inside(map, column, row); });
  arm_swap(model, 0, 1);
  full_time(model, 0, 2, 2000);

  const int dropped[][2] = {{0, 60}, {3, 60}, {159, 60}, {156, 60}, {80, 0}, {80, 3}, {80, 119}, {80, 116},
                            {0, 0}, {159, 119}, {159, 0}, {0, 119}};
  const int issued[][2] = {{4, 60}, {155, 60}, {80, 4}, {80, 115}, {4, 4}, {155, 115}};
  for (const auto& point : dropped) model.take(0, event(point[0], point[1], 0));
  for (const auto& point : issued) model.take(0, event(point[0], point[1], 1));

  std::vector<uint32_t> expected = {expect_swap(0, 0, 2000), expect_mark(0, 2, 2000), expect_marker(0, 2000)};
  for (const auto& point : issued) add_window(expected, {0, 1, 2, 3}, point[0], point[1], 2000, inside);
  check_words(words_of(model, 0), expected, __LINE__);

  CHECK_EQ(model.counters().in_drops[0], 12);
  CHECK_EQ(model.counters().events[0], 6);
  // Windows at (4, y) and (155, y) lose two columns of five, at a corner also two rows.
  CHECK_EQ(model.counters().mask_drops[0], 4 * 10 + 2 * 16);
  CHECK_EQ(model.counters().mask_drops[3], 4 * 10 + 2 * 16);
  for (int map = 0; map < 4; ++map) check_generators(model, map, 6, __LINE__);
}

// Tile column 1 out and column 0 in: an event at x = 4 is dropped, so neurons 2 and 3 inside
// the region miss it, and an event at x = 3 loses its neurons 4 and 5 at the output. One map of
// the group with column 1 in keeps the event for every map.
TEST(region_inner_edge) {
  auto column_one_out = [](int, int column, int) { return column != 1; };
  snn::Model model = firing_model(false);
  for (int map = 0; map < 4; ++map) write_mask(model, map, [&](int column, int row) { return column_one_out(map, column, row); });
  arm_swap(model, 0, 1);
  full_time(model, 0, 2, 3000);
  model.take(0, event(4, 50, 0));
  model.take(0, event(3, 50, 0));
  model.take(0, event(7, 50, 0));
  model.take(0, event(8, 50, 0));
  std::vector<uint32_t> expected = {expect_swap(0, 0, 3000), expect_mark(0, 2, 3000), expect_marker(0, 3000)};
  add_window(expected, {0, 1, 2, 3}, 3, 50, 3000, column_one_out);
  add_window(expected, {0, 1, 2, 3}, 8, 50, 3000, column_one_out);
  check_words(words_of(model, 0), expected, __LINE__);
  CHECK_EQ(model.counters().in_drops[0], 2);

  Region map_two_keeps = [](int map, int column, int) { return column != 1 || map == 2; };
  snn::Model kept = firing_model(false);
  for (int map = 0; map < 4; ++map) write_mask(kept, map, [&](int column, int row) { return map_two_keeps(map, column, row); });
  arm_swap(kept, 0, 1);
  full_time(kept, 0, 2, 3000);
  kept.take(0, event(4, 50, 0));
  expected = {expect_swap(0, 0, 3000), expect_mark(0, 2, 3000), expect_marker(0, 3000)};
  add_window(expected, {0, 1, 2, 3}, 4, 50, 3000, map_two_keeps);
  check_words(words_of(kept, 0), expected, __LINE__);
  CHECK_EQ(kept.counters().in_drops[0], 0);
  CHECK_EQ(kept.counters().mask_drops[0], 15);
  CHECK_EQ(kept.counters().mask_drops[2], 0);

  // In stereo map 2 belongs to the other group and keeps nothing for maps 0 and 1.
  snn::Model stereo = firing_model(true);
  for (int map = 0; map < 4; ++map) write_mask(stereo, map, [&](int column, int row) { return map_two_keeps(map, column, row); });
  arm_swap(stereo, 0, 3);
  full_time(stereo, 0, 2, 3000);
  full_time(stereo, 1, 2, 3000);
  stereo.take(0, event(4, 50, 0));
  stereo.take(1, event(4, 50, 0));
  check_words(words_of(stereo, 0), {expect_swap(0, 0, 3000), expect_mark(0, 2, 3000), expect_marker(0, 3000)}, __LINE__);
  expected = {expect_swap(1, 0, 3000), expect_mark(1, 2, 3000), expect_marker(1, 3000)};
  add_window(expected, {2, 3}, 4, 50, 3000, map_two_keeps);
  check_words(words_of(stereo, 1), expected, __LINE__);
  CHECK_EQ(stereo.counters().in_drops[0], 1);
  CHECK_EQ(stereo.counters().in_drops[1], 0);
  check_generators(stereo, 0, 0, __LINE__);
  check_generators(stereo, 2, 1, __LINE__);
}

TEST(region_every_tile_out) {
  snn::Model model = firing_model(false);
  for (int map = 0; map < 4; ++map) write_mask(model, map, [](int, int) { return false; });
  arm_swap(model, 0, 1);
  full_time(model, 0, 2, 4000);
  for (int index = 0; index < 200; ++index) model.take(0, event(index * 37 % 160, index * 53 % 120, index & 1));
  model.take(0, marker(4004));
  check_words(words_of(model, 0),
              {expect_swap(0, 0, 4000), expect_mark(0, 2, 4000), expect_marker(0, 4000), expect_marker(0, 4004)},
              __LINE__);
  CHECK_EQ(model.counters().in_drops[0], 200);
  CHECK_EQ(model.counters().events[0], 0);
  for (int map = 0; map < 4; ++map) check_generators(model, map, 0, __LINE__);
}

// A mask written with every tile in, and a limit of 0, give the output of a model never written.
TEST(region_every_tile_in) {
  auto run = [](bool written) {
    snn::Model model(true);
    for (int map = 0; map < 4; ++map) {
      for (int tap = 0; tap < 25; ++tap) {
        set_tap(model, map, 0, tap, (tap * 7 + map) % 23 - 6);
        set_tap(model, map, 1, tap, (tap * 5 + map) % 19 - 4);
      }
      set_threshold(model, map, 20);
      if (written) {
        write_mask(model, map, [](int, int) { return true; });
        set_limit(model, map, 0, 3);
      }
    }
    arm_swap(model, 0, 3);
    for (int channel = 0; channel < 2; ++channel) full_time(model, channel, 2, 5000);
    uint32_t time = 5000;
    for (int index = 0; index < 3000; ++index) {
      if (index % 50 == 0) {
        time += 3;
        model.take(0, marker(time));
        model.take(1, marker(time));
      }
      model.take(index & 1, event(index * 31 % 160, index * 17 % 120, index % 3 == 0));
    }
    return model;
  };
  snn::Model plain = run(false);
  snn::Model written = run(true);
  CHECK(plain.output().size() > 1000);
  CHECK(words_of(plain, 0) == words_of(written, 0));
  CHECK(words_of(plain, 1) == words_of(written, 1));
  CHECK_EQ(written.counters().in_drops[0] + written.counters().in_drops[1], 0);
  for (int map = 0; map < 4; ++map) CHECK_EQ(written.counters().mask_drops[map] + written.counters().limit_drops[map], 0);
}

// N = 3 in 16 us windows starting at 1600: the fourth feature of a window is dropped, exactly
// three pass, and the count starts again at the window boundary however close the features are.
TEST(limit_window_boundaries) {
  snn::Model model = single_feature_model();
  set_limit(model, 0, 3, 4);
  arm_swap(model, 0, 1);
  full_time(model, 0, 2, 1600);
  for (int index = 0; index < 4; ++index) model.take(0, event(10 + 5 * index, 10, 0));   // N + 1
  model.take(0, marker(1616));
  for (int index = 0; index < 3; ++index) model.take(0, event(10 + 5 * index, 20, 0));   // exactly N
  model.take(0, marker(1647));
  for (int index = 0; index < 2; ++index) model.take(0, event(10 + 5 * index, 30, 0));
  model.take(0, marker(1648));
  for (int index = 0; index < 4; ++index) model.take(0, event(10 + 5 * index, 40, 0));
  model.take(0, marker(1663));
  model.take(0, event(60, 40, 0));

  std::vector<uint32_t> expected = {expect_swap(0, 0, 1600), expect_mark(0, 2, 1600), expect_marker(0, 1600)};
  for (int index = 0; index < 3; ++index) expected.push_back(expect_feature(0, 10 + 5 * index, 10, 1600));
  expected.push_back(expect_marker(0, 1616));
  for (int index = 0; index < 3; ++index) expected.push_back(expect_feature(0, 10 + 5 * index, 20, 1616));
  expected.push_back(expect_marker(0, 1647));
  for (int index = 0; index < 2; ++index) expected.push_back(expect_feature(0, 10 + 5 * index, 30, 1647));
  expected.push_back(expect_marker(0, 1648));
  for (int index = 0; index < 3; ++index) expected.push_back(expect_feature(0, 10 + 5 * index, 40, 1648));
  expected.push_back(expect_marker(0, 1663));
  check_words(words_of(model, 0), expected, __LINE__);
  CHECK_EQ(model.counters().limit_drops[0], 3);
  CHECK_EQ(model.counters().mask_drops[0], 0);
  CHECK_EQ(model.counters().events[0], 14);
}

// N = 0 passes everything whatever k, k = 0 gives one-microsecond windows, and k = 15 windows
// of 32,768 us aligned to multiples of 32,768.
TEST(limit_off_and_extreme_windows) {
  snn::Model off = single_feature_model();
  set_limit(off, 0, 0, 15);
  arm_swap(off, 0, 1);
  full_time(off, 0, 2, 9000);
  for (int index = 0; index < 300; ++index) off.take(0, event(index % 32 * 5, index / 32 * 5, 0));
  CHECK_EQ(words_of(off, 0).size(), 3 + 300);
  CHECK_EQ(off.counters().limit_drops[0], 0);

  snn::Model fine = single_feature_model();
  set_limit(fine, 0, 1, 0);
  arm_swap(fine, 0, 1);
  full_time(fine, 0, 2, 7001);
  fine.take(0, event(10, 10, 0));
  fine.take(0, event(20, 10, 0));
  fine.take(0, marker(7002));
  fine.take(0, event(30, 10, 0));
  fine.take(0, event(40, 10, 0));
  check_words(words_of(fine, 0),
              {expect_swap(0, 0, 7001), expect_mark(0, 2, 7001), expect_marker(0, 7001), expect_feature(0, 10, 10, 7001),
               expect_marker(0, 7002), expect_feature(0, 30, 10, 7002)},
              __LINE__);
  CHECK_EQ(fine.counters().limit_drops[0], 2);

  snn::Model coarse = single_feature_model();
  set_limit(coarse, 0, 2, 15);
  arm_swap(coarse, 0, 1);
  const uint32_t window = 32768;
  full_time(coarse, 0, 2, 3 * window - 1);
  coarse.take(0, event(10, 10, 0));
  coarse.take(0, event(20, 10, 0));
  coarse.take(0, event(30, 10, 0));
  full_time(coarse, 0, 1, 3 * window);
  coarse.take(0, event(40, 10, 0));
  full_time(coarse, 0, 1, 4 * window - 1);
  coarse.take(0, event(50, 10, 0));
  coarse.take(0, event(60, 10, 0));
  full_time(coarse, 0, 1, 4 * window);
  coarse.take(0, event(70, 10, 0));
  std::vector<uint32_t> words = words_of(coarse, 0);
  std::vector<uint32_t> features;
  for (uint32_t word : words)
    if (word >> 31) features.push_back(word);
  check_words(features,
              {expect_feature(0, 10, 10, 3 * window - 1), expect_feature(0, 20, 10, 3 * window - 1),
               expect_feature(0, 40, 10, 3 * window), expect_feature(0, 50, 10, 4 * window - 1),
               expect_feature(0, 70, 10, 4 * window)},
              __LINE__);
  CHECK_EQ(coarse.counters().limit_drops[0], 2);
}

// A swap in the middle of a window that changes N restarts the count there, a swap that
// leaves N and k alone keeps it, and a new mask applies from the swap on. A swap due at a
// dropped event is applied before the mask test of that event.
TEST(region_and_limit_swap_mid_window) {
  snn::Model model = single_feature_model();
  set_limit(model, 0, 2, 4);
  arm_swap(model, 0, 1);
  full_time(model, 0, 2, 1600);
  for (int index = 0; index < 3; ++index) model.take(0, event(10 + 5 * index, 10, 0));

  set_limit(model, 0, 3, 4);
  arm_swap(model, 1605, 1);
  model.take(0, marker(1605));
  for (int index = 0; index < 4; ++index) model.take(0, event(10 + 5 * index, 20, 0));

  set_tap(model, 0, 0, 0, 0);
  arm_swap(model, 1608, 1);
  model.take(0, marker(1608));
  model.take(0, event(10, 30, 0));

  // Tile (5, 10) out in every map from the swap armed at 1616, due at the next event.
  for (int map = 0; map < 4; ++map) write_mask(model, map, [](int column, int row) { return column != 5 || row != 10; });
  model.take(0, marker(1616));
  model.take(0, event(21, 41, 0));
  arm_swap(model, 1616, 1);
  model.take(0, event(21, 41, 0));
  model.take(0, event(25, 41, 0));
  model.take(0, marker(1620));

  check_words(words_of(model, 0),
              {expect_swap(0, 0, 1600), expect_mark(0, 2, 1600), expect_marker(0, 1600), expect_feature(0, 10, 10, 1600),
               expect_feature(0, 15, 10, 1600), expect_swap(0, 0, 1605), expect_marker(0, 1605),
               expect_feature(0, 10, 20, 1605), expect_feature(0, 15, 20, 1605), expect_feature(0, 20, 20, 1605),
               expect_swap(0, 0, 1608), expect_marker(0, 1608), expect_marker(0, 1616), expect_feature(0, 21, 41, 1616),
               expect_swap(0, 0, 1616), expect_feature(0, 25, 41, 1616), expect_marker(0, 1620)},
              __LINE__);
  CHECK_EQ(model.counters().limit_drops[0], 3);
  CHECK_EQ(model.counters().in_drops[0], 1);
  CHECK_EQ(model.active_limit(0).count, 3);
  CHECK(!model.active_mask(0)[10 * 40 + 5]);

  // A later swap with no mask write keeps the mask. The shadow bank still holds the mask from
  // before the last exchange, so one written word brings the rest of that mask back.
  arm_swap(model, 1624, 1);
  model.take(0, marker(1624));
  CHECK(!model.active_mask(0)[10 * 40 + 5]);
  model.write_register(0x2200, 0);
  arm_swap(model, 1628, 1);
  model.take(0, marker(1628));
  CHECK(model.active_mask(0)[10 * 40 + 5]);
  CHECK(!model.active_mask(0)[0] && !model.active_mask(0)[15] && model.active_mask(0)[16]);
  CHECK(!model.active_mask(1)[10 * 40 + 5]);
}

// The mask belongs to the group, so it holds across a mono source switch. Masked events of the
// new source count on its own channel, and words discarded at the switch are not tested.
TEST(region_across_mono_switch) {
  snn::Model model = single_feature_model();
  for (int map = 0; map < 4; ++map) write_mask(model, map, [](int column, int) { return column < 20; });
  arm_swap(model, 0, 1);
  full_time(model, 0, 2, 1000);
  full_time(model, 1, 2, 995);
  model.take(0, event(100, 10, 0));       // A, masked
  model.take(0, event(10, 10, 0));
  model.write_register(0x2000, 1);
  model.take(0, marker(1002));
  model.take(1, event(120, 20, 0));       // B behind engine time, discarded
  full_time(model, 1, 3, 1004);
  model.take(1, event(120, 30, 0));       // B, masked
  model.take(1, event(20, 30, 0));
  model.take(0, event(130, 40, 0));       // A, discarded
  check_words(words_of(model, 0),
              {expect_swap(0, 0, 1000), expect_mark(0, 2, 1000), expect_marker(0, 1000), expect_feature(0, 10, 10, 1000),
               expect_marker(0, 1002), expect_mark(0, 3, 1004), expect_marker(0, 1004), expect_feature(0, 20, 30, 1004)},
              __LINE__);
  CHECK_EQ(model.counters().in_drops[0], 1);
  CHECK_EQ(model.counters().in_drops[1], 1);
  CHECK_EQ(model.counters().discarded[1], 2);   // its first full-time word and the event behind
  CHECK_EQ(model.counters().discarded[0], 1);
}

// Each stereo group counts its maps' windows on its own time, whatever the other group does.
TEST(limit_per_map_in_stereo) {
  snn::Model model(true);
  for (int map : {0, 2}) {
    set_tap(model, map, 0, 12, 1);
    set_threshold(model, map, 1);
  }
  set_limit(model, 0, 1, 4);
  set_limit(model, 2, 2, 4);
  arm_swap(model, 0, 3);
  full_time(model, 0, 2, 1600);
  full_time(model, 1, 2, 3200);
  for (int index = 0; index < 3; ++index) {
    model.take(0, event(10 + 5 * index, 10, 0));
    model.take(1, event(10 + 5 * index, 10, 0));
  }
  model.take(1, marker(3216));
  model.take(1, event(50, 10, 0));
  model.take(0, event(50, 10, 0));
  check_words(words_of(model, 0),
              {expect_swap(0, 0, 1600), expect_mark(0, 2, 1600), expect_marker(0, 1600), expect_feature(0, 10, 10, 1600)},
              __LINE__);
  check_words(words_of(model, 1),
              {expect_swap(1, 0, 3200), expect_mark(1, 2, 3200), expect_marker(1, 3200), expect_feature(2, 10, 10, 3200),
               expect_feature(2, 15, 10, 3200), expect_marker(1, 3216), expect_feature(2, 50, 10, 3216)},
              __LINE__);
  CHECK_EQ(model.counters().limit_drops[0], 3);
  CHECK_EQ(model.counters().limit_drops[2], 1);
  CHECK_EQ(model.counters().limit_drops[1] + model.counters().limit_drops[3], 0);
}

TEST(region_and_limit_after_engine_reset) {
  snn::Model model = single_feature_model();
  write_mask(model, 0, [](int, int) { return false; });
  set_limit(model, 0, 1, 2);
  arm_swap(model, 0, 1);
  full_time(model, 0, 2, 100);
  model.take(0, event(10, 10, 0));
  CHECK_EQ(model.counters().in_drops[0], 0);   // maps 1 to 3 still hold every tile
  CHECK_EQ(model.counters().mask_drops[0], 1);

  model.reset();
  for (int map = 0; map < 4; ++map) {
    CHECK(model.active_mask(map).all());
    CHECK_EQ(model.active_limit(map).count, 0);
  }
  set_tap(model, 0, 0, 12, 1);
  set_threshold(model, 0, 1);
  arm_swap(model, 0, 1);
  size_t before = model.output().size();
  full_time(model, 0, 2, 100);
  model.take(0, event(10, 10, 0));
  model.take(0, event(15, 10, 0));
  CHECK_EQ(model.output().size() - before, 3 + 2);
  CHECK_EQ(model.counters().mask_drops[0] + model.counters().limit_drops[0], 1);
}

// ISSUE MODEL
uint16_t full_header(unsigned kind) { return static_cast<uint16_t>(0xC000 | kind << 8); }
uint16_t marker_at(uint32_t time) { return static_cast<uint16_t>(0xA000 | (time & 0x1FFF)); }
uint16_t event_at(int x, int y) { return static_cast<uint16_t>(x << 8 | y << 1); }

void offer_full_time(snn::IssueSim& sim, int channel, uint32_t time, uint64_t cycle) {
  sim.offer(channel, full_header(snn::ft_post_reset), cycle);
  sim.offer(channel, static_cast<uint16_t>(time >> 16), cycle);
  sim.offer(channel, static_cast<uint16_t>(time & 0xFFFF), cycle);
}

// A same-tick marker in a backlog costs its own issue cycle and five idle ones: the cycle in
// which the run state meets it and the four of the jump sequencer.
TEST(issue_marker_gap) {
  snn::IssueConfig config;
  auto run = [&](bool marker) {
    snn::IssueSim sim(config);
    offer_full_time(sim, 0, 1000, 0);
    for (int index = 0; index < 40; ++index) {
      if (marker && index == 20) sim.offer(0, marker_at(1001), 0);
      sim.offer(0, event_at(20 + index, 60), 0);
    }
    sim.run_until_drained(100000);
    return sim;
  };
  snn::IssueSim plain = run(false);
  snn::IssueSim marked = run(true);
  CHECK(plain.drained() && marked.drained());
  CHECK_EQ(marked.counters()[0].events, 40);
  CHECK_EQ(marked.counters()[0].ops, plain.counters()[0].ops + 1);
  CHECK_EQ(marked.counters()[0].idle, plain.counters()[0].idle + 5);
  CHECK_EQ(marked.group_cycles(0), plain.group_cycles(0) + 6);
  CHECK_EQ(marked.counters()[0].stalls, 0);
}

// Credits hold the old-tick event until two credits come back on consecutive cycles. The
// event and the marker then issue back to back, and the first debt scrub at block (2,2)
// waits two cycles to keep four cycles from the event.
TEST(issue_stall_after_hold) {
  auto run = [](int credits) {
    snn::IssueConfig config;
    config.credits = credits;
    config.credit_latency = 50;
    snn::IssueSim sim(config);
    offer_full_time(sim, 0, 256, 0);
    sim.offer(0, event_at(2, 2), 0);
    sim.offer(0, event_at(2, 2), 0);
    sim.offer(0, marker_at(272), 0);
    sim.offer(0, event_at(80, 60), 0);
    sim.run_until_drained(100000);
    return sim.counters()[0];
  };
  snn::IssueCounters held = run(2);
  CHECK_EQ(held.stalls, 2);
  CHECK_EQ(held.scrubs, 48);
  CHECK_EQ(held.events, 3);
  CHECK_EQ(run(512).stalls, 0);
}

// Stepped passes at 15 and 30 ticks of the 16 us map and a clear pass, after the swap's own
// clear pass for the changed tick of map 1.
TEST(issue_jump_passes) {
  snn::IssueConfig config;
  snn::IssueSim sim(config);
  CHECK(sim.write_register(0, static_cast<uint16_t>(snn::r_kernel_base + 64 + snn::k_tick_shift), 6));
  CHECK(sim.write_register(1, snn::r_swap_time, 0));
  CHECK(sim.write_register(2, snn::r_swap_arm, 1));
  offer_full_time(sim, 0, 1024, 10);
  sim.offer(0, marker_at(1024 + 40 * 16), 10);
  sim.run_until_drained(100000);
  CHECK(sim.drained());
  CHECK_EQ(sim.counters()[0].scrubs, 4 * 768);
  CHECK_EQ(sim.refused_writes(), 0);
}

// Both channels backlogged in the stereo image share the take, one word per cycle.
TEST(issue_take_sharing) {
  snn::IssueConfig config;
  config.stereo = true;
  snn::IssueSim sim(config);
  for (int channel = 0; channel < 2; ++channel) {
    offer_full_time(sim, channel, 5000, 0);
    for (int index = 0; index < 300; ++index) sim.offer(channel, event_at(index % 150, 10 + 50 * channel), 0);
  }
  sim.run_until_drained(100000);
  CHECK(sim.drained());
  for (int channel = 0; channel < 2; ++channel) {
    CHECK_EQ(sim.counters()[channel].events, 300);
    CHECK(sim.group_cycles(channel) >= 2 * 300);
  }
}

// With pops taken from a run and none given, the group issues its 512 credits (the mark and 511
// events) and then waits, every waiting cycle counted as idle.
TEST(issue_credit_wait_at_full_fifo) {
  snn::IssueConfig config;
  config.logged_pops = true;
  snn::IssueSim sim(config);
  offer_full_time(sim, 0, 3000, 0);
  for (int index = 0; index < 600; ++index) sim.offer(0, event_at(index % 160, 40), 0);
  sim.run_until(1500);
  CHECK_EQ(sim.counters()[0].events, 511);
  CHECK_EQ(sim.entries_out(0), 512);
  uint64_t idle = sim.counters()[0].idle;
  uint64_t waits = sim.credit_waits(0);
  sim.run_until(2500);
  CHECK_EQ(sim.counters()[0].events, 511);
  CHECK_EQ(sim.counters()[0].idle - idle, 1000);
  CHECK_EQ(sim.credit_waits(0) - waits, 1000);
  CHECK(!sim.drained());
}

// After a hold the first pop returns its credit at the end of its cycle, and the waiting event
// issues in the next cycle. One pop per cycle then lets the rest through at one per cycle.
TEST(issue_release_after_hold) {
  snn::IssueConfig config;
  config.logged_pops = true;
  snn::IssueSim sim(config);
  offer_full_time(sim, 0, 3000, 0);
  for (int index = 0; index < 600; ++index) sim.offer(0, event_at(index % 160, 40), 0);
  const uint64_t release = 2000;
  for (uint64_t cycle = release; cycle < release + 600; ++cycle) sim.pop(0, cycle);
  sim.run_until(release + 1);
  CHECK_EQ(sim.counters()[0].events, 511);
  sim.run_until(release + 2);
  CHECK_EQ(sim.counters()[0].events, 512);
  sim.run_until(release + 2 + 87);
  CHECK_EQ(sim.counters()[0].events, 599);
  sim.run_until(release + 700);
  CHECK(sim.drained());
  CHECK_EQ(sim.counters()[0].events, 600);
  CHECK_EQ(sim.pops_done(0), 600);
  CHECK_EQ(sim.entries_out(0), 1);
  CHECK_EQ(sim.peak_entries_out(0), 512);
  CHECK_EQ(sim.bad_pops(), 0);
}

// A pop logged ahead of any issued entry, or two in one cycle, is reported.
TEST(issue_pop_out_of_place) {
  snn::IssueConfig config;
  config.logged_pops = true;
  snn::IssueSim early(config);
  early.pop(0, 3);
  early.run_until(10);
  CHECK_EQ(early.bad_pops(), 1);

  snn::IssueSim crowded(config);
  offer_full_time(crowded, 0, 3000, 0);
  crowded.offer(0, event_at(10, 10), 0);
  crowded.pop(0, 40);
  crowded.pop(0, 40);
  crowded.run_until(100);
  CHECK_EQ(crowded.bad_pops(), 1);
  CHECK_EQ(crowded.pops_done(0), 2);
}

// REGION MASK IN THE ISSUE MODEL
uint64_t write_issue_masks(snn::IssueSim& sim, uint64_t cycle, const std::function<bool(int, int)>& inside) {
  for (int map = 0; map < 4; ++map) {
    for (int word = 0; word < 75; ++word) {
      uint32_t data = 0;
      for (int bit = 0; bit < 16; ++bit)
        if (inside((16 * word + bit) % 40, (16 * word + bit) / 40)) data |= 1u << bit;
      sim.write_register(cycle++, static_cast<uint16_t>(0x2200 + 128 * map + word), data);
    }
  }
  return cycle;
}

// Masked events beside issued ones, taken in the gaps between them, change no counter but
// their own, so they cost no issue cycle, no idle cycle and no stall.
TEST(issue_dropped_events_cost_nothing) {
  auto run = [](bool with_dropped) {
    snn::IssueConfig config;
    snn::IssueSim sim(config);
    uint64_t cycle = write_issue_masks(sim, 0, [](int column, int) { return column != 0; });
    sim.write_register(cycle++, 0x2008, 0);
    sim.write_register(cycle++, 0x2009, 1);
    sim.offer(0, full_header(snn::ft_post_reset), 320);
    sim.offer(0, 0, 321);
    sim.offer(0, 6000, 322);
    for (int index = 0; index < 60; ++index) {
      uint64_t at = 400 + 8 * index;
      if (index % 10 == 5) sim.offer(0, marker_at(6000 + index / 10 + 1), at);
      else sim.offer(0, event_at(4 + index % 4, 20 + index), at);
      if (with_dropped) {
        sim.offer(0, event_at(index % 4, 20 + index), at + 1);
        sim.offer(0, event_at(3, 21 + index), at + 2);
      }
    }
    sim.run_until_drained(100000);
    CHECK(sim.drained());
    CHECK_EQ(sim.late_takes(), 0);
    return sim;
  };
  snn::IssueSim plain = run(false);
  snn::IssueSim masked = run(true);
  const snn::IssueCounters& a = plain.counters()[0];
  const snn::IssueCounters& b = masked.counters()[0];
  CHECK_EQ(b.region_drops, 120);
  CHECK_EQ(a.region_drops, 0);
  CHECK_EQ(b.events, a.events);
  CHECK_EQ(a.events, 54);
  CHECK_EQ(b.ops, a.ops);
  CHECK_EQ(b.idle, a.idle);
  CHECK_EQ(b.stalls, a.stalls);
  CHECK_EQ(b.scrubs, a.scrubs);
  CHECK_EQ(b.discards, a.discards);
  CHECK_EQ(masked.group_cycles(0), plain.group_cycles(0));
}

// A swap due at a masked event flips the banks first, runs, and the event leaves after it with
// no operation.
TEST(issue_dropped_event_carries_swap) {
  snn::IssueConfig config;
  snn::IssueSim sim(config);
  offer_full_time(sim, 0, 6000, 0);
  uint64_t cycle = write_issue_masks(sim, 20, [](int, int) { return false; });
  sim.write_register(cycle++, 0x2008, 0);
  sim.write_register(cycle++, 0x2009, 1);
  sim.offer(0, event_at(50, 50), cycle + 10);
  sim.run_until_drained(100000);
  CHECK(sim.drained());
  CHECK_EQ(sim.counters()[0].events, 0);
  CHECK_EQ(sim.counters()[0].region_drops, 1);
  CHECK_EQ(sim.counters()[0].ops, 2);   // the mark and the swap
  CHECK_EQ(sim.refused_writes(), 0);
}

// Mask and limit writes stay refused until the merger pops the swap entry: served in the pop's
// cycle or before, they are refused, and from the next cycle on accepted.
TEST(issue_mask_write_until_merger_pop) {
  snn::IssueConfig config;
  config.logged_pops = true;
  snn::IssueSim sim(config);
  sim.write_register(0, 0x2008, 0);
  sim.write_register(1, 0x2009, 1);
  offer_full_time(sim, 0, 6000, 10);
  sim.pop(0, 200);   // the swap entry
  sim.pop(0, 210);   // the mark
  sim.write_register(190, 0x2200, 0);
  sim.write_register(198, 0x2201, 0);
  sim.write_register(198, 0x2014, 7);
  sim.write_register(199, 0x2202, 0);
  sim.write_register(199, 0x2015, 7);
  sim.run_until(300);
  CHECK_EQ(sim.counters()[0].ops, 2);
  CHECK_EQ(sim.refused_writes(), 3);
  CHECK_EQ(sim.bad_pops(), 0);
}

// A word offered for a cycle the take cannot serve is reported as a late take.
TEST(issue_late_take) {
  snn::IssueConfig config;
  config.stereo = true;
  snn::IssueSim sim(config);
  sim.offer(0, event_at(1, 1), 5);
  sim.offer(1, event_at(1, 1), 5);
  sim.run_until_drained(1000);
  CHECK_EQ(sim.late_takes(), 1);
}

}  // namespace

int main() {
  int passed = 0;
  int failed = 0;
  for (const Test& test : registry()) {
    check_failures = 0;
    try {
      test.body();
    } catch (const std::exception& error) {
      report(false, std::string("exception: ") + error.what(), 0);
    }
    if (check_failures) {
      std::printf("FAIL %s\n", test.name);
      ++failed;
    } else {
      std::printf("pass %s\n", test.name);
      ++passed;
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return (failed || passed == 0) ? 1 : 0;
}
