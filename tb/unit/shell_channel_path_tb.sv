// Testbench for channel_path: markers, full-time words, drops, input loss and read-side inserts.
`timescale 1ps/1ps
module shell_channel_path_tb;

  import snn_pkg::*;

  logic clk = 0, rst = 1;
  logic [31:0] now_us = 32'hFFFF_DF00;  // crosses the 13-bit and 32-bit wraps during the test
  logic us_tick = 0;
  logic in_valid = 0, in_ready;
  logic [15:0] in_word = '0;
  logic link_up = 1, link_down_pulse = 0, link_up_pulse = 0;
  logic eng_restart_pulse = 0, source_start_pulse = 0;
  logic out_valid, out_ready = 1;
  logic [15:0] out_word;
  logic [31:0] drops, read_time_us;

  // HyperRAM never ready, so the ring must stay unused
  logic [15:0] ring_limit = 16'hFFFF;
  logic [22:0] ring_words, ring_peak;
  logic        ring_peak_clear = 0;
  logic [31:0] spilled;
  logic        spill;
  logic        hr_req_valid, hr_req_write, hr_req_ready = 0;
  logic [15:0] hr_req_burst, hr_wr_data, hr_rd_data = '0;
  logic        hr_wr_read = 0, hr_rd_valid = 0, hr_done = 0, hr_ready = 0;
  logic [5:0]  hr_wr_index = '0;
  int          ring_requests = 0;

  always @(posedge clk) if (hr_req_valid) ring_requests++;

  always #5000 clk = ~clk;

  channel_path dut (.*);

  // TIME BASE
  int prescale = 0;
  // The count runs a cycle ahead, as in the time base, and now_us follows it
  logic [31:0] now_ahead_us = 32'hFFFF_DF00;
  logic tick_ahead = 0;

  always @(posedge clk) begin
    tick_ahead <= 0;
    if (prescale == 99) begin
      prescale     <= 0;
      now_ahead_us <= now_ahead_us + 1;
      tick_ahead   <= 1;
    end else prescale <= prescale + 1;
    now_us  <= now_ahead_us;
    us_tick <= tick_ahead;
  end

  // INPUT AND ITS RECORD
  typedef struct { logic [15:0] word; logic [31:0] t; } stamped_t;
  stamped_t sent [$];
  int in_percent = 0;
  int counter = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      if (rst) errors_in_reset++;
      sent.push_back('{in_word, now_us});
    end
    if (!in_valid || in_ready) begin
      in_valid <= !rst && $urandom_range(99) < in_percent;
      counter = (counter + 1) % (160 * 120);
      in_word  <= {8'(counter / 120), 7'(counter % 120), 1'(counter & 1)};
    end
  end

  // OUTPUT DECODER
  // Decodes the stream as the dispatcher would and checks every event
  // against the time at which it left the input.
  typedef struct { logic [3:0] kind; logic [31:0] t; logic [31:0] t_before; } full_time_t;
  full_time_t groups [$];
  logic [31:0] decoded_time = 0;
  bit          have_time = 0;
  int          group_pos = 0;
  logic [3:0]  group_kind;
  logic [15:0] group_high;
  logic [31:0] time_at_header;
  logic [31:0] marker_times [$];
  int errors = 0, errors_in_reset = 0, events_out = 0, lost_events = 0;
  bit loss_seen = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, what);
  endtask

  always @(posedge clk) if (out_valid && out_ready) begin
    if (rst) errors_in_reset++;
    if (group_pos == 2) begin
      group_high = out_word;
      group_pos = 1;
    end else if (group_pos == 1) begin
      decoded_time = {group_high, out_word};
      have_time = 1;
      group_pos = 0;
      groups.push_back('{group_kind, decoded_time, time_at_header});
      if (group_kind == FT_INPUT_LOSS) loss_seen = 1;
    end else if (out_word[15:12] == CW_FULL) begin
      group_kind = out_word[11:8];
      time_at_header = decoded_time;
      group_pos = 2;
    end else if (out_word[15:13] == CW_MARKER) begin
      if (!have_time) fail("marker before any full-time word");
      decoded_time = decoded_time + 32'(13'(out_word[12:0] - decoded_time[12:0]));
      marker_times.push_back(decoded_time);
    end else begin
      stamped_t want;
      events_out++;
      // skip events dropped before an input-loss word
      while (sent.size() != 0 && sent[0].word != out_word && loss_seen) begin
        void'(sent.pop_front());
        lost_events++;
      end
      loss_seen = 0;
      if (sent.size() == 0) fail($sformatf("unexpected event %h", out_word));
      else begin
        want = sent.pop_front();
        if (want.word != out_word) fail($sformatf("event %h, expected %h", out_word, want.word));
        else if (want.t != decoded_time) fail($sformatf("event %h at %0d, stamped %0d", out_word, want.t, decoded_time));
      end
    end
  end

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input string name, input bit good);
    if (good) begin passed++; $display("ok %s", name); end
    else      begin failed++; $display("not ok %s", name); end
  endtask

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit last_group(input logic [3:0] kind, input logic [31:0] low, input logic [31:0] high);
    if (groups.size() == 0) return 0;
    return groups[$].kind == kind && groups[$].t >= low && groups[$].t <= high;
  endfunction

  initial begin
    logic [31:0] t0, t1;
    int errors_before, drops_before;
    bit gaps_ok;

    // first word after reset
    cycles(20);
    t0 = now_us;
    rst = 0;
    cycles(10);
    check("first word after reset is FT_POST_RESET(t)",
          groups.size() == 1 && last_group(FT_POST_RESET, t0, t0 + 1));

    // idle markers every 4 us
    marker_times.delete();
    cycles(100 * 41);
    gaps_ok = marker_times.size() >= 9;
    for (int i = 1; i < marker_times.size(); i++)
      if (marker_times[i] - marker_times[i-1] != 4) gaps_ok = 0;
    check("idle markers every 4 us", gaps_ok);

    // events stamped at the microsecond they leave the input
    in_percent = 30;
    cycles(100 * 200);
    in_percent = 0;
    cycles(100);
    check("events stamped with their time", errors == 0 && events_out > 4000 && sent.size() == 0);

    // link down and up
    @(negedge clk) link_down_pulse = 1; link_up = 0;
    t0 = now_us;
    @(negedge clk) link_down_pulse = 0;
    cycles(10);
    check("FT_LINK_DOWN(t) on link loss", last_group(FT_LINK_DOWN, t0, t0 + 1));
    marker_times.delete();
    cycles(100 * 20);
    check("markers continue while the link is down", marker_times.size() >= 4);
    @(negedge clk) link_up_pulse = 1; link_up = 1;
    t0 = now_us;
    @(negedge clk) link_up_pulse = 0;
    cycles(10);
    check("FT_LINK_UP(t) on relock", last_group(FT_LINK_UP, t0, t0 + 1));

    // full queue drops, then FT_INPUT_LOSS
    errors_before = errors;
    drops_before = drops;
    out_ready = 0;
    in_percent = 100;
    cycles(6000);
    check("drops counted while the queue is full", drops > drops_before + 1000);
    in_percent = 0;
    cycles(10);
    t0 = now_us;
    out_ready = 1;
    cycles(5000);
    t1 = now_us;
    check("FT_INPUT_LOSS(t) ahead of new words once space returns",
          groups.size() > 0 && groups[$].kind == FT_INPUT_LOSS && groups[$].t >= t0 && groups[$].t <= t1);
    check("every missing event counted as a drop", lost_events + sent.size() == drops - drops_before);
    lost_events = 0;
    sent.delete();
    check("stream consistent after loss", errors == errors_before);

    // eng restart and source start on the read side
    in_percent = 20;
    cycles(1234);
    @(negedge clk) eng_restart_pulse = 1;
    @(negedge clk) eng_restart_pulse = 0;
    cycles(20);
    check("FT_POST_RESET(read_time) after an engine restart",
          groups[$].kind == FT_POST_RESET && groups[$].t == groups[$].t_before);
    @(negedge clk) source_start_pulse = 1;
    @(negedge clk) source_start_pulse = 0;
    cycles(20);
    check("FT_SOURCE_START(read_time) on a source switch",
          groups[$].kind == FT_SOURCE_START && groups[$].t == groups[$].t_before);
    in_percent = 0;
    cycles(100);
    check("no stamping error with inserts", errors == errors_before);

    // eng restart while the crossing refuses words: held words follow the post-reset group
    in_percent = 30;
    out_ready = 0;
    cycles(60);
    @(negedge clk) eng_restart_pulse = 1;
    @(negedge clk) eng_restart_pulse = 0;
    cycles(5);
    out_ready = 1;
    cycles(12);
    check("FT_POST_RESET(read_time) ahead of words held across an engine restart",
          groups[$].kind == FT_POST_RESET && groups[$].t == groups[$].t_before);
    in_percent = 0;
    cycles(100);
    check("held words sent after the post-reset group, none lost", errors == errors_before && sent.size() == 0);

    // marker unwrap over the 32-bit wrap
    in_percent = 40;
    cycles(100 * 8300);
    in_percent = 0;
    cycles(200);
    check("read time follows markers across the 32-bit wrap",
          errors == errors_before && read_time_us < 32'h1000 && read_time_us == decoded_time);

    // reset in mid-traffic with an event offered in the first cycle after it
    in_percent = 50;
    cycles(500);
    @(negedge clk) rst = 1;
    cycles(16);
    sent.delete();
    have_time = 0;
    group_pos = 0;
    groups.delete();
    t0 = now_us;
    @(negedge clk) rst = 0;
    cycles(200);
    in_percent = 0;
    cycles(200);
    check("FT_POST_RESET(t) first after a reset in mid-traffic",
          groups.size() == 1 && groups[0].kind == FT_POST_RESET && groups[0].t >= t0 && groups[0].t <= t0 + 1);
    check("nothing accepted or sent in reset", errors_in_reset == 0);
    check("events after reset stamped", errors == errors_before && sent.size() == 0);
    check("ring unused while the HyperRAM is not ready",
          ring_requests == 0 && spilled == 0 && ring_words == 0 && ring_peak == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("not ok shell_channel_path_tb time-out");
    $finish;
  end

endmodule
