// Event dispatcher: takes both channel streams and issues ordered operations to the engine groups.
module dispatcher
  import snn_pkg::*;
#(
  parameter bit STEREO = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           now_us,           // operations run on stream time only
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]            ch_valid,
  input  logic [1:0][15:0]      ch_word,
  output logic [1:0]            ch_ready,
  output logic [1:0]            source_start_pulse,

  output logic [1:0]            grp_valid,
  output op_t [1:0]             grp_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            credit_return,    // bit 1 unused in the mono image
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  engines_busy,     // any engine clearing its banks

  output logic [MAPS-1:0]       cfg_we,
  output logic [5:0]            cfg_addr,
  output logic [15:0]           cfg_data,

  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err,

  output logic [15:0]           merge_window_us,

  output logic                  mask_write_valid,   // one word into the merger's mask copy
  output logic [10:0]           mask_write_addr,
  output logic [7:0]            mask_write_bits,
  output logic [1:0]            mask_write_map,
  output logic                  mask_clear_valid,   // clear step on both of its ports
  output logic [9:0]            mask_clear_addr,
  output logic [MAPS-1:0][19:0] limit_shadow,       // {k, N} per map
  output logic                  count_read_valid,
  output logic [2:0]            count_read_index,   // {limit drops, map}
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            swap_taken,
  input  logic                  count_read_done,
  input  logic [31:0]           count_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  take_valid,
  output logic                  take_channel,
  output logic [15:0]           take_word
);

  localparam int GROUPS = STEREO ? 2 : 1;
  localparam logic [MAPS-1:0] GROUP0_MAPS = STEREO ? 4'b0011 : 4'b1111;
  localparam logic [MAPS-1:0] GROUP1_MAPS = 4'b1100;

  localparam logic [1:0] ITEM_EVENT  = 2'd0;
  localparam logic [1:0] ITEM_MARKER = 2'd1;
  localparam logic [1:0] ITEM_FULL   = 2'd2;

  typedef enum logic [1:0] {SRC_ISSUE, SRC_WAIT_FULL, SRC_WAIT_TIME} source_state_t;

  // Serial-number order on the 32-bit microsecond count, which wraps every 2^32 us
  function automatic logic at_or_after(input logic [31:0] a, input logic [31:0] b);
    return 32'(a - b) < 32'h8000_0000;
  endfunction

  logic running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) running <= 1'b0;
    else     running <= 1'b1;
  end

  // GROUP INTERFACE
  localparam int QUEUE_DEPTH = 4;

  logic [1:0]         push_valid;
  logic               push_swap;
  logic [1:0][2:0]    queue_level;
  logic [1:0]         swap_pending;
  logic [1:0]         count_event, count_scrub, count_op, count_stall, count_channel, count_idle, count_idle_channel;
  logic [MAPS-1:0][2:0] shadow_shift;

  // CHANNEL STATE
  logic [1:0][1:0]    full_phase;
  logic [1:0][3:0]    full_kind;
  logic [1:0][15:0]   full_high;
  logic [1:0]         full_ahead;        // high half ahead if the low half does not borrow
  logic [1:0]         full_ahead_borrow; // high half ahead if it does
  logic [1:0]         channel_known;     // full time taken since reset
  logic [1:0][31:0]   channel_time;
  logic [1:0][18:0]   channel_upper_next; // channel_time[31:13] + 1, for a marker that wraps
  logic               last_pick;
  logic               source;            // channel feeding group 0 in the mono image
  logic               source_request;
  logic               source_write_due;  // R_SOURCE write still in the request pipeline
  source_state_t      source_state;
  logic [31:0]        switch_time;
  logic [1:0]         swap_armed;
  logic [1:0][31:0]   swap_at;

  // TAKE ARBITRATION
  // A word is taken only if its group queue can hold it and every word still
  // in the decode and process stages. A drained channel skips that test unless
  // a source switch could make its word an issuing one.
  logic        taken_valid, taken_channel;
  logic [15:0] taken_word;
  logic        item_valid;
  logic [1:0]  wants;
  logic        pick;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic drain_safe, room;
      drain_safe = !STEREO && c[0] != source && source_request == source && !source_write_due;
      room       = 3'(queue_level[STEREO ? c : 0]) + 3'(taken_valid) + 3'(item_valid) < 3'(QUEUE_DEPTH);
      wants[c]   = running && ch_valid[c] && (drain_safe || room);
    end
    pick         = (wants == 2'b11) ? !last_pick : wants[1];
    take_valid   = |wants;
    take_channel = pick;
    take_word    = ch_word[pick];
    ch_ready     = {wants[1] && pick, wants[0] && !pick};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_pick     <= 1'b0;
      taken_valid   <= 1'b0;
      taken_channel <= 1'b0;
      taken_word    <= '0;
    end else begin
      if (take_valid) last_pick <= pick;
      taken_valid   <= take_valid;
      taken_channel <= pick;
      taken_word    <= take_word;
    end
  end

  // WORD DECODE
  localparam logic [1:0] ITEM_ILLEGAL = 2'd3;

  logic [1:0]  item_kind;
  logic        item_channel;
  logic [15:0] item_word;
  logic [31:0] item_time;       // event: channel time; marker and full time: new channel time
  logic [3:0]  item_mark;
  logic        decoded_full, decoded_item, decoded_header;
  logic [1:0]  decoded_kind;
  logic [31:0] decoded_time;
  logic [31:0] taken_base;

  assign taken_base = channel_time[taken_channel];

  // The unwrapped marker time feeds the source switch compare within the cycle, so the carry into
  // the upper bits only selects a sum that was formed when the channel time was written.
  logic [18:0] taken_upper_next;

  assign taken_upper_next = channel_upper_next[taken_channel];

`ifndef SYNTHESIS
  /* verilator coverage_off */
  for (genvar c = 0; c < 2; c++) begin : gen_upper_check
    logic [31:0] time_now;

    assign time_now = channel_time[c];

    always @(posedge clk)
      if (running && channel_upper_next[c] != time_now[31:13] + 19'd1)
        $fatal(1, "dispatcher: channel %0d upper sum %h against time %h", c, channel_upper_next[c], time_now);
  end
  /* verilator coverage_on */
`endif

  always_comb begin
    logic [31:0] base;
    logic [1:0]  phase;
    logic        is_header, is_marker, is_event;
    base  = taken_base;
    phase = full_phase[taken_channel];
    is_header = taken_word[15:12] == CW_FULL;
    is_marker = taken_word[15:13] == CW_MARKER;
    is_event  = taken_word[15:8] < 8'(MAP_W) && taken_word[7:1] < 7'(MAP_H);
    decoded_full  = phase == 2'd2;
    decoded_kind  = decoded_full ? ITEM_FULL : is_marker ? ITEM_MARKER : is_event ? ITEM_EVENT : ITEM_ILLEGAL;
    decoded_item  = taken_valid && (decoded_full || (phase == 2'd0 && !is_header));
    decoded_header = taken_valid && phase == 2'd0 && is_header;

    // A full time behind the channel time is held at the channel time. One
    // more than 2^31 us behind cannot be told from one ahead and is taken.
    if (decoded_full) begin
      if (!channel_known[taken_channel]
          || (taken_word < base[15:0] ? full_ahead_borrow[taken_channel] : full_ahead[taken_channel]))
        decoded_time = {full_high[taken_channel], taken_word};
      else
        decoded_time = base;
    end else if (is_marker) begin
      decoded_time = {taken_word[12:0] < base[12:0] ? taken_upper_next : base[31:13], taken_word[12:0]};
    end else begin
      decoded_time = base;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      full_phase        <= '0;
      full_kind         <= '0;
      full_high         <= '0;
      full_ahead        <= '0;
      full_ahead_borrow <= '0;
      channel_known     <= '0;
      channel_time      <= '0;
      channel_upper_next <= {19'd1, 19'd1};
      item_valid        <= 1'b0;
      item_kind         <= '0;
      item_channel      <= 1'b0;
      item_word         <= '0;
      item_time         <= '0;
      item_mark         <= '0;
    end else begin
      if (decoded_header) begin
        full_kind[taken_channel]  <= taken_word[11:8];
        full_phase[taken_channel] <= 2'd1;
      end else if (taken_valid && full_phase[taken_channel] == 2'd1) begin
        logic [15:0] high_diff;
        high_diff = taken_word - taken_base[31:16];
        full_high[taken_channel]         <= taken_word;
        full_ahead[taken_channel]        <= high_diff < 16'h8000;
        full_ahead_borrow[taken_channel] <= 16'(high_diff - 16'd1) < 16'h8000;
        full_phase[taken_channel]        <= 2'd2;
      end else if (taken_valid && decoded_full) begin
        full_phase[taken_channel] <= 2'd0;
      end

      if (decoded_item && (decoded_kind == ITEM_MARKER || decoded_kind == ITEM_FULL)) begin
        channel_time[taken_channel]       <= decoded_time;
        channel_upper_next[taken_channel] <= decoded_time[31:13] + 19'd1;
      end
      if (decoded_item && decoded_kind == ITEM_FULL)
        channel_known[taken_channel] <= 1'b1;

      item_valid   <= decoded_item;
      item_kind    <= decoded_kind;
      item_channel <= taken_channel;
      item_word    <= taken_word;
      item_time    <= decoded_time;
      item_mark    <= full_kind[taken_channel];
    end
  end

  // ISSUE DECISION
  logic forward;
  logic start_switch;
  logic item_group;
  logic item_time_kind;
  logic item_after_switch;      // at_or_after(item_time, switch_time), registered with the item

  always_comb begin
    item_time_kind = item_kind == ITEM_MARKER || item_kind == ITEM_FULL;
    item_group     = STEREO ? item_channel : 1'b0;
    forward        = 1'b0;
    start_switch   = 1'b0;
    if (STEREO) begin
      forward = item_kind != ITEM_ILLEGAL;
    end else if (item_channel == source) begin
      case (source_state)
        SRC_ISSUE:     forward = item_kind != ITEM_ILLEGAL;
        SRC_WAIT_FULL: forward = item_kind == ITEM_FULL && item_after_switch;
        default:       forward = item_time_kind && item_after_switch;
      endcase
      start_switch = forward && item_kind == ITEM_MARKER && source_request != source;
    end
    push_swap  = swap_armed[item_group] && item_kind != ITEM_ILLEGAL && at_or_after(item_time, swap_at[item_group]);
    push_valid = '0;
    push_valid[item_group] = item_valid && forward;
  end

  // CHANNEL AND SOURCE UPDATE
  logic [1:0] discard_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      source             <= 1'b0;
      source_state       <= SRC_ISSUE;
      switch_time        <= '0;
      source_start_pulse <= '0;
      discard_count      <= '0;
    end else begin
      source_start_pulse <= '0;
      discard_count      <= '0;
      if (item_valid) begin
        discard_count[item_channel] <= !forward;

        // mono source switch
        if (!STEREO && item_channel == source) begin
          if (source_state == SRC_WAIT_FULL && item_kind == ITEM_FULL)
            source_state <= source_state_t'(forward ? SRC_ISSUE : SRC_WAIT_TIME);
          else if (source_state == SRC_WAIT_TIME && forward)
            source_state <= SRC_ISSUE;
          if (start_switch) begin
            source                           <= !source;
            source_state                     <= SRC_WAIT_FULL;
            switch_time                      <= item_time;
            source_start_pulse[!item_channel] <= 1'b1;
          end
        end
      end
    end
  end

  // The source switch compare is formed from the decoded time a stage ahead, against the
  // switch time that the item will meet, so that the issue decision sees a flop. A switch taken
  // in this cycle sets that time to this item's time.
  always_ff @(posedge clk or posedge rst)
    if (rst) item_after_switch <= 1'b1;
    else     item_after_switch <= at_or_after(decoded_time, item_valid && start_switch ? item_time : switch_time);

  // ENGINE GROUPS
  // The clear state comes from all four engine regions, so it is registered here. It only
  // rises with the eng reset, which holds this unit too, so the extra cycle just delays the
  // first issue after the clear.
  logic engines_busy_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) engines_busy_q <= 1'b1;
    else     engines_busy_q <= engines_busy;

  for (genvar g = 0; g < 2; g++) begin : gen_group
    if (g < GROUPS) begin : gen_used
      dispatch_group #(.MAP_MASK(g == 0 ? GROUP0_MAPS : GROUP1_MAPS), .HOME_CHANNEL(g == 1)) u_group (
        .clk           (clk),
        .rst           (rst),
        .push_valid    (push_valid[g]),
        .push_kind     (item_kind),
        .push_x        (item_word[15:8]),
        .push_y        (item_word[7:1]),
        .push_pol      (item_word[0]),
        .push_time     (item_time),
        .push_mark     (item_mark),
        .push_swap     (push_swap),
        .push_channel  (item_channel),
        .queue_level   (queue_level[g]),
        .busy          (engines_busy_q),
        .credit_return (credit_return[g]),
        .shadow_shift  (shadow_shift),
        .op_valid      (grp_valid[g]),
        .op            (grp_op[g]),
        .swap_pending  (swap_pending[g]),
        .count_event   (count_event[g]),
        .count_scrub   (count_scrub[g]),
        .count_op      (count_op[g]),
        .count_stall   (count_stall[g]),
        .count_channel (count_channel[g]),
        .count_idle    (count_idle[g]),
        .count_idle_channel(count_idle_channel[g])
      );
    end else begin : gen_unused
      assign queue_level[g]   = '0;
      assign swap_pending[g]  = 1'b0;
      assign count_event[g]   = 1'b0;
      assign count_scrub[g]   = 1'b0;
      assign count_op[g]      = 1'b0;
      assign count_stall[g]   = 1'b0;
      assign count_channel[g] = 1'b0;
      assign count_idle[g]    = 1'b0;
      assign count_idle_channel[g] = 1'b0;
      assign grp_valid[g]     = 1'b0;
      assign grp_op[g]        = '0;
    end
  end

  // COUNTERS
  logic [1:0][31:0] events, stalls, scrubs, ops, discards, idles;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      events   <= '0;
      stalls   <= '0;
      scrubs   <= '0;
      ops      <= '0;
      discards <= '0;
      idles    <= '0;
    end else begin
      // at most one group works for a channel
      for (int c = 0; c < 2; c++) begin
        logic [1:0] hit;
        hit = {count_channel[1] == c[0], count_channel[0] == c[0]};
        if (|(count_event & hit)) events[c] <= events[c] + 32'd1;
        if (|(count_stall & hit)) stalls[c] <= stalls[c] + 32'd1;
        if (|(count_scrub & hit)) scrubs[c] <= scrubs[c] + 32'd1;
        if (|(count_op & hit))    ops[c]    <= ops[c] + 32'd1;
        if (discard_count[c]) discards[c] <= discards[c] + 32'd1;
        if ((count_idle[0] && count_idle_channel[0] == c[0]) || (count_idle[1] && count_idle_channel[1] == c[0]))
          idles[c] <= idles[c] + 32'd1;
      end
    end
  end

  // REGION MASK AND LIMIT
  assign mask_write_valid = 1'b0;
  assign mask_write_addr  = '0;
  assign mask_write_bits  = '0;
  assign mask_write_map   = '0;
  assign mask_clear_valid = 1'b0;
  assign mask_clear_addr  = '0;
  assign limit_shadow     = '0;
  assign count_read_valid = 1'b0;
  assign count_read_index = '0;

  // REGISTER SLAVE

  logic [15:0]          merge_window;
  logic [31:0]          swap_time;

  assign merge_window_us = merge_window;

  function automatic logic kernel_offset_ok(input logic [5:0] offset);
    return offset <= 6'd24 || (offset >= K_TAP1 && offset <= K_TAP1 + 6'd24)
           || offset == K_THRESHOLD || offset == K_TICK_SHIFT;
  endfunction

  function automatic logic [2:0] clamp_shift(input logic [31:0] value);
    if (value < 32'd4)  return 3'd0;
    if (value > 32'd11) return 3'd7;
    return 3'(value - 32'd4);
  endfunction

  // Requests are served two cycles late, in step with the word process stage,
  // so that a write lands between the same two taken words as on the tap.
  logic [1:0]        request_valid;
  logic [1:0]        request_write;
  logic [1:0][15:0]  request_addr;
  logic [1:0][31:0]  request_wdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_valid <= '0;
      request_write <= '0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= {request_valid[0], reg_valid};
      request_write <= {request_write[0], reg_write};
      request_addr  <= {request_addr[0], reg_addr};
      request_wdata <= {request_wdata[0], reg_wdata};
    end
  end

  always_comb begin
    source_write_due = 1'b0;
    for (int i = 0; i < 2; i++)
      if (request_valid[i] && request_write[i] && request_addr[i] == R_SOURCE) source_write_due = 1'b1;
  end

  logic        serve_valid, serve_write;
  logic [15:0] serve_addr;
  logic [31:0] serve_wdata;

  assign serve_valid = request_valid[1];
  assign serve_write = request_write[1];
  assign serve_addr  = request_addr[1];
  assign serve_wdata = request_wdata[1];

  logic       is_kernel;
  logic [1:0] kernel_map;
  logic       kernel_group;
  logic       kernel_hold;

  always_comb begin
    is_kernel    = serve_addr[15:8] == R_KERNEL_BASE[15:8];
    kernel_map   = serve_addr[7:6];
    kernel_group = STEREO ? kernel_map[1] : 1'b0;
    kernel_hold  = swap_pending[kernel_group] || (push_valid[kernel_group] && push_swap);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack        <= 1'b0;
      reg_err        <= 1'b0;
      reg_rdata      <= '0;
      cfg_we         <= '0;
      cfg_addr       <= '0;
      cfg_data       <= '0;
      merge_window   <= 16'd50;
      swap_time      <= '0;
      swap_armed     <= '0;
      swap_at        <= '0;
      source_request <= 1'b0;
      shadow_shift   <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      cfg_we  <= '0;

      // a tagged swap consumes its arm
      if (push_valid[item_group] && push_swap) swap_armed[item_group] <= 1'b0;

      if (serve_valid) begin
        reg_ack   <= 1'b1;
        reg_rdata <= '0;
        if (is_kernel) begin
          if (!kernel_offset_ok(serve_addr[5:0])) begin
            reg_err <= 1'b1;
          end else if (serve_write && kernel_hold) begin
            // Refused rather than held, because a swap can wait on credits for longer than the crossing's time-out
            reg_err   <= 1'b1;
            reg_rdata <= 32'(ERR_SWAP_PENDING);
          end else if (serve_write) begin
            if (serve_addr[5:0] == K_TICK_SHIFT) shadow_shift[kernel_map] <= clamp_shift(serve_wdata);
            else begin
              cfg_we[kernel_map] <= 1'b1;
              cfg_addr           <= serve_addr[5:0];
              cfg_data           <= serve_wdata[15:0];
            end
          end else if (serve_addr[5:0] == K_TICK_SHIFT) begin
            reg_rdata <= 32'(shadow_shift[kernel_map]) + 32'd4;
          end
        end else begin
          case (serve_addr)
            R_SOURCE: begin
              if (serve_write) source_request <= serve_wdata[0];
              reg_rdata <= {29'd0, !STEREO && source_state != SRC_ISSUE, source, source_request};
            end
            R_ENG_TIME_A:   reg_rdata <= channel_time[0];
            R_ENG_TIME_B:   reg_rdata <= channel_time[1];
            R_STALLS_A:     reg_rdata <= stalls[0];
            R_STALLS_B:     reg_rdata <= stalls[1];
            R_EVENTS_A:     reg_rdata <= events[0];
            R_EVENTS_B:     reg_rdata <= events[1];
            R_MERGE_WINDOW: begin
              if (serve_write) merge_window <= serve_wdata[15:0];
              reg_rdata <= {16'd0, merge_window};
            end
            R_SWAP_TIME: begin
              if (serve_write) swap_time <= serve_wdata;
              reg_rdata <= swap_time;
            end
            R_SWAP_ARM: begin
              if (serve_write) begin
                for (int g = 0; g < 2; g++) begin
                  swap_armed[g] <= serve_wdata[g] && g < GROUPS;
                  if (serve_wdata[g]) swap_at[g] <= swap_time;
                end
              end
              reg_rdata <= {30'd0, swap_armed | swap_pending};
            end
            R_DISCARDS_A:   reg_rdata <= discards[0];
            R_DISCARDS_B:   reg_rdata <= discards[1];
            R_SCRUBS_A:     reg_rdata <= scrubs[0];
            R_SCRUBS_B:     reg_rdata <= scrubs[1];
            R_OPS_A:        reg_rdata <= ops[0];
            R_OPS_B:        reg_rdata <= ops[1];
            R_IDLE_A:       reg_rdata <= idles[0];
            R_IDLE_B:       reg_rdata <= idles[1];
            default:        reg_err   <= 1'b1;
          endcase
        end
      end
    end
  end

endmodule
