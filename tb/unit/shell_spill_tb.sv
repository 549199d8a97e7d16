// Testbench for the spill path: channel_path, its ring, the HyperRAM controller, PHY and device model.
`timescale 1ns / 1ps
module shell_spill_tb #(
  parameter real TCKD_NS         = 3.0,
  parameter real DRIFT_NS        = 1.0,
  parameter real DRIFT_PERIOD_US = 2000.0
);

  import snn_pkg::*;

  localparam int RING_BURSTS_MAX = 65535;
  localparam int HELD_OUTSIDE_RING = 256;   // staging and prefetch, two bursts each
  localparam int RETRAIN_CYCLES    = 100_000; // check period and wait after a sweep with no passing tap
  localparam real RECENTRE_US      = 40.0;    // local sweep and read hold after a failed check
  localparam real FALLBACK_US      = 145.0;   // the same, with 105 us more for a full sweep after the local one

  // CLOCKS AND TIME
  logic hr_clk = 0, hr_clk90 = 0, hr_rst = 1;
  logic [31:0] now_us = 32'hFFFF_FB00;      // crosses the 13-bit and 32-bit wraps
  logic us_tick = 0;
  int   prescale = 0;

  always #5 hr_clk = ~hr_clk;
  initial begin
    #2.5;
    forever #5 hr_clk90 = ~hr_clk90;
  end

  // The count runs a cycle ahead, as in the time base, and now_us follows it
  logic [31:0] now_ahead_us = 32'hFFFF_FB00;
  logic tick_ahead = 0;

  always @(posedge hr_clk) begin
    tick_ahead <= 0;
    if (prescale == 99) begin
      prescale     <= 0;
      now_ahead_us <= now_ahead_us + 1;
      tick_ahead   <= 1;
    end else prescale <= prescale + 1;
    now_us  <= now_ahead_us;
    us_tick <= tick_ahead;
  end

  // CHANNEL
  logic        in_valid = 0, in_ready;
  logic [15:0] in_word = '0;
  logic        out_valid, out_ready = 0;
  logic [15:0] out_word;
  logic [31:0] drops, read_time_us, spilled;
  logic [15:0] ring_limit = 16'(RING_BURSTS_MAX);
  logic [22:0] ring_words, ring_peak;
  logic        ring_peak_clear = 0;

  logic        ring_req_valid, ring_req_write, ring_req_ready;
  logic [15:0] ring_req_burst;
  logic        req_valid, req_write, req_ready;
  logic [15:0] req_burst;
  logic        wr_read, rd_valid, done, ready;
  logic [5:0]  wr_index;
  logic [15:0] wr_data, rd_data;
  logic [31:0] train_status;

  channel_path dut (
    .clk               (hr_clk),
    .rst               (hr_rst),
    .now_ahead_us      (now_ahead_us),
    .tick_ahead        (tick_ahead),
    .in_valid          (in_valid),
    .in_word           (in_word),
    .in_ready          (in_ready),
    .link_up           (1'b1),
    .link_down_pulse   (1'b0),
    .link_up_pulse     (1'b0),
    .eng_restart_pulse (1'b0),
    .source_start_pulse(1'b0),
    .out_valid         (out_valid),
    .out_word          (out_word),
    .out_ready         (out_ready),
    .drops             (drops),
    .read_time_us      (read_time_us),
    .ring_limit        (ring_limit),
    .ring_words        (ring_words),
    .ring_peak         (ring_peak),
    .ring_peak_clear   (ring_peak_clear),
    .spilled           (spilled),
    .hr_req_valid      (ring_req_valid),
    .hr_req_write      (ring_req_write),
    .hr_req_burst      (ring_req_burst),
    .hr_req_ready      (ring_req_ready),
    .hr_wr_read        (wr_read),
    .hr_wr_index       (wr_index),
    .hr_wr_data        (wr_data),
    .hr_rd_valid       (rd_valid),
    .hr_rd_data        (rd_data),
    .hr_done           (done),
    .hr_ready          (ready)
  );

  // The testbench can put its own request on the controller for one cycle.
  logic        probe_valid = 0;
  assign req_valid      = ring_req_valid || probe_valid;
  assign req_write      = probe_valid ? 1'b0 : ring_req_write;
  assign req_burst      = probe_valid ? 16'd0 : ring_req_burst;
  assign ring_req_ready = req_ready && !probe_valid;

  // CONTROLLER, PHY AND DEVICE
  logic [15:0] dq_out, dq_in;
  logic [1:0]  rwds_out, rwds_in;
  logic        dq_oe, rwds_oe, cs_n_ctrl, ck_en, hr_reset_n, delay_load;
  logic [6:0]  delay_tap;
  wire         ck_p, ck_n, cs_n, reset_n, rwds;
  wire  [7:0]  dq;

  hyperram_ctrl #(.RETRAIN_CYCLES(RETRAIN_CYCLES)) u_ctrl (
    .clk         (hr_clk),
    .rst         (hr_rst),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_burst   (req_burst),
    .req_ready   (req_ready),
    .wr_read     (wr_read),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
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

  hyperram_model #(.NAME("hra"), .TCKD_NS(TCKD_NS), .DRIFT_NS(DRIFT_NS), .DRIFT_PERIOD_US(DRIFT_PERIOD_US)) u_hram (
    .ck_p   (ck_p),
    .ck_n   (ck_n),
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

  int    errors = 0;                        // stream errors
  int    phase_errors = 0;
  string phase = "start-up";

  function automatic void error(input string what);
    errors++;
    report_error(what);
  endfunction

  function automatic void report_error(input string what);
    phase_errors++;
    if (phase_errors <= 10) $display("ERROR %0.3f us, %s: %s", $realtime / 1000.0, phase, what);
  endfunction

  function automatic void begin_phase(input string name);
    phase        = name;
    phase_errors = 0;
  endfunction

  // INPUT
  // Events walk over every {x, y, pol} so that consecutive words differ.
  typedef struct { logic [15:0] word; logic [31:0] t; } stamped_t;
  stamped_t sent [$];
  int       in_percent = 0;
  int       sequence_number = 0;
  bit       offer_next = 0;         // present a word in the next cycle whatever in_percent says
  int       accepted_in_reset = 0;

  function automatic logic [15:0] event_word(input int n);
    int pixel;
    pixel = (n / 2) % (160 * 120);
    return {8'(pixel / 120), 7'(pixel % 120), 1'(n & 1)};
  endfunction

  always @(posedge hr_clk) begin
    if (in_valid && in_ready) begin
      if (hr_rst) accepted_in_reset++;
      else        sent.push_back('{in_word, now_us});
    end
    if (!in_valid || in_ready) begin
      in_valid <= offer_next || (!hr_rst && $urandom_range(99) < in_percent);
      sequence_number++;
      in_word    <= event_word(sequence_number);
      offer_next <= 0;
    end
  end

  // OUTPUT DECODER
  // Words are decoded as the dispatcher would and each event is checked
  // against its place and time at the input.
  typedef struct { logic [3:0] kind; logic [31:0] t; } full_time_t;
  int          out_percent = 0;
  full_time_t  groups [$];
  logic [31:0] decoded_time = 0;
  bit          have_time = 0;
  int          group_pos = 0;
  logic [3:0]  group_kind;
  logic [15:0] group_high;
  bit          loss_seen = 0;
  bit          expect_post_reset = 1;
  int          lost_events = 0;
  int          events_out = 0, words_out = 0;
  int          sent_in_reset = 0;
  logic [31:0] loss_time = 0;
  bit          loss_time_bad = 0;

  always @(posedge hr_clk) out_ready <= $urandom_range(99) < out_percent;

  always @(posedge hr_clk) if (out_valid && out_ready) begin
    words_out++;
    if (hr_rst) sent_in_reset++;
    else if (group_pos == 2) begin
      group_high = out_word;
      group_pos  = 1;
    end else if (group_pos == 1) begin
      logic [31:0] t;
      t = {group_high, out_word};
      group_pos = 0;
      if (have_time && $signed(t - decoded_time) < 0 && group_kind != FT_POST_RESET)
        error($sformatf("full-time kind %0d at %h before the decoded time %h", group_kind, t, decoded_time));
      if ($signed(t - now_us) > 0) error($sformatf("full-time kind %0d at %h ahead of module time %h", group_kind, t, now_us));
      if (group_kind == FT_INPUT_LOSS) begin
        loss_seen = 1;
        loss_time = t;
      end
      decoded_time = t;
      have_time    = 1;
      groups.push_back('{group_kind, t});
    end else if (out_word[15:12] == CW_FULL) begin
      group_kind = out_word[11:8];
      group_pos  = 2;
      if (expect_post_reset && out_word[11:8] != FT_POST_RESET)
        error($sformatf("first word after reset is %h, not FT_POST_RESET", out_word));
      expect_post_reset = 0;
    end else begin
      if (expect_post_reset) error($sformatf("first word after reset is %h, not FT_POST_RESET", out_word));
      expect_post_reset = 0;
      if (out_word[15:13] == CW_MARKER) begin
        if (!have_time) error("marker before any full-time word");
        decoded_time = decoded_time + 32'(13'(out_word[12:0] - decoded_time[12:0]));
        if ($signed(decoded_time - now_us) > 0)
          error($sformatf("marker %h decodes to %h, ahead of module time %h", out_word, decoded_time, now_us));
      end else begin
        stamped_t want;
        events_out++;
        // Events dropped ahead of an FT_INPUT_LOSS are skipped. The loss
        // word is written when space returns, so it is no older than any of them.
        while (loss_seen && sent.size() != 0 && sent[0].word != out_word) begin
          want = sent.pop_front();
          lost_events++;
          if ($signed(loss_time - want.t) < 0) begin
            loss_time_bad = 1;
            error($sformatf("FT_INPUT_LOSS at %h, before the dropped event %h accepted at %h", loss_time, want.word, want.t));
          end
        end
        loss_seen = 0;
        if (sent.size() == 0) begin
          error($sformatf("event %h not sent, or sent twice", out_word));
        end else if (sent[0].word != out_word) begin
          error($sformatf("event %h where %h was next (lost, duplicated or reordered)", out_word, sent[0].word));
          // resynchronise on the word if it is found a little further on
          for (int k = 1; k < sent.size() && k < 4096; k++)
            if (sent[k].word == out_word) begin
              sent = sent[k + 1:$];
              break;
            end
        end else begin
          want = sent.pop_front();
          if (want.t != decoded_time)
            error($sformatf("event %h decoded at %h, accepted at %h", out_word, decoded_time, want.t));
        end
      end
    end
  end

  // CONTROLLER REQUESTS
  // Every taken burst is followed to its done pulse. A read must return what
  // the last write of that burst carried, and no burst is written twice
  // without a read between or read without a write.
  typedef logic [15:0] burst_t [64];
  burst_t      ring_image [int];
  burst_t      fetched;
  logic [63:0] fetched_mask;
  bit          busy = 0, busy_write = 0;
  int          busy_burst = 0;
  int          read_count = 0;
  bit          fetch_pending = 0;
  logic [5:0]  fetch_index;
  int          requests_taken = 0, dones = 0, write_bursts = 0, read_bursts = 0;
  int          ledger_errors = 0;
  int          probe_taken = 0;
  int          abandoned = 0;           // cut short by a reset, so no done
  int          count_errors = 0;        // ring_words against the bursts held
  int          unwritten_to_ring = 0;
  int          returned;

  function automatic void ledger_error(input string what);
    ledger_errors++;
    report_error(what);
  endfunction

  always @(posedge hr_clk) begin
    if (hr_rst) begin
      ring_image.delete();
      if (busy) abandoned++;
      busy          = 0;
      fetch_pending = 0;
    end else begin
      // Words that a read in flight has already returned pass on through the prefetch buffer
      // before the burst's done pulse, so they no longer count as held in the HyperRAM.
      returned = (busy && !busy_write) ? read_count : 0;
      if (ring_words < 23'(64 * ring_image.size() - returned) || ring_words > 23'(64 * ring_image.size() + 320))
      begin
        count_errors++;
        report_error($sformatf("ring_words %0d with %0d bursts held in the HyperRAM%s", ring_words, ring_image.size(),
                               !busy ? "" : busy_write ? string'(", a write in flight") : string'(", a read in flight")));
      end
      if (fetch_pending) begin
        fetched[fetch_index] = wr_data;
        fetched_mask[fetch_index] = 1'b1;
      end
      fetch_pending = wr_read;
      fetch_index   = wr_index;

      // Every word of a ring read goes on through the prefetch buffer to the ring's output
      if (rd_valid && busy && !busy_write && u_hram.never_written(32'(busy_burst) * 64 + 32'(read_count))) begin
        unwritten_to_ring++;
        ledger_error($sformatf("burst %0d word %0d handed to the ring was never written", busy_burst, read_count));
      end

      if (rd_valid) begin
        if (!busy || busy_write) ledger_error("rd_valid outside a read burst");
        else if (read_count >= 64) ledger_error($sformatf("more than 64 words read from burst %0d", busy_burst));
        else begin
          if (ring_image.exists(busy_burst) && ring_image[busy_burst][read_count] !== rd_data)
            ledger_error($sformatf("burst %0d word %0d read %h, written %h", busy_burst, read_count, rd_data,
                                   ring_image[busy_burst][read_count]));
          read_count++;
        end
      end

      if (done) begin
        dones++;
        if (!busy) ledger_error("done without a request");
        else if (busy_write) begin
          if (fetched_mask != '1) ledger_error($sformatf("write of burst %0d fetched words %h", busy_burst, fetched_mask));
          ring_image[busy_burst] = fetched;
        end else begin
          if (read_count != 64) ledger_error($sformatf("read of burst %0d returned %0d words", busy_burst, read_count));
          ring_image.delete(busy_burst);
        end
        busy = 0;
      end

      if (req_valid && req_ready) begin
        requests_taken++;
        if (probe_valid) probe_taken++;
        if (!ready) ledger_error("request taken before ready");
        if (busy) ledger_error("request taken while a burst runs");
        if (req_burst >= ring_limit) ledger_error($sformatf("burst %0d beyond the ring limit %0d", req_burst, ring_limit));
        if (req_write && ring_image.exists(req_burst))
          ledger_error($sformatf("burst %0d written again before it was read", req_burst));
        if (!req_write && !ring_image.exists(req_burst))
          ledger_error($sformatf("burst %0d read before it was written", req_burst));
        busy         = 1;
        busy_write   = req_write;
        busy_burst   = req_burst;
        read_count   = 0;
        fetched_mask = '0;
        if (req_write) write_bursts++;
        else           read_bursts++;
      end

      if (wr_read && !(busy && busy_write)) ledger_error("wr_read outside a write burst");
    end
  end

  // RING STATUS
  logic [22:0] words_before = 0, peak_before = 0, peak_tracked = 0, words_max = 0;
  logic [31:0] spilled_before = 0, drops_before_cycle = 0;
  logic        clear_before = 0;
  int          status_errors = 0;
  int          early_drops = 0;

  function automatic void status_error(input string what);
    status_errors++;
    report_error(what);
  endfunction

  always @(posedge hr_clk) begin
    if (hr_rst) begin
      peak_tracked = 0;
    end else begin
      if (ring_peak < words_before) status_error($sformatf("ring_peak %0d below ring_words %0d", ring_peak, words_before));
      if (ring_peak < peak_before && !ring_peak_clear && !clear_before)
        status_error($sformatf("ring_peak fell from %0d to %0d without a clear", peak_before, ring_peak));
      if (ring_words > 23'(64 * ring_limit + HELD_OUTSIDE_RING))
        status_error($sformatf("ring_words %0d above %0d bursts and the staging and prefetch buffers", ring_words, ring_limit));
      if (spilled < spilled_before) status_error($sformatf("spilled fell from %0d to %0d", spilled_before, spilled));
      if (ring_peak_clear) peak_tracked = ring_words;
      else if (ring_words > peak_tracked) peak_tracked = ring_words;
      if (ring_words > words_max) words_max = ring_words;
      if (drops != drops_before_cycle && ready && words_before < 23'(64 * ring_limit)) begin
        early_drops++;
        status_error($sformatf("%0d words dropped while the ring holds only %0d words", drops - drops_before_cycle,
                               words_before));
      end
    end
    clear_before       = ring_peak_clear;
    words_before       = ring_words;
    peak_before        = ring_peak;
    spilled_before     = spilled;
    drops_before_cycle = drops;
  end

  // TRAINING LOG
  logic [15:0] trainings_before = 0;

  always @(posedge hr_clk) begin
    if (train_status[31:16] != trainings_before)
      $display("TRAIN %0.3f us: train_status %h, tap %0d, window %0d taps, tCKD %0.2f ns", $realtime / 1000.0,
               train_status, train_status[6:0], train_status[15:8], u_hram.tckd_now());
    trainings_before = train_status[31:16];
  end

  // FAILED CHECKS
  // A check slice that goes straight to a sweep (state 7 to 4) is a failed check.
  // A read waits from the first cycle it is shown and refused until a read is taken,
  // through any cycles in which the ring shows a write instead.
  logic [3:0]  state_before = 0;
  int          failed_checks = 0, sweeps_ended = 0;
  int          trained_in_sweep = 0, writes_in_sweep = 0;
  bit          in_sweep = 0, read_waiting = 0;
  real         sweep_from = 0.0, sweep_us = 0.0;
  real         read_wait_from = 0.0, read_wait_us = 0.0, read_wait_max_us = 0.0;
  real         wait_from_us = 0.0, wait_to_us = 0.0;    // longest wait, from the failed check
  logic [31:0] status_at_failure = 0;
  int          full_sweeps = 0;           // a local sweep with no window, then the full sweep (state 5 to 4)
  real         full_sweep_from = 0.0;

  always @(posedge hr_clk) begin
    if (hr_rst) begin
      in_sweep     = 0;
      read_waiting = 0;
    end else begin
      if (state_before == 4'd5 && train_status[27:24] == 4'd4) begin
        full_sweeps++;
        full_sweep_from = $realtime;
      end
      if (in_sweep && train_status[27:24] == 4'd6) begin
        in_sweep = 0;
        sweeps_ended++;
        sweep_us = ($realtime - sweep_from) / 1000.0;
      end
      if (in_sweep) begin
        if (train_status[7]) trained_in_sweep++;
        if (req_valid && req_ready && req_write) writes_in_sweep++;
      end
      if (state_before == 4'd7 && train_status[27:24] == 4'd4) begin
        failed_checks++;
        in_sweep          = 1;
        sweep_from        = $realtime;
        status_at_failure = train_status;
      end

      if (req_valid && !req_write && !probe_valid && req_ready) begin
        read_wait_us = read_waiting ? ($realtime - read_wait_from) / 1000.0 : 0.0;
        if (read_wait_us > read_wait_max_us) begin
          read_wait_max_us = read_wait_us;
          wait_from_us     = (read_wait_from - sweep_from) / 1000.0;
          wait_to_us       = ($realtime - sweep_from) / 1000.0;
        end
        read_waiting = 0;
      end else if (req_valid && !req_write && !probe_valid && !read_waiting) begin
        read_waiting   = 1;
        read_wait_from = $realtime;
      end
    end
    state_before = train_status[27:24];
  end

  // CAPTURE STATUS
  // State 8 follows a sweep with no passing tap. Each stay in it is timed in cycles, with the
  // device transactions begun meanwhile and the state after it. Once a state has settled, the
  // failed-check field must equal the failed checks seen since the last hr reset, and the
  // no-pass field the stays in state 8.
  localparam logic [3:0] ST_RUN = 4'd6, ST_CHECK = 4'd7, ST_RETRY_WAIT = 4'd8;

  int          wait_cycles[$];
  logic [3:0]  state_after_wait[$];
  int          wait_transactions[$];
  int          wait_entries = 0, wait_count = 0, transactions_at_entry = 0;
  int          check_slices = 0, failed_since_reset = 0;
  int          settled = 0;
  int          field_errors = 0;
  string       first_field_error = "";
  int          reads_untrained = 0, writes_in_wait = 0;
  bit          watch_ready = 0;
  int          ready_while_watched = 0;
  logic [3:0]  status_state_before = 0;

  always @(posedge hr_clk) begin
    logic [3:0] state;
    state = train_status[27:24];
    if (hr_rst) begin
      failed_since_reset = 0;
      wait_entries       = 0;
      settled            = 0;
    end else begin
      if (state == ST_RETRY_WAIT && status_state_before != ST_RETRY_WAIT) begin
        wait_entries++;
        wait_count            = 0;
        transactions_at_entry = u_hram.transactions;
      end
      if (state == ST_RETRY_WAIT) wait_count++;
      if (state != ST_RETRY_WAIT && status_state_before == ST_RETRY_WAIT) begin
        wait_cycles.push_back(wait_count);
        state_after_wait.push_back(state);
        wait_transactions.push_back(u_hram.transactions - transactions_at_entry);
        $display("TRAIN %0.3f us: %0d cycles in state 8, then state %0d, %0d device transactions meanwhile",
                 $realtime / 1000.0, wait_count, state, u_hram.transactions - transactions_at_entry);
      end
      if (state == ST_CHECK && status_state_before != ST_CHECK) check_slices++;
      if (status_state_before == ST_CHECK && state == 4'd4) failed_since_reset++;

      settled = state == status_state_before ? settled + 1 : 0;
      if (settled >= 4 && (state == ST_RUN || state == ST_RETRY_WAIT) &&
          (32'(train_status[23:16]) != (failed_since_reset > 255 ? 255 : failed_since_reset) ||
           32'(train_status[31:28]) != (wait_entries > 15 ? 15 : wait_entries))) begin
        field_errors++;
        if (first_field_error == "")
          first_field_error = $sformatf("train_status %h at %0.3f us after %0d failed checks and %0d stays in state 8",
                                        train_status, $realtime / 1000.0, failed_since_reset, wait_entries);
      end

      if (req_valid && !req_write && !probe_valid && req_ready &&
          (!train_status[7] || state inside {4'd3, 4'd4, 4'd5, ST_RETRY_WAIT}))
        reads_untrained++;
      if (req_valid && req_write && req_ready && state == ST_RETRY_WAIT) writes_in_wait++;
      if (watch_ready && ready !== 1'b0) ready_while_watched++;
    end
    status_state_before = state;
  end

  // SEQUENCE TASKS
  task automatic cycles(input int n);
    repeat (n) @(negedge hr_clk);
  endtask

  task automatic microseconds(input int n);
    repeat (n) cycles(100);
  endtask

  real ready_at = 0.0;

  task automatic wait_ready(input string name, input int limit_us, input int no_pass_sweeps = 0);
    int waited = 0;
    while (!ready && waited < limit_us * 100) begin
      cycles(1);
      waited++;
    end
    ready_at = $realtime;
    check(name, ready === 1'b1 && train_status[7] && 32'(train_status[31:28]) == no_pass_sweeps,
          $sformatf("ready after %0d us, train_status %h", waited / 100, train_status));
  endtask

  // Waits until the input is off and every word has left, with the ring empty.
  task automatic wait_drained(input string name, input int limit_us);
    int waited = 0, quiet = 0;
    in_percent = 0;
    out_percent = 100;
    while (quiet < 200 && waited < limit_us * 100) begin
      cycles(1);
      waited++;
      if (sent.size() == 0 && ring_words == 0 && !in_valid) quiet++;
      else quiet = 0;
    end
    check(name, quiet >= 200, $sformatf("%0d events still queued, ring_words %0d after %0d us",
                                        sent.size(), ring_words, waited / 100));
  endtask

  task automatic wait_check_slice(input int limit_cycles);
    int slices_start = check_slices;
    int waited = 0;
    while (check_slices == slices_start && waited < limit_cycles) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic wait_state(input logic [3:0] state, input int limit_us);
    int waited = 0;
    while (train_status[27:24] != state && waited < limit_us * 100) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic wait_stays_ended(input int stays, input int limit_us);
    int waited = 0;
    while (wait_cycles.size() < stays && waited < limit_us * 100) begin
      cycles(1);
      waited++;
    end
  endtask

  // One stay in state 8: exactly RETRAIN_CYCLES cycles, then the pattern write of the retry
  function automatic string stay_text(input int stay);
    if (stay >= wait_cycles.size()) return $sformatf("stay %0d in state 8 not ended", stay + 1);
    return $sformatf("%0d cycles in state 8 (%0d wanted), then state %0d, %0d device transactions meanwhile",
                     wait_cycles[stay], RETRAIN_CYCLES, state_after_wait[stay], wait_transactions[stay]);
  endfunction

  function automatic bit stay_good(input int stay);
    return stay < wait_cycles.size() && wait_cycles[stay] == RETRAIN_CYCLES && state_after_wait[stay] == 4'd3;
  endfunction

  task automatic wait_bus_burst(input int limit_us);
    int waited = 0;
    while (!(busy && u_hram.active && u_hram.is_memory && u_hram.edge_index >= 40 && u_hram.edge_index < 120) &&
           waited < limit_us * 1000) begin
      #1;
      waited++;
    end
  endtask

  task automatic reset_hr(input int reset_cycles, input bit probe);
    @(negedge hr_clk) hr_rst = 1;
    cycles(reset_cycles - 1);
    offer_next <= probe;
    @(posedge hr_clk) probe_valid <= probe;
    @(negedge hr_clk) hr_rst = 0;
    sent.delete();
    group_pos         = 0;
    have_time         = 0;
    loss_seen         = 0;
    expect_post_reset = 1;
    @(posedge hr_clk);
    if (probe) check("first cycle after reset: controller request refused", !req_ready,
                     $sformatf("req_ready %b", req_ready));
    probe_valid <= 0;
  endtask

  // SEQUENCE
  initial begin
    int errors_start, ledger_start, status_start, drops_start, lost_start, spilled_start, words_start;
    int writes_start, reads_start, groups_start, slices_start;
    logic [31:0] reset_release;
    bit loss_found;

    // start-up with the eye closed
    // The first two sweeps find no passing tap. The eye opens during the second wait, so the
    // third sweep trains the capture.
    u_hram.eye_closed = 1;
    watch_ready       = 1;
    cycles(100);
    reset_release = now_us;
    hr_rst = 0;
    in_percent  = 20;
    out_percent = 100;
    begin_phase("closed eye at start-up");
    wait_state(ST_RETRY_WAIT, 400);
    cycles(4);
    check("sweep with no passing tap at start-up: state 8, trained low, one no-pass sweep, no failed check",
          train_status[27:24] == ST_RETRY_WAIT && !train_status[7] && train_status[31:28] == 4'd1 &&
          train_status[23:16] == 8'd0 && ready === 1'b0,
          $sformatf("train_status %h, ready %b at %0.3f us", train_status, ready, $realtime / 1000.0));

    // The bypass queue fills while the host holds the output
    errors_start = errors;
    lost_start   = lost_events;
    groups_start = groups.size();
    in_percent  = 40;
    out_percent = 0;
    microseconds(200);
    check("full bypass queue drops and counts before training", drops > 0 && spilled == 0,
          $sformatf("drops %0d, spilled %0d", drops, spilled));
    in_percent  = 20;
    out_percent = 100;
    microseconds(100);
    wait_drained("bypass queue drains after the loss", 500);
    loss_found = 0;
    for (int i = groups_start; i < groups.size(); i++) if (groups[i].kind == FT_INPUT_LOSS) loss_found = 1;
    check("bypass drops counted and marked by FT_INPUT_LOSS", loss_found && !loss_time_bad &&
          errors == errors_start && lost_events - lost_start <= drops && drops <= lost_events - lost_start + 200,
          $sformatf("loss group %0s, %0d stream errors, %0d events missing, drops %0d",
                    loss_found ? "seen" : "missing", errors - errors_start, lost_events - lost_start, drops));
    in_percent = 20;

    wait_stays_ended(1, 1200);
    check("first retry: pattern write exactly RETRAIN_CYCLES after the sweep, no bus access meanwhile",
          stay_good(0) && wait_transactions[0] == 0, stay_text(0));
    wait_state(ST_RETRY_WAIT, 200);
    cycles(4);
    check("second sweep with no passing tap: state 8, two no-pass sweeps, ready low",
          train_status[27:24] == ST_RETRY_WAIT && !train_status[7] && train_status[31:28] == 4'd2 &&
          train_status[23:16] == 8'd0 && ready === 1'b0,
          $sformatf("train_status %h, ready %b at %0.3f us", train_status, ready, $realtime / 1000.0));
    microseconds(100);
    u_hram.eye_closed = 0;
    watch_ready       = 0;
    check("ready low while the eye was closed, no ring request", ready_while_watched == 0 && requests_taken == 0 &&
          spilled == 0, $sformatf("ready high for %0d cycles, %0d requests, spilled %0d", ready_while_watched,
                                  requests_taken, spilled));
    wait_stays_ended(2, 1200);
    check("second retry: pattern write exactly RETRAIN_CYCLES after the sweep, no bus access meanwhile",
          stay_good(1) && wait_transactions[1] == 0, stay_text(1));
    wait_ready("controller ready after the eye opens and the retry passes", 200, 2);
    check("trained in state 6, no-pass count kept, no failed check counted", train_status[27:24] == ST_RUN &&
          train_status[15:8] != 0 && train_status[23:16] == 8'd0 && wait_cycles.size() == 2,
          $sformatf("train_status %h, %0d stays in state 8", train_status, wait_cycles.size()));
    check("FT_POST_RESET(t) first after start-up", groups.size() >= 1 && groups[0].kind == FT_POST_RESET &&
          groups[0].t - reset_release <= 2, groups.size() ? $sformatf("kind %0d at %h, released at %h",
          groups[0].kind, groups[0].t, reset_release) : "no full-time group");
    drops_start = drops;

    // spill and drain
    begin_phase("spill");
    errors_start  = errors;
    ledger_start  = ledger_errors;
    status_start  = status_errors;
    spilled_start = spilled;
    words_start   = words_out;
    writes_start  = write_bursts;
    reads_start   = read_bursts;
    in_percent    = 40;
    out_percent   = 0;
    microseconds(90);
    out_percent = 25;
    microseconds(150);
    @(negedge hr_clk) ring_peak_clear = 1;
    @(negedge hr_clk) ring_peak_clear = 0;
    microseconds(150);
    check("backlog spills to the ring", spilled > spilled_start && write_bursts > writes_start && ring_words > 1000,
          $sformatf("spilled %0d, ring_words %0d, write bursts %0d", spilled, ring_words, write_bursts));
    wait_drained("backlog drains", 1000);
    check("every word leaves in arrival order, none lost or repeated", errors == errors_start && drops == drops_start,
          $sformatf("%0d stream errors, drops %0d", errors - errors_start, drops - drops_start));
    check("ring bursts read back as written", ledger_errors == ledger_start &&
          read_bursts - reads_start == write_bursts - writes_start,
          $sformatf("%0d write and %0d read bursts, %0d errors", write_bursts - writes_start, read_bursts - reads_start,
                    ledger_errors - ledger_start));
    check("one done per taken request", dones + abandoned == requests_taken,
          $sformatf("%0d done, %0d abandoned, %0d taken", dones, abandoned, requests_taken));
    check("spilled counts the staged words",
          spilled - spilled_start >= 64 * (write_bursts - writes_start) && spilled - spilled_start <= words_out - words_start,
          $sformatf("spilled %0d, %0d words in written bursts, %0d words out", spilled - spilled_start,
                    64 * (write_bursts - writes_start), words_out - words_start));
    check("ring_words back to 0 and status consistent", ring_words == 0 && status_errors == status_start,
          $sformatf("ring_words %0d, %0d status errors", ring_words, status_errors - status_start));
    check("ring_peak holds the peak since the clear", ring_peak == peak_tracked && ring_peak > 1000,
          $sformatf("ring_peak %0d, tracked %0d, largest ring_words %0d", ring_peak, peak_tracked, words_max));
    @(negedge hr_clk) ring_peak_clear = 1;
    @(negedge hr_clk) ring_peak_clear = 0;
    cycles(4);
    check("ring_peak clears to the present fill", ring_peak == 0, $sformatf("ring_peak %0d", ring_peak));

    // full ring
    begin_phase("full ring");
    errors_start = errors;
    ledger_start = ledger_errors;
    status_start = status_errors;
    drops_start  = drops;
    lost_start   = lost_events;
    groups_start = groups.size();
    ring_limit   = 16'd2;
    cycles(10);
    in_percent  = 40;
    out_percent = 0;
    microseconds(160);
    check("full ring drops and counts", drops > drops_start && ring_words <= 23'(2 * 64 + HELD_OUTSIDE_RING),
          $sformatf("drops %0d, ring_words %0d", drops - drops_start, ring_words));
    // Input eases off so that the ring can drain and the loss resolves.
    in_percent  = 20;
    out_percent = 100;
    microseconds(120);
    wait_drained("ring drains after the loss", 1000);
    loss_found = 0;
    for (int i = groups_start; i < groups.size(); i++) if (groups[i].kind == FT_INPUT_LOSS) loss_found = 1;
    check("FT_INPUT_LOSS ahead of the next word, no older than the dropped words",
          loss_found && !loss_time_bad && errors == errors_start,
          $sformatf("loss group %0s, %0d stream errors", loss_found ? "seen" : "missing", errors - errors_start));
    check("dropped words counted", lost_events - lost_start <= drops - drops_start &&
          drops - drops_start <= lost_events - lost_start + 200,
          $sformatf("%0d events missing, drops %0d", lost_events - lost_start, drops - drops_start));
    check("ring stays within 2 bursts", ledger_errors == ledger_start && status_errors == status_start,
          $sformatf("%0d request errors, %0d status errors", ledger_errors - ledger_start, status_errors - status_start));
    ring_limit = 16'(RING_BURSTS_MAX);

    // training repeats during traffic
    begin_phase("retraining");
    in_percent  = 30;
    out_percent = 60;
    slices_start = check_slices;
    while ($realtime - ready_at < 1_050_000.0) cycles(100);
    check("capture checked within 1.05 ms of ready", check_slices > slices_start && train_status[7] &&
          train_status[31:28] == 4'd2 && field_errors == 0,
          $sformatf("%0d check slices, train_status %h, %0d failed checks, %0d field errors", check_slices - slices_start,
                    train_status, failed_since_reset, field_errors));

    // hr reset in the middle of a burst, then an access in its first cycle
    begin_phase("hr reset");
    in_percent  = 40;
    out_percent = 0;
    microseconds(90);
    out_percent = 25;
    microseconds(20);
    wait_bus_burst(200);
    check("reset lands in a ring burst on the bus", busy && u_hram.active && u_hram.is_memory,
          $sformatf("edge %0d, CA %h", u_hram.edge_index, u_hram.ca));
    reset_release = now_us;
    reset_hr(20, 1);
    errors_start = errors;
    ledger_start = ledger_errors;
    status_start = status_errors;
    wait_ready("controller ready again after the reset", 400);
    check("FT_POST_RESET(t) first after the reset", groups.size() > 0 && groups[$].kind == FT_POST_RESET &&
          groups[$].t - reset_release <= 2, $sformatf("last group kind %0d at %h, released near %h",
          groups[$].kind, groups[$].t, reset_release));
    check("no request taken in the first cycle after reset", probe_taken == 0, $sformatf("%0d taken", probe_taken));
    begin_phase("spill after reset");
    writes_start = write_bursts;
    in_percent  = 40;
    out_percent = 0;
    microseconds(90);
    out_percent = 25;
    microseconds(100);
    wait_drained("backlog after the reset drains", 1000);
    check("stream after the reset in order and complete", errors == errors_start && write_bursts > writes_start,
          $sformatf("%0d stream errors, %0d write bursts", errors - errors_start, write_bursts - writes_start));
    check("nothing accepted or sent in reset", accepted_in_reset == 0 && sent_in_reset == 0,
          $sformatf("%0d accepted, %0d sent", accepted_in_reset, sent_in_reset));
    check("ring bursts read back as written after the reset", ledger_errors == ledger_start &&
          dones + abandoned == requests_taken && status_errors == status_start,
          $sformatf("%0d request errors, %0d status errors, %0d done, %0d abandoned, %0d taken", ledger_errors - ledger_start,
                    status_errors - status_start, dones, abandoned, requests_taken));

    // Periodic check fails during a backlog. It runs as a step of its own, so that a miss of its
    // read-stop bound does not hide the other checks.
    if ($test$plusargs("failed_check")) failed_check();
    if ($test$plusargs("failed_local_sweep")) failed_local_sweep();

    failed_capture();
    finish();
  end

  // CAPTURE FAILED DURING A BACKLOG
  // The eye closes as a check slice starts while the output is read from the ring, so the check
  // and its sweep fail. The eye opens again during the wait in state 8.
  task automatic failed_capture();
    int errors_start, ledger_start, status_start, drops_start, writes_start, reads_start;
    int failed_start, stays_start, reads_untrained_start, writes_wait_start, reads_at_backlog, reads_after;
    int waited;
    logic [31:0] status_start_word;
    real slice_at;

    begin_phase("capture failed");
    in_percent   = 30;
    out_percent  = 60;
    wait_check_slice(120_000);
    slice_at = $realtime;
    while ($realtime - slice_at < 700_000.0) cycles(100);

    errors_start          = errors;
    ledger_start          = ledger_errors;
    status_start          = status_errors;
    drops_start           = drops;
    writes_start          = write_bursts;
    reads_start           = read_bursts;
    failed_start          = failed_since_reset;
    stays_start           = wait_cycles.size();
    reads_untrained_start = reads_untrained;
    writes_wait_start     = writes_in_wait;
    status_start_word     = train_status;
    in_percent  = 41;
    out_percent = 0;
    microseconds(100);
    out_percent = 25;
    reads_at_backlog = read_bursts;
    wait_check_slice(40_000);
    u_hram.eye_closed = 1;
    check("check slice starts while the output is read from the ring", train_status[27:24] == ST_CHECK &&
          ring_words > 1000 && read_bursts - reads_at_backlog >= 4,
          $sformatf("train_status %h, ring_words %0d, %0d read bursts since the output resumed, at %0.3f us",
                    train_status, ring_words, read_bursts - reads_at_backlog, $realtime / 1000.0));

    wait_state(ST_RETRY_WAIT, 600);
    cycles(4);
    check("failed check with the eye closed ends in state 8: trained low, failed checks and no-pass sweeps up by one",
          train_status[27:24] == ST_RETRY_WAIT && !train_status[7] && failed_since_reset == failed_start + 1 &&
          train_status[23:16] == status_start_word[23:16] + 8'd1 &&
          train_status[31:28] == status_start_word[31:28] + 4'd1,
          $sformatf("train_status %h, before %h, %0d failed checks seen", train_status, status_start_word,
                    failed_since_reset - failed_start));
    microseconds(300);
    u_hram.eye_closed = 0;

    wait_stays_ended(stays_start + 1, 1000);
    check("retry after the failed check: pattern write exactly RETRAIN_CYCLES after the sweep", stay_good(stays_start),
          stay_text(stays_start));
    waited = 0;
    while (!(train_status[27:24] == ST_RUN && train_status[7]) && waited < 20_000) begin
      cycles(1);
      waited++;
    end
    check("ring writes taken and ring reads held while the capture has failed",
          writes_in_wait > writes_wait_start && reads_untrained == reads_untrained_start && drops == drops_start,
          $sformatf("%0d write bursts in state 8, %0d reads taken untrained, %0d drops, ring_words %0d",
                    writes_in_wait - writes_wait_start, reads_untrained - reads_untrained_start,
                    drops - drops_start, ring_words));
    reads_after = read_bursts;
    microseconds(50);
    check("ring reads resume once the retry passes", train_status[27:24] == ST_RUN && train_status[7] &&
          read_bursts > reads_after, $sformatf("train_status %h, %0d read bursts in 50 us", train_status,
                                               read_bursts - reads_after));

    microseconds(40);
    wait_drained("backlog drains after the retry", 2000);
    check("every word leaves in order through the failed capture", errors == errors_start && drops == drops_start,
          $sformatf("%0d stream errors, drops %0d", errors - errors_start, drops - drops_start));
    check("ring bursts read back as written through the failed capture", ledger_errors == ledger_start &&
          status_errors == status_start && read_bursts - reads_start == write_bursts - writes_start &&
          dones + abandoned == requests_taken,
          $sformatf("%0d write and %0d read bursts, %0d request errors, %0d status errors",
                    write_bursts - writes_start, read_bursts - reads_start, ledger_errors - ledger_start,
                    status_errors - status_start));
    check("failed-check field counts exactly the failed checks", failed_since_reset == failed_start + 1 &&
          32'(train_status[23:16]) == failed_since_reset && field_errors == 0,
          $sformatf("field %0d, %0d failed checks since the hr reset, %0d field errors%s", train_status[23:16],
                    failed_since_reset, field_errors, first_field_error == "" ? "" : {", first: ", first_field_error}));
  endtask

  // FAILED CHECK CASE
  task automatic failed_check();
    int errors_start, ledger_start, status_start, drops_start, writes_start, reads_start;
    int failed_start, reads_before_sweep, reads_start_check, waited;
    real tckd_start, tckd_low;

    begin_phase("failed check");
    errors_start  = errors;
    ledger_start  = ledger_errors;
    status_start  = status_errors;
    drops_start   = drops;
    writes_start  = write_bursts;
    reads_start   = read_bursts;
    failed_start  = failed_checks;
    in_percent    = 30;
    out_percent   = 60;
    while ($realtime - ready_at < 700_000.0) cycles(100);
    in_percent  = 41;
    out_percent = 0;
    microseconds(100);
    // The bypass queue empties about 130 us later, and from then on every output word is read from the ring.
    out_percent = 25;
    while ($realtime - ready_at < 980_000.0) cycles(100);
    reads_start_check = read_bursts;
    waited = 0;
    while (train_status[27:24] != 4'd7 && waited < 20_000) begin
      cycles(1);
      waited++;
    end

    // No ring read is on the bus or in capture once a slice has started, and
    // none is taken until the check ends, so only check reads see the jumps.
    // The minus-8 slice gets the earliest tCKD and the plus-8 slice the latest.
    // The two jumps add up to 4.5 ns (180 taps), more than the 4.4 ns eye, so
    // one of the slices fails wherever the working tap sits in the eye.
    tckd_start = u_hram.tckd_now();
    u_hram.tckd_step_ns = 0.5 - tckd_start;
    tckd_low = u_hram.tckd_now();
    check("check slice starts while the output is read from the ring", train_status[27:24] == 4'd7 &&
          ring_words > 1000 && read_bursts - reads_start_check >= 4,
          $sformatf("train_status %h, ring_words %0d, %0d read bursts in the last %0d us, tCKD %0.2f to %0.2f ns at %0.3f us",
                    train_status, ring_words, read_bursts - reads_start_check, waited / 100, tckd_start, tckd_low,
                    $realtime / 1000.0));
    reads_before_sweep = read_bursts;
    read_wait_max_us   = 0.0;
    waited = 0;
    while (train_status[27:24] == 4'd7 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (train_status[27:24] == 4'd6) begin
      while (train_status[27:24] != 4'd7 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      u_hram.tckd_step_ns = 6.0 - tckd_start;
      $display("TRAIN %0.3f us: first slice passed, tCKD %0.2f ns for the second", $realtime / 1000.0,
               u_hram.tckd_now());
    end

    waited = 0;
    while (!(failed_checks != failed_start && !in_sweep) && waited < 20_000) begin
      cycles(1);
      waited++;
    end
    microseconds(20);
    check("failed check shows in train_status as a sweep with trained low",
          failed_checks - failed_start == 1 && status_at_failure[27:24] == 4'd4 && !status_at_failure[7] &&
          trained_in_sweep == 0 && status_at_failure[31:28] == 0,
          $sformatf("%0d failed checks, train_status %h after the check, trained high in %0d sweep cycles",
                    failed_checks - failed_start, status_at_failure, trained_in_sweep));
    check("sweep centres the capture again on a passing tap", sweeps_ended != 0 && !in_sweep &&
          train_status[27:24] == 4'd6 && train_status[7] && train_status[15:8] != 0 && train_status[31:28] == 0 &&
          read_bursts > reads_before_sweep, $sformatf("train_status %h, tCKD %0.2f ns, %0d read bursts after the sweep",
          train_status, u_hram.tckd_now(), read_bursts - reads_before_sweep));
    check("ring writes go on between sweep steps", writes_in_sweep > 0 && drops == drops_start,
          $sformatf("%0d write bursts in the sweep, %0d drops", writes_in_sweep, drops - drops_start));
    check("local sweep after a failed check within 40 us", failed_checks != failed_start && !in_sweep &&
          sweep_us <= RECENTRE_US,
          $sformatf("%0.2f us", sweep_us));
    check("reads held for at most 40 us", failed_checks != failed_start && read_wait_max_us <= RECENTRE_US,
          failed_checks == failed_start ? "no failed check" :
          $sformatf("longest wait of a shown read %0.2f us, from %0.2f us to %0.2f us after the check failed, sweep %0.2f us",
                    read_wait_max_us, wait_from_us, wait_to_us, sweep_us));

    microseconds(40);
    wait_drained("backlog drains after the sweep", 1000);
    check("every word leaves in order through the failed check", errors == errors_start && drops == drops_start,
          $sformatf("%0d stream errors, drops %0d", errors - errors_start, drops - drops_start));
    check("ring bursts read back as written through the failed check", ledger_errors == ledger_start &&
          status_errors == status_start && read_bursts - reads_start == write_bursts - writes_start &&
          dones + abandoned == requests_taken,
          $sformatf("%0d write and %0d read bursts, %0d request errors, %0d status errors",
                    write_bursts - writes_start, read_bursts - reads_start, ledger_errors - ledger_start,
                    status_errors - status_start));
  endtask

  // FULL SWEEP AFTER A FAILED LOCAL SWEEP
  // The eye closes as a check slice starts during a 40 Mev/s backlog and opens again as the full
  // sweep begins. A step of tCKD cannot make the local sweep fail here, because with a 4.4 ns eye
  // every 65-tap window holds a run of at least 17 passing taps of some candidate.
  task automatic failed_local_sweep();
    int errors_start, ledger_start, status_start, drops_start, writes_start, reads_start;
    int failed_start, stays_start, full_start, sweep_writes_start, reads_at_backlog, reads_after;
    int waited;
    logic [31:0] status_start_word;
    real slice_at, local_us, full_us;

    begin_phase("failed local sweep");
    in_percent   = 30;
    out_percent  = 60;
    wait_check_slice(120_000);
    slice_at = $realtime;
    while ($realtime - slice_at < 700_000.0) cycles(100);

    errors_start       = errors;
    ledger_start       = ledger_errors;
    status_start       = status_errors;
    drops_start        = drops;
    writes_start       = write_bursts;
    reads_start        = read_bursts;
    failed_start       = failed_since_reset;
    stays_start        = wait_cycles.size();
    full_start         = full_sweeps;
    sweep_writes_start = writes_in_sweep;
    status_start_word  = train_status;
    in_percent  = 40;
    out_percent = 0;
    microseconds(100);
    out_percent = 25;
    reads_at_backlog = read_bursts;
    wait_check_slice(40_000);
    u_hram.eye_closed = 1;
    read_wait_max_us  = 0.0;
    check("check slice starts while the output is read from the ring", train_status[27:24] == ST_CHECK &&
          ring_words > 1000 && read_bursts - reads_at_backlog >= 4,
          $sformatf("train_status %h, ring_words %0d, %0d read bursts since the output resumed, at %0.3f us",
                    train_status, ring_words, read_bursts - reads_at_backlog, $realtime / 1000.0));

    waited = 0;
    while (full_sweeps == full_start && waited < 10_000) begin
      cycles(1);
      waited++;
    end
    u_hram.eye_closed = 0;
    local_us = (full_sweep_from - sweep_from) / 1000.0;
    check("failed check, then a local sweep with no window and the full sweep at once",
          full_sweeps == full_start + 1 && failed_since_reset == failed_start + 1 && train_status[27:24] == 4'd4 &&
          !train_status[7] && wait_cycles.size() == stays_start,
          $sformatf("%0d full sweeps, %0d failed checks, train_status %h, local sweep %0.2f us",
                    full_sweeps - full_start, failed_since_reset - failed_start, train_status, local_us));

    waited = 0;
    while (!(train_status[27:24] == ST_RUN && train_status[7]) && waited < 30_000) begin
      cycles(1);
      waited++;
    end
    full_us = ($realtime - full_sweep_from) / 1000.0;
    check("full sweep centres the capture on a passing tap, no-pass count kept",
          train_status[27:24] == ST_RUN && train_status[7] && train_status[15:8] != 0 &&
          train_status[31:28] == status_start_word[31:28] && wait_cycles.size() == stays_start,
          $sformatf("train_status %h, tCKD %0.2f ns, full sweep %0.2f us", train_status, u_hram.tckd_now(), full_us));
    reads_after = read_bursts;
    microseconds(20);
    check("ring reads resume after the full sweep", read_bursts > reads_after,
          $sformatf("%0d read bursts in 20 us", read_bursts - reads_after));
    check("ring writes taken through both sweeps at 40 Mev/s, nothing dropped",
          writes_in_sweep > sweep_writes_start && drops == drops_start,
          $sformatf("%0d write bursts in the sweeps, %0d drops", writes_in_sweep - sweep_writes_start,
                    drops - drops_start));
    check("reads held for at most 145 us through both sweeps", read_wait_max_us > 0.0 &&
          read_wait_max_us <= FALLBACK_US,
          $sformatf("longest wait of a shown read %0.2f us, from %0.2f us to %0.2f us after the check failed, local sweep %0.2f us, full sweep %0.2f us",
                    read_wait_max_us, wait_from_us, wait_to_us, local_us, full_us));

    microseconds(40);
    wait_drained("backlog drains after the full sweep", 1000);
    check("every word leaves in order through the full sweep", errors == errors_start && drops == drops_start,
          $sformatf("%0d stream errors, drops %0d", errors - errors_start, drops - drops_start));
    check("ring bursts read back as written through the full sweep", ledger_errors == ledger_start &&
          status_errors == status_start && read_bursts - reads_start == write_bursts - writes_start &&
          dones + abandoned == requests_taken,
          $sformatf("%0d write and %0d read bursts, %0d request errors, %0d status errors",
                    write_bursts - writes_start, read_bursts - reads_start, ledger_errors - ledger_start,
                    status_errors - status_start));
  endtask

  // TRAIN_DONE SPACING
  // The controller registers a sweep step's length compare with the step and applies it a cycle
  // later, which holds only while train_done pulses are at least three cycles apart.
  pulse_spacing #(.MIN_GAP(3)) u_train_done_spacing (.clk(hr_clk), .pulse(u_ctrl.train_done));

  task automatic finish();
    int stays_bad = 0;
    foreach (wait_cycles[i]) if (!stay_good(i)) stays_bad++;
    check("every stay in state 8 lasts RETRAIN_CYCLES and ends in a pattern write",
          wait_cycles.size() > 0 && stays_bad == 0, $sformatf("%0d stays, %0d not", wait_cycles.size(), stays_bad));
    check("failed-check and no-pass fields follow the failed checks and sweeps seen", field_errors == 0,
          $sformatf("%0d settled cycles differ%s", field_errors, first_field_error == "" ? "" : {", first: ", first_field_error}));
    check("train_done pulses at least three cycles apart",
          u_train_done_spacing.pulses > 0 && u_train_done_spacing.close == 0,
          $sformatf("%0d pulses, %0d within two cycles of the last",
                    u_train_done_spacing.pulses, u_train_done_spacing.close));
    check("no ring read taken while untrained", reads_untrained == 0, $sformatf("%0d reads", reads_untrained));
    check("no word dropped while the ring had room", early_drops == 0, $sformatf("%0d drop events", early_drops));
    check("ring_words never below the words of the bursts held in the HyperRAM", count_errors == 0,
          $sformatf("%0d cycles below", count_errors));
    check("no word handed to the ring was read before it was written",
          unwritten_to_ring == 0 && u_hram.unwritten_handed == 0,
          $sformatf("%0d at the ring, %0d in the model's passed-on words, %0d unwritten reads dropped by the controller",
                    unwritten_to_ring, u_hram.unwritten_handed, u_hram.unwritten_reads - u_hram.unwritten_handed));
    u_hram.report();
    if (u_hram.failed) failed++;
    else passed++;
    $display("stream: %0d events, %0d words out, %0d write and %0d read bursts, peak ring_words %0d, %0d errors",
             events_out, words_out, write_bursts, read_bursts, words_max, errors);
    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    #(64'd12_000_000);
    check("testbench finished within 12 ms of simulated time", 0);
    finish();
  end

endmodule
