#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <iterator>
#include <map>
#include <string>
#include <vector>

#include "float_reference.h"
#include "issue_sim.h"
#include "scene.h"
#include "snn_model.h"

namespace {

using snn::KernelSet;

// KERNELS
KernelSet edge_kernel(bool vertical, int threshold, int shift) {
  static const int profile[5] = {-24, 8, 36, 8, -24};
  KernelSet kernel;
  for (int i = 0; i < 5; ++i)
    for (int j = 0; j < 5; ++j)
      for (int pol = 0; pol < 2; ++pol) kernel.taps[pol][5 * i + j] = static_cast<int8_t>(profile[vertical ? i : j]);
  kernel.threshold = threshold;
  kernel.tick_shift = shift;
  return kernel;
}

KernelSet corner_kernel(int threshold, int shift) {
  KernelSet kernel;
  for (int i = 0; i < 5; ++i) {
    for (int j = 0; j < 5; ++j) {
      int weight = 0;
      if (i == 2 && j == 2) weight = 48;
      else if ((i == 2 && j > 2) || (j == 2 && i > 2)) weight = 32;
      else if (i > 2 && j > 2) weight = 8;
      else if (i < 2 || j < 2) weight = -20;
      for (int pol = 0; pol < 2; ++pol) kernel.taps[pol][5 * i + j] = static_cast<int8_t>(weight);
    }
  }
  kernel.threshold = threshold;
  kernel.tick_shift = shift;
  return kernel;
}

struct MapSetup {
  const char* name;
  KernelSet kernel;
};

std::array<MapSetup, snn::map_count> figure_maps() {
  return {{{"vertical edge", edge_kernel(true, 160, 5)},
           {"horizontal edge", edge_kernel(false, 160, 5)},
           {"corner", corner_kernel(160, 5)},
           {"corner, slow tick", corner_kernel(160, 7)}}};
}

void load_kernels(snn::Model& model, const std::array<MapSetup, snn::map_count>& maps) {
  for (int map = 0; map < snn::map_count; ++map) {
    uint16_t base = static_cast<uint16_t>(snn::r_kernel_base + 64 * map);
    for (int tap = 0; tap < snn::lane_count; ++tap) {
      model.write_register(static_cast<uint16_t>(base + snn::k_tap0 + tap),
                           static_cast<uint8_t>(maps[map].kernel.taps[0][tap]));
      model.write_register(static_cast<uint16_t>(base + snn::k_tap1 + tap),
                           static_cast<uint8_t>(maps[map].kernel.taps[1][tap]));
    }
    model.write_register(static_cast<uint16_t>(base + snn::k_threshold),
                         static_cast<uint32_t>(maps[map].kernel.threshold) & 0x7FF);
    model.write_register(static_cast<uint16_t>(base + snn::k_tick_shift),
                         static_cast<uint32_t>(maps[map].kernel.tick_shift));
  }
  model.write_register(snn::r_swap_time, 0);
  model.write_register(snn::r_swap_arm, 1);
}

// SCENES
struct Scene {
  const char* name;
  std::vector<snn::SceneEvent> sensor;
};

const uint64_t scene_us = 60000;
const uint64_t start_us = 1000;

Scene edge_scene() {
  snn::SceneRandom random(11);
  Scene scene{"moving edges", {}};
  snn::add_square(scene.sensor, {20, 0, 0, 60, 6, 0}, scene_us, random);
  snn::add_square(scene.sensor, {200, 0, 0, 40, -4, 0}, scene_us, random);
  snn::add_noise(scene.sensor, 1.0, scene_us, random);
  return scene;
}

Scene corner_scene() {
  snn::SceneRandom random(12);
  Scene scene{"moving corners", {}};
  snn::add_square(scene.sensor, {40, 30, 48, 0, 4, 3}, scene_us, random);
  snn::add_square(scene.sensor, {220, 150, 32, 0, -3, -5}, scene_us, random);
  snn::add_square(scene.sensor, {150, 40, 40, 0, 5, -2}, scene_us, random);
  snn::add_noise(scene.sensor, 1.0, scene_us, random);
  return scene;
}

Scene burst_scene(uint64_t seed, double events_per_us, uint64_t burst_us, uint64_t period_us, uint64_t duration_us) {
  snn::SceneRandom random(seed);
  Scene scene{"dense neighbour bursts", {}};
  snn::add_bursts(scene.sensor, events_per_us, burst_us, period_us, 10, duration_us, random);
  snn::add_noise(scene.sensor, 1.0, duration_us, random);
  return scene;
}

// ACCURACY
struct MapStats {
  uint64_t samples = 0;
  double sum_abs = 0;
  double sum_signed = 0;
  double sum_square = 0;
  double max_abs = 0;
  std::vector<std::pair<int, uint64_t>> fixed_spikes;
  std::vector<std::pair<int, uint64_t>> float_spikes;
};

struct SpikeMatch {
  uint64_t float_total = 0;
  uint64_t fixed_total = 0;
  uint64_t matched = 0;
};

// Pair spikes on one neuron in time order, each spike used once, within one tick.
SpikeMatch match_spikes(std::vector<std::pair<int, uint64_t>> fixed, std::vector<std::pair<int, uint64_t>> reference) {
  std::sort(fixed.begin(), fixed.end());
  std::sort(reference.begin(), reference.end());
  SpikeMatch match{reference.size(), fixed.size(), 0};
  size_t next = 0;
  for (const auto& spike : reference) {
    while (next < fixed.size() && (fixed[next].first < spike.first ||
                                   (fixed[next].first == spike.first && fixed[next].second + 1 < spike.second)))
      ++next;
    if (next < fixed.size() && fixed[next].first == spike.first && fixed[next].second <= spike.second + 1) {
      ++match.matched;
      ++next;
    }
  }
  return match;
}

void run_accuracy(const Scene& scene, const std::array<MapSetup, snn::map_count>& maps) {
  std::vector<snn::SceneEvent> pooled = snn::pool(scene.sensor, start_us);
  std::vector<snn::StampedWord> words = snn::stamp(pooled);

  snn::Model model(false);
  load_kernels(model, maps);
  std::array<KernelSet, snn::map_count> kernels;
  for (int map = 0; map < snn::map_count; ++map) kernels[map] = maps[map].kernel;
  snn::FloatLayer reference(kernels);

  std::array<MapStats, snn::map_count> stats;
  std::vector<snn::FloatSpike> float_spikes;
  size_t output_seen = 0;

  for (const snn::StampedWord& stamped : words) {
    model.take(0, stamped.word);
    if (stamped.event < 0) continue;
    const snn::SceneEvent& event = pooled[static_cast<size_t>(stamped.event)];

    float_spikes.clear();
    reference.event(event.time_us, event.x, event.y, event.pol, 0, snn::map_count, float_spikes);
    for (const snn::FloatSpike& spike : float_spikes)
      stats[spike.map].float_spikes.push_back({spike.x * snn::map_height + spike.y, spike.tick});

    std::vector<snn::OutputWord>& output = model.output();
    for (; output_seen < output.size(); ++output_seen) {
      uint32_t word = output[output_seen].word;
      if (!(word >> 31)) continue;
      int map = (word >> 29) & 3;
      int x = (word >> 21) & 0xFF;
      int y = (word >> 14) & 0x7F;
      stats[map].fixed_spikes.push_back({x * snn::map_height + y, event.time_us >> kernels[map].tick_shift});
    }
    if (output.size() > 65536) {
      output.clear();
      output_seen = 0;
    }

    for (int map = 0; map < snn::map_count; ++map) {
      MapStats& entry = stats[map];
      for (int x = event.x - 2; x <= event.x + 2; ++x) {
        for (int y = event.y - 2; y <= event.y + 2; ++y) {
          if (x < 0 || x >= snn::map_width || y < 0 || y >= snn::map_height) continue;
          double error = model.potential(map, x, y) - reference.potential(map, x, y);
          ++entry.samples;
          entry.sum_abs += std::fabs(error);
          entry.sum_signed += error;
          entry.sum_square += error * error;
          entry.max_abs = std::max(entry.max_abs, std::fabs(error));
        }
      }
    }
  }

  std::printf("\n%s: %zu pooled events over %.0f ms\n", scene.name, pooled.size(), scene_us / 1000.0);
  std::printf("| Map kernel | Threshold | Tick (us) | Updates | Mean abs error | Mean error | RMS error | Max abs error | "
              "Float spikes | Matched | False spikes |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|---|---|\n");
  for (int map = 0; map < snn::map_count; ++map) {
    const MapStats& entry = stats[map];
    SpikeMatch match = match_spikes(entry.fixed_spikes, entry.float_spikes);
    double samples = static_cast<double>(std::max<uint64_t>(entry.samples, 1));
    std::printf("| %s | %d | %d | %llu | %.3f | %+.3f | %.3f | %.0f | %llu | %.4f | %llu |\n", maps[map].name,
                kernels[map].threshold, 1 << kernels[map].tick_shift, static_cast<unsigned long long>(entry.samples), entry.sum_abs / samples,
                entry.sum_signed / samples, std::sqrt(entry.sum_square / samples), entry.max_abs,
                static_cast<unsigned long long>(match.float_total),
                match.float_total ? static_cast<double>(match.matched) / match.float_total : 0.0,
                static_cast<unsigned long long>(match.fixed_total - match.matched));
  }
}

// HAZARD RATE
struct ChannelStream {
  std::vector<uint16_t> words;
  std::vector<uint64_t> times;   // microseconds, from the marker or full time ahead of each word
};

ChannelStream channel_stream(const Scene& scene) {
  ChannelStream stream;
  uint64_t time = 0;
  int full_phase = 0;
  uint64_t high = 0;
  for (const snn::StampedWord& stamped : snn::stamp(snn::pool(scene.sensor, start_us))) {
    uint16_t word = stamped.word;
    if (full_phase == 1) {
      high = word;
      full_phase = 2;
    } else if (full_phase == 2) {
      time = high << 16 | word;
      full_phase = 0;
    } else if ((word >> 12) == snn::full_time_code) {
      full_phase = 1;
    } else if ((word >> 13) == snn::marker_code) {
      time += ((word & 0x1FFFu) - (time & 0x1FFF)) & 0x1FFF;
    }
    stream.words.push_back(word);
    stream.times.push_back(time);
  }
  return stream;
}

std::string shift_text(const std::vector<int>& shifts) {
  std::string text;
  for (int shift : shifts) text += (text.empty() ? "" : ",") + std::to_string(1 << shift);
  return text;
}

struct HazardRow {
  const char* image;
  const char* input;
  std::vector<int> shifts;                 // per map, 4 for a 16 us tick
  const ChannelStream* channel[2];
  bool backlog[2];                         // all words ready at once, else each at its time
};

constexpr uint64_t words_from_cycle = 32;  // after the kernel writes have been served

void run_hazard() {
  const uint64_t hazard_us = 4000;
  ChannelStream sensor_a = channel_stream(burst_scene(21, 40.0, 2000, 2000, hazard_us));
  ChannelStream sensor_b = channel_stream(burst_scene(22, 40.0, 2000, 2000, hazard_us));
  ChannelStream sustained_a = channel_stream(burst_scene(23, 25.0, 4000, 4000, hazard_us));
  ChannelStream sustained_b = channel_stream(burst_scene(24, 25.0, 4000, 4000, hazard_us));

  // The first scrub after every sixteenth tick change lands on block 0, next to this burst.
  snn::SceneRandom origin_random(25);
  Scene origin_a{"origin burst", {}};
  snn::add_burst_at(origin_a.sensor, 40.0, 0, hazard_us, 0, 0, 10, origin_random);
  ChannelStream origin = channel_stream(origin_a);

  std::vector<HazardRow> rows = {
      {"mono", "A 40 Mev/s bursts, backlog", {4, 4, 4, 4}, {&sensor_a, nullptr}, {true, false}},
      {"mono", "A 40 Mev/s bursts, backlog", {5, 5, 5, 7}, {&sensor_a, nullptr}, {true, false}},
      {"mono", "A 40 Mev/s at block 0, backlog", {4, 4, 4, 4}, {&origin, nullptr}, {true, false}},
      {"mono", "A 25 Mev/s dense, backlog", {4, 4, 4, 4}, {&sustained_a, nullptr}, {true, false}},
      {"mono", "A 40 Mev/s bursts, backlog, B 25 Mev/s discarded", {4, 4, 4, 4}, {&sensor_a, &sustained_b}, {true, false}},
      {"mono", "A 25 Mev/s dense, in time", {4, 4, 4, 4}, {&sustained_a, nullptr}, {false, false}},
      {"stereo", "A and B 40 Mev/s bursts, both backlog", {4, 4, 4, 4}, {&sensor_a, &sensor_b}, {true, true}},
      {"stereo", "A 40 Mev/s bursts backlog, B 25 Mev/s in time", {4, 4, 4, 4}, {&sensor_a, &sustained_b}, {true, false}},
      {"stereo", "A at block 0 backlog, B 25 Mev/s in time", {4, 4, 4, 4}, {&origin, &sustained_b}, {true, false}},
      {"stereo", "A and B 25 Mev/s dense, in time", {4, 4, 4, 4}, {&sustained_a, &sustained_b}, {false, false}},
  };

  std::printf("\nHazard rate on dense neighbour bursts (10x10 sensor pixels, 5x5 after pooling), 75 MHz, "
              "host taking features freely\n");
  std::printf("| Image | Input | Ticks (us) | Channel | Events | Stall cycles | Idle cycles | Stalls per event | "
              "Idle per event | Issue cycles | Rate (Mev/s) |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|---|---|\n");
  for (const HazardRow& row : rows) {
    snn::IssueConfig config;
    config.stereo = std::string(row.image) == "stereo";
    snn::IssueSim sim(config);
    uint64_t cycle = 0;
    for (int map = 0; map < snn::map_count; ++map)
      sim.write_register(cycle++, static_cast<uint16_t>(snn::r_kernel_base + 64 * map + snn::k_tick_shift),
                         static_cast<uint32_t>(row.shifts[map]));
    sim.write_register(cycle++, snn::r_swap_time, 0);
    sim.write_register(cycle++, snn::r_swap_arm, config.stereo ? 3 : 1);

    uint64_t first_time = UINT64_MAX;
    for (const ChannelStream* stream : row.channel)
      if (stream && !stream->times.empty()) first_time = std::min(first_time, stream->times.front());
    for (int channel = 0; channel < 2; ++channel) {
      const ChannelStream* stream = row.channel[channel];
      if (!stream) continue;
      // Words of one microsecond arrive spread evenly over its 75 cycles
      for (size_t first = 0, last = 0; first < stream->words.size(); first = last) {
        while (last < stream->words.size() && stream->times[last] == stream->times[first]) ++last;
        for (size_t index = first; index < last; ++index) {
          uint64_t at = row.backlog[channel] ? 0 : (stream->times[first] - first_time) * 75 + 75 * (index - first) / (last - first);
          sim.offer(channel, stream->words[index], words_from_cycle + at);
        }
      }
    }
    sim.run_until_drained(uint64_t{1} << 32);

    for (int channel = 0; channel < (config.stereo ? 2 : 1); ++channel) {
      const snn::IssueCounters& counters = sim.counters()[channel];
      double events = static_cast<double>(std::max<uint64_t>(counters.events, 1));
      uint64_t cycles = sim.group_cycles(channel);
      std::printf("| %s | %s | %s | %c | %llu | %llu | %llu | %.5f | %.3f | %llu | %.2f |\n", row.image, row.input,
                  shift_text(row.shifts).c_str(), "AB"[channel], static_cast<unsigned long long>(counters.events),
                  static_cast<unsigned long long>(counters.stalls), static_cast<unsigned long long>(counters.idle),
                  counters.stalls / events, counters.idle / events, static_cast<unsigned long long>(cycles),
                  cycles ? 75.0 * counters.events / static_cast<double>(cycles) : 0.0);
    }
  }
}

// RUN COMPARISON
// The testbench's tap log dates every take and every fire FIFO pop, and the model input places
// the register writes between the takes. The model is fed each word at its logged take cycle
// and must take it then, and gets each credit back at its logged pop. Each counter read of the
// case is compared with the model's counter over the cycles between the read command and its
// response.
constexpr double eng_period_ns = 1000.0 / 75.0;

struct Take {
  uint64_t time_ns;
  int channel;
  uint16_t word;
};

struct CounterRead {
  uint16_t address;
  uint64_t sent_ns;
  uint64_t answered_ns = 0;
  uint32_t value = 0;
  bool answered = false;
};

bool check_line(bool ok, const std::string& name, const std::string& detail) {
  std::printf("CHECK %s %s %s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.c_str());
  return ok;
}

bool read_lines(const std::string& path, std::vector<std::string>& lines) {
  FILE* file = std::fopen(path.c_str(), "r");
  if (!file) return false;
  char buffer[512];
  while (std::fgets(buffer, sizeof buffer, file)) {
    std::string line(buffer);
    while (!line.empty() && (line.back() == '\n' || line.back() == '\r')) line.pop_back();
    lines.push_back(line);
  }
  std::fclose(file);
  return true;
}

const char* counter_name(uint16_t address) {
  switch (address) {
    case 0x2003: return "R_STALLS_A";
    case 0x2004: return "R_STALLS_B";
    case 0x2005: return "R_EVENTS_A";
    case 0x2006: return "R_EVENTS_B";
    case 0x200A: return "R_DISCARDS_A";
    case 0x200B: return "R_DISCARDS_B";
    case 0x200C: return "R_SCRUBS_A";
    case 0x200D: return "R_SCRUBS_B";
    case 0x200E: return "R_OPS_A";
    case 0x200F: return "R_OPS_B";
    case 0x2010: return "R_IDLE_A";
    case 0x2011: return "R_IDLE_B";
    default: return nullptr;
  }
}

uint64_t counter_value(const std::array<snn::IssueCounters, 2>& counters, uint16_t address) {
  bool channel_b = address == 0x2004 || address == 0x2006 || address == 0x200B || address == 0x200D ||
                   address == 0x200F || address == 0x2011;
  const snn::IssueCounters& channel = counters[channel_b ? 1 : 0];
  switch (address) {
    case 0x2003: case 0x2004: return channel.stalls;
    case 0x2005: case 0x2006: return channel.events;
    case 0x200A: case 0x200B: return channel.discards;
    case 0x200C: case 0x200D: return channel.scrubs;
    case 0x200E: case 0x200F: return channel.ops;
    default: return channel.idle;
  }
}

int run_compare(const std::string& image, const std::string& case_path, const std::string& model_in_path,
                const std::string& tap_path, const std::string& bridge_path) {
  int failed = 0;
  auto fail_if = [&](bool ok, const std::string& name, const std::string& detail) {
    if (!check_line(ok, name, detail)) ++failed;
  };
  std::vector<std::string> case_lines, model_lines, tap_lines, bridge_lines;
  if (!read_lines(case_path, case_lines) || !read_lines(model_in_path, model_lines) || !read_lines(tap_path, tap_lines) ||
      !read_lines(bridge_path, bridge_lines)) {
    check_line(false, "issue_inputs", "cannot read one of " + case_path + ", " + model_in_path + ", " + tap_path + ", " +
                                          bridge_path);
    return 1;
  }

  // TAKES AND FIRE FIFO POPS
  std::vector<Take> takes;
  std::vector<std::pair<uint64_t, int>> pops;
  for (size_t index = 0; index < tap_lines.size(); ++index) {
    unsigned long long time_ns;
    int channel;
    unsigned word;
    char tail;
    if (std::sscanf(tap_lines[index].c_str(), "%llu credit %d %c", &time_ns, &channel, &tail) == 2 &&
        (channel == 0 || (channel == 1 && image == "stereo"))) {
      pops.push_back({time_ns, channel});
      continue;
    }
    if (std::sscanf(tap_lines[index].c_str(), "%llu %d %x %c", &time_ns, &channel, &word, &tail) != 3 || channel < 0 ||
        channel > 1 || word > 0xFFFF) {
      check_line(false, "issue_inputs", tap_path + ":" + std::to_string(index + 1) + " not understood");
      return 1;
    }
    takes.push_back({time_ns, channel, static_cast<uint16_t>(word)});
  }
  if (takes.empty() || pops.empty()) {
    check_line(false, "issue_inputs", std::string(takes.empty() ? "no takes" : "no fire FIFO pops") + " in " + tap_path);
    return 1;
  }

  // REGISTER WRITES BY POSITION
  struct PlacedWrite {
    size_t before_take;
    uint16_t address;
    uint32_t data;
  };
  std::vector<PlacedWrite> writes;
  size_t words_seen = 0;
  for (size_t index = 0; index < model_lines.size(); ++index) {
    const std::string& line = model_lines[index];
    unsigned a, b;
    int channel;
    char tail;
    if (line.empty() || line[0] == '#') continue;
    if (std::sscanf(line.c_str(), "W %d %x %c", &channel, &a, &tail) == 2) {
      if (words_seen >= takes.size() || takes[words_seen].channel != channel || takes[words_seen].word != a) {
        check_line(false, "issue_inputs", model_in_path + ":" + std::to_string(index + 1) + " differs from the tap log");
        return 1;
      }
      ++words_seen;
    } else if (std::sscanf(line.c_str(), "R %x %x %c", &a, &b, &tail) == 2) {
      writes.push_back({words_seen, static_cast<uint16_t>(a), b});
    } else {
      check_line(false, "issue_inputs", model_in_path + ":" + std::to_string(index + 1) + " not followed by the issue model");
      return 1;
    }
  }

  // COUNTER READS AND THEIR ANSWERS
  std::vector<CounterRead> reads;
  for (const std::string& line : case_lines) {
    unsigned long long time_ns;
    unsigned address;
    if (std::sscanf(line.c_str(), "Q %llu %x", &time_ns, &address) == 2 && counter_name(static_cast<uint16_t>(address)))
      reads.push_back({static_cast<uint16_t>(address), time_ns});
  }
  for (size_t index = 0; index + 1 < bridge_lines.size(); ++index) {
    unsigned long long time_ns, data_ns;
    unsigned word, data;
    if (std::sscanf(bridge_lines[index].c_str(), "%llu %x", &time_ns, &word) != 2) continue;
    if ((word >> 31) || ((word >> 27) & 0xF) != 2) continue;
    if (std::sscanf(bridge_lines[index + 1].c_str(), "%llu %x", &data_ns, &data) != 2) continue;
    ++index;
    for (CounterRead& read : reads) {
      if (!read.answered && read.address == (word & 0xFFFF) && read.sent_ns <= time_ns) {
        read.answered = true;
        read.answered_ns = time_ns;
        read.value = data;
        break;
      }
    }
  }
  if (reads.empty()) {
    check_line(false, "issue_inputs", "no counter reads in " + case_path);
    return 1;
  }

  // MODEL RUN
  snn::IssueConfig config;
  config.stereo = image == "stereo";
  config.logged_pops = true;
  snn::IssueSim sim(config);
  uint64_t first_cycle = writes.size() + 8;
  auto cycle_at = [&](uint64_t time_ns) -> uint64_t {
    double offset = (static_cast<double>(time_ns) - static_cast<double>(takes.front().time_ns)) / eng_period_ns;
    double cycle = static_cast<double>(first_cycle) + offset;
    return cycle < 0 ? 0 : static_cast<uint64_t>(cycle + 0.5);
  };
  size_t next_write = 0;
  uint64_t write_cycle = 0;
  bool writes_followed = true;
  for (size_t index = 0; index <= takes.size(); ++index) {
    uint64_t take_cycle = index < takes.size() ? cycle_at(takes[index].time_ns) : UINT64_MAX;
    // A write logged after a take may share its cycle, and it lands before the next take.
    for (; next_write < writes.size() && writes[next_write].before_take == index; ++next_write) {
      if (index > 0) write_cycle = std::max(write_cycle, cycle_at(takes[index - 1].time_ns));
      if (write_cycle >= take_cycle) writes_followed = false;
      if (!sim.write_register(write_cycle, writes[next_write].address, writes[next_write].data)) writes_followed = false;
      ++write_cycle;
    }
    if (index < takes.size()) sim.offer(takes[index].channel, takes[index].word, take_cycle);
  }
  for (const auto& [time_ns, group] : pops) sim.pop(group, cycle_at(time_ns));
  fail_if(writes_followed, "issue_writes", std::to_string(writes.size()) + " engine register writes placed between takes");

  // The first read of each counter is the baseline, and later reads are compared as changes
  // since it. That leaves out the start, where the first full-time word waits for the engines'
  // reset clear, which the model does not follow.
  std::sort(reads.begin(), reads.end(), [](const CounterRead& a, const CounterRead& b) { return a.sent_ns < b.sent_ns; });
  struct Baseline {
    uint32_t value;
    uint64_t low;
    uint64_t high;
  };
  std::map<uint16_t, Baseline> baselines;
  size_t compared = 0;
  std::array<snn::IssueCounters, 2> at_baseline{};
  std::array<uint64_t, 2> waits_at_baseline{};
  for (const CounterRead& read : reads) {
    if (&read == &reads.front()) {
      sim.run_until(cycle_at(read.sent_ns));
      at_baseline = sim.counters();
      waits_at_baseline = {sim.credit_waits(0), sim.credit_waits(1)};
    }
    std::string name = counter_name(read.address);
    if (!read.answered) {
      fail_if(false, "issue_" + name, "read at " + std::to_string(read.sent_ns) + " ns has no answer in " + bridge_path);
      continue;
    }
    sim.run_until(cycle_at(read.sent_ns));
    uint64_t low = counter_value(sim.counters(), read.address);
    sim.run_until(cycle_at(read.answered_ns) + 1);
    uint64_t high = counter_value(sim.counters(), read.address);
    auto found = baselines.find(read.address);
    if (found == baselines.end()) {
      baselines[read.address] = {read.value, low, high};
      std::printf("baseline %s RTL %u, model %llu to %llu at %llu ns\n", name.c_str(), read.value,
                  static_cast<unsigned long long>(low), static_cast<unsigned long long>(high),
                  static_cast<unsigned long long>(read.sent_ns));
      continue;
    }
    const Baseline& base = found->second;
    int64_t rtl_change = static_cast<int64_t>(static_cast<uint32_t>(read.value - base.value));
    int64_t model_low = static_cast<int64_t>(low) - static_cast<int64_t>(base.high);
    int64_t model_high = static_cast<int64_t>(high) - static_cast<int64_t>(base.low);
    std::string range = model_low == model_high ? std::to_string(model_low)
                                                : std::to_string(model_low) + " to " + std::to_string(model_high);
    fail_if(rtl_change >= model_low && rtl_change <= model_high, "issue_" + name,
            "change since the first read: RTL " + std::to_string(rtl_change) + ", model " + range + ", read at " +
                std::to_string(read.sent_ns) + " ns");
    ++compared;
  }
  fail_if(compared > 0, "issue_reads", std::to_string(compared) + " counter reads compared after their baselines");
  fail_if(sim.late_takes() == 0, "issue_takes",
          std::to_string(takes.size()) + " takes, " + std::to_string(sim.late_takes()) + " at another cycle than logged" +
              (sim.late_takes() ? ", first: " + sim.first_late_take() : ""));
  fail_if(sim.refused_writes() == 0, "issue_refused", std::to_string(sim.refused_writes()) + " kernel writes refused");
  uint64_t pops_done = sim.pops_done(0) + sim.pops_done(1);
  fail_if(sim.bad_pops() == 0 && pops_done > 0, "issue_pops",
          std::to_string(pops_done) + " of " + std::to_string(pops.size()) + " fire FIFO pops followed, " +
              std::to_string(sim.bad_pops()) + " out of place" + (sim.bad_pops() ? ", first: " + sim.first_bad_pop() : ""));

  // FEATURE RATE AT THE BRIDGE
  // Feature words per 100 us of bridge time, and the longest run of windows at 25 M/s or more
  std::map<uint64_t, uint64_t> windows;
  for (const std::string& line : bridge_lines) {
    unsigned long long time_ns;
    unsigned word;
    char tail;
    if (std::sscanf(line.c_str(), "%llu %x %c", &time_ns, &word, &tail) == 2 && (word >> 31)) ++windows[time_ns / 100000];
  }
  uint64_t longest = 0, run = 0, peak = 0;
  for (auto entry = windows.begin(); entry != windows.end(); ++entry) {
    bool adjacent = entry != windows.begin() && std::prev(entry)->first + 1 == entry->first;
    run = entry->second >= 2500 ? (adjacent ? run + 1 : 1) : 0;
    longest = std::max(longest, run);
    peak = std::max(peak, entry->second);
  }
  std::printf("feature rate at the bridge: %llu windows of 100 us at 25 M/s or more in a row (%.1f ms), "
              "peak %.2f M/s\n",
              static_cast<unsigned long long>(longest), longest / 10.0, peak / 100.0);

  // SUMMARY
  // Model counts from the first counter read to the end of the comparison
  std::printf("| Channel | Events | Stall cycles | Idle cycles | Stalls per event | Idle per event | "
              "Peak take rate over 20 us (Mev/s) | Credit wait cycles | Peak entries out |\n"
              "|---|---|---|---|---|---|---|---|---|\n");
  for (int channel = 0; channel < (config.stereo ? 2 : 1); ++channel) {
    snn::IssueCounters counters = sim.counters()[channel];
    counters.events -= at_baseline[channel].events;
    counters.stalls -= at_baseline[channel].stalls;
    counters.idle -= at_baseline[channel].idle;
    double events = static_cast<double>(std::max<uint64_t>(counters.events, 1));
    std::vector<uint64_t> event_times;
    for (const Take& take : takes) {
      bool is_event = (take.word >> 8) < snn::map_width && ((take.word >> 1) & 0x7F) < snn::map_height &&
                      (take.word >> 13) != snn::marker_code && (take.word >> 12) != snn::full_time_code;
      if (take.channel == channel && is_event) event_times.push_back(take.time_ns);
    }
    size_t peak = 0;
    for (size_t first = 0, last = 0; last < event_times.size(); ++last) {
      while (event_times[last] - event_times[first] >= 20000) ++first;
      peak = std::max(peak, last - first + 1);
    }
    std::printf("| %c | %llu | %llu | %llu | %.5f | %.4f | %.2f | %llu | %d |\n", "AB"[channel],
                static_cast<unsigned long long>(counters.events), static_cast<unsigned long long>(counters.stalls),
                static_cast<unsigned long long>(counters.idle), counters.stalls / events, counters.idle / events,
                peak / 20.0, static_cast<unsigned long long>(sim.credit_waits(channel) - waits_at_baseline[channel]),
                sim.peak_entries_out(channel));
  }
  std::printf("%d failed\n", failed);
  return failed ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  std::string image, case_path, model_in, tap_log, bridge_out;
  bool compare = false;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--help" || option == "-h") {
      std::printf("usage: snn_figures\n"
                  "       snn_figures --compare --image mono|stereo --case FILE --model-in FILE --tap-log FILE "
                  "--bridge-out FILE\n\n"
                  "Prints the accuracy and hazard-rate tables from fixed-seed scenes, or compares the dispatcher\n"
                  "counters read in a testbench run with the issue model fed from the run's tap log.\n");
      return 0;
    }
    if (option == "--compare") {
      compare = true;
      continue;
    }
    if (i + 1 < argc && (option == "--image" || option == "--case" || option == "--model-in" || option == "--tap-log" ||
                         option == "--bridge-out")) {
      std::string value = argv[++i];
      if (option == "--image") image = value;
      else if (option == "--case") case_path = value;
      else if (option == "--model-in") model_in = value;
      else if (option == "--tap-log") tap_log = value;
      else bridge_out = value;
      continue;
    }
    std::fprintf(stderr, "snn_figures: unknown option %s\n", option.c_str());
    return 2;
  }

  if (compare) {
    if ((image != "mono" && image != "stereo") || case_path.empty() || model_in.empty() || tap_log.empty() ||
        bridge_out.empty()) {
      std::fprintf(stderr, "snn_figures: --compare needs --image, --case, --model-in, --tap-log and --bridge-out\n");
      return 2;
    }
    return run_compare(image, case_path, model_in, tap_log, bridge_out);
  }

  std::printf("Generated by model/snn_figures.cpp, command: %s\n", argv[0]);

  std::array<MapSetup, snn::map_count> maps = figure_maps();
  run_accuracy(edge_scene(), maps);
  run_accuracy(corner_scene(), maps);
  run_accuracy(burst_scene(13, 40.0, 200, 2000, scene_us), maps);
  run_hazard();
  return 0;
}
