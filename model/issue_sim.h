#pragma once

#include <array>
#include <bitset>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "snn_model.h"

namespace snn {

struct IssueCounters {
  uint64_t events = 0;
  uint64_t stalls = 0;
  uint64_t scrubs = 0;
  uint64_t ops = 0;
  uint64_t idle = 0;
  uint64_t discards = 0;
  uint64_t region_drops = 0;
};

struct IssueConfig {
  bool stereo = false;
  int credits = 512;
  int credit_latency = 16;   // cycles from an entry's issue to its credit, for a host that takes freely
  bool logged_pops = false;  // credits come back only at the fire FIFO pops given by pop()
};

class IssueSim {
 public:
  explicit IssueSim(const IssueConfig& config);

  // The word can be taken from the given cycle on, after the channel's earlier words.
  void offer(int channel, uint16_t word, uint64_t cycle);
  // The group's fire FIFO head leaves in the given cycle and returns its credit. Pops of one
  // group must come in cycle order.
  void pop(int group, uint64_t cycle);
  // Register write with reg_valid in the given cycle. Returns false for one the model cannot follow.
  bool write_register(uint64_t cycle, uint16_t address, uint32_t data);
  void reset();
  void step();
  void run_until(uint64_t cycle);
  void run_until_drained(uint64_t limit);
  bool drained() const;

  uint64_t cycle() const { return now_; }
  const std::array<IssueCounters, 2>& counters() const { return counters_; }
  uint64_t words_waiting(int channel) const { return channels_[channel].size(); }
  // Takes whose cycle differed from the offered cycle, the first one described
  uint64_t late_takes() const { return late_takes_; }
  const std::string& first_late_take() const { return first_late_take_; }
  uint64_t refused_writes() const { return refused_writes_; }
  uint64_t group_cycles(int group) const;   // cycles from the first to the last issue of the group

  // Fire FIFO side, counted per group
  uint64_t credit_waits(int group) const { return groups_[group].credit_waits; }
  int entries_out(int group) const { return groups_[group].entries_out; }
  int peak_entries_out(int group) const { return groups_[group].peak_entries_out; }
  uint64_t pops_done(int group) const { return groups_[group].pops_done; }
  // Pops with no entry issued before them, or two in one cycle, the first one described
  uint64_t bad_pops() const { return bad_pops_; }
  const std::string& first_bad_pop() const { return first_bad_pop_; }

  struct Item {
    int kind = 0;
    int x = 0;
    int y = 0;
    uint32_t time = 0;
    bool swap = false;
    bool dropped = false;      // kept only to carry its swap, leaves without an operation
    int channel = 0;
  };
  struct Op {
    int kind = 0;
    int x = 0;
    int y = 0;
    uint32_t stamp = 0;
  };
  struct Slot {
    Op op;
    bool entry = false;
    int channel = 0;
    unsigned conflict = 0;
  };
  struct Emitted {
    bool lane = false;
    int x = 0;
    int y = 0;
    uint32_t stamp = 0;
  };

  struct Group {
    unsigned map_mask = 0xF;

    std::vector<Item> items;
    int state = 0;
    uint32_t now_time = 0;
    uint32_t target_time = 0;
    uint32_t gap = 0;
    bool fresh = true;
    std::array<int, 4> shift{};
    unsigned debt = 0;
    int scrub_x = 2;
    int scrub_y = 2;
    int pass_count = 0;
    bool pass_clear = false;
    int pass_return = 0;
    bool first_calc = false;
    unsigned orig_big = 0;
    bool orig_jump = false;
    bool orig_tick = false;
    bool jump_far = false;
    unsigned jump_high = 0;
    std::array<int, 4> low_moved{};
    std::array<unsigned, 4> ticks_moved{};
    unsigned map_step = 0;
    unsigned step_amount = 0;
    unsigned swap_changed = 0;
    bool swap_applied = false;
    int last_channel = 0;

    bool emit_valid = false;
    bool emit_is_lane = false;
    Slot emit_slot;
    std::vector<Slot> slots;
    std::array<Emitted, 3> history{};
    std::array<int, 3> issued_age{};
    int credits = 0;
    unsigned idle_count = 0;
    bool op_valid = false;
    std::deque<uint64_t> credit_due;
    int entries_out = 0;       // issued and not yet popped, in the engines or the fire FIFO
    int peak_entries_out = 0;
    uint64_t credit_waits = 0;
    uint64_t pops_done = 0;
    int64_t first_issue = -1;
    int64_t last_issue = -1;
    uint64_t entries_issued = 0;
    uint64_t entries_popped = 0;
    uint64_t last_swap_entry = 0;   // number of the latest swap entry, 0 for none
  };

 private:
  struct Offered {
    uint16_t word;
    uint64_t cycle;
  };
  struct Write {
    uint64_t cycle;
    uint16_t address;
    uint32_t data;
  };

  bool swap_pending(const Group& group) const;
  bool merger_pending(const Group& group) const { return group.last_swap_entry > group.entries_popped; }
  void flip_masks(int group);
  void step_group(Group& group, bool push_valid, const Item& push_item);

  IssueConfig config_;
  uint64_t now_ = 0;
  std::array<std::deque<Offered>, 2> channels_;
  std::deque<Write> writes_;
  std::array<Group, 2> groups_;
  std::array<std::deque<uint64_t>, 2> pops_;   // kept out of Group, which is copied every cycle
  std::array<IssueCounters, 2> counters_;

  // take and decode stages
  bool last_pick_ = false;
  bool taken_valid_ = false;
  int taken_channel_ = 0;
  uint16_t taken_word_ = 0;
  std::array<int, 2> full_phase_{};
  std::array<uint16_t, 2> full_high_{};
  std::array<bool, 2> full_ahead_{};
  std::array<bool, 2> full_ahead_borrow_{};
  std::array<bool, 2> channel_known_{};
  std::array<uint32_t, 2> channel_time_{};
  bool item_valid_ = false;
  int item_kind_ = 0;
  int item_channel_ = 0;
  uint16_t item_word_ = 0;
  uint32_t item_time_ = 0;

  // registers
  uint32_t swap_time_ = 0;
  std::array<bool, 2> swap_armed_{};
  std::array<uint32_t, 2> swap_at_{};
  std::array<int, 4> shadow_shift_{};
  std::array<std::bitset<tile_count>, 4> active_mask_;
  std::array<std::bitset<tile_count>, 4> shadow_mask_;
  std::array<bool, 4> mask_written_{};

  uint64_t late_takes_ = 0;
  std::string first_late_take_;
  uint64_t refused_writes_ = 0;
  uint64_t bad_pops_ = 0;
  std::string first_bad_pop_;
};

}  // namespace snn
