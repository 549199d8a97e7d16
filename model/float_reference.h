#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "snn_model.h"

namespace snn {

struct FloatSpike {
  int map;
  int x;
  int y;
  uint64_t tick;
};

// Same layer in double precision, with exact decay and no stamps or rest cut-off.
class FloatLayer {
 public:
  explicit FloatLayer(const std::array<KernelSet, map_count>& kernels);

  void event(uint64_t time_us, int x, int y, int pol, int first_map, int map_total, std::vector<FloatSpike>& spikes);
  double potential(int map, int x, int y) const { return neurons_[map][x * map_height + y].potential; }

 private:
  struct Neuron {
    double potential = 0.0;
    bool active = false;
    uint64_t tick = 0;
  };

  std::array<KernelSet, map_count> kernels_;
  std::array<std::vector<Neuron>, map_count> neurons_;
};

}  // namespace snn
