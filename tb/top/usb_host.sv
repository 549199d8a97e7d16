// Host side of the 32-bit synchronous FIFO bridge: commands in, module words out, response matching.
`timescale 1ns / 1ps

module usb_host (
  input  logic       clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  output logic       txe_n,
  output logic       rxf_n,
  input  logic       wr_n,
  input  logic       rd_n,
  input  logic       oe_n,
  input  logic       usb_rst,     // module's usb and eng domain resets, marked in the output record
  input  logic       eng_rst
);
  import snn_pkg::*;
  import tb_pkg::*;

  // Chip clock to output, 1.0 ns to 7.0 ns. Each cycle draws its own delay unless
  // +usb_clock_to_out_ns fixes it.
  localparam real CLOCK_TO_OUT_MIN_NS = 1.0;
  localparam real CLOCK_TO_OUT_MAX_NS = 7.0;
  localparam longint START_NS = 1000;     // bridge chip start-up, TXE# and RXF# held high
  localparam int RELEASE_QUIET_CYCLES = 32;
  localparam int USB_RESET_WAIT_CYCLES = 1000;

  logic [31:0] host_word;
  logic [31:0] words[$];
  int          gap_permille;
  int          gap_cycles;
  int          rxf_gap_permille;
  int          rxf_gap_cycles;
  bit          held;
  bit          toggling;
  bit          toggle_phase;
  real         fixed_clock_to_out_ns;
  real         clock_to_out_ns;
  longint      toggled_cycles;
  bit          expect_read_data;
  logic [15:0] read_addr;
  bit          read_check;
  logic [31:0] read_expected;
  bit          usb_rst_seen, usb_rst_released;
  int          usb_reset_hold;   // cycles left with RXF# high before an expected usb reset
  bit          eng_rst_seen, eng_rst_released;

  // The host drives DATA and BE only while the module holds OE# low
  assign usb_data = (oe_n === 1'b0) ? host_word : 32'bz;
  assign usb_be   = (oe_n === 1'b0) ? 4'hF : 4'bz;

  initial begin
    if (!$value$plusargs("txe_gap_permille=%d", gap_permille)) gap_permille = 20;
    if (!$value$plusargs("rxf_gap_permille=%d", rxf_gap_permille)) rxf_gap_permille = 50;
    if (!$value$plusargs("usb_clock_to_out_ns=%f", fixed_clock_to_out_ns)) fixed_clock_to_out_ns = -1.0;
    txe_n = 1'b1;
    rxf_n = 1'b1;
    host_word = 32'h0;
    gap_cycles = 0;
    rxf_gap_cycles = 0;
    held = 1'b0;
    toggling = 1'b0;
    toggle_phase = 1'b0;
    toggled_cycles = 0;
    expect_read_data = 1'b0;
  end

  // RESPONSE MATCHING
  function automatic void take_response(input logic [31:0] word);
    pending_rec_t head;
    logic [3:0]   kind;
    logic [15:0]  addr;
    bit           matched;

    kind = word[30:27];
    addr = word[15:0];
    if (pending.size() == 0) begin
      unmatched_responses++;
      $display("[%0t] host: response %08h with no command outstanding", $time, word);
      return;
    end
    head = pending.pop_front();
    if (resets_usb(head) && !(kind == OW_WRITE_ACK && addr == head.addr) && pending.size() > 0) begin
      reset_acks_lost++;
      $display("[%0t] host: no acknowledge for the usb reset write", $time);
      head = pending.pop_front();
    end
    case (kind)
      OW_READ_DATA:  matched = !head.write && head.addr == addr;
      OW_WRITE_ACK:  matched = head.write && head.addr == addr;
      default:       matched = head.addr == addr;
    endcase
    if (!matched) begin
      unmatched_responses++;
      $display("[%0t] host: response %08h does not match %s %04h", $time, word,
               head.write ? "write" : "read", head.addr);
      return;
    end
    responses_ok++;
    if (head.check) reads_checked++;
    // A command read between this acknowledge and the reset would get no response, so the host
    // offers nothing until the reset asserts
    if (resets_usb(head) && kind == OW_WRITE_ACK) usb_reset_hold = USB_RESET_WAIT_CYCLES;
    if (kind == OW_READ_DATA) begin
      expect_read_data = 1'b1;
      read_addr = addr;
      read_check = head.check;
      read_expected = head.expected;
    end else if (head.check) begin
      mismatch($sformatf("read %04h expected %08h, got %08h", addr, head.expected, word));
    end
    if (kind == OW_REG_ERROR) begin
      response_errors++;
      read_errors[addr] = int'(word[25:22]);
    end
  endfunction

  function automatic void mismatch(input string text);
    read_mismatches++;
    if (first_read_mismatch == "") first_read_mismatch = $sformatf("%s at %0d ns", text, $time);
  endfunction

  function automatic void take_word(input logic [31:0] word);
    out_rec_t rec;
    rec.t_ns = $time;
    rec.word = word;
    out_words.push_back(rec);
    if (out_fd != 0) $fdisplay(out_fd, "%0d %08h", rec.t_ns, word);
    if (expect_read_data) begin
      expect_read_data = 1'b0;
      read_values[read_addr] = word;
      if (read_check && word != read_expected)
        mismatch($sformatf("read %04h expected %08h, data %08h", read_addr, read_expected, word));
    end else if (!word[31] && (word[30:27] == OW_READ_DATA || word[30:27] == OW_WRITE_ACK
                               || word[30:27] == OW_REG_ERROR)) begin
      take_response(word);
    end
  endfunction

  function automatic void mark_reset(input logic rst, input string name, inout bit seen, inout bit released);
    if (rst === 1'b1) begin
      if (released) begin
        if (out_fd != 0) $fdisplay(out_fd, "%0d %s", $time, name);
        $display("[%0t] host: %s", $time, name);
      end
      seen = 1'b1;
      released = 1'b0;
    end else if (rst === 1'b0 && seen) begin
      released = 1'b1;
    end
  endfunction

  // USB RESET RELEASE
  // A command waiting at the release is presented from the first edge after it, so RXF# gaps
  // stay off while the domain is in reset and for RELEASE_QUIET_CYCLES after it
  int  cycles_since_release = RELEASE_QUIET_CYCLES;
  int  releases_seen;
  bit  in_reset;
  bit  release_open;

  function automatic void note_usb_release();
    if (usb_rst === 1'b1) begin
      cycles_since_release = 0;
      usb_reset_hold = 0;
      in_reset = 1'b1;
      release_open = 1'b0;
      return;
    end
    if (in_reset && usb_rst === 1'b0) begin
      in_reset = 1'b0;
      releases_seen++;
      // The power-on release is not a soft reset
      if (releases_seen > 1) begin
        usb_releases.push_back('{$time, rxf_n === 1'b0, -1});
        release_open = 1'b1;
      end
    end
    if (cycles_since_release < RELEASE_QUIET_CYCLES) cycles_since_release++;
    if (release_open && rxf_n === 1'b0 && oe_n === 1'b0 && rd_n === 1'b0) begin
      usb_releases[usb_releases.size() - 1].first_read_cycle = cycles_since_release - 1;
      release_open = 1'b0;
    end
  endfunction

  // BUS CYCLE
  always @(posedge clk) begin
    command_rec_t cmd;
    pending_rec_t entry;

    // Transfers on this edge
    if (wr_n === 1'b0 && txe_n === 1'b0) take_word(usb_data);
    if (rxf_n === 1'b0 && oe_n === 1'b0 && rd_n === 1'b0) void'(words.pop_front());

    // A usb or eng reset after the power-on release ends a stretch of the output record,
    // because both empty the output FIFO
    note_usb_release();
    mark_reset(usb_rst, "usb_reset", usb_rst_seen, usb_rst_released);
    mark_reset(eng_rst, "eng_reset", eng_rst_seen, eng_rst_released);

    // Pins change one chip clock-to-out after the edge
    if (fixed_clock_to_out_ns >= 0.0) clock_to_out_ns = fixed_clock_to_out_ns;
    else clock_to_out_ns = CLOCK_TO_OUT_MIN_NS
                           + (CLOCK_TO_OUT_MAX_NS - CLOCK_TO_OUT_MIN_NS) * real'($urandom_range(60)) / 60.0;
    #(clock_to_out_ns);

    // New commands
    while (commands.size() > 0 && commands[0].t_ns <= $time) begin
      cmd = commands.pop_front();
      words.push_back({cmd.write ? CMD_WRITE : CMD_READ, 14'd0, cmd.addr});
      if (cmd.write) words.push_back(cmd.data);
      entry.t_ns = $time;
      entry.write = cmd.write;
      entry.addr = cmd.addr;
      entry.data = cmd.data;
      entry.check = cmd.check;
      entry.expected = cmd.expected;
      pending.push_back(entry);
    end

    // Backpressure and toggle records, short random gaps, RXF# gaps also inside a command
    while (backpressure.size() > 0 && backpressure[0].t_ns <= $time) held = backpressure.pop_front().hold;
    while (txe_toggles.size() > 0 && txe_toggles[0].t_ns <= $time) toggling = txe_toggles.pop_front().on;
    if (gap_cycles > 0) gap_cycles--;
    else if ($urandom_range(999) < gap_permille) gap_cycles = $urandom_range(8, 1);
    if (rxf_gap_cycles > 0) rxf_gap_cycles--;
    else if ($urandom_range(999) < rxf_gap_permille) rxf_gap_cycles = $urandom_range(4, 1);
    if (cycles_since_release < RELEASE_QUIET_CYCLES) rxf_gap_cycles = 0;
    toggle_phase = toggling && !toggle_phase;
    if (toggling) toggled_cycles++;

    txe_n = held || toggle_phase || gap_cycles > 0 || $time < START_NS;
    if (usb_reset_hold > 0) usb_reset_hold--;
    rxf_n = words.size() == 0 || rxf_gap_cycles > 0 || usb_reset_hold > 0 || $time < START_NS;

    // With RXF# high the bus carries no word, so a read taken then gets a random value
    host_word = (words.size() > 0 && !rxf_n) ? words[0] : $urandom();
  end

endmodule
