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
`ifndef TB_FLASH_SCK
`define TB_FLASH_SCK dut.u_core.u_usb_regs.mclk.u_usrmclk.USRMCLKI
`endif
`ifndef TB_CREDIT_RETURN
`define TB_CREDIT_RETURN dut.u_core.credit_return
`endif
`ifndef TB_STATUS_VALID
`define TB_STATUS_VALID dut.u_core.u_bridge.status_valid
`endif
`ifndef TB_ENG_REG_ACK
`define TB_ENG_REG_ACK dut.u_core.eng_reg_ack
`endif
`ifndef TB_ENG_REG_ERR
`define TB_ENG_REG_ERR dut.u_core.eng_reg_err
`endif
`define TB_TAP dut.u_core.u_dispatcher
`define TB_REG dut.u_core

module tb_top;
  import snn_pkg::*;
  import tb_pkg::*;

  parameter bit STEREO = 0;
  parameter logic [31:0] TIME_START_US = 32'd0;  // module time at power-on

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
  wire        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, programn_n;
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

  snn_top #(.STEREO(STEREO), .TIME_START_US(TIME_START_US)) dut (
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
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n),
    .led(led), .programn_n(programn_n));

  // MEMORY DEVICES
  // Each eye is the 2.8 ns read capture window, narrower than the 3.2 ns delay line, so every
  // sweep finds real edges. tCKD moves by 4 x DRIFT_NS per period, under 0.2 ns per 1 ms check,
  // with different depths and periods so that the two trainings never line up.
  hyperram_model #(.NAME("hra"), .TCKD_NS(3.0), .DRIFT_NS(0.10), .DRIFT_PERIOD_US(2400.0), .INVALID_NS(1.1)) u_hram_a (
    .ck_p(hra_ck_p), .ck_n(hra_ck_n), .cs_n(hra_cs_n), .reset_n(hra_reset_n), .rwds(hra_rwds), .dq(hra_dq));
  hyperram_model #(.NAME("hrb"), .TCKD_NS(3.8), .DRIFT_NS(0.12), .DRIFT_PERIOD_US(3000.0), .INVALID_NS(1.1)) u_hram_b (
    .ck_p(hrb_ck_p), .ck_n(hrb_ck_n), .cs_n(hrb_cs_n), .reset_n(hrb_reset_n), .rwds(hrb_rwds), .dq(hrb_dq));

  // The flash clock leaves through USRMCLK onto the configuration clock pin
  wire flash_sck = `TB_FLASH_SCK;

  spi_flash_model u_flash (
    .cs_n(flash_cs_n), .sck(flash_sck), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n));

  // RUN SETTINGS
  string  case_path, model_in_path, out_path;
  string  case_image;
  longint end_ns;
  longint drain_ns;
  longint stamp_bound_us;
  int     model_fd;
  bit     model_open;
  int     model_lines;
  int     tap_log_fd;
  string  send_times_path;
  bit     spill_expected[2];    // channels that must use their ring
  bit     drops_expected[2];    // channels whose ring may fill and drop words
  bit     fill_expected[2];     // channels whose hr to eng crossing must fill
  longint burst_end_ns;
  int     toggle_records;
  bit     drop_counters_wanted;  // read the drop counters at the end for the model comparison
  string  drop_counters_path;

  // EXPECTED ANSWERS
  // An A record gives the answer due to the next write of its address: 0 for OW_WRITE_ACK, else
  // the OW_REG_ERROR code. Answers are matched by position, since every command to an address
  // gets exactly one answer with that address, in command order.
  typedef struct {
    longint      t_ns;
    logic [15:0] addr;
    int          index;     // commands to addr before the write
    int          code;
  } answer_rec_t;

  answer_rec_t expected_answers[$];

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

  // A channel list header, "0", "1" or "0 1"; returns 0 only for a malformed list
  function automatic bit header_channels(input string line, input string key, inout bit channels[2]);
    string rest;
    if (line.len() < key.len() || line.substr(0, key.len() - 1) != key) return 1'b1;
    rest = line.substr(key.len(), line.len() - 1);
    if (rest == "0" || rest == "1") channels[rest.atoi()] = 1'b1;
    else if (rest == "0 1") channels = '{1'b1, 1'b1};
    else return 1'b0;
    return 1'b1;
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
    toggle_rec_t       toggle;
    logic [31:0]       expected_reads[logic [15:0]][$];  // C records waiting for their read
    answer_rec_t       answer;
    answer_rec_t       waiting_answers[logic [15:0]][$];  // A records waiting for their write
    int                commands_to[logic [15:0]];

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
        else if ($sscanf(line, "# burst_end_ns: %d", t) == 1) burst_end_ns = t;
        else if (line == "# drop_counters: 1") drop_counters_wanted = 1'b1;
        else if (!header_channels(line, "# spill_channels: ", spill_expected)
                 || !header_channels(line, "# drop_channels: ", drops_expected)
                 || !header_channels(line, "# crossing_full: ", fill_expected)) begin
          bad++;
          $display("case: line %0d not understood: %s", line_number, line);
        end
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
            cmd.t_ns = t; cmd.write = 1'b1; cmd.addr = addr; cmd.data = value; cmd.check = 1'b0;
            commands.push_back(cmd);
            if (!commands_to.exists(addr)) commands_to[addr] = 0;
            if (waiting_answers.exists(addr) && waiting_answers[addr].size() > 0) begin
              answer = waiting_answers[addr].pop_front();
              answer.index = commands_to[addr];
              expected_answers.push_back(answer);
            end
            commands_to[addr]++;
            if (addr == R_SOFT_RESET)
              for (int d = 0; d < 5; d++) soft_reset_writes[d] += int'(value[d]);
          end
        end
        "Q": begin
          count = $sscanf(line, "Q %d %h", t, addr);
          if (count != 2) count = -1;
          else begin
            cmd.t_ns = t; cmd.write = 1'b0; cmd.addr = addr; cmd.data = 32'h0;
            cmd.check = expected_reads.exists(addr) && expected_reads[addr].size() > 0;
            cmd.expected = cmd.check ? expected_reads[addr].pop_front() : 32'h0;
            commands.push_back(cmd);
            if (!commands_to.exists(addr)) commands_to[addr] = 0;
            commands_to[addr]++;
          end
        end
        "C": begin
          count = $sscanf(line, "C %d %h %h", t, addr, value);
          if (count != 3) count = -1;
          else expected_reads[addr].push_back(value);
        end
        "A": begin
          count = $sscanf(line, "A %d %h %d", t, addr, n);
          if (count != 3 || n < 0 || n > 15) count = -1;
          else begin
            answer.t_ns = t; answer.addr = addr; answer.index = -1; answer.code = n;
            waiting_answers[addr].push_back(answer);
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
        "T": begin
          count = $sscanf(line, "T %d %d", t, hold);
          if (count != 2 || hold < 0 || hold > 1) count = -1;
          else begin
            toggle.t_ns = t; toggle.on = hold[0];
            txe_toggles.push_back(toggle);
            toggle_records++;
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
    foreach (expected_reads[addr])
      if (expected_reads[addr].size() > 0) begin
        bad++;
        $display("case: %0d C records for %04h have no read after them", expected_reads[addr].size(), addr);
      end
    foreach (waiting_answers[addr])
      if (waiting_answers[addr].size() > 0) begin
        bad++;
        $display("case: %0d A records for %04h have no write after them", waiting_answers[addr].size(), addr);
      end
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
      rec.model_line = model_open ? model_lines : 0;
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

  wire [1:0] credit_tap = `TB_CREDIT_RETURN;  // fire FIFO pops, one per group

  // HELD REGISTER WRITES
  // A write refused by the dispatcher (ERR_SWAP_PENDING, ERR_IN_RESET) writes nothing, and the
  // refusal is known only at its answer, which a mask write gives about 50 cycles after
  // reg_valid. The R line and every line after it are held until then, and the R line alone is
  // left out if the write is refused. Held lines are numbered as if the write were kept, so a
  // refusal renumbers the taps that followed it.
  string  held_lines[$];
  bit     write_open;             // held_lines[0] is an R line waiting for its answer
  int     held_line_number;       // model input line of that R line
  logic [15:0] held_addr;
  longint held_ns;
  int     writes_passed, writes_refused, writes_cut, writes_unanswered;
  string  first_refused;

  function automatic void model_line(input string text);
    if (!model_open) return;
    if (write_open) held_lines.push_back(text);
    else $fdisplay(model_fd, "%s", text);
    model_lines++;
  endfunction

  function automatic void renumber_taps(inout tap_rec_t taps[$], input int removed);
    for (int k = taps.size() - 1; k >= 0 && taps[k].model_line > removed; k--) taps[k].model_line--;
  endfunction

  function automatic void release_write(input bit keep);
    if (!write_open) return;
    write_open = 1'b0;
    if (!model_open) return;
    if (!keep) begin
      void'(held_lines.pop_front());
      model_lines--;
      renumber_taps(taps_a, held_line_number);
      renumber_taps(taps_b, held_line_number);
    end
    foreach (held_lines[k]) $fdisplay(model_fd, "%s", held_lines[k]);
    held_lines.delete();
  endfunction

  function automatic void close_model_input();
    if (write_open) begin
      writes_unanswered++;
      release_write(1'b1);
    end
    model_open = 1'b0;
    if (model_fd != 0) $fclose(model_fd);
  endfunction

  always @(posedge `TB_ENG_CLK) begin
    if (`TB_REG.eng_rst === 1'b1) begin
      // The channel crossings are emptied, so a full-time group may have been cut short. A write
      // still unanswered is undone by the reset.
      if (eng_rst_released) begin
        if (write_open) writes_cut++;
        release_write(1'b0);
        model_line("X");
        $display("[%0t] eng reset", $time);
        full_state = '{0, 0};
      end
      eng_rst_seen = 1'b1;
      eng_rst_released = 1'b0;
    end else if (`TB_REG.eng_rst === 1'b0 && eng_rst_seen) begin
      eng_rst_released = 1'b1;
    end

    if (`TB_TAP.take_valid === 1'b1) begin
      model_line($sformatf("W %0d %04h", `TB_TAP.take_channel, `TB_TAP.take_word));
      if (tap_log_fd != 0) $fdisplay(tap_log_fd, "%0d %0d %04h", $time, `TB_TAP.take_channel, `TB_TAP.take_word);
      track_tap(int'(`TB_TAP.take_channel), `TB_TAP.take_word);
    end
    for (int group = 0; group < 2; group++)
      if (credit_tap[group] === 1'b1 && tap_log_fd != 0) $fdisplay(tap_log_fd, "%0d credit %0d", $time, group);

    if (write_open && `TB_ENG_REG_ERR === 1'b1) begin
      writes_refused++;
      if (first_refused == "")
        first_refused = $sformatf(", first: %04h written at %0d ns", held_addr, held_ns);
      release_write(1'b0);
    end else if (write_open && `TB_ENG_REG_ACK === 1'b1) begin
      writes_passed++;
      release_write(1'b1);
    end

    // One access runs at a time, so a write still open at the next access was never answered
    if (`TB_REG.eng_reg_valid === 1'b1 && write_open) begin
      writes_unanswered++;
      release_write(1'b1);
    end
    if (`TB_REG.eng_reg_valid === 1'b1 && `TB_REG.eng_reg_write === 1'b1) begin
      write_open = model_open;
      model_line($sformatf("R %04h %08h", `TB_REG.eng_reg_addr, `TB_REG.eng_reg_wdata));
      held_line_number = model_lines;
      held_addr = `TB_REG.eng_reg_addr;
      held_ns = $time;
    end
  end

  // LINK UP
  logic [1:0] link_up_last = 2'b00;

  always @(posedge `TB_HR_CLK) begin
    for (int sensor = 0; sensor < 2; sensor++)
      if (`TB_REG.link_up[sensor] === 1'b1 && !link_up_last[sensor]) begin
        if (first_link_up_ns[sensor] < 0) first_link_up_ns[sensor] = $time;
        if (sensor == 0) link_up_ns_a.push_back($time);
        else link_up_ns_b.push_back($time);
        $display("[%0t] link %s up", $time, sensor == 0 ? "a" : "b");
      end
    link_up_last = `TB_REG.link_up;
  end

  // STATUS WORDS UNDER A HOLD
  // Counts status words that reach the bridge while the host holds TXE# high
  int   status_ready_held;
  logic status_valid_last;

  always @(posedge usb_clk) begin
    if (`TB_STATUS_VALID === 1'b1 && status_valid_last !== 1'b1 && u_host.held) status_ready_held++;
    status_valid_last = `TB_STATUS_VALID;
  end

  // SOFT RESET MONITOR
  // Every domain reset after the domain's first release is a soft reset, except an rx reset
  // while the link monitor holds that receiver, which a fault or an hr reset has caused.
  // Resets last at least 16 cycles of their own clock, so hr_clk samples every one.
  logic [4:0] rst_last = 5'h00;
  bit   [4:0] domain_live;
  int         open_reset[5] = '{-1, -1, -1, -1, -1};

  always @(posedge `TB_HR_CLK) begin
    logic [4:0] rst_now;
    reset_rec_t rec;
    rst_now = {`TB_REG.usb_rst === 1'b1, `TB_REG.eng_rst === 1'b1, `TB_REG.hr_rst === 1'b1,
               `TB_REG.rx_b_rst === 1'b1, `TB_REG.rx_a_rst === 1'b1};
    for (int d = 0; d < 5; d++) begin
      if (rst_now[d] && !rst_last[d] && domain_live[d] && !(d < 2 && `TB_REG.rx_hold[d] === 1'b1)) begin
        rec.domain = domain_t'(d);
        rec.assert_ns = $time;
        rec.release_ns = -1;
        rec.lost = '{0, 0};
        resets.push_back(rec);
        open_reset[d] = resets.size() - 1;
        $display("[%0t] %s soft reset", $time, domain_name(domain_t'(d)));
      end else if (!rst_now[d] && rst_last[d]) begin
        domain_live[d] = 1'b1;
        if (open_reset[d] >= 0) resets[open_reset[d]].release_ns = $time;
        open_reset[d] = -1;
      end
    end
    rst_last = rst_now;
  end

  // RING MONITOR
  longint ring_peak_seen[2];
  longint ring_first_ns[2] = '{-1, -1};
  longint ring_empty_ns[2] = '{-1, -1};
  bit     ring_busy[2];
  longint ring_at_loss[$];  // backlog of the lost link's ring at each link loss

  always @(posedge `TB_HR_CLK) begin
    while (ring_at_loss.size() < link_losses.size())
      ring_at_loss.push_back(longint'(`TB_REG.ring_words[link_loss_sensors[ring_at_loss.size()]]));
    for (int channel = 0; channel < 2; channel++) begin
      longint words;
      words = longint'(`TB_REG.ring_words[channel]);
      if (words > ring_peak_seen[channel]) ring_peak_seen[channel] = words;
      if (words > 0 && !ring_busy[channel] && ring_first_ns[channel] < 0) ring_first_ns[channel] = $time;
      if (words == 0 && ring_busy[channel]) ring_empty_ns[channel] = $time;
      ring_busy[channel] = words > 0;
    end
  end

  // CROSSING MONITOR
  // The highest fill of each hr to eng crossing, as its write side counts it. A netlist build has
  // no such net and defines TB_NO_ENG_FILL, so a case that needs the figure fails there.
  localparam longint ENG_CROSSING_WORDS = 1024;
`ifndef TB_NO_ENG_FILL
  longint eng_fill_peak[2];

  always @(posedge `TB_HR_CLK) begin
    if (longint'(dut.u_core.gen_channel[0].u_eng_fifo.wr_fill) > eng_fill_peak[0])
      eng_fill_peak[0] = longint'(dut.u_core.gen_channel[0].u_eng_fifo.wr_fill);
    if (longint'(dut.u_core.gen_channel[1].u_eng_fifo.wr_fill) > eng_fill_peak[1])
      eng_fill_peak[1] = longint'(dut.u_core.gen_channel[1].u_eng_fifo.wr_fill);
  end
`endif

  function automatic void check_crossing_fill();
`ifdef TB_NO_ENG_FILL
    report_check("crossing_fill", 1'b0, "the crossing fill is not visible in this build");
`else
    bit    ok;
    string detail, part;
    ok = 1'b1;
    detail = "";
    for (int channel = 0; channel < 2; channel++) begin
      if (fill_expected[channel] && eng_fill_peak[channel] != ENG_CROSSING_WORDS) ok = 1'b0;
      part = $sformatf("%0d of %0d words", eng_fill_peak[channel], ENG_CROSSING_WORDS);
      if (fill_expected[channel]) part = {part, ", must fill"};
      if (channel == 0) detail = {"a: peak ", part};
      else              detail = {detail, "; b: peak ", part};
    end
    report_check("crossing_fill", ok, detail);
`endif
  endfunction

  // MODULE TIME TRACE
  // Each new value of module time with the time it appeared, for the markers' latency
  int          time_trace_fd;
  logic [31:0] traced_us;
  bit          traced;

  initial begin
    string path;
    if ($value$plusargs("time_trace=%s", path)) time_trace_fd = $fopen(path, "w");
  end

  always @(`TB_NOW_US or posedge `TB_HR_CLK) begin
    if (time_trace_fd != 0 && (!traced || `TB_NOW_US != traced_us)) begin
      $fdisplay(time_trace_fd, "%0d %0d", $time, `TB_NOW_US);
      traced_us = `TB_NOW_US;
      traced = 1'b1;
    end
  end

  // PINS TO TAP ORDER AND STAMP BOUNDS
  localparam int LOOKAHEAD = 4096;
  localparam int MIN_ARRIVED_PERCENT = 90;
  localparam int CROSSING_WORDS = 1028;  // hr to eng crossing and its slices on both sides

  int send_times_fd;

  function automatic longint relock_after(input int sensor, input longint t_ns);
    longint ups[$];
    ups = (sensor == 0) ? link_up_ns_a : link_up_ns_b;
    foreach (ups[k]) if (ups[k] > t_ns) return ups[k];
    return -1;
  endfunction

  // A lost event is charged to the first soft reset that covers it. An rx reset covers its
  // sensor's events from RX_PIPELINE_NS before the assertion up to the relock, an hr reset every
  // event up to the relock, and an eng reset the events sent before the assertion. No reset
  // covers an event taken before it asserted.
  function automatic int charged_reset(input int sensor, input int index, input sent_rec_t rec,
                                       input int last_taken[$]);
    longint relock;
    foreach (resets[r]) begin
      if (index <= last_taken[r]) continue;
      relock = relock_after(sensor, resets[r].assert_ns);
      case (resets[r].domain)
        DOMAIN_RX_A, DOMAIN_RX_B:
          if (int'(resets[r].domain) == sensor && relock >= 0
              && rec.last_bit_ns >= resets[r].assert_ns - RX_PIPELINE_NS && rec.last_bit_ns <= relock)
            return r;
        DOMAIN_HR:
          if (relock >= 0 && rec.last_bit_ns <= relock) return r;
        DOMAIN_ENG:
          if (rec.last_bit_ns < resets[r].assert_ns) return r;
        default: ;
      endcase
    end
    return -1;
  endfunction

  function automatic void check_sensor(input int sensor);
    sent_rec_t   sent[$];
    tap_rec_t    taps[$];
    int          tap_of[$];      // matched tap of each sent event, or -1
    int          by_word[logic [15:0]][$];
    int          cursor[logic [15:0]];
    logic [15:0] word;
    int          candidate;
    int          last_taken[$];  // last sent event taken before each reset
    int          i, j, match, matched, allowed, charged, unexplained, stamp_errors, extra;
    int          firm, firm_matched, last, r;
    bit          arrived;
    longint      drops, stamp_delta;
    string       name, detail, first_loss, first_stamp, first_extra;
    logic [15:0] drop_addr;

    sent = (sensor == 0) ? sent_a : sent_b;
    taps = (sensor == 0) ? taps_a : taps_b;
    name = (sensor == 0) ? "a" : "b";
    drop_addr = (sensor == 0) ? R_DROPS_A : R_DROPS_B;
    i = 0;
    j = 0;
    stamp_errors = 0;
    matched = 0;
    first_stamp = "";
    first_extra = "";
    foreach (sent[k]) tap_of.push_back(-1);

    // A tap word is matched to the next sent event with the same word whose send time fits the
    // tap's stamp, and the sent events skipped on the way count as lost. The stamp keeps a loss
    // of thousands of events, as at an hr reset with a backlog, from matching an old event with
    // the same word. Without such an event the next one with the same word within LOOKAHEAD
    // is taken, and the stamp check below reports it. A tap word with neither, or one followed
    // by the expected word, counts as extra.
    foreach (sent[k]) by_word[sent[k].word].push_back(k);
    extra = 0;
    while (j < taps.size()) begin
      match = -1;
      if (i < sent.size() && taps[j].word == sent[i].word) match = i;
      else if (!(j + 1 < taps.size() && i < sent.size() && taps[j + 1].word == sent[i].word)
               && by_word.exists(taps[j].word)) begin
        word = taps[j].word;
        if (!cursor.exists(word)) cursor[word] = 0;
        while (cursor[word] < by_word[word].size() && by_word[word][cursor[word]] < i) cursor[word]++;
        for (int c = cursor[word]; c < by_word[word].size(); c++) begin
          candidate = by_word[word][c];
          stamp_delta = longint'(int'(taps[j].tap_time - sent[candidate].now_us));
          if (stamp_delta < 0) break;
          if (match < 0 && candidate < i + LOOKAHEAD) match = candidate;
          if (stamp_delta <= stamp_bound_us) begin
            match = candidate;
            break;
          end
        end
      end
      if (match < 0) begin
        extra++;
        if (first_extra == "")
          first_extra = $sformatf(", first extra: %04h at %0d ns", taps[j].word, taps[j].t_ns);
        j++;
        continue;
      end
      i = match;
      tap_of[i] = j;

      // Module time wraps at 2^32 us, so the stamp is judged by its 32-bit distance
      stamp_delta = longint'(int'(taps[j].tap_time - sent[i].now_us));
      if (stamp_delta < 0 || stamp_delta > stamp_bound_us) begin
        stamp_errors++;
        if (first_stamp == "")
          first_stamp = $sformatf(", first: event %04h sent at %0d ns (module %0d us) has marker time %0d us",
                                  sent[i].word, sent[i].t_ns, sent[i].now_us, taps[j].tap_time);
      end
      if (send_times_fd != 0 && taps[j].model_line > 0)
        $fdisplay(send_times_fd, "%0d %0d", taps[j].model_line, sent[i].last_bit_ns);
      matched++;
      i++;
      j++;
    end

    foreach (resets[q]) begin
      last = -1;
      foreach (sent[k]) if (tap_of[k] >= 0 && taps[tap_of[k]].t_ns < resets[q].assert_ns) last = k;
      last_taken.push_back(last);
    end

    // Losses
    allowed = 0;
    charged = 0;
    unexplained = 0;
    firm = 0;
    firm_matched = 0;
    first_loss = "";
    foreach (sent[k]) begin
      if (tap_of[k] >= 0) begin
        if (!sent[k].may_lose) begin
          firm++;
          firm_matched++;
        end
        continue;
      end
      if (sent[k].may_lose) begin
        allowed++;
        continue;
      end
      r = charged_reset(sensor, k, sent[k], last_taken);
      if (r >= 0) begin
        resets[r].lost[sensor]++;
        charged++;
        continue;
      end
      firm++;
      unexplained++;
      if (first_loss == "")
        first_loss = $sformatf(", first lost: %04h sent at %0d ns", sent[k].word, sent[k].t_ns);
    end

    // Events outside every link tolerance, reset rule and counted drop must mostly arrive, so
    // that a case whose traffic falls in those windows cannot pass on an empty comparison.
    drops = read_values.exists(drop_addr) ? longint'(read_values[drop_addr]) : 0;
    firm -= (longint'(unexplained) < drops) ? unexplained : int'(drops);
    arrived = firm > 0 && 100 * longint'(firm_matched) >= MIN_ARRIVED_PERCENT * longint'(firm);

    detail = $sformatf("sent %0d, at tap %0d, lost to link faults %0d, lost to soft resets %0d, unexplained %0d, counted drops %0d, extra or out of order %0d, corrupted %0d, not sent while down %0d, arrived outside link faults and drops %0d of %0d%s%s",
                       sent.size(), taps.size(), allowed, charged, unexplained, drops, extra,
                       corrupted_events[sensor], events_not_sent[sensor], firm_matched, firm,
                       first_loss, first_extra);
    report_check({"tap_order_", name}, extra == 0 && longint'(unexplained) <= drops && matched > 0 && arrived,
                 detail);
    report_check({"stamp_bound_", name}, stamp_errors == 0 && matched > 0 && arrived,
                 $sformatf("%0d matched events (%0d of %0d sent outside link faults and drops), %0d outside [send, send + %0d us]%s",
                           matched, firm_matched, firm, stamp_errors, stamp_bound_us, first_stamp));
    report_check({"tap_legal_", name}, illegal_words[sensor] == 0,
                 $sformatf("%0d illegal channel words at the tap", illegal_words[sensor]));
  endfunction

  // RESET LOSSES
  // Every soft reset written must have reached its domain, and an eng reset can only empty the
  // channel crossing
  function automatic void check_resets();
    int    seen[5];
    bit    ok;
    string detail;

    ok = 1'b1;
    detail = "";
    foreach (resets[r]) begin
      seen[int'(resets[r].domain)]++;
      if (resets[r].domain == DOMAIN_ENG && (resets[r].lost[0] > CROSSING_WORDS || resets[r].lost[1] > CROSSING_WORDS))
        ok = 1'b0;
      detail = {detail, $sformatf("%s%s at %0d ns for %0d ns lost a %0d, b %0d", detail == "" ? "" : "; ",
                                  domain_name(resets[r].domain), resets[r].assert_ns,
                                  resets[r].release_ns - resets[r].assert_ns, resets[r].lost[0], resets[r].lost[1])};
    end
    for (int d = 0; d < 5; d++)
      if (seen[d] != soft_reset_writes[d]) begin
        ok = 1'b0;
        detail = {detail, $sformatf("%s%0d %s resets written, %0d seen", detail == "" ? "" : "; ",
                                    soft_reset_writes[d], domain_name(domain_t'(d)), seen[d])};
      end
    report_check("reset_losses", ok, detail == "" ? "no soft resets" : detail);
  endfunction

  // SPILL RESULTS
  // Every ring must be empty at the end. A channel spills and drops only where the case says so,
  // and a channel that dropped must have sent FT_INPUT_LOSS into its group's stream. An hr reset
  // restarts the ring registers, so spilling is judged from the ring occupancy seen at the port,
  // and the peak register must equal the peak seen only in a run without one.
  function automatic void check_spill();
    logic [15:0] peak_addr[2], spilled_addr[2], words_addr[2], drop_addr[2], train_addr[2];
    longint      peak, spilled, words, drops, drain;
    bit          ok, fed, hr_reset;
    string       detail, name;

    hr_reset = 1'b0;
    foreach (resets[r]) if (resets[r].domain == DOMAIN_HR) hr_reset = 1'b1;
    peak_addr = '{R_RING_PEAK_A, R_RING_PEAK_B};
    spilled_addr = '{R_SPILLED_A, R_SPILLED_B};
    words_addr = '{R_RING_WORDS_A, R_RING_WORDS_B};
    drop_addr = '{R_DROPS_A, R_DROPS_B};
    train_addr = '{R_HR_TRAIN_A, R_HR_TRAIN_B};
    ok = 1'b1;
    detail = "";
    for (int channel = 0; channel < 2; channel++) begin
      name = channel == 0 ? "a" : "b";
      if (!read_values.exists(peak_addr[channel]) || !read_values.exists(spilled_addr[channel])
          || !read_values.exists(words_addr[channel]) || !read_values.exists(drop_addr[channel])) begin
        ok = 1'b0;
        detail = {detail, $sformatf("%s: ring registers not read; ", name)};
        continue;
      end
      peak = longint'(read_values[peak_addr[channel]]);
      spilled = longint'(read_values[spilled_addr[channel]]);
      words = longint'(read_values[words_addr[channel]]);
      drops = longint'(read_values[drop_addr[channel]]);
      // A mono channel feeds group 0 only while it is the source, so only A at reset is judged
      fed = STEREO || channel == 0;
      if (words != 0 || (ring_peak_seen[channel] > 0) != spill_expected[channel]
          || (!hr_reset && peak != ring_peak_seen[channel]) || (drops > 0) != drops_expected[channel]
          || (fed && drops > 0 && input_loss_marks[STEREO ? channel : 0] == 0))
        ok = 1'b0;
      drain = (burst_end_ns > 0 && ring_empty_ns[channel] > burst_end_ns) ? ring_empty_ns[channel] - burst_end_ns : -1;
      detail = {detail, $sformatf("%s: peak %0d words (%0d seen), spilled %0d, %0d at the end, drops %0d, input-loss marks %0d",
                                  name, peak, ring_peak_seen[channel], spilled, words, drops,
                                  fed ? input_loss_marks[STEREO ? channel : 0] : 0)};
      if (ring_first_ns[channel] >= 0)
        detail = {detail, $sformatf(", ring in use from %0d us, last emptied at %0d us", ring_first_ns[channel] / 1000,
                                    ring_empty_ns[channel] / 1000)};
      if (drain >= 0) detail = {detail, $sformatf(", drained %0d us after the burst", drain / 1000)};
      if (read_values.exists(train_addr[channel]))
        detail = {detail, $sformatf(", training status %08h", read_values[train_addr[channel]])};
      detail = {detail, channel == 0 ? "; " : ""};
    end
    report_check("spill", ok, detail);
  endfunction

  // ENGINE TIME
  // With the input idle at the end, the dispatcher's time of each channel follows the channel's
  // markers, so it must be within ENGINE_LAG_US of module time, read just before it
  localparam longint ENGINE_LAG_US = 50;

  function automatic void check_engine_time();
    logic [15:0] engine_addr[2];
    longint      behind[2];
    bit          ok;

    engine_addr = '{R_ENG_TIME_A, R_ENG_TIME_B};
    ok = read_values.exists(R_TIME);
    behind = '{0, 0};
    for (int channel = 0; channel < 2; channel++) begin
      if (!read_values.exists(engine_addr[channel])) begin
        ok = 1'b0;
        continue;
      end
      behind[channel] = longint'(int'(read_values[R_TIME] - read_values[engine_addr[channel]]));
      if (behind[channel] < -ENGINE_LAG_US || behind[channel] > ENGINE_LAG_US) ok = 1'b0;
    end
    report_check("engine_time", ok,
                 $sformatf("module time %0d us, channel time %0d us behind it on a, %0d us on b, limit %0d us",
                           read_values.exists(R_TIME) ? read_values[R_TIME] : 0, behind[0], behind[1], ENGINE_LAG_US));
  endfunction

  // BRIDGE STREAM PROPERTIES
  // A marker carries 26 bits of time. It is unwrapped against the latest time of either group,
  // so both groups share one time line across the 2^26 and 2^32 us wraps.
  function automatic longint unwrap_marker(input logic [25:0] payload, input longint latest);
    logic [25:0] step;
    if (latest < 0) return longint'(payload);
    step = payload - latest[25:0];
    return latest + longint'(signed'(step));
  endfunction

  int input_loss_marks[2];

  function automatic void check_stream();
    longint      last_marker[2], last_time[2], max_key, key, t, latest, lag[2];
    int          group, undated, order_errors, late_errors, late_words, unknown, features, markers;
    bit          expect_data, late;
    logic [31:0] w;
    logic [12:0] delta;
    string       first_order, first_late;

    last_marker = '{-1, -1};
    last_time = '{-1, -1};
    latest = -1;
    lag = '{0, 0};
    max_key = -1;
    undated = 0;
    order_errors = 0;
    late_errors = 0;
    late_words = 0;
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
        if (latest - t > lag[group]) lag[group] = latest - t;
      end else begin
        group = int'(w[26]);
        late = 1'b0;
        case (w[30:27])
          OW_MARKER: begin
            markers++;
            t = unwrap_marker(w[25:0], latest);
            last_marker[group] = t;
            if (t > latest) latest = t;
          end
          OW_READ_DATA: begin
            expect_data = 1'b1;
            continue;
          end
          OW_MARK: begin
            if (w[25:22] == FT_INPUT_LOSS) input_loss_marks[group]++;
            continue;
          end
          OW_SWAP, OW_WRITE_ACK, OW_REG_ERROR, OW_STATUS: continue;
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
      if (w[31] && late) late_words++;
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
    // A group that drains a backlog sends features far behind the other group's markers, and
    // only its own markers date them
    report_check("feature_dated", undated == 0,
                 $sformatf("%0d feature words before their group's first marker, features up to %0d us (group 0) and %0d us (group 1) behind the latest marker",
                           undated, lag[0], lag[1]));
    report_check("group_order", order_errors == 0,
                 $sformatf("%0d words earlier than their group's previous word%s", order_errors, first_order));
    report_check("late_flag", late_errors == 0,
                 $sformatf("%0d late feature words, %0d whose late flag disagrees with (time, group) order%s",
                           late_words, late_errors, first_late));
  endfunction

  // STATUS WORDS
  // The sequence number rises by one per link change and restarts at a usb reset. A merged
  // change leaves a gap, so only a repeat or a step back is an error.
  function automatic void check_status_words();
    int          words, errors, next_reset;
    bit          expect_data, started;
    logic [7:0]  last, step;
    logic [31:0] w;
    string       first;

    words = 0;
    errors = 0;
    next_reset = 0;
    expect_data = 1'b0;
    started = 1'b0;
    last = '0;
    first = "";
    foreach (out_words[k]) begin
      w = out_words[k].word;
      while (next_reset < resets.size()
             && (resets[next_reset].domain != DOMAIN_USB || resets[next_reset].assert_ns <= out_words[k].t_ns)) begin
        if (resets[next_reset].domain == DOMAIN_USB) started = 1'b0;
        next_reset++;
      end
      if (expect_data) begin
        expect_data = 1'b0;
        continue;
      end
      if (w[31]) continue;
      if (w[30:27] == OW_READ_DATA) expect_data = 1'b1;
      if (w[30:27] != OW_STATUS) continue;
      words++;
      step = w[11:4] - last;
      if (started && (step == 8'd0 || step > 8'd127)) begin
        errors++;
        if (first == "") first = $sformatf(", first: %08h at %0d ns after sequence %0d", w, out_words[k].t_ns, last);
      end
      last = w[11:4];
      started = 1'b1;
    end
    report_check("status_sequence", errors == 0 && words > 0,
                 $sformatf("%0d status words, %0d repeated or out of order%s", words, errors, first));
  endfunction

  // USB RESET RELEASE
  // Every usb soft reset must release, and a command presented from the first edge after the
  // release must move without the host letting go of RXF#.
  function automatic void check_usb_releases();
    int    waiting, taken;
    string detail, outcome;

    waiting = 0;
    taken = 0;
    detail = "";
    foreach (usb_releases[k]) begin
      if (!usb_releases[k].command_waiting) outcome = "no command waiting";
      else if (usb_releases[k].first_read_cycle < 0) outcome = "waiting command never read";
      else outcome = $sformatf("waiting command read %0d cycles after it", usb_releases[k].first_read_cycle);
      if (detail != "") detail = {detail, "; "};
      detail = {detail, $sformatf("release at %0d ns, %s", usb_releases[k].t_ns, outcome)};
      if (usb_releases[k].command_waiting) waiting++;
      if (usb_releases[k].command_waiting && usb_releases[k].first_read_cycle >= 0) taken++;
    end
    report_check("usb_reset_access", usb_releases.size() == soft_reset_writes[DOMAIN_USB] && waiting > 0
                                     && taken == waiting,
                 $sformatf("%0d usb resets written, %s", soft_reset_writes[DOMAIN_USB],
                           detail == "" ? "no release seen" : detail));
  endfunction

  // LINK LOSS FLAG
  localparam longint FLAG_LIMIT_NS = 1000000;

  function automatic bit other_link_lost(input int index);
    foreach (link_losses[k])
      if (link_loss_sensors[k] != link_loss_sensors[index]
          && link_losses[k] >= link_losses[index] - FLAG_LIMIT_NS && link_losses[k] <= link_losses[index] + FLAG_LIMIT_NS)
        return 1'b1;
    return 1'b0;
  endfunction

  // The status word must reach the pins within 1 ms of each loss. In stereo the other group
  // must keep sending features meanwhile, unless its own link was lost as well.
  function automatic void check_link_flags();
    int     unflagged, quiet_others;
    int     others;
    longint flag_ns, slowest_ns, backlog, mark_ns, least_lead_ns;
    string  first;

    unflagged = 0;
    quiet_others = 0;
    slowest_ns = 0;
    backlog = 0;
    least_lead_ns = -1;
    first = "";
    foreach (ring_at_loss[i]) if (ring_at_loss[i] > backlog) backlog = ring_at_loss[i];
    foreach (link_losses[i]) begin
      flag_ns = -1;
      mark_ns = -1;
      others = 0;
      foreach (out_words[k]) begin
        // The in-stream FT_LINK_DOWN mark may wait behind the backlog, beyond the window
        if (mark_ns < 0 && out_words[k].t_ns >= link_losses[i] && !out_words[k].word[31]
            && out_words[k].word[30:27] == OW_MARK && out_words[k].word[25:22] == FT_LINK_DOWN
            && (!STEREO || int'(out_words[k].word[26]) == link_loss_sensors[i]))
          mark_ns = out_words[k].t_ns - link_losses[i];
        if (out_words[k].t_ns < link_losses[i] || out_words[k].t_ns > link_losses[i] + FLAG_LIMIT_NS) continue;
        if (!out_words[k].word[31] && out_words[k].word[30:27] == OW_STATUS && flag_ns < 0)
          flag_ns = out_words[k].t_ns - link_losses[i];
        if (out_words[k].word[31] && int'(out_words[k].word[30]) != link_loss_sensors[i]) others++;
      end
      if (flag_ns < 0) begin
        unflagged++;
        if (first == "") first = $sformatf(", first: loss at %0d ns", link_losses[i]);
      end else if (flag_ns > slowest_ns) begin
        slowest_ns = flag_ns;
      end
      if (STEREO && others == 0 && !other_link_lost(i)) quiet_others++;
      if (flag_ns >= 0 && mark_ns >= 0 && (least_lead_ns < 0 || mark_ns - flag_ns < least_lead_ns))
        least_lead_ns = mark_ns - flag_ns;
    end
    report_check("link_loss_flagged", unflagged == 0 && quiet_others == 0,
                 $sformatf("%0d link losses, %0d without a status word within %0d us, slowest %0.1f us, largest ring backlog at a loss %0d words, %s, %0d with no feature of the other group meanwhile%s",
                           link_losses.size(), unflagged, FLAG_LIMIT_NS / 1000, real'(slowest_ns) / 1000.0,
                           backlog, least_lead_ns < 0 ? "no in-stream link-down mark seen"
                           : $sformatf("status word at least %0.1f us ahead of the in-stream mark", real'(least_lead_ns) / 1000.0),
                           quiet_others, first));
  endfunction

  // EXPECTED ANSWERS AND DROP COUNTERS
  function automatic string answer_name(input int code);
    if (code == 0) return "OW_WRITE_ACK";
    if (code > 15) return "OW_READ_DATA";
    return $sformatf("OW_REG_ERROR code %0d", code);
  endfunction

  function automatic void check_answers();
    int          answers_to[logic [15:0]];
    int          got[$];
    longint      got_ns[$];
    int          index, wrong;
    bit          expect_data;
    logic [31:0] w;
    logic [15:0] addr;
    string       detail;

    foreach (expected_answers[k]) begin
      got.push_back(-1);
      got_ns.push_back(-1);
    end
    expect_data = 1'b0;
    foreach (out_words[n]) begin
      w = out_words[n].word;
      if (expect_data) begin
        expect_data = 1'b0;
        continue;
      end
      if (w[31] || !(w[30:27] inside {OW_READ_DATA, OW_WRITE_ACK, OW_REG_ERROR})) continue;
      expect_data = w[30:27] == OW_READ_DATA;
      addr = w[15:0];
      index = answers_to.exists(addr) ? answers_to[addr] : 0;
      answers_to[addr] = index + 1;
      foreach (expected_answers[k])
        if (expected_answers[k].addr == addr && expected_answers[k].index == index) begin
          got[k] = w[30:27] == OW_WRITE_ACK ? 0 : w[30:27] == OW_REG_ERROR ? int'(w[25:22]) : 16;
          got_ns[k] = out_words[n].t_ns;
        end
    end

    wrong = 0;
    detail = "";
    foreach (expected_answers[k]) begin
      if (got[k] == expected_answers[k].code) continue;
      wrong++;
      if (wrong <= 3)
        detail = {detail, $sformatf("; write of %04h from %0d ns: expected %s, %s", expected_answers[k].addr,
                                    expected_answers[k].t_ns, answer_name(expected_answers[k].code),
                                    got[k] < 0 ? "no answer" : $sformatf("got %s at %0d ns", answer_name(got[k]), got_ns[k]))};
    end
    report_check("write_answers", wrong == 0,
                 $sformatf("%0d answers expected, %0d differ%s", expected_answers.size(), wrong, detail));
  endfunction

  // Each line is the value read, or why there is none, for the comparison with the model
  function automatic void write_drop_counters(input logic [15:0] addresses[$]);
    int fd;
    if (drop_counters_path == "") return;
    fd = $fopen(drop_counters_path, "w");
    if (fd == 0) return;
    foreach (addresses[k])
      if (read_values.exists(addresses[k])) $fdisplay(fd, "%04h %08h", addresses[k], read_values[addresses[k]]);
      else if (read_errors.exists(addresses[k])) $fdisplay(fd, "%04h error %0d", addresses[k], read_errors[addresses[k]]);
      else $fdisplay(fd, "%04h unanswered", addresses[k]);
    $fclose(fd);
  endfunction

  // MAIN SEQUENCE
  initial begin
    int          seed;
    string       tap_log_path;
    bit          case_ok;
    longint      wait_ns;
    command_rec_t cmd;
    logic [15:0] final_reads[$];
    logic [15:0] drop_reads[$];

    if (!$value$plusargs("case=%s", case_path)) case_path = "";
    if (!$value$plusargs("model_in=%s", model_in_path)) model_in_path = "model_in.txt";
    if (!$value$plusargs("out=%s", out_path)) out_path = "bridge_out.txt";
    if (!$value$plusargs("drain_ns=%d", drain_ns)) drain_ns = 300000;
    if (!$value$plusargs("stamp_bound_us=%d", stamp_bound_us)) stamp_bound_us = 50;
    if (!$value$plusargs("send_times=%s", send_times_path)) send_times_path = "";
    if (!$value$plusargs("drop_counters=%s", drop_counters_path)) drop_counters_path = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("tap_log=%s", tap_log_path)) tap_log_fd = $fopen(tap_log_path, "w");

    end_ns = -1;
    burst_end_ns = -1;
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
    close_model_input();
    $display("[%0d ns] model input closed", $time);

    // Status reads once the output has drained, when every queue should be empty and each
    // channel's time should have caught up with module time
    #(drain_ns);
    cmd.t_ns = $time;
    cmd.write = 1'b0;
    cmd.data = 32'h0;
    cmd.check = 1'b0;
    final_reads = '{R_DROPS_A, R_DROPS_B, R_RING_PEAK_A, R_RING_PEAK_B, R_SPILLED_A, R_SPILLED_B,
                    R_RING_WORDS_A, R_RING_WORDS_B, R_HR_TRAIN_A, R_HR_TRAIN_B, R_TIME, R_ENG_TIME_A,
                    R_ENG_TIME_B};
    if (drop_counters_wanted) begin
      drop_reads = '{R_IN_DROPS_A, R_IN_DROPS_B};
      for (int m = 0; m < 4; m++) drop_reads.push_back(R_MASK_DROPS_BASE + 16'(m));
      for (int m = 0; m < 4; m++) drop_reads.push_back(R_LIMIT_DROPS_BASE + 16'(m));
      foreach (drop_reads[k]) begin
        read_values.delete(drop_reads[k]);
        read_errors.delete(drop_reads[k]);
        final_reads.push_back(drop_reads[k]);
      end
    end
    foreach (final_reads[k]) begin
      cmd.addr = final_reads[k];
      commands.push_back(cmd);
    end
    wait_ns = 0;
    while ((commands.size() > 0 || pending.size() > 0) && wait_ns < 200000) begin
      #1000;
      wait_ns += 1000;
    end
    // The last read's data word follows its header, which already emptied the queue
    #2000;

    // Checks
    if (drop_counters_wanted) write_drop_counters(drop_reads);
    if (send_times_path != "") send_times_fd = $fopen(send_times_path, "w");
    check_sensor(0);
    check_sensor(1);
    if (send_times_fd != 0) $fclose(send_times_fd);
    check_resets();
    check_stream();
    check_spill();
    if (fill_expected[0] || fill_expected[1]) check_crossing_fill();
    check_engine_time();
    if (link_losses.size() > 0) check_link_flags();
    check_status_words();
    if (soft_reset_writes[DOMAIN_USB] > 0) check_usb_releases();
    if (toggle_records > 0)
      report_check("txe_toggled", u_host.toggled_cycles > 0,
                   $sformatf("TXE# toggled on %0d host cycles", u_host.toggled_cycles));
    if (toggle_records > 0)
      report_check("status_under_hold", status_ready_held > 0,
                   $sformatf("%0d status words reached the bridge while TXE# was held high", status_ready_held));
    // Only the acknowledge of a write that resets the usb domain itself may go missing
    for (int k = pending.size() - 1; k >= 0; k--)
      if (resets_usb(pending[k])) begin
        reset_acks_lost++;
        pending.delete(k);
      end
    report_check("model_writes", writes_unanswered == 0,
                 $sformatf("%0d eng register writes passed to the model, %0d refused and left out%s, %0d undone by an eng reset, %0d never answered",
                           writes_passed, writes_refused, first_refused, writes_cut, writes_unanswered));
    if (expected_answers.size() > 0) check_answers();
    report_check("read_expected", read_mismatches == 0,
                 $sformatf("%0d reads with an expected value, %0d differ%s", reads_checked, read_mismatches,
                           first_read_mismatch == "" ? "" : {", first: ", first_read_mismatch}));
    report_check("commands_answered", commands.size() == 0 && pending.size() == 0 && unmatched_responses == 0,
                 $sformatf("%0d answered (%0d with error), %0d unanswered, %0d never sent, %0d unmatched responses, %0d usb reset acknowledges lost",
                           responses_ok, response_errors, pending.size(), commands.size(), unmatched_responses,
                           reset_acks_lost));

    $fclose(out_fd);
    if (time_trace_fd != 0) begin
      $fclose(time_trace_fd);
      time_trace_fd = 0;
    end

    // Device models report on their own CHECK lines
    u_hram_a.report();
    u_hram_b.report();
    u_flash.report();
    checks_failed += int'(u_hram_a.failed) + int'(u_hram_b.failed) + int'(u_flash.failed);

    $display("RESULT %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
