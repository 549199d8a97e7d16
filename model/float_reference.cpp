#include "float_reference.h"

#include <algorithm>
#include <cmath>

namespace snn {

FloatLayer::FloatLayer(const std::array<KernelSet, map_count>& kernels) : kernels_(kernels) {
  for (auto& map : neurons_) map.assign(map_width * map_height, Neuron{});
}

void FloatLayer::event(uint64_t time_us, int x, int y, int pol, int first_map, int map_total,
                       std::vector<FloatSpike>& spikes) {
  for (int map = first_map; map < first_map + map_total; ++map) {
    const KernelSet& kernel = kernels_[map];
    uint64_t tick = time_us >> kernel.tick_shift;

    for (int i = 0; i < 5; ++i) {
      for (int j = 0; j < 5; ++j) {
        int neuron_x = x + i - 2;
        int neuron_y = y + j - 2;
        if (neuron_x < 0 || neuron_x >= map_width || neuron_y < 0 || neuron_y >= map_height) continue;

        Neuron& neuron = neurons_[map][neuron_x * map_height + neuron_y];
        double decayed = 0.0;
        if (neuron.active) decayed = neuron.potential * std::exp2(-static_cast<double>(tick - neuron.tick) / 8.0);

        double sum = std::clamp(decayed + kernel.taps[pol][5 * i + j], static_cast<double>(potential_min),
                                static_cast<double>(potential_max));
        if (sum >= kernel.threshold) {
          spikes.push_back({map, neuron_x, neuron_y, tick});
          sum = 0.0;
        }
        neuron.potential = sum;
        neuron.tick = tick;
        neuron.active = true;
      }
    }
  }
}

}  // namespace snn
