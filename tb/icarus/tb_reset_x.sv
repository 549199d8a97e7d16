// Four-state power-up run of snn_top through every reset release to the first features.
`timescale 1ns / 1ps

`ifndef TB_CORE
`define TB_CORE dut.u_core
`endif

module tb_reset_x;
  import snn_pkg::*;

  parameter bit STEREO = 0;
  parameter integer RESET_LIMIT_NS   = 100000;   // hr, eng and usb released by then
  parameter integer RX_LIMIT_NS      = 400000;   // both rx domains released by then
  parameter integer FEATURE_LIMIT_NS = 200000;   // lock, then the first feature word, after the rx release
  parameter integer FEATURES_WANTED  = 64;
  parameter integer TRAIN_LIMIT_NS   = 320000;   // both HyperRAM controllers through one training by then
  parameter integer EVENT_SPACING    = 4;        // link words per event on sensor A

  // CLOCKS
  reg osc_25m = 1'b0;
  reg usb_clk = 1'b0;

  always #20 osc_25m = ~osc_25m;

  initial begin
    #1.3;
    forever #5 usb_clk = ~usb_clk;
  end

  // SENSOR HEADS
  // Head B sends idle words only. Head A sends an event every EVENT_SPACING
  // words once send_events is set, on a 5x5 patch of the pooled map, so that
  // neighbouring neurons collect several weights each.
  reg       sen_a_clk = 1'b0, sen_b_clk = 1'b0;
  reg [3:0] sen_a_data = 4'h0, sen_b_data = 4'h0;
  reg       send_events = 1'b0;
  integer   events_sent = 0;

  function automatic [31:0] event_word(input integer count, input integer t_ns);
    reg [31:0] word;
    reg [8:0]  x;
    reg [7:0]  y;
    x = 9'(200 + 2 * (count % 5));
    y = 8'(100 + 2 * ((count / 5) % 5));
    word = {LINK_EVENT, x, y, 1'(count / 25), 8'(t_ns / 1000), 4'h0};
    word[3:0] = link_check(word);
    return word;
  endfunction

  initial begin : head_a
    integer    slot;
    reg [31:0] word;
    slot = 0;
    #3.1;
    forever begin
      word = LINK_IDLE;
      if (send_events && slot % EVENT_SPACING == 0) begin
        word = event_word(events_sent, $time);
        events_sent = events_sent + 1;
      end
      slot = slot + 1;
      for (integer i = 0; i < 8; i++) begin
        for (integer lane = 0; lane < 4; lane++) sen_a_data[lane] = word[8 * lane + 7 - i];
        #1.25 sen_a_clk = ~sen_a_clk;
        #1.25;
      end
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

  // HOST
  // Commands wait in host_words. The host presents the next one with RXF#
  // low and drives DATA while the module holds OE# low. TXE# stays low, so
  // every module word moves at once.
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  reg  [31:0] host_words [0:255];
  integer     host_count = 0;
  integer     host_next = 0;
  reg         usb_rxf_n = 1'b1;

  initial for (integer i = 0; i < 256; i++) host_words[i] = 32'h0;

  assign usb_data = (usb_oe_n === 1'b0) ? host_words[host_next] : 32'bz;
  assign usb_be   = (usb_oe_n === 1'b0) ? 4'hF : 4'bz;

  task automatic host_write(input [15:0] addr, input [31:0] data);
    host_words[host_count]     = {CMD_WRITE, 14'd0, addr};
    host_words[host_count + 1] = data;
    host_count = host_count + 2;
  endtask

  always @(posedge usb_clk) begin
    if (usb_rxf_n === 1'b0 && usb_oe_n === 1'b0 && usb_rd_n === 1'b0) host_next <= host_next + 1;
    #1 usb_rxf_n = host_next >= host_count;
  end

  integer features = 0;
  integer acknowledges = 0;
  integer refusals = 0;
  integer first_feature_ns = -1;

  always @(posedge usb_clk)
    if (usb_wr_n === 1'b0) begin
      if (usb_data[31] === 1'b1) begin
        features = features + 1;
        if (first_feature_ns < 0) first_feature_ns = $time;
      end else if (usb_data[30:27] === OW_WRITE_ACK) acknowledges = acknowledges + 1;
      else if (usb_data[30:27] === OW_REG_ERROR) refusals = refusals + 1;
    end

  // DEVICE
  // No HyperRAM is fitted, so DQ and RWDS are pulled low whenever the
  // controller releases them. A floating bus would read as x and spread
  // through training, while the pulled bus simply fails every training.
  wire       sen_a_enable, sen_b_enable;
  wire       hra_ck_p, hra_ck_n, hra_cs_n, hra_reset_n;
  wire       hrb_ck_p, hrb_ck_n, hrb_cs_n, hrb_reset_n;
  tri0       hra_rwds, hrb_rwds;
  tri0 [7:0] hra_dq, hrb_dq;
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
    .usb_txe_n(1'b0), .usb_rxf_n(usb_rxf_n),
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

  // SEQUENCE
  integer passed = 0, failed = 0;

  task automatic report(input bit good, input string text);
    if (good) begin passed = passed + 1; $display("CHECK PASS %s", text); end
    else      begin failed = failed + 1; $display("CHECK FAIL %s", text); end
  endtask

  // Icarus drops the text of a conditional string expression, so each
  // message below is chosen by an if.
  task automatic finish_run;
    string text;
    checking = 1'b0;
    if (failures == 0)
      text = $sformatf("no_unknown_output %0d samples from the first release to %0d ns, none unknown", samples, $time);
    else
      text = $sformatf("no_unknown_output %0d of %0d samples unknown, first: %s", failures, samples, first_failure);
    report(failures == 0 && samples > 0, text);
    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    time released, rx_released;

    // HR, ENG AND USB RELEASE
    fork
      wait ({`TB_CORE.hr_rst, `TB_CORE.eng_rst, `TB_CORE.usb_rst} === 3'b000);
      #(RESET_LIMIT_NS);
    join_any
    disable fork;
    if ({`TB_CORE.hr_rst, `TB_CORE.eng_rst, `TB_CORE.usb_rst} !== 3'b000) begin
      report(0, $sformatf("reset_release hr, eng and usb resets still %b after %0d ns",
                          {`TB_CORE.hr_rst, `TB_CORE.eng_rst, `TB_CORE.usb_rst}, RESET_LIMIT_NS));
      finish_run;
    end
    released = $time;
    report(1, $sformatf("reset_release hr, eng and usb resets all low at %0d ns", released));
    checking = 1'b1;

    // KERNEL OF MAP 0
    // Every tap of both polarities is +100 and the threshold 150, so two
    // events on a neuron fire it. The shadow set reaches the lanes through a
    // swap whose time has already passed.
    for (integer n = 0; n < 25; n++) begin
      host_write(R_KERNEL_BASE + 16'(K_TAP0) + 16'(n), 32'd100);
      host_write(R_KERNEL_BASE + 16'(K_TAP1) + 16'(n), 32'd100);
    end
    host_write(R_KERNEL_BASE + 16'(K_THRESHOLD), 32'd150);
    host_write(R_SWAP_TIME, 32'd0);
    host_write(R_SWAP_ARM, STEREO ? 32'd3 : 32'd1);

    // RX RELEASE
    fork
      wait ({`TB_CORE.rx_a_rst, `TB_CORE.rx_b_rst} === 2'b00);
      #(RX_LIMIT_NS - ($time - released));
    join_any
    disable fork;
    if ({`TB_CORE.rx_a_rst, `TB_CORE.rx_b_rst} !== 2'b00) begin
      report(0, $sformatf("rx_release rx_a and rx_b resets still %b at %0d ns",
                          {`TB_CORE.rx_a_rst, `TB_CORE.rx_b_rst}, $time));
      finish_run;
    end
    rx_released = $time;
    report(1, $sformatf("rx_release rx_a and rx_b resets low at %0d ns", rx_released));
    report(acknowledges == host_count / 2 && refusals == 0,
           $sformatf("kernel_writes %0d of %0d acknowledged, %0d refused", acknowledges, host_count / 2, refusals));

    // FIRST FEATURES
    // Lock needs four idle words in a row, so events start once the
    // receiver has locked.
    fork
      wait (`TB_CORE.rx_locked[0] === 1'b1);
      #(FEATURE_LIMIT_NS);
    join_any
    disable fork;
    if (`TB_CORE.rx_locked[0] !== 1'b1) begin
      report(0, $sformatf("rx_a_lock no lock within %0d ns of the rx release", FEATURE_LIMIT_NS));
      finish_run;
    end
    report(1, $sformatf("rx_a_lock at %0d ns", $time));
    send_events = 1'b1;
    fork
      wait (features >= FEATURES_WANTED);
      #(FEATURE_LIMIT_NS);
    join_any
    disable fork;
    send_events = 1'b0;
    if (features > 0)
      report(1, $sformatf("first_features %0d feature words, the first at %0d ns, after %0d events",
                          features, first_feature_ns, events_sent));
    else
      report(0, $sformatf("first_features no feature word within %0d ns of the lock (%0d events sent)",
                          FEATURE_LIMIT_NS, events_sent));

    // HYPERRAM START-UP
    // train_status[31:28] counts sweeps with no passing tap. The pulled bus
    // never shows the pattern, so neither controller may be ready.
    fork
      wait (`TB_CORE.train_status[0][31:28] !== 4'd0 && `TB_CORE.train_status[1][31:28] !== 4'd0);
      #(TRAIN_LIMIT_NS - $time);
    join_any
    disable fork;
    report(`TB_CORE.train_status[0][31:28] !== 4'd0 && `TB_CORE.train_status[1][31:28] !== 4'd0 &&
           `TB_CORE.train_status[0][7] === 1'b0 && `TB_CORE.train_status[1][7] === 1'b0 &&
           `TB_CORE.gen_channel[0].hr_ready === 1'b0 && `TB_CORE.gen_channel[1].hr_ready === 1'b0,
           $sformatf("hyperram_not_ready at %0d ns, status A %h, B %h, ready %b%b", $time,
                     `TB_CORE.train_status[0], `TB_CORE.train_status[1],
                     `TB_CORE.gen_channel[0].hr_ready, `TB_CORE.gen_channel[1].hr_ready));
    #2000;
    finish_run;
  end

endmodule
