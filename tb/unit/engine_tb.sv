// Randomized check of one lane engine against a sequential reference.
module engine_tb;
  import snn_pkg::*;

  localparam int MAP     = 2;
  localparam int LATENCY = 11;
  localparam int CYCLES  = 400000;
  localparam int RESET_AT = 230000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        op_valid = 1'b0;
  op_t         op = '0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic        fe_valid;
  entry_t      fe_entry;
  logic [24:0] fe_mask;
  logic        clear_busy;

  engine #(.MAP(MAP)) dut (
    .clk        (clk),
    .rst        (rst),
    .op_valid   (op_valid),
    .op         (op),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .fe_valid   (fe_valid),
    .fe_entry   (fe_entry),
    .fe_mask    (fe_mask),
    .clear_busy (clear_busy)
  );

  int   passed = 0;
  int   failed = 0;
  int   busy_edges = 0;
  event compare_banks;

  function automatic void fail(input string what);
    failed++;
    if (failed <= 20) $display("FAIL at %0t: %s", $time, what);
  endfunction

  // REFERENCE MODEL
  // Written from the operation semantics with plain integers, one operation at
  // a time, independent of the pipeline structure.
  int          ref_potential [LANES][ADDRESSES];
  int          ref_stamp     [LANES][ADDRESSES];
  int unsigned ref_state0    [LANES];
  int unsigned ref_state1    [LANES];
  int          ref_shadow_taps [2][25];
  int          ref_active_taps [2][25];
  int          ref_shadow_threshold, ref_active_threshold;

  typedef struct {
    entry_t      entry;
    logic [24:0] mask;
    longint      due;
  } expected_t;

  expected_t expected_q[$];
  longint    cycle = 0;

  function automatic int fraction(input int k);
    return $rtoi(65536.0 * (2.0 ** (-k / 8.0)) + 0.5);
  endfunction

  function automatic int floor_div5(input int v);
    return (v >= 0) ? v / 5 : -((-v + 4) / 5);
  endfunction

  function automatic int signed_bits(input int value, input int bits);
    int m;
    m = value & ((1 << bits) - 1);
    return (m >= (1 << (bits - 1))) ? m - (1 << bits) : m;
  endfunction

  function automatic int unsigned rotl16(input int unsigned v, input int k);
    return ((v << k) | (v >> (16 - k))) & 32'hFFFF;
  endfunction

  function automatic int ref_random(input int b);
    int unsigned s0, s1, t, r;
    s0 = ref_state0[b];
    s1 = ref_state1[b];
    r  = (rotl16((s0 + s1) & 32'hFFFF, 9) + s0) & 32'hFFFF;
    t  = s1 ^ s0;
    ref_state0[b] = rotl16(s0, 13) ^ t ^ ((t << 5) & 32'hFFFF);
    ref_state1[b] = rotl16(t, 10);
    return int'(r);
  endfunction

  function automatic void ref_reset();
    for (int b = 0; b < LANES; b++) begin
      int unsigned n;
      n = 32'h9E3779B9 * 32'(25 * MAP + b + 1);
      ref_state0[b] = n & 32'hFFFF;
      ref_state1[b] = n >> 16;
      for (int a = 0; a < ADDRESSES; a++) begin
        ref_potential[b][a] = 0;
        ref_stamp[b][a]     = 0;
      end
    end
    for (int p = 0; p < 2; p++)
      for (int n = 0; n < 25; n++) begin
        ref_shadow_taps[p][n] = 0;
        ref_active_taps[p][n] = 0;
      end
    ref_shadow_threshold = 256;
    ref_active_threshold = 256;
  endfunction

  function automatic void ref_config(input logic [5:0] addr, input logic [15:0] data);
    if (addr < 25) ref_shadow_taps[0][addr] = signed_bits(int'(data), 8);
    else if (addr >= 6'h20 && addr < 6'h20 + 25) ref_shadow_taps[1][addr - 6'h20] = signed_bits(int'(data), 8);
    else if (addr == K_THRESHOLD) ref_shadow_threshold = signed_bits(int'(data), 11);
  endfunction

  function automatic logic [24:0] ref_event(input op_t o);
    logic [24:0] mask;
    int xm, ym, qx, qy, ox, oy, stamp;
    mask  = '0;
    xm    = int'(o.x) - 2;
    ym    = int'(o.y) - 2;
    qx    = floor_div5(xm);
    qy    = floor_div5(ym);
    ox    = xm - 5 * qx;
    oy    = ym - 5 * qy;
    stamp = int'(o.stamp[MAP]);
    for (int b = 0; b < LANES; b++) begin
      int rx, ry, cx, cy, i, j, weight, random, addr, dt, decayed, sum;
      rx     = b / 5;
      ry     = b % 5;
      cx     = 5 * (qx + ((rx < ox) ? 1 : 0)) + rx;
      cy     = 5 * (qy + ((ry < oy) ? 1 : 0)) + ry;
      i      = cx - int'(o.x) + 2;
      j      = cy - int'(o.y) + 2;
      weight = ref_active_taps[o.pol][5 * i + j];
      random = ref_random(b);
      if (cx < 0 || cx >= MAP_W || cy < 0 || cy >= MAP_H) continue;
      addr = 24 * (cx / 5) + cy / 5;
      dt   = (stamp - ref_stamp[b][addr]) & 127;
      if (dt >= REST_DT) decayed = 0;
      else begin
        longint p, q;
        p       = longint'(ref_potential[b][addr]) * longint'(fraction(dt & 7));
        q       = p >>> (dt >> 3);
        decayed = int'((q + longint'(random)) >>> 16);
      end
      sum = decayed + weight;
      if (sum > POT_MAX) sum = POT_MAX;
      if (sum < POT_MIN) sum = POT_MIN;
      if (sum >= ref_active_threshold) begin
        mask[b] = 1'b1;
        sum     = 0;
      end
      ref_potential[b][addr] = sum;
      ref_stamp[b][addr]     = stamp;
    end
    return mask;
  endfunction

  function automatic void ref_scrub(input op_t o, input bit clear);
    int addr, stamp;
    addr  = 24 * ((int'(o.x) - 2) / 5) + (int'(o.y) - 2) / 5;
    stamp = int'(o.stamp[MAP]);
    for (int b = 0; b < LANES; b++)
      if (clear || ((stamp - ref_stamp[b][addr]) & 127) >= REST_DT) begin
        ref_potential[b][addr] = 0;
        ref_stamp[b][addr]     = stamp;
      end
  endfunction

  function automatic void ref_apply(input op_t o);
    expected_t e;
    e.entry = {o.kind, o.x, o.y, o.time_us, o.aux};
    e.mask  = '0;
    e.due   = cycle + LATENCY;
    case (o.kind)
      OP_EVENT: begin
        e.mask = ref_event(o);
        expected_q.push_back(e);
      end
      OP_SCRUB: ref_scrub(o, 1'b0);
      OP_CLEAR: ref_scrub(o, o.clear[MAP]);
      OP_SWAP: begin
        ref_active_taps      = ref_shadow_taps;
        ref_active_threshold = ref_shadow_threshold;
        expected_q.push_back(e);
      end
      default: expected_q.push_back(e);
    endcase
  endfunction

  // STIMULUS
  // Overlapping lane operations with different stamps stay at least
  // LOOP_DEPTH cycles apart; same-stamp ones may follow back to back.
  typedef struct {
    bit valid;
    int x, y, stamp;
  } history_t;

  history_t history [1:LOOP_DEPTH-1];
  int       phase, centre_x, centre_y, stamp_now, time_now;
  op_t      pending;
  bit       pending_valid;
  int       hold_idle;
  int       stalls, events, scrubs, clears, swaps, fires;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit lane_op(input op_t o);
    return o.kind == OP_EVENT || o.kind == OP_SCRUB || o.kind == OP_CLEAR;
  endfunction

  function automatic bit hazard(input op_t o);
    if (!lane_op(o)) return 1'b0;
    for (int d = 1; d < LOOP_DEPTH; d++)
      if (history[d].valid && history[d].stamp != int'(o.stamp[MAP]) &&
          (history[d].x - int'(o.x)) <= 4 && (int'(o.x) - history[d].x) <= 4 &&
          (history[d].y - int'(o.y)) <= 4 && (int'(o.y) - history[d].y) <= 4)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int clamp(input int v, input int low, input int high);
    return (v < low) ? low : (v > high) ? high : v;
  endfunction

  function automatic int edge_coordinate(input int size);
    int k;
    k = pick(0, 7);
    return (k < 4) ? k : size - 1 - (k - 4);
  endfunction

  function automatic void advance_stamp(input int chance);
    int roll;
    roll = pick(0, 99);
    if (roll < chance) stamp_now = (stamp_now + pick(1, 3)) & 127;
    else if (roll < chance + 2) stamp_now = (stamp_now + pick(4, 127)) & 127;
  endfunction

  function automatic op_t make_op();
    op_t o;
    int  roll;
    o = '0;
    for (int m = 0; m < MAPS; m++) o.stamp[m] = 7'($urandom);
    o.clear   = 4'($urandom);
    o.aux     = 4'($urandom);
    o.pol     = 1'($urandom);
    time_now += pick(0, 3);
    o.time_us = 32'(time_now);
    o.kind    = OP_EVENT;
    roll      = pick(0, 99);
    case (phase)
      0: begin  // dense neighbour burst
        advance_stamp(12);
        o.x = 8'(clamp(centre_x + pick(-3, 3), 0, MAP_W - 1));
        o.y = 7'(clamp(centre_y + pick(-3, 3), 0, MAP_H - 1));
        if (roll < 3) centre_x = pick(0, MAP_W - 1);
        if (roll < 3) centre_y = pick(0, MAP_H - 1);
      end
      1: begin  // spread events
        advance_stamp(30);
        o.x = 8'(pick(0, MAP_W - 1));
        o.y = 7'(pick(0, MAP_H - 1));
      end
      2: begin  // map edges
        advance_stamp(15);
        o.x = 8'((roll < 60) ? edge_coordinate(MAP_W) : pick(0, MAP_W - 1));
        o.y = 7'((roll >= 30) ? edge_coordinate(MAP_H) : pick(0, MAP_H - 1));
      end
      default: begin  // scrubs, clears and markers among events
        advance_stamp(20);
        if (roll < 35) begin
          o.kind = OP_SCRUB;
          o.x = 8'(5 * clamp(centre_x / 5 + pick(-1, 1), 0, 31) + 2);
          o.y = 7'(5 * clamp(centre_y / 5 + pick(-1, 1), 0, 23) + 2);
        end else if (roll < 50) begin
          o.kind = OP_CLEAR;
          o.x = 8'(5 * pick(0, 31) + 2);
          o.y = 7'(5 * pick(0, 23) + 2);
        end else if (roll < 56) o.kind = OP_MARKER;
        else if (roll < 60) o.kind = OP_MARK;
        else begin
          o.x = 8'(clamp(centre_x + pick(-4, 4), 0, MAP_W - 1));
          o.y = 7'(clamp(centre_y + pick(-4, 4), 0, MAP_H - 1));
        end
        if (roll < 50 && pick(0, 3) == 0) stamp_now = (stamp_now + pick(90, 127)) & 127;
        if (pick(0, 40) == 0) begin
          centre_x = pick(0, MAP_W - 1);
          centre_y = pick(0, MAP_H - 1);
        end
      end
    endcase
    o.stamp[MAP] = 7'(stamp_now);
    return o;
  endfunction

  // Random kernel, biased positive half of the time so that neurons fire
  function automatic void random_config(output logic [5:0] addr, output logic [15:0] data);
    int k;
    k = pick(0, 60);
    if (k < 25) addr = 6'(k);
    else if (k < 50) addr = 6'(6'h20 + k - 25);
    else addr = (k < 55) ? K_THRESHOLD : 6'(pick(25, 63));
    if (addr == K_THRESHOLD) begin
      case (pick(0, 5))
        0: data = 16'(-1024);
        1: data = 16'd1023;
        2: data = 16'(pick(-50, 50));
        default: data = 16'(pick(100, 700));
      endcase
    end else data = (pick(0, 1) == 1) ? 16'(pick(-40, 127)) : 16'($urandom);
  endfunction

  initial begin
    op_t o;
    int  swap_stage, config_chance;
    bit  in_reset;

    ref_reset();
    phase         = 0;
    centre_x      = 80;
    centre_y      = 60;
    stamp_now     = 0;
    time_now      = 0;
    pending_valid = 1'b0;
    hold_idle     = 0;
    swap_stage    = 0;
    in_reset      = 1'b1;
    for (int d = 1; d < LOOP_DEPTH; d++) history[d].valid = 1'b0;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (cycle < CYCLES) begin
      @(negedge clk);
      cycle++;

      // engine reset in mid-traffic
      if (cycle == RESET_AT) begin
        rst = 1'b1;
        op_valid = 1'b0;
        cfg_we = 1'b0;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        ref_reset();
        expected_q.delete();
        pending_valid = 1'b0;
        swap_stage = 0;
        hold_idle = 0;
        in_reset = 1'b1;
        for (int d = 1; d < LOOP_DEPTH; d++) history[d].valid = 1'b0;
      end

      // clear after reset: one local reset cycle and 768 clear writes, ops ignored meanwhile
      if (in_reset && !clear_busy) begin
        if (busy_edges == ADDRESSES + 1) passed++;
        else fail($sformatf("clear_busy lasted %0d cycles", busy_edges));
        in_reset = 1'b0;
      end
      config_chance = 10;

      if (pick(0, 999) == 0) phase = pick(0, 3);

      // swap: cfg writes, then 16 idle cycles on either side of OP_SWAP
      if (swap_stage == 0 && !clear_busy && pick(0, 2999) == 0) begin
        swap_stage = 1;
        hold_idle = LOOP_DEPTH + 16;
      end

      op_valid = 1'b0;
      if (clear_busy) begin
        // ignored while the banks clear
        op_valid = pick(0, 1) == 1;
        op = make_op();
      end else if (hold_idle > 0) begin
        hold_idle--;
        if (hold_idle == 0 && swap_stage == 1) begin
          o = make_op();
          o.kind = OP_SWAP;
          op = o;
          op_valid = 1'b1;
          config_chance = 2;
          ref_apply(o);
          swaps++;
          swap_stage = 2;
          hold_idle = 16;
        end else if (hold_idle == 0) swap_stage = 0;
      end else if (pick(0, 99) >= 8) begin
        if (!pending_valid) begin
          pending = make_op();
          pending_valid = 1'b1;
        end
        if (hazard(pending)) stalls++;
        else begin
          op = pending;
          op_valid = 1'b1;
          pending_valid = 1'b0;
          ref_apply(pending);
          case (pending.kind)
            OP_EVENT: events++;
            OP_SCRUB: scrubs++;
            OP_CLEAR: clears++;
            default: ;
          endcase
        end
      end

      // shadow writes at any time; one in the swap cycle still counts for it
      cfg_we = 1'b0;
      if (pick(1, config_chance) == 1) begin
        cfg_we = 1'b1;
        random_config(cfg_addr, cfg_data);
        ref_config(cfg_addr, cfg_data);
        if (op_valid && op.kind == OP_SWAP && !clear_busy) begin
          ref_active_taps      = ref_shadow_taps;
          ref_active_threshold = ref_shadow_threshold;
        end
      end

      for (int d = LOOP_DEPTH - 1; d > 1; d--) history[d] = history[d-1];
      history[1].valid = op_valid && !clear_busy && lane_op(op);
      history[1].x     = int'(op.x);
      history[1].y     = int'(op.y);
      history[1].stamp = int'(op.stamp[MAP]);
    end

    // drain
    for (int n = 0; n < LATENCY + 8; n++) begin
      @(negedge clk);
      cycle++;
      op_valid = 1'b0;
      cfg_we = 1'b0;
    end
    if (expected_q.size() == 0) passed++;
    else fail($sformatf("%0d fire entries missing", expected_q.size()));
    -> compare_banks;
    #1;
    $display("ops: %0d events, %0d scrubs, %0d clears, %0d swaps, %0d stall cycles, %0d lanes fired",
             events, scrubs, clears, swaps, stalls, fires);
    for (int d = 1; d <= 6; d++) begin
      $display("forwarded from %0d ahead: %0d", d, forwarded[d]);
      if (forwarded[d] > 0) passed++;
      else fail($sformatf("no forwarding from %0d ahead", d));
    end
    $display("forwarded from 4 ahead with another stamp: %0d", decayed_at_4);
    if (decayed_at_4 > 0) passed++;
    else fail("no forwarding across stamps at the loop depth");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "engine_tb failed");
    $finish;
  end

  // FIRE ENTRY CHECK
  // Sampled on the rising edge, before the engine's registers update, while
  // the stimulus counts cycles on the falling edge.
  always @(posedge clk)
    if (rst) busy_edges = 0;
    else if (clear_busy) busy_edges++;

  always @(posedge clk)
    if (!rst && fe_valid) begin
      if (expected_q.size() == 0) fail("unexpected fire entry");
      else begin
        expected_t e;
        e = expected_q.pop_front();
        if (fe_entry == e.entry && fe_mask == e.mask && cycle == e.due) passed++;
        else fail($sformatf("entry %h mask %h at cycle %0d, expected %h mask %h at %0d",
                            fe_entry, fe_mask, cycle, e.entry, e.mask, e.due));
        fires += $countones(fe_mask);
      end
    end

  // FORWARDING COVERAGE
  // Forwarded results taken by active lane operations, by issue distance
  int forwarded [1:6];
  int decayed_at_4 = 0;   // forwarded from 4 ahead with another stamp

  initial for (int d = 1; d <= 6; d++) forwarded[d] = 0;

  for (genvar b = 0; b < LANES; b++) begin : g_coverage
    always @(posedge clk)
      if (!rst) begin
        if (dut.g_lane[b].u_lane.s5_active && dut.g_lane[b].u_lane.hit1) forwarded[1]++;
        if (dut.g_lane[b].u_lane.s4_active && dut.g_lane[b].u_lane.s4_match[2] && dut.g_lane[b].u_lane.result_we)
          forwarded[2]++;
        else if (dut.g_lane[b].u_lane.s4_active && dut.g_lane[b].u_lane.s4_match[3] && dut.g_lane[b].u_lane.result_we_d1)
          forwarded[3]++;
        if (dut.g_lane[b].u_lane.s2_active && dut.g_lane[b].u_lane.s2_match[4] && dut.g_lane[b].u_lane.result_we) begin
          forwarded[4]++;
          if (dut.g_lane[b].u_lane.s2_stamp != dut.g_lane[b].u_lane.result[STAMP_BITS-1:0]) decayed_at_4++;
        end
        if (dut.g_lane[b].u_lane.s1_active && dut.g_lane[b].u_lane.s1_match[5] && dut.g_lane[b].u_lane.result_we)
          forwarded[5]++;
        else if (dut.g_lane[b].u_lane.s1_active && dut.g_lane[b].u_lane.s1_match[6] && dut.g_lane[b].u_lane.result_we_d1)
          forwarded[6]++;
      end
  end

  // FINAL BANK CHECK
  for (genvar b = 0; b < LANES; b++) begin : g_bank
    always @(compare_banks)
      for (int a = 0; a < ADDRESSES; a++) begin
        logic [ENTRY_BITS-1:0] want;
        want = {11'(ref_potential[b][a]), 7'(ref_stamp[b][a])};
        if (dut.g_lane[b].u_lane.bank[a] == want) passed++;
        else fail($sformatf("lane %0d address %0d holds %h, expected %h",
                            b, a, dut.g_lane[b].u_lane.bank[a], want));
      end
  end

endmodule
