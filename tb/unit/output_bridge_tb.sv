// Testbench for usb_bridge, reg_master and usb_regs against a host that follows the bridge pin protocol.
`timescale 1ns/1ps
module output_bridge_tb #(parameter int SEED = 1, parameter int COMMANDS = 400);
  import snn_pkg::*;

  // CLOCKS AND RESETS
  logic usb_clk = 0, hr_clk = 0, eng_clk = 0, rx_a_clk = 0, rx_b_clk = 0;
  always #5.0 usb_clk = !usb_clk;
  initial begin #1.3; forever #5.0 hr_clk = !hr_clk; end
  always #6.667 eng_clk = !eng_clk;
  initial begin #0.7; forever #4.985 rx_a_clk = !rx_a_clk; end
  initial begin #2.9; forever #5.015 rx_b_clk = !rx_b_clk; end

  logic usb_rst = 1, hr_rst = 1, eng_rst = 1, rx_a_rst = 1, rx_b_rst = 1;

  // DUT
  logic [31:0] data_in, data_out;
  logic data_oe, txe_n = 1, rxf_n = 1, wr_n, rd_n, oe_n, siwu_n;
  logic [3:0] be_out;
  logic st_valid = 0, st_ready, status_valid = 0, status_ready;
  logic [31:0] st_word = '0;
  logic [25:0] status = '0;
  logic cmd_valid, cmd_write, rsp_valid, rsp_two, rsp_ready, rsp_sent;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata, rsp_word0, rsp_word1;

  logic [31:0] data_hiz;
  assign data_oe = !data_hiz[0];
  usb_bridge u_bridge (
    .clk(usb_clk), .rst(usb_rst), .data_in, .data_out, .data_hiz, .be_in(4'hF), .be_out, .be_hiz(),
    .txe_n, .rxf_n, .wr_n, .rd_n, .oe_n, .siwu_n, .st_valid, .st_word, .st_ready,
    .status_valid, .status, .status_ready, .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata,
    .rsp_valid, .rsp_word0, .rsp_two, .rsp_word1, .rsp_ready, .rsp_sent);

  logic usb_reg_valid, usb_reg_write, usb_reg_ack, usb_reg_err;
  logic [15:0] usb_reg_addr;
  logic [31:0] usb_reg_wdata, usb_reg_rdata;
  logic [3:0] target_valid, target_write, target_ack, target_err;
  logic [3:0][15:0] target_addr;
  logic [3:0][31:0] target_wdata, target_rdata;
  logic [3:0] target_clk, target_rst;
  assign target_clk = {rx_b_clk, rx_a_clk, eng_clk, hr_clk};
  assign target_rst = {rx_b_rst, rx_a_rst, eng_rst, hr_rst};

  reg_master #(.TIMEOUT(256)) u_master (
    .clk(usb_clk), .rst(usb_rst), .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata,
    .rsp_valid, .rsp_word0, .rsp_two, .rsp_word1, .rsp_ready,
    .usb_reg_valid, .usb_reg_write, .usb_reg_addr, .usb_reg_wdata, .usb_reg_ack, .usb_reg_rdata, .usb_reg_err,
    .hr_clk, .hr_rst, .hr_reg_valid(target_valid[0]), .hr_reg_write(target_write[0]), .hr_reg_addr(target_addr[0]),
    .hr_reg_wdata(target_wdata[0]), .hr_reg_ack(target_ack[0]), .hr_reg_rdata(target_rdata[0]), .hr_reg_err(target_err[0]),
    .eng_clk, .eng_rst, .eng_reg_valid(target_valid[1]), .eng_reg_write(target_write[1]), .eng_reg_addr(target_addr[1]),
    .eng_reg_wdata(target_wdata[1]), .eng_reg_ack(target_ack[1]), .eng_reg_rdata(target_rdata[1]), .eng_reg_err(target_err[1]),
    .rx_a_clk, .rx_a_rst, .rx_a_reg_valid(target_valid[2]), .rx_a_reg_write(target_write[2]), .rx_a_reg_addr(target_addr[2]),
    .rx_a_reg_wdata(target_wdata[2]), .rx_a_reg_ack(target_ack[2]), .rx_a_reg_rdata(target_rdata[2]), .rx_a_reg_err(target_err[2]),
    .rx_b_clk, .rx_b_rst, .rx_b_reg_valid(target_valid[3]), .rx_b_reg_write(target_write[3]), .rx_b_reg_addr(target_addr[3]),
    .rx_b_reg_wdata(target_wdata[3]), .rx_b_reg_ack(target_ack[3]), .rx_b_reg_rdata(target_rdata[3]), .rx_b_reg_err(target_err[3]));

  logic [3:0] sticky = 4'b1010, status_clear;
  logic [4:0] soft_reset;
  logic flash_clk, flash_mosi, flash_cs_n, flash_miso, programn_n;

  usb_regs #(.STEREO(1'b1)) u_regs (
    .clk(usb_clk), .rst(usb_rst), .reg_valid(usb_reg_valid), .reg_write(usb_reg_write), .reg_addr(usb_reg_addr),
    .reg_wdata(usb_reg_wdata), .reg_ack(usb_reg_ack), .reg_rdata(usb_reg_rdata), .reg_err(usb_reg_err),
    .rsp_sent, .sticky, .status_clear, .soft_reset, .flash_clk, .flash_mosi, .flash_cs_n, .flash_miso, .programn_n);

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

  // TARGET DOMAINS: 16 registers each, offsets above 15 are unknown
  logic [31:0] target_regs [4][16];
  for (genvar d = 0; d < 4; d++) begin : target
    int delay = -1;
    logic pending_write;
    logic [15:0] pending_addr;
    logic [31:0] pending_wdata;
    always @(posedge target_clk[d] or posedge target_rst[d]) begin
      if (target_rst[d]) begin
        delay <= -1;
        target_ack[d] <= 1'b0;
        for (int i = 0; i < 16; i++) target_regs[d][i] <= '0;
      end else begin
        target_ack[d] <= 1'b0;
        if (target_valid[d]) begin
          delay <= $urandom_range(0, 6);
          pending_write <= target_write[d];
          pending_addr <= target_addr[d];
          pending_wdata <= target_wdata[d];
        end else if (delay == 0) begin
          delay <= -1;
          target_ack[d] <= 1'b1;
          target_err[d] <= pending_addr[11:0] > 12'd15;
          target_rdata[d] <= (pending_addr[11:0] > 12'd15) ? 32'd0 : target_regs[d][pending_addr[3:0]];
          if (pending_write && pending_addr[11:0] <= 12'd15) target_regs[d][pending_addr[3:0]] <= pending_wdata;
        end else if (delay > 0) begin
          delay <= delay - 1;
        end
      end
    end
  end

  // SOFT RESETS: every domain reset lasts 16 of its own cycles
  for (genvar d = 0; d < 5; d++) begin : domain_reset
    always @(posedge usb_clk) if (soft_reset[d]) fork
      begin
        case (d)
          0: begin rx_a_rst = 1; repeat (16) @(posedge rx_a_clk); rx_a_rst = 0; end
          1: begin rx_b_rst = 1; repeat (16) @(posedge rx_b_clk); rx_b_rst = 0; end
          2: begin hr_rst = 1; repeat (16) @(posedge hr_clk); hr_rst = 0; end
          3: begin eng_rst = 1; repeat (16) @(posedge eng_clk); eng_rst = 0; end
          default: begin usb_rst = 1; repeat (16) @(posedge usb_clk); usb_rst = 0; end
        endcase
      end
    join_none
  end

  // HOST MODEL
  logic [31:0] host_tx [$];                                // words waiting to go to the module
  logic [31:0] host_rx [$];                                // words received
  longint host_rx_cycle [$];
  int txe_gap = 20, rxf_gap = 20;
  bit txe_hold = 0;
  longint cycle = 0;
  int protocol_errors = 0, split_errors = 0;
  logic prev_oe_n = 1, prev_data_oe = 0;
  bit pop_pending = 0, data_follows = 0;

  assign data_in = !oe_n ? (host_tx.size() > 0 ? host_tx[0] : 32'hDEAD_0000) : 32'hZZZZ_ZZZZ;

  always @(posedge usb_clk) begin
    cycle <= cycle + 1;

    // pins as sampled on this edge
    if (!wr_n && !txe_n) begin
      if (!data_oe || be_out != 4'hF) begin
        protocol_errors++;
        note("write without DATA and BE driven");
      end
      host_rx.push_back(data_out);
      host_rx_cycle.push_back(cycle);

      // the word after read data status must be the second word of the same response
      if (data_follows && !u_bridge.replay_last0) begin
        split_errors++;
        note("read response split on the pins");
      end
      data_follows = !data_out[31] && data_out[30:27] == OW_READ_DATA && !data_follows;
    end
    if (!rxf_n && !oe_n && !rd_n) pop_pending = 1'b1;
    if (data_oe && !oe_n) begin
      protocol_errors++;
      note("module drives DATA while OE# is low");
    end
    if (prev_oe_n && !oe_n && prev_data_oe) begin
      protocol_errors++;
      note("no idle cycle before the host drives");
    end
    if (!prev_oe_n && oe_n && data_oe) begin
      protocol_errors++;
      note("no idle cycle before the module drives");
    end
    if (!siwu_n) begin
      protocol_errors++;
      note("SIWU# asserted");
    end
    if (!rd_n && oe_n) begin
      protocol_errors++;
      note("RD# low without OE#");
    end
    if (usb_rst) data_follows = 0;
    prev_oe_n <= oe_n;
    prev_data_oe <= data_oe;

    // host FIFO state for the next edge
    txe_n <= txe_hold || ($urandom_range(0, 99) < txe_gap);
    rxf_n <= (host_tx.size() - int'(pop_pending) == 0) || ($urandom_range(0, 99) < rxf_gap);
  end

  // The host takes a word off its queue after the edge, so DATA stays valid through the sampling edge.
  always @(negedge usb_clk) if (pop_pending) begin
    void'(host_tx.pop_front());
    pop_pending = 1'b0;
  end

  // STREAM AND STATUS SOURCES
  int stream_next = 0, status_next = 0, stream_percent = 60;
  bit status_enable = 1;
  always @(posedge usb_clk) begin
    if (st_valid && st_ready) stream_next <= stream_next + 1;
    if (status_valid && status_ready) status_next <= status_next + 1;
    st_valid <= (st_valid && !st_ready) || ($urandom_range(0, 99) < stream_percent);
    if (!(st_valid && !st_ready)) st_word <= {1'b1, 31'(stream_next + (st_valid && st_ready))};
    status_valid <= (status_valid && !status_ready) || (status_enable && $urandom_range(0, 999) < 3);
    if (!(status_valid && !status_ready)) status <= 26'(status_next + (status_valid && status_ready));
  end

  // PRIORITY WATCH
  int priority_errors = 0;
  always @(posedge usb_clk) if (!usb_rst) begin
    if (st_valid && st_ready && (status_valid || u_bridge.response_count != 0)) begin
      priority_errors++;
      note("stream word taken ahead of a status word or response");
    end
    if (status_valid && status_ready && u_bridge.response_count != 0) begin
      priority_errors++;
      note("status word taken ahead of a response");
    end
  end

  // RECEIVED STREAM PARSER
  typedef struct {
    logic [31:0] word0;
    logic [31:0] data;
    bit two;
    longint cycle;
  } response_t;

  response_t responses [$];
  int parse_position = 0, stream_expected = 0, status_expected = 0;
  int stream_errors = 0, status_errors = 0;
  bit loss_allowed = 0;

  always @(posedge usb_clk) begin
    while (parse_position < host_rx.size()) begin
      automatic logic [31:0] word = host_rx[parse_position];
      if (word[31]) begin
        if (word[30:0] != 31'(stream_expected) && !(loss_allowed && word[30:0] > 31'(stream_expected))) begin
          stream_errors++;
          note($sformatf("stream word %0d expected %0d", word[30:0], stream_expected));
        end
        stream_expected = int'(word[30:0]) + 1;
        parse_position++;
      end else if (word[30:27] == OW_STATUS) begin
        if (int'(word[25:0]) != status_expected && !(loss_allowed && int'(word[25:0]) > status_expected)) begin
          status_errors++;
          note($sformatf("status word %0d expected %0d", word[25:0], status_expected));
        end
        status_expected = int'(word[25:0]) + 1;
        parse_position++;
      end else if (word[30:27] == OW_READ_DATA) begin
        automatic response_t r;
        if (parse_position + 1 >= host_rx.size()) break;
        r.word0 = word;
        r.data = host_rx[parse_position + 1];
        r.two = 1;
        r.cycle = host_rx_cycle[parse_position];
        if (r.data == {1'b1, 31'(stream_expected)}) begin
          split_errors++;
          note("read data word replaced by a stream word");
        end
        responses.push_back(r);
        parse_position += 2;
      end else begin
        automatic response_t r;
        r.word0 = word;
        r.data = '0;
        r.two = 0;
        r.cycle = host_rx_cycle[parse_position];
        responses.push_back(r);
        parse_position++;
      end
    end
  end

  // COMMANDS
  logic [31:0] scratch_model = '0;
  logic [31:0] remote_model [4][16];
  int response_errors = 0;

  function automatic logic [31:0] control(input logic [3:0] kind, input logic [25:0] payload);
    return {1'b0, kind, 1'b0, payload};
  endfunction

  task automatic send_command(input logic [31:0] word, input bit write, input logic [31:0] data);
    host_tx.push_back(word);
    if (write) host_tx.push_back(data);
  endtask

  // issue one command and wait for its response
  task automatic transact(input logic [31:0] word, input bit write, input logic [31:0] data, output response_t r,
                          output bit ok);
    int count_before = responses.size();
    int guard = 0;
    send_command(word, write, data);
    while (responses.size() == count_before && guard < 20000) begin
      @(posedge usb_clk);
      guard++;
    end
    ok = responses.size() > count_before;
    if (ok) r = responses[count_before];
    else note($sformatf("no response to %08h", word));
  endtask

  function automatic bit same(input response_t r, input logic [31:0] word0, input bit two, input logic [31:0] data);
    return r.word0 == word0 && r.two == two && (!two || r.data == data);
  endfunction

  task automatic expect_command(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                input logic [31:0] word0, input bit two, input logic [31:0] read_data);
    response_t r;
    bit ok;
    transact({write ? CMD_WRITE : CMD_READ, 14'd0, addr}, write, data, r, ok);
    if (!ok || !same(r, word0, two, read_data)) begin
      response_errors++;
      if (ok) note($sformatf("%s %04h: got %08h %08h expected %08h %08h", write ? "write" : "read", addr,
                             r.word0, r.data, word0, read_data));
    end
  endtask

  // random command with its expected answer
  task automatic random_command();
    int choice = $urandom_range(0, 99);
    int domain = $urandom_range(0, 3);
    logic [3:0] domains [4] = '{DOM_HR, DOM_ENG, DOM_RX_A, DOM_RX_B};
    logic [31:0] value = {1'b0, 31'($urandom())};
    logic [3:0] offset = 4'($urandom_range(0, 15));
    logic [15:0] addr;
    if (choice < 10) begin
      expect_command(0, R_ID, 0, control(OW_READ_DATA, {10'd0, R_ID}), 1, ID_VALUE);
    end else if (choice < 20) begin
      expect_command(1, R_SCRATCH, value, control(OW_WRITE_ACK, {10'd0, R_SCRATCH}), 0, 0);
      scratch_model = value;
    end else if (choice < 28) begin
      expect_command(0, R_SCRATCH, 0, control(OW_READ_DATA, {10'd0, R_SCRATCH}), 1, scratch_model);
    end else if (choice < 32) begin
      expect_command(0, R_CONFIG, 0, control(OW_READ_DATA, {10'd0, R_CONFIG}), 1, 32'd1);
    end else if (choice < 35) begin
      expect_command(0, R_STATUS, 0, control(OW_READ_DATA, {10'd0, R_STATUS}), 1, {28'd0, sticky});
    end else if (choice < 38) begin
      expect_command(0, 16'h0007, 0, control(OW_REG_ERROR, {ERR_DECODE, 6'd0, 16'h0007}), 0, 0);
    end else if (choice < 60) begin
      addr = {domains[domain], 8'd0, offset};
      expect_command(1, addr, value, control(OW_WRITE_ACK, {10'd0, addr}), 0, 0);
      remote_model[domain][offset] = value;
    end else if (choice < 82) begin
      addr = {domains[domain], 8'd0, offset};
      expect_command(0, addr, 0, control(OW_READ_DATA, {10'd0, addr}), 1, remote_model[domain][offset]);
    end else if (choice < 86) begin
      addr = {domains[domain], 12'h0F3};
      expect_command(0, addr, 0, control(OW_REG_ERROR, {ERR_DECODE, 6'd0, addr}), 0, 0);
    end else if (choice < 92) begin
      addr = {4'($urandom_range(6, 15)), 12'($urandom())};
      expect_command(choice[0], addr, value, control(OW_REG_ERROR, {ERR_DECODE, 6'd0, addr}), 0, 0);
    end else begin
      // malformed command word
      response_t r;
      bit ok;
      logic [31:0] word = {2'b11, 14'($urandom()), 16'($urandom())};
      transact(word, 0, 0, r, ok);
      if (!ok || !same(r, control(OW_REG_ERROR, {ERR_DECODE, 6'd0, word[15:0]}), 0, 0)) begin
        response_errors++;
        if (ok) note($sformatf("malformed %08h: got %08h", word, r.word0));
      end
    end
  endtask

  // FLASH MODEL (mode 0, answers 9F with three identification bytes)
  logic [7:0] flash_in, flash_out;
  int flash_bits = 0, flash_bytes = 0;
  logic [7:0] flash_first;
  logic [7:0] flash_id [3] = '{8'hEF, 8'h40, 8'h18};
  assign flash_miso = flash_cs_n ? 1'bz : flash_out[7];
  always @(negedge flash_cs_n) begin
    flash_bits = 0;
    flash_bytes = 0;
    flash_out = 8'hFF;
  end
  always @(posedge flash_clk) if (!flash_cs_n) begin
    flash_in = {flash_in[6:0], flash_mosi};
    flash_bits++;
  end
  always @(negedge flash_clk) if (!flash_cs_n) begin
    if (flash_bits == 8) begin
      flash_bits = 0;
      if (flash_bytes == 0) flash_first = flash_in;
      flash_out = (flash_bytes < 3) ? flash_id[flash_bytes] : 8'hFF;
      flash_bytes++;
    end else begin
      flash_out = {flash_out[6:0], 1'b1};
    end
  end

  task automatic flash_byte(input logic [8:0] control_word, output logic [7:0] received);
    response_t r;
    bit ok;
    int polls = 0;
    transact({CMD_WRITE, 14'd0, R_FLASH_CTRL}, 1, {23'd0, control_word}, r, ok);
    if (!ok || r.word0 != control(OW_WRITE_ACK, {10'd0, R_FLASH_CTRL})) response_errors++;
    do begin
      transact({CMD_READ, 14'd0, R_FLASH_DATA}, 0, 0, r, ok);
      polls++;
    end while (ok && r.data[31] && polls < 100);
    received = r.data[7:0];
  endtask

  // DELAYS
  task automatic wait_usb(input int n);
    repeat (n) @(posedge usb_clk);
  endtask

  // SEQUENCE
  response_t r;
  bit ok;
  logic [7:0] id_bytes [3];
  longint reset_cycle, ack_cycle, low_start, low_cycles;
  int count_before;

  initial begin
    void'($urandom(SEED));
    for (int d = 0; d < 4; d++) for (int i = 0; i < 16; i++) remote_model[d][i] = '0;
    wait_usb(10);
    {usb_rst, hr_rst, eng_rst, rx_a_rst, rx_b_rst} = '0;
    wait_usb(10);

    // random commands under random TXE# and RXF# gaps with stream and status traffic
    for (int i = 0; i < COMMANDS; i++) begin
      if (i % 100 == 0) begin
        txe_gap = $urandom_range(0, 60);
        rxf_gap = $urandom_range(0, 60);
      end
      random_command();
    end
    check(protocol_errors == 0, "pin protocol kept");
    check(response_errors == 0, "every command answered once with the right response");
    check(split_errors == 0, "two-word responses never split");
    check(priority_errors == 0, "responses before status words before the stream");
    check(stream_errors == 0 && stream_expected > 1000, $sformatf("stream in order without loss (%0d words)", stream_expected));
    check(status_errors == 0 && status_expected > 5, $sformatf("status words in order (%0d)", status_expected));

    // several commands queued at once: the module takes one at a time
    txe_gap = 30;
    rxf_gap = 0;
    count_before = responses.size();
    for (int i = 0; i < 8; i++) send_command({CMD_READ, 14'd0, R_ID}, 0, 0);
    for (int guard = 0; guard < 20000 && responses.size() < count_before + 8; guard++) @(posedge usb_clk);
    wait_usb(200);
    check(responses.size() == count_before + 8, "eight queued commands answered exactly once each");

    // response latency bound: at most two other words ahead of a ready response
    begin
      int worst = 0;
      txe_gap = 0;
      stream_percent = 100;
      for (int i = 0; i < 40; i++) begin
        longint ready_cycle;
        int ahead;
        count_before = host_rx.size();
        send_command({CMD_READ, 14'd0, R_ID}, 0, 0);
        while (!rsp_valid) @(posedge usb_clk);
        ready_cycle = cycle;
        while (responses.size() == 0 || responses[responses.size() - 1].cycle < ready_cycle) @(posedge usb_clk);
        ahead = 0;
        for (int k = count_before; k < host_rx.size(); k++)
          if (host_rx_cycle[k] >= ready_cycle && host_rx_cycle[k] < responses[responses.size() - 1].cycle) ahead++;
        if (ahead > worst) worst = ahead;
      end
      stream_percent = 60;
      check(worst <= 2, $sformatf("ready response preceded by at most two words (worst %0d)", worst));
    end

    // flash: identification read through the SPI master
    txe_gap = 20;
    rxf_gap = 20;
    flash_byte(9'h19F, id_bytes[0]);
    flash_byte(9'h100, id_bytes[0]);
    flash_byte(9'h100, id_bytes[1]);
    check(!flash_cs_n, "flash CS# held low with bit 8 set");
    flash_byte(9'h000, id_bytes[2]);
    wait_usb(10);
    check(flash_first == 8'h9F && id_bytes[0] == 8'hEF && id_bytes[1] == 8'h40 && id_bytes[2] == 8'h18,
          $sformatf("flash identification %02h %02h %02h after %02h", id_bytes[0], id_bytes[1], id_bytes[2], flash_first));
    check(flash_cs_n, "flash CS# released after a byte with bit 8 clear");

    // reboot: only the magic value pulls PROGRAMN low, for 1024 cycles
    expect_command(1, R_REBOOT, 32'h1234_5678, control(OW_WRITE_ACK, {10'd0, R_REBOOT}), 0, 0);
    wait_usb(50);
    check(programn_n, "reboot ignores other values");
    send_command({CMD_WRITE, 14'd0, R_REBOOT}, 1, REBOOT_MAGIC);
    while (programn_n) @(posedge usb_clk);
    low_start = cycle;
    while (!programn_n) @(posedge usb_clk);
    low_cycles = cycle - low_start;
    check(low_cycles == 1024, $sformatf("PROGRAMN low for %0d cycles", low_cycles));
    wait_usb(50);

    // status clear pulses the written bits
    fork
      expect_command(1, R_STATUS_CLEAR, 32'h5, control(OW_WRITE_ACK, {10'd0, R_STATUS_CLEAR}), 0, 0);
      begin
        int seen = 0;
        for (int guard = 0; guard < 5000 && seen == 0; guard++) begin
          @(posedge usb_clk);
          if (status_clear != 0) seen = status_clear;
        end
        check(seen == 4'h5, "status clear pulse carries the written bits");
      end
    join

    // target resets: the eng domain answers ERR_IN_RESET while held, then works from its first cycle out
    begin
      int in_reset = 0, after_ok = 0;
      eng_rst = 1;
      wait_usb(4);
      expect_command(0, {DOM_ENG, 12'd3}, 0, control(OW_REG_ERROR, {ERR_IN_RESET, 6'd0, DOM_ENG, 12'd3}), 0, 0);
      @(posedge eng_clk);
      eng_rst = 0;
      remote_model[1] = '{default: '0};
      for (int i = 0; i < 4; i++) begin
        transact({CMD_READ, 14'd0, DOM_ENG, 12'd3}, 0, 0, r, ok);
        if (ok && r.word0 == control(OW_REG_ERROR, {ERR_IN_RESET, 6'd0, DOM_ENG, 12'd3})) in_reset++;
        else if (ok && same(r, control(OW_READ_DATA, {10'd0, DOM_ENG, 12'd3}), 1, 0)) after_ok++;
      end
      check(after_ok > 0 && in_reset + after_ok == 4, $sformatf("eng reads after its reset: %0d in reset, %0d ok",
                                                                in_reset, after_ok));
    end

    // soft resets of the other domains through R_SOFT_RESET, in mid-traffic
    expect_command(1, R_SOFT_RESET, 32'h0F, control(OW_WRITE_ACK, {10'd0, R_SOFT_RESET}), 0, 0);
    remote_model = '{default: '{default: '0}};
    wait_usb(100);
    for (int d = 0; d < 4; d++) begin
      automatic logic [15:0] addr = {d == 0 ? DOM_HR : d == 1 ? DOM_ENG : d == 2 ? DOM_RX_A : DOM_RX_B, 12'd5};
      expect_command(0, addr, 0, control(OW_READ_DATA, {10'd0, addr}), 1, 0);
    end

    // usb soft reset: the acknowledge leaves first, then the bridge restarts and takes the next command at once
    begin
      automatic int rx_before;
      automatic int responses_before = responses.size();
      txe_gap = 30;
      send_command({CMD_WRITE, 14'd0, R_SOFT_RESET}, 1, 32'h10);
      @(posedge usb_rst);
      reset_cycle = cycle;
      loss_allowed = 1;
      wait_usb(1);
      check(responses.size() == responses_before + 1 &&
            responses[responses_before].word0 == control(OW_WRITE_ACK, {10'd0, R_SOFT_RESET}),
            "usb reset only after the write acknowledge left");
      rx_before = responses.size();
      send_command({CMD_READ, 14'd0, R_SCRATCH}, 0, 0);
      @(negedge usb_rst);
      for (int guard = 0; guard < 5000 && responses.size() == rx_before; guard++) @(posedge usb_clk);
      check(responses.size() == rx_before + 1 &&
            same(responses[rx_before], control(OW_READ_DATA, {10'd0, R_SCRATCH}), 1, 0),
            "command waiting at reset release answered, scratch cleared");
      wait_usb(200);
      loss_allowed = 0;
    end

    // more random traffic after the resets
    scratch_model = '0;
    for (int i = 0; i < 100; i++) random_command();
    check(response_errors == 0, "commands after the resets answered correctly");
    check(protocol_errors == 0 && priority_errors == 0 && split_errors == 0, "pin protocol and priority after the resets");
    check(stream_errors == 0 && status_errors == 0, "stream and status in order after the resets");

    $display("  %0d responses, %0d stream words, %0d status words received", responses.size(), stream_expected,
             status_expected);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "output_bridge_tb failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "output_bridge_tb timed out");
  end

endmodule
