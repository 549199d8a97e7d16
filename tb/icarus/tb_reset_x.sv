// Four-state power-up run of snn_top that fails on any unknown control output after reset.
`timescale 1ns / 1ps

`ifndef TB_RESETS
`define TB_RESETS {dut.u_core.hr_rst, dut.u_core.eng_rst, dut.u_core.usb_rst}
`endif

module tb_reset_x;
  import snn_pkg::*;

  parameter bit STEREO = 0;
  parameter integer CHECK_NS = 20000;     // checked span after the resets end
  parameter integer RESET_LIMIT_NS = 100000;

  // CLOCKS
  reg osc_25m = 1'b0;
  reg usb_clk = 1'b0;

  always #20 osc_25m = ~osc_25m;

  initial begin
    #1.3;
    forever #5 usb_clk = ~usb_clk;
  end

  // SENSOR HEADS, IDLE WORDS ONLY
  reg       sen_a_clk = 1'b0, sen_b_clk = 1'b0;
  reg [3:0] sen_a_data = 4'h0, sen_b_data = 4'h0;

  initial begin
    #3.1;
    forever
      for (integer i = 0; i < 8; i++) begin
        for (integer lane = 0; lane < 4; lane++) sen_a_data[lane] = LINK_IDLE[8 * lane + 7 - i];
        #1.25 sen_a_clk = ~sen_a_clk;
        #1.25;
      end
  end

  initial begin
    #4.7;
    forever
      for (integer i = 0; i < 8; i++) begin
        for (integer lane = 0; lane < 4; lane++) sen_b_data[lane] = LINK_IDLE[8 * lane + 7 - i];
        #1.251 sen_b_clk = ~sen_b_clk;
        #1.251;
      end
  end

  // HOST, ALWAYS READY AND NOTHING TO SEND
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n;

  assign usb_data = (usb_oe_n === 1'b0) ? 32'h0 : 32'bz;
  assign usb_be   = (usb_oe_n === 1'b0) ? 4'hF : 4'bz;

  // DEVICE
  wire       sen_a_enable, sen_b_enable;
  wire       hra_ck_p, hra_ck_n, hra_cs_n, hra_reset_n, hra_rwds;
  wire       hrb_ck_p, hrb_ck_n, hrb_cs_n, hrb_reset_n, hrb_rwds;
  wire [7:0] hra_dq, hrb_dq;
  wire       flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, programn_n;
  wire [3:0] led;

  snn_top #(.STEREO(STEREO)) dut (
    .osc_25m(osc_25m),
    .sen_a_clk(sen_a_clk), .sen_a_data(sen_a_data), .sen_a_enable(sen_a_enable),
    .sen_b_clk(sen_b_clk), .sen_b_data(sen_b_data), .sen_b_enable(sen_b_enable),
    .hra_ck_p(hra_ck_p), .hra_ck_n(hra_ck_n), .hra_cs_n(hra_cs_n), .hra_reset_n(hra_reset_n),
    .hra_rwds(hra_rwds), .hra_dq(hra_dq),
    .hrb_ck_p(hrb_ck_p), .hrb_ck_n(hrb_ck_n), .hrb_cs_n(hrb_cs_n), .hrb_reset_n(hrb_reset_n),
    .hrb_rwds(hrb_rwds), .hrb_dq(hrb_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be),
    .usb_txe_n(1'b0), .usb_rxf_n(1'b1),
    .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1),
    .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n),
    .led(led), .programn_n(programn_n));

  // CHECKS
  wire [23:0] control = {sen_a_enable, sen_b_enable,
                         hra_ck_p, hra_ck_n, hra_cs_n, hra_reset_n,
                         hrb_ck_p, hrb_ck_n, hrb_cs_n, hrb_reset_n,
                         usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n,
                         flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, led, programn_n};

  // A z bit is a released pin, an x bit a real unknown or a drive conflict
  function automatic bit has_x(input [31:0] value);
    for (integer i = 0; i < 32; i++) if (value[i] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  integer samples = 0;
  integer failures = 0;
  reg     checking = 1'b0;
  string  first_failure = "";

  task automatic sample(input string clock_name);
    string what;
    what = "";
    if ($isunknown(control)) what = $sformatf("control pins %b", control);
    else if (usb_oe_n === 1'b1 && usb_wr_n === 1'b0 && ($isunknown(usb_data) || $isunknown(usb_be)))
      what = $sformatf("usb_data %h, usb_be %b while writing", usb_data, usb_be);
    else if (has_x(usb_data) || has_x({28'h0, usb_be}))
      what = $sformatf("usb_data %h, usb_be %b", usb_data, usb_be);
    else if (has_x({16'h0, hra_dq, hrb_dq}) || has_x({30'h0, hra_rwds, hrb_rwds}))
      what = $sformatf("HyperRAM dq %h %h, rwds %b %b", hra_dq, hrb_dq, hra_rwds, hrb_rwds);
    samples++;
    if (what != "") begin
      failures++;
      if (first_failure == "") first_failure = $sformatf("%s at %0d ns after %s", what, $time, clock_name);
    end
  endtask

  always @(posedge usb_clk) if (checking) #0.2 sample("usb_clk");
  always @(posedge dut.hr_clk) if (checking) #0.2 sample("hr_clk");
  always @(posedge dut.eng_clk) if (checking) #0.2 sample("eng_clk");

  initial begin
    time released;
    fork
      wait (`TB_RESETS === 3'b000);
      #(RESET_LIMIT_NS);
    join_any
    disable fork;
    if (`TB_RESETS !== 3'b000) begin
      $display("CHECK FAIL reset_release resets still %b after %0d ns", `TB_RESETS, RESET_LIMIT_NS);
      $display("RESULT 0 passed, 1 failed");
      $finish;
    end
    released = $time;
    $display("CHECK PASS reset_release hr, eng and usb resets all low at %0d ns", released);
    checking = 1'b1;
    #(CHECK_NS);
    checking = 1'b0;
    if (failures == 0 && samples > 0) begin
      $display("CHECK PASS no_unknown_output %0d samples over %0d ns after reset, none unknown", samples, CHECK_NS);
      $display("RESULT 2 passed, 0 failed");
    end else begin
      $display("CHECK FAIL no_unknown_output %0d of %0d samples unknown, first: %s", failures, samples, first_failure);
      $display("RESULT 1 passed, 1 failed");
    end
    $finish;
  end

endmodule
