// Unit testbench of the dispatcher with a reference model of the time, switch and swap rules.
module dispatcher_tb;
  import snn_pkg::*;

  parameter bit STEREO = 0;
  localparam int GROUPS      = STEREO ? 2 : 1;
  localparam int FIRE_DELAY  = 8;
  localparam int BUSY_CYCLES = 768;
  localparam int FIFO_DEPTH  = 24;

  // DUT
  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic [1:0]           ch_valid = '0;
  logic [1:0][15:0]     ch_word = '0;
  logic [1:0]           ch_ready;
  logic [1:0]           source_start_pulse;
  logic [1:0]           grp_valid;
  op_t  [1:0]           grp_op;
  logic [1:0]           credit_return = '0;
  logic                 engines_busy = 1'b0;
  logic [MAPS-1:0]      cfg_we;
  logic [5:0]           cfg_addr;
  logic [15:0]          cfg_data;
  logic                 reg_valid = 1'b0;
  logic                 reg_write = 1'b0;
  logic [15:0]          reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 reg_err;
  logic [15:0]          merge_window_us;
  logic                 take_valid;
  logic                 take_channel;
  logic [15:0]          take_word;
  logic                 mask_write_valid;
  logic [10:0]          mask_write_addr;
  logic [7:0]           mask_write_bits;
  logic [1:0]           mask_write_map;
  logic                 mask_clear_valid;
  logic [9:0]           mask_clear_addr;
  logic [MAPS-1:0][19:0] limit_shadow;
  logic                 count_read_valid;
  logic [2:0]           count_read_index;
  logic [1:0]           swap_taken = '0;
  logic                 count_read_done = 1'b0;
  logic [31:0]          count_read_data = '0;

  dispatcher #(.STEREO(STEREO)) dut (
    .clk, .rst, .now_us(32'd0),
    .ch_valid, .ch_word, .ch_ready, .source_start_pulse,
    .grp_valid, .grp_op, .credit_return, .engines_busy,
    .cfg_we, .cfg_addr, .cfg_data,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_err,
    .merge_window_us,
    .mask_write_valid, .mask_write_addr, .mask_write_bits, .mask_write_map,
    .mask_clear_valid, .mask_clear_addr, .limit_shadow, .count_read_valid, .count_read_index,
    .swap_taken, .count_read_done, .count_read_data,
    .take_valid, .take_channel, .take_word
  );

  always #5 clk = ~clk;

  // RESULTS
  int passed = 0;
  int failed = 0;
  string scenario = "";

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL [%s] %s", scenario, what);
    end
  endtask

  int violations[string];

  // REGISTERED SWITCH COMPARE
  // The dispatcher registers the source switch compare a stage ahead, and it must equal the
  // compare of the present item with the present switch time in every cycle.
  int switch_compare_cycles = 0, switch_compare_errors = 0;

  always @(posedge clk)
    if (!rst) begin
      switch_compare_cycles++;
      if (dut.item_after_switch !== (32'(dut.item_time - dut.switch_time) < 32'h8000_0000))
        switch_compare_errors++;
    end

  // Counts a violation and prints the first few of each kind
  function automatic void violation(input string kind, input string detail);
    if (!violations.exists(kind)) violations[kind] = 0;
    violations[kind]++;
    if (violations[kind] <= 3) $display("  %s: %s", kind, detail);
  endfunction

  // SERIAL TIME ORDER
  function automatic bit at_or_after(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return !diff[31];
  endfunction

  // A 32-bit time that follows base, placed on base's 64-bit scale
  function automatic longint unwrap(input longint base, input logic [31:0] t);
    logic [31:0] diff;
    diff = t - base[31:0];
    return base + longint'({32'd0, diff});
  endfunction

  // CHANNEL SOURCES
  // Staged items keep a full-time group whole: {length, word0, word1, word2}
  logic [49:0]  staging [2][$];
  logic [15:0]  fifo    [2][$];
  int unsigned  read_time [2];
  int           fill_percent [2] = '{100, 100};
  int unsigned  gen_time [2];

  function automatic logic [15:0] marker_word(input int unsigned t);
    return {CW_MARKER, t[12:0]};
  endfunction

  function automatic void stage_word(input int c, input logic [15:0] w);
    staging[c].push_back({2'd1, w, 32'd0});
  endfunction

  function automatic void stage_full(input int c, input logic [3:0] kind, input int unsigned t);
    staging[c].push_back({2'd3, CW_FULL, kind, 8'h00, t[31:16], t[15:0]});
    gen_time[c] = t;
  endfunction

  function automatic void stage_marker(input int c, input int unsigned t);
    stage_word(c, marker_word(t));
    gen_time[c] = t;
  endfunction

  function automatic void stage_event(input int c, input int x, input int y, input int pol);
    stage_word(c, {x[7:0], y[6:0], pol[0]});
  endfunction

  // One marker per microsecond step, dense events around a centre
  function automatic void stage_traffic(input int c, input int unsigned end_time, input int step,
                                        input int events, input int cx, input int cy, input int spread);
    while (at_or_after(end_time, gen_time[c] + step)) begin
      stage_marker(c, gen_time[c] + step);
      for (int e = 0; e < events; e++) begin
        int x, y;
        x = cx + $urandom_range(2 * spread) - spread;
        y = cy + $urandom_range(2 * spread) - spread;
        if (x < 0) x = 0;
        if (x > 159) x = 159;
        if (y < 0) y = 0;
        if (y > 119) y = 119;
        stage_event(c, x, y, $urandom_range(1));
      end
      if ($urandom_range(19) == 0) begin
        if ($urandom_range(1) == 0) stage_word(c, 16'hD123);
        else stage_word(c, {8'd40, 7'd121, 1'b0});
      end
    end
  endfunction

  function automatic void track_read_time(input int c, input logic [49:0] item);
    logic [15:0] w0;
    w0 = item[47:32];
    if (item[49:48] == 2'd3) read_time[c] = {item[31:16], item[15:0]};
    else if (w0[15:13] == CW_MARKER) begin
      int unsigned base;
      base = read_time[c];
      read_time[c] = {base[31:13] + 19'(w0[12:0] < base[12:0]), w0[12:0]};
    end
  endfunction

  // LOGS
  typedef struct packed {
    logic        is_write;
    logic        refused;     // write answered with ERR_SWAP_PENDING
    logic        channel;
    logic [15:0] word;
    logic [15:0] addr;
    logic [31:0] data;
  } log_t;

  typedef struct packed {
    longint cycle;
    op_t    op;
  } issued_t;

  log_t     take_log [$];
  int       last_write = -1;
  issued_t  op_log [2][$];
  int       start_pulses [2];
  longint   cycle = 0;
  int       outstanding [2];
  longint   fire_due [2][$];
  bit       credits_paused = 1'b0;
  int       credit_percent = 75;
  int       busy_left = 0;
  int       busy_percent = 0;
  bit       busy_before = 1'b0;
  bit       busy_earlier = 1'b0;

  // MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;
    busy_before  <= engines_busy;
    busy_earlier <= busy_before;

    if (rst) begin
      if (ch_ready != '0) violation("ready in reset", "ch_ready asserted during reset");
    end else begin
      if ((ch_valid & ch_ready) == 2'b11) violation("one take per cycle", "two words taken");
      for (int c = 0; c < 2; c++) begin
        if (ch_valid[c] && ch_ready[c]) begin
          if (!(take_valid && take_channel == c[0] && take_word == fifo[c][0]))
            violation("take tap", $sformatf("channel %0d word %h tap %b %0d %h", c, fifo[c][0],
                      take_valid, take_channel, take_word));
          take_log.push_back({1'b0, 1'b0, c[0], fifo[c][0], 16'd0, 32'd0});
          void'(fifo[c].pop_front());
        end
      end
      if (take_valid && (ch_valid & ch_ready) == 2'b00) violation("take tap", "tap without transfer");
      if (reg_valid && reg_write) begin
        last_write = take_log.size();
        take_log.push_back({1'b1, 1'b0, 1'b0, 16'd0, reg_addr, reg_wdata});
      end
      if (reg_ack && reg_err && last_write >= 0) take_log[last_write].refused = 1'b1;
      if (reg_ack) last_write = -1;

      for (int c = 0; c < 2; c++) begin
        if (source_start_pulse[c]) begin
          start_pulses[c]++;
          staging[c].push_front({2'd3, CW_FULL, FT_SOURCE_START, 8'h00, read_time[c][31:16], read_time[c][15:0]});
        end
      end

      for (int g = 0; g < 2; g++) begin
        if (grp_valid[g]) begin
          if (g >= GROUPS) violation("absent group", "group 1 issued in the mono image");
          // The op seen now was issued in the cycle before, on the clear state registered at the
          // dispatcher's input one cycle earlier still
          if (busy_earlier) violation("issue while busy", $sformatf("group %0d cycle %0d", g, cycle));
          op_log[g].push_back({cycle, grp_op[g]});
          if (grp_op[g].kind inside {OP_EVENT, OP_MARKER, OP_SWAP, OP_MARK}) begin
            outstanding[g]++;
            fire_due[g].push_back(cycle + FIRE_DELAY);
            if (outstanding[g] > 512) violation("credits", $sformatf("group %0d holds %0d entries", g, outstanding[g]));
          end
        end
        if (credit_return[g]) begin
          outstanding[g]--;
          void'(fire_due[g].pop_front());
        end
      end
    end
  end

  // DRIVERS
  always @(negedge clk) begin
    if (busy_left > 0) busy_left <= busy_left - 1;
    else if ($urandom_range(99) < busy_percent) busy_left <= 1 + $urandom_range(5);
    engines_busy <= busy_left > 0;

    for (int c = 0; c < 2; c++) begin
      if (staging[c].size() != 0 && fifo[c].size() < FIFO_DEPTH && $urandom_range(99) < fill_percent[c]) begin
        logic [49:0] item;
        item = staging[c].pop_front();
        fifo[c].push_back(item[47:32]);
        if (item[49:48] == 2'd3) begin
          fifo[c].push_back(item[31:16]);
          fifo[c].push_back(item[15:0]);
        end
        track_read_time(c, item);
      end
      ch_valid[c] <= fifo[c].size() != 0 && !rst;
      ch_word[c]  <= fifo[c].size() != 0 ? fifo[c][0] : 16'hxxxx;
    end

    for (int g = 0; g < 2; g++) begin
      credit_return[g] <= !credits_paused && fire_due[g].size() != 0 && fire_due[g][0] <= cycle
                          && $urandom_range(99) < credit_percent;
    end
  end

  // cfg forwarding seen at the port
  int     cfg_writes = 0;
  longint tap_write_cycle = -1;
  always @(posedge clk) begin
    if (cfg_we != '0) cfg_writes++;
    if (cfg_we[0] && cfg_addr == K_TAP1 + 6'd3) tap_write_cycle = cycle;
  end

  // MERGER SIDE
  // The merger's copy of the mask, written from the dispatcher's broadcast, its bank exchange at
  // swap_taken, the swap entries on their way to it and its counter read port.
  localparam int TAKE_DELAY = 40;       // cycles from OP_SWAP issue to the merger's swap_taken
  localparam int MASK_WRITE_TAIL = 3;

  typedef struct packed {
    logic [10:0] addr;
    logic        bit_value;             // new value at the shadow bit of the map
    logic [1:0]  map;
  } mask_step_t;

  logic [7:0]   merger_words [2048];
  bit           merger_bank [MAPS];
  bit           merger_written [MAPS];
  longint       swap_issued [2][$];
  bit           merger_held [2] = '{1'b0, 1'b0};
  bit           merger_manual = 1'b0;   // swap_taken driven by the scenario
  mask_step_t   mask_steps [$];
  longint       last_mask_step = -100;
  longint       last_ack = -1;
  int           mask_step_total = 0;
  int           clear_steps = 0;
  longint       reset_cycle = 0;
  longint       first_take = -1;
  int           count_reads = 0;
  logic [2:0]   count_index_seen;
  longint       count_due = -1;
  bit [1:0]     hold_expected = '0;
  int           holds_seen = 0;         // mask writes that met an armed swap with words waiting
  int           taken_swaps [2];

  function automatic logic [10:0] tile_address(input int tile);
    return {5'(tile / 40), 6'(tile % 40)};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      clear_steps    = 0;
      mask_step_total = 0;
      reset_cycle    = cycle;
      first_take     = -1;
      hold_expected  = '0;
      count_due      = -1;
      for (int m = 0; m < MAPS; m++) begin
        merger_bank[m]    = 1'b0;
        merger_written[m] = 1'b0;
      end
      for (int g = 0; g < 2; g++) swap_issued[g].delete();
    end else begin
      // clear pass: every address once, in order, before any word is taken
      if (mask_clear_valid) begin
        if (mask_clear_addr != 10'(clear_steps))
          violation("mask clear", $sformatf("step %0d at address %0d", clear_steps, mask_clear_addr));
        merger_words[{1'b0, mask_clear_addr}] = 8'hFF;
        merger_words[{1'b1, mask_clear_addr}] = 8'hFF;
        clear_steps++;
      end
      if (take_valid && first_take < 0) begin
        first_take = cycle;
        if (clear_steps != 1024 || cycle - reset_cycle <= 1024)
          violation("clear hold", $sformatf("first take %0d cycles after reset, %0d clear steps",
                    cycle - reset_cycle, clear_steps));
      end

      // each broadcast word differs from the old one at most in the shadow bit of its map
      if (mask_write_valid) begin
        int position;
        position = 4 * (merger_bank[mask_write_map] ? 0 : 1) + int'(mask_write_map);
        if (mask_clear_valid) violation("mask write", "mask word written during the clear");
        if (((mask_write_bits ^ merger_words[mask_write_addr]) & ~(8'd1 << position)) != 8'd0)
          violation("mask write", $sformatf("word %h at %h from %h changes more than bit %0d",
                    mask_write_bits, mask_write_addr, merger_words[mask_write_addr], position));
        mask_steps.push_back({mask_write_addr, mask_write_bits[position], mask_write_map});
        mask_step_total++;
        merger_words[mask_write_addr] = mask_write_bits;
        merger_written[mask_write_map] = 1'b1;
        last_mask_step = cycle;
        if (take_valid) violation("mask write", "word taken in a mask write cycle");
      end

      // takes held while a mask write meets an armed swap of the group
      if (take_valid && hold_expected[STEREO ? take_channel : 1'b0])
        violation("mask hold", $sformatf("channel %0d word taken while a mask write meets an armed swap",
                  take_channel));
      if (reg_ack) begin
        hold_expected = '0;
        last_ack = cycle;
      end
      if (reg_valid && reg_write && reg_addr[15:9] == R_MASK_BASE[15:9]) begin
        hold_expected[STEREO ? reg_addr[8] : 1'b0] = dut.swap_armed[STEREO ? reg_addr[8] : 1'b0];
        if (dut.swap_armed[STEREO ? reg_addr[8] : 1'b0] && ch_valid != '0) holds_seen++;
      end

      for (int g = 0; g < 2; g++) begin
        if (grp_valid[g] && grp_op[g].kind == OP_SWAP) swap_issued[g].push_back(cycle);
        if (swap_taken[g]) begin
          taken_swaps[g]++;
          for (int m = 0; m < MAPS; m++) begin
            if (group_maps(g)[m] && merger_written[m]) begin
              merger_bank[m]    = !merger_bank[m];
              merger_written[m] = 1'b0;
            end
          end
        end
      end

      if (count_read_valid) begin
        if (count_due >= 0) violation("count read", "second read while one is open");
        count_reads++;
        count_index_seen = count_read_index;
        count_due = cycle + 1 + $urandom_range(3);
      end
    end
  end

  always @(negedge clk) begin
    count_read_done <= 1'b0;
    if (count_due >= 0 && cycle >= count_due) begin
      count_read_done <= 1'b1;
      count_read_data <= 32'hC0DE_0000 | 32'(count_index_seen);
      count_due = -1;
    end
    if (!merger_manual) begin
      for (int g = 0; g < 2; g++) begin
        if (!rst && !merger_held[g] && swap_issued[g].size() != 0 && swap_issued[g][0] + TAKE_DELAY <= cycle) begin
          swap_taken[g] <= 1'b1;
          void'(swap_issued[g].pop_front());
        end else begin
          swap_taken[g] <= 1'b0;
        end
      end
    end
  end

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    int wait_cycles;
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    wait_cycles = 0;
    while (!reg_ack && wait_cycles < 5000) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(reg_ack, $sformatf("register %h answered", addr));
    rdata = reg_rdata;
    error = reg_err;
  endtask

  task automatic reg_put(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    reg_access(1'b1, addr, data, unused, error);
    check(!error, $sformatf("write %h accepted", addr));
  endtask

  task automatic reg_get(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    reg_access(1'b0, addr, 32'd0, data, error);
    check(!error, $sformatf("read %h accepted", addr));
  endtask

  function automatic logic [15:0] kernel_reg(input int map, input logic [5:0] offset);
    return R_KERNEL_BASE + 16'(map * 64) + {10'd0, offset};
  endfunction

  // REFERENCE MODEL
  typedef enum logic [1:0] {EXP_PASS, EXP_ENTRY} exp_kind_t;

  typedef struct packed {
    exp_kind_t                       what;
    op_kind_t                        kind;
    logic [7:0]                      x;
    logic [6:0]                      y;
    logic                            pol;
    logic [31:0]                     time_us;
    logic [MAPS-1:0][STAMP_BITS-1:0] stamp;
    logic [3:0]                      mask;      // pass: clear maps; entry: aux
    logic [MAPS-1:0][3:0]            shifts;    // active tick shifts after this entry
  } exp_t;

  exp_t         expected [2][$];
  bit           region_bits [MAPS][2][1200];   // both banks of every map
  bit           region_bank [MAPS];
  bit           region_written [MAPS];
  int unsigned  model_in_drops [2];
  int           model_swap_drops;              // swaps due at a dropped event
  int           model_mask_writes;
  longint       model_debt [2];
  int           model_switches [2];
  int unsigned  model_discards [2];
  int unsigned  model_events [2];
  int unsigned  model_time [2];

  function automatic logic [3:0] group_maps(input int g);
    if (!STEREO) return 4'b1111;
    return g == 0 ? 4'b0011 : 4'b1100;
  endfunction

  function automatic logic [MAPS-1:0][STAMP_BITS-1:0] model_stamps(input int g, input longint t,
                                                                   input int shifts [MAPS]);
    logic [MAPS-1:0][STAMP_BITS-1:0] s;
    s = '0;
    for (int m = 0; m < MAPS; m++) if (group_maps(g)[m]) s[m] = 7'((t >> shifts[m]) & 127);
    return s;
  endfunction

  function automatic logic [MAPS-1:0][3:0] pack_shifts(input int shifts [MAPS]);
    logic [MAPS-1:0][3:0] p;
    for (int m = 0; m < MAPS; m++) p[m] = 4'(shifts[m]);
    return p;
  endfunction

  task automatic run_model();
    int unsigned ct [2];
    int          phase [2];
    logic [3:0]  full_kind [2];
    logic [15:0] full_high [2];
    bit          source, request;
    int          mode;            // 0 issuing, 1 waiting for a full time, 2 waiting for time
    longint      switch_time;
    int          shadow [MAPS];
    int          active [MAPS];
    bit          armed [2];
    longint      swap_at [2];
    longint      swap_time;
    longint      engine_time [2];
    bit          fresh [2];
    bit          known [2];

    for (int c = 0; c < 2; c++) begin
      ct[c] = 0; phase[c] = 0; full_kind[c] = 0; full_high[c] = 0; known[c] = 0;
      armed[c] = 0; swap_at[c] = 0; engine_time[c] = 0; fresh[c] = 1;
      expected[c].delete();
      model_debt[c] = 0; model_switches[c] = 0; model_discards[c] = 0; model_events[c] = 0;
    end
    for (int m = 0; m < MAPS; m++) begin
      shadow[m] = 4;
      active[m] = 4;
      region_bank[m] = 0;
      region_written[m] = 0;
      for (int t = 0; t < 1200; t++) begin
        region_bits[m][0][t] = 1;
        region_bits[m][1][t] = 1;
      end
    end
    model_in_drops = '{0, 0};
    model_swap_drops = 0;
    model_mask_writes = 0;
    source = 0; request = 0; mode = 0; switch_time = 0; swap_time = 0;

    foreach (take_log[i]) begin
      log_t entry;
      entry = take_log[i];
      if (entry.is_write && entry.refused) begin
        continue;
      end else if (entry.is_write) begin
        if (entry.addr == R_SOURCE) request = entry.data[0];
        else if (entry.addr == R_SWAP_TIME) swap_time = entry.data;
        else if (entry.addr == R_SWAP_ARM) begin
          for (int g = 0; g < GROUPS; g++) begin
            armed[g] = entry.data[g];
            if (entry.data[g]) swap_at[g] = swap_time;
          end
        end else if (entry.addr[15:9] == R_MASK_BASE[15:9] && entry.addr[6:0] < 7'(MASK_WORDS)) begin
          int map;
          map = int'(entry.addr[8:7]);
          for (int i = 0; i < 16; i++) region_bits[map][!region_bank[map]][16 * int'(entry.addr[6:0]) + i] = entry.data[i];
          region_written[map] = 1;
          model_mask_writes++;
        end else if (entry.addr[15:8] == R_KERNEL_BASE[15:8] && entry.addr[5:0] == K_TICK_SHIFT) begin
          int value;
          value = (entry.data > 11) ? 11 : (entry.data < 4 ? 4 : int'(entry.data));
          shadow[entry.addr[7:6]] = value;
        end
      end else begin
        int          c, kind, g;
        logic [15:0] w;
        longint      t, issue_t;
        bit          take_it;
        c = entry.channel;
        w = entry.word;
        kind = -1;
        t = 0;
        if (phase[c] == 1) begin
          full_high[c] = w;
          phase[c] = 2;
        end else if (phase[c] == 2) begin
          // a full time never lowers the channel time, except the first after reset
          t = {full_high[c], w};
          if (known[c] && !at_or_after(t, ct[c])) t = ct[c];
          known[c] = 1;
          phase[c] = 0;
          kind = 2;
        end else if (w[15:12] == 4'hC) begin
          full_kind[c] = w[11:8];
          phase[c] = 1;
        end else if (w[15:13] == 3'b101) begin
          longint base;
          base = ct[c];
          t = ((base >> 13) << 13) + w[12:0];
          if (t < base) t += 8192;
          kind = 1;
        end else if (w[15:8] < 160 && w[7:1] < 120) begin
          kind = 0;
        end else begin
          model_discards[c]++;
        end

        if (kind >= 0) begin
          if (STEREO) take_it = 1;
          else if (c != source) take_it = 0;
          else if (mode == 0) take_it = 1;
          else if (mode == 1) begin
            take_it = kind == 2 && at_or_after(t, switch_time);
            if (kind == 2) mode = take_it ? 0 : 2;
          end else begin
            take_it = kind != 0 && at_or_after(t, switch_time);
            if (take_it) mode = 0;
          end

          issue_t = t;
          if (kind != 0) ct[c] = 32'(t);

          if (!take_it) model_discards[c]++;
          else begin
            longint op_t_us;
            bit     swap;
            g = STEREO ? c : 0;
            op_t_us = (kind == 0) ? longint'(ct[c]) : issue_t;
            swap = armed[g] && at_or_after(op_t_us, swap_at[g]);
            if (swap) armed[g] = 0;

            if (kind == 0) begin
              if (swap) model_swap(g, engine_time[g], shadow, active);
              if (model_kept(g, int'(w[15:8]), int'(w[7:1]))) begin
                model_events[c]++;
                expected[g].push_back({EXP_ENTRY, OP_EVENT, w[15:8], w[7:1], w[0], 32'(engine_time[g]),
                                       model_stamps(g, engine_time[g], active), 4'd0, pack_shifts(active)});
              end else begin
                model_in_drops[c]++;
                if (swap) model_swap_drops++;
              end
            end else begin
              if (fresh[g] && kind == 2) begin
                engine_time[g] = issue_t;
                fresh[g] = 0;
              end else begin
                model_advance(g, engine_time[g], unwrap(engine_time[g], issue_t), active);
              end
              if (swap) model_swap(g, engine_time[g], shadow, active);
              expected[g].push_back({EXP_ENTRY, kind == 2 ? OP_MARK : OP_MARKER, 8'd0, 7'd0, 1'b0,
                                     32'(engine_time[g]), model_stamps(g, engine_time[g], active),
                                     kind == 2 ? full_kind[c] : 4'd0, pack_shifts(active)});
            end

            if (!STEREO && kind == 1 && request != source) begin
              source = !source;
              mode = 1;
              switch_time = issue_t;
              model_switches[source]++;
            end
          end
        end
      end
    end
    for (int c = 0; c < 2; c++) model_time[c] = ct[c];
  endtask

  // An event is kept while its tile is in, in the active bank, in any map of its group
  function automatic bit model_kept(input int g, input int x, input int y);
    int tile;
    tile = 40 * (y / 4) + x / 4;
    for (int m = 0; m < MAPS; m++)
      if (group_maps(g)[m] && region_bits[m][region_bank[m]][tile]) return 1;
    return 0;
  endfunction

  function automatic logic [7:0] model_word(input int address);
    logic [7:0] word;
    int row, column;
    row = address >> 6;
    column = address & 63;
    if (row >= 30 || column >= 40) return 8'hFF;
    for (int m = 0; m < MAPS; m++) begin
      word[m]     = region_bits[m][0][40 * row + column];
      word[4 + m] = region_bits[m][1][40 * row + column];
    end
    return word;
  endfunction

  // Every copy holds the model's banks, and the bank selects agree
  function automatic void check_region();
    int wrong [3];
    wrong = '{0, 0, 0};
    for (int a = 0; a < 2048; a++) begin
      logic [7:0] want;
      want = model_word(a);
      if (dut.gen_mask[0].u_mask.words[a] != want) wrong[0]++;
      if (dut.gen_mask[1].u_mask.words[a] != want) wrong[1]++;
      if (merger_words[a] != want) wrong[2]++;
      if (wrong[0] + wrong[1] + wrong[2] == 1 && (dut.gen_mask[0].u_mask.words[a] != want
          || dut.gen_mask[1].u_mask.words[a] != want || merger_words[a] != want))
        violation("mask words", $sformatf("address %h: copies %h %h merger %h, model %h", a,
                  dut.gen_mask[0].u_mask.words[a], dut.gen_mask[1].u_mask.words[a], merger_words[a], want));
    end
    for (int k = 0; k < 3; k++)
      if (wrong[k] != 0) violation("mask words", $sformatf("copy %0d: %0d words differ", k, wrong[k]));
    for (int m = 0; m < MAPS; m++) begin
      if (dut.bank[m] != region_bank[m] || dut.written[m] != region_written[m])
        violation("mask banks", $sformatf("map %0d bank %0d written %0d, model %0d %0d", m, dut.bank[m],
                  dut.written[m], region_bank[m], region_written[m]));
      if (merger_bank[m] != region_bank[m])
        violation("mask banks", $sformatf("map %0d merger bank %0d, model %0d", m, merger_bank[m], region_bank[m]));
    end
  endfunction

  // Time advance written from the rules: plain shifts on 64-bit times
  task automatic model_advance(input int g, inout longint engine_time, input longint target,
                               input int active [MAPS]);
    longint step_time;
    bit     big [MAPS];
    bit     any_two;
    int     fastest;
    longint fast_jump;
    logic [3:0] big_maps;

    any_two = 0;
    fastest = 99;
    big_maps = '0;
    for (int m = 0; m < MAPS; m++) begin
      longint jump;
      big[m] = 0;
      if (group_maps(g)[m]) begin
        jump = (target >> active[m]) - (engine_time >> active[m]);
        big[m] = jump >= 96;
        if (big[m]) big_maps[m] = 1'b1;
        if (jump >= 2) any_two = 1;
        if (active[m] < fastest) fastest = active[m];
      end
    end
    fast_jump = (target >> fastest) - (engine_time >> fastest);

    step_time = engine_time;
    forever begin
      int smallest;
      smallest = 99;
      for (int m = 0; m < MAPS; m++) begin
        if (group_maps(g)[m] && !big[m] && (target >> active[m]) - (step_time >> active[m]) > 15)
          if (active[m] < smallest) smallest = active[m];
      end
      if (smallest == 99) break;
      step_time = step_time + (longint'(15) << smallest);
      if (step_time > target) step_time = target;
      expected[g].push_back({EXP_PASS, OP_SCRUB, 8'd0, 7'd0, 1'b0, 32'(step_time), 28'd0, 4'd0, 16'd0});
    end

    engine_time = target;
    if (any_two)
      expected[g].push_back({EXP_PASS, OP_CLEAR, 8'd0, 7'd0, 1'b0, 32'(target), 28'd0, big_maps, 16'd0});
    else if (fast_jump == 1)
      model_debt[g] += SCRUBS_PER_TICK;
  endtask

  task automatic model_swap(input int g, input longint engine_time, input int shadow [MAPS],
                            inout int active [MAPS]);
    logic [3:0] changed;
    changed = '0;
    for (int m = 0; m < MAPS; m++) begin
      if (group_maps(g)[m]) begin
        if (active[m] != shadow[m]) changed[m] = 1'b1;
        active[m] = shadow[m];
        if (region_written[m]) begin
          region_bank[m] = !region_bank[m];
          region_written[m] = 0;
        end
      end
    end
    expected[g].push_back({EXP_ENTRY, OP_SWAP, 8'd0, 7'd0, 1'b0, 32'(engine_time),
                           model_stamps(g, engine_time, active), changed, pack_shifts(active)});
    if (changed != '0)
      expected[g].push_back({EXP_PASS, OP_CLEAR, 8'd0, 7'd0, 1'b0, 32'(engine_time), 28'd0, changed, 16'd0});
  endtask

  // STREAM CHECKS
  function automatic bit is_lane(input op_kind_t kind);
    return kind inside {OP_EVENT, OP_SCRUB, OP_CLEAR};
  endfunction

  function automatic int block_address(input op_t op);
    return 24 * ((int'(op.x) - 2) / 5) + (int'(op.y) - 2) / 5;
  endfunction

  function automatic longint bag_key(input op_kind_t kind, input logic [31:0] t, input logic [3:0] mask,
                                     input int address);
    return (longint'(kind) << 50) | (longint'(mask) << 46) | (longint'(address) << 32) | longint'(t);
  endfunction

  function automatic logic [MAPS-1:0][STAMP_BITS-1:0] masked(input int g, input logic [MAPS-1:0][STAMP_BITS-1:0] s);
    logic [MAPS-1:0][STAMP_BITS-1:0] r;
    for (int m = 0; m < MAPS; m++) r[m] = group_maps(g)[m] ? s[m] : '0;
    return r;
  endfunction

  // Lane ops since the last entry against the expected passes
  function automatic void close_segment(input int g, inout int bag [longint], input exp_t passes [$],
                                        input bit have_entry, input logic [31:0] entry_time,
                                        inout longint debt_seen);
    foreach (passes[p]) begin
      for (int a = 0; a < ADDRESSES; a++) begin
        longint key;
        key = bag_key(passes[p].kind, passes[p].time_us, passes[p].mask, a);
        if (bag.exists(key) && bag[key] > 0) bag[key]--;
        else violation("passes", $sformatf("group %0d %s pass at %0d mask %b misses address %0d",
                       g, passes[p].kind.name(), passes[p].time_us, passes[p].mask, a));
      end
    end
    foreach (bag[key]) begin
      if (bag[key] != 0) begin
        if ((key >> 50) == longint'(OP_SCRUB) && ((key >> 46) & 15) == 0 && have_entry
            && (key & 32'hFFFF_FFFF) == longint'(entry_time))
          debt_seen += bag[key];
        else
          violation("passes", $sformatf("group %0d unexpected lane op key %h count %0d", g, key, bag[key]));
      end
    end
    bag.delete();
  endfunction

  task automatic check_group(input int g, input bit complete);
    int     bag [longint];
    exp_t   passes [$];
    int     next_expected;
    bit     have_entry;
    logic [31:0] entry_time;
    longint debt_seen;
    longint last_visit [ADDRESSES];
    bit     started;
    int     shifts [MAPS];
    longint checked_tick;
    logic [31:0] last_time;
    longint op_time;          // unwrapped
    int     entries_matched;

    next_expected = 0;
    have_entry = 0;
    entry_time = 0;
    debt_seen = 0;
    started = 0;
    checked_tick = -1;
    last_time = 0;
    op_time = 0;
    entries_matched = 0;
    for (int m = 0; m < MAPS; m++) shifts[m] = 4;

    foreach (op_log[g][i]) begin
      op_t    op;
      longint at;
      op = op_log[g][i].op;
      at = op_log[g][i].cycle;

      // engine time never decreases, in serial order
      if (i > 0 && !at_or_after(op.time_us, last_time))
        violation("time order", $sformatf("group %0d op %s time %0d after %0d", g, op.kind.name(), op.time_us, last_time));
      op_time = (i == 0) ? longint'(op.time_us) : unwrap(op_time, op.time_us);
      last_time = op.time_us;

      // stall rule against the ops of the last LOOP_DEPTH-1 cycles
      if (is_lane(op.kind)) begin
        for (int k = i - 1; k >= 0 && op_log[g][k].cycle > at - LOOP_DEPTH; k--) begin
          op_t prior;
          prior = op_log[g][k].op;
          if (is_lane(prior.kind) && masked(g, prior.stamp) != masked(g, op.stamp)
              && (int'(op.x) - int'(prior.x)) inside {[-4:4]} && (int'(op.y) - int'(prior.y)) inside {[-4:4]})
            violation("stall rule", $sformatf("group %0d cycle %0d %s (%0d,%0d) after %s (%0d,%0d) %0d cycles earlier",
                      g, at, op.kind.name(), op.x, op.y, prior.kind.name(), prior.x, prior.y, at - op_log[g][k].cycle));
        end
      end

      // idle cycles around a swap
      if (op.kind == OP_SWAP) begin
        if (i > 0 && op_log[g][i-1].cycle > at - 17)
          violation("swap gap", $sformatf("group %0d swap at %0d after op at %0d", g, at, op_log[g][i-1].cycle));
        if (i + 1 < op_log[g].size() && op_log[g][i+1].cycle < at + 17)
          violation("swap gap", $sformatf("group %0d swap at %0d before op at %0d", g, at, op_log[g][i+1].cycle));
      end

      if (op.kind == OP_SCRUB || op.kind == OP_CLEAR) begin
        int a;
        a = block_address(op);
        if (op.x % 5 != 2 || op.y % 5 != 2 || op.x > 157 || op.y > 117)
          violation("scrub address", $sformatf("group %0d (%0d,%0d)", g, op.x, op.y));
        else begin
          longint key;
          key = bag_key(op.kind, op.time_us, op.clear & group_maps(g), a);
          if (!bag.exists(key)) bag[key] = 0;
          bag[key]++;
          last_visit[a] = op_time;
        end
      end else begin
        exp_t want;
        // gather the passes expected before this entry
        passes.delete();
        while (next_expected < expected[g].size() && expected[g][next_expected].what == EXP_PASS) begin
          passes.push_back(expected[g][next_expected]);
          next_expected++;
        end
        close_segment(g, bag, passes, have_entry, entry_time, debt_seen);

        if (next_expected >= expected[g].size()) begin
          violation("entry ops", $sformatf("group %0d extra %s at time %0d", g, op.kind.name(), op.time_us));
        end else begin
          want = expected[g][next_expected];
          next_expected++;
          if (op.kind != want.kind || op.time_us != want.time_us
              || masked(g, op.stamp) != want.stamp
              || (op.kind == OP_EVENT && (op.x != want.x || op.y != want.y || op.pol != want.pol))
              || (op.kind inside {OP_MARK, OP_SWAP} && op.aux != want.mask))
            violation("entry ops", $sformatf("group %0d entry %0d: got %s t=%0d xy=%0d,%0d aux=%h stamps=%h, want %s t=%0d xy=%0d,%0d aux=%h stamps=%h",
                      g, entries_matched, op.kind.name(), op.time_us, op.x, op.y, op.aux, masked(g, op.stamp),
                      want.kind.name(), want.time_us, want.x, want.y, want.mask, want.stamp));
          entries_matched++;
          if (op.kind == OP_SWAP)
            for (int m = 0; m < MAPS; m++) shifts[m] = int'(want.shifts[m]);
        end
        have_entry = 1;
        entry_time = op.time_us;

        if (!started) begin
          started = 1;
          for (int a = 0; a < ADDRESSES; a++) last_visit[a] = op_time;
        end

        // every address visited within 16 ticks of the fastest map
        if (op.kind == OP_EVENT) begin
          int     fastest;
          longint tick;
          fastest = 99;
          for (int m = 0; m < MAPS; m++) if (group_maps(g)[m] && shifts[m] < fastest) fastest = shifts[m];
          tick = op_time >> fastest;
          if (tick != checked_tick) begin
            checked_tick = tick;
            for (int a = 0; a < ADDRESSES; a++) begin
              if (tick - (last_visit[a] >> fastest) > 16)
                violation("scrub coverage", $sformatf("group %0d address %0d last visited tick %0d, now %0d",
                          g, a, last_visit[a] >> fastest, tick));
            end
          end
        end
      end
    end

    if (complete) begin
      passes.delete();
      while (next_expected < expected[g].size() && expected[g][next_expected].what == EXP_PASS) begin
        passes.push_back(expected[g][next_expected]);
        next_expected++;
      end
      close_segment(g, bag, passes, have_entry, entry_time, debt_seen);
      if (next_expected != expected[g].size())
        violation("entry ops", $sformatf("group %0d missing %0d expected records, first %s t=%0d",
                  g, expected[g].size() - next_expected, expected[g][next_expected].kind.name(),
                  expected[g][next_expected].time_us));
      if (debt_seen != model_debt[g])
        violation("scrub debt", $sformatf("group %0d %0d debt scrubs, model %0d", g, debt_seen, model_debt[g]));
    end
    $display("  group %0d: %0d ops, %0d entries, %0d debt scrubs", g, op_log[g].size(), entries_matched, debt_seen);
  endtask

  // SCENARIO CONTROL
  task automatic start_scenario(input string name);
    scenario = name;
    violations.delete();
    take_log.delete();
    for (int c = 0; c < 2; c++) begin
      staging[c].delete();
      fifo[c].delete();
      op_log[c].delete();
      fire_due[c].delete();
      outstanding[c] = 0;
      start_pulses[c] = 0;
      read_time[c] = 0;
      gen_time[c] = 0;
      fill_percent[c] = 100;
    end
    credits_paused = 0;
    credit_percent = 75;
    busy_percent = 0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    busy_left = BUSY_CYCLES;
    $display("scenario %s", name);
  endtask

  task automatic run_until_idle(input int limit);
    int quiet;
    int spent;
    quiet = 0;
    spent = 0;
    while (quiet < 3000 && spent < limit) begin
      @(negedge clk);
      spent++;
      if (staging[0].size() + staging[1].size() + fifo[0].size() + fifo[1].size() == 0 && grp_valid == '0)
        quiet++;
      else quiet = 0;
    end
    check(quiet >= 3000, $sformatf("streams drained within %0d cycles", limit));
  endtask

  task automatic finish_scenario(input bit complete);
    logic [31:0] value;
    run_model();
    for (int g = 0; g < GROUPS; g++) check_group(g, complete);
    for (int c = 0; c < 2; c++) begin
      if (complete && fifo[c].size() + staging[c].size() != 0)
        violation("take tap", $sformatf("channel %0d has %0d words left", c, fifo[c].size()));
      if (start_pulses[c] != model_switches[c])
        violation("source switch", $sformatf("channel %0d %0d start pulses, model %0d", c, start_pulses[c], model_switches[c]));
    end
    if (complete) begin
      for (int c = 0; c < 2; c++) begin
        reg_get(c == 0 ? R_DISCARDS_A : R_DISCARDS_B, value);
        if (value != model_discards[c]) violation("counters", $sformatf("discards %0d: %0d, model %0d", c, value, model_discards[c]));
        reg_get(c == 0 ? R_EVENTS_A : R_EVENTS_B, value);
        if (value != model_events[c]) violation("counters", $sformatf("events %0d: %0d, model %0d", c, value, model_events[c]));
        reg_get(c == 0 ? R_ENG_TIME_A : R_ENG_TIME_B, value);
        if (value != model_time[c]) violation("counters", $sformatf("time %0d: %0d, model %0d", c, value, model_time[c]));
        reg_get(c == 0 ? R_IN_DROPS_A : R_IN_DROPS_B, value);
        if (value != model_in_drops[c]) violation("counters", $sformatf("input drops %0d: %0d, model %0d", c, value, model_in_drops[c]));
        reg_get(c == 0 ? R_STALLS_A : R_STALLS_B, value);
        $display("  channel %0d: %0d events, %0d input drops, %0d stall cycles", c, model_events[c],
                 model_in_drops[c], value);
      end
      check_region();
    end
    foreach (violations[kind]) check(0, $sformatf("%s: %0d violations", kind, violations[kind]));
    begin
      string kinds [$];
      kinds = '{"take tap", "one take per cycle", "ready in reset", "issue while busy", "credits",
                "stall rule", "time order", "swap gap", "scrub address", "passes", "entry ops",
                "scrub coverage", "scrub debt", "source switch", "counters", "absent group",
                "mask clear", "clear hold", "mask write", "mask hold", "mask words", "mask banks",
                "count read"};
      foreach (kinds[k]) if (!violations.exists(kinds[k])) passed++;
    end
  endtask

  // SCENARIOS
  task automatic set_shifts(input int s0, input int s1, input int s2, input int s3, input int unsigned at);
    reg_put(kernel_reg(0, K_TICK_SHIFT), s0);
    reg_put(kernel_reg(1, K_TICK_SHIFT), s1);
    reg_put(kernel_reg(2, K_TICK_SHIFT), s2);
    reg_put(kernel_reg(3, K_TICK_SHIFT), s3);
    reg_put(R_SWAP_TIME, at);
    reg_put(R_SWAP_ARM, STEREO ? 3 : 1);
  endtask

  task automatic scenario_steady();
    start_scenario("steady traffic");
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 1000 + 37 * c);
      stage_traffic(c, 2600 + 37 * c, 1, 4, 40 + 60 * c, 60, 3);
    end
    fill_percent[1] = 60;
    repeat (3000) @(negedge clk);
    credits_paused = 1;
    repeat (4000) @(negedge clk);
    credits_paused = 0;
    run_until_idle(400000);
    finish_scenario(1);
  endtask

  // One tick per marker and slow credit returns, so ops of two ticks meet
  task automatic scenario_neighbours();
    start_scenario("neighbour bursts");
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 400 + 16 * c);
      stage_traffic(c, 400 + 16 * c + 16 * 300, 16, 6, 30 + 90 * c, 70, 2);
    end
    credit_percent = 25;
    busy_percent = 5;
    run_until_idle(400000);
    finish_scenario(1);

    // Words wait for both clears after reset, so an engine hold right after the first take
    // queues the items instead. The first debt scrub at block (2,2) then follows an event there
    // by two cycles and must stall.
    start_scenario("stall after reset");
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 1600);
      stage_event(c, 2, 2, 0);
      stage_marker(c, 1616);
      stage_traffic(c, 1700, 4, 3, 2, 2, 2);
    end
    while (first_take < 0) @(negedge clk);
    busy_left = 40;
    run_until_idle(100000);
    begin
      logic [31:0] stalls;
      reg_get(R_STALLS_A, stalls);
      check(stalls != 0, "stall counted after reset");
    end
    finish_scenario(1);
  endtask

  task automatic scenario_jumps();
    start_scenario("time jumps");
    set_shifts(4, 7, 5, 11, 0);
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 0);
      stage_traffic(c, 300, 2, 3, 80, 60, 6);
      stage_full(c, FT_INPUT_LOSS, 700);                // 25 ticks at 16 us: steps
      stage_traffic(c, 900, 2, 3, 80, 60, 6);
      stage_full(c, FT_LINK_UP, 32'd2_000_000_000);     // far jump: clear pass
      stage_traffic(c, 32'd2_000_000_300, 2, 3, 20, 100, 4);
      stage_full(c, FT_INPUT_LOSS, 32'd2_000_002_300);  // 125 ticks at 16 us, 15 at 128 us
      stage_traffic(c, 32'd2_000_002_500, 2, 3, 150, 10, 4);
      stage_marker(c, gen_time[c] + 8000);               // marker gap near the 13-bit span
      stage_traffic(c, gen_time[c] + 100, 3, 2, 100, 100, 4);
      stage_full(c, FT_LINK_DOWN, gen_time[c] - 500);    // backward full time is held at engine time
      stage_traffic(c, gen_time[c] + 40, 1, 2, 100, 100, 4);
      stage_full(c, FT_LINK_UP, gen_time[c] + 3 * 2048 * 15 + 100);  // steps on the 2048 us map
      stage_traffic(c, gen_time[c] + 200, 2, 2, 60, 30, 4);
    end
    run_until_idle(800000);
    finish_scenario(1);
  endtask

  task automatic scenario_swaps();
    start_scenario("kernel swaps");
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 5000);
      stage_traffic(c, 6000, 1, 3, 70, 50, 3);
    end
    repeat (200) @(negedge clk);
    // tick change on map 0 and map 2
    set_shifts(6, 4, 7, 4, 5400);
    reg_put(kernel_reg(0, K_TAP0), 32'h12);
    repeat (20000) @(negedge clk);
    // kernel only, no tick change
    reg_put(kernel_reg(1, K_THRESHOLD), 300);
    reg_put(R_SWAP_TIME, 5700);
    reg_put(R_SWAP_ARM, STEREO ? 3 : 1);
    for (int c = 0; c < 2; c++) stage_traffic(c, 6600, 1, 3, 70, 50, 3);
    run_until_idle(400000);
    // swap time already passed, under credit pressure
    credits_paused = 1;
    for (int c = 0; c < 2; c++) stage_traffic(c, 7000, 1, 3, 90, 50, 3);
    set_shifts(11, 4, 4, 9, 10);
    pending_write_refused();
    run_until_idle(400000);
    finish_scenario(1);
  endtask

  // Kernel writes meet the swap of the last scenario while credits hold it pending
  task automatic pending_write_refused();
    logic [31:0] value;
    bit          error;
    int          latency, waited;
    longint      swap_cycle;

    waited = 0;
    while (!dut.swap_pending[0] && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(dut.swap_pending[0], "swap pending while credits are held");
    tap_write_cycle = -1;
    reg_timed(1'b1, kernel_reg(0, K_TAP1 + 6'd3), 32'h7F, value, error, latency);
    check(error && value[3:0] == ERR_SWAP_PENDING && latency == 3,
          $sformatf("tap write refused at once: error %0b, code %0d, after %0d cycles", error, value[3:0], latency));
    reg_timed(1'b1, kernel_reg(0, K_TICK_SHIFT), 32'd8, value, error, latency);
    check(error && value[3:0] == ERR_SWAP_PENDING && latency == 3, "tick shift write refused at once");
    reg_timed(1'b0, kernel_reg(0, K_TICK_SHIFT), 32'd0, value, error, latency);
    check(!error && value == 32'd11 && latency == 3, $sformatf("tick shift read during the swap gives %0d", value));
    reg_timed(1'b1, kernel_reg(0, 6'h1A), 32'd0, value, error, latency);
    check(error && value[3:0] == 4'd0, "unused offset still gets the decode error");
    check(dut.swap_pending[0], "swap still pending after the refused writes");

    // Once the swap has been copied the same write lands
    credits_paused = 0;
    waited = 0;
    while (dut.swap_pending != '0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(tap_write_cycle < 0, "refused write never reached the store");
    reg_get(R_SWAP_ARM, value);
    check(value[1:0] == 0, "R_SWAP_ARM reads 0 in bits 1:0 once the swap has been copied");
    waited = 0;
    while (swap_issued[0].size() + swap_issued[1].size() != 0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    repeat (2) @(negedge clk);
    reg_get(R_SWAP_ARM, value);
    check(value == 0, "R_SWAP_ARM reads 0 once the merger has taken the swap");
    reg_put(kernel_reg(0, K_TAP1 + 6'd3), 32'h7F);
    repeat (2) @(negedge clk);
    swap_cycle = -1;
    foreach (op_log[0][i]) if (op_log[0][i].op.kind == OP_SWAP) swap_cycle = op_log[0][i].cycle;
    check(swap_cycle >= 0 && tap_write_cycle > swap_cycle + 16,
          $sformatf("retried write at %0d lands after the swap at %0d", tap_write_cycle, swap_cycle));
  endtask

  task automatic reg_timed(input bit write, input logic [15:0] addr, input logic [31:0] data,
                           output logic [31:0] rdata, output bit error, output int latency);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    latency = 0;
    do begin
      @(negedge clk);
      reg_valid = 1'b0;
      latency++;
    end while (!reg_ack && latency < 5000);
    rdata = reg_rdata;
    error = reg_err;
  endtask

  task automatic scenario_switch();
    start_scenario("source switch");
    stage_full(0, FT_POST_RESET, 2000);
    stage_full(1, FT_POST_RESET, 2100);
    stage_traffic(0, 2400, 1, 3, 50, 50, 3);
    stage_traffic(1, 2500, 1, 3, 110, 50, 3);
    repeat (300) @(negedge clk);
    reg_put(R_SOURCE, 1);                              // to B, which runs ahead
    stage_traffic(0, 2700, 1, 3, 50, 50, 3);
    stage_traffic(1, 2800, 1, 3, 110, 50, 3);
    run_until_idle(400000);
    // A lags engine time by 300 us, so its backlog is dropped
    reg_put(R_SOURCE, 0);
    stage_traffic(1, 3000, 1, 3, 110, 50, 3);
    stage_traffic(0, 3100, 1, 3, 50, 50, 3);
    stage_traffic(0, 3200, 1, 3, 50, 50, 3);
    run_until_idle(400000);
    // back and forth in quick succession, with a request equal to the source
    reg_put(R_SOURCE, 0);
    reg_put(R_SOURCE, 1);
    stage_traffic(1, 3300, 1, 2, 110, 50, 3);
    stage_traffic(0, 3400, 1, 2, 50, 50, 3);
    repeat (100) @(negedge clk);
    reg_put(R_SOURCE, 0);
    stage_traffic(1, 3500, 1, 2, 110, 50, 3);
    stage_traffic(0, 3600, 1, 2, 50, 50, 3);
    run_until_idle(400000);
    finish_scenario(1);
  endtask

  // Module time runs from power-up and wraps every 2^32 us. The scenario
  // starts 1000 us before the wrap with a swap armed for 200 us after it.
  task automatic scenario_wrap();
    int unsigned start;
    int          waited;
    start = 32'hFFFF_FC18;
    start_scenario("time wrap");
    stage_full(0, FT_POST_RESET, start);
    stage_full(1, FT_POST_RESET, start + 5);
    stage_traffic(0, start + 500, 1, 3, 60, 60, 4);
    stage_traffic(1, start + 300, 1, 3, 100, 60, 4);
    set_shifts(5, 4, 6, 4, 200);

    // A crosses the wrap with markers, then sends a full time 70 us behind
    stage_traffic(0, 60, 1, 3, 60, 60, 4);
    stage_full(0, FT_LINK_DOWN, 32'hFFFF_FFF6);
    gen_time[0] = 60;
    stage_traffic(0, 100, 1, 3, 60, 60, 4);
    run_until_idle(400000);

    // In the mono image the switch to B happens at 101, while B still stands before the wrap
    reg_put(R_SOURCE, 1);
    stage_traffic(0, 400, 1, 3, 60, 60, 4);
    waited = 0;
    while (!STEREO && start_pulses[1] == 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(STEREO || start_pulses[1] != 0, "source start pulse to B");

    // B jumps 860 us across the wrap in stepped passes, then runs past the swap time
    stage_full(1, FT_INPUT_LOSS, 160);
    stage_traffic(1, 400, 1, 3, 100, 60, 4);
    run_until_idle(800000);
    finish_scenario(1);
    check(model_events[1] != 0, "B issues events after the wrap");
  endtask

  task automatic scenario_reset();
    logic [31:0] value;
    bit error;
    start_scenario("reset in traffic");
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 100);
      stage_traffic(c, 3000, 1, 4, 80, 60, 5);
    end
    repeat (5000) @(negedge clk);
    finish_scenario(0);

    // access in the first cycle after the reset ends
    scenario = "reset in traffic, restart";
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr  = R_MERGE_WINDOW;
    @(negedge clk);
    reg_valid = 1'b0;
    repeat (8) begin
      if (!reg_ack) @(negedge clk);
    end
    check(reg_ack && !reg_err && reg_rdata == 32'd50, "merge window read in the first cycle after reset");
    start_scenario("after reset");
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 2500);
      stage_traffic(c, 3000, 1, 3, 80, 60, 5);
    end
    run_until_idle(400000);
    finish_scenario(1);

    // register map details
    reg_put(kernel_reg(2, K_TICK_SHIFT), 2);
    reg_get(kernel_reg(2, K_TICK_SHIFT), value);
    check(value == 4, "tick shift clamps up to 4");
    reg_put(kernel_reg(3, K_TICK_SHIFT), 40);
    reg_get(kernel_reg(3, K_TICK_SHIFT), value);
    check(value == 11, "tick shift clamps down to 11");
    reg_put(R_MERGE_WINDOW, 77);
    check(merge_window_us == 77, "merge window output follows the register");
    reg_access(1'b0, 16'h2020, 0, value, error);
    check(error, "unknown address answers with an error");
    reg_access(1'b1, kernel_reg(1, 6'h1A), 0, value, error);
    check(error, "unused kernel offset answers with an error");
    reg_put(kernel_reg(2, K_TAP1 + 6'd4), 32'h0000_00F3);
  endtask


  // REGION MASK SCENARIOS
  function automatic logic [15:0] mask_reg(input int map, input int word);
    return R_MASK_BASE + 16'(128 * map + word);
  endfunction

  // Tile t of a pattern: 0 every tile in, 1 every tile out, 2 checkerboard, 3 inverse
  // checkerboard, 4 only a block of 8 x 8 tiles in, 5 tile column 1 out
  function automatic bit pattern_in(input int pattern, input int tile);
    int row, column;
    row = tile / 40;
    column = tile % 40;
    case (pattern)
      1:       return 0;
      2:       return (row + column) % 2 == 0;
      3:       return (row + column) % 2 == 1;
      4:       return column >= 12 && column < 20 && row >= 8 && row < 16;
      5:       return column != 1;
      default: return 1;
    endcase
  endfunction

  // One host mask word: 16 read-modify-writes of the tiles in order, acknowledged after the tail
  task automatic mask_put(input int map, input int word, input logic [15:0] data);
    logic [31:0] value;
    bit          error, ok;
    int          latency;
    mask_steps.delete();
    reg_timed(1'b1, mask_reg(map, word), {16'hA5A5, data}, value, error, latency);
    @(negedge clk);
    check(!error, $sformatf("mask word %0d of map %0d accepted (code %0d)", word, map, value[3:0]));
    ok = mask_steps.size() == 16;
    for (int i = 0; i < 16 && ok; i++)
      ok = mask_steps[i].addr == tile_address(16 * word + i) && mask_steps[i].bit_value == data[i]
           && mask_steps[i].map == 2'(map);
    if (!ok) violation("mask write", $sformatf("map %0d word %0d: %0d steps do not match", map, word, mask_steps.size()));
    if (last_ack - last_mask_step != MASK_WRITE_TAIL || latency != 54 + 2 * word / 5)
      violation("mask write", $sformatf("acknowledged %0d cycles after the last word and %0d after the request",
                last_ack - last_mask_step, latency));
  endtask

  task automatic wait_clear();
    while (clear_steps < 1024) @(negedge clk);
  endtask

  task automatic load_mask(input int map, input int pattern);
    for (int w = 0; w < MASK_WORDS; w++) begin
      logic [15:0] data;
      for (int i = 0; i < 16; i++) data[i] = pattern_in(pattern, 16 * w + i);
      mask_put(map, w, data);
    end
  endtask

  // Events at the first and last pixel rows and columns of random tiles, and at the corners
  function automatic void stage_edge_traffic(input int c, input int unsigned end_time, input int step,
                                             input int events);
    while (at_or_after(end_time, gen_time[c] + step)) begin
      stage_marker(c, gen_time[c] + step);
      for (int e = 0; e < events; e++) begin
        int x, y;
        x = 4 * $urandom_range(39) + 3 * $urandom_range(1);
        y = 4 * $urandom_range(29) + 3 * $urandom_range(1);
        stage_event(c, x, y, $urandom_range(1));
      end
      if ($urandom_range(9) == 0) begin
        stage_event(c, 0, 0, 0);
        stage_event(c, 159, 119, 1);
        stage_event(c, 159, 0, 0);
        stage_event(c, 0, 119, 1);
      end
    end
  endfunction

  task automatic wait_idle_channels();
    int waited;
    waited = 0;
    while ((staging[0].size() + staging[1].size() + fifo[0].size() + fifo[1].size() != 0
            || dut.queue_level != '0) && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    repeat (50) @(negedge clk);
  endtask

  task automatic scenario_region();
    logic [31:0] value;
    bit          error;
    int          latency;
    int          patterns [MAPS];

    start_scenario("region mask");
    // during the clear: mask writes refused with ERR_IN_RESET, limit and kernel writes served
    reg_timed(1'b1, mask_reg(0, 3), 32'h0000_00FF, value, error, latency);
    check(error && value[3:0] == ERR_IN_RESET && mask_step_total == 0,
          $sformatf("mask write in the clear refused with code %0d", value[3:0]));
    reg_put(R_LIMIT_BASE + 16'd1, 32'hFFF5_ABCD);
    reg_get(R_LIMIT_BASE + 16'd1, value);
    check(value == 32'h0005_ABCD && limit_shadow[1] == 20'h5_ABCD,
          $sformatf("limit written in the clear reads back %h", value));
    reg_get(R_LIMIT_BASE + 16'd2, value);
    check(value == 0, "unwritten limit reads 0");
    reg_put(kernel_reg(0, K_THRESHOLD), 300);
    reg_get(R_IN_DROPS_A, value);
    check(value == 0, "input drops read 0 in the clear");
    check(clear_steps < 1024, "clear still running after the clear-time accesses");
    wait_clear();

    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 1000 + 7 * c);
      stage_edge_traffic(c, 1200, 1, 3);
    end

    // mono: a checkerboard in map 0 and a block in map 1, so the block keeps its tiles whole.
    // stereo: the checkerboard alone in group 0, and tile column 1 out in group 1.
    patterns = STEREO ? '{2, 1, 5, 1} : '{2, 4, 1, 1};
    for (int m = 0; m < MAPS; m++) load_mask(m, patterns[m]);
    reg_get(mask_reg(1, 5), value);
    check(value == 0, "mask word reads 0");
    reg_access(1'b1, mask_reg(2, 75), 32'hFFFF, value, error);
    check(error && value[3:0] == 4'd0, "mask offset 75 gets the decode error");
    reg_access(1'b0, mask_reg(3, 127), 0, value, error);
    check(error && value[3:0] == 4'd0, "mask offset 127 gets the decode error");

    // swap in mid-traffic
    reg_put(R_SWAP_TIME, 1300);
    reg_put(R_SWAP_ARM, STEREO ? 3 : 1);
    for (int c = 0; c < 2; c++) stage_edge_traffic(c, 1600, 1, 4);
    wait_idle_channels();

    // A swap due at an event that the new masks drop: the inverse checkerboard in map 0, and in
    // stereo an unchanged group 1 with an event in tile column 1
    load_mask(0, 3);
    reg_put(R_SWAP_TIME, 0);
    reg_put(R_SWAP_ARM, STEREO ? 3 : 1);
    stage_event(0, 1, 1, 0);
    stage_event(1, 5, 60, 1);
    for (int c = 0; c < 2; c++) stage_edge_traffic(c, 1800, 1, 3);
    wait_idle_channels();

    // mask writes while a swap is armed and words wait, so takes are held during each write
    reg_put(R_SWAP_TIME, 2100);
    reg_put(R_SWAP_ARM, STEREO ? 3 : 1);
    for (int c = 0; c < 2; c++) stage_edge_traffic(c, 2300, 1, 3);
    holds_seen = 0;
    for (int w = 20; w < 32; w++) mask_put(STEREO ? 3 : 1, w, 16'hF0F0);
    check(holds_seen == 12, $sformatf("%0d of 12 mask writes met the armed swap with words waiting", holds_seen));
    wait_idle_channels();

    // the mono source switch keeps the masks of group 0
    if (!STEREO) begin
      reg_put(R_SOURCE, 1);
      for (int c = 0; c < 2; c++) stage_edge_traffic(c, 2600, 1, 3);
      wait_idle_channels();
    end

    // counter reads go to the merger
    reg_get(R_MASK_DROPS_BASE + 16'd2, value);
    check(value == 32'hC0DE_0002, $sformatf("mask drops of map 2 read through the merger: %h", value));
    reg_get(R_LIMIT_DROPS_BASE + 16'd3, value);
    check(value == 32'hC0DE_0007, $sformatf("limit drops of map 3 read through the merger: %h", value));
    run_until_idle(400000);
    finish_scenario(1);
    check(model_swap_drops >= GROUPS, $sformatf("%0d swaps due at a dropped event", model_swap_drops));
    check(model_in_drops[0] != 0 && (STEREO ? model_in_drops[1] : model_in_drops[0]) != 0,
          "events dropped on every channel in use");
  endtask

  // Drives swap_taken of group 0 for exactly one of the edges after the request edge
  task automatic reg_at_taken(input logic [15:0] addr, input logic [31:0] data, input int taken_edge,
                              output logic [31:0] rdata, output bit error);
    int waited;
    merger_manual = 1'b1;
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr  = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      reg_valid = 1'b0;
      swap_taken[0] = (waited == taken_edge);
      if (waited == taken_edge) void'(swap_issued[0].pop_front());
    end while (!reg_ack && waited < 5000);
    rdata = reg_rdata;
    error = reg_err;
    @(negedge clk);
    swap_taken[0] = 1'b0;
    merger_manual = 1'b0;
  endtask

  task automatic tag_swap();
    int waited;
    reg_put(R_SWAP_TIME, 0);
    reg_put(R_SWAP_ARM, STEREO ? 3 : 1);
    for (int c = 0; c < 2; c++) stage_marker(c, gen_time[c] + 20);
    waited = 0;
    while ((swap_issued[0].size() == 0 || dut.swap_pending != '0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(swap_issued[0].size() != 0, "swap issued");
  endtask

  task automatic scenario_region_refusals();
    logic [31:0] value;
    bit          error;
    int          latency, steps, waited;

    start_scenario("region refusals");
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 3000 + 5 * c);
      stage_edge_traffic(c, 3100, 1, 3);
    end
    wait_clear();
    load_mask(0, 4);
    reg_put(R_LIMIT_BASE, 32'h0003_0010);
    wait_idle_channels();

    // the merger holds both swap entries
    merger_held = '{1'b1, 1'b1};
    tag_swap();
    reg_get(R_SWAP_ARM, value);
    check(value[1:0] == 2'b00 && value[2] && value[3] == STEREO,
          $sformatf("R_SWAP_ARM reads %b with the dispatcher's copy done and the merger's pending", value[3:0]));
    steps = mask_step_total;
    reg_timed(1'b1, mask_reg(0, 7), 32'h1234, value, error, latency);
    check(error && value[3:0] == ERR_SWAP_PENDING && latency == 3 && mask_step_total == steps,
          $sformatf("mask write refused at once while the merger has not taken the swap: %0d %0d %0d",
                    error, value[3:0], latency));
    reg_timed(1'b1, R_LIMIT_BASE + 16'd1, 32'h0002_0005, value, error, latency);
    check(error && value[3:0] == ERR_SWAP_PENDING && latency == 3, "limit write refused at once");
    reg_get(R_LIMIT_BASE + 16'd1, value);
    check(value == 0 && limit_shadow[1] == 0, "refused limit write left the limit alone");
    reg_get(R_LIMIT_BASE, value);
    check(value == 32'h0003_0010, "limit reads back as written");
    reg_put(kernel_reg(0, K_TAP0 + 6'd2), 32'h11);
    if (STEREO) begin
      merger_held[1] = 1'b0;
      waited = 0;
      while (swap_issued[1].size() != 0 && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      repeat (2) @(negedge clk);
      mask_put(2, 9, 16'h0F0F);
      reg_put(R_LIMIT_BASE + 16'd3, 32'h0001_0002);
      reg_get(R_SWAP_ARM, value);
      check(value[3:0] == 4'b0100, $sformatf("only group 0's merger part pending: %b", value[3:0]));
    end

    // a write served in the cycle of the merger's pulse is still refused
    steps = mask_step_total;
    reg_at_taken(mask_reg(0, 8), 32'h00FF, 2, value, error);
    check(error && value[3:0] == ERR_SWAP_PENDING && mask_step_total == steps,
          $sformatf("mask write served in the cycle of swap_taken is refused: %0d %0d, %0d words",
                    error, value[3:0], mask_step_total - steps));
    reg_get(R_SWAP_ARM, value);
    check(value[2] == 1'b0, "merger part clear after swap_taken");

    // and one served in the cycle after it is accepted
    tag_swap();
    reg_at_taken(mask_reg(0, 8), 32'h00FF, 1, value, error);
    check(!error, "mask write served in the cycle after swap_taken is accepted");
    repeat (4) @(negedge clk);
    check(mask_step_total == steps + 16, $sformatf("%0d words written", mask_step_total - steps));

    merger_held = '{1'b0, 1'b0};
    for (int c = 0; c < 2; c++) stage_edge_traffic(c, gen_time[c] + 100, 1, 3);
    run_until_idle(400000);
    finish_scenario(1);
  endtask

  task automatic scenario_region_reset();
    logic [31:0] value;
    start_scenario("region reset");
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 4000);
      stage_edge_traffic(c, 4100, 1, 3);
    end
    wait_clear();
    for (int m = 0; m < MAPS; m++) load_mask(m, 1);
    reg_put(R_LIMIT_BASE + 16'd2, 32'h0004_0100);
    tag_swap();
    for (int c = 0; c < 2; c++) stage_edge_traffic(c, 4400, 1, 3);
    repeat (600) @(negedge clk);
    finish_scenario(0);

    // Words staged before the reset ends are taken only after both clears, and meet every tile in
    start_scenario("region after reset");
    for (int c = 0; c < 2; c++) begin
      stage_full(c, FT_POST_RESET, 5000);
      stage_event(c, 159, 119, 0);
      stage_edge_traffic(c, 5200, 1, 3);
    end
    reg_get(R_LIMIT_BASE + 16'd2, value);
    check(value == 0 && limit_shadow[2] == 0, "limit reads 0 after the reset");
    reg_get(R_SWAP_ARM, value);
    check(value == 0, "no swap pending after the reset");
    run_until_idle(400000);
    finish_scenario(1);
    check(model_in_drops[0] == 0 && model_in_drops[1] == 0, "no event dropped after the reset");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    scenario_steady();
    scenario_neighbours();
    scenario_jumps();
    scenario_swaps();
    scenario_switch();
    scenario_wrap();
    scenario_reset();
    scenario_region();
    scenario_region_refusals();
    scenario_region_reset();
    check(cfg_writes > 0, "kernel writes reach cfg_we");
    check(switch_compare_cycles > 0 && switch_compare_errors == 0,
          $sformatf("registered switch compare equal to the present compare (%0d of %0d cycles differ)",
                    switch_compare_errors, switch_compare_cycles));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "dispatcher_tb failed");
    $finish;
  end

endmodule
