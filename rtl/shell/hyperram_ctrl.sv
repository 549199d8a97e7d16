// HyperRAM controller of one channel: start-up, 128-byte linear bursts and trained read capture.
module hyperram_ctrl #(
  parameter int RESET_CYCLES   = 200,     // RESET# low, 2 us
  parameter int WAKE_CYCLES    = 15000,   // 150 us after RESET# rises
  parameter int RETRAIN_CYCLES = 100000   // periodic training check, 1 ms
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_burst,
  output logic        req_ready,
  output logic        wr_read,
  output logic [5:0]  wr_index,
  input  logic [15:0] wr_data,
  output logic        rd_valid,
  output logic [15:0] rd_data,
  output logic        done,
  output logic        ready,
  output logic [31:0] train_status,
  output logic [15:0] dq_out,
  output logic        dq_oe,
  output logic [1:0]  rwds_out,
  output logic        rwds_oe,
  output logic        cs_n,
  output logic        ck_en,
  output logic        hr_reset_n,
  input  logic [15:0] dq_in,
  input  logic [1:0]  rwds_in,
  output logic [6:0]  delay_tap,
  output logic        delay_load
);

  localparam logic [15:0] TRAIN_BURST = 16'hFFFF;
  localparam logic [15:0] CR0_VALUE   = 16'h8F1F;
  localparam logic [21:0] CR0_ADDRESS = 22'h000800;

  localparam int DATA_CYCLE   = 15;        // CA 3 + fixed latency 2 x 6
  localparam int BURST_WORDS  = 64;
  localparam int TRAIN_WORDS  = 8;
  localparam int FIRST_WORD   = 3;         // capture count of the earliest possible first word
  localparam int OFFSETS      = 4;         // first-word cycles tried by training
  localparam int CAPTURE_END  = FIRST_WORD + OFFSETS + BURST_WORDS;
  localparam int TRAIN_END    = FIRST_WORD + OFFSETS + TRAIN_WORDS;
  localparam int GUARD_TAPS   = 8;
  localparam int HALF_EYE     = 56;        // assumed half eye in taps (1.4 ns), for a window that runs off the delay range
  localparam int MOVE_OVERLAP = 14;        // cycles of delay movement hidden behind CA and latency
  localparam int LOCAL_HALF   = 32;        // the local sweep covers the working tap +- 32, every other tap
  localparam int LOCAL_RUN    = 2 * GUARD_TAPS + 1;

  localparam int WAIT_BITS    = $clog2(RESET_CYCLES > WAKE_CYCLES ? RESET_CYCLES + 1 : WAKE_CYCLES + 1);
  localparam int RETRAIN_BITS = $clog2(RETRAIN_CYCLES + 1);

  // Read one word past the end so that the last low byte is followed by a
  // CK edge. Without it the byte is only held until CS# rises, which can
  // end before a late capture point sees it.
  localparam logic [6:0] LAST_REGISTER = 7'd3;
  localparam logic [6:0] LAST_WRITE    = 7'(DATA_CYCLE + BURST_WORDS - 1);
  localparam logic [6:0] LAST_READ     = 7'(DATA_CYCLE + BURST_WORDS);
  localparam logic [6:0] LAST_TRAIN    = 7'(DATA_CYCLE + TRAIN_WORDS);

  function automatic logic [47:0] command_address(input logic read, input logic register_space,
                                                  input logic [21:0] word_address);
    return {read, register_space, 1'b1, 10'd0, word_address[21:3], 13'd0, word_address[2:0]};
  endfunction

  // Every bit toggles between bytes and words, and no two entries are equal,
  // so a shifted or half-swapped capture never matches.
  function automatic logic [15:0] pattern_word(input logic [2:0] index);
    case (index)
      3'd0:    return 16'hFF00;
      3'd1:    return 16'h00FF;
      3'd2:    return 16'hA55A;
      3'd3:    return 16'h5AA5;
      3'd4:    return 16'h3CC3;
      3'd5:    return 16'hC33C;
      3'd6:    return 16'h0FF0;
      default: return 16'h9669;
    endcase
  endfunction

  typedef enum logic [1:0] {BUS_IDLE, BUS_SELECT, BUS_ACTIVE, BUS_RECOVER} bus_state_t;
  typedef enum logic [1:0] {OP_REGISTER, OP_PATTERN, OP_WRITE, OP_READ} op_kind_t;
  typedef enum logic [3:0] {
    ST_RESET   = 4'd0,
    ST_WAKE    = 4'd1,
    ST_CONFIG  = 4'd2,
    ST_PATTERN = 4'd3,
    ST_SWEEP   = 4'd4,
    ST_CENTRE  = 4'd5,
    ST_RUN     = 4'd6,
    ST_CHECK   = 4'd7,
    ST_RETRY   = 4'd8
  } ctrl_state_t;

  ctrl_state_t state;
  bus_state_t  bus_state;

  // BUS REQUESTS
  logic        bus_idle, bus_start, bus_end;
  op_kind_t    start_kind;
  logic        start_train;          // a training read, checked against the pattern
  logic [15:0] start_burst;
  logic        seq_start;            // the sequencer asks for the bus this cycle
  logic        ring_take;
  logic        issued;               // the sequencer's transaction has started
  logic [8:0]  settle_count;         // cycles until the delay line reaches delay_tap
  logic        settle_near;          // settle_count at most MOVE_OVERLAP
  logic        check_due, check_side, slice_start;
  logic        capture_on;
  logic        done_last;            // done last cycle, the ring's next request not yet shown
  logic        ring_open;            // training after a failed check, ring writes between its steps
  logic        ring_wait;            // a ring write is shown, or may follow a done

  assign bus_idle = bus_state == BUS_IDLE;

  // Writes are taken while a check is due and between the steps of training
  // after a failed check, and reads wait until the capture is checked or
  // centred again. The ring withdraws a held read when a write falls due.
  // Writes never wait for the delay line, because it delays only inputs.
  assign ring_open = ready && (state == ST_SWEEP || state == ST_PATTERN || state == ST_RETRY);
  assign req_ready = bus_idle && (req_write ? state == ST_RUN || (ring_open && !issued)
                                            : state == ST_RUN && !check_due && settle_near);
  assign ring_take = req_valid && req_ready;

  // The ring shows its next request two cycles after done. A slice or a
  // sweep step must not start in that gap, or a write that fell due during
  // the burst would wait for the burst and then for the training read.
  assign ring_wait = done || done_last || (req_valid && req_write);

  assign slice_start = state == ST_RUN && check_due && bus_idle && !capture_on &&
                       settle_count == '0 && !ring_wait;

  always_comb begin
    seq_start   = 1'b0;
    start_kind  = OP_READ;
    start_train = 1'b0;
    start_burst = TRAIN_BURST;
    case (state)
      ST_CONFIG: begin
        seq_start  = !issued;
        start_kind = OP_REGISTER;
      end
      ST_PATTERN: begin
        seq_start  = !issued && !(ring_open && ring_wait);
        start_kind = OP_PATTERN;
        if (ring_take) begin
          start_kind  = OP_WRITE;
          start_burst = req_burst;
        end
      end
      ST_SWEEP, ST_CHECK: begin
        seq_start   = !issued && settle_near && !(ring_open && ring_wait);
        start_train = !ring_take;
        if (ring_take) begin
          start_kind  = OP_WRITE;
          start_burst = req_burst;
        end
      end
      ST_RUN, ST_RETRY: begin
        if (req_write) start_kind = OP_WRITE;
        start_burst = req_burst;
      end
      default: ;
    endcase
  end

  assign bus_start = bus_idle && (seq_start || ring_take);

  // BUS SEQUENCE
  // bus_count is the CK cycle shown on the outputs, 0 for the first CA word.
  // Outputs are set one cycle ahead, so each branch works on bus_count + 1.
  op_kind_t    op_kind;
  logic        op_train;
  logic [47:0] op_command;
  logic [6:0]  op_last;
  logic [6:0]  bus_count, bus_next;
  logic        capture_start, capture_train;

  assign bus_next = bus_count + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_state     <= BUS_IDLE;
      op_kind       <= OP_READ;
      op_train      <= 1'b0;
      op_command    <= '0;
      op_last       <= '0;
      bus_count     <= '0;
      cs_n          <= 1'b1;
      ck_en         <= 1'b0;
      dq_oe         <= 1'b0;
      dq_out        <= '0;
      rwds_oe       <= 1'b0;
      rwds_out      <= '0;
      wr_read       <= 1'b0;
      wr_index      <= '0;
      bus_end       <= 1'b0;
      capture_start <= 1'b0;
      capture_train <= 1'b0;
    end else begin
      wr_read       <= 1'b0;
      bus_end       <= 1'b0;
      capture_start <= 1'b0;

      case (bus_state)
        BUS_IDLE:
          if (bus_start) begin
            bus_state <= BUS_SELECT;
            cs_n      <= 1'b0;
            op_kind   <= start_kind;
            op_train  <= start_train;
            case (start_kind)
              OP_REGISTER: begin
                op_command <= command_address(1'b0, 1'b1, CR0_ADDRESS);
                op_last    <= LAST_REGISTER;
              end
              OP_READ: begin
                op_command <= command_address(1'b1, 1'b0, {start_burst, 6'd0});
                op_last    <= start_train ? LAST_TRAIN : LAST_READ;
              end
              default: begin
                op_command <= command_address(1'b0, 1'b0, {start_burst, 6'd0});
                op_last    <= LAST_WRITE;
              end
            endcase
          end

        // CS# leads the first CK edge by a full cycle for setup
        BUS_SELECT: begin
          bus_state <= BUS_ACTIVE;
          bus_count <= '0;
          ck_en     <= 1'b1;
          dq_oe     <= 1'b1;
          dq_out    <= op_command[47:32];
        end

        BUS_ACTIVE: begin
          bus_count <= bus_next;
          if (bus_count == op_last) begin
            bus_state <= BUS_RECOVER;
            cs_n      <= 1'b1;
            ck_en     <= 1'b0;
            dq_oe     <= 1'b0;
            rwds_oe   <= 1'b0;
            bus_end   <= 1'b1;
          end else begin
            if (bus_next == 7'd1) dq_out <= op_command[31:16];
            if (bus_next == 7'd2) dq_out <= op_command[15:0];
            if (bus_next == 7'd3) begin
              if (op_kind == OP_REGISTER) dq_out <= CR0_VALUE;
              else                        dq_oe  <= 1'b0;
            end

            // write data, RWDS low writes both bytes
            if ((op_kind == OP_WRITE || op_kind == OP_PATTERN) && bus_next >= 7'(DATA_CYCLE)) begin
              dq_oe    <= 1'b1;
              rwds_oe  <= 1'b1;
              rwds_out <= 2'b00;
              dq_out   <= op_kind == OP_WRITE ? wr_data : pattern_word(3'(bus_next - 7'(DATA_CYCLE)));
            end

            // staging RAM reads run two cycles ahead of the pins
            if (op_kind == OP_WRITE && bus_next >= 7'(DATA_CYCLE - 2) &&
                bus_next < 7'(DATA_CYCLE - 2 + BURST_WORDS)) begin
              wr_read  <= 1'b1;
              wr_index <= 6'(bus_next - 7'(DATA_CYCLE - 2));
            end

            if (op_kind == OP_READ && bus_next == 7'(DATA_CYCLE)) begin
              capture_start <= 1'b1;
              capture_train <= op_train;
            end
          end
        end

        // with the idle cycle after it, CS# stays high 20 ns (tCSHI)
        default: bus_state <= BUS_IDLE;
      endcase
    end

  // READ CAPTURE
  // A first word at capture count FIRST_WORD + offset is assembled from the
  // rising and falling samples of one cycle (half 0) or from a falling sample
  // and the next rising one (half 1).
  logic [6:0]  capture_count;
  logic [7:0]  rise_byte, fall_byte, prev_fall_byte;
  logic        rise_strobe, fall_strobe, prev_fall_strobe;
  logic [1:0][15:0] half_word;
  logic [1:0][1:0]  half_strobe;

  always_ff @(posedge clk) begin
    rise_byte        <= dq_in[15:8];
    fall_byte        <= dq_in[7:0];
    rise_strobe      <= rwds_in[1];
    fall_strobe      <= rwds_in[0];
    prev_fall_byte   <= fall_byte;
    prev_fall_strobe <= fall_strobe;
  end

  assign half_word[0]   = {rise_byte, fall_byte};
  assign half_word[1]   = {prev_fall_byte, rise_byte};
  assign half_strobe[0] = {rise_strobe, fall_strobe};
  assign half_strobe[1] = {prev_fall_strobe, rise_strobe};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capture_on    <= 1'b0;
      capture_count <= '0;
    end else if (capture_start) begin
      capture_on    <= 1'b1;
      capture_count <= '0;
    end else if (capture_on) begin
      capture_count <= capture_count + 1'b1;
      if (capture_count == (capture_train ? 7'(TRAIN_END) : 7'(CAPTURE_END))) capture_on <= 1'b0;
    end

  // TRAINING COMPARE
  // expect_on[offset] marks the cycles in which candidate offset sees pattern words.
  // candidate_pass is indexed by half * OFFSETS + offset. It is kept flat
  // because Icarus cannot index two packed dimensions with variables. The
  // compare uses case equality, so that in four-state simulation an unknown
  // or floating DQ or RWDS bit fails the candidate instead of passing it.
  logic [OFFSETS-1:0]       expect_on;
  logic [OFFSETS-1:0][15:0] expect_word;
  logic [2*OFFSETS-1:0]     candidate_pass;
  logic [2*OFFSETS-1:0]     candidate_miss;      // compare result, cleared from candidate_pass a cycle later
  logic                     train_done;
  logic [6:0]               pattern_count;

  assign pattern_count = capture_count - 7'(FIRST_WORD - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      expect_on      <= '0;
      expect_word    <= '0;
      candidate_pass <= '0;
      candidate_miss <= '0;
      train_done     <= 1'b0;
    end else begin
      expect_on[0]   <= capture_on && capture_train && capture_count >= 7'(FIRST_WORD - 1) &&
                        pattern_count < 7'(TRAIN_WORDS);
      expect_word[0] <= pattern_word(pattern_count[2:0]);
      for (int offset = 1; offset < OFFSETS; offset++) begin
        expect_on[offset]   <= expect_on[offset - 1];
        expect_word[offset] <= expect_word[offset - 1];
      end

      // The compare is registered before it clears a flag, so that the capture
      // flops reach only plain flops. The last miss still lands before train_done.
      for (int half = 0; half < 2; half++)
        for (int offset = 0; offset < OFFSETS; offset++)
          candidate_miss[half * OFFSETS + offset] <=
            expect_on[offset] && !(half_word[half] === expect_word[offset] && half_strobe[half] === 2'b10);

      if (capture_start) candidate_pass <= '1;
      else               candidate_pass <= candidate_pass & ~candidate_miss;

      train_done <= capture_on && capture_train &&
                    capture_count == 7'(FIRST_WORD + OFFSETS - 1 + TRAIN_WORDS);
    end

  // RING READ DATA
  logic       trained_half;
  logic [1:0] trained_offset;
  logic [6:0] word_count;            // capture count minus the trained first word
  logic [5:0] read_count;

  assign word_count = capture_count - 7'(FIRST_WORD) - 7'(trained_offset);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_valid   <= 1'b0;
      rd_data    <= '0;
      done       <= 1'b0;
      done_last  <= 1'b0;
      read_count <= '0;
    end else begin
      done_last <= done;
      rd_valid <= capture_on && !capture_train && capture_count >= 7'(FIRST_WORD) + 7'(trained_offset) &&
                  word_count < 7'(BURST_WORDS);
      rd_data  <= half_word[trained_half];
      done     <= (bus_end && op_kind == OP_WRITE) || (rd_valid && read_count == 6'd63);
      if (rd_valid) read_count <= read_count + 1'b1;
    end

  // SWEEP RESULT
  // The longest run of consecutive passing taps with one candidate wins.
  // Run lengths count the taps spanned, so a local sweep, which reads every
  // other tap, adds two per passing read. A local run shorter than
  // LOCAL_RUN sends the sweep on over the whole range.
  logic [6:0] sweep_tap, sweep_first, sweep_last;
  logic       sweep_local;           // a local sweep around the working tap
  logic       run_on;
  logic [2:0] run_candidate, best_candidate;
  logic [6:0] run_low, best_low, best_high;
  logic [7:0] run_length, best_length;
  logic       tap_found, tap_found_q;
  logic [2:0] tap_candidate, tap_candidate_q;
  logic [7:0] new_length;

  // Taken from the flags' next value, so that they are final with train_done
  always_comb begin
    tap_found     = 1'b0;
    tap_candidate = '0;
    for (int index = 7; index >= 0; index--)
      if (candidate_pass[index] && !candidate_miss[index]) begin
        tap_found     = 1'b1;
        tap_candidate = 3'(index);
      end
  end

  always_ff @(posedge clk) begin
    tap_found_q     <= tap_found;
    tap_candidate_q <= tap_candidate;
  end

  // The run's next length is registered ahead of the step, because run_length changes only a
  // cycle after a step and train_done pulses are at least three cycles apart (a testbench
  // assertion in both controller testbenches). The step then compares flops only.
  logic       run_continues;
  logic [7:0] run_next;

  always_ff @(posedge clk) run_next <= run_length + (sweep_local ? 8'd2 : 8'd1);

  assign run_continues = run_on && run_candidate == tap_candidate_q;
  assign new_length    = run_continues ? run_next : 8'd1;

  // STEP RESULT
  // A step's outcome is registered at train_done and applied to the run and
  // the best window together a cycle later, so that their enables see only
  // flops. The sweep itself moves on at train_done. The length compare with
  // the best window is registered with the step. The best window changes only
  // a cycle after a step, or at a change of state, where no step ends, so
  // best_length is the same in the cycle of the compare and in the cycle that
  // applies it.
  logic       step_done;             // the step ended last cycle
  logic       step_found;
  logic       step_start;            // the step starts a new run
  logic       step_longer;           // the step's run is longer than the best window
  logic [2:0] step_candidate;
  logic [6:0] step_tap;
  logic [7:0] step_length;

  always_ff @(posedge clk) begin
    step_found     <= tap_found_q;
    step_start     <= !run_continues;
    step_longer    <= run_continues ? run_next > best_length : best_length == 8'd0;
    step_candidate <= tap_candidate_q;
    step_tap       <= sweep_tap;
    step_length    <= new_length;
  end

  // The delay range (128 taps) is shorter than the eye, so a window that
  // reaches either end of the sweep has only one real edge. The tap is then
  // placed half an assumed eye from that edge, clipped to the delay range,
  // instead of in the middle of what was seen. A local sweep ends inside the
  // eye as a rule, so its window ends are treated the same way.
  logic [6:0] centre_tap, centre_q;
  logic [7:0] best_low_wide, best_high_wide;
  logic [6:0] sweep_middle;
  logic [7:0] centre_move;           // cycles for the delay line from the last swept tap to centre_q
  logic [8:0] centre_settle;

  assign best_low_wide  = {1'b0, best_low};
  assign best_high_wide = {1'b0, best_high};
  assign sweep_middle   = 7'(({1'b0, sweep_first} + {1'b0, sweep_last} + 8'd1) >> 1);
  assign centre_move    = sweep_last > centre_q ? {sweep_last - centre_q, 1'b0} : {centre_q - sweep_last, 1'b0};

  always_comb begin
    if (best_low == sweep_first && best_high == sweep_last)
      centre_tap = sweep_middle;
    else if (best_low == sweep_first)
      centre_tap = best_high_wide + 8'd1 > 8'(HALF_EYE) ? 7'(best_high_wide + 8'd1 - 8'(HALF_EYE)) : 7'd0;
    else if (best_high == sweep_last)
      centre_tap = best_low_wide + 8'(HALF_EYE - 1) < 8'd127 ? 7'(best_low_wide + 8'(HALF_EYE - 1)) : 7'd127;
    else
      centre_tap = 7'((best_low_wide + best_high_wide) >> 1);
  end

  always_ff @(posedge clk) begin
    centre_q      <= centre_tap;
    centre_settle <= 9'(centre_move) + 9'd4;
  end

  // CHECK TAPS
  // The local window is kept whole at the ends of the delay range. Its start
  // and the settle time to it are registered in two steps, which is safe
  // because the working tap and the check side stay put for many cycles
  // before a slice can fail.
  logic [6:0] work_tap, guard_tap, guard_q;
  logic [6:0] local_first, local_first_q;
  logic [8:0] local_settle;          // cycles for the delay line from the guard tap to local_first

  always_comb
    if (check_side) guard_tap = work_tap > 7'(127 - GUARD_TAPS) ? 7'd127 : work_tap + 7'(GUARD_TAPS);
    else            guard_tap = work_tap < 7'(GUARD_TAPS) ? 7'd0 : work_tap - 7'(GUARD_TAPS);

  always_comb begin
    if (work_tap < 7'(LOCAL_HALF))             local_first = 7'd0;
    else if (work_tap > 7'(127 - LOCAL_HALF))  local_first = 7'(127 - 2 * LOCAL_HALF);
    else                                       local_first = work_tap - 7'(LOCAL_HALF);
  end

  always_ff @(posedge clk) begin
    guard_q       <= guard_tap;
    local_first_q <= local_first;
    local_settle  <= (guard_q > local_first_q ? {1'b0, guard_q - local_first_q, 1'b0}
                                              : {1'b0, local_first_q - guard_q, 1'b0}) + 9'd4;
  end

  // SEQUENCER
  logic [WAIT_BITS-1:0]    wait_count;
  logic [RETRAIN_BITS-1:0] retrain_count;
  logic                    trained;
  logic [1:0]              centre_wait;       // best window, centre_q, centre_settle, then the settle
  logic [7:0]              failed_checks;
  logic [3:0]              failures;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= ST_RESET;
      hr_reset_n     <= 1'b0;
      ready          <= 1'b0;
      issued         <= 1'b0;
      wait_count     <= '0;
      retrain_count  <= '0;
      check_due      <= 1'b0;
      check_side     <= 1'b0;
      delay_tap      <= '0;
      delay_load     <= 1'b1;
      settle_count   <= '0;
      settle_near    <= 1'b1;
      sweep_tap      <= '0;
      sweep_first    <= '0;
      sweep_last     <= 7'd127;
      sweep_local    <= 1'b0;
      run_on         <= 1'b0;
      run_candidate  <= '0;
      run_low        <= '0;
      run_length     <= '0;
      best_candidate <= '0;
      best_low       <= '0;
      best_high      <= '0;
      best_length    <= '0;
      work_tap       <= '0;
      trained        <= 1'b0;
      centre_wait    <= '0;
      step_done      <= 1'b0;
      trained_half   <= 1'b0;
      trained_offset <= '0;
      failed_checks  <= '0;
      failures       <= '0;
    end else begin
      delay_load  <= 1'b0;
      step_done   <= state == ST_SWEEP && train_done;
      settle_near <= settle_count <= 9'(MOVE_OVERLAP + 1);  // after this cycle's count down
      if (settle_count != '0) settle_count <= settle_count - 1'b1;
      if (bus_start && seq_start) issued <= 1'b1;

      if (ready && (state == ST_RUN || state == ST_CHECK)) begin
        if (retrain_count == RETRAIN_BITS'(RETRAIN_CYCLES - 1)) check_due <= 1'b1;
        else                                                 retrain_count <= retrain_count + 1'b1;
      end

      // run and best window, a cycle after the step
      if (step_done) begin
        run_on <= step_found;
        if (step_found) begin
          run_candidate <= step_candidate;
          run_length    <= step_length;
          if (step_start) run_low <= step_tap;
        end
      end

      if (step_done && step_found && step_longer) begin
        best_candidate <= step_candidate;
        best_low       <= step_start ? step_tap : run_low;
        best_high      <= step_tap;
        best_length    <= step_length;
      end

      case (state)
        ST_RESET: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == WAIT_BITS'(RESET_CYCLES - 1)) begin
            state      <= ST_WAKE;
            hr_reset_n <= 1'b1;
            wait_count <= '0;
          end
        end

        ST_WAKE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == WAIT_BITS'(WAKE_CYCLES - 1)) state <= ST_CONFIG;
        end

        // A ring write taken before the pattern write ends without moving on
        ST_CONFIG, ST_PATTERN:
          if (bus_end && issued) begin
            issued <= 1'b0;
            if (state == ST_CONFIG) begin
              state <= ST_PATTERN;
            end else begin
              state        <= ST_SWEEP;
              trained      <= 1'b0;
              sweep_local  <= 1'b0;
              sweep_first  <= '0;
              sweep_last   <= 7'd127;
              sweep_tap    <= '0;
              delay_tap    <= '0;
              delay_load   <= 1'b1;
              settle_count <= 9'd4;
              settle_near <= 1'b1;
              run_on       <= 1'b0;
              best_length  <= '0;
            end
          end

        ST_SWEEP:
          if (train_done) begin
            issued <= 1'b0;
            if (sweep_tap == sweep_last) begin
              state <= ST_CENTRE;
            end else if (sweep_local) begin
              sweep_tap    <= sweep_tap + 7'd2;
              delay_tap    <= sweep_tap + 7'd2;
              settle_count <= 9'd8;
              settle_near <= 1'b1;
            end else begin
              sweep_tap    <= sweep_tap + 1'b1;
              delay_tap    <= sweep_tap + 1'b1;
              settle_count <= 9'd6;
              settle_near <= 1'b1;
            end
          end

        // A local sweep takes one more cycle, for centre_settle
        ST_CENTRE: begin
          centre_wait <= centre_wait + 1'b1;
          if (centre_wait == 2'd3 || (centre_wait == 2'd2 && !sweep_local)) begin
            centre_wait <= '0;
            if (sweep_local && best_length < 8'(LOCAL_RUN)) begin
              state        <= ST_SWEEP;
              sweep_local  <= 1'b0;
              sweep_first  <= '0;
              sweep_last   <= 7'd127;
              sweep_tap    <= '0;
              delay_tap    <= '0;
              delay_load   <= 1'b1;
              settle_count <= 9'd4;
              settle_near <= 1'b1;
              run_on       <= 1'b0;
              best_length  <= '0;
            end else if (best_length == 8'd0) begin
              state         <= ST_RETRY;
              retrain_count <= '0;
              if (failures != 4'hF) failures <= failures + 1'b1;
            end else begin
              state          <= ST_RUN;
              ready          <= 1'b1;
              trained        <= 1'b1;
              trained_half   <= best_candidate[2];
              trained_offset <= best_candidate[1:0];
              work_tap       <= centre_q;
              delay_tap      <= centre_q;
              settle_count   <= sweep_local ? centre_settle : 9'({7'd127 - centre_q, 1'b0}) + 9'd4;
              settle_near    <= (sweep_local ? centre_settle : 9'({7'd127 - centre_q, 1'b0}) + 9'd4) <= 9'(MOVE_OVERLAP);
              check_due      <= 1'b0;
              check_side     <= 1'b0;
              retrain_count  <= '0;
            end
          end
        end

        // After a sweep with no passing tap, wait a check period and write the pattern again
        ST_RETRY: begin
          retrain_count <= retrain_count + 1'b1;
          if (retrain_count == RETRAIN_BITS'(RETRAIN_CYCLES - 1)) begin
            state         <= ST_PATTERN;
            retrain_count <= '0;
          end
        end

        ST_RUN:
          if (slice_start) begin
            state        <= ST_CHECK;
            delay_tap    <= guard_tap;
            settle_count <= 9'(2 * GUARD_TAPS + 4);
            settle_near <= 1'b0;
          end

        ST_CHECK:
          if (train_done) begin
            issued       <= 1'b0;
            delay_tap    <= work_tap;
            settle_count <= 9'(2 * GUARD_TAPS + 4);
            settle_near <= 1'b0;
            if (!candidate_pass[{trained_half, trained_offset}]) begin
              // the margin on one side is under GUARD_TAPS, so centre again, near the working tap first
              if (failed_checks != 8'hFF) failed_checks <= failed_checks + 1'b1;
              state        <= ST_SWEEP;
              trained      <= 1'b0;
              sweep_local  <= 1'b1;
              sweep_first  <= local_first_q;
              sweep_last   <= local_first_q + 7'(2 * LOCAL_HALF);
              sweep_tap    <= local_first_q;
              delay_tap    <= local_first_q;
              settle_count <= local_settle;
              settle_near  <= local_settle <= 9'(MOVE_OVERLAP);
              run_on       <= 1'b0;
              best_length  <= '0;
            end else begin
              state      <= ST_RUN;
              check_side <= !check_side;
              if (check_side) begin
                check_due     <= 1'b0;
                retrain_count <= '0;
              end
            end
          end

        default: state <= ST_RESET;
      endcase
    end

  assign train_status = {failures, state, failed_checks, best_length, trained, work_tap};

endmodule
