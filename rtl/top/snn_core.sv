// Core of the feature module: receivers, stamping, dispatcher, engines, merger and bridge.
module snn_core import snn_pkg::*; #(
  parameter bit          STEREO        = 0,
  parameter logic [31:0] TIME_START_US = 32'd0
) (
  input  logic            hr_clk,
  input  logic            eng_clk,
  input  logic            pll_locked,
  input  logic            rx_a_clk,
  input  logic [3:0][3:0] rx_a_nibble,
  input  logic            rx_b_clk,
  input  logic [3:0][3:0] rx_b_nibble,
  output logic            sen_a_enable,
  output logic            sen_b_enable,
  output logic [1:0]      hr_io_rst,       // HyperRAM I/O cells, per channel

  output logic [1:0][15:0] hr_dq_out,
  output logic [1:0]       hr_dq_oe,
  output logic [1:0][1:0]  hr_rwds_out,
  output logic [1:0]       hr_rwds_oe,
  output logic [1:0]       hr_cs_n,
  output logic [1:0]       hr_ck_en,
  output logic [1:0]       hr_reset_n,
  input  logic [1:0][15:0] hr_dq_in,
  input  logic [1:0][1:0]  hr_rwds_in,
  output logic [1:0][6:0]  hr_delay_tap,
  output logic [1:0]       hr_delay_load,

  input  logic            usb_clk,
  input  logic            usb_pll_locked,
  input  logic [31:0]     usb_data_in,
  output logic [31:0]     usb_data_out,
  output logic [31:0]     usb_data_hiz,
  input  logic [3:0]      usb_be_in,
  output logic [3:0]      usb_be_out,
  output logic [3:0]      usb_be_hiz,
  input  logic            usb_txe_n,
  input  logic            usb_rxf_n,
  output logic            usb_wr_n,
  output logic            usb_rd_n,
  output logic            usb_oe_n,
  output logic            usb_siwu_n,
  output logic            usb_reset_n,

  output logic            flash_cs_n,
  output logic            flash_mosi,
  input  logic            flash_miso,
  output logic            flash_wp_n,
  output logic            flash_hold_n,

  output logic [3:0]      led,
  output logic            programn_n
);

  // RESETS
  logic rx_a_rst, rx_b_rst, hr_rst, eng_rst, usb_rst;
  logic [4:0] soft_reset;
  logic [1:0] rx_hold;

  reset_ctrl u_resets (
    .pll_locked    (pll_locked),
    .usb_pll_locked(usb_pll_locked),
    .usb_clk       (usb_clk),
    .soft_reset_usb(soft_reset),
    .hr_clk        (hr_clk),
    .eng_clk       (eng_clk),
    .rx_a_clk      (rx_a_clk),
    .rx_b_clk      (rx_b_clk),
    .rx_a_hold     (rx_hold[0]),
    .rx_b_hold     (rx_hold[1]),
    .rx_a_rst      (rx_a_rst),
    .rx_b_rst      (rx_b_rst),
    .hr_rst        (hr_rst),
    .eng_rst       (eng_rst),
    .usb_rst       (usb_rst)
  );

  assign sen_a_enable = 1'b1;
  assign sen_b_enable = 1'b1;

  // REGISTER BUS, TARGET SIDES
  logic        hr_reg_valid, hr_reg_write, hr_reg_ack, hr_reg_err;
  logic [15:0] hr_reg_addr;
  logic [31:0] hr_reg_wdata, hr_reg_rdata;
  logic        eng_reg_valid, eng_reg_write, eng_reg_ack, eng_reg_err;
  logic [15:0] eng_reg_addr;
  logic [31:0] eng_reg_wdata, eng_reg_rdata;
  logic        rx_a_reg_valid, rx_a_reg_write, rx_a_reg_ack, rx_a_reg_err;
  logic [15:0] rx_a_reg_addr;
  logic [31:0] rx_a_reg_wdata, rx_a_reg_rdata;
  logic        rx_b_reg_valid, rx_b_reg_write, rx_b_reg_ack, rx_b_reg_err;
  logic [15:0] rx_b_reg_addr;
  logic [31:0] rx_b_reg_wdata, rx_b_reg_rdata;
  logic        usb_reg_valid, usb_reg_write, usb_reg_ack, usb_reg_err;
  logic [15:0] usb_reg_addr;
  logic [31:0] usb_reg_wdata, usb_reg_rdata;

  // SENSOR LINKS
  logic [1:0]  rx_locked, rx_bad, rx_good, rx_activity;
  logic [1:0]  ev_valid, ev_ready;
  logic [15:0] ev_word [2];

  link_rx u_link_rx_a (
    .clk            (rx_a_clk),
    .rst            (rx_a_rst),
    .nibble         (rx_a_nibble),
    .ev_valid       (ev_valid[0]),
    .ev_word        (ev_word[0]),
    .ev_ready       (ev_ready[0]),
    .locked         (rx_locked[0]),
    .bad_word_pulse (rx_bad[0]),
    .good_word_pulse(rx_good[0]),
    .activity       (rx_activity[0]),
    .reg_valid      (rx_a_reg_valid),
    .reg_write      (rx_a_reg_write),
    .reg_addr       (rx_a_reg_addr),
    .reg_wdata      (rx_a_reg_wdata),
    .reg_ack        (rx_a_reg_ack),
    .reg_rdata      (rx_a_reg_rdata),
    .reg_err        (rx_a_reg_err)
  );

  link_rx u_link_rx_b (
    .clk            (rx_b_clk),
    .rst            (rx_b_rst),
    .nibble         (rx_b_nibble),
    .ev_valid       (ev_valid[1]),
    .ev_word        (ev_word[1]),
    .ev_ready       (ev_ready[1]),
    .locked         (rx_locked[1]),
    .bad_word_pulse (rx_bad[1]),
    .good_word_pulse(rx_good[1]),
    .activity       (rx_activity[1]),
    .reg_valid      (rx_b_reg_valid),
    .reg_write      (rx_b_reg_write),
    .reg_addr       (rx_b_reg_addr),
    .reg_wdata      (rx_b_reg_wdata),
    .reg_ack        (rx_b_reg_ack),
    .reg_rdata      (rx_b_reg_rdata),
    .reg_err        (rx_b_reg_err)
  );

  // RX TO HR CROSSINGS
  logic [1:0]  pooled_valid, pooled_ready;
  logic [15:0] pooled_word [2];
  logic [1:0]  locked_hr, activity_hr, bad_hr, good_hr;
  logic [1:0]  rx_clk_of, rx_rst_of;

  assign rx_clk_of = {rx_b_clk, rx_a_clk};
  assign rx_rst_of = {rx_b_rst, rx_a_rst};

  // hr reset of each channel's path, from the rx crossing's read side and its sensor's half of
  // the link monitor to the eng crossing's write side (see SHARED HR SIGNALS)
  logic [1:0] channel_rst;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_rx_cross
    logic        sliced_valid, sliced_ready, fifo_valid, fifo_ready;
    logic [15:0] sliced_word, fifo_word;

    // Register slices on both sides of the crossing keep the block RAM output and the
    // FIFO's full flag off the receiver's and the stamping stage's logic paths.
    stream_slice #(.WIDTH(16)) u_rx_slice (
      .clk      (rx_clk_of[channel]),
      .rst      (rx_rst_of[channel]),
      .flush    (1'b0),
      .in_valid (ev_valid[channel]),
      .in_data  (ev_word[channel]),
      .in_ready (ev_ready[channel]),
      .out_valid(sliced_valid),
      .out_data (sliced_word),
      .out_ready(sliced_ready)
    );

    cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(9)) u_rx_fifo (
      .wr_clk  (rx_clk_of[channel]),
      .wr_rst  (rx_rst_of[channel]),
      .wr_valid(sliced_valid),
      .wr_data (sliced_word),
      .wr_ready(sliced_ready),
      .wr_open (),
      .rd_clk  (hr_clk),
      .rd_rst  (channel_rst[channel]),
      .rd_valid(fifo_valid),
      .rd_data (fifo_word),
      .rd_ready(fifo_ready),
      .wr_level()
    );

    stream_slice #(.WIDTH(16)) u_hr_slice (
      .clk      (hr_clk),
      .rst      (channel_rst[channel]),
      .flush    (1'b0),
      .in_valid (fifo_valid),
      .in_data  (fifo_word),
      .in_ready (fifo_ready),
      .out_valid(pooled_valid[channel]),
      .out_data (pooled_word[channel]),
      .out_ready(pooled_ready[channel])
    );

    sync_bit u_locked_sync   (.clk(hr_clk), .rst(channel_rst[channel]), .d(rx_locked[channel]),   .q(locked_hr[channel]));
    sync_bit u_activity_sync (.clk(hr_clk), .rst(channel_rst[channel]), .d(rx_activity[channel]), .q(activity_hr[channel]));

    toggle_sync u_bad_sync (
      .src_clk  (rx_clk_of[channel]),
      .src_rst  (rx_rst_of[channel]),
      .src_pulse(rx_bad[channel]),
      .dst_clk  (hr_clk),
      .dst_rst  (channel_rst[channel]),
      .dst_pulse(bad_hr[channel])
    );

    toggle_sync u_good_sync (
      .src_clk  (rx_clk_of[channel]),
      .src_rst  (rx_rst_of[channel]),
      .src_pulse(rx_good[channel]),
      .dst_clk  (hr_clk),
      .dst_rst  (channel_rst[channel]),
      .dst_pulse(good_hr[channel])
    );
  end

  // MODULE TIME AND LINK MONITOR
  logic [31:0] now_us, now_ahead_us, now_ahead2_us;
  logic        us_tick, tick_ahead, tick_ahead2;
  logic [1:0]  link_up, link_down_pulse, link_up_pulse;
  logic [31:0] downs_a, downs_b;

  // Module time restarts only at power-up, so an hr soft reset never moves engine time back
  logic hr_por;

  reset_sync u_hr_por (
    .clk    (hr_clk),
    .rst_in (~pll_locked),
    .rst_out(hr_por)
  );

  time_base #(.TIME_START_US(TIME_START_US)) u_time (
    .clk   (hr_clk),
    .rst   (hr_por),
    .now_us      (now_us),
    .us_tick     (us_tick),
    .now_ahead_us (now_ahead_us),
    .tick_ahead   (tick_ahead),
    .now_ahead2_us(now_ahead2_us),
    .tick_ahead2  (tick_ahead2)
  );

  // Sensor B's half of the monitor and its synchronizers sit beside receiver B, so they take
  // channel B's reset, which comes through the midway stage.
  link_monitor u_monitor (
    .clk            (hr_clk),
    .rst            (channel_rst[0]),
    .rst_b          (channel_rst[1]),
    .now_us         (now_us),
    .us_tick        (us_tick),
    .activity       (activity_hr),
    .locked         (locked_hr),
    .bad_word_pulse (bad_hr),
    .good_word_pulse(good_hr),
    .link_up        (link_up),
    .link_down_pulse(link_down_pulse),
    .link_up_pulse  (link_up_pulse),
    .rx_hold        (rx_hold),
    .downs_a        (downs_a),
    .downs_b        (downs_b)
  );

  // CHANNEL PATHS, HYPERRAM CONTROLLERS AND HR TO ENG CROSSINGS
  logic        eng_rst_hr, eng_rst_hr_last, eng_restart_hr;
  logic [1:0]  source_start_eng, source_start_hr;
  logic [1:0]  channel_valid, channel_ready;
  logic [15:0] channel_word [2];
  logic [31:0] drops [2];
  logic [22:0] ring_words [2], ring_peak [2];
  logic [31:0] spilled [2], train_status [2];
  logic [1:0]  spill_mode, backlog;
  logic [15:0] ring_limit [2];
  logic [1:0]  ring_peak_clear;
  logic [1:0]  eng_ch_valid, eng_ch_ready;
  logic [1:0][15:0] eng_ch_word;
  logic [1:0]  eng_fifo_valid, eng_fifo_ready;
  logic [1:0][15:0] eng_fifo_word;

  sync_bit u_eng_rst_sync (.clk(hr_clk), .rst(hr_rst), .d(eng_rst), .q(eng_rst_hr));

  always_ff @(posedge hr_clk or posedge hr_rst) begin
    if (hr_rst) eng_rst_hr_last <= 1'b1;
    else        eng_rst_hr_last <= eng_rst_hr;
  end

  assign eng_restart_hr = eng_rst_hr_last & ~eng_rst_hr;

  // Channel B and its controller sit on the right side, while the time base, the link monitor,
  // the reset controller and the hr register slave stay in the lower left with channel A. One
  // unregistered hop across the device costs nearly an hr_clk period, so channel B reaches them
  // through a register stage placed midway. Its reset comes through the stage too, so the whole
  // of channel B's path (sensor B's half of the link monitor and its synchronizers, the read side
  // of its rx crossing, the channel, the write side of its eng crossing and its controller) enters
  // and leaves reset a cycle behind channel A; everything the stage carries to it is a cycle late
  // as well, and so still meets its first cycle out of reset.
  localparam bit [1:0] MIDWAY_STAGE = 2'b10;  // per channel

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    logic        hr_req_valid, hr_req_write, hr_req_ready, hr_wr_read, hr_rd_valid, hr_done, hr_ready;
    logic [15:0] hr_req_burst, hr_wr_data, hr_rd_data;
    logic [5:0]  hr_wr_index;

    toggle_sync u_source_start_sync (
      .src_clk  (eng_clk),
      .src_rst  (eng_rst),
      .src_pulse(source_start_eng[channel]),
      .dst_clk  (hr_clk),
      .dst_rst  (hr_rst),
      .dst_pulse(source_start_hr[channel])
    );

    // SHARED HR SIGNALS
    if (MIDWAY_STAGE[channel]) begin : gen_reach
      logic [31:0] time_us;
      logic        time_tick;
      logic        link_state, down_pulse, up_pulse, start_pulse, restart_pulse;
      logic        hr_rst_seen;
      logic [15:0] limit;
      logic        peak_clear;
      logic [31:0] drops_seen, spilled_seen, train_seen;
      logic [22:0] ring_words_seen, ring_peak_seen;
      logic        spill_seen;

      // Time is taken from two cycles ahead, so the channel's own copy matches channel A's
      always_ff @(posedge hr_clk) begin
        time_us   <= now_ahead2_us;
        time_tick <= tick_ahead2;
      end

      // Status and register writes, a cycle later than at channel A
      always_ff @(posedge hr_clk or posedge hr_rst)
        if (hr_rst) begin
          link_state    <= 1'b0;
          down_pulse    <= 1'b0;
          up_pulse      <= 1'b0;
          start_pulse   <= 1'b0;
          restart_pulse <= 1'b0;
          limit         <= 16'hFFFF;
          peak_clear    <= 1'b0;
        end else begin
          link_state    <= link_up[channel];
          down_pulse    <= link_down_pulse[channel];
          up_pulse      <= link_up_pulse[channel];
          start_pulse   <= source_start_hr[channel];
          restart_pulse <= eng_restart_hr;
          limit         <= ring_limit[channel];
          peak_clear    <= ring_peak_clear[channel];
        end

      // Channel B's reset. The restart pulse that an hr reset leaves in the first cycle after it
      // reaches channel B in channel B's own first cycle, as at channel A. It starts set, as the
      // reset copies do.
      initial hr_rst_seen = 1'b1;

      always_ff @(posedge hr_clk) hr_rst_seen <= hr_rst;

      // Register slave view, a cycle old
      always_ff @(posedge hr_clk) begin
        drops_seen      <= drops[channel];
        ring_words_seen <= ring_words[channel];
        ring_peak_seen  <= ring_peak[channel];
        spilled_seen    <= spilled[channel];
        train_seen      <= train_status[channel];
      end

      // Spill mode on its way to the merger, so the crossing starts midway
      always_ff @(posedge hr_clk) spill_seen <= spill_mode[channel];
    end else begin : gen_reach
      logic [31:0] time_us;
      logic        time_tick;
      logic        link_state, down_pulse, up_pulse, start_pulse, restart_pulse;
      logic        hr_rst_seen;
      logic [15:0] limit;
      logic        peak_clear;
      logic [31:0] drops_seen, spilled_seen, train_seen;
      logic [22:0] ring_words_seen, ring_peak_seen;
      logic        spill_seen;

      assign hr_rst_seen     = hr_rst;
      assign time_us         = now_ahead_us;
      assign time_tick       = tick_ahead;
      assign link_state      = link_up[channel];
      assign down_pulse      = link_down_pulse[channel];
      assign up_pulse        = link_up_pulse[channel];
      assign start_pulse     = source_start_hr[channel];
      assign restart_pulse   = eng_restart_hr;
      assign limit           = ring_limit[channel];
      assign peak_clear      = ring_peak_clear[channel];
      assign drops_seen      = drops[channel];
      assign ring_words_seen = ring_words[channel];
      assign ring_peak_seen  = ring_peak[channel];
      assign spilled_seen    = spilled[channel];
      assign train_seen      = train_status[channel];
      assign spill_seen      = spill_mode[channel];
    end

    assign channel_rst[channel] = gen_reach.hr_rst_seen;

    channel_path u_channel (
      .clk               (hr_clk),
      .rst               (channel_rst[channel]),
      .now_ahead_us      (gen_reach.time_us),
      .tick_ahead        (gen_reach.time_tick),
      .in_valid          (pooled_valid[channel]),
      .in_word           (pooled_word[channel]),
      .in_ready          (pooled_ready[channel]),
      .link_up           (gen_reach.link_state),
      .link_down_pulse   (gen_reach.down_pulse),
      .link_up_pulse     (gen_reach.up_pulse),
      .eng_restart_pulse (gen_reach.restart_pulse),
      .source_start_pulse(gen_reach.start_pulse),
      .out_valid         (channel_valid[channel]),
      .out_word          (channel_word[channel]),
      .out_ready         (channel_ready[channel]),
      .drops             (drops[channel]),
      .read_time_us      (),
      .ring_limit        (gen_reach.limit),
      .ring_words        (ring_words[channel]),
      .ring_peak         (ring_peak[channel]),
      .ring_peak_clear   (gen_reach.peak_clear),
      .spilled           (spilled[channel]),
      .spill             (spill_mode[channel]),
      .hr_req_valid      (hr_req_valid),
      .hr_req_write      (hr_req_write),
      .hr_req_burst      (hr_req_burst),
      .hr_req_ready      (hr_req_ready),
      .hr_wr_read        (hr_wr_read),
      .hr_wr_index       (hr_wr_index),
      .hr_wr_data        (hr_wr_data),
      .hr_rd_valid       (hr_rd_valid),
      .hr_rd_data        (hr_rd_data),
      .hr_done           (hr_done),
      .hr_ready          (hr_ready)
    );

    sync_bit u_spill_sync (.clk(eng_clk), .rst(eng_rst), .d(gen_reach.spill_seen), .q(backlog[channel]));

    // The controller and its I/O cells sit beside their own bank, far from the reset controller,
    // so they take the channel's reset through a local register copy. It trails the channel's
    // reset by three cycles (hr_rst by three at channel A and four at channel B), while the ring
    // is held anyway and asks for nothing until the controller is ready.
    logic hr_ctrl_rst;

    reset_pipe u_hr_rst_pipe (.clk(hr_clk), .rst_in(channel_rst[channel]), .rst_out(hr_ctrl_rst));

    assign hr_io_rst[channel] = hr_ctrl_rst;

    hyperram_ctrl u_hyperram (
      .clk         (hr_clk),
      .rst         (hr_ctrl_rst),
      .req_valid   (hr_req_valid),
      .req_write   (hr_req_write),
      .req_burst   (hr_req_burst),
      .req_ready   (hr_req_ready),
      .wr_read     (hr_wr_read),
      .wr_index    (hr_wr_index),
      .wr_data     (hr_wr_data),
      .rd_valid    (hr_rd_valid),
      .rd_data     (hr_rd_data),
      .done        (hr_done),
      .ready       (hr_ready),
      .train_status(train_status[channel]),
      .dq_out      (hr_dq_out[channel]),
      .dq_oe       (hr_dq_oe[channel]),
      .rwds_out    (hr_rwds_out[channel]),
      .rwds_oe     (hr_rwds_oe[channel]),
      .cs_n        (hr_cs_n[channel]),
      .ck_en       (hr_ck_en[channel]),
      .hr_reset_n  (hr_reset_n[channel]),
      .dq_in       (hr_dq_in[channel]),
      .rwds_in     (hr_rwds_in[channel]),
      .delay_tap   (hr_delay_tap[channel]),
      .delay_load  (hr_delay_load[channel])
    );

    // The crossing and its block RAM sit with the dispatcher, 35 rows from the channel, so the
    // channel's output valid reaches the crossing's write take and full flag through a slice.
    // The slice takes nothing while the crossing is closed, and an eng restart flushes it,
    // because the channel sends its post-reset group first and counts every word it has handed
    // on as sent. The slice thus loses only words that the crossing would have lost, those
    // taken before the closing reached the channel. The crossing is still closed at the restart,
    // since its write side opens only after its read side has left reset and settled.
    logic        sliced_valid, sliced_ready, slice_ready, crossing_open;
    logic [15:0] sliced_word;

    assign channel_ready[channel] = slice_ready && crossing_open;

    stream_slice #(.WIDTH(16)) u_hr_out_slice (
      .clk      (hr_clk),
      .rst      (channel_rst[channel]),
      .flush    (gen_reach.restart_pulse),
      .in_valid (channel_valid[channel] && crossing_open),
      .in_data  (channel_word[channel]),
      .in_ready (slice_ready),
      .out_valid(sliced_valid),
      .out_data (sliced_word),
      .out_ready(sliced_ready)
    );

`ifndef SYNTHESIS
    // Judged only out of reset: in a simulation that starts flops at random, the first edge still
    // sees the ready flop as it started, before its reset has acted.
    /* verilator coverage_off */
    always @(posedge hr_clk)
      if (!channel_rst[channel] && gen_reach.restart_pulse && sliced_ready)
        $fatal(1, "channel %0d: eng crossing open at the restart flush", channel);
    /* verilator coverage_on */
`endif

    // The crossing's block RAM is written from registers rather than from the slice
    cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(10), .WRITE_STAGE(1'b1)) u_eng_fifo (
      .wr_clk  (hr_clk),
      .wr_rst  (channel_rst[channel]),
      .wr_valid(sliced_valid),
      .wr_data (sliced_word),
      .wr_ready(sliced_ready),
      .wr_open (crossing_open),
      .rd_clk  (eng_clk),
      .rd_rst  (eng_rst),
      .rd_valid(eng_fifo_valid[channel]),
      .rd_data (eng_fifo_word[channel]),
      .rd_ready(eng_fifo_ready[channel]),
      .wr_level()
    );

    // The slice is placed with the dispatcher, so the take decision reaches only local flops
    // and not the crossing's read pointer, which sits with the channel.
    stream_slice #(.WIDTH(16)) u_eng_slice (
      .clk      (eng_clk),
      .rst      (eng_rst),
      .flush    (1'b0),
      .in_valid (eng_fifo_valid[channel]),
      .in_data  (eng_fifo_word[channel]),
      .in_ready (eng_fifo_ready[channel]),
      .out_valid(eng_ch_valid[channel]),
      .out_data (eng_ch_word[channel]),
      .out_ready(eng_ch_ready[channel])
    );
  end

  hr_regs u_hr_regs (
    .clk              (hr_clk),
    .rst              (hr_rst),
    .reg_valid        (hr_reg_valid),
    .reg_write        (hr_reg_write),
    .reg_addr         (hr_reg_addr),
    .reg_wdata        (hr_reg_wdata),
    .reg_ack          (hr_reg_ack),
    .reg_rdata        (hr_reg_rdata),
    .reg_err          (hr_reg_err),
    .now_us           (now_us),
    .link_up          (link_up),
    .drops_a          (gen_channel[0].gen_reach.drops_seen),
    .drops_b          (gen_channel[1].gen_reach.drops_seen),
    .downs_a          (downs_a),
    .downs_b          (downs_b),
    .ring_words_a     (gen_channel[0].gen_reach.ring_words_seen),
    .ring_words_b     (gen_channel[1].gen_reach.ring_words_seen),
    .ring_peak_a      (gen_channel[0].gen_reach.ring_peak_seen),
    .ring_peak_b      (gen_channel[1].gen_reach.ring_peak_seen),
    .spilled_a        (gen_channel[0].gen_reach.spilled_seen),
    .spilled_b        (gen_channel[1].gen_reach.spilled_seen),
    .train_a          (gen_channel[0].gen_reach.train_seen),
    .train_b          (gen_channel[1].gen_reach.train_seen),
    .ring_limit_a     (ring_limit[0]),
    .ring_limit_b     (ring_limit[1]),
    .ring_peak_clear_a(ring_peak_clear[0]),
    .ring_peak_clear_b(ring_peak_clear[1])
  );

  // DISPATCHER
  logic [31:0]      now_eng;
  logic [1:0]       grp_valid, credit_return;
  op_t  [1:0]       grp_op;
  logic [MAPS-1:0]  cfg_we;
  wire  [MAPS-1:0]  engine_busy;
  logic [5:0]       cfg_addr;
  logic [15:0]      cfg_data;
  logic [15:0]      merge_window_us;

  // Region mask writes, limit and counter reads between the dispatcher and the merger
  logic                  mask_write_valid, mask_clear_valid, count_read_valid, count_read_done;
  logic [10:0]           mask_write_addr;
  logic [7:0]            mask_write_bits;
  logic [1:0]            mask_write_map, swap_taken;
  logic [9:0]            mask_clear_addr;
  logic [MAPS-1:0][19:0] limit_shadow;
  logic [2:0]            count_read_index;
  logic [31:0]           count_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             take_valid, take_channel;  // testbench tap
  logic [15:0]      take_word;
  /* verilator lint_on UNUSEDSIGNAL */

  gray_time_sync u_time_sync (
    .src_clk (hr_clk),
    .src_rst (hr_por),
    .src_time(now_us),
    .dst_clk (eng_clk),
    .dst_rst (eng_rst),
    .dst_time(now_eng)
  );

  dispatcher #(.STEREO(STEREO)) u_dispatcher (
    .clk               (eng_clk),
    .rst               (eng_rst),
    .now_us            (now_eng),
    .ch_valid          (eng_ch_valid),
    .ch_word           (eng_ch_word),
    .ch_ready          (eng_ch_ready),
    .source_start_pulse(source_start_eng),
    .grp_valid         (grp_valid),
    .grp_op            (grp_op),
    .credit_return     (credit_return),
    .engines_busy      (|engine_busy),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .reg_valid         (eng_reg_valid),
    .reg_write         (eng_reg_write),
    .reg_addr          (eng_reg_addr),
    .reg_wdata         (eng_reg_wdata),
    .reg_ack           (eng_reg_ack),
    .reg_rdata         (eng_reg_rdata),
    .reg_err           (eng_reg_err),
    .merge_window_us   (merge_window_us),
    .mask_write_valid  (mask_write_valid),
    .mask_write_addr   (mask_write_addr),
    .mask_write_bits   (mask_write_bits),
    .mask_write_map    (mask_write_map),
    .mask_clear_valid  (mask_clear_valid),
    .mask_clear_addr   (mask_clear_addr),
    .limit_shadow      (limit_shadow),
    .count_read_valid  (count_read_valid),
    .count_read_index  (count_read_index),
    .swap_taken        (swap_taken),
    .count_read_done   (count_read_done),
    .count_read_data   (count_read_data),
    .take_valid        (take_valid),
    .take_channel      (take_channel),
    .take_word         (take_word)
  );

  // BROADCAST HUBS
  // One registered hub per engine pair. In the mono image both pairs take group 0.
  logic hub_upper_valid, hub_lower_valid;
  op_t  hub_upper_op, hub_lower_op;

  logic [1:0]      hub_upper_cfg_we, hub_lower_cfg_we;
  logic [5:0]      hub_upper_cfg_addr, hub_lower_cfg_addr;
  logic [15:0]     hub_upper_cfg_data, hub_lower_cfg_data;

  op_hub u_hub_upper (
    .clk         (eng_clk),
    .rst         (eng_rst),
    .in_valid    (grp_valid[0]),
    .in_op       (grp_op[0]),
    .in_cfg_we   (cfg_we[1:0]),
    .in_cfg_addr (cfg_addr),
    .in_cfg_data (cfg_data),
    .out_valid   (hub_upper_valid),
    .out_op      (hub_upper_op),
    .out_cfg_we  (hub_upper_cfg_we),
    .out_cfg_addr(hub_upper_cfg_addr),
    .out_cfg_data(hub_upper_cfg_data)
  );

  op_hub u_hub_lower (
    .clk         (eng_clk),
    .rst         (eng_rst),
    .in_valid    (STEREO ? grp_valid[1] : grp_valid[0]),
    .in_op       (STEREO ? grp_op[1] : grp_op[0]),
    .in_cfg_we   (cfg_we[3:2]),
    .in_cfg_addr (cfg_addr),
    .in_cfg_data (cfg_data),
    .out_valid   (hub_lower_valid),
    .out_op      (hub_lower_op),
    .out_cfg_we  (hub_lower_cfg_we),
    .out_cfg_addr(hub_lower_cfg_addr),
    .out_cfg_data(hub_lower_cfg_data)
  );

  // ENGINES
  wire [MAPS-1:0]        fe_valid;
  wire entry_t [MAPS-1:0] fe_entry;
  wire [MAPS-1:0][24:0]  fe_mask;

  engine #(.MAP(0)) u_engine0 (
    .clk       (eng_clk),
    .rst       (eng_rst),
    .op_valid  (hub_upper_valid),
    .op        (hub_upper_op),
    .cfg_we    (hub_upper_cfg_we[0]),
    .cfg_addr  (hub_upper_cfg_addr),
    .cfg_data  (hub_upper_cfg_data),
    .fe_valid  (fe_valid[0]),
    .fe_entry  (fe_entry[0]),
    .fe_mask   (fe_mask[0]),
    .clear_busy(engine_busy[0])
  );

  engine #(.MAP(1)) u_engine1 (
    .clk       (eng_clk),
    .rst       (eng_rst),
    .op_valid  (hub_upper_valid),
    .op        (hub_upper_op),
    .cfg_we    (hub_upper_cfg_we[1]),
    .cfg_addr  (hub_upper_cfg_addr),
    .cfg_data  (hub_upper_cfg_data),
    .fe_valid  (fe_valid[1]),
    .fe_entry  (fe_entry[1]),
    .fe_mask   (fe_mask[1]),
    .clear_busy(engine_busy[1])
  );

  engine #(.MAP(2)) u_engine2 (
    .clk       (eng_clk),
    .rst       (eng_rst),
    .op_valid  (hub_lower_valid),
    .op        (hub_lower_op),
    .cfg_we    (hub_lower_cfg_we[0]),
    .cfg_addr  (hub_lower_cfg_addr),
    .cfg_data  (hub_lower_cfg_data),
    .fe_valid  (fe_valid[2]),
    .fe_entry  (fe_entry[2]),
    .fe_mask   (fe_mask[2]),
    .clear_busy(engine_busy[2])
  );

  engine #(.MAP(3)) u_engine3 (
    .clk       (eng_clk),
    .rst       (eng_rst),
    .op_valid  (hub_lower_valid),
    .op        (hub_lower_op),
    .cfg_we    (hub_lower_cfg_we[1]),
    .cfg_addr  (hub_lower_cfg_addr),
    .cfg_data  (hub_lower_cfg_data),
    .fe_valid  (fe_valid[3]),
    .fe_entry  (fe_entry[3]),
    .fe_mask   (fe_mask[3]),
    .clear_busy(engine_busy[3])
  );

  // OUTPUT MERGER AND ENG TO USB CROSSING
  logic        merged_valid, merged_ready;
  logic [31:0] merged_word;
  logic        stream_valid, stream_ready;
  logic [31:0] stream_word;
  logic        fifo_valid, fifo_ready;
  logic [31:0] fifo_word;

  output_merger #(.STEREO(STEREO)) u_merger (
    .clk            (eng_clk),
    .rst            (eng_rst),
    .now_us         (now_eng),
    .merge_window_us(merge_window_us),
    .backlog        (backlog),
    .fe_valid       (fe_valid),
    .fe_entry       (fe_entry),
    .fe_mask        (fe_mask),
    .credit_return  (credit_return),
    .out_valid      (merged_valid),
    .out_word       (merged_word),
    .out_ready      (merged_ready),
    .overflow       (),
    .mask_write_valid(mask_write_valid),
    .mask_write_addr (mask_write_addr),
    .mask_write_bits (mask_write_bits),
    .mask_write_map  (mask_write_map),
    .mask_clear_valid(mask_clear_valid),
    .mask_clear_addr (mask_clear_addr),
    .limit_shadow    (limit_shadow),
    .count_read_valid(count_read_valid),
    .count_read_index(count_read_index),
    .swap_taken      (swap_taken),
    .count_read_done (count_read_done),
    .count_read_data (count_read_data)
  );

  cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) u_out_fifo (
    .wr_clk  (eng_clk),
    .wr_rst  (eng_rst),
    .wr_valid(merged_valid),
    .wr_data (merged_word),
    .wr_ready(merged_ready),
    .wr_open (),
    .rd_clk  (usb_clk),
    .rd_rst  (usb_rst),
    .rd_valid(fifo_valid),
    .rd_data (fifo_word),
    .rd_ready(fifo_ready),
    .wr_level()
  );

  // The bridge sits under its pads at the top edge, so one register stage splits the way from the
  // crossing's block RAM to it. A second stage beside the bridge takes the bridge's ready, which
  // follows TXE# and RXF# in the same cycle, so that it reaches only local flops.
  logic        midway_valid, midway_ready;
  logic [31:0] midway_word;

  stream_slice #(.WIDTH(32)) u_out_slice (
    .clk      (usb_clk),
    .rst      (usb_rst),
    .flush    (1'b0),
    .in_valid (fifo_valid),
    .in_data  (fifo_word),
    .in_ready (fifo_ready),
    .out_valid(midway_valid),
    .out_data (midway_word),
    .out_ready(midway_ready)
  );

  stream_slice #(.WIDTH(32)) u_bridge_slice (
    .clk      (usb_clk),
    .rst      (usb_rst),
    .flush    (1'b0),
    .in_valid (midway_valid),
    .in_data  (midway_word),
    .in_ready (midway_ready),
    .out_valid(stream_valid),
    .out_data (stream_word),
    .out_ready(stream_ready)
  );

  // LINK STATUS INTO THE PRIORITY PATH
  logic        status_valid, status_ready;
  logic [25:0] status_word;
  logic [3:0]  sticky, status_clear;

  status_path u_status (
    .hr_clk      (hr_clk),
    .hr_rst      (hr_rst),
    .link_up     (link_up),
    .usb_clk     (usb_clk),
    .usb_rst     (usb_rst),
    .status_valid(status_valid),
    .status      (status_word),
    .status_ready(status_ready),
    .sticky      (sticky),
    .status_clear(status_clear)
  );

  // BRIDGE AND REGISTER MASTER
  logic        cmd_valid, cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_valid, rsp_two, rsp_ready, rsp_sent;
  logic [31:0] rsp_word0, rsp_word1;

  usb_bridge u_bridge (
    .clk         (usb_clk),
    .rst         (usb_rst),
    .data_in     (usb_data_in),
    .data_out    (usb_data_out),
    .data_hiz    (usb_data_hiz),
    .be_in       (usb_be_in),
    .be_out      (usb_be_out),
    .be_hiz      (usb_be_hiz),
    .txe_n       (usb_txe_n),
    .rxf_n       (usb_rxf_n),
    .wr_n        (usb_wr_n),
    .rd_n        (usb_rd_n),
    .oe_n        (usb_oe_n),
    .siwu_n      (usb_siwu_n),
    .st_valid    (stream_valid),
    .st_word     (stream_word),
    .st_ready    (stream_ready),
    .status_valid(status_valid),
    .status      (status_word),
    .status_ready(status_ready),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_word0   (rsp_word0),
    .rsp_two     (rsp_two),
    .rsp_word1   (rsp_word1),
    .rsp_ready   (rsp_ready),
    .rsp_sent    (rsp_sent)
  );

  assign usb_reset_n = ~usb_rst;

  // REGISTER STAGES AT THE FAR TARGETS
  // The crossing's target side is placed near the bridge, so one register stage in each far
  // domain keeps the long route off the register decode. The crossing waits for the acknowledge.
  logic        hr_bus_valid, hr_bus_write, hr_bus_ack, hr_bus_err;
  logic [15:0] hr_bus_addr;
  logic [31:0] hr_bus_wdata, hr_bus_rdata;

  reg_stage u_hr_reg_stage (
    .clk       (hr_clk),
    .rst       (hr_rst),
    .up_valid  (hr_bus_valid),
    .up_write  (hr_bus_write),
    .up_addr   (hr_bus_addr),
    .up_wdata  (hr_bus_wdata),
    .up_ack    (hr_bus_ack),
    .up_rdata  (hr_bus_rdata),
    .up_err    (hr_bus_err),
    .down_valid(hr_reg_valid),
    .down_write(hr_reg_write),
    .down_addr (hr_reg_addr),
    .down_wdata(hr_reg_wdata),
    .down_ack  (hr_reg_ack),
    .down_rdata(hr_reg_rdata),
    .down_err  (hr_reg_err)
  );

  logic        rx_a_bus_valid, rx_a_bus_write, rx_a_bus_ack, rx_a_bus_err;
  logic [15:0] rx_a_bus_addr;
  logic [31:0] rx_a_bus_wdata, rx_a_bus_rdata;

  reg_stage u_rx_a_reg_stage (
    .clk       (rx_a_clk),
    .rst       (rx_a_rst),
    .up_valid  (rx_a_bus_valid),
    .up_write  (rx_a_bus_write),
    .up_addr   (rx_a_bus_addr),
    .up_wdata  (rx_a_bus_wdata),
    .up_ack    (rx_a_bus_ack),
    .up_rdata  (rx_a_bus_rdata),
    .up_err    (rx_a_bus_err),
    .down_valid(rx_a_reg_valid),
    .down_write(rx_a_reg_write),
    .down_addr (rx_a_reg_addr),
    .down_wdata(rx_a_reg_wdata),
    .down_ack  (rx_a_reg_ack),
    .down_rdata(rx_a_reg_rdata),
    .down_err  (rx_a_reg_err)
  );

  logic        rx_b_bus_valid, rx_b_bus_write, rx_b_bus_ack, rx_b_bus_err;
  logic [15:0] rx_b_bus_addr;
  logic [31:0] rx_b_bus_wdata, rx_b_bus_rdata;

  reg_stage u_rx_b_reg_stage (
    .clk       (rx_b_clk),
    .rst       (rx_b_rst),
    .up_valid  (rx_b_bus_valid),
    .up_write  (rx_b_bus_write),
    .up_addr   (rx_b_bus_addr),
    .up_wdata  (rx_b_bus_wdata),
    .up_ack    (rx_b_bus_ack),
    .up_rdata  (rx_b_bus_rdata),
    .up_err    (rx_b_bus_err),
    .down_valid(rx_b_reg_valid),
    .down_write(rx_b_reg_write),
    .down_addr (rx_b_reg_addr),
    .down_wdata(rx_b_reg_wdata),
    .down_ack  (rx_b_reg_ack),
    .down_rdata(rx_b_reg_rdata),
    .down_err  (rx_b_reg_err)
  );

  reg_master u_reg_master (
    .clk           (usb_clk),
    .rst           (usb_rst),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_word0     (rsp_word0),
    .rsp_two       (rsp_two),
    .rsp_word1     (rsp_word1),
    .rsp_ready     (rsp_ready),
    .usb_reg_valid (usb_reg_valid),
    .usb_reg_write (usb_reg_write),
    .usb_reg_addr  (usb_reg_addr),
    .usb_reg_wdata (usb_reg_wdata),
    .usb_reg_ack   (usb_reg_ack),
    .usb_reg_rdata (usb_reg_rdata),
    .usb_reg_err   (usb_reg_err),
    .hr_clk        (hr_clk),
    .hr_rst        (hr_rst),
    .hr_reg_valid  (hr_bus_valid),
    .hr_reg_write  (hr_bus_write),
    .hr_reg_addr   (hr_bus_addr),
    .hr_reg_wdata  (hr_bus_wdata),
    .hr_reg_ack    (hr_bus_ack),
    .hr_reg_rdata  (hr_bus_rdata),
    .hr_reg_err    (hr_bus_err),
    .eng_clk       (eng_clk),
    .eng_rst       (eng_rst),
    .eng_reg_valid (eng_reg_valid),
    .eng_reg_write (eng_reg_write),
    .eng_reg_addr  (eng_reg_addr),
    .eng_reg_wdata (eng_reg_wdata),
    .eng_reg_ack   (eng_reg_ack),
    .eng_reg_rdata (eng_reg_rdata),
    .eng_reg_err   (eng_reg_err),
    .rx_a_clk      (rx_a_clk),
    .rx_a_rst      (rx_a_rst),
    .rx_a_reg_valid(rx_a_bus_valid),
    .rx_a_reg_write(rx_a_bus_write),
    .rx_a_reg_addr (rx_a_bus_addr),
    .rx_a_reg_wdata(rx_a_bus_wdata),
    .rx_a_reg_ack  (rx_a_bus_ack),
    .rx_a_reg_rdata(rx_a_bus_rdata),
    .rx_a_reg_err  (rx_a_bus_err),
    .rx_b_clk      (rx_b_clk),
    .rx_b_rst      (rx_b_rst),
    .rx_b_reg_valid(rx_b_bus_valid),
    .rx_b_reg_write(rx_b_bus_write),
    .rx_b_reg_addr (rx_b_bus_addr),
    .rx_b_reg_wdata(rx_b_bus_wdata),
    .rx_b_reg_ack  (rx_b_bus_ack),
    .rx_b_reg_rdata(rx_b_bus_rdata),
    .rx_b_reg_err  (rx_b_bus_err)
  );

  usb_regs #(.STEREO(STEREO)) u_usb_regs (
    .clk         (usb_clk),
    .rst         (usb_rst),
    .reg_valid   (usb_reg_valid),
    .reg_write   (usb_reg_write),
    .reg_addr    (usb_reg_addr),
    .reg_wdata   (usb_reg_wdata),
    .reg_ack     (usb_reg_ack),
    .reg_rdata   (usb_reg_rdata),
    .reg_err     (usb_reg_err),
    .rsp_sent    (rsp_sent),
    .sticky      (sticky),
    .status_clear(status_clear),
    .soft_reset  (soft_reset),
    .flash_clk   (),
    .flash_mosi  (flash_mosi),
    .flash_cs_n  (flash_cs_n),
    .flash_miso  (flash_miso),
    .programn_n  (programn_n)
  );

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // STATUS LEDS
  assign led = {~sticky[3], ~sticky[2], link_up};

endmodule
