// Sensor link receiver: bit alignment, word checks, pooling and counters.
module link_rx (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0][3:0] nibble,
  output logic            ev_valid,
  output logic [15:0]     ev_word,
  input  logic            ev_ready,
  output logic            locked,
  output logic            bad_word_pulse,
  output logic            good_word_pulse,
  output logic            activity,
  input  logic            reg_valid,
  input  logic            reg_write,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic            reg_err
);

  import snn_pkg::*;

  localparam int LOCK_WORDS = 4;
  localparam int FAIL_WORDS = 64;

  // ACTIVITY
  // Runs through reset so the link monitor can see the word clock while it
  // holds this domain in reset.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] activity_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    activity_count <= activity_count + 1'b1;

  assign activity = activity_count[3];

  // BIT HISTORY
  // Six nibbles per lane, oldest bit at the top. A byte at offset o is
  // history[23-o -: 8], sent most significant bit first.
  logic [3:0][23:0] history;
  logic             phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) phase <= 1'b0;
    else     phase <= ~phase;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_history
    always_ff @(posedge clk or posedge rst)
      if (rst) history[lane] <= '0;
      else     history[lane] <= {history[lane][19:0], nibble[lane][0], nibble[lane][1],
                                 nibble[lane][2], nibble[lane][3]};
  end

  function automatic logic [7:0] byte_at(input logic [23:0] bits, input logic [3:0] offset);
    return bits[5'd23 - 5'(offset) -: 8];
  endfunction

  // ALIGNMENT
  // Lane 0 takes one of offsets 4..11, and every other lane searches the
  // eight offsets from four below to three above it. All bytes of a word
  // then come from the same word for a lane skew of up to four bits, which
  // eight independent offsets would not guarantee at the wrap.
  typedef enum logic [1:0] {SEARCH_FIRST, SEARCH_REST, CONFIRM, LOCKED} align_state_t;

  align_state_t       state;
  logic [3:0][3:0]    offset;
  logic [2:0]         idle_run;
  logic [6:0]         fail_run;
  logic [7:0]         lock_count;
  logic               relock_request;
  logic               idle_seen, phase_seen;
  logic               settle;               // skip one evaluation after a state change

  logic [3:0][7:0]    idle_byte;
  logic [7:0]         first_hits, first_hits_q;
  logic [2:0]         first_pick;
  logic [3:1][2:0]    rest_pick;
  logic [3:1]         rest_found;
  logic [31:0]        assembled;

  assign idle_byte = LINK_IDLE;

  for (genvar k = 0; k < 8; k++) begin : gen_first
    assign first_hits[k] = byte_at(history[0], 4'(k + 4)) == idle_byte[0];
  end

  always_comb begin
    first_pick = '0;
    for (int k = 7; k >= 0; k--)
      if (first_hits_q[k]) first_pick = 3'(k);
  end

  // Compare at all fifteen fixed offsets and then shift by lane 0, which
  // costs far less than eight byte multiplexers per lane.
  for (genvar lane = 1; lane < 4; lane++) begin : gen_rest
    logic [14:0] fixed_hits, fixed_hits_q;
    logic [7:0]  hits;
    logic [2:0]  pick;

    for (genvar o = 0; o < 15; o++) begin : gen_offset
      assign fixed_hits[o] = byte_at(history[lane], 4'(o)) == idle_byte[lane];
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) fixed_hits_q <= '0;
      else     fixed_hits_q <= fixed_hits;

    assign hits = 8'(fixed_hits_q >> (offset[0] - 4'd4));

    always_comb begin
      pick = '0;
      for (int k = 7; k >= 0; k--)
        if (hits[k]) pick = 3'(k);
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        rest_pick[lane]  <= '0;
        rest_found[lane] <= 1'b0;
      end else begin
        rest_pick[lane]  <= pick;
        rest_found[lane] <= |hits;
      end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_assemble
    assign assembled[8*lane +: 8] = byte_at(history[lane], offset[lane]);
  end

  // Matches and the assembled word are registered before the state logic
  // sees them. Lane 0 is judged one cycle after a phase, the other lanes one
  // cycle later again (on the next phase) and CONFIRM one cycle after a
  // phase, and the first chance after each change of offsets is skipped
  // because it still reflects the old ones.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase_seen   <= 1'b0;
      first_hits_q <= '0;
    end else begin
      phase_seen   <= phase;
      first_hits_q <= first_hits;
    end

  // WORD CHECKS
  logic        word_valid;
  logic [31:0] word;
  logic        word_idle, word_event, word_bad, word_range_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= phase && state == LOCKED;
      word       <= assembled;
    end

  assign idle_seen      = word == LINK_IDLE;
  assign word_idle      = idle_seen;
  assign word_event     = word[31:30] == LINK_EVENT && word[3:0] == link_check(word);
  assign word_bad       = !word_idle && !word_event;
  assign word_range_bad = word[29:21] >= 9'(SENSOR_W) || word[20:13] >= 8'(SENSOR_H);

  // ALIGNMENT STATE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= SEARCH_FIRST;
      offset     <= '0;
      idle_run   <= '0;
      settle     <= 1'b0;
      fail_run   <= '0;
      lock_count <= '0;
    end else if (relock_request) begin
      state <= SEARCH_FIRST;
    end else begin
      case (state)
        SEARCH_FIRST:
          if (phase_seen && |first_hits_q) begin
            offset[0] <= 4'(first_pick) + 4'd4;
            settle    <= 1'b1;
            state     <= SEARCH_REST;
          end
        SEARCH_REST:
          if (phase && settle) begin
            settle <= 1'b0;
          end else if (phase) begin
            if (&rest_found) begin
              offset[1] <= offset[0] - 4'd4 + 4'(rest_pick[1]);
              offset[2] <= offset[0] - 4'd4 + 4'(rest_pick[2]);
              offset[3] <= offset[0] - 4'd4 + 4'(rest_pick[3]);
              idle_run <= '0;
              settle   <= 1'b1;
              state    <= CONFIRM;
            end else begin
              state <= SEARCH_FIRST;
            end
          end
        CONFIRM:
          if (phase_seen && settle) begin
            settle <= 1'b0;
          end else if (phase_seen) begin
            if (!idle_seen) begin
              state <= SEARCH_FIRST;
            end else if (idle_run == 3'(LOCK_WORDS - 1)) begin
              fail_run <= '0;
              if (lock_count != '1) lock_count <= lock_count + 1'b1;
              state    <= LOCKED;
            end else begin
              idle_run <= idle_run + 1'b1;
            end
          end
        default:
          if (word_valid) begin
            if (!word_bad) fail_run <= '0;
            else if (fail_run == 7'(FAIL_WORDS - 1)) state <= SEARCH_FIRST;
            else fail_run <= fail_run + 1'b1;
          end
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) locked <= 1'b0;
    else     locked <= state == LOCKED;

  // POOLING AND COUNTS
  logic [31:0] words_count, events_count, check_errors, order_errors, range_errors, lost_count;
  logic [7:0]  last_time;
  logic        have_time;
  logic        event_ok;
  logic [15:0] pooled;

  assign event_ok = word_valid && word_event && !word_range_bad;
  assign pooled   = {word[29:22], word[20:14], word[12]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_valid        <= 1'b0;
      ev_word         <= '0;
      good_word_pulse <= 1'b0;
      bad_word_pulse  <= 1'b0;
      last_time       <= '0;
      have_time       <= 1'b0;
    end else begin
      good_word_pulse <= word_valid && !word_bad;
      bad_word_pulse  <= word_valid && word_bad;
      if (ev_valid && ev_ready) ev_valid <= 1'b0;
      if (event_ok && (!ev_valid || ev_ready)) begin
        ev_valid <= 1'b1;
        ev_word  <= pooled;
      end
      if (word_valid && word_event) begin
        last_time <= word[11:4];
        have_time <= 1'b1;
      end
      if (state != LOCKED) have_time <= 1'b0;
    end

  // REGISTERS
  // Writing R_RX_ALIGN starts a new search, and writing a counter clears it.
  localparam int REGISTERS = 7;

  localparam logic [12*REGISTERS-1:0] OFFSETS = {
    R_RX_LOST, R_RX_EVENTS, R_RX_WORDS, R_RX_RANGE_ERR, R_RX_ORDER_ERR, R_RX_CHECK_ERR, R_RX_ALIGN
  };

  logic [REGISTERS-1:0][31:0] source;
  logic [REGISTERS-1:0]       write_strobe;
  logic [31:0]                write_data;
  logic                       clear_words, clear_events, clear_check, clear_order, clear_range, clear_lost;

  reg_slave #(.REGISTERS(REGISTERS), .OFFSETS(OFFSETS), .WRITABLE('1)) u_slave (
    .clk         (clk),
    .rst         (rst),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_offset  (reg_addr[11:0]),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .source      (source),
    .write_strobe(write_strobe),
    .write_data  (write_data)
  );

  assign source[0] = {state == LOCKED, 5'd0, state, lock_count, offset};
  assign source[1] = check_errors;
  assign source[2] = order_errors;
  assign source[3] = range_errors;
  assign source[4] = words_count;
  assign source[5] = events_count;
  assign source[6] = lost_count;

  assign clear_check  = write_strobe[1];
  assign clear_order  = write_strobe[2];
  assign clear_range  = write_strobe[3];
  assign clear_words  = write_strobe[4];
  assign clear_events = write_strobe[5];
  assign clear_lost   = write_strobe[6];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] write_data_unused;
  assign write_data_unused = {reg_addr[15:12], write_data};  // writes carry no data here
  /* verilator lint_on UNUSEDSIGNAL */

  // The relock request is registered, so the register decode stays off the alignment search
  always_ff @(posedge clk or posedge rst)
    if (rst) relock_request <= 1'b0;
    else     relock_request <= write_strobe[0];

  // COUNT PULSES
  // The counters sit with the register decode, away from the word path, so every increment is
  // registered first and lands one cycle after its word.
  logic count_word, count_bad, count_range, count_order, count_event, count_lost;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_word  <= 1'b0;
      count_bad   <= 1'b0;
      count_range <= 1'b0;
      count_order <= 1'b0;
      count_event <= 1'b0;
      count_lost  <= 1'b0;
    end else begin
      count_word  <= word_valid;
      count_bad   <= word_valid && word_bad;
      count_range <= word_valid && word_event && word_range_bad;
      count_order <= word_valid && word_event && have_time && (word[11:4] - last_time) >= 8'd128;
      count_event <= event_ok && (!ev_valid || ev_ready);
      count_lost  <= event_ok && ev_valid && !ev_ready;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      words_count  <= '0;
      events_count <= '0;
      check_errors <= '0;
      order_errors <= '0;
      range_errors <= '0;
      lost_count   <= '0;
    end else begin
      if (clear_words) words_count <= '0;
      else if (count_word) words_count <= words_count + 1'b1;

      if (clear_check) check_errors <= '0;
      else if (count_bad) check_errors <= check_errors + 1'b1;

      if (clear_range) range_errors <= '0;
      else if (count_range) range_errors <= range_errors + 1'b1;

      if (clear_order) order_errors <= '0;
      else if (count_order) order_errors <= order_errors + 1'b1;

      if (clear_events) events_count <= '0;
      else if (count_event) events_count <= events_count + 1'b1;

      if (clear_lost) lost_count <= '0;
      else if (count_lost) lost_count <= lost_count + 1'b1;
    end

endmodule
