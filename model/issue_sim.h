#pragma once

#include <cstdint>
#include <vector>

namespace snn {

struct IssueOp {
  enum class Kind { event, marker, full_time } kind;
  int x;
  int y;
  uint32_t time_us;
};

struct IssueConfig {
  std::vector<int> tick_shifts;          // maps of the group
  int loop_depth = 4;
  int scrubs_per_tick = 48;
  bool backlog = true;                   // all input ready at cycle 0, else words arrive at their time
  double cycles_per_us = 75.0;
};

struct IssueResult {
  uint64_t cycles = 0;
  uint64_t events = 0;
  uint64_t time_ops = 0;
  uint64_t scrubs = 0;
  uint64_t pass_ops = 0;
  uint64_t stall_cycles = 0;
  uint64_t idle_cycles = 0;
};

std::vector<IssueOp> issue_ops(const std::vector<uint16_t>& words);
IssueResult simulate_issue(const std::vector<IssueOp>& ops, const IssueConfig& config);

}  // namespace snn
