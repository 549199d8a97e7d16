// Stamped channel stream: markers, full-time words, bypass queue, HyperRAM ring and read side.
module channel_path (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] now_ahead_us,                     // module time one cycle ahead
  input  logic        tick_ahead,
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
  output logic [31:0] read_time_us,
  input  logic [15:0] ring_limit,
  output logic [22:0] ring_words,
  output logic [22:0] ring_peak,
  input  logic        ring_peak_clear,
  output logic [31:0] spilled,
  output logic        spill,                            // new words go to the staging buffer
  output logic        hr_req_valid,
  output logic        hr_req_write,
  output logic [15:0] hr_req_burst,
  input  logic        hr_req_ready,
  input  logic        hr_wr_read,
  input  logic [5:0]  hr_wr_index,
  output logic [15:0] hr_wr_data,
  input  logic        hr_rd_valid,
  input  logic [15:0] hr_rd_data,
  input  logic        hr_done,
  input  logic        hr_ready
);

  import snn_pkg::*;

  localparam int QUEUE_LOG2   = 12;
  localparam int QUEUE_DEPTH  = 1 << QUEUE_LOG2;
  localparam int SPILL_MARK   = 3072;
  localparam int IDLE_MARKER_US = 4;

  // Idle markers follow the same rule whether the link is up or down.
  /* verilator lint_off UNUSEDSIGNAL */
  logic link_unused;
  assign link_unused = link_up;
  /* verilator lint_on UNUSEDSIGNAL */

  // MODULE TIME
  // Time and its tick are registered here from the time base's early copies, because the time
  // base is placed far from the channels and the tick takes part in the input handshake.
  logic [31:0] time_now;
  logic        tick;

  always_ff @(posedge clk) begin
    time_now <= now_ahead_us;
    tick     <= tick_ahead;
  end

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
  // counters, kept on the tick, instead of 32-bit compares on the write path.
  // Room for a word and for a full-time group is judged from last cycle's fill, with one word
  // of margin for the write made meanwhile, to keep the level compares off the input handshake.
  // Both flags also follow last cycle's mode. At a change of mode the new destination is
  // empty, so the flag of the old one is true for it as well.
  logic group_fits;
  logic ring_room, ring_fits_group;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_wr_ready <= 1'b0;
      group_fits     <= 1'b0;
    end else if (spill) begin
      queue_wr_ready <= ring_room;
      group_fits     <= ring_fits_group;
    end else begin
      queue_wr_ready <= queue_level <= (QUEUE_LOG2 + 1)'(QUEUE_DEPTH - 2);
      group_fits     <= queue_level <= (QUEUE_LOG2 + 1)'(QUEUE_DEPTH - 4);
    end

  assign group_room = queue_wr_ready && group_fits;
  assign time_moved = moved_since || tick;
  assign idle_due   = since_us == 3'(IDLE_MARKER_US) || (since_us == 3'(IDLE_MARKER_US - 1) && tick);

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
      queue_wr_data  = time_moved ? marker(time_now[12:0]) : in_word;
      in_ready       = !time_moved || !queue_wr_ready;
    end else if (idle_due) begin
      queue_wr_valid = queue_wr_ready;
      queue_wr_data  = marker(time_now[12:0]);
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
    end else if (tick) begin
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
          stamp_group_time <= time_now;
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

  // QUEUE MODE
  // Spill starts at the mark once the HyperRAM is ready. Bypass resumes only
  // when bypass queue, staging buffer, ring and prefetch buffer are all empty
  // and no word is on its way to the staging buffer, so words leave in order.
  logic        ring_empty;
  logic        stage_valid;          // word on its way to the staging buffer
  logic [15:0] stage_word;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      spill <= 1'b0;
    else if (!spill)
      spill <= hr_ready && queue_level >= (QUEUE_LOG2 + 1)'(SPILL_MARK);
    else
      spill <= !(queue_level == '0 && ring_empty && !stage_valid && !queue_wr_valid);

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_valid <= 1'b0;
    else     stage_valid <= spill && queue_wr_valid;

  always_ff @(posedge clk)
    stage_word <= queue_wr_data;

  // BYPASS QUEUE
  logic        queue_rd_valid, queue_rd_ready;
  logic [15:0] queue_rd_data;

  // The registered room flag above stands in for the queue's own ready
  /* verilator lint_off UNUSEDSIGNAL */
  logic        bypass_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  sync_fifo #(.WIDTH(16), .DEPTH_LOG2(QUEUE_LOG2)) u_bypass (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(queue_wr_valid && !spill),
    .wr_data (queue_wr_data),
    .wr_ready(bypass_ready),
    .rd_valid(queue_rd_valid),
    .rd_data (queue_rd_data),
    .rd_ready(queue_rd_ready),
    .level   (queue_level)
  );

  // HYPERRAM RING
  logic        ring_valid, ring_ready;
  logic [15:0] ring_data;

  spill_ring u_ring (
    .clk             (clk),
    .rst             (rst),
    .ring_limit      (ring_limit),
    .stage_valid     (stage_valid),
    .stage_word      (stage_word),
    .stage_room      (ring_room),
    .stage_fits_group(ring_fits_group),
    .word_valid      (ring_valid),
    .word_data       (ring_data),
    .word_ready      (ring_ready),
    .empty           (ring_empty),
    .ring_words      (ring_words),
    .ring_peak       (ring_peak),
    .ring_peak_clear (ring_peak_clear),
    .spilled         (spilled),
    .hr_req_valid    (hr_req_valid),
    .hr_req_write    (hr_req_write),
    .hr_req_burst    (hr_req_burst),
    .hr_req_ready    (hr_req_ready),
    .hr_wr_read      (hr_wr_read),
    .hr_wr_index     (hr_wr_index),
    .hr_wr_data      (hr_wr_data),
    .hr_rd_valid     (hr_rd_valid),
    .hr_rd_data      (hr_rd_data),
    .hr_done         (hr_done)
  );

  // SOURCE SELECT
  // The bypass queue goes first, then the ring. The bypass block RAM output
  // is registered once more before the output queue. Taking depends only on
  // registers, which keeps out_ready off this path.
  localparam int OUT_LOG2 = 3;

  logic              head_valid, head_take, ring_pop;
  logic [15:0]       head_word;
  logic              out_room;       // the output queue can take one more word
  logic              out_push;
  logic [15:0]       out_push_word;
  logic [OUT_LOG2:0] out_count;

  assign head_take      = out_room && head_valid;
  assign queue_rd_ready = !head_valid || head_take;
  assign ring_ready     = out_room && !head_valid && !queue_rd_valid;
  assign ring_pop       = ring_ready && ring_valid;
  assign out_push       = head_take || ring_pop;
  assign out_push_word  = head_take ? head_word : ring_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      head_word  <= '0;
    end else if (queue_rd_ready) begin
      head_valid <= queue_rd_valid;
      head_word  <= queue_rd_data;
    end

  // OUTPUT QUEUE
  logic [15:0]         out_queue [1 << OUT_LOG2];
  logic [OUT_LOG2-1:0] out_head, out_tail;
  logic                queue_out_valid, queue_out_ready, queue_out_pop;

  assign queue_out_valid = out_count != '0;
  assign queue_out_pop   = queue_out_valid && queue_out_ready;

  // Room ignores this cycle's pop
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_room  <= 1'b0;
      out_count <= '0;
      out_head  <= '0;
      out_tail  <= '0;
    end else begin
      out_room  <= out_count + (OUT_LOG2 + 1)'(out_push) <= (OUT_LOG2 + 1)'((1 << OUT_LOG2) - 1);
      out_count <= out_count + (OUT_LOG2 + 1)'(out_push) - (OUT_LOG2 + 1)'(queue_out_pop);
      if (out_push)      out_tail <= out_tail + 1'b1;
      if (queue_out_pop) out_head <= out_head + 1'b1;
    end

  always_ff @(posedge clk)
    if (out_push) out_queue[out_tail] <= out_push_word;

  // READ SIDE
  // Post-reset and source-start groups go in front of the output queue and
  // carry the time of the last word sent. After an eng reset every word not
  // yet sent stays queued behind the post-reset group, and a full-time group
  // cut by the reset is sent again from its header.
  typedef enum logic [2:0] { INSERT_IDLE, INSERT_START, INSERT_HEADER, INSERT_HIGH, INSERT_LOW,
                             REPLAY_HEADER, REPLAY_HIGH } insert_t;

  insert_t     insert;
  logic        insert_restart;       // the insert is a post-reset group
  logic        start_pending;
  logic [31:0] sent_time;
  logic [18:0] sent_upper;
  logic [12:0] sent_lower;
  logic        marker_wrap;          // the last marker carries into sent_upper
  logic [1:0]  sent_group;           // words of a queued full-time group still to send
  logic [15:0] sent_header, sent_high;
  logic [15:0] queue_out_word;
  logic [15:0] insert_word;
  logic        inserting;
  logic [12:0] marker_time;
  logic        pop_seen;             // a word left the output queue last cycle
  logic [15:0] pop_word;
  logic [1:0]  group_after;          // sent_group once the word popped last cycle is counted

  assign queue_out_word  = out_queue[out_head];
  assign inserting       = insert != INSERT_IDLE && insert != INSERT_START;
  assign queue_out_ready = out_ready && insert == INSERT_IDLE;
  assign out_valid       = inserting || (insert == INSERT_IDLE && queue_out_valid);
  assign out_word        = inserting ? insert_word : queue_out_word;
  assign read_time_us    = sent_time;
  assign marker_time     = pop_word[12:0];

  always_comb
    case (insert)
      INSERT_HEADER: insert_word = full_time_header(insert_restart ? FT_POST_RESET : FT_SOURCE_START);
      INSERT_HIGH:   insert_word = sent_time[31:16];
      INSERT_LOW:    insert_word = sent_time[15:0];
      REPLAY_HEADER: insert_word = sent_header;
      default:       insert_word = sent_high;
    endcase

  // Sent time follows the queued words only. Each word popped is registered
  // first, because the pop follows the crossing's ready, which is placed
  // with the crossing. A marker's carry into the upper bits is added a cycle
  // after that, to keep the compare and the increment on separate paths.
  // The cycles without output ahead of every insert cover both, and a source
  // start looks at the group count through group_after.
  assign sent_time = {sent_upper, sent_lower};

  always_ff @(posedge clk or posedge rst)
    if (rst) pop_seen <= 1'b0;
    else     pop_seen <= queue_out_pop;

  always_ff @(posedge clk)
    pop_word <= queue_out_word;

  always_comb
    if (!pop_seen)                      group_after = sent_group;
    else if (sent_group != 2'd0)        group_after = sent_group - 1'b1;
    else if (pop_word[15:12] == CW_FULL) group_after = 2'd2;
    else                                group_after = 2'd0;

  // Sent time starts at module time after a reset, because module time runs on through an hr
  // reset and an insert can come before the first queued group.
  logic time_loaded;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      time_loaded <= 1'b0;
      sent_upper  <= '0;
      sent_lower  <= '0;
      marker_wrap <= 1'b0;
      sent_group  <= '0;
      sent_header <= '0;
      sent_high   <= '0;
    end else begin
      time_loaded <= 1'b1;
      sent_upper  <= sent_upper + 19'(marker_wrap);
      marker_wrap <= 1'b0;
      if (!time_loaded)
        {sent_upper, sent_lower} <= time_now;
      else if (pop_seen)
        case (sent_group)
          2'd2: begin
            sent_high  <= pop_word;
            sent_group <= 2'd1;
          end
          2'd1: begin
            {sent_upper, sent_lower} <= {sent_high, pop_word};
            sent_group               <= 2'd0;
          end
          default:
            if (pop_word[15:12] == CW_FULL) begin
              sent_header <= pop_word;
              sent_group  <= 2'd2;
            end else if (pop_word[15:13] == CW_MARKER) begin
              sent_lower  <= marker_time;
              marker_wrap <= marker_time < sent_lower;
            end
        endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      insert         <= INSERT_IDLE;
      insert_restart <= 1'b0;
      start_pending  <= 1'b0;
    end else begin
      if (source_start_pulse) start_pending <= 1'b1;

      // ENG RESTART
      // A restart cuts any insert short. The crossing lost what was sent, so
      // the post-reset group starts afresh.
      if (eng_restart_pulse) begin
        insert         <= INSERT_START;
        insert_restart <= 1'b1;
      end else begin
        case (insert)
          INSERT_IDLE:
            if (start_pending) begin
              insert         <= INSERT_START;
              insert_restart <= 1'b0;
            end
          // One cycle without output, so sent_group is settled. A source start waits for
          // the end of a queued group, which a post-reset group does not.
          INSERT_START:
            if (insert_restart || group_after == '0) begin
              insert <= INSERT_HEADER;
              if (!insert_restart) start_pending <= source_start_pulse;
            end else begin
              insert <= INSERT_IDLE;
            end
          INSERT_HEADER: if (out_ready) insert <= INSERT_HIGH;
          INSERT_HIGH:   if (out_ready) insert <= INSERT_LOW;
          INSERT_LOW:
            if (out_ready) begin
              if (insert_restart && sent_group != '0) insert <= REPLAY_HEADER;
              else                                    insert <= INSERT_IDLE;
            end
          REPLAY_HEADER:
            if (out_ready) begin
              if (sent_group == 2'd1) insert <= REPLAY_HIGH;
              else                    insert <= INSERT_IDLE;
            end
          default:
            if (out_ready) insert <= INSERT_IDLE;
        endcase
      end
    end

endmodule
