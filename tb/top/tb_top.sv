// Self-checking top-level testbench of snn_top with sensor heads, a bridge host and a tap monitor.
`timescale 1ns / 1ps

`ifndef TB_ENG_CLK
`define TB_ENG_CLK dut.u_core.eng_clk
`endif
`ifndef TB_NOW_US
`define TB_NOW_US dut.u_core.u_time.now_us
`endif
`ifndef TB_HR_CLK
`define TB_HR_CLK dut.u_core.hr_clk
`endif
`define TB_TAP dut.u_core.u_dispatcher
`define TB_REG dut.u_core

module tb_top;
  import snn_pkg::*;
  import tb_pkg::*;

  parameter bit STEREO = 0;

  // CLOCKS AND PINS
  wire        osc_25m, usb_clk;
  wire        sen_a_clk, sen_b_clk;
  wire [3:0]  sen_a_data, sen_b_data;
  wire        sen_a_enable, sen_b_enable;
  wire        hra_ck_p, hra_ck_n, hra_cs_n, hra_reset_n, hra_rwds;
  wire        hrb_ck_p, hrb_ck_n, hrb_cs_n, hrb_reset_n, hrb_rwds;
  wire [7:0]  hra_dq, hrb_dq;
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, programn_n;
  wire [3:0]  led;

  drift_clock #(.FREQ_MHZ(25.0), .PPM(0.0), .START_NS(3.0)) u_osc (.clk(osc_25m));
  drift_clock #(.FREQ_MHZ(100.0), .PPM(50.0), .START_NS(1.7)) u_usb_clock (.clk(usb_clk));

  sensor_head #(.SENSOR(0), .PPM(150.0), .START_NS(11.0)) u_head_a (
    .clk(sen_a_clk), .data(sen_a_data), .now_us(`TB_NOW_US));
  sensor_head #(.SENSOR(1), .PPM(-150.0), .START_NS(13.3)) u_head_b (
    .clk(sen_b_clk), .data(sen_b_data), .now_us(`TB_NOW_US));

  usb_host u_host (
    .clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .txe_n(usb_txe_n), .rxf_n(usb_rxf_n),
    .wr_n(usb_wr_n), .rd_n(usb_rd_n), .oe_n(usb_oe_n), .usb_rst(`TB_REG.usb_rst),
    .eng_rst(`TB_REG.eng_rst));

  snn_top #(.STEREO(STEREO)) dut (
    .osc_25m(osc_25m),
    .sen_a_clk(sen_a_clk), .sen_a_data(sen_a_data), .sen_a_enable(sen_a_enable),
    .sen_b_clk(sen_b_clk), .sen_b_data(sen_b_data), .sen_b_enable(sen_b_enable),
    .hra_ck_p(hra_ck_p), .hra_ck_n(hra_ck_n), .hra_cs_n(hra_cs_n), .hra_reset_n(hra_reset_n),
    .hra_rwds(hra_rwds), .hra_dq(hra_dq),
    .hrb_ck_p(hrb_ck_p), .hrb_ck_n(hrb_ck_n), .hrb_cs_n(hrb_cs_n), .hrb_reset_n(hrb_reset_n),
    .hrb_rwds(hrb_rwds), .hrb_dq(hrb_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be),
    .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n),
    .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1),
    .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n),
    .led(led), .programn_n(programn_n));

  // RUN SETTINGS
  string  case_path, model_in_path, out_path;
  string  case_image;
  longint end_ns;
  longint drain_ns;
  longint stamp_bound_us;
  longint reset_before_ns, reset_after_ns;
  int     model_fd;
  bit     model_open;
  int     tap_log_fd;

  // CASE READER
  function automatic int field_count(input string line);
    int  fields;
    bit  in_field;
    fields = 0;
    in_field = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t") in_field = 1'b0;
      else if (!in_field) begin
        in_field = 1'b1;
        fields++;
      end
    end
    return fields;
  endfunction

  function automatic bit parse_case(input string path);
    int     fd, count, sensor, x, y, pol, n, hold, line_number, bad;
    longint t, last_t;
    string  line, word;
    logic [15:0] addr;
    logic [31:0] value;
    event_rec_t        ev;
    link_rec_t         op;
    command_rec_t      cmd;
    backpressure_rec_t bp;
    window_t           window;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("case: cannot open %s", path);
      return 1'b0;
    end
    bad = 0;
    line_number = 0;
    last_t = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"
                                || line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if (line[0] == "#") begin
        if ($sscanf(line, "# image: %s", word) == 1) case_image = word;
        else if ($sscanf(line, "# end_ns: %d", t) == 1) end_ns = t;
        continue;
      end

      count = -1;
      t = -1;
      case (line[0])
        "E": begin
          count = $sscanf(line, "E %d %d %d %d %d", t, sensor, x, y, pol);
          if (count != 5 || sensor < 0 || sensor > 1 || x < 0 || x >= SENSOR_W || y < 0 || y >= SENSOR_H
              || pol < 0 || pol > 1) count = -1;
          else begin
            ev.t_ns = t; ev.x = x; ev.y = y; ev.pol = pol;
            if (sensor == 0) events_a.push_back(ev); else events_b.push_back(ev);
          end
        end
        "D", "U": begin
          count = $sscanf(line.substr(1, line.len() - 1), "%d %d", t, sensor);
          if (count != 2 || sensor < 0 || sensor > 1) count = -1;
          else begin
            op.t_ns = t; op.kind = line[0]; op.count = 0;
            if (sensor == 0) link_ops_a.push_back(op); else link_ops_b.push_back(op);
          end
        end
        "F": begin
          count = $sscanf(line, "F %d %d %d", t, sensor, n);
          if (count != 3 || sensor < 0 || sensor > 1 || n < 1) count = -1;
          else begin
            op.t_ns = t; op.kind = "F"; op.count = n;
            if (sensor == 0) link_ops_a.push_back(op); else link_ops_b.push_back(op);
          end
        end
        "W": begin
          count = $sscanf(line, "W %d %h %h", t, addr, value);
          if (count != 3) count = -1;
          else begin
            cmd.t_ns = t; cmd.write = 1'b1; cmd.addr = addr; cmd.data = value;
            commands.push_back(cmd);
            if (addr == R_SOFT_RESET) begin
              window.start_ns = t - reset_before_ns;
              window.end_ns = t + reset_after_ns;
              if (value[0] || value[2] || value[3]) loss_windows_a.push_back(window);
              if (value[1] || value[2] || value[3]) loss_windows_b.push_back(window);
            end
          end
        end
        "Q": begin
          count = $sscanf(line, "Q %d %h", t, addr);
          if (count != 2) count = -1;
          else begin
            cmd.t_ns = t; cmd.write = 1'b0; cmd.addr = addr; cmd.data = 32'h0;
            commands.push_back(cmd);
          end
        end
        "B": begin
          count = $sscanf(line, "B %d %d", t, hold);
          if (count != 2 || hold < 0 || hold > 1) count = -1;
          else begin
            bp.t_ns = t; bp.hold = hold[0];
            backpressure.push_back(bp);
          end
        end
        default: count = -1;
      endcase

      if (count < 0 || t < 0 || t < last_t || field_count(line) != count + 1) begin
        bad++;
        if (bad <= 5) $display("case: line %0d not understood or out of order: %s", line_number, line);
      end else begin
        last_t = t;
      end
    end
    $fclose(fd);
    return bad == 0;
  endfunction

  // DISPATCHER TAP MONITOR
  localparam longint QUIET_NS = 20000;
  localparam longint BACKLOG_LIMIT_NS = 5000000;

  longint      last_event_tap_ns;
  int unsigned tap_time[2];
  int          full_state[2];
  logic [15:0] full_high[2];
  int          illegal_words[2];

  function automatic void track_tap(input int channel, input logic [15:0] word);
    tap_rec_t rec;
    logic [12:0] delta;

    if (full_state[channel] == 1) begin
      full_high[channel] = word;
      full_state[channel] = 2;
    end else if (full_state[channel] == 2) begin
      tap_time[channel] = {full_high[channel], word};
      full_state[channel] = 0;
    end else if (word[15:12] == CW_FULL) begin
      full_state[channel] = 1;
    end else if (word[15:13] == CW_MARKER) begin
      delta = word[12:0] - tap_time[channel][12:0];
      tap_time[channel] = tap_time[channel] + 32'(delta);
    end else if (int'(word[15:8]) < MAP_W && int'(word[7:1]) < MAP_H) begin
      rec.t_ns = $time;
      rec.word = word;
      rec.tap_time = tap_time[channel];
      last_event_tap_ns = $time;
      if (channel == 0) taps_a.push_back(rec); else taps_b.push_back(rec);
    end else begin
      illegal_words[channel]++;
    end
  endfunction

  // Within one cycle the take goes to the model input before the register write, because a
  // write accepted in cycle c applies from the words taken in cycle c + 1. An engine reset after
  // the power-on release is written as X ahead of both, since the dispatcher takes nothing once
  // it is in reset.
  bit eng_rst_seen, eng_rst_released;

  always @(posedge `TB_ENG_CLK) begin
    if (`TB_REG.eng_rst === 1'b1) begin
      // The channel crossings are emptied, so a full-time group may have been cut short
      if (eng_rst_released) begin
        if (model_open) $fdisplay(model_fd, "X");
        $display("[%0t] eng reset", $time);
        full_state = '{0, 0};
      end
      eng_rst_seen = 1'b1;
      eng_rst_released = 1'b0;
    end else if (`TB_REG.eng_rst === 1'b0 && eng_rst_seen) begin
      eng_rst_released = 1'b1;
    end

    if (`TB_TAP.take_valid === 1'b1) begin
      if (model_open) $fdisplay(model_fd, "W %0d %04h", `TB_TAP.take_channel, `TB_TAP.take_word);
      if (tap_log_fd != 0) $fdisplay(tap_log_fd, "%0d %0d %04h", $time, `TB_TAP.take_channel, `TB_TAP.take_word);
      track_tap(int'(`TB_TAP.take_channel), `TB_TAP.take_word);
    end
    if (`TB_REG.eng_reg_valid === 1'b1 && `TB_REG.eng_reg_write === 1'b1 && model_open)
      $fdisplay(model_fd, "R %04h %08h", `TB_REG.eng_reg_addr, `TB_REG.eng_reg_wdata);
  end

  // LINK UP
  logic [1:0] link_up_last = 2'b00;

  always @(posedge `TB_HR_CLK) begin
    for (int sensor = 0; sensor < 2; sensor++)
      if (`TB_REG.link_up[sensor] === 1'b1 && !link_up_last[sensor]) begin
        if (first_link_up_ns[sensor] < 0) first_link_up_ns[sensor] = $time;
        $display("[%0t] link %s up", $time, sensor == 0 ? "a" : "b");
      end
    link_up_last = `TB_REG.link_up;
  end

  // PINS TO TAP ORDER AND STAMP BOUNDS
  localparam int LOOKAHEAD = 4096;
  localparam int MIN_ARRIVED_PERCENT = 90;

  function automatic void count_loss(input sent_rec_t sent, inout int allowed, inout int unexplained,
                                     inout string first_loss);
    if (sent.may_lose) allowed++;
    else begin
      unexplained++;
      if (first_loss == "") first_loss = $sformatf(", first lost: %04h sent at %0d ns", sent.word, sent.t_ns);
    end
  endfunction

  function automatic void check_sensor(input int sensor);
    sent_rec_t   sent[$];
    tap_rec_t    taps[$];
    int          i, j, match, matched, allowed, unexplained, stamp_errors, extra;
    int          firm, firm_matched;
    bit          arrived;
    longint      drops;
    string       name, detail, first_loss, first_stamp, first_extra;
    logic [15:0] drop_addr;

    sent = (sensor == 0) ? sent_a : sent_b;
    taps = (sensor == 0) ? taps_a : taps_b;
    name = (sensor == 0) ? "a" : "b";
    drop_addr = (sensor == 0) ? R_DROPS_A : R_DROPS_B;
    i = 0;
    j = 0;
    allowed = 0;
    unexplained = 0;
    stamp_errors = 0;
    matched = 0;
    firm_matched = 0;
    first_loss = "";
    first_stamp = "";
    first_extra = "";

    // A tap word is matched to the next sent event with the same word, and the sent events
    // skipped on the way count as lost. A tap word with no such match within LOOKAHEAD, or
    // one followed by the expected word, counts as extra.
    extra = 0;
    while (j < taps.size()) begin
      match = -1;
      if (i < sent.size() && taps[j].word == sent[i].word) match = i;
      else if (!(j + 1 < taps.size() && i < sent.size() && taps[j + 1].word == sent[i].word))
        for (int k = i; k < sent.size() && k < i + LOOKAHEAD; k++)
          if (sent[k].word == taps[j].word) begin
            match = k;
            break;
          end
      if (match < 0) begin
        extra++;
        if (first_extra == "")
          first_extra = $sformatf(", first extra: %04h at %0d ns", taps[j].word, taps[j].t_ns);
        j++;
        continue;
      end
      for (; i < match; i++) count_loss(sent[i], allowed, unexplained, first_loss);
      if (taps[j].tap_time < sent[i].now_us
          || longint'(taps[j].tap_time) > longint'(sent[i].now_us) + stamp_bound_us) begin
        stamp_errors++;
        if (first_stamp == "")
          first_stamp = $sformatf(", first: event %04h sent at %0d ns (module %0d us) has marker time %0d us",
                                  sent[i].word, sent[i].t_ns, sent[i].now_us, taps[j].tap_time);
      end
      matched++;
      if (!sent[i].may_lose) firm_matched++;
      i++;
      j++;
    end
    for (; i < sent.size(); i++) count_loss(sent[i], allowed, unexplained, first_loss);

    // Events sent outside every tolerance window must mostly arrive, so that a case whose
    // traffic falls in those windows cannot pass on an empty comparison.
    firm = 0;
    foreach (sent[k]) if (!sent[k].may_lose) firm++;
    arrived = firm > 0 && 100 * longint'(firm_matched) >= MIN_ARRIVED_PERCENT * longint'(firm);

    drops = read_values.exists(drop_addr) ? longint'(read_values[drop_addr]) : 0;
    detail = $sformatf("sent %0d, at tap %0d, lost in drop/reset windows %0d, unexplained %0d, counted drops %0d, extra or out of order %0d, corrupted %0d, not sent while down %0d, arrived outside windows %0d of %0d%s%s",
                       sent.size(), taps.size(), allowed, unexplained, drops, extra,
                       corrupted_events[sensor], events_not_sent[sensor], firm_matched, firm,
                       first_loss, first_extra);
    report_check({"tap_order_", name}, extra == 0 && longint'(unexplained) <= drops && matched > 0 && arrived,
                 detail);
    report_check({"stamp_bound_", name}, stamp_errors == 0 && matched > 0 && arrived,
                 $sformatf("%0d matched events (%0d of %0d sent outside windows), %0d outside [send, send + %0d us]%s",
                           matched, firm_matched, firm, stamp_errors, stamp_bound_us, first_stamp));
    report_check({"tap_legal_", name}, illegal_words[sensor] == 0,
                 $sformatf("%0d illegal channel words at the tap", illegal_words[sensor]));
  endfunction

  // BRIDGE STREAM PROPERTIES
  function automatic void check_stream();
    longint      last_marker[2], last_time[2], max_key, key, t;
    int          group, undated, order_errors, late_errors, unknown, features, markers;
    bit          expect_data, late;
    logic [31:0] w;
    logic [12:0] delta;
    string       first_order, first_late;

    last_marker = '{-1, -1};
    last_time = '{0, 0};
    max_key = -1;
    undated = 0;
    order_errors = 0;
    late_errors = 0;
    unknown = 0;
    features = 0;
    markers = 0;
    expect_data = 1'b0;
    first_order = "";
    first_late = "";

    foreach (out_words[k]) begin
      w = out_words[k].word;
      if (expect_data) begin
        expect_data = 1'b0;
        continue;
      end
      if (w[31]) begin
        features++;
        group = STEREO ? int'(w[30]) : 0;
        late = w[13];
        if (last_marker[group] < 0) begin
          undated++;
          continue;
        end
        delta = w[12:0] - last_marker[group][12:0];
        t = last_marker[group] + longint'(delta);
      end else begin
        group = int'(w[26]);
        late = 1'b0;
        case (w[30:27])
          OW_MARKER: begin
            markers++;
            t = longint'(w[25:0]);
            last_marker[group] = t;
          end
          OW_READ_DATA: begin
            expect_data = 1'b1;
            continue;
          end
          OW_SWAP, OW_MARK, OW_WRITE_ACK, OW_REG_ERROR, OW_STATUS: continue;
          default: begin
            unknown++;
            continue;
          end
        endcase
        if (!STEREO && group != 0) unknown++;
      end

      if (t < last_time[group]) begin
        order_errors++;
        if (first_order == "")
          first_order = $sformatf(", first: word %0d (%08h) at %0d us after %0d us", k, w, t, last_time[group]);
      end
      last_time[group] = t;

      key = 2 * t + longint'(group);
      if (w[31] && late != (key < max_key)) begin
        late_errors++;
        if (first_late == "")
          first_late = $sformatf(", first: word %0d (%08h) group %0d at %0d us, late %0d, latest sent %0d us group %0d",
                                 k, w, group, t, late, max_key / 2, max_key % 2);
      end
      if (key > max_key) max_key = key;
    end

    report_check("stream_legal", unknown == 0 && markers > 0,
                 $sformatf("%0d words, %0d features, %0d markers, %0d unknown control words",
                           out_words.size(), features, markers, unknown));
    report_check("feature_dated", undated == 0,
                 $sformatf("%0d feature words before their group's first marker", undated));
    report_check("group_order", order_errors == 0,
                 $sformatf("%0d words earlier than their group's previous word%s", order_errors, first_order));
    report_check("late_flag", late_errors == 0,
                 $sformatf("%0d feature words whose late flag disagrees with (time, group) order%s",
                           late_errors, first_late));
  endfunction

  // LINK LOSS FLAG
  localparam longint FLAG_LIMIT_NS = 1000000;

  function automatic void check_link_flags();
    int     unflagged;
    bit     found;
    string  first;

    unflagged = 0;
    first = "";
    foreach (link_losses[i]) begin
      found = 1'b0;
      foreach (out_words[k])
        if (!out_words[k].word[31] && out_words[k].word[30:27] == OW_STATUS
            && out_words[k].t_ns >= link_losses[i] && out_words[k].t_ns <= link_losses[i] + FLAG_LIMIT_NS)
          found = 1'b1;
      if (!found) begin
        unflagged++;
        if (first == "") first = $sformatf(", first: loss at %0d ns", link_losses[i]);
      end
    end
    report_check("link_loss_flagged", unflagged == 0,
                 $sformatf("%0d link losses, %0d without a status word within %0d us%s",
                           link_losses.size(), unflagged, FLAG_LIMIT_NS / 1000, first));
  endfunction

  // MAIN SEQUENCE
  initial begin
    int          seed;
    string       tap_log_path;
    bit          case_ok;
    longint      wait_ns;
    command_rec_t cmd;

    if (!$value$plusargs("case=%s", case_path)) case_path = "";
    if (!$value$plusargs("model_in=%s", model_in_path)) model_in_path = "model_in.txt";
    if (!$value$plusargs("out=%s", out_path)) out_path = "bridge_out.txt";
    if (!$value$plusargs("drain_ns=%d", drain_ns)) drain_ns = 300000;
    if (!$value$plusargs("stamp_bound_us=%d", stamp_bound_us)) stamp_bound_us = 50;
    if (!$value$plusargs("reset_before_ns=%d", reset_before_ns)) reset_before_ns = 100000;
    if (!$value$plusargs("reset_after_ns=%d", reset_after_ns)) reset_after_ns = 300000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("tap_log=%s", tap_log_path)) tap_log_fd = $fopen(tap_log_path, "w");

    end_ns = -1;
    case_image = "";
    case_ok = parse_case(case_path);
    report_check("case_read", case_ok && end_ns > 0 && (case_image == (STEREO ? "stereo" : "mono")),
                 $sformatf("%s: image %s, end %0d ns, %0d + %0d events, %0d commands", case_path,
                           case_image, end_ns, events_a.size(), events_b.size(), commands.size()));
    if (checks_failed != 0) begin
      $display("RESULT %0d passed, %0d failed", checks_passed, checks_failed);
      $finish;
    end

    model_fd = $fopen(model_in_path, "w");
    model_open = model_fd != 0;
    out_fd = $fopen(out_path, "w");

    // The model input is closed once the case has ended and the dispatcher has taken no event
    // for QUIET_NS, so that a backlog is part of the comparison. The output then drains.
    #(end_ns);
    while ($time - last_event_tap_ns < QUIET_NS && $time < end_ns + BACKLOG_LIMIT_NS) #1000;
    model_open = 1'b0;
    $fclose(model_fd);
    $display("[%0d ns] model input closed", $time);

    cmd.t_ns = $time;
    cmd.write = 1'b0;
    cmd.data = 32'h0;
    cmd.addr = R_DROPS_A;
    commands.push_back(cmd);
    cmd.addr = R_DROPS_B;
    commands.push_back(cmd);

    #(drain_ns);
    wait_ns = 0;
    while (pending.size() > 0 && wait_ns < 200000) begin
      #1000;
      wait_ns += 1000;
    end

    // Checks
    check_sensor(0);
    check_sensor(1);
    check_stream();
    if (link_losses.size() > 0) check_link_flags();
    // Only the acknowledge of a write that resets the usb domain itself may go missing
    for (int k = pending.size() - 1; k >= 0; k--)
      if (resets_usb(pending[k])) begin
        reset_acks_lost++;
        pending.delete(k);
      end
    report_check("commands_answered", pending.size() == 0 && unmatched_responses == 0,
                 $sformatf("%0d answered (%0d with error), %0d unanswered, %0d unmatched responses, %0d usb reset acknowledges lost",
                           responses_ok, response_errors, pending.size(), unmatched_responses, reset_acks_lost));

    $fclose(out_fd);

    $display("RESULT %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
