// Testbench for output_merger: expansion, issue order, stereo merge, late flag, release and region filter.
`timescale 1ns/1ps
module output_merger_tb #(parameter bit STEREO = 0, parameter int SEED = 1);
  import snn_pkg::*;

  localparam int GROUPS = STEREO ? 2 : 1;
  localparam int GROUP_MAPS = MAPS / GROUPS;
  localparam int CYCLES_PER_US = 75;
  localparam int CREDITS = 512;

  logic clk = 1'b0, rst = 1'b1;
  always #6.667 clk = !clk;

  logic [31:0] now_us;
  logic [15:0] merge_window_us = 16'd50;
  logic [MAPS-1:0] fe_valid = '0;
  entry_t [MAPS-1:0] fe_entry = '0;
  logic [MAPS-1:0][24:0] fe_mask = '0;
  logic [1:0] backlog = '0;
  logic [1:0] credit_return, overflow;
  logic out_valid, out_ready = 1'b0;
  logic [31:0] out_word;

  // Region mask and limit ports, every tile in and N = 0 outside the filter scenarios
  logic mask_write_valid = 1'b0, mask_clear_valid = 1'b0, count_read_valid = 1'b0, count_read_done;
  logic [10:0] mask_write_addr = '0;
  logic [7:0] mask_write_bits = '0;
  logic [1:0] mask_write_map = '0, swap_taken;
  logic [9:0] mask_clear_addr = '0;
  logic [MAPS-1:0][19:0] limit_shadow = '0;
  logic [2:0] count_read_index = '0;
  logic [31:0] count_read_data;

  output_merger #(.STEREO(STEREO)) dut (.*);

  // CHECK BOOKKEEPING
  int passed = 0, failed = 0, messages = 0;

  task automatic check(input bit ok, input string name);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic void note(input string text);
    if (messages < 20) $display("  %s", text);
    messages++;
  endfunction

  // ENTRY MODEL
  typedef struct {
    entry_t entry;
    logic [99:0] mask;
    longint push_cycle;
  } item_t;

  typedef struct {
    logic [31:0] word;
    int entry_index;
  } expected_t;

  // REGION FILTER MODEL
  // The filter follows each group's entries in push order, which is its stream order. Shadow
  // writes and limits change only while no swap of the group is on its way, so a swap entry can
  // take them when it is pushed.
  logic [7:0] mask_model [2048];
  bit [MAPS-1:0] bank_model, written_model;
  logic [MAPS-1:0][19:0] limit_model;                      // {k, N} in force
  int unsigned window_model [MAPS], passed_model [MAPS];
  int unsigned mask_drops_model [MAPS], limit_drops_model [MAPS];
  int swaps_pushed [2], swaps_taken [2], swaps_sent [2], swap_errors;

  function automatic int tile_addr(input int x, input int y);
    return 64 * (y / 4) + x / 4;
  endfunction

  function automatic bit filter_pass(input int m, input int x, input int y, input int unsigned t);
    int unsigned window;
    if (!mask_model[tile_addr(x, y)][4 * bank_model[m] + m]) begin
      mask_drops_model[m]++;
      return 1'b0;
    end
    window = t >> limit_model[m][19:16];
    if (window != window_model[m]) begin
      window_model[m] = window;
      passed_model[m] = 0;
    end
    if (limit_model[m][15:0] != 0 && passed_model[m] >= limit_model[m][15:0]) begin
      limit_drops_model[m]++;
      return 1'b0;
    end
    passed_model[m]++;
    return 1'b1;
  endfunction

  function automatic void swap_model(input int g);
    for (int m = g * GROUP_MAPS; m < (g + 1) * GROUP_MAPS; m++) begin
      if (written_model[m]) bank_model[m] = !bank_model[m];
      written_model[m] = 1'b0;
      if (limit_shadow[m] != limit_model[m]) begin
        limit_model[m] = limit_shadow[m];
        passed_model[m] = 0;
      end
    end
    swaps_pushed[g]++;
  endfunction

  function automatic void reset_filter_model();
    bank_model = '0;
    written_model = '0;
    limit_model = '0;
    window_model = '{default: 0};
    passed_model = '{default: 0};
    mask_drops_model = '{default: 0};
    limit_drops_model = '{default: 0};
    swaps_pushed = '{0, 0};
    swaps_taken = '{0, 0};
    swaps_sent = '{0, 0};
    swap_errors = 0;
  endfunction

  item_t waiting [2][$];
  int unsigned mask_drops_after [2][$], limit_drops_after [2][$];
  item_t pushed [2][$];
  expected_t expected [2][$];
  bit late_expected [2][$];
  longint sent_cycle [2][$];
  longint last_word_cycle [2][$];
  int word_count [2][$];
  int sent_count [2], word_position [2], credits [2];
  longint cycle = 0;

  // Scenario knobs
  int event_percent [2], fire_percent [2], ready_percent, stall_cycles;
  int time_rate_percent [2], push_percent [2];
  bit quiet [2];
  longint time_offset [2], time_origin;
  int unsigned last_marker [2];
  bit expect_ordered;

  // neuron coordinate of lane row r for event coordinate v
  function automatic int neuron(input int v, input int r);
    int shifted = v - 2;
    int phase = ((shifted % 5) + 5) % 5;
    int base = shifted - phase;
    return base + r + ((r < phase) ? 5 : 0);
  endfunction

  function automatic void expand(input int g, input item_t item, input int index);
    expected_t e;
    e.entry_index = index;
    case (item.entry.kind)
      OP_EVENT: for (int m = 0; m < GROUP_MAPS; m++) for (int b = 0; b < 25; b++) begin
        if (item.mask[25*m + b]) begin
          int x = neuron(item.entry.x, b / 5), y = neuron(item.entry.y, b % 5);
          e.word = {1'b1, 2'(g * GROUP_MAPS + m), 8'(x), 7'(y), 1'b0, item.entry.time_us[12:0]};
          if (filter_pass(g * GROUP_MAPS + m, x, y, item.entry.time_us)) expected[g].push_back(e);
        end
      end
      OP_SWAP: begin
        swap_model(g);
        e.word = {1'b0, OW_SWAP, 1'(g), item.entry.aux, 9'd0, item.entry.time_us[12:0]};
        expected[g].push_back(e);
      end
      OP_MARK: begin
        e.word = {1'b0, OW_MARK, 1'(g), item.entry.aux, 9'd0, item.entry.time_us[12:0]};
        expected[g].push_back(e);
        e.word = {1'b0, OW_MARKER, 1'(g), item.entry.time_us[25:0]};
        expected[g].push_back(e);
      end
      default: begin
        e.word = {1'b0, OW_MARKER, 1'(g), item.entry.time_us[25:0]};
        expected[g].push_back(e);
      end
    endcase
  endfunction

  function automatic item_t make_item(input op_kind_t kind, input int unsigned time_us, input int g);
    item_t item;
    item.entry = '0;
    item.entry.kind = kind;
    item.entry.time_us = time_us;
    item.mask = '0;
    if (kind == OP_EVENT) begin
      int x = ($urandom_range(0, 4) == 0) ? $urandom_range(0, 3) : $urandom_range(0, 159);
      int y = ($urandom_range(0, 4) == 0) ? $urandom_range(116, 119) : $urandom_range(0, 119);
      item.entry.x = 8'(x);
      item.entry.y = 7'(y);
      if ($urandom_range(0, 99) < 50)
        for (int m = 0; m < GROUP_MAPS; m++) for (int b = 0; b < 25; b++) begin
          int nx = neuron(x, b / 5), ny = neuron(y, b % 5);
          if (nx >= 0 && nx < MAP_W && ny >= 0 && ny < MAP_H && $urandom_range(0, 99) < fire_percent[g])
            item.mask[25*m + b] = 1'b1;
        end
    end else if (kind == OP_SWAP) begin
      item.entry.aux = 4'($urandom_range(0, 15));
    end else if (kind == OP_MARK) begin
      item.entry.aux = 4'($urandom_range(0, 4));
    end
    return item;
  endfunction

  // one cycle of input for group g; engine time follows the latest marker or mark
  task automatic generate_input(input int g);
    int unsigned now_group = 32'(time_origin + (longint'(now_us) - time_origin) * time_rate_percent[g] / 100
                                 + time_offset[g]);
    int choice = $urandom_range(0, 999);
    if (now_group != last_marker[g] && (now_group - last_marker[g] >= 4 || choice < 100)) begin
      if (choice < 5) waiting[g].push_back(make_item(OP_MARK, now_group, g));
      else waiting[g].push_back(make_item(OP_MARKER, now_group, g));
      last_marker[g] = now_group;
    end else if (choice < 10 * event_percent[g]) begin
      if ($urandom_range(0, 999) == 0) waiting[g].push_back(make_item(OP_SWAP, last_marker[g], g));
      else waiting[g].push_back(make_item(OP_EVENT, last_marker[g], g));
    end
  endtask

  // Module time runs at one microsecond per 75 cycles from a base that start() can move
  longint time_base = 100000;
  longint now_start = -1;

  assign now_us = 32'(cycle / CYCLES_PER_US + time_base);

  // DRIVER AND MONITOR
  bit generating, force_push;
  int reset_errors = 0;
  longint unflagged_time, sent_order_time;
  int unflagged_group, sent_order_group;
  bit order_seen, sent_seen;
  longint max_time;
  int max_group;
  bit max_valid;
  int late_words, order_errors, word_errors, late_errors, two_sends, group_errors;
  int late_group_words [2];

  // Serial-number order: ta is earlier when (tb - ta) mod 2^32 lies between 1 and 2^31 - 1
  function automatic bit older(input longint ta, input longint tb);
    automatic logic [31:0] ahead = 32'(tb) - 32'(ta);
    return ahead != 0 && ahead < 32'h8000_0000;
  endfunction

  function automatic bit lower(input longint ta, input int ga, input longint tb, input int gb);
    return older(ta, tb) || (32'(ta) == 32'(tb) && ga < gb);
  endfunction

  // RELEASE MODEL
  // Lead mode is predicted from the heads, the downstream ready, the backlog flags and module
  // time. The wait count passes the window when a head has waited window x 75 cycles in which
  // the downstream took words, and lead mode follows WAIT_LATENCY cycles later. The lag rule
  // holds for group g when both heads are present, the other head is lower than g's own in
  // (time, group) order, more than the window behind module time, and the other group's backlog
  // flag is set. Lead mode follows LAG_LATENCY cycles after the first such cycle, and ends
  // END_LATENCY cycles after the first cycle in which the other head's (time, group) is not
  // lower than the leader's last sent entry.
  localparam int WAIT_LATENCY = 2;
  localparam int LAG_LATENCY = 2;
  localparam int END_LATENCY = 1;

  logic [1:0] head_present;
  logic lead_active, lead_group;

  assign head_present = dut.head_valid;

  if (STEREO) begin : lead_probe
    assign lead_active = dut.merge.lead_active;
    assign lead_group = dut.merge.lead_group;
  end else begin : no_lead
    assign lead_active = 1'b0;
    assign lead_group = 1'b0;
  end

  int wait_model [2];
  bit release_due, release_seen, model_running;
  int release_due_group, release_group;
  longint release_due_cycle, release_cycle, lead_send_cycle;
  string release_due_kind;
  longint lead_seen_cycles;
  int lead_first_send_group;
  longint at_window_cycle, over_window_cycle;

  // lead end, followed from the first lead mode on
  bit end_running, end_due, end_seen;
  longint end_due_cycle, end_cycle;

  function automatic longint head_time(input int g);
    return pushed[g][sent_count[g]].entry.time_us;
  endfunction

  function automatic bit head_here(input int g);
    return head_present[g] && sent_count[g] < pushed[g].size();
  endfunction

  // more than the window behind module time, in 32-bit serial order
  function automatic bit behind_window(input longint t);
    automatic int age = int'(now_us - 32'(t));
    return age > int'(merge_window_us);
  endfunction

  function automatic bit lag_rule(input int g);
    return head_here(g) && head_here(1 - g) && lower(head_time(1 - g), 1 - g, head_time(g), g)
           && behind_window(head_time(1 - g)) && backlog[1 - g];
  endfunction

  function automatic void predict(input int g, input longint due, input string kind);
    if (release_due && release_due_cycle <= due) return;
    release_due = 1'b1;
    release_due_group = g;
    release_due_cycle = due;
    release_due_kind = kind;
  endfunction

  // One cycle of both rules, up to the first lead mode after a start
  function automatic void model_rules();
    longint window_cycles = longint'(merge_window_us) * CYCLES_PER_US;
    for (int g = 0; g < 2; g++) begin
      // wait count: present, not sent, downstream taking words
      if (!head_here(g) || credit_return[g]) wait_model[g] = 0;
      else if (out_ready) begin
        wait_model[g]++;
        if (wait_model[g] == window_cycles + 1) predict(g, cycle + WAIT_LATENCY, "wait");
      end

      if (lag_rule(g)) predict(g, cycle + LAG_LATENCY, "lag");
    end
  endfunction

  // One cycle of the lead end rule for the group in lead mode
  function automatic void model_end();
    int g = int'(lead_group);
    if (!lead_active || sent_count[g] == 0 || end_due) return;
    if (head_here(1 - g) && !lower(head_time(1 - g), 1 - g, pushed[g][sent_count[g] - 1].entry.time_us, g)) begin
      end_due = 1'b1;
      end_due_cycle = cycle + END_LATENCY;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst && (out_valid || credit_return != '0)) reset_errors++;

    if (!rst) begin
      // a send that rules 2 and 3 would not make
      if (STEREO && (model_running || release_seen))
        for (int g = 0; g < 2; g++)
          if (credit_return[g] && lead_send_cycle < 0 && (!head_present[1 - g]
              || lower(head_time(1 - g), 1 - g, head_time(g), g)))
            lead_send_cycle = cycle;

      if (STEREO && model_running) begin
        if (lead_active) begin
          release_seen = 1'b1;
          release_cycle = cycle;
          release_group = int'(lead_group);
          model_running = 1'b0;
          end_running = 1'b1;
        end else begin
          model_rules();
        end
      end

      if (STEREO && end_running) begin
        if (!lead_active) begin
          end_seen = 1'b1;
          end_cycle = cycle;
          end_running = 1'b0;
        end else begin
          model_end();
        end
      end
      if (lead_active) lead_seen_cycles++;

      if (STEREO && lead_active && lead_first_send_group < 0 && credit_return != 2'b00)
        lead_first_send_group = credit_return[0] ? 0 : 1;

      // cycles in which group 0's head first stands exactly the window and one microsecond over it
      if (STEREO && head_here(0)) begin
        automatic int age = int'(now_us - 32'(head_time(0)));
        if (age == int'(merge_window_us) && at_window_cycle < 0) at_window_cycle = cycle;
        if (age == int'(merge_window_us) + 1 && over_window_cycle < 0) over_window_cycle = cycle;
      end

      // credit returns mark the send order of entries, one per cycle
      if (credit_return[0] && credit_return[1]) two_sends++;
      // swap_taken: one pulse per swap entry, after the entry was sent
      for (int g = 0; g < 2; g++) if (swap_taken[g]) begin
        swaps_taken[g]++;
        if (g >= GROUPS || swaps_taken[g] > swaps_sent[g]) swap_errors++;
      end

      for (int g = 0; g < GROUPS; g++) if (credit_return[g]) begin
        automatic int index = sent_count[g];
        automatic longint t = pushed[g][index].entry.time_us;
        automatic bit late = max_valid && lower(t, g, max_time, max_group);
        if (pushed[g][index].entry.kind == OP_SWAP) swaps_sent[g]++;
        late_expected[g].push_back(late);
        sent_cycle[g].push_back(cycle);
        if (!late) begin
          max_time = t;
          max_group = g;
          max_valid = 1'b1;
        end
        if (expect_ordered) begin
          if (sent_seen && lower(t, g, sent_order_time, sent_order_group)) begin
            order_errors++;
            note($sformatf("entry sent out of order: group %0d time %0d after group %0d time %0d",
                           g, t, sent_order_group, sent_order_time));
          end
          sent_order_time = t;
          sent_order_group = g;
          sent_seen = 1'b1;
        end
        sent_count[g]++;
        credits[g]++;
      end

      // output words against each group's expected sub-stream
      if (out_valid && out_ready) begin
        automatic int g = out_word[31] ? (STEREO ? int'(out_word[30]) : 0) : int'(out_word[26]);
        if (!STEREO && !out_word[31] && out_word[26]) group_errors++;
        if (word_position[g] >= expected[g].size()) begin
          word_errors++;
          note($sformatf("unexpected word %08h for group %0d", out_word, g));
        end else begin
          automatic expected_t e = expected[g][word_position[g]];
          automatic logic [31:0] masked = out_word;
          if (out_word[31]) masked[13] = 1'b0;
          if (masked != e.word) begin
            word_errors++;
            note($sformatf("group %0d word %0d: got %08h expected %08h", g, word_position[g], masked, e.word));
          end else if (e.entry_index >= sent_count[g]) begin
            word_errors++;
            note($sformatf("group %0d word %0d left before its entry was sent", g, word_position[g]));
          end else begin
            automatic bit late_bit = out_word[31] && out_word[13];
            last_word_cycle[g][e.entry_index] = cycle;
            if (out_word[31]) begin
              if (late_bit != late_expected[g][e.entry_index]) begin
                late_errors++;
                note($sformatf("group %0d entry %0d time %0d: late %0d expected %0d", g, e.entry_index,
                               pushed[g][e.entry_index].entry.time_us, late_bit, late_expected[g][e.entry_index]));
              end
              if (late_bit) begin
                late_words++;
                late_group_words[g]++;
              end
              else begin
                automatic longint t = pushed[g][e.entry_index].entry.time_us;
                if (order_seen && lower(t, g, unflagged_time, unflagged_group)) begin
                  order_errors++;
                  note($sformatf("unflagged word out of order: group %0d time %0d", g, t));
                end
                unflagged_time = t;
                unflagged_group = g;
                order_seen = 1'b1;
              end
            end
          end
          word_position[g]++;
        end
      end

      // input: all engines of a group fire the same entry in the same cycle
      fe_valid <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (generating && !quiet[g] && waiting[g].size() < 2000) generate_input(g);
        if (waiting[g].size() > 0 && credits[g] > 0 && (force_push || $urandom_range(0, 99) < push_percent[g])) begin
          automatic item_t item = waiting[g].pop_front();
          item.push_cycle = cycle + 1;
          for (int m = 0; m < GROUP_MAPS; m++) begin
            fe_valid[g * GROUP_MAPS + m] <= 1'b1;
            fe_entry[g * GROUP_MAPS + m] <= item.entry;
            fe_mask[g * GROUP_MAPS + m] <= item.mask[25*m +: 25];
          end
          begin
            automatic int words_before = expected[g].size();
            expand(g, item, pushed[g].size());
            word_count[g].push_back(expected[g].size() - words_before);
            mask_drops_after[g].push_back(mask_drops_model[g * GROUP_MAPS]);
            limit_drops_after[g].push_back(limit_drops_model[g * GROUP_MAPS]);
          end
          pushed[g].push_back(item);
          last_word_cycle[g].push_back(-1);
          credits[g]--;
        end
      end

      force_push = 1'b0;

      // downstream: long stalls, then a random duty cycle
      if (stall_cycles > 0) begin
        out_ready <= 1'b0;
        stall_cycles--;
      end else begin
        out_ready <= $urandom_range(0, 99) < ready_percent;
      end
    end
  end

  // SCENARIOS
  task automatic start(input int ready, input longint offset0, input longint offset1);
    longint now_value;
    @(negedge clk);
    rst = 1'b1;
    fe_valid = '0;
    out_ready = ready == 100;
    if (now_start >= 0) time_base = now_start - cycle / CYCLES_PER_US;
    now_start = -1;
    now_value = cycle / CYCLES_PER_US + time_base;
    for (int g = 0; g < 2; g++) begin
      waiting[g].delete();
      pushed[g].delete();
      expected[g].delete();
      late_expected[g].delete();
      sent_cycle[g].delete();
      last_word_cycle[g].delete();
      word_count[g].delete();
      mask_drops_after[g].delete();
      limit_drops_after[g].delete();
      sent_count[g] = 0;
      word_position[g] = 0;
      credits[g] = CREDITS;
    end
    time_offset[0] = offset0;
    time_offset[1] = offset1;
    time_origin = now_value;
    last_marker[0] = 32'(now_value + offset0);
    last_marker[1] = 32'(now_value + offset1);
    ready_percent = ready;
    stall_cycles = 0;
    max_valid = 1'b0;
    order_seen = 1'b0;
    sent_seen = 1'b0;
    late_words = 0;
    order_errors = 0;
    word_errors = 0;
    late_errors = 0;
    two_sends = 0;
    group_errors = 0;
    late_group_words = '{0, 0};
    messages = 0;
    wait_model = '{0, 0};
    release_due = 1'b0;
    release_seen = 1'b0;
    lead_send_cycle = -1;
    lead_seen_cycles = 0;
    lead_first_send_group = -1;
    at_window_cycle = -1;
    over_window_cycle = -1;
    end_running = 1'b0;
    end_due = 1'b0;
    end_seen = 1'b0;
    limit_shadow = '0;
    reset_filter_model();
    repeat (4) @(posedge clk);

    // a marker for each group is taken in the first cycle after the reset
    for (int g = 0; g < GROUPS; g++) waiting[g].push_back(make_item(OP_MARKER, last_marker[g], g));
    force_push = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    generating = 1'b1;
    model_running = STEREO;
  endtask

  // Six markers per group at its start time, and the host holding the output. The older group's
  // first five markers move on into the output register, the skid, both filter stages and the
  // expander, which leaves a head of each group in place.
  task automatic start_held(input longint offset0, input longint offset1);
    start(0, offset0, offset1);
    for (int g = 0; g < 2; g++) repeat (5) push_entry(g, OP_MARKER, last_marker[g]);
  endtask

  // The first lead mode after a start must begin in the cycle that the rules give, for the group
  // and by the rule that they give. No send may break rules 2 and 3 before it.
  task automatic check_first_release(input string name, input string kind);
    $display("  %s: %s rule due for group %0d in cycle %0d, lead mode for group %0d from cycle %0d, first lead send in cycle %0d",
             name, release_due ? release_due_kind : "no", release_due_group, release_due ? release_due_cycle : -1,
             release_group, release_seen ? release_cycle : -1, lead_send_cycle);
    check(release_due && release_due_kind == kind, $sformatf("%s: first release by the %s rule", name, kind));
    check(release_due && release_seen && release_cycle == release_due_cycle && release_group == release_due_group,
          $sformatf("%s: lead mode starts exactly when the %s rule gives", name, kind));
    check(release_seen && (lead_send_cycle < 0 || lead_send_cycle >= release_cycle),
          $sformatf("%s: no send out of order before lead mode", name));
  endtask

  task automatic drain(input string name);
    int guard = 0;
    generating = 1'b0;
    stall_cycles = 0;
    ready_percent = 100;
    while (guard < 200000 && (waiting[0].size() + waiting[1].size() > 0 || sent_count[0] < pushed[0].size()
           || sent_count[1] < pushed[1].size() || word_position[0] < expected[0].size()
           || word_position[1] < expected[1].size())) begin
      @(posedge clk);
      guard++;
    end
    repeat (20) @(posedge clk);
    check(guard < 200000, {name, ": drains"});
    $display("  %s: entries %0d/%0d, words %0d/%0d, late words %0d", name, pushed[0].size(), pushed[1].size(),
             expected[0].size(), expected[1].size(), late_words);
    for (int g = 0; g < GROUPS; g++) begin
      check(word_position[g] == expected[g].size() && sent_count[g] == pushed[g].size(),
            $sformatf("%s: group %0d all %0d entries and %0d words out", name, g, pushed[g].size(), expected[g].size()));
      check(credits[g] == CREDITS, $sformatf("%s: group %0d credits returned", name, g));
    end
    check(word_errors == 0, {name, ": words match each group's expansion"});
    check(two_sends == 0, {name, ": at most one entry sent per cycle"});
    check(late_errors == 0, {name, ": late flag set exactly when out of (time, group) order"});
    check(order_errors == 0, {name, ": unflagged entries in (time, group) order"});
    check(group_errors == 0, {name, ": control words carry group 0"});
    check(overflow == 2'b00, {name, ": no fire FIFO overflow"});
    check(swap_errors == 0 && swaps_taken[0] == swaps_pushed[0] && swaps_taken[1] == swaps_pushed[1],
          {name, ": one swap_taken pulse per swap, after its send"});
  endtask

  int max_latency;
  longint lead_from_cycle;
  longint hold_lag [2];

  // entries still waiting count up to the current cycle
  function automatic int worst_latency(input int g);
    int worst = 0;
    for (int i = 0; i < pushed[g].size(); i++) begin
      automatic longint done = cycle;
      if (i < sent_count[g] && last_word_cycle[g][i] >= 0) done = last_word_cycle[g][i];
      else if (i < sent_count[g] && word_count[g][i] == 0) done = sent_cycle[g][i];
      if (done - pushed[g][i].push_cycle > worst) worst = int'(done - pushed[g][i].push_cycle);
    end
    return worst;
  endfunction

  // the same over entries pushed from the given cycle on
  function automatic int worst_latency_from(input int g, input longint from_cycle);
    int worst = 0;
    for (int i = 0; i < pushed[g].size(); i++) begin
      automatic longint done = cycle;
      if (pushed[g][i].push_cycle < from_cycle) continue;
      if (i < sent_count[g] && last_word_cycle[g][i] >= 0) done = last_word_cycle[g][i];
      else if (i < sent_count[g] && word_count[g][i] == 0) done = sent_cycle[g][i];
      if (done - pushed[g][i].push_cycle > worst) worst = int'(done - pushed[g][i].push_cycle);
    end
    return worst;
  endfunction

  task automatic push_entry(input int g, input op_kind_t kind, input longint time_us);
    waiting[g].push_back(make_item(kind, 32'(time_us), g));
  endtask

  function automatic longint group_lag(input int g);
    if (sent_count[g] == 0) return longint'(now_us) - time_origin;
    return longint'(now_us) - longint'(pushed[g][sent_count[g] - 1].entry.time_us);
  endfunction


  // REGION FILTER DRIVERS
  // The clear pass that the dispatcher runs after every eng reset
  task automatic clear_masks();
    for (int a = 0; a < 1024; a++) begin
      @(negedge clk);
      mask_clear_valid = 1'b1;
      mask_clear_addr = 10'(a);
    end
    @(negedge clk);
    mask_clear_valid = 1'b0;
    for (int a = 0; a < 2048; a++) mask_model[a] = 8'hFF;
    repeat (2) @(posedge clk);
  endtask

  // Shadow bit of one tile of map m, as a read-modify-write of its RAM word
  task automatic write_tile(input int m, input int column, input int row, input bit in_region);
    automatic int addr = 64 * row + column;
    automatic logic [7:0] bits = mask_model[addr];
    bits[4 * (1 - bank_model[m]) + m] = in_region;
    @(negedge clk);
    mask_write_valid = 1'b1;
    mask_write_addr = 11'(addr);
    mask_write_bits = bits;
    mask_write_map = 2'(m);
    @(negedge clk);
    mask_write_valid = 1'b0;
    mask_model[addr] = bits;
    written_model[m] = 1'b1;
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    int guard = 0;
    @(negedge clk);
    count_read_valid = 1'b1;
    count_read_index = 3'(index);
    @(negedge clk);
    count_read_valid = 1'b0;
    while (!count_read_done && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    value = count_read_done ? count_read_data : 32'hDEAD_BEEF;
    check(guard < 100, "count read answered");
  endtask

  // All eight counters against the model
  task automatic check_counters(input string name);
    logic [31:0] value;
    int errors = 0;
    for (int index = 0; index < 8; index++) begin
      automatic int m = index % 4;
      automatic int unsigned expected_count = index < 4 ? mask_drops_model[m] : limit_drops_model[m];
      read_counter(index, value);
      if (value != expected_count) begin
        errors++;
        note($sformatf("%s: %s drops of map %0d read %0d, model %0d", name, index < 4 ? "mask" : "limit", m,
                       value, expected_count));
      end
    end
    check(errors == 0, {name, ": drop counters equal the model"});
  endtask

  // Until every queued entry is pushed and every pushed swap taken, so shadow writes may follow
  task automatic wait_swaps();
    int guard = 0;
    while (guard < 100000 && (waiting[0].size() + waiting[1].size() > 0 || swaps_taken[0] != swaps_pushed[0]
                              || swaps_taken[1] != swaps_pushed[1])) begin
      @(posedge clk);
      guard++;
    end
  endtask

  task automatic push_swap(input int g);
    automatic item_t item = make_item(OP_SWAP, last_marker[g], g);
    waiting[g].push_back(item);
  endtask

  // An event of group g whose only fired lane is neuron (x, y) of map m, or every lane in the map
  function automatic item_t feature_item(input int g, input int m, input int x, input int y,
                                         input int unsigned time_us, input bit whole_window);
    item_t item;
    item.entry = '0;
    item.entry.kind = OP_EVENT;
    item.entry.x = 8'(x);
    item.entry.y = 7'(y);
    item.entry.time_us = time_us;
    item.mask = '0;
    for (int b = 0; b < 25; b++) begin
      int nx = neuron(x, b / 5), ny = neuron(y, b % 5);
      if (whole_window ? (nx >= 0 && nx < MAP_W && ny >= 0 && ny < MAP_H) : (nx == x && ny == y))
        item.mask[25 * (m - g * GROUP_MAPS) + b] = 1'b1;
    end
    return item;
  endfunction

  task automatic push_feature(input int m, input int x, input int y, input int unsigned time_us);
    automatic int g = m / GROUP_MAPS;
    waiting[g].push_back(feature_item(g, m, x, y, time_us, 1'b0));
  endtask

  // Output feature words of map m with the given time, counted by the monitor
  int features_out [MAPS][int unsigned];

  always @(posedge clk)
    if (!rst && out_valid && out_ready && out_word[31]) begin
      automatic int m = int'(out_word[30:29]);
      if (features_out[m].exists(out_word[12:0])) features_out[m][out_word[12:0]]++;
      else features_out[m][out_word[12:0]] = 1;
    end

  function automatic int out_at(input int m, input int unsigned time_us);
    return features_out[m].exists(time_us % 8192) ? features_out[m][time_us % 8192] : 0;
  endfunction

  int x_edge [4] = '{-1, 0, 3, 4};                          // around a tile from its first neuron

  // A feature time after the start markers, aligned to 2^shift us
  function automatic int unsigned directed_base(input int shift);
    return ((last_marker[0] >> shift) + 2) << shift;
  endfunction

  task automatic start_directed();
    start(100, 0, 0);
    generating = 1'b0;
    clear_masks();
    for (int m = 0; m < MAPS; m++) features_out[m].delete();
    expect_ordered = 1'b0;
  endtask
  initial begin
    void'($urandom(SEED));
    event_percent = '{20, 20};
    fire_percent = '{12, 12};
    time_rate_percent = '{100, 100};
    push_percent = '{80, 80};
    quiet = '{1'b0, 1'b0};
    expect_ordered = 1'b1;

    // power-on clear of the mask copy
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    clear_masks();

    if (!STEREO) begin
      // issue order with a random downstream
      start(70, 0, 0);
      repeat (60000) @(posedge clk);
      drain("mono random");
      check(late_words == 0, "mono random: no late flags");

      // reset in mid-traffic with the FIFO partly full and words in flight
      start(50, 0, 0);
      repeat (20000) @(posedge clk);
      start(70, 0, 0);
      repeat (20000) @(posedge clk);
      drain("mono after reset");
      check(reset_errors == 0, "mono: no word or credit while in reset");

      // long downstream stalls fill the FIFO to its credit limit
      start(60, 0, 0);
      event_percent = '{40, 40};
      for (int k = 0; k < 6; k++) begin
        stall_cycles = 3000;
        repeat (9000) @(posedge clk);
      end
      drain("mono stalls");
    end else begin
      // both groups fresh on a common time base, so ties are frequent
      start(75, 0, 0);
      repeat (60000) @(posedge clk);
      check(!release_seen && lead_send_cycle < 0, "stereo balanced: no lead mode");
      drain("stereo balanced");
      check(late_words == 0, "stereo balanced: no late flags");

      // reset in mid-traffic with both FIFOs partly full and words in flight
      start(50, 0, 0);
      repeat (20000) @(posedge clk);
      start(75, 0, 0);
      repeat (20000) @(posedge clk);
      drain("stereo after reset");
      check(reset_errors == 0, "stereo: no word or credit while in reset");

      // host backpressure with long stalls: nothing may be released
      start(55, 0, 0);
      for (int k = 0; k < 8; k++) begin
        stall_cycles = 6000 + 1000 * k;
        repeat (12000) @(posedge clk);
      end
      check(!release_seen && lead_send_cycle < 0, "stereo backpressure: no lead mode");
      drain("stereo backpressure");
      check(late_words == 0, "stereo backpressure: no late flags");

      // group 0 replays a backlog 20 ms old while group 1 is fresh
      expect_ordered = 1'b0;
      event_percent = '{90, 15};
      fire_percent = '{20, 8};
      start(100, -20000, 0);
      repeat (225000) @(posedge clk);

      // every fresh entry counts, also those still waiting at the end of the window
      max_latency = 0;
      for (int i = 0; i < pushed[1].size(); i++) begin
        automatic longint done = cycle;
        if (i < sent_count[1] && last_word_cycle[1][i] >= 0) done = last_word_cycle[1][i];
        else if (i < sent_count[1] && word_count[1][i] == 0) done = sent_cycle[1][i];
        if (done - pushed[1][i].push_cycle > max_latency) max_latency = int'(done - pushed[1][i].push_cycle);
      end
      $display("  release: fresh group worst latency %0d cycles (%0d us), late words %0d",
               max_latency, max_latency / CYCLES_PER_US, late_words);
      check(max_latency <= (int'(merge_window_us) + 10) * CYCLES_PER_US,
            "stereo release: fresh group leaves within the window plus 10 us");
      check_first_release("stereo release", "wait");
      drain("stereo release");
      check(late_words > 0, "stereo release: lagging group's words flagged late");

      // One group drains at 0.8 us per us of module time, so its lag grows from zero and the
      // other group backs up behind it. Without a backlog flag the healthy group follows the lag.
      // The lagging group's flag must then release the healthy group.
      for (int lagging = 1; lagging >= 0; lagging--) begin
        automatic string name = $sformatf("stereo gradual lag of group %0d", lagging);
        automatic int healthy = 1 - lagging;
        event_percent[lagging] = 3;
        event_percent[healthy] = 1;
        time_rate_percent[lagging] = 80;
        time_rate_percent[healthy] = 100;
        backlog = 2'b00;
        start(100, 0, 0);
        repeat (100000) @(posedge clk);
        max_latency = worst_latency(healthy);
        $display("  %s: lag %0d us, group %0d worst latency %0d us without a flag", name, group_lag(lagging),
                 healthy, max_latency / CYCLES_PER_US);
        check(group_lag(lagging) > 4 * merge_window_us, {name, ": lag passes four windows"});
        check(!release_seen && lead_send_cycle < 0, {name, ": no lead mode without a flag"});

        @(negedge clk);
        backlog[lagging] = 1'b1;
        lead_from_cycle = cycle;
        repeat (200 * CYCLES_PER_US) @(posedge clk);
        max_latency = worst_latency_from(healthy, lead_from_cycle + 20 * CYCLES_PER_US);
        $display("  %s: lag rule due for group %0d in cycle %0d, lead mode for group %0d from cycle %0d, group %0d worst latency %0d us from 20 us after the flag",
                 name, release_due_group, release_due ? release_due_cycle : -1, release_group,
                 release_seen ? release_cycle : -1, healthy, max_latency / CYCLES_PER_US);
        check(release_seen == release_due && (!release_seen || (release_cycle == release_due_cycle
              && release_group == release_due_group)), {name, ": lead mode exactly as the rules give"});
        check(release_seen && release_group == healthy, {name, ": the healthy group leads"});
        check(max_latency <= 10 * CYCLES_PER_US, {name, ": the healthy group leaves within 10 us of its entries"});
        drain(name);
        check(late_group_words[lagging] > 0, {name, ": lagging group's words flagged late"});
        check(late_group_words[healthy] == 0, {name, ": healthy group's words never flagged late"});
      end
      time_rate_percent = '{100, 100};
      backlog = 2'b00;

      // Host holds for 300 us with no backlog flag. Both heads age past the window, and group 1
      // refills slower than the output drains, so its FIFO runs empty while group 0 catches up.
      expect_ordered = 1'b1;
      event_percent = '{5, 6};
      push_percent = '{80, 11};
      start(100, 0, 0);
      repeat (50 * CYCLES_PER_US) @(posedge clk);
      stall_cycles = 300 * CYCLES_PER_US;
      repeat (300 * CYCLES_PER_US) @(posedge clk);
      $display("  hold recovery: after the hold, backlogs %0d/%0d entries, lags %0d/%0d us",
               waiting[0].size(), waiting[1].size(), group_lag(0), group_lag(1));
      check(credits[0] == 0 && credits[1] == 0, "stereo hold recovery: both fire FIFOs fill during the hold");
      hold_lag[0] = group_lag(0);
      hold_lag[1] = group_lag(1);
      repeat (600 * CYCLES_PER_US) @(posedge clk);
      $display("  hold recovery: 600 us later, lags %0d/%0d us", group_lag(0), group_lag(1));
      check(hold_lag[0] > merge_window_us && hold_lag[1] > merge_window_us,
            "stereo hold recovery: both groups fall more than a window behind during the hold");
      check(group_lag(0) < 10 && group_lag(1) < 10, "stereo hold recovery: both groups catch up");
      check(!release_seen && lead_send_cycle < 0, "stereo hold recovery: no lead mode");
      drain("stereo hold recovery");
      check(late_words == 0, "stereo hold recovery: no late flags");
      push_percent = '{80, 80};

      // group 0 sends nothing for 300 us, then resumes
      expect_ordered = 1'b0;
      event_percent = '{20, 20};
      quiet = '{1'b1, 1'b0};
      start(100, 0, 0);
      repeat (300 * CYCLES_PER_US) @(posedge clk);
      quiet = '{1'b0, 1'b0};
      repeat (100 * CYCLES_PER_US) @(posedge clk);
      max_latency = worst_latency(1);
      $display("  idle group: fresh group worst latency %0d cycles (%0d us)", max_latency, max_latency / CYCLES_PER_US);
      check(max_latency <= (int'(merge_window_us) + 10) * CYCLES_PER_US,
            "stereo idle group: fresh group leaves within the window plus 10 us");
      check_first_release("stereo idle group", "wait");
      drain("stereo idle group");

      // HELD HEADS
      // One marker per group stays at the head while the host holds the output, so the ages and
      // the flags alone decide. Group 0's head is older and its age reaches the window 40 us in.
      quiet = '{1'b1, 1'b1};
      push_percent = '{100, 100};
      expect_ordered = 1'b0;

      backlog = 2'b01;
      start_held(-10, -5);
      repeat (60 * CYCLES_PER_US) @(posedge clk);
      $display("  window edge: age at the window in cycle %0d, one over in cycle %0d, lead mode for group %0d in cycle %0d",
               at_window_cycle, over_window_cycle, release_group, release_seen ? release_cycle : -1);
      check(at_window_cycle >= 0 && over_window_cycle == at_window_cycle + CYCLES_PER_US,
            "stereo window edge: head ages through the window");
      check(release_seen && release_cycle >= over_window_cycle,
            "stereo window edge: no lead mode while the age is exactly the window");
      check(release_seen && release_cycle == over_window_cycle + LAG_LATENCY && release_group == 1,
            "stereo window edge: group 1 leads exactly LAG_LATENCY cycles after the age passes the window");
      check_first_release("stereo window edge", "lag");

      // the leader goes first although its head is newer, then the other head in lead mode
      ready_percent = 100;
      repeat (20) @(posedge clk);
      check(lead_first_send_group == 1, "stereo window edge: group 1's head leaves first in lead mode");
      check(lead_active && lead_group && sent_count[0] == pushed[0].size() && sent_count[1] == pushed[1].size(),
            "stereo window edge: group 0's heads leave in lead mode while group 1 has none");

      // Lead mode ends on a head whose (time, group) is not lower than group 1's last sent entry.
      // At group 1's own time group 0's head is still lower.
      push_entry(0, OP_MARKER, last_marker[1] - 1);
      push_entry(0, OP_MARKER, last_marker[1]);
      repeat (5 * CYCLES_PER_US) @(posedge clk);
      check(lead_active && !end_due, "stereo lead end: older and equal heads keep lead mode");
      push_entry(0, OP_MARKER, last_marker[1] + 1);
      repeat (5 * CYCLES_PER_US) @(posedge clk);
      $display("  lead end: due in cycle %0d, lead mode ended in cycle %0d",
               end_due ? end_due_cycle : -1, end_seen ? end_cycle : -1);
      check(end_due && end_seen && end_cycle == end_due_cycle,
            "stereo lead end: lead mode ends exactly END_LATENCY cycles after a head newer than the leader's last");
      drain("stereo window edge");

      // nothing releases either group without the flag of the lower head's group
      for (int k = 0; k < 4; k++) begin
        automatic string name = k == 0 ? "stereo own flag only" : k == 1 ? "stereo no flag"
                              : k == 2 ? "stereo other head newer" : "stereo equal heads, group 1's flag";
        backlog = k == 0 ? 2'b10 : k == 1 ? 2'b00 : k == 2 ? 2'b01 : 2'b10;
        start_held(k == 2 ? -5 : -10, k == 2 ? -10 : k == 3 ? -10 : -5);
        repeat (3 * merge_window_us * CYCLES_PER_US) @(posedge clk);
        check(!release_seen && !release_due, {name, ": no lead mode"});
        drain(name);
      end

      // Equal times, group 0's head is lower by its group, so its flag releases group 1. With both
      // flags set the group whose head comes second leads.
      backlog = 2'b01;
      start_held(-10, -10);
      repeat (60 * CYCLES_PER_US) @(posedge clk);
      check(release_seen && release_group == 1, "stereo equal heads, group 0's flag: group 1 leads");
      check_first_release("stereo equal heads, group 0's flag", "lag");
      drain("stereo equal heads, group 0's flag");

      backlog = 2'b11;
      start_held(-5, -10);
      repeat (60 * CYCLES_PER_US) @(posedge clk);
      check(release_seen && release_group == 0, "stereo both flags: group 0 leads");
      check_first_release("stereo both flags", "lag");
      drain("stereo both flags");

      // Full-width times: lags of 70 ms and 2^27 us, which a 16-bit or a 26-bit compare would
      // get wrong
      backlog = 2'b01;
      for (int k = 0; k < 2; k++) begin
        automatic string name = k == 0 ? "stereo 70 ms lag" : "stereo 2^27 us lag";
        automatic longint lag = k == 0 ? 70000 : longint'(1) << 27;
        start_held(-lag, -lag + 10);
        repeat (10 * CYCLES_PER_US) @(posedge clk);
        check_first_release(name, "lag");
        check(release_seen && release_group == 1, {name, ": group 1 leads"});
        drain(name);
      end

      // The lag must stay under 2^31 us: exactly 2^31 us has no serial order and gives no lead,
      // one microsecond less does
      for (int k = 0; k < 2; k++) begin
        automatic string name = k == 0 ? "stereo 2^31 us lag" : "stereo 2^31 - 1 us lag";
        automatic longint lag = (longint'(1) << 31) - k;
        start_held(-lag, -lag + 10);
        repeat (10 * CYCLES_PER_US) @(posedge clk);
        if (k == 0) begin
          check(!release_seen && !release_due, {name, ": no lead mode"});
        end else begin
          check_first_release(name, "lag");
          check(release_seen && release_group == 1, {name, ": group 1 leads"});
        end
        drain(name);
      end

      // Module time crosses 2^32 us 30 us in, and group 0's head, 40 us before the wrap, is older
      // than group 1's, 2 us after it
      now_start = (longint'(1) << 32) - 30;
      start_held(-10, 32);
      repeat (60 * CYCLES_PER_US) @(posedge clk);
      check(release_seen && release_cycle == over_window_cycle + LAG_LATENCY && release_group == 1,
            "stereo time wrap: group 1 leads exactly LAG_LATENCY cycles after the age passes the window");
      check_first_release("stereo time wrap", "lag");
      drain("stereo time wrap");

      // the same heads swapped, so group 0's head is newer in serial order though numerically lower
      now_start = (longint'(1) << 32) - 30;
      start_held(32, -10);
      repeat (3 * merge_window_us * CYCLES_PER_US) @(posedge clk);
      check(!release_seen && !release_due, "stereo time wrap swapped: no lead mode");
      drain("stereo time wrap swapped");
      backlog = 2'b00;
    end


    // REGION FILTER SCENARIOS
    // Tile edges. Every map takes out the corner tiles (0, 0) and (39, 29) and the tile (10 + m, 7 + m).
    // Features just inside and outside each edge of these tiles, and a map with its mask written
    // only in its shadow bank until the swap.
    start_directed();
    begin
      logic [31:0] value;
      automatic int unsigned t = directed_base(0);
      for (int m = 0; m < MAPS; m++) begin
        write_tile(m, 0, 0, 1'b0);
        write_tile(m, 39, 29, 1'b0);
        write_tile(m, 10 + m, 7 + m, 1'b0);
      end

      // before the swap the shadow bank is not used
      for (int m = 0; m < MAPS; m++) push_feature(m, 40 + 4 * m, 30 + 4 * m, t);
      for (int g = 0; g < GROUPS; g++) push_swap(g);
      wait_swaps();
      for (int m = 0; m < MAPS; m++) begin
        automatic int x0 = 4 * (10 + m), y0 = 4 * (7 + m);
        t++;
        foreach (x_edge[i]) push_feature(m, x0 + x_edge[i], y0 + 1, t);
        foreach (x_edge[i]) push_feature(m, x0 + 1, y0 + x_edge[i], t);
        push_feature(m, 0, 0, t);
        push_feature(m, 3, 3, t);
        push_feature(m, 4, 4, t);
        push_feature(m, 159, 119, t);
        push_feature(m, 156, 116, t);
        push_feature(m, 155, 115, t);
        push_feature(m, 3, 4, t);
        push_feature(m, 155, 116, t);
      end
      drain("mask tile edges");
      for (int m = 0; m < MAPS; m++) begin
        read_counter(m, value);
        check(value == 8, $sformatf("mask tile edges: map %0d drops the 8 features in its out tiles", m));
        check(out_at(m, directed_base(0)) == 1, $sformatf("mask tile edges: map %0d ignores its shadow bank", m));
        check(out_at(m, directed_base(0) + 1 + m) == 8, $sformatf("mask tile edges: map %0d sends the 8 features outside", m));
      end
      check_counters("mask tile edges");
    end

    // Window limit. Map 0: N = 3, k = 4, first N + 1 features in one window, then exactly N in the
    // next, then a run across a window boundary. Map 1: k = 0. Map 2: k = 15 across its boundary.
    // Map 3: N = 0 with a burst of whole windows. The first map of each group is then hit by
    // 25-lane events, so back-to-back features of one map use the forwarded count.
    start_directed();
    begin
      logic [31:0] value;
      automatic int unsigned base = directed_base(15);
      limit_shadow[0] = {4'd4, 16'd3};
      limit_shadow[1] = {4'd0, 16'd2};
      limit_shadow[2] = {4'd15, 16'd5};
      limit_shadow[3] = {4'd0, 16'd0};
      for (int g = 0; g < GROUPS; g++) push_swap(g);
      wait_swaps();

      // in time order, since each group's times never fall
      repeat (4) push_feature(0, 20, 20, base);                // N + 1 in one window
      repeat (3) push_feature(1, 30, 30, base);                // k = 0: every microsecond
      repeat (3) push_feature(1, 31, 30, base + 1);
      repeat (1) push_feature(1, 32, 30, base + 2);
      for (int i = 0; i < 8; i++) push_feature(3, 50 + i, 50, base + 3);
      repeat (3) push_feature(0, 21, 20, base + 16);           // exactly N in the next
      repeat (2) push_feature(0, 22, 20, base + 47);           // two at the end of a window
      repeat (4) push_feature(0, 23, 20, base + 48);           // and N + 1 in the next
      repeat (4) push_feature(2, 40, 40, base + 32768 - 2);    // k = 15: 32,768 us windows
      repeat (3) push_feature(2, 41, 40, base + 32768 - 1);
      repeat (6) push_feature(2, 42, 40, base + 32768);
      drain("window limit");
      check(out_at(0, base) == 3 && out_at(0, base + 16) == 3, "window limit: N of N + 1 pass, then exactly N");
      check(out_at(0, base + 47) == 2 && out_at(0, base + 48) == 3, "window limit: count restarts at the window boundary");
      check(out_at(1, base) == 2 && out_at(1, base + 1) == 2 && out_at(1, base + 2) == 1, "window limit: k = 0");
      check(out_at(2, base + 32768 - 2) == 4 && out_at(2, base + 32768 - 1) == 1 && out_at(2, base + 32768) == 5,
            "window limit: k = 15 across its boundary");
      check(out_at(3, base + 3) == 8, "window limit: N = 0 sends everything");
      for (int m = 0; m < MAPS; m++) begin
        read_counter(4 + m, value);
        check(value == (m == 0 ? 2 : m == 1 ? 2 : m == 2 ? 3 : 0), $sformatf("window limit: map %0d limit drops", m));
      end
      check_counters("window limit");

      // 25-lane events: N = 10 in a window of 16 us
      for (int g = 0; g < GROUPS; g++) limit_shadow[g * GROUP_MAPS] = {4'd4, 16'd10};
      for (int g = 0; g < GROUPS; g++) push_swap(g);
      wait_swaps();
      for (int g = 0; g < GROUPS; g++) begin
        waiting[g].push_back(feature_item(g, g * GROUP_MAPS, 60, 60, base + 69632, 1'b1));
        waiting[g].push_back(feature_item(g, g * GROUP_MAPS, 61, 60, base + 69633, 1'b1));
        waiting[g].push_back(feature_item(g, g * GROUP_MAPS, 62, 60, base + 69648, 1'b1));
      end
      drain("window limit bursts");
      for (int g = 0; g < GROUPS; g++) begin
        automatic int m = g * GROUP_MAPS;
        $display("  window limit bursts: map %0d sends %0d, %0d and %0d", m, out_at(m, base + 69632),
                 out_at(m, base + 69633), out_at(m, base + 69648));
        check(out_at(m, base + 69632) == 10 && out_at(m, base + 69633) == 0 && out_at(m, base + 69648) == 10,
              $sformatf("window limit bursts: map %0d sends 10 of 50 in one window and 10 of 25 in the next", m));
      end
      check_counters("window limit bursts");
    end

    // Swap in mid-window. Map 0 changes N, map 1 changes k, map 2 keeps its limit and so its
    // count, map 3 changes its mask only (k = 10, N = 2 everywhere before the swap).
    start_directed();
    begin
      automatic int unsigned base = directed_base(11);
      for (int m = 0; m < MAPS; m++) limit_shadow[m] = {4'd10, 16'd2};
      for (int g = 0; g < GROUPS; g++) push_swap(g);
      wait_swaps();
      for (int m = 0; m < MAPS; m++) repeat (3) push_feature(m, 70, 70, base);
      wait_swaps();
      repeat (200) @(posedge clk);

      limit_shadow[0] = {4'd10, 16'd3};
      limit_shadow[1] = {4'd11, 16'd2};
      write_tile(3, 17, 17, 1'b0);
      for (int g = 0; g < GROUPS; g++) push_swap(g);
      for (int m = 0; m < MAPS; m++) repeat (4) push_feature(m, 70, 70, base + 1);
      push_feature(3, 68, 68, base + 1);
      drain("swap in mid-window");
      check(out_at(0, base) == 2 && out_at(0, base + 1) == 3, "swap in mid-window: new N restarts the count");
      check(out_at(1, base) == 2 && out_at(1, base + 1) == 2, "swap in mid-window: new k restarts the count");
      check(out_at(2, base) == 2 && out_at(2, base + 1) == 0, "swap in mid-window: unchanged limit keeps the count");
      check(out_at(3, base + 1) == 0, "swap in mid-window: written mask applies from the swap");
      check_counters("swap in mid-window");
    end

    // Bank flips only for written maps. Map 0 takes tile (5, 5) out and swaps, then swaps again
    // with nothing written, then writes tile (6, 5) out in its shadow, which still holds every tile
    // in, and swaps: tile (5, 5) is back in.
    start_directed();
    begin
      automatic int unsigned base = directed_base(0);
      logic [31:0] value;
      write_tile(0, 5, 5, 1'b0);
      for (int g = 0; g < GROUPS; g++) push_swap(g);
      wait_swaps();
      for (int m = 0; m < MAPS; m++) push_feature(m, 21, 21, base);
      for (int g = 0; g < GROUPS; g++) push_swap(g);
      wait_swaps();
      for (int m = 0; m < MAPS; m++) push_feature(m, 21, 21, base + 1);
      write_tile(0, 6, 5, 1'b0);
      for (int g = 0; g < GROUPS; g++) push_swap(g);
      wait_swaps();
      for (int m = 0; m < MAPS; m++) push_feature(m, 21, 21, base + 2);
      for (int m = 0; m < MAPS; m++) push_feature(m, 25, 21, base + 2);
      drain("bank flips");
      check(out_at(0, base) == 0 && out_at(0, base + 1) == 0, "bank flips: written map 0 drops its out tile after the swap and keeps it");
      check(out_at(0, base + 2) == 1, "bank flips: map 0 goes back to the older bank at its next written swap");
      for (int m = 1; m < MAPS; m++)
        check(out_at(m, base) == 1 && out_at(m, base + 1) == 1 && out_at(m, base + 2) == 2,
              $sformatf("bank flips: unwritten map %0d keeps its bank", m));
      read_counter(0, value);
      check(value == 3, "bank flips: map 0 counts three mask drops");
      check_counters("bank flips");
    end

    // Random traffic with random masks, limits and swaps. Counter reads run throughout and must lie
    // between the drops of entries that had surely left the filter at the request and of every
    // entry sent by the answer.
    quiet = '{1'b0, 1'b0};
    backlog = 2'b00;
    event_percent = '{20, 20};
    fire_percent = '{30, 30};
    push_percent = '{80, 80};
    time_rate_percent = '{100, 100};
    start(70, 0, 0);
    generating = 1'b0;
    clear_masks();
    expect_ordered = 1'b0;
    begin
      int read_errors = 0, reads = 0;
      for (int phase = 0; phase < 3; phase++) begin
        wait_swaps();
        for (int m = 0; m < MAPS; m++) begin
          if (phase == 0 || $urandom_range(0, 3) != 0)
            repeat (60) write_tile(m, $urandom_range(0, 39), $urandom_range(0, 29), 1'($urandom_range(0, 1)));
          limit_shadow[m] = {4'($urandom_range(0, 6)),
                             16'(phase != 0 && $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 12))};
        end
        for (int g = 0; g < GROUPS; g++) push_swap(g);
        generating = 1'b1;
        $display("  random filter phase %0d: limits %05h %05h %05h %05h", phase, limit_shadow[0], limit_shadow[1],
                 limit_shadow[2], limit_shadow[3]);
        for (int k = 0; k < 40; k++) begin
          automatic int g = $urandom_range(0, GROUPS - 1);
          automatic int kind = $urandom_range(0, 1);
          int requested;
          logic [31:0] value;
          repeat ($urandom_range(20, 400)) @(posedge clk);
          requested = sent_count[g];
          read_counter(4 * kind + g * GROUP_MAPS, value);
          begin
            // Empty events skip the expander, so the three word entries last sent may still be in it
            // and in the two filter stages
            automatic int low = requested - 1;
            automatic int expanded = 0;
            int unsigned floor_count, ceiling;
            while (low >= 0 && expanded < 3) begin
              if (pushed[g][low].entry.kind != OP_EVENT || pushed[g][low].mask != '0) expanded++;
              low--;
            end
            floor_count = low < 0 ? 0 : kind ? limit_drops_after[g][low] : mask_drops_after[g][low];
            ceiling = sent_count[g] == 0 ? 0 : kind ? limit_drops_after[g][sent_count[g] - 1]
                                                    : mask_drops_after[g][sent_count[g] - 1];
            reads++;
            if (value < floor_count || value > ceiling) begin
              read_errors++;
              note($sformatf("random filter: read %0d of counter %0d outside %0d to %0d", value,
                             4 * kind + g * GROUP_MAPS, floor_count, ceiling));
            end
          end
        end
        generating = 1'b0;
        // Stop the random swaps before the next writes
        wait_swaps();
      end
      drain("random filter");
      check(read_errors == 0 && reads == 120, "random filter: counter reads in traffic include every earlier drop");
      check(pushed[0].size() > 1000 && pushed[GROUPS - 1].size() > 1000, "random filter: traffic in every group");
      check(mask_drops_model[0] > 0 && limit_drops_model[0] > 0 && mask_drops_model[MAPS - 1] > 0
            && limit_drops_model[MAPS - 1] > 0, "random filter: both kinds of drop in the first and last map");
      check_counters("random filter");
      $display("  random filter: mask drops %0d %0d %0d %0d, limit drops %0d %0d %0d %0d",
               mask_drops_model[0], mask_drops_model[1], mask_drops_model[2], mask_drops_model[3],
               limit_drops_model[0], limit_drops_model[1], limit_drops_model[2], limit_drops_model[3]);
    end

    // After an eng reset the counters read 0 and the limits are off. A read made as the clear
    // starts waits for the count RAM's part of it.
    start(100, 0, 0);
    generating = 1'b0;
    fork
      clear_masks();
      check_counters("counters after reset");
    join
    for (int m = 0; m < MAPS; m++) repeat (20) push_feature(m, 10, 10, directed_base(0));
    drain("after reset");
    for (int m = 0; m < MAPS; m++) check(out_at(m, directed_base(0)) == 20, $sformatf("after reset: map %0d unlimited", m));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "output_merger_tb failed");
    $finish;
  end

endmodule
