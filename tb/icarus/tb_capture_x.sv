// Four-state run of the HyperRAM capture training with x and z read data.
`timescale 1ns / 1ps

module tb_capture_x;

  // The wait after a sweep with no passing tap is cut to 50 us to keep the run short
  localparam integer RETRAIN_CYCLES = 5000;
  localparam integer EYE_TAPS       = 113;    // 2.8 ns of settled data at 25 ps a tap, both ends counted

  // CLOCKS
  reg hr_clk = 1'b0, hr_clk90 = 1'b0, hr_rst = 1'b1;

  always #5 hr_clk = ~hr_clk;
  initial begin
    #2.5;
    forever #5 hr_clk90 = ~hr_clk90;
  end

  // CONTROLLER, PHY AND DEVICE
  wire        req_ready, wr_read, rd_valid, done, ready;
  wire [5:0]  wr_index;
  wire [15:0] rd_data;
  wire [31:0] train_status;
  wire [15:0] dq_out, dq_in;
  wire [1:0]  rwds_out, rwds_in;
  wire        dq_oe, rwds_oe, cs_n_ctrl, ck_en, hr_reset_n, delay_load;
  wire [6:0]  delay_tap;
  wire        ck_p, ck_n, cs_n, reset_n, rwds;
  wire [7:0]  dq;

  hyperram_ctrl #(.RETRAIN_CYCLES(RETRAIN_CYCLES)) u_ctrl (
    .clk(hr_clk), .rst(hr_rst),
    .req_valid(1'b0), .req_write(1'b0), .req_burst(16'd0), .req_ready(req_ready),
    .wr_read(wr_read), .wr_index(wr_index), .wr_data(16'd0),
    .rd_valid(rd_valid), .rd_data(rd_data), .done(done), .ready(ready), .train_status(train_status),
    .dq_out(dq_out), .dq_oe(dq_oe), .rwds_out(rwds_out), .rwds_oe(rwds_oe), .cs_n(cs_n_ctrl),
    .ck_en(ck_en), .hr_reset_n(hr_reset_n), .dq_in(dq_in), .rwds_in(rwds_in),
    .delay_tap(delay_tap), .delay_load(delay_load));

  hyperram_phy u_phy (
    .hr_clk(hr_clk), .hr_clk90(hr_clk90), .rst(hr_rst),
    .ck_p(ck_p), .ck_n(ck_n), .cs_n(cs_n), .reset_n(reset_n), .rwds(rwds), .dq(dq),
    .dq_out(dq_out), .dq_oe(dq_oe), .rwds_out(rwds_out), .rwds_oe(rwds_oe), .cs_n_in(cs_n_ctrl),
    .ck_en(ck_en), .reset_n_in(hr_reset_n), .dq_in(dq_in), .rwds_in(rwds_in),
    .delay_tap(delay_tap), .delay_load(delay_load));

  // The eye is that of the read capture window, and tCKD holds still so the window is exact
  hyperram_model #(.NAME("hra"), .TCKD_NS(3.0), .DRIFT_NS(0.0), .INVALID_NS(1.1)) u_hram (
    .ck_p(ck_p), .ck_n(ck_n), .cs_n(cs_n), .reset_n(reset_n), .rwds(rwds), .dq(dq));

  // RESULTS
  integer passed = 0, failed = 0;

  task automatic report(input bit good, input string text);
    if (good) begin passed = passed + 1; $display("CHECK PASS %s", text); end
    else      begin failed = failed + 1; $display("CHECK FAIL %s", text); end
  endtask

  // Stays in state 8, counted on hr_clk
  integer   retry_waits = 0;
  reg [3:0] state_before = 4'd0;

  always @(posedge hr_clk) begin
    if (train_status[27:24] === 4'd8 && state_before !== 4'd8) retry_waits = retry_waits + 1;
    state_before = train_status[27:24];
  end

  // Ready must stay low, never x, until the eye opens
  reg     watch_ready = 1'b1;
  integer ready_bad = 0;

  always @(posedge hr_clk) if (watch_ready && !hr_rst && ready !== 1'b0) ready_bad = ready_bad + 1;

  task automatic wait_retry(input integer stays, input integer limit_us);
    integer waited;
    waited = 0;
    while (retry_waits < stays && waited < limit_us * 100) begin
      @(negedge hr_clk);
      waited = waited + 1;
    end
    repeat (4) @(negedge hr_clk);
  endtask

  // Icarus drops the text of a conditional string expression, so each message below is built
  // from plain arguments
  task automatic check_failed_sweep(input string fill, input integer stays);
    report(retry_waits == stays && train_status[27:24] === 4'd8 && train_status[31:28] === 4'(stays) &&
           train_status[7] === 1'b0 && ready === 1'b0 && !$isunknown(train_status),
           $sformatf("%s_capture_fails sweep %0d with %s on DQ and RWDS at every tap: train_status %h, ready %b at %0.3f us",
                     fill, stays, fill, train_status, ready, $realtime / 1000.0));
  endtask

  // SEQUENCE
  initial begin
    integer waited;

    // x from power-up
    u_hram.eye_closed = 1;
    u_hram.unsettled  = u_hram.UNSETTLED_X;
    #100;
    @(negedge hr_clk) hr_rst = 1'b0;
    wait_retry(1, 400);
    check_failed_sweep("x", 1);

    // z on the retry
    u_hram.unsettled = u_hram.UNSETTLED_Z;
    wait_retry(2, 200);
    check_failed_sweep("z", 2);

    // Open eye with x either side of each change. A tap that samples x must fail, so the
    // winning run is no longer than the settled part of the bit.
    u_hram.eye_closed = 0;
    u_hram.unsettled  = u_hram.UNSETTLED_X;
    watch_ready = 1'b0;
    report(ready_bad == 0, $sformatf("ready_low_while_closed %0d cycles with ready not low", ready_bad));
    waited = 0;
    while (ready !== 1'b1 && waited < 20000) begin
      @(negedge hr_clk);
      waited = waited + 1;
    end
    repeat (4) @(negedge hr_clk);
    report(ready === 1'b1 && train_status[7] === 1'b1 && train_status[27:24] === 4'd6 && !$isunknown(train_status) &&
           train_status[15:8] !== 8'd0 && train_status[15:8] <= EYE_TAPS,
           $sformatf("x_edges_excluded trained with x outside a 2.8 ns eye: train_status %h, window %0d taps (at most %0d), ready %b at %0.3f us",
                     train_status, train_status[15:8], EYE_TAPS, ready, $realtime / 1000.0));

    u_hram.report();
    if (u_hram.failed) failed = failed + 1;
    else passed = passed + 1;
    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1_000_000;
    report(1'b0, "finished within 1 ms");
    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
