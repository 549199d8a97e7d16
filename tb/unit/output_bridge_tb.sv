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
  logic [31:0] data_hiz;
  logic [3:0] be_hiz;
  logic txe_n = 1, rxf_n = 1, wr_n, rd_n, oe_n, siwu_n;
  logic module_drives, be_driven;
  logic [3:0] be_out;
  logic st_valid = 0, st_ready, status_valid = 0, status_ready;
  logic [31:0] st_word = '0;
  logic [25:0] status = '0;
  logic cmd_valid, cmd_write, rsp_valid, rsp_two, rsp_ready, rsp_sent;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata, rsp_word0, rsp_word1;

  usb_bridge u_bridge (
    .clk(usb_clk), .rst(usb_rst), .data_in, .data_out, .data_hiz, .be_in(4'hF), .be_out, .be_hiz,
    .txe_n, .rxf_n, .wr_n, .rd_n, .oe_n, .siwu_n, .st_valid, .st_word, .st_ready,
    .status_valid, .status, .status_ready, .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata,
    .rsp_valid, .rsp_word0, .rsp_two, .rsp_word1, .rsp_ready, .rsp_sent);

  assign module_drives = data_hiz == '0;
  assign be_driven = be_hiz == '0;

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
  // The host is the bridge chip. It takes a word only on an edge where it samples WR# low with
  // its own TXE# low, and gives one only on an edge with RXF#, OE# and RD# low. DATA, TXE# and
  // RXF# change one chip clock-to-out after the edge, drawn per cycle from 1.0 to 7.0 ns.
  localparam real CLOCK_TO_OUT_MIN_NS = 1.0;
  localparam real CLOCK_TO_OUT_MAX_NS = 7.0;

  logic [31:0] host_tx [$];                                // words waiting to go to the module
  logic [31:0] host_rx [$];                                // words received
  longint host_rx_cycle [$];
  logic [31:0] bus_word = '0;
  longint cycle = 0;
  int protocol_errors = 0, split_errors = 0;
  logic prev_oe_n = 1, prev_drives = 0;

  // TXE# and RXF# stimulus
  int txe_gap = 20, rxf_gap = 20;                          // percent of cycles
  bit txe_hold = 0;
  bit txe_toggle = 0;                                      // TXE# high on every other cycle
  int hold_response_end = 0;                               // up to this many cycles on a response's last word
  int hold_status = 0;                                     // up to this many cycles on a status word
  int burst_length = 0;                                    // hold after this many words in a row
  int rxf_break = 0;                                       // up to this many cycles inside a write command
  int hold_cycles = 0, rxf_break_cycles = 0, run_length = 0, idle_edges = 0;
  bit toggle_phase = 0, header_taken = 0, data_word_next = 0;
  bit word_held = 0;                                       // the offered word was held once already

  // Commands in the module: one runs and one more may be held, and the held one starts only once
  // the host has taken the last word of the previous response
  int commands_started = 0, responses_taken = 0, overlap_errors = 0, next_issue = 0;
  int holds_on_response_end = 0, holds_on_status = 0, holds_in_burst = 0, rxf_breaks = 0;

  // Host and module drive DATA only on their own side of OE#
  assign data_in = !oe_n ? bus_word : module_drives ? data_out : 32'hZZZZ_ZZZZ;

  function automatic bit one_word_response(input logic [31:0] word);
    return !word[31] && (word[30:27] == OW_WRITE_ACK || word[30:27] == OW_REG_ERROR);
  endfunction

  always @(posedge usb_clk) begin
    automatic bit took_read = 0;
    automatic real delay;

    // Transfers on this edge
    if (!wr_n && !txe_n) begin
      if (!module_drives || !be_driven || be_out != 4'hF) begin
        protocol_errors++;
        note("write without DATA and BE driven");
      end
      host_rx.push_back(data_out);
      host_rx_cycle.push_back(cycle);
      run_length++;
      idle_edges = 0;
      word_held = 0;
      if (header_taken || one_word_response(data_out)) responses_taken++;
      header_taken = !data_out[31] && data_out[30:27] == OW_READ_DATA && !header_taken;
    end else begin
      // A burst may leave one idle edge between words
      idle_edges++;
      if (txe_n || idle_edges > 2) run_length = 0;
    end
    if (!rxf_n && !oe_n && !rd_n) begin
      if (!data_word_next) begin
        commands_started++;
        if (commands_started - 1 - responses_taken > 1) begin
          overlap_errors++;
          note($sformatf("command %08h read with %0d earlier commands unanswered", host_tx[0],
                         commands_started - 1 - responses_taken));
        end
      end
      took_read = !data_word_next && host_tx[0][31:30] == CMD_WRITE && rxf_break > 0;
      data_word_next = !data_word_next && host_tx[0][31:30] == CMD_WRITE;
      void'(host_tx.pop_front());
    end

    // Pin protocol
    if (!(data_hiz == '0 || data_hiz == '1) || be_hiz != {4{data_hiz[0]}}) begin
      protocol_errors++;
      note($sformatf("DATA and BE pads not turned together (DATA %08h, BE %h high impedance)", data_hiz, be_hiz));
    end
    if (module_drives && !oe_n) begin
      protocol_errors++;
      note("module drives DATA while OE# is low");
    end
    if (prev_oe_n && !oe_n && prev_drives) begin
      protocol_errors++;
      note("no idle cycle before the host drives");
    end
    if (!prev_oe_n && oe_n && module_drives) begin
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
    if (usb_rst) begin
      header_taken = 0;
      commands_started = responses_taken;
    end
    prev_oe_n = oe_n;
    prev_drives = module_drives;

    delay = CLOCK_TO_OUT_MIN_NS + (CLOCK_TO_OUT_MAX_NS - CLOCK_TO_OUT_MIN_NS) * real'($urandom_range(0, 60)) / 60.0;
    #(delay);

    // The module's pins already show what it offers at the next edge
    if (hold_cycles > 0) hold_cycles--;
    // A word is held once, so a module that keeps offering it gets it taken
    if (hold_cycles == 0 && !wr_n && !word_held) begin
      if (hold_response_end > 0 && (header_taken || one_word_response(data_out))) begin
        hold_cycles = $urandom_range(1, hold_response_end);
        holds_on_response_end++;
        word_held = 1;
      end else if (hold_status > 0 && !data_out[31] && data_out[30:27] == OW_STATUS) begin
        hold_cycles = $urandom_range(1, hold_status);
        holds_on_status++;
        word_held = 1;
      end else if (burst_length > 0 && run_length >= burst_length) begin
        hold_cycles = $urandom_range(1, 4);
        holds_in_burst++;
      end
    end
    toggle_phase = txe_toggle && !toggle_phase;
    txe_n = txe_hold || hold_cycles > 0 || toggle_phase || ($urandom_range(0, 99) < txe_gap);

    // RXF# goes high between the two words of a write command
    if (rxf_break_cycles > 0) rxf_break_cycles--;
    if (took_read) begin
      rxf_break_cycles = $urandom_range(1, rxf_break);
      rxf_breaks++;
    end
    rxf_n = host_tx.size() == 0 || rxf_break_cycles > 0 || ($urandom_range(0, 99) < rxf_gap);

    // With RXF# high the bus carries no word
    bus_word = (host_tx.size() > 0 && !rxf_n) ? host_tx[0] : $urandom();
  end

  always @(posedge usb_clk) cycle <= cycle + 1;

  always @(posedge usb_clk) if (cmd_valid && !usb_rst) begin
    while (next_issue < answered_by_bridge.size() && answered_by_bridge[next_issue]) next_issue++;
    if (responses_taken < next_issue) begin
      overlap_errors++;
      note($sformatf("command %0d started with %0d responses taken", next_issue, responses_taken));
    end
    next_issue++;
  end

  // STREAM AND STATUS SOURCES
  int stream_next = 0, status_next = 0, stream_percent = 60;
  bit status_enable = 1, status_force = 0;
  longint stream_handover [int];                           // cycle each word left its source
  longint status_handover [int];
  longint response_handover [$];
  always @(posedge usb_clk) begin
    if (st_valid && st_ready) begin
      stream_handover[stream_next] = cycle;
      stream_next <= stream_next + 1;
    end
    if (status_valid && status_ready) begin
      status_handover[status_next] = cycle;
      status_next <= status_next + 1;
    end
    if (rsp_valid && rsp_ready) response_handover.push_back(cycle);
    st_valid <= (st_valid && !st_ready) || ($urandom_range(0, 99) < stream_percent);
    if (!(st_valid && !st_ready)) st_word <= {1'b1, 31'(stream_next + (st_valid && st_ready))};
    status_valid <= (status_valid && !status_ready) || (status_enable && ($urandom_range(0, 999) < 3 || status_force));
    if (!(status_valid && !status_ready)) status <= 26'(status_next + (status_valid && status_ready));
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
  int stream_errors = 0, status_errors = 0, priority_errors = 0;
  bit loss_allowed = 0;

  // Commands in the order sent, marking those that the bridge answers itself, which never
  // pass the response port
  bit answered_by_bridge [$];
  int port_responses_seen = 0;

  // A word must not reach the host ahead of a response or status word that was handed to the
  // bridge before it
  function automatic void priority_check(input longint handover, input string what, input bit check_status);
    int next = responses.size();
    if (loss_allowed) return;
    if (next < answered_by_bridge.size() && !answered_by_bridge[next] && port_responses_seen < response_handover.size()
        && response_handover[port_responses_seen] < handover) begin
      priority_errors++;
      note($sformatf("%s handed over in cycle %0d went ahead of a response handed over in cycle %0d", what, handover,
                     response_handover[port_responses_seen]));
    end
    if (check_status && status_handover.exists(status_expected) && status_handover[status_expected] < handover) begin
      priority_errors++;
      note($sformatf("%s handed over in cycle %0d went ahead of a status word handed over in cycle %0d", what,
                     handover, status_handover[status_expected]));
    end
  endfunction

  function automatic void count_response();
    if (responses.size() <= answered_by_bridge.size() && !answered_by_bridge[responses.size() - 1])
      port_responses_seen++;
  endfunction

  always @(posedge usb_clk) begin
    while (parse_position < host_rx.size()) begin
      automatic logic [31:0] word = host_rx[parse_position];
      if (word[31]) begin
        if (word[30:0] != 31'(stream_expected) && !(loss_allowed && word[30:0] > 31'(stream_expected))) begin
          stream_errors++;
          note($sformatf("stream word %0d expected %0d", word[30:0], stream_expected));
        end
        if (stream_handover.exists(int'(word[30:0]))) priority_check(stream_handover[int'(word[30:0])], "stream word", 1);
        stream_expected = int'(word[30:0]) + 1;
        parse_position++;
      end else if (word[30:27] == OW_STATUS) begin
        if (int'(word[25:0]) != status_expected && !(loss_allowed && int'(word[25:0]) > status_expected)) begin
          status_errors++;
          note($sformatf("status word %0d expected %0d", word[25:0], status_expected));
        end
        if (status_handover.exists(int'(word[25:0]))) priority_check(status_handover[int'(word[25:0])], "status word", 0);
        status_expected = int'(word[25:0]) + 1;
        parse_position++;
      end else if (word[30:27] == OW_READ_DATA) begin
        automatic response_t r;
        if (parse_position + 1 >= host_rx.size()) break;
        r.word0 = word;
        r.data = host_rx[parse_position + 1];
        r.two = 1;
        r.cycle = host_rx_cycle[parse_position];
        if (r.data == {1'b1, 31'(stream_expected)} || r.data == control(OW_STATUS, 26'(status_expected))) begin
          split_errors++;
          note("read data word replaced by a stream or status word");
        end
        responses.push_back(r);
        count_response();
        parse_position += 2;
      end else begin
        automatic response_t r;
        r.word0 = word;
        r.data = '0;
        r.two = 0;
        r.cycle = host_rx_cycle[parse_position];
        responses.push_back(r);
        count_response();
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

  int commands_sent = 0;

  task automatic send_command(input logic [31:0] word, input bit write, input logic [31:0] data);
    commands_sent++;
    answered_by_bridge.push_back(!(word[31:30] == CMD_WRITE || word[31:30] == CMD_READ) || word[29:16] != '0);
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

  // PHASE CHECKS
  // Each phase is judged on the errors it added
  int last_protocol = 0, last_response = 0, last_split = 0, last_priority = 0, last_stream = 0, last_status = 0;
  int last_overlap = 0;

  task automatic check_phase(input string name);
    wait_usb(50);
    check(protocol_errors == last_protocol, $sformatf("%s: pin protocol kept", name));
    check(response_errors == last_response, $sformatf("%s: every command answered with the right response", name));
    check(split_errors == last_split, $sformatf("%s: response words adjacent", name));
    check(priority_errors == last_priority, $sformatf("%s: responses before status words before the stream", name));
    check(stream_errors == last_stream, $sformatf("%s: stream words neither lost, repeated nor reordered", name));
    check(status_errors == last_status, $sformatf("%s: status words neither lost, repeated nor reordered", name));
    check(responses.size() == commands_sent, $sformatf("%s: %0d commands, %0d responses", name, commands_sent,
                                                       responses.size()));
    check(overlap_errors == last_overlap, $sformatf("%s: one command running and at most one held", name));
    last_overlap = overlap_errors;
    last_protocol = protocol_errors;
    last_response = response_errors;
    last_split = split_errors;
    last_priority = priority_errors;
    last_stream = stream_errors;
    last_status = status_errors;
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
    check_phase("random gaps");
    check(stream_expected > 1000 && status_expected > 5,
          $sformatf("random gaps: %0d stream words and %0d status words received", stream_expected, status_expected));

    // TXE# high on every other cycle
    txe_gap = 0;
    rxf_gap = 20;
    stream_percent = 100;
    txe_toggle = 1;
    for (int i = 0; i < 150; i++) random_command();
    txe_toggle = 0;
    check_phase("TXE# toggling every cycle");

    // TXE# high for one to four cycles in the middle of a burst
    for (int i = 0; i < 150; i++) begin
      if (i % 25 == 0) burst_length = $urandom_range(1, 6);
      random_command();
    end
    burst_length = 0;
    check_phase("TXE# held in mid-burst");
    check(holds_in_burst > 100, $sformatf("TXE# held in mid-burst %0d times", holds_in_burst));

    // TXE# high while the last word of a response is offered
    stream_percent = 60;
    txe_gap = 10;
    hold_response_end = 4;
    for (int i = 0; i < 150; i++) random_command();
    hold_response_end = 0;
    check_phase("TXE# held on the last word of a response");
    check(holds_on_response_end > 100, $sformatf("TXE# held on the last word of a response %0d times",
                                                 holds_on_response_end));

    // RXF# high between the command word and the data word of a write
    txe_gap = 20;
    rxf_gap = 0;
    rxf_break = 4;
    for (int i = 0; i < 150; i++) random_command();
    rxf_break = 0;
    check_phase("RXF# rising in mid-command");
    check(rxf_breaks > 40, $sformatf("RXF# raised inside %0d write commands", rxf_breaks));

    // Status words that become ready while TXE# is high, alone and behind a response
    rxf_gap = 20;
    for (int i = 0; i < 12; i++) begin
      automatic int status_before = status_next;
      txe_hold = 1;
      wait_usb($urandom_range(0, 3));
      status_force = 1;
      if (i % 2 == 1) send_command({CMD_READ, 14'd0, R_ID}, 0, 0);
      wait_usb($urandom_range(1, 6));
      status_force = 0;
      wait_usb($urandom_range(5, 40));
      txe_hold = 0;
      for (int guard = 0; guard < 2000 && (status_valid || status_expected < status_next || responses.size() < commands_sent);
           guard++)
        @(posedge usb_clk);
      check(status_next > status_before && status_expected == status_next,
            $sformatf("status words ready under TXE# high: %0d handed over, %0d received", status_next - status_before,
                      status_expected - status_before));
    end
    hold_status = 3;
    for (int i = 0; i < 100; i++) begin
      status_force = i % 3 == 0;
      random_command();
    end
    status_force = 0;
    hold_status = 0;
    check_phase("status words while TXE# is high");
    check(holds_on_status > 20, $sformatf("TXE# held on %0d offered status words", holds_on_status));

    // several commands queued at once: the module takes one at a time
    txe_gap = 30;
    rxf_gap = 0;
    count_before = responses.size();
    for (int i = 0; i < 8; i++) send_command({CMD_READ, 14'd0, R_ID}, 0, 0);
    for (int guard = 0; guard < 20000 && responses.size() < count_before + 8; guard++) @(posedge usb_clk);
    wait_usb(200);
    check(responses.size() == count_before + 8, "eight queued commands answered exactly once each");
    check_phase("eight queued commands");

    // throughput with TXE# low throughout, reported only
    begin
      automatic int words_before;
      txe_gap = 0;
      stream_percent = 100;
      wait_usb(100);
      words_before = host_rx.size();
      wait_usb(1000);
      $display("  TXE# low for 1000 edges: %0d words moved", host_rx.size() - words_before);
    end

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
    check_phase("after the resets");

    // Drain: every word handed to the bridge reaches the host
    stream_percent = 0;
    status_enable = 0;
    txe_gap = 20;
    for (int guard = 0; guard < 5000 && (stream_expected < stream_next || status_expected < status_next); guard++)
      @(posedge usb_clk);
    wait_usb(50);
    check(stream_expected == stream_next && status_expected == status_next && responses.size() == commands_sent,
          $sformatf("drained: %0d of %0d stream words, %0d of %0d status words, %0d responses to %0d commands",
                    stream_expected, stream_next, status_expected, status_next, responses.size(), commands_sent));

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
