#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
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
struct HazardRow {
  std::string image;
  std::string stream;
  std::vector<int> shifts;
  std::vector<uint16_t> words;
};

std::vector<uint16_t> channel_words(const Scene& scene) {
  std::vector<uint16_t> words;
  for (const snn::StampedWord& stamped : snn::stamp(snn::pool(scene.sensor, start_us))) words.push_back(stamped.word);
  return words;
}

std::string shift_text(const std::vector<int>& shifts) {
  std::string text;
  for (int shift : shifts) text += (text.empty() ? "" : ",") + std::to_string(1 << shift);
  return text;
}

void run_hazard() {
  const uint64_t hazard_us = 4000;
  Scene sensor_a = burst_scene(21, 40.0, 2000, 2000, hazard_us);
  Scene sensor_b = burst_scene(22, 40.0, 2000, 2000, hazard_us);
  Scene sustained_a = burst_scene(23, 25.0, 4000, 4000, hazard_us);
  Scene sustained_b = burst_scene(24, 25.0, 4000, 4000, hazard_us);

  // The first scrub after every sixteenth tick change lands on block 0, next to this burst.
  snn::SceneRandom origin_random(25);
  Scene origin_a{"origin burst", {}};
  snn::add_burst_at(origin_a.sensor, 40.0, 0, hazard_us, 0, 0, 10, origin_random);

  std::vector<HazardRow> rows = {
      {"mono", "A, 40 Mev/s at block 0", {4, 4, 4, 4}, channel_words(origin_a)},
      {"mono", "A, 40 Mev/s bursts", {4, 4, 4, 4}, channel_words(sensor_a)},
      {"mono", "A, 40 Mev/s bursts", {5, 5, 5, 7}, channel_words(sensor_a)},
      {"mono", "A, 25 Mev/s dense", {4, 4, 4, 4}, channel_words(sustained_a)},
      {"stereo group 0", "A, 40 Mev/s at block 0", {4, 4}, channel_words(origin_a)},
      {"stereo group 0", "A, 40 Mev/s bursts", {4, 4}, channel_words(sensor_a)},
      {"stereo group 1", "B, 40 Mev/s bursts", {4, 4}, channel_words(sensor_b)},
      {"stereo group 0", "A, 25 Mev/s dense", {4, 4}, channel_words(sustained_a)},
      {"stereo group 1", "B, 25 Mev/s dense", {4, 4}, channel_words(sustained_b)},
  };

  std::printf("\nHazard rate on dense neighbour bursts (10x10 sensor pixels, 5x5 after pooling), 75 MHz\n");
  std::printf("| Image | Input | Ticks (us) | Events | Stalls, backlog | Stalls per event, backlog | "
              "Cycles per event, backlog | Guaranteed rate (Mev/s) | Stalls per event, real time |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|\n");
  for (const HazardRow& row : rows) {
    std::vector<snn::IssueOp> ops = snn::issue_ops(row.words);
    snn::IssueConfig config;
    config.tick_shifts = row.shifts;
    snn::IssueResult backlog = snn::simulate_issue(ops, config);
    config.backlog = false;
    snn::IssueResult real_time = snn::simulate_issue(ops, config);

    double events = static_cast<double>(std::max<uint64_t>(backlog.events, 1));
    std::printf("| %s | %s | %s | %llu | %llu | %.5f | %.3f | %.2f | %.5f |\n", row.image.c_str(), row.stream.c_str(),
                shift_text(row.shifts).c_str(), static_cast<unsigned long long>(backlog.events),
                static_cast<unsigned long long>(backlog.stall_cycles), backlog.stall_cycles / events,
                backlog.cycles / events, 75.0 * backlog.events / static_cast<double>(backlog.cycles),
                real_time.stall_cycles / events);
  }

  // A tick change puts the marker between the last old-tick op and the first scrub, so at most
  // LOOP_DEPTH - 2 stall cycles fall on each tick of the fastest map.
  std::printf("\nBound with a 16 us fastest tick, one marker per us, 48 scrubs and 2 stall cycles per tick\n");
  std::printf("| Events per us | Cycles per tick | Guaranteed rate (Mev/s) |\n|---|---|---|\n");
  for (int density : {25, 40}) {
    int cycles = 16 * density + 16 + 48 + 2;
    std::printf("| %d | %d | %.2f |\n", density, cycles, 75.0 * 16 * density / cycles);
  }
}

}  // namespace

int main(int argc, char** argv) {
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--help" || option == "-h") {
      std::printf("usage: snn_figures\n\nPrints the accuracy and hazard-rate tables from fixed-seed scenes.\n");
      return 0;
    }
    std::fprintf(stderr, "snn_figures: unknown option %s\n", option.c_str());
    return 2;
  }

  std::printf("Generated by model/snn_figures.cpp, command: %s\n", argv[0]);

  std::array<MapSetup, snn::map_count> maps = figure_maps();
  run_accuracy(edge_scene(), maps);
  run_accuracy(corner_scene(), maps);
  run_accuracy(burst_scene(13, 40.0, 200, 2000, scene_us), maps);
  run_hazard();
  return 0;
}
