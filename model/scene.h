#pragma once

#include <cstdint>
#include <vector>

namespace snn {

struct SceneEvent {
  uint64_t time_us;
  int x;
  int y;
  int pol;
};

class SceneRandom {
 public:
  explicit SceneRandom(uint64_t seed) : state_(seed) {}
  uint64_t next();
  double uniform();
  uint64_t below(uint64_t limit) { return next() % limit; }

 private:
  uint64_t state_;
};

constexpr int sensor_width = 320;
constexpr int sensor_height = 240;

// SENSOR SCENES (sensor coordinates)
struct MovingSquare {
  double x0, y0;          // top left corner, pixels
  double side;            // pixels, or 0 for a full-height bar of width bar
  double bar;
  double vx, vy;          // pixels per millisecond
};

void add_square(std::vector<SceneEvent>& events, const MovingSquare& square, uint64_t duration_us, SceneRandom& random);
void add_noise(std::vector<SceneEvent>& events, double hertz_per_pixel, uint64_t duration_us, SceneRandom& random);
void add_burst_at(std::vector<SceneEvent>& events, double events_per_us, uint64_t start_us, uint64_t burst_us, int x0,
                  int y0, int area, SceneRandom& random);
void add_bursts(std::vector<SceneEvent>& events, double events_per_us, uint64_t burst_us, uint64_t period_us,
                int area, uint64_t duration_us, SceneRandom& random);

// POOLING AND STAMPING
std::vector<SceneEvent> pool(std::vector<SceneEvent> events, uint64_t start_us);
uint16_t event_word(const SceneEvent& event);
uint16_t marker_word(uint64_t time_us);
std::vector<uint16_t> full_time_words(unsigned kind, uint32_t time_us);

// Stamped channel words, with the event index each word carries (-1 for markers and full time)
struct StampedWord {
  uint16_t word;
  int64_t event;
};
std::vector<StampedWord> stamp(const std::vector<SceneEvent>& pooled);

}  // namespace snn
