// Issue side of one engine group: time rules, scrubs, swaps, hazard stalls and credits.
module dispatch_group
  import snn_pkg::*;
#(
  parameter logic [MAPS-1:0] MAP_MASK = 4'b1111,
  parameter bit              HOME_CHANNEL = 1'b0   // channel of the group's first items
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     push_valid,
  input  logic [1:0]               push_kind,      // 0 event, 1 marker, 2 full time
  input  logic [7:0]               push_x,
  input  logic [6:0]               push_y,
  input  logic                     push_pol,
  input  logic [31:0]              push_time,
  input  logic [3:0]               push_mark,
  input  logic                     push_swap,
  input  logic                     push_drop,      // event masked out, carried only for its swap
  input  logic                     push_channel,
  output logic [2:0]               queue_level,

  input  logic                     busy,
  input  logic                     credit_return,
  input  logic [MAPS-1:0][2:0]     shadow_shift,   // tick shift minus 4

  output logic                     op_valid,
  output op_t                      op,

  output logic                     swap_pending,
  output logic                     count_event,
  output logic                     count_scrub,
  output logic                     count_op,
  output logic                     count_stall,
  output logic                     count_channel,
  output logic                     count_idle,
  output logic                     count_idle_channel
);

  localparam logic [1:0] ITEM_EVENT  = 2'd0;
  localparam logic [1:0] ITEM_FULL   = 2'd2;

  localparam int HISTORY     = LOOP_DEPTH - 1;
  localparam int CREDITS     = 512;
  localparam int SWAP_GAP    = 16;
  localparam int PASS_LENGTH = ADDRESSES;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  x;
    logic [6:0]  y;
    logic        pol;
    logic [31:0] time_us;
    logic [3:0]  mark;
    logic        swap;
    logic        drop;
    logic        channel;
  } item_t;

  typedef struct packed {
    op_t                op;
    logic               entry;     // makes a fire-FIFO entry, so takes a credit
    logic               channel;
    logic [HISTORY-1:0] conflict;  // window and stamp clash with the ops emitted before
  } slot_t;

  typedef enum logic [3:0] {
    A_RUN, A_CALC_SPLIT, A_CALC_SCALE, A_CALC_JUMP, A_DECIDE, A_STEP, A_PASS, A_OP,
    A_SWAP, A_SWAP_POST
  } a_state_t;

  // ITEM QUEUE
  localparam int QUEUE_DEPTH = 4;

  item_t [QUEUE_DEPTH-1:0] items;
  item_t      item_head;
  logic [2:0] item_count;
  logic       item_pop;
  item_t      push_item;

  always_comb begin
    push_item.kind    = push_kind;
    push_item.x       = push_x;
    push_item.y       = push_y;
    push_item.pol     = push_pol;
    push_item.time_us = push_time;
    push_item.mark    = push_mark;
    push_item.swap    = push_swap;
    push_item.drop    = push_drop;
    push_item.channel = push_channel;
  end

  assign item_head   = items[0];
  assign queue_level = item_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      item_count <= '0;
      items      <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic [2:0] fill;
        fill = item_count - 3'(item_pop);
        if (push_valid && 3'(i) == fill) items[i] <= push_item;
        else if (item_pop && i < QUEUE_DEPTH - 1) items[i] <= items[i+1];
      end
      item_count <= item_count + 3'(push_valid) - 3'(item_pop);
    end
  end

  // STAMPS
  function automatic logic [MAPS-1:0][STAMP_BITS-1:0] stamps_at(input logic [13:0] window,
                                                                 input logic [MAPS-1:0][2:0] shift);
    logic [MAPS-1:0][STAMP_BITS-1:0] stamps;
    for (int m = 0; m < MAPS; m++) begin
      stamps[m] = MAP_MASK[m] ? window[{1'b0, shift[m]} +: STAMP_BITS] : '0;
    end
    return stamps;
  endfunction

  // ISSUE QUEUE
  // Emitted ops pass one register before the queue, where their clash with
  // the ops ahead of them is worked out.
  localparam int SLOTS = 3;

  slot_t               slot_in;
  logic                emit_lane;    // the op reads and writes the state banks
  logic                slot_push;
  logic                emit_valid;
  logic                emit_is_lane;
  slot_t               emit_slot;
  slot_t               slot_entry;
  slot_t [SLOTS-1:0]   slots;
  slot_t               slot_head;
  logic [1:0]          slot_count;
  logic                slot_pop;

  assign slot_head = slots[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      emit_valid   <= 1'b0;
      emit_is_lane <= 1'b0;
      emit_slot    <= '0;
      slot_count   <= '0;
      slots        <= '0;
    end else begin
      emit_valid   <= slot_push;
      emit_is_lane <= emit_lane;
      emit_slot    <= slot_in;

      for (int i = 0; i < SLOTS; i++) begin
        logic [1:0] fill;
        fill = slot_count - 2'(slot_pop);
        if (emit_valid && 2'(i) == fill) slots[i] <= slot_entry;
        else if (slot_pop && i < SLOTS - 1) slots[i] <= slots[i+1];
      end
      slot_count <= slot_count + 2'(emit_valid) - 2'(slot_pop);
    end
  end

  // SEQUENCER STATE
  a_state_t                    state;
  logic [31:0]                 now_time;     // engine time, also the time of every op emitted
  logic [31:0]                 target_time;
  logic [31:0]                 gap;          // target minus engine time
  logic                        fresh;        // no full time taken since reset
  logic [MAPS-1:0][2:0]        shift;
  logic [11:0]                 debt;
  logic [7:0]                  scrub_x;
  logic [6:0]                  scrub_y;
  logic [9:0]                  pass_count;
  logic                        pass_clear;
  logic [MAPS-1:0]             pass_mask;
  a_state_t                    pass_return;
  logic                        first_calc;
  logic [MAPS-1:0]             orig_big;
  logic                        orig_jump;    // some map moved two ticks or more
  logic                        orig_tick;    // some map moved exactly one tick
  logic                        jump_far;     // at least 128 ticks of the slowest shift
  logic [6:0]                  jump_high;
  logic [MAPS-1:0]             map_step;
  logic [15:0]                 step_amount;
  logic [MAPS-1:0]             swap_changed;
  logic                        swap_applied;
  logic [4:0]                  idle_count;
  logic                        last_channel;

  logic                        room;
  logic                        head_valid;
  logic                        head_swap_due;

  assign room          = 2'(slot_count) + 2'(emit_valid) < 2'(SLOTS);
  assign head_valid    = item_count != '0;
  assign head_swap_due = item_head.swap && !swap_applied;
  always_comb begin
    swap_pending = head_valid && head_swap_due;
    for (int i = 1; i < QUEUE_DEPTH; i++)
      if (3'(i) < item_count && items[i].swap) swap_pending = 1'b1;
  end

  // Ticks moved per map come from the jump in 2^11 us units, saturated at
  // 128, plus the moved low parts, so no 32-bit barrel shifter is needed.
  logic [MAPS-1:0][7:0]  low_moved;     // signed
  logic [MAPS-1:0][15:0] ticks_moved;

  // Smallest tick shift among the maps that still need steps
  function automatic logic [2:0] min_shift(input logic [MAPS-1:0] maps, input logic [MAPS-1:0][2:0] sh);
    logic [2:0] best;
    best = 3'd7;
    for (int m = 0; m < MAPS; m++) begin
      if (maps[m] && sh[m] < best) best = sh[m];
    end
    return best;
  endfunction

  // OP EMISSION
  always_comb begin
    slot_push        = 1'b0;
    item_pop         = 1'b0;
    emit_lane        = 1'b0;
    slot_in          = '0;
    slot_in.op.time_us = now_time;
    slot_in.op.stamp   = stamps_at(now_time[17:4], shift);
    slot_in.channel    = head_valid ? item_head.channel : last_channel;

    case (state)
      A_RUN: begin
        if (debt != '0) begin
          slot_push          = room;
          slot_in.op.kind    = OP_SCRUB;
          slot_in.op.x       = scrub_x;
          slot_in.op.y       = scrub_y;
          emit_lane          = 1'b1;
        end else if (head_valid && item_head.kind == ITEM_EVENT && !head_swap_due && item_head.drop) begin
          item_pop           = 1'b1;
        end else if (head_valid && item_head.kind == ITEM_EVENT && !head_swap_due) begin
          slot_push          = room;
          item_pop           = room;
          slot_in.op.kind    = OP_EVENT;
          slot_in.op.x       = item_head.x;
          slot_in.op.y       = item_head.y;
          slot_in.op.pol     = item_head.pol;
          emit_lane          = 1'b1;
          slot_in.entry      = 1'b1;
        end
      end
      A_PASS: begin
        slot_push          = room;
        slot_in.op.kind    = op_kind_t'(pass_clear ? OP_CLEAR : OP_SCRUB);
        slot_in.op.x       = scrub_x;
        slot_in.op.y       = scrub_y;
        slot_in.op.clear   = pass_mask;
        emit_lane          = 1'b1;
      end
      A_OP: begin
        if (!head_swap_due) begin
          slot_push          = room;
          item_pop           = room;
          slot_in.op.kind    = op_kind_t'((item_head.kind == ITEM_FULL) ? OP_MARK : OP_MARKER);
          slot_in.op.aux     = (item_head.kind == ITEM_FULL) ? item_head.mark : 4'd0;
          slot_in.entry      = 1'b1;
        end
      end
      A_SWAP: begin
        slot_push          = room;
        slot_in.op.kind    = OP_SWAP;
        slot_in.op.stamp   = stamps_at(now_time[17:4], shadow_shift);
        slot_in.op.aux     = MAP_MASK & changed_maps(shift, shadow_shift);
        slot_in.entry      = 1'b1;
      end
      default: ;
    endcase
  end

  function automatic logic [MAPS-1:0] changed_maps(input logic [MAPS-1:0][2:0] active,
                                                   input logic [MAPS-1:0][2:0] shadow);
    logic [MAPS-1:0] changed;
    for (int m = 0; m < MAPS; m++) changed[m] = active[m] != shadow[m];
    return changed;
  endfunction

  // SEQUENCER
  logic [MAPS-1:0] step_maps;
  logic [2:0]      step_shift;

  assign step_maps  = map_step & ~orig_big & MAP_MASK;
  assign step_shift = min_shift(step_maps, shift);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= A_RUN;
      now_time     <= '0;
      target_time  <= '0;
      gap          <= '0;
      fresh        <= 1'b1;
      shift        <= '0;
      debt         <= '0;
      scrub_x      <= 8'd2;
      scrub_y      <= 7'd2;
      pass_count   <= '0;
      pass_clear   <= 1'b0;
      pass_mask    <= '0;
      pass_return  <= A_RUN;
      first_calc   <= 1'b0;
      orig_big     <= '0;
      orig_jump    <= 1'b0;
      orig_tick    <= 1'b0;
      jump_far     <= 1'b0;
      jump_high    <= '0;
      low_moved    <= '0;
      ticks_moved  <= '0;
      map_step     <= '0;
      step_amount  <= '0;
      swap_changed <= '0;
      swap_applied <= 1'b0;
      last_channel <= HOME_CHANNEL;
    end else begin
      if (item_pop) begin
        swap_applied <= 1'b0;
        last_channel <= item_head.channel;
      end

      // scrub pointer walks address 24*column+row
      if (slot_push && emit_lane && slot_in.op.kind != OP_EVENT) begin
        if (scrub_y == 7'd117) begin
          scrub_y <= 7'd2;
          scrub_x <= (scrub_x == 8'd157) ? 8'd2 : scrub_x + 8'd5;
        end else begin
          scrub_y <= scrub_y + 7'd5;
        end
      end

      case (state)
        A_RUN: begin
          if (debt != '0) begin
            if (room) debt <= debt - 12'd1;
          end else if (head_valid && head_swap_due && item_head.kind == ITEM_EVENT) begin
            state <= A_SWAP;
          end else if (head_valid && item_head.kind != ITEM_EVENT) begin
            target_time <= item_head.time_us;
            if (fresh && item_head.kind == ITEM_FULL) begin
              now_time <= item_head.time_us;
              fresh    <= 1'b0;
              state    <= A_OP;
            end else begin
              first_calc <= 1'b1;
              state      <= A_CALC_SPLIT;
            end
          end
        end

        // time advance
        A_CALC_SPLIT: begin
          logic [20:0] high_diff;
          high_diff = target_time[31:11] - now_time[31:11];
          jump_far  <= high_diff[20:7] != '0;
          jump_high <= high_diff[6:0];
          gap       <= target_time - now_time;
          for (int m = 0; m < MAPS; m++)
            low_moved[m] <= {1'b0, target_time[10:4] >> shift[m]} - {1'b0, now_time[10:4] >> shift[m]};
          state     <= A_CALC_SCALE;
        end
        A_CALC_SCALE: begin
          for (int m = 0; m < MAPS; m++)
            ticks_moved[m] <= ({9'd0, jump_high} << (3'd7 - shift[m])) + 16'($signed(low_moved[m]));
          state <= A_CALC_JUMP;
        end
        A_CALC_JUMP: begin
          logic [MAPS-1:0] map_big, map_two, map_one;
          for (int m = 0; m < MAPS; m++) begin
            map_big[m]  = jump_far || ticks_moved[m] >= 16'd96;
            map_step[m] <= jump_far || ticks_moved[m] > 16'(MAX_STEP_TICKS);
            map_two[m]  = jump_far || ticks_moved[m] >= 16'd2;
            map_one[m]  = !jump_far && ticks_moved[m] == 16'd1;
          end
          if (first_calc) begin
            orig_big   <= map_big & MAP_MASK;
            orig_jump  <= |(map_two & MAP_MASK);
            orig_tick  <= |(map_one & MAP_MASK);
            first_calc <= 1'b0;
          end
          state <= A_DECIDE;
        end
        A_DECIDE: begin
          if (step_maps != '0) begin
            step_amount <= 16'(15) << ({1'b0, step_shift} + 4'd4);
            state       <= A_STEP;
          end else begin
            now_time <= target_time;
            if (orig_jump) begin
              pass_clear  <= 1'b1;
              pass_mask   <= orig_big;
              pass_count  <= '0;
              pass_return <= A_OP;
              state       <= A_PASS;
            end else begin
              if (orig_tick) debt <= debt + 12'(SCRUBS_PER_TICK);
              state <= A_OP;
            end
          end
        end
        A_STEP: begin
          now_time    <= (gap <= {16'd0, step_amount}) ? target_time : now_time + {16'd0, step_amount};
          pass_clear  <= 1'b0;
          pass_mask   <= '0;
          pass_count  <= '0;
          pass_return <= A_CALC_SPLIT;
          state       <= A_PASS;
        end

        A_PASS: begin
          if (room) begin
            pass_count <= pass_count + 10'd1;
            if (pass_count == 10'(PASS_LENGTH - 1)) state <= pass_return;
          end
        end

        A_OP: begin
          if (head_swap_due) state <= A_SWAP;
          else if (room) state <= A_RUN;
        end

        // kernel swap
        A_SWAP: begin
          if (room) begin
            swap_changed <= MAP_MASK & changed_maps(shift, shadow_shift);
            for (int m = 0; m < MAPS; m++) begin
              if (MAP_MASK[m]) shift[m] <= shadow_shift[m];
            end
            state <= A_SWAP_POST;
          end
        end
        A_SWAP_POST: begin
          if (!emit_valid && slot_count == 2'd0 && !op_valid && idle_count >= 5'(SWAP_GAP)) begin
            swap_applied <= 1'b1;
            pass_return  <= a_state_t'((item_head.kind == ITEM_EVENT) ? A_RUN : A_OP);
            if (swap_changed != '0) begin
              pass_clear <= 1'b1;
              pass_mask  <= swap_changed;
              pass_count <= '0;
              state      <= A_PASS;
            end else begin
              state <= a_state_t'((item_head.kind == ITEM_EVENT) ? A_RUN : A_OP);
            end
          end
        end
        default: state <= A_RUN;
      endcase
    end
  end

  // EMISSION HISTORY
  // Ops issue in emission order, so the clash of a new op with each of the
  // last ops emitted is worked out here, a cycle ahead of the issue decision.
  logic [HISTORY-1:0]                           emitted_lane;
  logic [HISTORY-1:0][7:0]                      emitted_x;
  logic [HISTORY-1:0][6:0]                      emitted_y;
  logic [HISTORY-1:0][MAPS-1:0][STAMP_BITS-1:0] emitted_stamp;

  function automatic logic near(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] diff;
    diff = a - b;
    return (diff <= 9'd4) || (diff >= 9'h1FC);
  endfunction

  always_comb begin
    logic [HISTORY-1:0] clash;
    for (int h = 0; h < HISTORY; h++) begin
      clash[h] = emit_is_lane && emitted_lane[h]
                 && near({1'b0, emit_slot.op.x}, {1'b0, emitted_x[h]})
                 && near({2'b0, emit_slot.op.y}, {2'b0, emitted_y[h]})
                 && emit_slot.op.stamp != emitted_stamp[h];
    end
    slot_entry          = emit_slot;
    slot_entry.conflict = clash;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      emitted_lane  <= '0;
      emitted_x     <= '0;
      emitted_y     <= '0;
      emitted_stamp <= '0;
    end else if (emit_valid) begin
      emitted_lane[0]  <= emit_is_lane;
      emitted_x[0]     <= emit_slot.op.x;
      emitted_y[0]     <= emit_slot.op.y;
      emitted_stamp[0] <= emit_slot.op.stamp;
      for (int h = 1; h < HISTORY; h++) begin
        emitted_lane[h]  <= emitted_lane[h-1];
        emitted_x[h]     <= emitted_x[h-1];
        emitted_y[h]     <= emitted_y[h-1];
        emitted_stamp[h] <= emitted_stamp[h-1];
      end
    end
  end

  // HAZARD CHECK
  logic [HISTORY-1:0][2:0] issued_age;   // cycles since each of the last ops issued
  logic                    hazard;
  logic                    issue;
  logic [9:0]              credits;
  logic                    credit_ok;
  logic                    swap_ok;

  always_comb begin
    logic [HISTORY-1:0] head_conflict;
    head_conflict = slot_head.conflict;
    hazard = 1'b0;
    for (int h = 0; h < HISTORY; h++)
      if (head_conflict[h] && issued_age[h] < 3'(LOOP_DEPTH)) hazard = 1'b1;
  end

  // An idle cycle has work waiting, no issue and no stall
  logic work;
  assign work      = head_valid || emit_valid || slot_count != 2'd0 || state != A_RUN || debt != '0;

  assign credit_ok = !slot_head.entry || credits != '0;
  assign swap_ok   = slot_head.op.kind != OP_SWAP || idle_count >= 5'(SWAP_GAP);
  assign issue     = slot_count != 2'd0 && !busy && !hazard && credit_ok && swap_ok;
  assign slot_pop  = issue;

  // OUTPUT
  function automatic logic [2:0] older(input logic [2:0] age);
    return (age < 3'(LOOP_DEPTH)) ? age + 3'd1 : age;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      op_valid      <= 1'b0;
      op            <= '0;
      issued_age    <= {HISTORY{3'(LOOP_DEPTH)}};
      credits       <= 10'(CREDITS);
      idle_count    <= '0;
      count_event   <= 1'b0;
      count_scrub   <= 1'b0;
      count_op      <= 1'b0;
      count_stall   <= 1'b0;
      count_channel <= 1'b0;
      count_idle    <= 1'b0;
      count_idle_channel <= HOME_CHANNEL;
    end else begin
      if (issue) begin
        issued_age[0] <= 3'd1;
        for (int h = 1; h < HISTORY; h++) issued_age[h] <= older(issued_age[h-1]);
      end else begin
        for (int h = 0; h < HISTORY; h++) issued_age[h] <= older(issued_age[h]);
      end

      op_valid <= issue;
      if (issue) op <= slot_head.op;

      credits <= credits - 10'(issue && slot_head.entry) + 10'(credit_return);

      if (issue) idle_count <= '0;
      else if (idle_count != 5'h1F) idle_count <= idle_count + 5'd1;

      count_event   <= issue && slot_head.op.kind == OP_EVENT;
      count_scrub   <= issue && (slot_head.op.kind == OP_SCRUB || slot_head.op.kind == OP_CLEAR);
      count_op      <= issue;
      count_stall   <= slot_count != 2'd0 && !busy && hazard;
      count_channel <= slot_head.channel;
      count_idle    <= work && !issue && !(slot_count != 2'd0 && !busy && hazard);
      count_idle_channel <= slot_in.channel;
    end
  end

endmodule
