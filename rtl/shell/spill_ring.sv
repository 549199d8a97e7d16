// HyperRAM ring of one channel: staging buffer, burst requests and prefetch buffer.
module spill_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] ring_limit,
  input  logic        stage_valid,         // from a register, so never combinational from the input side
  input  logic [15:0] stage_word,
  output logic        stage_room,          // room for one word, registered once more before use
  output logic        stage_fits_group,    // the same for a three-word full-time group
  output logic        word_valid,
  output logic [15:0] word_data,
  input  logic        word_ready,
  output logic        empty,               // nothing held, nothing on its way out
  output logic [22:0] ring_words,
  output logic [22:0] ring_peak,
  input  logic        ring_peak_clear,
  output logic [31:0] spilled,
  output logic        hr_req_valid,
  output logic        hr_req_write,
  output logic [15:0] hr_req_burst,
  input  logic        hr_req_ready,
  input  logic        hr_wr_read,
  input  logic [5:0]  hr_wr_index,
  output logic [15:0] hr_wr_data,
  input  logic        hr_rd_valid,
  input  logic [15:0] hr_rd_data,
  input  logic        hr_done
);

  localparam int BURST       = 64;
  localparam int BUFFER_LOG2 = 7;          // two bursts per buffer
  localparam int BUFFER      = 1 << BUFFER_LOG2;
  localparam int COUNT       = BUFFER_LOG2 + 1;

  typedef enum logic [1:0] { IDLE, WRITING, READING } request_t;

  request_t          request;
  logic [15:0]       ring_used;            // bursts allocated, freed when their read data is in
  logic [15:0]       ring_written;         // bursts written and not yet requested for reading
  logic [15:0]       ring_last;            // ring size minus one
  logic [15:0]       write_pointer, read_pointer;
  logic [15:0]       write_slot;

  logic [BUFFER_LOG2-1:0] stage_tail, stage_head, burst_base;
  logic [COUNT-1:0]       stage_held;      // staged words not yet given to a burst or taken
  logic [COUNT-1:0]       stage_free;
  logic [BUFFER_LOG2-1:0] prefetch_tail, prefetch_head;
  logic [COUNT-1:0]       prefetch_held;
  logic                   prefetch_available;

  logic write_due, read_due;               // registered, read_due valid while the request is idle
  logic stage_zero, stage_burst;           // stage_held == 0, stage_held >= BURST
  logic prefetch_low;                      // prefetch_held <= BURST
  logic ring_idle, ring_room;              // ring_used == 0, ring_used <= ring_last
  logic write_start, read_start, write_done, read_done, read_word, stage_read;
  logic withdraw_due;                      // the held read goes back unless the controller takes it now
  logic word_available, word_take, take_prefetch, take_staging;
  logic out_room;                          // the output queue has room for a word taken now

  // SCHEDULING
  // Writes go first. The decisions and word_available are registered, so the
  // bus and the take see flops only.
  assign write_start   = request == IDLE && write_due;
  assign read_start    = request == IDLE && !write_due && read_due;
  assign write_done    = request == WRITING && hr_done;
  assign read_done     = request == READING && hr_done;
  assign read_word     = request == READING && hr_rd_valid;

  // The controller holds reads during a capture check or sweep. A read it
  // has not taken is withdrawn when a write falls due, and the write is
  // asked for in the next cycle, so that staging does not fill behind it.
  assign withdraw_due  = request == READING && hr_req_valid && write_due;
  assign write_slot    = ring_idle ? '0 : write_pointer;
  assign word_take     = out_room && word_available;
  assign take_prefetch = word_take && prefetch_available;
  assign take_staging  = word_take && !prefetch_available;
  assign stage_read    = (request == WRITING && hr_wr_read) || take_staging;

  logic [COUNT-1:0] stage_held_next, stage_free_next, prefetch_held_next;
  logic             written_next;

  assign stage_held_next    = stage_held + COUNT'(stage_valid) - COUNT'(take_staging)
                              - (write_start ? COUNT'(BURST) : '0);
  assign stage_free_next    = stage_free - COUNT'(stage_valid) + COUNT'(stage_read);
  assign prefetch_held_next = prefetch_held + COUNT'(read_word) - COUNT'(take_prefetch);
  assign written_next       = write_done || ring_written > 16'd1 || (ring_written == 16'd1 && !read_start);

  logic [15:0] written_up, written_down;

  assign written_up   = ring_written + 16'd1 - 16'(read_start);
  assign written_down = ring_written - 16'(read_start);

  // LEVEL FLAGS
  // Every zero and burst-level flag is a flop of its own. Its next value is
  // picked by this cycle's events from compares on the present count, so no
  // adder lies between the controller's done and valid and the decisions.
  // A take from staging never meets a burst start, because staging is read
  // out only while it holds less than a burst.
  logic stage_zero_next, stage_burst_next, prefetch_some_next, prefetch_low_next;
  logic ring_idle_next, ring_room_next, out_zero_next, output_idle_next, partial_next;

  always_comb
    case ({write_start, stage_valid, take_staging})
      3'b010:  {stage_zero_next, stage_burst_next} = {1'b0, stage_held >= COUNT'(BURST - 1)};
      3'b001:  {stage_zero_next, stage_burst_next} = {stage_held == COUNT'(1), stage_held >= COUNT'(BURST + 1)};
      3'b100:  {stage_zero_next, stage_burst_next} = {stage_held == COUNT'(BURST), stage_held >= COUNT'(2 * BURST)};
      3'b110:  {stage_zero_next, stage_burst_next} = {stage_held == COUNT'(BURST - 1),
                                                      stage_held >= COUNT'(2 * BURST - 1)};
      default: {stage_zero_next, stage_burst_next} = {stage_zero, stage_burst};
    endcase

  always_comb
    case ({read_word, take_prefetch})
      2'b10:   {prefetch_some_next, prefetch_low_next} = {1'b1, prefetch_held <= COUNT'(BURST - 1)};
      2'b01:   {prefetch_some_next, prefetch_low_next} = {prefetch_held != COUNT'(1), prefetch_held <= COUNT'(BURST + 1)};
      default: {prefetch_some_next, prefetch_low_next} = {prefetch_available, prefetch_low};
    endcase

  // Ring counts move by one at most. The size changes only while the ring is
  // empty and idle, and any size leaves room for the first burst.
  always_comb begin
    ring_idle_next = write_start ? 1'b0 : read_done ? ring_used == 16'd1 : ring_idle;
    if (request == IDLE && ring_idle) ring_room_next = 1'b1;
    else if (write_start)             ring_room_next = ring_room && ring_used != ring_last;
    else                              ring_room_next = read_done || ring_room;
  end

  // A partial staging burst leaves only while the ring, its requests and the prefetch buffer are empty
  assign partial_next = ring_idle_next && !prefetch_some_next && !stage_zero_next && !stage_burst_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_zero         <= 1'b1;
      stage_burst        <= 1'b0;
      prefetch_low       <= 1'b1;
      ring_idle          <= 1'b1;
      ring_room          <= 1'b1;
      write_due          <= 1'b0;
      read_due           <= 1'b0;
      word_available     <= 1'b0;
      prefetch_available <= 1'b0;
      empty              <= 1'b1;
    end else begin
      stage_zero         <= stage_zero_next;
      stage_burst        <= stage_burst_next;
      prefetch_low       <= prefetch_low_next;
      ring_idle          <= ring_idle_next;
      ring_room          <= ring_room_next;
      write_due          <= stage_burst_next && ring_room_next;
      read_due           <= written_next && prefetch_low_next;
      word_available     <= prefetch_some_next || partial_next;
      prefetch_available <= prefetch_some_next;
      empty              <= ring_idle_next && !prefetch_some_next && stage_zero_next && output_idle_next;
    end

  function automatic logic [15:0] next_slot(input logic [15:0] slot, input logic [15:0] last);
    return slot == last ? '0 : slot + 1'b1;
  endfunction

  // READY SPLIT
  // hr_req_ready comes late, combinational from the controller's state at the
  // far end of a long route. Every register that it reaches gets its next
  // value for both values of ready ahead of it, and ready only picks one.
  // The keep attribute stops synthesis from folding the pick back into the
  // logic in front of it.
  typedef struct packed {
    request_t    request;
    logic        valid;
    logic [15:0] read_pointer;
    logic [15:0] written;
  } ready_step_t;

  ready_step_t step_next;

  for (genvar taken = 0; taken < 2; taken++) begin : gen_ready
    localparam logic TAKEN = 1'(taken);

    (* keep *) ready_step_t step;
    logic withdraw;

    assign withdraw = withdraw_due && !TAKEN;

    always_comb begin
      step.written      = write_done || withdraw ? written_up : written_down;
      step.valid        = hr_req_valid && !TAKEN;
      step.request      = request;
      step.read_pointer = request == IDLE && ring_idle ? '0 : read_pointer;

      case (request)
        IDLE:
          if (write_start) begin
            step.request = WRITING;
            step.valid   = 1'b1;
          end else if (read_start) begin
            step.request      = READING;
            step.valid        = 1'b1;
            step.read_pointer = next_slot(read_pointer, ring_last);
          end
        READING:
          if (withdraw) begin
            step.request      = IDLE;
            step.valid        = 1'b0;
            step.read_pointer = hr_req_burst;
          end else if (hr_done) begin
            step.request = IDLE;
          end
        default:
          if (hr_done) step.request = IDLE;
      endcase
    end
  end

  assign step_next = hr_req_ready ? gen_ready[1].step : gen_ready[0].step;

  // REQUESTS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request       <= IDLE;
      hr_req_valid  <= 1'b0;
      hr_req_write  <= 1'b0;
      hr_req_burst  <= '0;
      ring_used     <= '0;
      ring_written  <= '0;
      ring_last     <= 16'hFFFE;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      request      <= step_next.request;
      hr_req_valid <= step_next.valid;
      read_pointer <= step_next.read_pointer;
      ring_written <= step_next.written;
      ring_used    <= ring_used + 16'(write_start) - 16'(read_done);

      // The size is taken only while the ring is empty, and both pointers restart at burst 0.
      if (request == IDLE && ring_idle) ring_last <= ring_limit < 16'd2 ? 16'd1 : ring_limit - 1'b1;

      if (write_start) begin
        hr_req_write  <= 1'b1;
        hr_req_burst  <= write_slot;
        write_pointer <= next_slot(write_slot, ring_last);
      end else if (read_start) begin
        hr_req_write  <= 1'b0;
        hr_req_burst  <= read_pointer;
      end else if (request == IDLE && ring_idle) begin
        write_pointer <= '0;
      end
    end

  // STAGING BUFFER
  (* ram_style = "block" *) logic [15:0] staging [BUFFER];
  logic [BUFFER_LOG2-1:0] stage_read_address;
  logic [15:0]            staging_data;

  assign stage_read_address = request == WRITING ? burst_base + BUFFER_LOG2'(hr_wr_index) : stage_head;

  always_ff @(posedge clk)
    if (stage_valid) staging[stage_tail] <= stage_word;

  always_ff @(posedge clk)
    if (stage_read) staging_data <= staging[stage_read_address];

  assign hr_wr_data = staging_data;

  // A word's place is free once it has been read, by the controller or for
  // the output, so a write burst that waited behind a read does not hold a
  // whole half. The room flags are registered once more on the input side,
  // so a word offered with them is staged three cycles after the count they
  // were taken from, behind up to three words on their way.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_tail       <= '0;
      stage_head       <= '0;
      burst_base       <= '0;
      stage_held       <= '0;
      stage_free       <= COUNT'(BUFFER);
      stage_room       <= 1'b0;
      stage_fits_group <= 1'b0;
    end else begin
      stage_held       <= stage_held_next;
      stage_free       <= stage_free_next;
      stage_room       <= stage_free >= COUNT'(4);
      stage_fits_group <= stage_free >= COUNT'(6);
      if (stage_valid) stage_tail <= stage_tail + 1'b1;
      if (write_start) begin
        burst_base <= stage_head;
        stage_head <= stage_head + BUFFER_LOG2'(BURST);
      end else if (take_staging) begin
        stage_head <= stage_head + 1'b1;
      end
    end

  // PREFETCH BUFFER
  (* ram_style = "block" *) logic [15:0] prefetch [BUFFER];
  logic [15:0] prefetch_data;
  logic        from_prefetch;              // the word read last cycle came from the prefetch buffer
  logic        word_read, word_loaded;

  always_ff @(posedge clk)
    if (read_word) prefetch[prefetch_tail] <= hr_rd_data;

  always_ff @(posedge clk)
    if (take_prefetch) prefetch_data <= prefetch[prefetch_head];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      prefetch_tail <= '0;
      prefetch_head <= '0;
      prefetch_held <= '0;
      from_prefetch <= 1'b0;
      word_read     <= 1'b0;
      word_loaded   <= 1'b0;
    end else begin
      prefetch_held <= prefetch_held_next;
      word_read     <= word_take;
      word_loaded   <= word_read;
      if (read_word)     prefetch_tail <= prefetch_tail + 1'b1;
      if (take_prefetch) prefetch_head <= prefetch_head + 1'b1;
      if (word_take)     from_prefetch <= take_prefetch;
    end

  // OUTPUT QUEUE
  // The block RAM outputs are registered once more, then queued, so the
  // channel's side sees a registered valid and the take stays local. Room
  // ignores this cycle's pop and counts the two words on their way.
  localparam int OUT_LOG2 = 3;
  localparam int OUT_LAST = (1 << OUT_LOG2) - 1;

  logic [15:0]         loaded_word;
  logic [15:0]         out_queue [1 << OUT_LOG2];
  logic [OUT_LOG2-1:0] out_head, out_tail;
  logic [OUT_LOG2:0]   out_count, out_count_next;
  logic                word_pop;
  logic                out_room_next;

  always_ff @(posedge clk)
    if (word_read) loaded_word <= from_prefetch ? prefetch_data : staging_data;

  assign word_pop       = word_valid && word_ready;
  assign out_count_next = out_count + (OUT_LOG2 + 1)'(word_loaded) - (OUT_LOG2 + 1)'(word_pop);
  assign word_data      = out_queue[out_head];

  // word_valid is the queue's nonzero flag
  always_comb
    case ({word_loaded, word_pop})
      2'b10:   out_zero_next = 1'b0;
      2'b01:   out_zero_next = out_count == (OUT_LOG2 + 1)'(1);
      default: out_zero_next = !word_valid;
    endcase

  assign output_idle_next = out_zero_next && !word_take && !word_read;

  always_comb
    case (2'(word_loaded) + 2'(word_read) + 2'(word_take))
      2'd0:    out_room_next = out_count <= (OUT_LOG2 + 1)'(OUT_LAST);
      2'd1:    out_room_next = out_count <= (OUT_LOG2 + 1)'(OUT_LAST - 1);
      2'd2:    out_room_next = out_count <= (OUT_LOG2 + 1)'(OUT_LAST - 2);
      default: out_room_next = out_count <= (OUT_LOG2 + 1)'(OUT_LAST - 3);
    endcase

  always_ff @(posedge clk)
    if (word_loaded) out_queue[out_tail] <= loaded_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_head   <= '0;
      out_tail   <= '0;
      out_count  <= '0;
      out_room   <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      out_count  <= out_count_next;
      word_valid <= !out_zero_next;
      out_room   <= out_room_next;
      if (word_loaded) out_tail <= out_tail + 1'b1;
      if (word_pop)    out_head <= out_head + 1'b1;
    end

  // COUNTERS
  // The peak follows the registered fill, one cycle behind it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_words <= '0;
      ring_peak  <= '0;
      spilled    <= '0;
    end else begin
      ring_words <= ring_words + 23'(stage_valid) - 23'(word_take);
      if (ring_peak_clear || ring_words > ring_peak) ring_peak <= ring_words;
      if (stage_valid) spilled <= spilled + 1'b1;
    end

endmodule
