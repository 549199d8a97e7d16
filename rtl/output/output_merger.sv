// Fire-mask FIFOs, stereo merge and expansion of fire entries into output words.
module output_merger
  import snn_pkg::*;
#(parameter bit STEREO = 0, parameter int FIFO_LOG2 = 9) (
  input  logic clk, rst,
  input  logic [31:0] now_us, input logic [15:0] merge_window_us,
  input  logic [MAPS-1:0] fe_valid, input entry_t [MAPS-1:0] fe_entry, input logic [MAPS-1:0][24:0] fe_mask,
  output logic [1:0] credit_return,
  output logic out_valid, output logic [31:0] out_word, input logic out_ready,
  output logic [1:0] overflow                              // fire FIFO written while full, sticky
);

  localparam int GROUPS = STEREO ? 2 : 1;
  localparam int GROUP_MAPS = MAPS / GROUPS;
  localparam int MASK_BITS = LANES * GROUP_MAPS;
  localparam int ENTRY_WIDTH = $bits(entry_t);

  // (value - 2) mod 5. Sixteen is one modulo five, so the nibbles are folded first and the
  // remainder of the small sum is a table lookup, which keeps divider carry chains out of the head path.
  function automatic logic [191:0] phase_table();
    logic [191:0] table_bits;
    for (int v = 0; v < 64; v++) table_bits[3*v +: 3] = 3'(v % 5);
    return table_bits;
  endfunction

  localparam logic [191:0] PHASES = phase_table();

  function automatic logic [2:0] window_phase(input logic [7:0] value);
    logic [5:0] folded;
    folded = 6'(value[7:4]) + 6'(value[3:0]) + 6'd3;
    return PHASES[3*folded +: 3];
  endfunction

  // A fired lane as map, lane row and lane column (one-hot)
  typedef struct packed {
    logic [1:0] map;
    logic [4:0] row;
    logic [4:0] column;
  } pick_t;

  function automatic logic [4:0] lowest_of_five(input logic [4:0] bits);
    logic [4:0] lowest;
    for (int i = 0; i < 5; i++) lowest[i] = bits[i] && (i == 0 || (bits & 5'((1 << i) - 1)) == '0);
    return lowest;
  endfunction

  // First fired lane, searched over maps, then the five rows of a map, then inside the row.
  // Every step is a small lookup, so the search needs no carry chain.
  function automatic pick_t first_lane(input logic [MASK_BITS-1:0] bits);
    pick_t pick;
    logic found;
    logic [4:0] rows, first_row, row_bits;
    pick = '0;
    found = 1'b0;
    for (int m = 0; m < GROUP_MAPS; m++) begin
      for (int r = 0; r < 5; r++) rows[r] = bits[LANES*m + 5*r +: 5] != '0;
      first_row = lowest_of_five(rows);
      row_bits = '0;
      for (int r = 0; r < 5; r++) row_bits |= first_row[r] ? bits[LANES*m + 5*r +: 5] : 5'd0;
      if (!found && rows != '0) begin
        pick.map = 2'(m);
        pick.row = first_row;
        pick.column = lowest_of_five(row_bits);
      end
      found |= rows != '0;
    end
    return pick;
  endfunction

  function automatic logic [MASK_BITS-1:0] clear_lane(input logic [MASK_BITS-1:0] bits, input pick_t pick);
    logic [MASK_BITS-1:0] rest;
    logic [4:0] row, column;
    row = pick.row;
    column = pick.column;
    for (int m = 0; m < GROUP_MAPS; m++)
      for (int b = 0; b < LANES; b++)
        rest[LANES*m + b] = bits[LANES*m + b] && !(pick.map == 2'(m) && row[b / 5] && column[b % 5]);
    return rest;
  endfunction

  // Exactly one bit set: one nonzero row of five, holding a single bit
  function automatic logic single_lane(input logic [MASK_BITS-1:0] bits);
    localparam int ROWS = MASK_BITS / 5;
    logic [ROWS-1:0] many_bits, any_row, many_rows;
    for (int r = 0; r < ROWS; r++) begin
      any_row[r] = bits[5*r +: 5] != '0;
      many_bits[r] = (bits[5*r +: 5] & (bits[5*r +: 5] - 1'b1)) != '0;
    end

    // Pairwise tree of (any row set, two or more rows set)
    many_rows = '0;
    for (int step = 1; step < ROWS; step *= 2)
      for (int r = 0; r + step < ROWS; r += 2 * step) begin
        many_rows[r] = many_rows[r] | many_rows[r + step] | (any_row[r] & any_row[r + step]);
        any_row[r] = any_row[r] | any_row[r + step];
      end
    return any_row[0] && !many_rows[0] && many_bits == '0;
  endfunction

  // Lane row r holds neuron X = x - 2 + ((r - phase) mod 5), and likewise for the lane column and Y.
  function automatic logic [2:0] lane_offset(input logic [4:0] hot, input logic [2:0] phase);
    logic [2:0] offset;
    offset = '0;
    for (int r = 0; r < 5; r++)
      for (int p = 0; p < 5; p++)
        if (hot[r] && phase == 3'(p)) offset |= 3'((r - p + 5) % 5);
    return offset;
  endfunction

  // FIRE FIFOS AND HEADS
  // Each FIFO feeds a head register that holds the entry with its first fired lane and window phases
  // already worked out, so the merge and the expander only select.
  logic [1:0] head_valid, head_pop, head_load, head_wordless, head_single;
  entry_t [1:0] head_entry;
  logic [1:0][31:0] fifo_time;
  logic [1:0][MASK_BITS-1:0] head_rest;
  pick_t [1:0] head_pick;
  logic [1:0][7:0] head_x;                                 // x - 2
  logic [1:0][6:0] head_y;                                 // y - 2
  logic [1:0][2:0] head_x_phase, head_y_phase;             // (x - 2) mod 5, (y - 2) mod 5

  for (genvar g = 0; g < 2; g++) begin : group
    if (g < GROUPS) begin : present
      localparam int FIRST = g * GROUP_MAPS;
      logic [MASK_BITS-1:0] write_mask, fifo_mask, fifo_rest, rest;
      logic [ENTRY_WIDTH+MASK_BITS-1:0] fifo_data;
      logic fifo_valid, fifo_ready, valid, wordless, single;
      entry_t fifo_entry, entry;
      pick_t fifo_pick, pick;
      logic [2:0] fifo_x_phase, fifo_y_phase, x_phase, y_phase;

      for (genvar m = 0; m < GROUP_MAPS; m++) begin : map
        assign write_mask[LANES*m +: LANES] = fe_mask[FIRST + m];
      end

      fire_fifo #(.WIDTH(ENTRY_WIDTH + MASK_BITS), .DEPTH_LOG2(FIFO_LOG2)) u_fifo (
        .clk, .rst,
        .wr_valid(fe_valid[FIRST]), .wr_data({write_mask, fe_entry[FIRST]}),
        .rd_valid(fifo_valid), .rd_data(fifo_data), .rd_ready(fifo_ready),
        .overflow(overflow[g]));

      assign fifo_entry = fifo_data[ENTRY_WIDTH-1:0];
      assign fifo_mask = fifo_data[ENTRY_WIDTH +: MASK_BITS];
      assign fifo_pick = first_lane(fifo_mask);
      assign fifo_rest = clear_lane(fifo_mask, fifo_pick);
      assign fifo_ready = !valid || head_pop[g];

      // Head register
      assign fifo_x_phase = window_phase(fifo_entry.x);
      assign fifo_y_phase = window_phase({1'b0, fifo_entry.y});

      always_ff @(posedge clk or posedge rst) begin
        if (rst) valid <= 1'b0;
        else if (fifo_ready) valid <= fifo_valid;
      end

      always_ff @(posedge clk) begin
        if (fifo_ready && fifo_valid) begin
          entry <= fifo_entry;
          rest <= fifo_rest;
          pick <= fifo_pick;
          x_phase <= fifo_x_phase;
          y_phase <= fifo_y_phase;
          single <= single_lane(fifo_mask);
          wordless <= (fifo_entry.kind == OP_EVENT) ? (fifo_mask == '0)
                    : !(fifo_entry.kind == OP_MARKER || fifo_entry.kind == OP_SWAP || fifo_entry.kind == OP_MARK);
        end
      end

      assign head_valid[g] = valid;
      assign head_load[g] = fifo_ready && fifo_valid;
      assign fifo_time[g] = fifo_entry.time_us;
      assign head_entry[g] = entry;
      assign head_rest[g] = rest;
      assign head_pick[g] = pick;
      assign head_x[g] = entry.x - 8'd2;
      assign head_y[g] = entry.y - 7'd2;
      assign head_x_phase[g] = x_phase;
      assign head_y_phase[g] = y_phase;
      assign head_wordless[g] = wordless;
      assign head_single[g] = single;
    end else begin : absent
      assign head_valid[g] = 1'b0;
      assign head_load[g] = 1'b0;
      assign fifo_time[g] = '0;
      assign head_entry[g] = '0;
      assign head_rest[g] = '0;
      assign head_pick[g] = '0;
      assign head_wordless[g] = 1'b1;
      assign head_single[g] = 1'b0;
      assign head_x[g] = '0;
      assign head_y[g] = '0;
      assign head_x_phase[g] = '0;
      assign head_y_phase[g] = '0;
      assign overflow[g] = 1'b0;
    end
  end

  // EXPANDER STATE
  logic cur_valid, cur_group, cur_late, cur_phase, cur_last;
  op_kind_t cur_kind;
  logic [25:0] cur_time;
  logic [3:0] cur_aux;
  logic [MASK_BITS-1:0] cur_rest;                          // fired lanes after the current one
  pick_t cur_pick;                                         // lane of the current word
  logic [7:0] cur_x;
  logic [6:0] cur_y;
  logic [2:0] cur_x_phase, cur_y_phase;

  logic advance, expander_free;
  assign advance = !out_valid || out_ready;
  assign expander_free = !cur_valid || (cur_last && advance);

  // MERGE
  logic select, any_head, send;
  logic [1:0] late;

  if (STEREO) begin : merge
    logic lead_active, lead_group, sent_any, head0_first;
    logic [1:0] sent_from, enter_lead, window_passed;
    logic [31:0] max_time;
    logic max_group;
    logic [1:0][31:0] last_time;
    logic [1:0][6:0] wait_cycles;                          // 0..74 within the current microsecond
    logic [1:0][15:0] wait_us;
    logic [3:0] order_next;
    logic lead_end;

    // Times compare in serial-number order, so the merge runs on across the 2^32 us wrap
    function automatic logic not_after(input logic [31:0] time_a, input logic [31:0] time_b);
      return 32'(time_b - time_a) < 32'h8000_0000;
    endfunction

    // (time_a, group_a) lower than (time_b, group_b)
    function automatic logic lower(input logic [31:0] time_a, input logic group_a,
                                   input logic [31:0] time_b, input logic group_b);
      return time_a == time_b ? group_a < group_b : !not_after(time_b, time_a);
    endfunction

    // The head order is registered. All four pairings of current heads and FIFO outputs are compared
    // ahead, and the loads of this cycle only pick one.
    assign order_next[0] = not_after(head_entry[0].time_us, head_entry[1].time_us);
    assign order_next[1] = not_after(fifo_time[0], head_entry[1].time_us);
    assign order_next[2] = not_after(head_entry[0].time_us, fifo_time[1]);
    assign order_next[3] = not_after(fifo_time[0], fifo_time[1]);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) head0_first <= 1'b1;
      else head0_first <= order_next[head_load];
    end

    // Late flags and release
    for (genvar g = 0; g < 2; g++) begin : flag
      assign late[g] = sent_any && lower(head_entry[g].time_us, 1'(g), max_time, max_group);
      assign window_passed[g] = wait_us[g] > merge_window_us || (wait_us[g] == merge_window_us && wait_cycles[g] != '0);
      assign enter_lead[g] = window_passed[g] && !(lead_active && lead_group == 1'(g));
    end

    assign lead_end = head_valid[!lead_group] && sent_from[lead_group] &&
                      !lower(head_entry[!lead_group].time_us, !lead_group, last_time[lead_group], lead_group);

    // Head to send
    always_comb begin
      if (lead_active) begin
        select = head_valid[lead_group] ? lead_group : !lead_group;
        any_head = |head_valid;
      end else begin
        select = !head0_first;
        any_head = &head_valid;
      end
    end

    // Wait counts only while the downstream takes words, so host backpressure never releases a group.
    // The count is kept in microseconds of the 75 MHz clock and cycles within the microsecond.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        wait_cycles <= '0;
        wait_us <= '0;
      end else begin
        for (int g = 0; g < 2; g++) begin
          if (head_pop[g] || !head_valid[g]) begin
            wait_cycles[g] <= '0;
            wait_us[g] <= '0;
          end else if (out_ready && wait_us[g] != '1) begin
            wait_cycles[g] <= (wait_cycles[g] == 7'd74) ? 7'd0 : wait_cycles[g] + 1'b1;
            if (wait_cycles[g] == 7'd74) wait_us[g] <= wait_us[g] + 1'b1;
          end
        end
      end
    end

    // Lead mode
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        lead_active <= 1'b0;
        lead_group <= 1'b0;
      end else if (enter_lead[0]) begin
        lead_active <= 1'b1;
        lead_group <= 1'b0;
      end else if (enter_lead[1]) begin
        lead_active <= 1'b1;
        lead_group <= 1'b1;
      end else if (lead_active && lead_end) begin
        lead_active <= 1'b0;
      end
    end

    // Largest (time, group) sent, and last time sent per group
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        sent_any <= 1'b0;
        max_time <= '0;
        max_group <= 1'b0;
        sent_from <= '0;
        last_time <= '0;
      end else if (send) begin
        sent_from[select] <= 1'b1;
        last_time[select] <= head_entry[select].time_us;
        if (!late[select]) begin
          sent_any <= 1'b1;
          max_time <= head_entry[select].time_us;
          max_group <= select;
        end
      end
    end
  end else begin : issue_order
    assign select = 1'b0;
    assign any_head = head_valid[0];
    assign late = '0;
  end

  assign send = any_head && (head_wordless[select] || expander_free);
  assign head_pop = {send && select, send && !select};
  assign credit_return = head_pop;

  // EXPANDER
  logic [MASK_BITS-1:0] rest_next;
  pick_t pick_next;
  logic [1:0] map_index;
  logic [31:0] word;

  // Next fired lane and word
  assign pick_next = first_lane(cur_rest);
  assign rest_next = clear_lane(cur_rest, pick_next);

  assign map_index = STEREO ? {cur_group, cur_pick.map[0]} : cur_pick.map;

  always_comb begin
    case (cur_kind)
      OP_EVENT:  word = {1'b1, map_index, cur_x + 8'(lane_offset(cur_pick.row, cur_x_phase)),
                         cur_y + 7'(lane_offset(cur_pick.column, cur_y_phase)), cur_late, cur_time[12:0]};
      OP_SWAP:   word = {1'b0, OW_SWAP, cur_group, cur_aux, 9'd0, cur_time[12:0]};
      OP_MARK:   word = cur_phase ? {1'b0, OW_MARKER, cur_group, cur_time}
                                  : {1'b0, OW_MARK, cur_group, cur_aux, 9'd0, cur_time[12:0]};
      default:   word = {1'b0, OW_MARKER, cur_group, cur_time};
    endcase
  end

  // Last word of the entry: an event with no fired lane after the current one, the marker after a mark,
  // or the only word of any other entry.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_phase <= 1'b0;
      cur_last <= 1'b0;
    end else if (send && !head_wordless[select]) begin
      cur_valid <= 1'b1;
      cur_phase <= 1'b0;
      cur_last <= (head_entry[select].kind == OP_EVENT) ? head_single[select] : head_entry[select].kind != OP_MARK;
    end else if (advance && cur_valid) begin
      if (cur_last) cur_valid <= 1'b0;
      cur_phase <= 1'b1;
      cur_last <= (cur_kind == OP_EVENT) ? single_lane(cur_rest) : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send && !head_wordless[select]) begin
      cur_kind <= head_entry[select].kind;
      cur_group <= select;
      cur_late <= late[select];
      cur_time <= head_entry[select].time_us[25:0];
      cur_aux <= head_entry[select].aux;
      cur_rest <= head_rest[select];
      cur_pick <= head_pick[select];
      cur_x <= head_x[select];
      cur_y <= head_y[select];
      cur_x_phase <= head_x_phase[select];
      cur_y_phase <= head_y_phase[select];
    end else if (advance && cur_valid) begin
      cur_rest <= rest_next;
      cur_pick <= pick_next;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or posedge rst) begin
    if (rst) out_valid <= 1'b0;
    else if (advance) out_valid <= cur_valid;
  end

  always_ff @(posedge clk) begin
    if (advance && cur_valid) out_word <= word;
  end

  wire unused_inputs = ^{now_us, merge_window_us, fe_valid, fe_entry, head_valid, fifo_time, head_load};

endmodule
