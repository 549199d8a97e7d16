// Directed testbench of the HyperRAM controller's RESET# pulse and capture check taps against the device model.
`timescale 1ns / 1ps
module hyperram_ctrl_tb;

  // FIGURES FROM THE RATES DOCUMENT
  localparam int CLOCK_NS         = 10;
  localparam int RESET_LOW_NS     = 2000;   // RESET# low, controller column of the control timing table
  localparam int RESET_LOW_CYCLES = RESET_LOW_NS / CLOCK_NS;
  localparam int GUARD_TAPS       = 8;
  localparam int LAST_TAP         = 127;

  // The periodic check comes every 20 us instead of every 1 ms, to keep the run short.
  localparam int RETRAIN_CYCLES   = 2000;

  // Working taps at which each guard tap is checked: both clipping bounds and their neighbours
  localparam int TARGETS = 10;
  localparam int TARGET_TAP [TARGETS] = '{118, 119, 120, 121, 127, 0, 7, 8, 9, 10};

  // CLOCKS
  logic hr_clk = 0, hr_clk90 = 0, hr_rst = 1;

  always #(CLOCK_NS / 2.0) hr_clk = ~hr_clk;
  initial begin
    #(CLOCK_NS / 4.0);
    forever #(CLOCK_NS / 2.0) hr_clk90 = ~hr_clk90;
  end

  // CONTROLLER, PHY AND DEVICE
  logic        req_ready, wr_read, rd_valid, done, ready;
  logic [5:0]  wr_index;
  logic [15:0] rd_data;
  logic [31:0] train_status;
  logic [15:0] dq_out, dq_in;
  logic [1:0]  rwds_out, rwds_in;
  logic        dq_oe, rwds_oe, cs_n_ctrl, ck_en, hr_reset_n, delay_load;
  logic [6:0]  delay_tap;
  wire         ck_p, ck_n, cs_n, reset_n, rwds;
  wire  [7:0]  dq;

  hyperram_ctrl #(.RETRAIN_CYCLES(RETRAIN_CYCLES)) u_ctrl (
    .clk         (hr_clk),
    .rst         (hr_rst),
    .req_valid   (1'b0),
    .req_write   (1'b0),
    .req_burst   (16'd0),
    .req_ready   (req_ready),
    .wr_read     (wr_read),
    .wr_index    (wr_index),
    .wr_data     (16'd0),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .done        (done),
    .ready       (ready),
    .train_status(train_status),
    .dq_out      (dq_out),
    .dq_oe       (dq_oe),
    .rwds_out    (rwds_out),
    .rwds_oe     (rwds_oe),
    .cs_n        (cs_n_ctrl),
    .ck_en       (ck_en),
    .hr_reset_n  (hr_reset_n),
    .dq_in       (dq_in),
    .rwds_in     (rwds_in),
    .delay_tap   (delay_tap),
    .delay_load  (delay_load)
  );

  hyperram_phy u_phy (
    .hr_clk    (hr_clk),
    .hr_clk90  (hr_clk90),
    .rst       (hr_rst),
    .ck_p      (ck_p),
    .ck_n      (ck_n),
    .cs_n      (cs_n),
    .reset_n   (reset_n),
    .rwds      (rwds),
    .dq        (dq),
    .dq_out    (dq_out),
    .dq_oe     (dq_oe),
    .rwds_out  (rwds_out),
    .rwds_oe   (rwds_oe),
    .cs_n_in   (cs_n_ctrl),
    .ck_en     (ck_en),
    .reset_n_in(hr_reset_n),
    .dq_in     (dq_in),
    .rwds_in   (rwds_in),
    .delay_tap (delay_tap),
    .delay_load(delay_load)
  );

  // BOARD
  // The device figure stops tCKD at 5.5 ns, so a longer CK trace stands for the rest of the
  // round trip that working taps near 0 need. It delays write data sampling by the same amount,
  // which stays inside the 2.5 ns that data leads CK.
  real  ck_trace_ns = 0.0;
  logic ck_p_board = 1'b0, ck_n_board = 1'b1;

  always @(ck_p) ck_p_board <= #(ck_trace_ns) ck_p;
  always @(ck_n) ck_n_board <= #(ck_trace_ns) ck_n;

  // No drift, so that tCKD and with it the working tap are set by the testbench alone
  hyperram_model #(.NAME("hra"), .TCKD_NS(3.0), .DRIFT_NS(0.0)) u_hram (
    .ck_p   (ck_p_board),
    .ck_n   (ck_n_board),
    .cs_n   (cs_n),
    .reset_n(reset_n),
    .rwds   (rwds),
    .dq     (dq)
  );

  // RESULTS
  int passed = 0, failed = 0;

  task automatic check(input string name, input bit good, input string detail = "");
    if (good) passed++;
    else      failed++;
    $display("CHECK %s %s%s", good ? "PASS" : "FAIL", name, detail == "" ? "" : {": ", detail});
  endtask

  // TRAIN_DONE SPACING
  // The controller registers a sweep step's length compare with the step and applies it a cycle
  // later, which holds only while train_done pulses are at least three cycles apart.
  pulse_spacing #(.MIN_GAP(3)) u_train_done_spacing (.clk(hr_clk), .pulse(u_ctrl.train_done));

  // RESET# LOW TIME
  // Cycles are counted from the end of the hr reset, or from the fall of RESET# when the
  // controller drives it low by itself. The pad follows one output register later.
  int reset_low_cycles = 0, pad_low_cycles = 0;
  int reset_pulses = 0, reset_pulses_bad = 0, pad_pulses_bad = 0;

  always @(posedge hr_clk) begin
    if (hr_rst) begin
      reset_low_cycles = 0;
      pad_low_cycles   = 0;
    end else begin
      if (!hr_reset_n) begin
        reset_low_cycles++;
      end else if (reset_low_cycles != 0) begin
        reset_pulses++;
        if (reset_low_cycles != RESET_LOW_CYCLES) begin
          reset_pulses_bad++;
          $display("ERROR %0.3f us: RESET# low for %0d cycles after the hr reset, %0d expected",
                   $realtime / 1000.0, reset_low_cycles, RESET_LOW_CYCLES);
        end
        reset_low_cycles = 0;
      end

      if (!reset_n) begin
        pad_low_cycles++;
      end else if (pad_low_cycles != 0) begin
        if (pad_low_cycles != RESET_LOW_CYCLES + 1) begin
          pad_pulses_bad++;
          $display("ERROR %0.3f us: RESET# pad low for %0d cycles after the hr reset, %0d expected",
                   $realtime / 1000.0, pad_low_cycles, RESET_LOW_CYCLES + 1);
        end
        pad_low_cycles = 0;
      end
    end
  end

  // TRAINING READS
  // Every read of the training burst records the tap of the DQ[0] and RWDS delay lines at
  // its first and last data edges.
  localparam int DATA_CK_CYCLE = 15;
  localparam logic [31:0] TRAIN_ADDRESS = 32'h3F_FFC0;

  int ck_cycle = -1;
  int tap_first, tap_last;
  bit tap_steady;
  int train_reads = 0;
  int read_taps [$];
  bit read_steady [$];

  function automatic int tap_now();
    return u_phy.gen_pin[0].u_delay.taps;
  endfunction

  always @(negedge cs_n) ck_cycle = -1;

  always @(posedge ck_p_board) if (cs_n === 1'b0) begin
    ck_cycle++;
    if (ck_cycle >= DATA_CK_CYCLE) begin
      if (ck_cycle == DATA_CK_CYCLE) begin
        tap_first  = tap_now();
        tap_steady = 1;
      end
      tap_last = tap_now();
      if (tap_last != tap_first || u_phy.gen_pin[8].u_delay.taps != tap_first) tap_steady = 0;
    end
  end

  always @(posedge cs_n) begin
    if (ck_cycle > DATA_CK_CYCLE && u_hram.is_read && !u_hram.is_register && u_hram.address == TRAIN_ADDRESS) begin
      train_reads++;
      read_taps.push_back(tap_first);
      read_steady.push_back(tap_steady);
    end
    ck_cycle = -1;
  end

  // HR RESET
  task automatic hr_reset(input int cycles);
    @(posedge hr_clk);
    #1 hr_rst = 1;
    repeat (cycles) @(posedge hr_clk);
    #1 hr_rst = 0;
  endtask

  // TRAINING AT ONE tCKD
  // After a reset the controller trains, and two check slices follow. The working tap is read
  // from R_HR_TRAIN bits 6:0 and each slice's tap is compared with the guard tap, 8 taps on
  // either side clipped to the delay range.
  int visited [int];
  int checks_done = 0, guard_errors = 0;

  function automatic int expected_guard(input int work, input bit plus_side);
    if (plus_side) return work + GUARD_TAPS > LAST_TAP ? LAST_TAP : work + GUARD_TAPS;
    else           return work < GUARD_TAPS ? 0 : work - GUARD_TAPS;
  endfunction

  task automatic train_at(input real tckd_ns, input int reset_cycles, output int work);
    int reads_at_ready;
    int waited;

    u_hram.tckd_step_ns = (tckd_ns > 5.0 ? 5.0 : tckd_ns) - 3.0;
    ck_trace_ns         = tckd_ns > 5.0 ? tckd_ns - 5.0 : 0.0;
    hr_reset(reset_cycles);

    waited = 0;
    while (!ready && waited < 40000) begin
      @(posedge hr_clk);
      waited++;
    end
    if (!ready) begin
      guard_errors++;
      check("hyperram_ready", 0, $sformatf("no ready within 400 us of the reset at tCKD %0.3f ns", tckd_ns));
      work = -1;
      return;
    end
    repeat (4) @(posedge hr_clk);
    work = int'(train_status[6:0]);
    reads_at_ready = train_reads;

    // two check slices
    waited = 0;
    while (train_reads < reads_at_ready + 2 && waited < 3 * RETRAIN_CYCLES) begin
      @(posedge hr_clk);
      waited++;
    end
    if (train_reads < reads_at_ready + 2) begin
      guard_errors++;
      check("guard_check_ran", 0, $sformatf("working tap %0d: %0d check reads in %0d cycles", work,
                                            train_reads - reads_at_ready, waited));
      return;
    end
    repeat (20) @(posedge hr_clk);

    // The document gives no order for the two slices
    begin
      int first, second, minus, plus;
      bit steady;
      first  = read_taps[reads_at_ready];
      second = read_taps[reads_at_ready + 1];
      steady = read_steady[reads_at_ready] && read_steady[reads_at_ready + 1];
      minus  = expected_guard(work, 0);
      plus   = expected_guard(work, 1);
      checks_done += 2;
      if (!steady || !((first == minus && second == plus) || (first == plus && second == minus))) begin
        guard_errors++;
        check("guard_tap", 0, $sformatf("working tap %0d, checks at taps %0d and %0d%s, %0d and %0d expected", work,
                                        first, second, steady ? string'("") : string'(" (delay line moving)"),
                                        minus, plus));
      end
    end
    if (int'(train_status[6:0]) != work || !train_status[7]) begin
      guard_errors++;
      check("guard_check_passed", 0, $sformatf("working tap %0d, a check failed and the capture was swept again",
                                               work));
    end
    visited[work] = visited.exists(work) ? visited[work] + 1 : 1;
    $display("INFO tCKD %0.3f ns: working tap %0d, window %0d taps, checks at %0d and %0d", tckd_ns, work,
             train_status[15:8], read_taps[reads_at_ready], read_taps[reads_at_ready + 1]);
  endtask

  // PLACING THE WORKING TAP
  // A run that reaches tap 127 is placed 55 taps above its low edge, and one that reaches tap 0
  // 56 taps below its high edge. One tap is 25 ps, and a later tCKD needs fewer taps, so
  // tCKD starts from that line and each try moves it by the error in taps. A clipped tap only
  // says which way to go.
  task automatic place(input int target, input int reset_cycles);
    real tckd;
    int  work;
    tckd = target >= 64 ? 1.0 + 0.025 * (LAST_TAP - target) : 5.8 - 0.025 * target;
    for (int attempt = 0; attempt < 6; attempt++) begin
      train_at(tckd, reset_cycles, work);
      if (work == target || work < 0) return;
      if (work == 0 || work == LAST_TAP) tckd += work == 0 ? -0.05 : 0.05;
      else                               tckd += 0.025 * (work - target);
      if (tckd < 1.0) tckd = 1.0;
      if (tckd > 7.0) tckd = 7.0;
    end
  endtask

  // SEQUENCE
  initial begin
    int work;

    if ($test$plusargs("survey")) begin
      for (real value = 1.0; value <= 6.0; value += 0.1) train_at(value, 3, work);
      $display("RESULT %0d passed, %0d failed", passed, failed);
      $finish;
    end

    // RESET# LOW TIME
    // Resets of one cycle and longer, in the wait after RESET# and during the start-up sweep
    hr_reset(1);
    repeat (2000) @(posedge hr_clk);
    hr_reset(17);
    repeat (10000) @(posedge hr_clk);
    hr_reset(2);
    repeat (17000) @(posedge hr_clk);
    hr_reset(5);

    // GUARD TAPS
    for (int index = 0; index < TARGETS; index++) begin
      place(TARGET_TAP[index], 1 + index % 4);
      if (!visited.exists(TARGET_TAP[index])) begin
        guard_errors++;
        check("working_tap_placed", 0, $sformatf("working tap %0d not reached", TARGET_TAP[index]));
      end
    end

    // RESULTS
    check("train_done_spacing", u_train_done_spacing.pulses > 0 && u_train_done_spacing.close == 0,
          $sformatf("%0d train_done pulses, %0d within two cycles of the last",
                    u_train_done_spacing.pulses, u_train_done_spacing.close));
    check("reset_low_time", reset_pulses >= TARGETS && reset_pulses_bad == 0 && pad_pulses_bad == 0,
          $sformatf("%0d RESET# pulses, %0d not %0d cycles (%0d ns) at the controller, %0d wrong at the pad",
                    reset_pulses, reset_pulses_bad, RESET_LOW_CYCLES, RESET_LOW_NS, pad_pulses_bad));
    check("guard_taps", checks_done >= 2 * TARGETS && guard_errors == 0,
          $sformatf("%0d check slices at %0d working taps", checks_done, visited.num()));
    u_hram.report();
    check("hyperram_model", !u_hram.failed, u_hram.last_error);
    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
