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
  input  logic [1:0]            swap_taken,         // bit 1 unused in the mono image
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  count_read_done,
  input  logic [31:0]           count_read_data,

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

  logic running;                         // both clears after reset have finished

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
  logic [1:0]         swap_tag;

  // REGION MASK STATE
  logic [MAPS-1:0]    bank;              // active bank per map
  logic [MAPS-1:0]    written;           // shadow bank written since the group's last swap
  logic [1:0]         mask_hold;         // mask write in flight while the group's swap is armed
  logic [1:0][7:0]    lookup_bits;       // tile word of the word each channel offered last cycle
  logic               mask_clearing;
  logic [9:0]         clear_addr;

  // TAKE ARBITRATION
  // A word is taken only if its group queue can hold it and every word still
  // in the decode and process stages. A drained channel skips that test unless
  // a source switch could make its word an issuing one. Nothing is taken in a
  // cycle that writes a mask word, because a block RAM read of the word that
  // the other port writes is not defined.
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
      wants[c]   = running && ch_valid[c] && !mask_hold[STEREO ? c : 0] && !mask_write_valid
                   && (drain_safe || room);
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
  logic [7:0]  item_tile;       // both banks of the four maps at the event's tile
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
  // The checks below are judged only out of reset: in a simulation that starts flops at random,
  // the first edge still sees them as they started, before the reset has acted.
  /* verilator coverage_off */
  for (genvar c = 0; c < 2; c++) begin : gen_upper_check
    logic [31:0] time_now;

    assign time_now = channel_time[c];

    always @(posedge clk)
      if (!rst && running && channel_upper_next[c] != time_now[31:13] + 19'd1)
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
      item_tile         <= '0;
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
      item_tile    <= lookup_bits[taken_channel];
    end
  end

  // ISSUE DECISION
  logic forward;
  logic start_switch;
  logic item_group;
  logic item_time_kind;
  logic item_after_switch;      // at_or_after(item_time, switch_time), registered with the item
  logic item_drop;              // event out in every map of its group
  logic item_drop_kept, item_drop_swapped;
  logic [1:0] swap_due, swap_ready;
  logic [MAPS-1:0] item_maps;

  always_comb begin
    item_time_kind = item_kind == ITEM_MARKER || item_kind == ITEM_FULL;
    item_group     = STEREO ? item_channel : 1'b0;
    item_maps      = item_group ? GROUP1_MAPS : GROUP0_MAPS;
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

    // One swap compare per group, and every other term ready beside it, so that the compares
    // reach the queue and the register slave through a single gate
    for (int g = 0; g < 2; g++) begin
      swap_due[g]   = g < GROUPS && at_or_after(item_time, swap_at[g]);
      swap_ready[g] = item_group == g[0] && swap_armed[g] && item_kind != ITEM_ILLEGAL;
    end
    push_swap  = |(swap_ready & swap_due);

    // Mask test with the present banks and with the banks that a swap tagged to this word
    // exchanges. Both are formed beside the swap compare, which then only selects.
    begin
      logic [MAPS-1:0] tile_in, tile_in_swapped;
      for (int m = 0; m < MAPS; m++) begin
        tile_in[m]         = item_tile[{bank[m], 2'(m)}];
        tile_in_swapped[m] = item_tile[{bank[m] ^ written[m], 2'(m)}];
      end
      item_drop_kept    = item_kind == ITEM_EVENT && (tile_in & item_maps) == '0;
      item_drop_swapped = item_kind == ITEM_EVENT && (tile_in_swapped & item_maps) == '0;
    end
    item_drop = push_swap ? item_drop_swapped : item_drop_kept;

    // a dropped event still carries a swap due at it
    for (int g = 0; g < 2; g++) begin
      swap_tag[g]   = item_valid && forward && swap_ready[g] && swap_due[g];
      push_valid[g] = (item_valid && forward && item_group == g[0] && !item_drop_kept) || swap_tag[g];
    end
  end

  // CHANNEL AND SOURCE UPDATE
  logic       tally_bump;
  logic [1:0] tally_index;      // {input drop, channel}

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      source             <= 1'b0;
      source_state       <= SRC_ISSUE;
      switch_time        <= '0;
      source_start_pulse <= '0;
      tally_bump         <= 1'b0;
      tally_index        <= '0;
    end else begin
      source_start_pulse <= '0;
      tally_bump         <= item_valid && (!forward || item_drop);
      tally_index        <= {forward, item_channel};
      if (item_valid) begin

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

  // Channel words wait for the mask clear as well, so that no event meets tiles from before the reset
  always_ff @(posedge clk or posedge rst)
    if (rst)                                   running <= 1'b0;
    else if (!mask_clearing && !engines_busy_q) running <= 1'b1;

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
        .push_drop     (item_drop),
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
  logic [1:0][31:0] ops;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ops <= '0;
    end else begin
      // at most one group works for a channel
      for (int c = 0; c < 2; c++) begin
        logic [1:0] hit;
        hit = {count_channel[1] == c[0], count_channel[0] == c[0]};
        if (|(count_op & hit)) ops[c] <= ops[c] + 32'd1;
      end
    end
  end

  // A group counts at most one event, scrub, stall or idle cycle per cycle, so these counts of
  // both channels sit in distributed RAM at {kind, channel} behind one incrementer per group.
  // The mask clear zeroes them after reset, and reads during the clear return 0.
  localparam logic [1:0] COUNT_EVENTS = 2'd0;
  localparam logic [1:0] COUNT_SCRUBS = 2'd1;    // encodings fixed by the slot OR below
  localparam logic [1:0] COUNT_STALLS = 2'd2;
  localparam logic [1:0] COUNT_IDLES  = 2'd3;

  logic [2:0]       count_read_slot;    // decoded a stage ahead, so the RAM read starts from flops
  logic             is_group_count;
  logic [1:0][31:0] group_counts;

  for (genvar g = 0; g < 2; g++) begin : gen_counts
    if (g < GROUPS) begin : gen_used
      logic [31:0] counts [8];
      logic [2:0]  slot;

      // the four kinds never count together, so the kind is an OR encoding
      always_comb begin
        slot = {count_stall[g] || count_idle[g], count_scrub[g] || count_idle[g],
                count_idle[g] ? count_idle_channel[g] : count_channel[g]};
        if (mask_clearing) slot = clear_addr[2:0];
      end

      always_ff @(posedge clk)
        if (mask_clearing || count_event[g] || count_scrub[g] || count_stall[g] || count_idle[g])
          counts[slot] <= mask_clearing ? '0 : counts[slot] + 32'd1;

      assign group_counts[g] = counts[count_read_slot];
    end else begin : gen_unused
      assign group_counts[g] = '0;
      wire unused_counts = ^{count_event[g], count_scrub[g], count_stall[g], count_idle[g], count_idle_channel[g]};
    end
  end

  // Discards and input drops of both channels. At most one item is counted per cycle, so the
  // four counts share one incrementer in distributed RAM, and the mask clear zeroes them.
  logic [31:0] tallies [4];
  logic [1:0]  tally_slot;

  assign tally_slot = mask_clearing ? clear_addr[1:0] : tally_index;

  always_ff @(posedge clk)
    if (tally_bump || mask_clearing) tallies[tally_slot] <= mask_clearing ? '0 : tallies[tally_slot] + 32'd1;

  // REGISTER SLAVE

  logic [15:0]          merge_window;
  logic [31:0]          swap_time;
  logic                 count_wait;      // merger counter read in flight
  logic [MAPS-1:0]      limit_set;       // R_LIMIT_m written since reset
  logic [19:0]          limit_view [MAPS];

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

  // The take decision reads this flag, so the address compare is made a cycle ahead, on the request
  // as it enters the pipeline and on its first stage.
  always_ff @(posedge clk or posedge rst)
    if (rst) source_write_due <= 1'b0;
    else     source_write_due <= (reg_valid && reg_write && reg_addr == R_SOURCE)
                                 || (request_valid[0] && request_write[0] && request_addr[0] == R_SOURCE);

`ifndef SYNTHESIS
  // Judged only out of reset, as the upper sum check is
  /* verilator coverage_off */
  always @(posedge clk)
    if (!rst && running && source_write_due != ((request_valid[0] && request_write[0] && request_addr[0] == R_SOURCE)
                                                || (request_valid[1] && request_write[1] && request_addr[1] == R_SOURCE)))
      $fatal(1, "dispatcher: source write flag %0d against the request pipeline", source_write_due);
  /* verilator coverage_on */
`endif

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

  // MASK AND LIMIT DECODE
  localparam logic [6:0] MASK_PAGE = R_MASK_BASE[15:9];

  logic [1:0][9:0] untaken;        // swaps tagged and not yet taken by the merger
  logic [1:0]      merger_pending;
  logic            is_mask, is_limit, is_count, is_tally;
  logic [1:0]      serve_map;
  logic            region_hold;    // mask and limit writes wait for the merger's swap
  logic            region_held;    // the merger's part pending before this cycle
  logic            region_tag;     // the served map's group tags its swap in this cycle
  logic            region_refuse;
  logic            mask_accept;
  logic [MAPS-1:0] limit_accept;

  always_comb begin
    for (int g = 0; g < 2; g++) merger_pending[g] = untaken[g] != '0 || swap_tag[g];
    is_mask     = serve_addr[15:9] == MASK_PAGE;
    is_limit    = serve_addr[15:2] == R_LIMIT_BASE[15:2];
    is_count    = serve_addr[15:3] == R_MASK_DROPS_BASE[15:3];
    is_tally    = serve_addr == R_DISCARDS_A || serve_addr == R_DISCARDS_B
                  || serve_addr == R_IN_DROPS_A || serve_addr == R_IN_DROPS_B;
    serve_map   = is_mask ? serve_addr[8:7] : serve_addr[1:0];

    // The tag comes late from the item stage, so it only gates the last step of each decision
    region_held   = untaken[STEREO ? serve_map[1] : 1'b0] != '0;
    region_tag    = swap_tag[STEREO ? serve_map[1] : 1'b0];
    region_hold   = region_held || region_tag;
    region_refuse = serve_valid && serve_write && region_hold
                    && (is_limit || (is_mask && serve_addr[6:0] < 7'(MASK_WORDS) && !mask_clearing));
    mask_accept   = serve_valid && serve_write && is_mask && serve_addr[6:0] < 7'(MASK_WORDS)
                    && !mask_clearing && !region_held && !region_tag;
    for (int m = 0; m < MAPS; m++)
      limit_accept[m] = serve_valid && serve_write && is_limit && serve_addr[1:0] == 2'(m) && !region_held
                        && !region_tag;
  end

  // group count reads
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count_read_slot <= '0;
      is_group_count  <= 1'b0;
    end else begin
      is_group_count <= 1'b1;
      case (request_addr[0])
        R_EVENTS_A: count_read_slot <= {COUNT_EVENTS, 1'b0};
        R_EVENTS_B: count_read_slot <= {COUNT_EVENTS, 1'b1};
        R_SCRUBS_A: count_read_slot <= {COUNT_SCRUBS, 1'b0};
        R_SCRUBS_B: count_read_slot <= {COUNT_SCRUBS, 1'b1};
        R_STALLS_A: count_read_slot <= {COUNT_STALLS, 1'b0};
        R_STALLS_B: count_read_slot <= {COUNT_STALLS, 1'b1};
        R_IDLE_A:   count_read_slot <= {COUNT_IDLES, 1'b0};
        R_IDLE_B:   count_read_slot <= {COUNT_IDLES, 1'b1};
        default:    is_group_count  <= 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      untaken <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++)
        if (swap_tag[g] != swap_taken[g]) untaken[g] <= untaken[g] + (swap_tag[g] ? 10'd1 : 10'h3FF);
    end
  end

  // Words of a group are held from the request cycle, because a word taken after it may be the
  // one its swap is tagged to and must then see the whole write.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mask_hold <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (reg_valid && reg_write && reg_addr[15:9] == MASK_PAGE
            && (STEREO ? reg_addr[8] : 1'b0) == g[0] && swap_armed[g])
          mask_hold[g] <= 1'b1;
        else if (reg_ack)
          mask_hold[g] <= 1'b0;
      end
    end
  end

  // Host reads of R_LIMIT_m come from this copy in distributed RAM rather than through a mux
  // over the shadow flops, which saves LUTs
  always_ff @(posedge clk)
    if (limit_accept != '0) limit_view[serve_addr[1:0]] <= serve_wdata[19:0];

  // MASK COPIES
  // Tile t = 40r + c of a map sits at {r, c}. A host word w covers tiles 16w to 16w + 15,
  // which start in row 2w div 5 at column 8 (2w mod 5).
  typedef enum logic [2:0] {W_IDLE, W_SEEK, W_READ, W_MODIFY, W_WRITE, W_TAIL} write_state_t;

  localparam int MASK_WRITE_TAIL = 3;    // merger entry register and its write, plus one
  localparam int CLEAR_STEPS     = 1024;
  localparam int TILE_COLUMNS    = 40;

  write_state_t write_state;
  logic [7:0]   seek_left;
  logic [4:0]   write_row;
  logic [5:0]   write_col;
  logic [3:0]   write_index;
  logic [15:0]  write_tiles;
  logic [2:0]   write_bit;               // shadow bank bit of the map
  logic [1:0]   write_tail;
  logic         write_finish;
  logic [7:0]   write_old;

  assign mask_write_addr  = {write_row, write_col};
  assign mask_clear_valid = mask_clearing;
  assign mask_clear_addr  = clear_addr;
  assign write_finish     = write_state == W_TAIL && write_tail == 2'd1;

  for (genvar c = 0; c < 2; c++) begin : gen_mask
    logic [7:0] old_bits;

    tile_mask u_mask (
      .clk     (clk),
      .a_enable(1'b1),
      .a_write (mask_clearing),
      .a_addr  (mask_clearing ? {1'b0, clear_addr} : {ch_word[c][7:3], ch_word[c][15:10]}),
      .a_wdata (8'hFF),
      .a_rdata (lookup_bits[c]),
      .b_enable(mask_clearing || write_state == W_READ || mask_write_valid),
      .b_write (mask_clearing || mask_write_valid),
      .b_addr  (mask_clearing ? {1'b1, clear_addr} : mask_write_addr),
      .b_wdata (mask_write_bits),
      .b_rdata (old_bits)
    );

    if (c == 0) begin : gen_write_read
      assign write_old = old_bits;
    end else begin : gen_spare
      wire unused_old = ^old_bits;
    end
  end

  // clear after every eng reset
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mask_clearing <= 1'b1;
      clear_addr    <= '0;
    end else if (mask_clearing) begin
      clear_addr <= clear_addr + 10'd1;
      if (clear_addr == 10'(CLEAR_STEPS - 1)) mask_clearing <= 1'b0;
    end
  end

  // bank exchange at the swap tag
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank    <= '0;
      written <= '0;
    end else begin
      for (int m = 0; m < MAPS; m++) begin
        if (swap_tag[STEREO ? m / 2 : 0] && written[m]) begin
          bank[m]    <= !bank[m];
          written[m] <= 1'b0;
        end
        if (mask_accept && serve_map == 2'(m)) written[m] <= 1'b1;
      end
    end
  end

  // read-modify-write of 16 words on port B
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_state      <= W_IDLE;
      seek_left        <= '0;
      write_row        <= '0;
      write_col        <= '0;
      write_index      <= '0;
      write_tiles      <= '0;
      write_bit        <= '0;
      write_tail       <= '0;
      mask_write_valid <= 1'b0;
      mask_write_bits  <= 8'hFF;         // the clear's data on port B
      mask_write_map   <= '0;
    end else begin
      mask_write_valid <= 1'b0;
      case (write_state)
        W_IDLE: begin
          if (mask_accept) begin
            seek_left      <= {serve_addr[6:0], 1'b0};
            write_row      <= '0;
            write_index    <= '0;
            write_tiles    <= serve_wdata[15:0];
            write_bit      <= {!bank[serve_map], serve_map};
            mask_write_map <= serve_map;
            write_state    <= W_SEEK;
          end
        end
        W_SEEK: begin
          if (seek_left >= 8'd5) begin
            seek_left <= seek_left - 8'd5;
            write_row <= write_row + 5'd1;
          end else begin
            write_col   <= {seek_left[2:0], 3'd0};
            write_state <= W_READ;
          end
        end
        W_READ: write_state <= W_MODIFY;
        W_MODIFY: begin
          for (int i = 0; i < 8; i++)
            mask_write_bits[i] <= (3'(i) == write_bit) ? write_tiles[write_index] : write_old[i];
          mask_write_valid <= 1'b1;
          write_state      <= W_WRITE;
        end
        W_WRITE: begin
          write_index <= write_index + 4'd1;
          if (write_col == 6'(TILE_COLUMNS - 1)) begin
            write_col <= '0;
            write_row <= write_row + 5'd1;
          end else begin
            write_col <= write_col + 6'd1;
          end
          if (write_index == 4'd15) begin
            write_tail  <= 2'(MASK_WRITE_TAIL - 1);
            write_state <= W_TAIL;
          end else begin
            write_state <= W_READ;
          end
        end
        W_TAIL: begin
          write_tail <= write_tail - 2'd1;
          if (write_tail == 2'd1) write_state <= W_IDLE;
        end
        default: write_state <= W_IDLE;
      endcase
    end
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
      limit_shadow   <= '0;
      limit_set      <= '0;
      count_read_valid <= 1'b0;
      count_read_index <= '0;
      count_wait     <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      cfg_we  <= '0;
      count_read_valid <= 1'b0;

      // answers that come after the serve cycle
      if (write_finish) reg_ack <= 1'b1;
      if (count_wait && count_read_done) begin
        reg_ack    <= 1'b1;
        reg_rdata  <= count_read_data;
        count_wait <= 1'b0;
      end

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
        end else if (is_mask) begin
          if (serve_addr[6:0] >= 7'(MASK_WORDS)) begin
            reg_err <= 1'b1;
          end else if (serve_write && mask_clearing) begin
            reg_err   <= 1'b1;
            reg_rdata <= 32'(ERR_IN_RESET);
          end
        end else if (is_limit) begin
          if (limit_set[serve_addr[1:0]]) reg_rdata <= {12'd0, limit_view[serve_addr[1:0]]};
        end else if (is_tally) begin
          if (!mask_clearing) reg_rdata <= tallies[{serve_addr[4], serve_addr[0]}];
        end else if (is_group_count) begin
          if (!mask_clearing) reg_rdata <= group_counts[STEREO ? count_read_slot[0] : 1'b0];
        end else if (is_count) begin
          reg_ack          <= 1'b0;
          count_read_valid <= 1'b1;
          count_read_index <= serve_addr[2:0];
          count_wait       <= 1'b1;
        end else begin
          case (serve_addr)
            R_SOURCE: begin
              if (serve_write) source_request <= serve_wdata[0];
              reg_rdata <= {29'd0, !STEREO && source_state != SRC_ISSUE, source, source_request};
            end
            R_ENG_TIME_A:   reg_rdata <= channel_time[0];
            R_ENG_TIME_B:   reg_rdata <= channel_time[1];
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
              reg_rdata <= {28'd0, merger_pending, swap_armed | swap_pending};
            end
            R_OPS_A:        reg_rdata <= ops[0];
            R_OPS_B:        reg_rdata <= ops[1];
            default:        reg_err   <= 1'b1;
          endcase
        end
      end

      // mask and limit writes against the merger's pending swap
      if (region_refuse) begin
        reg_err   <= 1'b1;
        reg_rdata <= 32'(ERR_SWAP_PENDING);
      end
      if (mask_accept) reg_ack <= 1'b0;    // answered after the last word
      for (int m = 0; m < MAPS; m++) begin
        if (limit_accept[m]) begin
          limit_shadow[m] <= serve_wdata[19:0];
          limit_set[m]    <= 1'b1;
        end
      end
    end
  end

endmodule
