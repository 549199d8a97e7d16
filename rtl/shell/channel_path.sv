// Stamped channel stream: markers, full-time words, bypass queue and read side.
module channel_path (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] now_us,
  input  logic        us_tick,
  input  logic        in_valid,
  input  logic [15:0] in_word,
  output logic        in_ready,
  input  logic        link_up,
  input  logic        link_down_pulse,
  input  logic        link_up_pulse,
  input  logic        eng_restart_pulse,
  input  logic        source_start_pulse,
  output logic        out_valid,
  output logic [15:0] out_word,
  input  logic        out_ready,
  output logic [31:0] drops,
  output logic [31:0] read_time_us
);

  import snn_pkg::*;

  localparam int QUEUE_LOG2   = 12;
  localparam int QUEUE_DEPTH  = 1 << QUEUE_LOG2;
  localparam int IDLE_MARKER_US = 4;

  // Idle markers follow the same rule whether the link is up or down.
  /* verilator lint_off UNUSEDSIGNAL */
  logic link_unused;
  assign link_unused = link_up;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [15:0] full_time_header(input logic [3:0] kind);
    return {CW_FULL, kind, 8'h00};
  endfunction

  function automatic logic [15:0] marker(input logic [12:0] t);
    return {CW_MARKER, t};
  endfunction

  // STAMPING
  logic        queue_wr_valid, queue_wr_ready;
  logic [15:0] queue_wr_data;
  logic [QUEUE_LOG2:0] queue_level;

  logic        post_reset_pending, loss_pending, down_pending, up_pending;
  logic [1:0]  stamp_group;          // words of a full-time group still to write
  logic [31:0] stamp_group_time;
  logic        group_room;
  logic        time_moved, idle_due;
  logic        moved_since;          // a microsecond has passed since the last stamped time
  logic [2:0]  since_us;             // microseconds since then, saturating
  logic        capture;              // this cycle writes a marker or a full-time header

  // Module time is compared with the last stamped time through these
  // counters, kept on us_tick, instead of 32-bit compares on the write path.
  // Room for a full-time group is judged from last cycle's fill, with one word of margin for
  // the write made meanwhile, to keep the level compare off the input handshake.
  logic group_fits;

  always_ff @(posedge clk or posedge rst)
    if (rst) group_fits <= 1'b0;
    else     group_fits <= queue_level <= (QUEUE_LOG2 + 1)'(QUEUE_DEPTH - 4);

  assign group_room = queue_wr_ready && group_fits;
  assign time_moved = moved_since || us_tick;
  assign idle_due   = since_us == 3'(IDLE_MARKER_US) || (since_us == 3'(IDLE_MARKER_US - 1) && us_tick);

  always_comb begin
    queue_wr_valid = 1'b0;
    queue_wr_data  = '0;
    in_ready       = 1'b0;
    if (stamp_group == 2'd2) begin
      queue_wr_valid = 1'b1;
      queue_wr_data  = stamp_group_time[31:16];
    end else if (stamp_group == 2'd1) begin
      queue_wr_valid = 1'b1;
      queue_wr_data  = stamp_group_time[15:0];
    end else if (post_reset_pending || loss_pending || down_pending || up_pending) begin
      queue_wr_valid = group_room;
      queue_wr_data  = full_time_header(post_reset_pending ? FT_POST_RESET :
                                        loss_pending       ? FT_INPUT_LOSS :
                                        down_pending       ? FT_LINK_DOWN  : FT_LINK_UP);
      // waiting events are dropped while input loss is pending
      in_ready = loss_pending && !post_reset_pending && !group_room;
    end else if (in_valid) begin
      queue_wr_valid = queue_wr_ready;
      queue_wr_data  = time_moved ? marker(now_us[12:0]) : in_word;
      in_ready       = !time_moved || !queue_wr_ready;
    end else if (idle_due) begin
      queue_wr_valid = queue_wr_ready;
      queue_wr_data  = marker(now_us[12:0]);
    end
  end

  assign capture = queue_wr_valid && stamp_group == 2'd0 &&
                   (queue_wr_data[15:13] == CW_MARKER || queue_wr_data[15:12] == CW_FULL);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      moved_since <= 1'b0;
      since_us    <= '0;
    end else if (capture) begin
      moved_since <= 1'b0;
      since_us    <= '0;
    end else if (us_tick) begin
      moved_since <= 1'b1;
      if (since_us != 3'(IDLE_MARKER_US)) since_us <= since_us + 1'b1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      post_reset_pending <= 1'b1;
      loss_pending       <= 1'b0;
      down_pending       <= 1'b0;
      up_pending         <= 1'b0;
      stamp_group        <= '0;
      stamp_group_time   <= '0;
      drops              <= '0;
    end else begin
      if (link_down_pulse) down_pending <= 1'b1;
      if (link_up_pulse)   up_pending   <= 1'b1;

      if (stamp_group != 2'd0) begin
        stamp_group <= stamp_group - 1'b1;
      end else if (post_reset_pending || loss_pending || down_pending || up_pending) begin
        if (group_room) begin
          stamp_group      <= 2'd2;
          stamp_group_time <= now_us;
          if (post_reset_pending) post_reset_pending <= 1'b0;
          else if (loss_pending)  loss_pending <= 1'b0;
          else if (down_pending)  down_pending <= link_down_pulse;
          else                    up_pending   <= link_up_pulse;
        end else if (loss_pending) begin
          if (in_valid) drops <= drops + 1'b1;
        end else if (down_pending || up_pending) begin
          // a full-time group that finds no room is dropped whole
          drops        <= drops + 32'd3;
          loss_pending <= 1'b1;
          if (down_pending) down_pending <= link_down_pulse;
          else              up_pending   <= link_up_pulse;
        end
      end else if (in_valid && !queue_wr_ready) begin
        drops        <= drops + 1'b1;
        loss_pending <= 1'b1;
      end
    end

  // BYPASS QUEUE
  // The HyperRAM ring and its controller go here: words would leave the
  // bypass queue for the ring above a fill mark and come back in order.
  logic        queue_rd_valid, queue_rd_ready;
  logic [15:0] queue_rd_data;

  sync_fifo #(.WIDTH(16), .DEPTH_LOG2(QUEUE_LOG2)) u_bypass (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(queue_wr_valid),
    .wr_data (queue_wr_data),
    .wr_ready(queue_wr_ready),
    .rd_valid(queue_rd_valid),
    .rd_data (queue_rd_data),
    .rd_ready(queue_rd_ready),
    .level   (queue_level)
  );

  // READ SIDE
  logic        restart_pending, start_pending;
  logic        out_plain;            // output holds a queued word outside a full-time group
  logic        replay_valid;         // queued word held back behind a post-reset group
  logic [15:0] replay_word;
  logic        drop_group;           // rest of a cut full-time group is consumed silently
  logic [1:0]  insert_group;         // inserted words still to send after the header
  logic [31:0] insert_time;
  logic [1:0]  pass_group;           // queued full-time words still to pass
  logic [15:0] pass_high;
  logic [31:0] read_time;
  logic        load;
  logic        begin_insert;
  logic [12:0] marker_step;
  logic        head_valid, head_take;
  logic [15:0] head_word;

  // The queue head is registered once more because the block RAM output is
  // too slow to feed the time arithmetic directly.
  assign marker_step    = head_word[12:0] - read_time[12:0];
  assign load           = !out_valid || out_ready;
  assign begin_insert   = insert_group == 2'd0 && pass_group == 2'd0 && (restart_pending || start_pending);
  assign head_take      = load && insert_group == 2'd0 && !begin_insert && !replay_valid && head_valid
                          && !eng_restart_pulse;
  assign queue_rd_ready = !head_valid || head_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      head_word  <= '0;
    end else if (queue_rd_ready) begin
      head_valid <= queue_rd_valid;
      head_word  <= queue_rd_data;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      restart_pending <= 1'b0;
      start_pending   <= 1'b0;
      out_plain       <= 1'b0;
      replay_valid    <= 1'b0;
      replay_word     <= '0;
      drop_group      <= 1'b0;
      insert_group    <= '0;
      insert_time     <= '0;
      pass_group      <= '0;
      pass_high       <= '0;
      read_time       <= '0;
      out_valid       <= 1'b0;
      out_word        <= '0;
    end else begin
      if (source_start_pulse) start_pending <= 1'b1;

      // ENG RESTART
      // Words held here or in a cut group were lost with the crossing's contents, so the
      // post-reset group must go first. A held plain word is replayed after it, and the
      // rest of a cut full-time group is consumed without output.
      if (eng_restart_pulse) begin
        restart_pending <= 1'b1;
        insert_group    <= '0;
        out_valid       <= 1'b0;
        out_plain       <= 1'b0;
        if (out_valid && out_plain) begin
          replay_valid <= 1'b1;
          replay_word  <= out_word;
        end
        drop_group <= pass_group != 2'd0;
      end else if (load) begin
        out_valid <= 1'b0;
        out_plain <= 1'b0;
        if (insert_group == 2'd2) begin
          out_valid    <= 1'b1;
          out_word     <= insert_time[31:16];
          insert_group <= 2'd1;
        end else if (insert_group == 2'd1) begin
          out_valid    <= 1'b1;
          out_word     <= insert_time[15:0];
          insert_group <= 2'd0;
        end else if (begin_insert) begin
          out_valid    <= 1'b1;
          out_word     <= full_time_header(restart_pending ? FT_POST_RESET : FT_SOURCE_START);
          insert_time  <= read_time;
          insert_group <= 2'd2;
          if (restart_pending) restart_pending <= 1'b0;
          else                 start_pending   <= source_start_pulse;
        end else if (replay_valid) begin
          out_valid    <= 1'b1;
          out_plain    <= 1'b1;
          out_word     <= replay_word;
          replay_valid <= 1'b0;
        end else if (head_valid) begin
          out_valid <= !(drop_group && pass_group != 2'd0);
          out_word  <= head_word;
          case (pass_group)
            2'd2: begin
              pass_high  <= head_word;
              pass_group <= 2'd1;
            end
            2'd1: begin
              read_time  <= {pass_high, head_word};
              pass_group <= 2'd0;
              drop_group <= 1'b0;
            end
            default: begin
              out_plain <= head_word[15:12] != CW_FULL;
              if (head_word[15:12] == CW_FULL)
                pass_group <= 2'd2;
              else if (head_word[15:13] == CW_MARKER)
                read_time <= read_time + 32'(marker_step);
            end
          endcase
        end
      end
    end

  assign read_time_us = read_time;

endmodule
