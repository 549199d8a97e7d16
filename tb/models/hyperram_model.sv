// HyperRAM device model with bus rule checks, drifting read timing and load counters.
`timescale 1ns / 1ps

module hyperram_model #(
  parameter string NAME            = "hra",
  parameter real   TCKD_NS         = 3.0,
  parameter real   DRIFT_NS        = 1.0,    // amplitude of the triangle around TCKD_NS
  parameter real   DRIFT_PERIOD_US = 2000.0,
  parameter real   INVALID_NS      = 0.3,    // either side of each read data change, so the eye is 5 ns less twice this
  parameter real   RETRY_US        = 1000.0, // least gap before a sweep is repeated, for a case that closes the eye
  parameter int    HANDED_WORDS    = 64      // words of a ring read that the controller passes on
) (
  input wire       ck_p,
  input wire       ck_n,
  input wire       cs_n,
  input wire       reset_n,
  inout wire       rwds,
  inout wire [7:0] dq
);

  // DEVICE FIGURES
  localparam real TCSM_NS      = 4000.0;
  localparam real TCSHI_NS     = 10.0;
  localparam real TRP_NS       = 200.0;
  localparam real TVCS_NS      = 150000.0;
  localparam real TCKD_MIN_NS  = 1.0;
  localparam real TCKD_MAX_NS  = 5.5;
  localparam real WINDOW_NS    = 100000.0;
  localparam int  WORDS        = 1 << 22;  // 64 Mbit
  localparam int  DATA_EDGE    = 30;       // CK cycle 15, rising edge
  localparam logic [31:0] CR0_ADDRESS = 32'h800;
  localparam logic [15:0] CR0_VALUE   = 16'h8F1F;

  // RESULTS
  bit      failed = 0;
  int      errors = 0;
  string   last_error = "";
  longint  bytes_written = 0;
  longint  bytes_read = 0;
  real     peak_mbps = 0.0;
  int      transactions = 0;
  int      unwritten_reads = 0;             // words read that were never written
  int      unwritten_handed = 0;            // the same, within the words that the controller passes on

  bit          trace = 0;
  initial trace = $test$plusargs("hram_trace");

`ifdef __ICARUS__
  // Icarus has no associative arrays, so the whole device is held with a flag per written word
  logic [15:0] memory [0:WORDS-1];
  bit          stored [0:WORDS-1];
  bit          made_up [0:WORDS-1];
`else
  logic [15:0] memory [int unsigned];
  bit          made_up [int unsigned];        // read before any write, so its value is random
`endif
  logic [15:0] cr0 = CR0_VALUE;
  bit          cr0_written = 0;

  function automatic void error(input string rule, input string text);
    failed = 1;
    errors++;
    last_error = rule;
    if (errors <= 50) $display("HRAM %s ERROR %s at %0.3f us: %s", NAME, rule, $realtime / 1000.0, text);
  endfunction

  function automatic bit holds(input int unsigned word_address);
`ifdef __ICARUS__
    return stored[word_address];
`else
    return memory.exists(word_address);
`endif
  endfunction

  function automatic void store(input int unsigned word_address, input logic [15:0] word);
    memory[word_address] = word;
`ifdef __ICARUS__
    stored[word_address]  = 1'b1;
    made_up[word_address] = 1'b0;
`else
    made_up.delete(word_address);
`endif
  endfunction

  // A testbench asks this for each word that its ring receives
  function automatic bit never_written(input int unsigned word_address);
`ifdef __ICARUS__
    return word_address < WORDS && (!stored[word_address] || made_up[word_address]);
`else
    return !memory.exists(word_address) || made_up.exists(word_address);
`endif
  endfunction

  // READ TIMING
  // tCKD follows a triangle so that the capture point must move between trainings.
  real tckd_step_ns = 0.0;                  // set by a testbench to move tCKD at once

  function automatic real tckd_now();
    real phase, value;
    phase = $realtime / (DRIFT_PERIOD_US * 1000.0);
    phase = phase - $floor(phase);
    if (phase < 0.25)      value = 4.0 * phase;
    else if (phase < 0.75) value = 2.0 - 4.0 * phase;
    else                   value = 4.0 * phase - 4.0;
    value = TCKD_NS + DRIFT_NS * value + tckd_step_ns;
    if (value < TCKD_MIN_NS) value = TCKD_MIN_NS;
    if (value > TCKD_MAX_NS) value = TCKD_MAX_NS;
    return value;
  endfunction

  // EYE
  // A testbench closes the eye with eye_closed, and a case file from power-up with a header line
  // "# eye of <name> closed until <ns> ns". unsettled picks what an unsettled bus carries, so
  // that a four-state run can show x or z at the capture flops.
  localparam int UNSETTLED_RANDOM = 0;
  localparam int UNSETTLED_X      = 1;
  localparam int UNSETTLED_Z      = 2;

  localparam logic [31:0] PATTERN_ADDRESS = 32'(65535 * 64);   // burst 65535, which the ring never uses

  bit  eye_closed = 0;
  int  unsettled = UNSETTLED_RANDOM;
  real closed_until_ns = 0.0;
  real sweep_read_end = -1.0;

  function automatic bit eye_shut();
    return eye_closed || $realtime < closed_until_ns;
  endfunction

  initial begin
    string  path, line, who;
    int     fd;
    longint until_ns;
    if ($value$plusargs("case=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd != 0) begin
        while ($fgets(line, fd) != 0 && line.len() > 0 && line[0] == "#")
          if ($sscanf(line, "# eye of %s closed until %d ns", who, until_ns) == 2 && who == NAME)
            closed_until_ns = real'(until_ns);
        $fclose(fd);
      end
    end
  end

  // BUS LOAD
  real    window_start = 0.0;
  longint window_bytes = 0;

  function automatic void count_load();
    real start;
    start = $floor($realtime / WINDOW_NS) * WINDOW_NS;
    if (start != window_start) begin
      if (real'(window_bytes) / 100.0 > peak_mbps) peak_mbps = real'(window_bytes) / 100.0;
      window_start = start;
      window_bytes = 0;
    end
    window_bytes++;
  endfunction

  // RESET
  real reset_fall = 0.0;
  real wake = 0.0;                          // power-on or last RESET# rise
  bit  reset_low = 0;

  // A two-state simulator starts RESET# at 0 without an event, so time zero is looked at once.
  initial #0 if (reset_n === 1'b0 && !reset_low) reset_low = 1;

  always @(reset_n) begin
    if (reset_n === 1'b0 && !reset_low) begin
      reset_low   = 1;
      reset_fall     = $realtime;
      cr0_written    = 0;
      sweep_read_end = -1.0;
      abort();
    end else if (reset_n === 1'b1 && reset_low) begin
      reset_low = 0;
      if ($realtime - reset_fall < TRP_NS)
        error("TRP", $sformatf("RESET# low for %0.1f ns, at least %0.0f ns needed", $realtime - reset_fall, TRP_NS));
      wake = $realtime;
    end
  end

  // TRANSACTION STATE
  int          edge_index = 0;
  int          transaction_id = 0;
  bit          active = 0;
  bit          cs_was_high = 0;             // no transaction starts from the initial level
  bit          cs_long = 0;
  real         cs_fall = 0.0;
  real         cs_rise = -1.0;
  logic [47:0] ca;
  bit          is_read, is_register, is_linear, is_memory;
  logic [31:0] address;
  logic [15:0] register_value;
  bit          range_reported;

  logic [7:0]  dq_drive = '0;
  logic        rwds_drive = 1'b0;
  bit          drive_dq = 0, drive_rwds = 0;

  assign dq   = drive_dq   ? dq_drive   : 8'bz;
  assign rwds = drive_rwds ? rwds_drive : 1'bz;

  function automatic void abort();
    active     = 0;
    drive_dq   = 0;
    drive_rwds = 0;
    transaction_id++;
  endfunction

  // CHIP SELECT
  always @(cs_n) begin
    if (cs_n === 1'b1) cs_was_high = 1;
    if (cs_n === 1'b0 && !active && cs_was_high) begin
      if (reset_n !== 1'b1)
        error("TVCS", "CS# low while RESET# is low");
      else if ($realtime - wake < TVCS_NS)
        error("TVCS", $sformatf("CS# low %0.3f us after power-on or RESET# rising, %0.0f us needed",
                                ($realtime - wake) / 1000.0, TVCS_NS / 1000.0));
      if (cs_rise >= 0.0 && $realtime - cs_rise < TCSHI_NS)
        error("TCSHI", $sformatf("CS# high for %0.2f ns, at least %0.0f ns needed", $realtime - cs_rise, TCSHI_NS));
      transaction_id++;
      active     = 1;
      cs_long    = 0;
      cs_fall    = $realtime;
      edge_index = 0;
      ca         = '0;
      transactions++;
    end else if (cs_n !== 1'b0 && active) begin
      if (trace) $display("HRAM %s TRACE %0.3f us: CA %h, %0d edges", NAME, $realtime / 1000.0, ca, edge_index);
      check_cs_low();
      if (edge_index > 5 && is_memory && is_read && address >= PATTERN_ADDRESS) sweep_read_end = $realtime;
      abort();
      cs_rise = $realtime;
    end
  end

  function automatic void check_cs_low();
    if (active && !cs_long && $realtime - cs_fall > TCSM_NS) begin
      cs_long = 1;
      error("TCSM", $sformatf("CS# low for %0.3f us, at most %0.0f us allowed", ($realtime - cs_fall) / 1000.0,
                              TCSM_NS / 1000.0));
    end
  endfunction

  // CLOCK EDGES
  always @(posedge ck_p or negedge ck_p) begin
    if (active && reset_n === 1'b1 && (ck_p === 1'b0 || ck_p === 1'b1)) begin
      check_cs_low();
      if (edge_index < 6) command_edge();
      else if (is_register && !is_read) register_edge();
      else if (edge_index >= DATA_EDGE && is_read) read_edge();
      else if (edge_index >= DATA_EDGE) write_edge();
      edge_index++;
    end
  end

  // TRAINING WITH THE EYE CLOSED FROM POWER-UP
  // Only a case that closes the eye is followed. Every repeat of the pattern write must wait
  // RETRY_US after the last sweep read, and no ring burst may come before a sweep read with the
  // eye open.
  int  closed_sweeps = 0, retries = 0, early_ring_bursts = 0;
  real retry_gap_min_us = 0.0;
  real open_read_ns = -1.0, first_ring_ns = -1.0;

  function automatic void follow_training();
    real gap_us;
    if (address >= PATTERN_ADDRESS && !is_read) begin
      if (sweep_read_end >= 0.0) begin
        gap_us = ($realtime - sweep_read_end) / 1000.0;
        if (retries == 0 || gap_us < retry_gap_min_us) retry_gap_min_us = gap_us;
        retries++;
        if (gap_us < RETRY_US)
          error("RETRY", $sformatf("pattern written again %0.3f us after the last sweep read, %0.0f us needed",
                                   gap_us, RETRY_US));
      end
      if (eye_shut()) closed_sweeps++;
    end else if (address >= PATTERN_ADDRESS) begin
      if (!eye_shut() && open_read_ns < 0.0) open_read_ns = $realtime;
    end else begin
      if (first_ring_ns < 0.0) first_ring_ns = $realtime;
      if (open_read_ns < 0.0) begin
        early_ring_bursts++;
        if (early_ring_bursts == 1)
          error("BYPASS", $sformatf("ring %s at %h before a sweep read with the eye open",
                                    is_read ? string'("read") : string'("write"), address));
      end
    end
  endfunction

  // COMMAND AND ADDRESS
  task automatic command_edge();
    ca[47 - 8 * edge_index -: 8] = dq;
    if (edge_index != 5) return;

    is_read        = ca[47];
    is_register    = ca[46];
    is_linear      = ca[45];
    is_memory      = !ca[46];
    address        = {ca[44:16], ca[2:0]};
    range_reported = 0;

    if ($isunknown(ca))
      error("CA", $sformatf("unknown bits in CA %h", ca));
    else if (ca[15:3] != '0)
      error("CA", $sformatf("reserved CA[15:3] = %h in CA %h", ca[15:3], ca));
    else if (is_memory && !is_linear)
      error("CA", $sformatf("wrapped burst on memory, CA %h", ca));
    else if (is_memory && address >= WORDS) begin
      error("CA", $sformatf("word address %h beyond the device, CA %h", address, ca));
      range_reported = 1;
    end

    if (is_memory && !cr0_written)
      error("INIT", $sformatf("memory %s at %h before CR0 was written", is_read ? string'("read") : string'("write"), address));
    if (is_memory && closed_until_ns > 0.0) follow_training();

    // Reads hold RWDS low through the latency, as the device does.
    if (is_read) launch(0, 1'b0, 0);
  endtask

  // REGISTER WRITE
  function automatic void register_edge();
    if (edge_index == 6) register_value[15:8] = dq;
    if (edge_index != 7) return;
    register_value[7:0] = dq;
    if (address != CR0_ADDRESS) begin
      error("REG", $sformatf("write of %h to unknown register %h", register_value, address));
    end else begin
      if (register_value != CR0_VALUE)
        error("CR0", $sformatf("CR0 = %h, the model supports only %h", register_value, CR0_VALUE));
      cr0         = register_value;
      cr0_written = 1;
    end
  endfunction

  // MEMORY WRITE
  function automatic void write_edge();
    int unsigned word_address;
    logic [15:0] word;
    bit high;

    high         = edge_index[0] == 1'b0;
    word_address = address + (edge_index - DATA_EDGE) / 2;
    count_load();
    if (!in_range(word_address)) return;

    if (rwds === 1'b0) begin
      word = holds(word_address) ? memory[word_address] : 16'($urandom);
      if (high) word[15:8] = dq;
      else      word[7:0]  = dq;
      store(word_address, word);
      bytes_written++;
    end else if (rwds !== 1'b1) begin
      error("MASK", $sformatf("RWDS unknown during write data at %h", word_address));
    end
  endfunction

  // READ
  task automatic read_edge();
    int unsigned word_address;
    logic [15:0] word;
    bit high;

    high         = edge_index[0] == 1'b0;
    word_address = address + (edge_index - DATA_EDGE) / 2;
    if (is_memory) begin
      count_load();
      if (!in_range(word_address)) return;
      if (holds(word_address)) begin
        word = memory[word_address];
      end else begin
        word = 16'($urandom);
        store(word_address, word);
        made_up[word_address] = 1'b1;
      end
      if (high && never_written(word_address)) unwritten_read(word_address);
    end else begin
      word = word_address == CR0_ADDRESS ? cr0 : 16'h0000;
    end
    bytes_read += is_memory;
    launch(1, high, high ? word[15:8] : word[7:0]);
  endtask

  // UNWRITTEN READS
  // The controller reads one word past a ring burst and drops it, and drops training reads after
  // their compare, so an unwritten word there is counted only. Within the first HANDED_WORDS
  // words of a ring read it would reach the ring's output, which is an error.
  function automatic void unwritten_read(input int unsigned word_address);
    int unsigned offset;
    offset = word_address - address;
    unwritten_reads++;
    if (address < PATTERN_ADDRESS && offset < HANDED_WORDS) begin
      unwritten_handed++;
      error("UNWRITTEN", $sformatf("word %h read before any write, word %0d of the ring read at %h", word_address,
                                   offset, address));
    end else if (trace || unwritten_reads <= 10) begin
      $display("HRAM %s NOTE %0.3f us: word %h read before any write, word %0d of the %s read at %h, dropped",
               NAME, $realtime / 1000.0, word_address, offset,
               address < PATTERN_ADDRESS ? string'("ring") : string'("training"), address);
    end
  endfunction

  function automatic bit in_range(input int unsigned word_address);
    if (word_address < WORDS) return 1;
    if (!range_reported) error("RANGE", $sformatf("linear burst runs past the device end at %h", word_address));
    range_reported = 1;
    return 0;
  endfunction

  // DATA LAUNCH
  // DQ and RWDS carry unsettled values for INVALID_NS either side of each change, and for the
  // whole bit while the eye is closed.
  task automatic launch(input bit with_data, input logic strobe, input logic [7:0] value);
    int  id;
    real settle, unsettle;
    id       = transaction_id;
    settle   = tckd_now() + INVALID_NS;
    unsettle = settle > 2.0 * INVALID_NS ? settle - 2.0 * INVALID_NS : 0.0;
    fork
      begin
        #(unsettle);
        if (id == transaction_id) unsettle_bus(with_data);
        #(settle - unsettle);
        if (id == transaction_id && !eye_shut()) begin
          drive_rwds = 1;
          rwds_drive = strobe;
          if (with_data) begin
            drive_dq = 1;
            dq_drive = value;
          end
        end
      end
    join_none
  endtask

  function automatic void unsettle_bus(input bit with_data);
    case (unsettled)
      UNSETTLED_X: begin
        drive_rwds = 1;
        rwds_drive = 1'bx;
        if (with_data) begin
          drive_dq = 1;
          dq_drive = 8'bx;
        end
      end
      UNSETTLED_Z: begin
        drive_rwds = 0;
        if (with_data) drive_dq = 0;
      end
      default: begin
        drive_rwds = 1;
        rwds_drive = 1'($urandom);
        if (with_data) begin
          drive_dq = 1;
          dq_drive = 8'($urandom);
        end
      end
    endcase
  endfunction

  // REPORT
  function automatic void report();
    bit closed_good;
    check_cs_low();
    if (closed_until_ns > 0.0) begin
      closed_good = closed_sweeps > 0 && retries > 0 && retry_gap_min_us >= RETRY_US && open_read_ns >= 0.0 &&
                    early_ring_bursts == 0;
      if (!closed_good) failed = 1;
      $display("CHECK %s hyperram_%s_closed_eye eye closed until %0.1f us: %0d sweeps began while closed, %0d repeated, the soonest %0.3f us after the last sweep read (%0.0f us needed), first sweep read with the eye open at %0.1f us, first ring burst at %0.1f us, %0d ring bursts before that read",
               closed_good ? "PASS" : "FAIL", NAME, closed_until_ns / 1000.0, closed_sweeps, retries, retry_gap_min_us,
               RETRY_US, open_read_ns / 1000.0, first_ring_ns / 1000.0, early_ring_bursts);
    end
    if (real'(window_bytes) / 100.0 > peak_mbps) peak_mbps = real'(window_bytes) / 100.0;
    $display("CHECK %s hyperram_%s %0d errors, %0d transactions, %0d bytes written, %0d bytes read, peak %0.1f MB/s in 100 us, %0d unwritten words read, %0d of them passed on",
             failed ? "FAIL" : "PASS", NAME, errors, transactions, bytes_written, bytes_read, peak_mbps,
             unwritten_reads, unwritten_handed);
  endfunction

endmodule
