#include "scene.h"

#include <algorithm>
#include <cmath>

#include "snn_model.h"

namespace snn {

uint64_t SceneRandom::next() {
  state_ += 0x9E3779B97F4A7C15ull;
  uint64_t z = state_;
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

double SceneRandom::uniform() { return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0); }

namespace {

int wrap(long value, int size) {
  long result = value % size;
  return static_cast<int>(result < 0 ? result + size : result);
}

// A pixel crossed by an edge fires once or twice, with an exponential response delay.
void pixel_response(std::vector<SceneEvent>& events, double time_us, int x, int y, int pol, uint64_t duration_us,
                    SceneRandom& random) {
  int count = random.uniform() < 0.5 ? 1 : 2;
  for (int index = 0; index < count; ++index) {
    double delay = -std::log(1.0 - random.uniform()) * 60.0;
    double when = time_us + delay;
    if (when < static_cast<double>(duration_us))
      events.push_back({static_cast<uint64_t>(when), wrap(x, sensor_width), wrap(y, sensor_height), pol});
  }
}

// Sweep one straight edge across columns (vertical) or rows, its span moving with it.
void sweep(std::vector<SceneEvent>& events, bool vertical, double start, double speed, double span_start,
           double span_speed, double span_length, int pol, uint64_t duration_us, SceneRandom& random) {
  if (speed == 0.0) return;
  double per_us = speed / 1000.0;
  double step = per_us > 0 ? 1.0 : -1.0;
  double position = per_us > 0 ? std::ceil(start) : std::floor(start);
  for (;; position += step) {
    double time_us = (position - start) / per_us;
    if (time_us >= static_cast<double>(duration_us)) break;
    double low = span_start + span_speed / 1000.0 * time_us;
    for (long pixel = static_cast<long>(std::floor(low)); pixel < static_cast<long>(std::floor(low + span_length));
         ++pixel) {
      if (vertical)
        pixel_response(events, time_us, static_cast<int>(position), static_cast<int>(pixel), pol, duration_us, random);
      else
        pixel_response(events, time_us, static_cast<int>(pixel), static_cast<int>(position), pol, duration_us, random);
    }
  }
}

}  // namespace

// SENSOR SCENES

void add_square(std::vector<SceneEvent>& events, const MovingSquare& square, uint64_t duration_us,
                SceneRandom& random) {
  if (square.side == 0.0) {
    sweep(events, true, square.x0 + square.bar, square.vx, 0, 0, sensor_height, 1, duration_us, random);
    sweep(events, true, square.x0, square.vx, 0, 0, sensor_height, 0, duration_us, random);
    return;
  }

  // Leading edges brighten (ON), trailing edges darken (OFF).
  bool right = square.vx > 0;
  bool down = square.vy > 0;
  double left_x = square.x0;
  double right_x = square.x0 + square.side;
  double top_y = square.y0;
  double bottom_y = square.y0 + square.side;
  sweep(events, true, right_x, square.vx, top_y, square.vy, square.side, right ? 1 : 0, duration_us, random);
  sweep(events, true, left_x, square.vx, top_y, square.vy, square.side, right ? 0 : 1, duration_us, random);
  sweep(events, false, bottom_y, square.vy, left_x, square.vx, square.side, down ? 1 : 0, duration_us, random);
  sweep(events, false, top_y, square.vy, left_x, square.vx, square.side, down ? 0 : 1, duration_us, random);
}

void add_noise(std::vector<SceneEvent>& events, double hertz_per_pixel, uint64_t duration_us, SceneRandom& random) {
  double per_us = hertz_per_pixel * sensor_width * sensor_height / 1e6;
  double time_us = 0.0;
  for (;;) {
    time_us += -std::log(1.0 - random.uniform()) / per_us;
    if (time_us >= static_cast<double>(duration_us)) break;
    events.push_back({static_cast<uint64_t>(time_us), static_cast<int>(random.below(sensor_width)),
                      static_cast<int>(random.below(sensor_height)), static_cast<int>(random.below(2))});
  }
}

void add_burst_at(std::vector<SceneEvent>& events, double events_per_us, uint64_t start_us, uint64_t burst_us, int x0,
                  int y0, int area, SceneRandom& random) {
  double owed = 0.0;
  for (uint64_t time_us = start_us; time_us < start_us + burst_us; ++time_us) {
    owed += events_per_us;
    for (; owed >= 1.0; owed -= 1.0)
      events.push_back({time_us, x0 + static_cast<int>(random.below(area)), y0 + static_cast<int>(random.below(area)),
                        static_cast<int>(random.below(2))});
  }
}

void add_bursts(std::vector<SceneEvent>& events, double events_per_us, uint64_t burst_us, uint64_t period_us,
                int area, uint64_t duration_us, SceneRandom& random) {
  for (uint64_t start = 0; start + burst_us <= duration_us; start += period_us) {
    int x0 = static_cast<int>(random.below(sensor_width - area));
    int y0 = static_cast<int>(random.below(sensor_height - area));
    add_burst_at(events, events_per_us, start, burst_us, x0, y0, area, random);
  }
}

// POOLING AND STAMPING

std::vector<SceneEvent> pool(std::vector<SceneEvent> events, uint64_t start_us) {
  std::stable_sort(events.begin(), events.end(),
                   [](const SceneEvent& a, const SceneEvent& b) { return a.time_us < b.time_us; });
  for (SceneEvent& event : events) {
    event.time_us += start_us;
    event.x >>= 1;
    event.y >>= 1;
  }
  return events;
}

uint16_t event_word(const SceneEvent& event) {
  return static_cast<uint16_t>((event.x << 8) | (event.y << 1) | (event.pol & 1));
}

uint16_t marker_word(uint64_t time_us) { return static_cast<uint16_t>((marker_code << 13) | (time_us & 0x1FFF)); }

std::vector<uint16_t> full_time_words(unsigned kind, uint32_t time_us) {
  return {static_cast<uint16_t>((full_time_code << 12) | (kind << 8)), static_cast<uint16_t>(time_us >> 16),
          static_cast<uint16_t>(time_us & 0xFFFF)};
}

std::vector<StampedWord> stamp(const std::vector<SceneEvent>& pooled) {
  std::vector<StampedWord> words;
  uint64_t last = pooled.empty() ? 0 : pooled.front().time_us;
  for (uint16_t word : full_time_words(ft_post_reset, static_cast<uint32_t>(last))) words.push_back({word, -1});

  for (size_t index = 0; index < pooled.size(); ++index) {
    uint64_t time_us = pooled[index].time_us;
    while (last + 4 < time_us) {
      last += 4;
      words.push_back({marker_word(last), -1});
    }
    if (time_us != last) {
      last = time_us;
      words.push_back({marker_word(last), -1});
    }
    words.push_back({event_word(pooled[index]), static_cast<int64_t>(index)});
  }
  return words;
}

}  // namespace snn
