#include "issue_sim.h"

#include <algorithm>
#include <cstdlib>
#include <deque>

#include "snn_model.h"

namespace snn {

std::vector<IssueOp> issue_ops(const std::vector<uint16_t>& words) {
  std::vector<IssueOp> ops;
  uint32_t time = 0;
  int pending = 0;
  uint32_t high = 0;

  for (uint16_t word : words) {
    if (pending == 2) {
      high = word;
      pending = 1;
      continue;
    }
    if (pending == 1) {
      pending = 0;
      time = (high << 16) | word;
      ops.push_back({IssueOp::Kind::full_time, 0, 0, time});
      continue;
    }
    if ((word >> 13) == marker_code) {
      time += ((word & 0x1FFFu) - (time & 0x1FFF)) & 0x1FFF;
      ops.push_back({IssueOp::Kind::marker, 0, 0, time});
    } else if ((word >> 12) == full_time_code) {
      pending = 2;
    } else if ((word >> 8) < map_width && ((word >> 1) & 0x7F) < map_height) {
      ops.push_back({IssueOp::Kind::event, word >> 8, (word >> 1) & 0x7F, time});
    }
  }
  return ops;
}

namespace {

struct Issued {
  bool window = false;
  int x = 0;
  int y = 0;
  uint64_t stamps = 0;
};

struct PassOp {
  int address;
  uint64_t time;
};

uint64_t stamp_vector(uint64_t time, const std::vector<int>& shifts) {
  uint64_t vector = 0;
  for (size_t map = 0; map < shifts.size(); ++map) vector |= ((time >> shifts[map]) & 127) << (7 * map);
  return vector;
}

}  // namespace

IssueResult simulate_issue(const std::vector<IssueOp>& ops, const IssueConfig& config) {
  IssueResult result;
  const std::vector<int>& shifts = config.tick_shifts;
  int fastest = *std::min_element(shifts.begin(), shifts.end());

  // ARRIVAL CYCLES
  std::vector<uint64_t> arrival(ops.size(), 0);
  if (!config.backlog) {
    size_t first = 0;
    while (first < ops.size()) {
      size_t last = first;
      while (last < ops.size() && ops[last].time_us == ops[first].time_us) ++last;
      for (size_t index = first; index < last; ++index)
        arrival[index] = static_cast<uint64_t>((ops[first].time_us + static_cast<double>(index - first) / (last - first)) *
                                               config.cycles_per_us);
      first = last;
    }
    uint64_t base = arrival.empty() ? 0 : arrival.front();
    for (uint64_t& cycle : arrival) cycle -= base;
  }

  std::deque<Issued> history(config.loop_depth - 1);
  std::deque<PassOp> passes;
  uint64_t time = ops.empty() ? 0 : ops.front().time_us;
  bool time_known = false;
  uint64_t debt = 0;
  int scrub_address = 0;
  size_t next = 0;
  bool passes_queued = false;

  while (next < ops.size() || debt > 0 || !passes.empty()) {
    Issued candidate;
    enum { none, pass, scrub, input } source = none;

    // CANDIDATE
    if (!passes.empty()) {
      source = pass;
      candidate = {true, 5 * (passes.front().address / block_rows) + 2, 5 * (passes.front().address % block_rows) + 2,
                   stamp_vector(passes.front().time, shifts)};
    } else if (debt > 0) {
      source = scrub;
      candidate = {true, 5 * (scrub_address / block_rows) + 2, 5 * (scrub_address % block_rows) + 2,
                   stamp_vector(time, shifts)};
    } else if (next < ops.size() && arrival[next] <= result.cycles) {
      const IssueOp& op = ops[next];
      if (op.kind != IssueOp::Kind::event && time_known && !passes_queued) {
        // Time rules run ahead of the marker, first the stepped scrub passes and then one clear pass.
        uint64_t target = time + static_cast<uint32_t>(op.time_us - static_cast<uint32_t>(time));
        uint64_t current = time;
        bool any_two = false;
        for (;;) {
          int step_shift = 64;
          for (int shift : shifts) {
            bool big = (target >> shift) - (time >> shift) >= static_cast<uint64_t>(rest_dt);
            if (!big && (target >> shift) - (current >> shift) > 15) step_shift = std::min(step_shift, shift);
          }
          if (step_shift == 64) break;
          current = std::min(target, current + (uint64_t{15} << step_shift));
          for (int address = 0; address < address_count; ++address) passes.push_back({address, current});
        }
        for (int shift : shifts)
          if ((target >> shift) - (time >> shift) >= 2) any_two = true;
        if (any_two)
          for (int address = 0; address < address_count; ++address) passes.push_back({address, target});
        passes_queued = true;
        if (!passes.empty()) continue;
      }
      source = input;
      candidate.window = op.kind == IssueOp::Kind::event;
      candidate.x = op.x;
      candidate.y = op.y;
      candidate.stamps = stamp_vector(time, shifts);
    }

    if (source == none) {
      ++result.idle_cycles;
      ++result.cycles;
      history.pop_front();
      history.push_back(Issued{});
      continue;
    }

    // STALL RULE
    bool stall = false;
    if (candidate.window)
      for (const Issued& earlier : history)
        if (earlier.window && std::abs(earlier.x - candidate.x) <= 4 && std::abs(earlier.y - candidate.y) <= 4 &&
            earlier.stamps != candidate.stamps)
          stall = true;
    ++result.cycles;
    history.pop_front();
    if (stall) {
      ++result.stall_cycles;
      history.push_back(Issued{});
      continue;
    }
    history.push_back(candidate);

    // ISSUE
    if (source == pass) {
      passes.pop_front();
      ++result.pass_ops;
    } else if (source == scrub) {
      --debt;
      scrub_address = (scrub_address + 1) % address_count;
      ++result.scrubs;
    } else {
      const IssueOp& op = ops[next++];
      passes_queued = false;
      if (op.kind == IssueOp::Kind::event) {
        ++result.events;
      } else {
        uint64_t target = time + static_cast<uint32_t>(op.time_us - static_cast<uint32_t>(time));
        if (!time_known && op.kind == IssueOp::Kind::full_time) {
          time_known = true;
          target = op.time_us;
        } else if ((target >> fastest) != (time >> fastest)) {
          debt += config.scrubs_per_tick;
        }
        time = target;
        ++result.time_ops;
      }
    }
  }
  return result;
}

}  // namespace snn
