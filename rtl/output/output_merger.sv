// Fire-mask FIFOs, stereo merge, expansion of fire entries into output words and the region filter.
module output_merger
  import snn_pkg::*;
#(parameter bit STEREO = 0, parameter int FIFO_LOG2 = 9) (
  input  logic clk, rst,
  input  logic [31:0] now_us, input logic [15:0] merge_window_us,
  input  logic [1:0] backlog,                              // channel in spill mode, per group, eng_clk
  input  logic [MAPS-1:0] fe_valid, input entry_t [MAPS-1:0] fe_entry, input logic [MAPS-1:0][24:0] fe_mask,
  output logic [1:0] credit_return,
  output logic out_valid, output logic [31:0] out_word, input logic out_ready,
  output logic [1:0] overflow,                             // fire FIFO written while full, sticky
  input  logic mask_write_valid, input logic [10:0] mask_write_addr, input logic [7:0] mask_write_bits,
  input  logic [1:0] mask_write_map,
  input  logic mask_clear_valid, input logic [9:0] mask_clear_addr,
  input  logic [MAPS-1:0][19:0] limit_shadow,              // {k, N} per map
  input  logic count_read_valid, input logic [2:0] count_read_index,
  output logic [1:0] swap_taken,
  output logic count_read_done, output logic [31:0] count_read_data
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

  // Lanes are searched over maps, then the five rows of a map, then inside the row, which is plain
  // bit order. The lowest fired lane is isolated with one carry chain, which is shorter than a
  // search through the rows, and its map, row and column are OR trees over the isolated bit.
  function automatic logic [MASK_BITS-1:0] clear_lane(input logic [MASK_BITS-1:0] bits);
    return bits & (bits - 1'b1);
  endfunction

  function automatic pick_t first_lane(input logic [MASK_BITS-1:0] bits);
    logic [MASK_BITS-1:0] lowest;
    logic [1:0] map;
    logic [4:0] row, column;
    lowest = bits & ~(bits - 1'b1);
    map = '0;
    row = '0;
    column = '0;
    for (int b = 0; b < MASK_BITS; b++) begin
      map |= lowest[b] ? 2'(b / LANES) : 2'd0;
      row[(b % LANES) / 5] |= lowest[b];
      column[b % 5] |= lowest[b];
    end
    return {map, row, column};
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
  logic [1:0] head_valid, head_pop, head_wordless, head_single, fifo_present, fifo_wordless;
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
      assign fifo_rest = clear_lane(fifo_mask);
      assign fifo_ready = !valid || head_pop[g];

      // Head register
      assign fifo_x_phase = window_phase(fifo_entry.x);
      assign fifo_y_phase = window_phase({1'b0, fifo_entry.y});
      assign fifo_wordless[g] = (fifo_entry.kind == OP_EVENT) ? (fifo_mask == '0)
                              : !(fifo_entry.kind == OP_MARKER || fifo_entry.kind == OP_SWAP || fifo_entry.kind == OP_MARK);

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
          wordless <= fifo_wordless[g];
        end
      end

      assign head_valid[g] = valid;
      assign fifo_present[g] = fifo_valid;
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
      assign fifo_present[g] = 1'b0;
      assign fifo_wordless[g] = 1'b1;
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
  logic cur_valid, cur_group, cur_late, cur_fresh, cur_phase, cur_last;
  op_kind_t cur_kind;
  logic [31:0] cur_time;
  logic [3:0] cur_aux;
  logic [MASK_BITS-1:0] cur_rest;                          // fired lanes after the current one
  pick_t cur_pick;                                         // lane of the current word
  logic [7:0] cur_x;
  logic [6:0] cur_y;
  logic [2:0] cur_x_phase, cur_y_phase;

  logic advance, emit, expander_free, flow, read_pending, stepping;
  logic skid_valid;

  // The filter stages move together whenever the skid is empty. The expander also waits during the
  // swap steps, while a counter read waits for a gap without a feature in the count datapath, and
  // in every cycle that writes the mask copy, because the block RAM does not define a lookup of the
  // word that its other port writes.
  logic write_valid, clear_valid, port_b_valid, count_clear;

  assign flow = !skid_valid;
  assign advance = flow && !read_pending && !stepping && !port_b_valid;
  assign emit = advance && cur_valid;
  assign expander_free = !cur_valid || (cur_last && advance);

  // MERGE
  // The head to send is chosen a cycle ahead and held in the choice registers, so a send waits
  // only on the expander, and the late flag is worked out in the cycle after the send.
  logic choice_valid, choice_group, choice_wordless;
  logic send, sent_late;

  assign send = choice_valid && (choice_wordless || expander_free);
  assign head_pop = {send && choice_group, send && !choice_group};
  assign credit_return = head_pop;

  if (STEREO) begin : merge
    localparam int CYCLES_PER_US = 75;

    typedef struct packed {
      logic [15:0] us;
      logic [6:0]  cycles;                                 // 0..74 within the current microsecond
    } us_count_t;

    logic lead_active, lead_group, lead_active_next, lead_group_next, sent_any;
    logic [1:0] sent_from, window_passed, enter_lead, lead_ends;
    logic [31:0] max_time;
    logic max_group;
    logic [1:0][31:0] last_time;
    us_count_t [1:0] wait_count;
    logic [3:0] order_next;
    logic [1:0] choice_next_valid, choice_next_group, choice_next_wordless;
    logic sent_valid, sent_group;
    logic [31:0] sent_time;

    // Times compare in serial-number order, so the merge runs on across the 2^32 us wrap
    function automatic logic not_after(input logic [31:0] time_a, input logic [31:0] time_b);
      return 32'(time_b - time_a) < 32'h8000_0000;
    endfunction

    // (time_a, group_a) lower than (time_b, group_b)
    function automatic logic lower(input logic [31:0] time_a, input logic group_a,
                                   input logic [31:0] time_b, input logic group_b);
      return time_a == time_b ? group_a < group_b : !not_after(time_b, time_a);
    endfunction

    // Wait count in microseconds of the 75 MHz clock and cycles within the microsecond
    function automatic us_count_t count_next(input us_count_t count, input logic clear, input logic step);
      us_count_t next;
      next = count;
      if (clear) begin
        next = '0;
      end else if (step) begin
        next.cycles = count.cycles == 7'(CYCLES_PER_US - 1) ? 7'd0 : count.cycles + 7'd1;
        next.us = count.us + 16'(count.cycles == 7'(CYCLES_PER_US - 1));
      end
      return next;
    endfunction

    // Head order for each way the two heads can be reloaded this cycle
    assign order_next[0] = not_after(head_entry[0].time_us, head_entry[1].time_us);
    assign order_next[1] = not_after(fifo_time[0], head_entry[1].time_us);
    assign order_next[2] = not_after(head_entry[0].time_us, fifo_time[1]);
    assign order_next[3] = not_after(fifo_time[0], fifo_time[1]);

    // Wait count
    // The count runs only while the downstream takes words, so host backpressure never releases a
    // group. The window flag is registered for the count of the next cycle, so the lead decision
    // starts from a flop. A counted cycle takes the count past the window when its microseconds
    // reach merge_window_us.
    logic [1:0] wait_clear, wait_step;

    for (genvar g = 0; g < 2; g++) begin : wait_control
      assign wait_clear[g] = head_pop[g] || !head_valid[g];
      assign wait_step[g] = out_ready && wait_count[g].us != '1;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        wait_count <= '0;
        window_passed <= '0;
      end else begin
        for (int g = 0; g < 2; g++) begin
          wait_count[g] <= count_next(wait_count[g], wait_clear[g], wait_step[g]);
          if (wait_clear[g])
            window_passed[g] <= 1'b0;
          else if (wait_step[g])
            window_passed[g] <= wait_count[g].us >= merge_window_us;
          else
            window_passed[g] <= wait_count[g].us > merge_window_us ||
                                (wait_count[g].us == merge_window_us && wait_count[g].cycles != '0);
        end
      end
    end

    // Lead behind a backlog
    // A held group's heads leave as soon as the other group passes their time, so none waits long
    // and the other group's head is judged instead. Heads compare by (time, group), because the
    // held head mostly carries the same microsecond.
    logic [1:0] lag_passed;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        lag_passed <= '0;
      end else begin
        for (int g = 0; g < 2; g++) begin
          logic [31:0] lag;
          lag = now_us - head_entry[1 - g].time_us;
          lag_passed[g] <= head_valid[g] && head_valid[1 - g] && backlog[1 - g] &&
                           lower(head_entry[1 - g].time_us, 1'(1 - g), head_entry[g].time_us, 1'(g)) &&
                           lag < 32'h8000_0000 && lag > 32'(merge_window_us);
        end
      end
    end

    // Lead mode
    // Lead for group g ends when the other head is not lower than g's last sent entry. Both
    // compares run every cycle, so the lead group only selects a result.
    for (genvar g = 0; g < 2; g++) begin : lead
      assign enter_lead[g] = (window_passed[g] || lag_passed[g]) && !(lead_active && lead_group == 1'(g));
      assign lead_ends[g] = head_valid[1 - g] && sent_from[g] &&
                            !lower(head_entry[1 - g].time_us, 1'(1 - g), last_time[g], 1'(g));
    end

    always_comb begin
      lead_active_next = lead_active;
      lead_group_next = lead_group;
      if (enter_lead[0]) begin
        lead_active_next = 1'b1;
        lead_group_next = 1'b0;
      end else if (enter_lead[1]) begin
        lead_active_next = 1'b1;
        lead_group_next = 1'b1;
      end else if (lead_active && lead_ends[lead_group]) begin
        lead_active_next = 1'b0;
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        lead_active <= 1'b0;
        lead_group <= 1'b0;
      end else begin
        lead_active <= lead_active_next;
        lead_group <= lead_group_next;
      end
    end

    // Choice for the next cycle
    // Worked out for both outcomes of this cycle's send from the heads each leaves behind. The send
    // itself only picks one result.
    always_comb begin
      for (int outcome = 0; outcome < 2; outcome++) begin
        logic [1:0] refill, valid_after, wordless_after;
        logic group_first, chosen;
        for (int g = 0; g < 2; g++) begin
          refill[g] = !head_valid[g] || (outcome == 1 && choice_group == 1'(g));
          valid_after[g] = refill[g] ? fifo_present[g] : 1'b1;
          wordless_after[g] = refill[g] ? fifo_wordless[g] : head_wordless[g];
        end
        group_first = order_next[refill & fifo_present];
        if (lead_active_next) begin
          chosen = valid_after[lead_group_next] ? lead_group_next : !lead_group_next;
          choice_next_valid[outcome] = |valid_after;
        end else begin
          chosen = !group_first;
          choice_next_valid[outcome] = &valid_after;
        end
        choice_next_group[outcome] = chosen;
        choice_next_wordless[outcome] = wordless_after[chosen];
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        choice_valid <= 1'b0;
        choice_group <= 1'b0;
        choice_wordless <= 1'b0;
      end else begin
        choice_valid <= choice_next_valid[send];
        choice_group <= choice_next_group[send];
        choice_wordless <= choice_next_wordless[send];
      end
    end

    // Last time sent per group
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        sent_from <= '0;
        last_time <= '0;
      end else if (send) begin
        sent_from[choice_group] <= 1'b1;
        last_time[choice_group] <= head_entry[choice_group].time_us;
      end
    end

    // Late flag
    // Each entry reaches this stage one cycle after its send, in send order, and updates the
    // largest (time, group) sent so far unless it is late.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) sent_valid <= 1'b0;
      else sent_valid <= send;
    end

    always_ff @(posedge clk) begin
      if (send) begin
        sent_time <= head_entry[choice_group].time_us;
        sent_group <= choice_group;
      end
    end

    assign sent_late = sent_any && lower(sent_time, sent_group, max_time, max_group);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        sent_any <= 1'b0;
        max_time <= '0;
        max_group <= 1'b0;
      end else if (sent_valid && !sent_late) begin
        sent_any <= 1'b1;
        max_time <= sent_time;
        max_group <= sent_group;
      end
    end
  end else begin : issue_order
    assign choice_valid = head_valid[0];
    assign choice_group = 1'b0;
    assign choice_wordless = head_wordless[0];
    assign sent_late = 1'b0;
  end

  // EXPANDER
  // A word leaves the expander as its fields, and is put together only after the filter.
  typedef struct packed {
    op_kind_t    kind;
    logic        phase;                                    // marker after a mark
    logic        group;
    logic        late;
    logic [1:0]  map;
    logic [7:0]  x;
    logic [6:0]  y;
    logic [3:0]  aux;
    logic [31:0] time_us;
  } slot_t;

  function automatic logic [31:0] output_word(input slot_t slot);
    case (slot.kind)
      OP_EVENT: return {1'b1, slot.map, slot.x, slot.y, slot.late, slot.time_us[12:0]};
      OP_SWAP:  return {1'b0, OW_SWAP, slot.group, slot.aux, 9'd0, slot.time_us[12:0]};
      OP_MARK:  return slot.phase ? {1'b0, OW_MARKER, slot.group, slot.time_us[25:0]}
                                  : {1'b0, OW_MARK, slot.group, slot.aux, 9'd0, slot.time_us[12:0]};
      default:  return {1'b0, OW_MARKER, slot.group, slot.time_us[25:0]};
    endcase
  endfunction

  logic [MASK_BITS-1:0] rest_next;
  pick_t pick_next;
  slot_t slot;

  // Next fired lane and word
  assign pick_next = first_lane(cur_rest);
  assign rest_next = clear_lane(cur_rest);

  assign slot.kind = cur_kind;
  assign slot.phase = cur_phase;
  assign slot.group = cur_group;
  assign slot.late = cur_fresh ? sent_late : cur_late;
  assign slot.map = STEREO ? {cur_group, cur_pick.map[0]} : cur_pick.map;
  assign slot.x = cur_x + 8'(lane_offset(cur_pick.row, cur_x_phase));
  assign slot.y = cur_y + 7'(lane_offset(cur_pick.column, cur_y_phase));
  assign slot.aux = cur_aux;
  assign slot.time_us = cur_time;

  // Last word of the entry: an event with no fired lane after the current one, the marker after a mark,
  // or the only word of any other entry.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_fresh <= 1'b0;
      cur_phase <= 1'b0;
      cur_last <= 1'b0;
    end else begin
      cur_fresh <= send && !choice_wordless;
      if (send && !choice_wordless) begin
        cur_valid <= 1'b1;
        cur_phase <= 1'b0;
        cur_last <= (head_entry[choice_group].kind == OP_EVENT) ? head_single[choice_group]
                                                                : head_entry[choice_group].kind != OP_MARK;
      end else if (emit) begin
        // The lanes left after the next one are rest_next, whose carry chain is already there, so
        // the test costs a zero detect instead of a search of its own.
        if (cur_last) cur_valid <= 1'b0;
        cur_phase <= 1'b1;
        cur_last <= (cur_kind == OP_EVENT) ? rest_next == '0 : 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_fresh) cur_late <= sent_late;
    if (send && !choice_wordless) begin
      cur_kind <= head_entry[choice_group].kind;
      cur_group <= choice_group;
      cur_time <= head_entry[choice_group].time_us;
      cur_aux <= head_entry[choice_group].aux;
      cur_rest <= head_rest[choice_group];
      cur_pick <= head_pick[choice_group];
      cur_x <= head_x[choice_group];
      cur_y <= head_y[choice_group];
      cur_x_phase <= head_x_phase[choice_group];
      cur_y_phase <= head_y_phase[choice_group];
    end else if (emit) begin
      cur_rest <= rest_next;
      cur_pick <= pick_next;
    end
  end

  // REGION MASK AND LIMIT INPUTS
  // Registered once on entry, since the dispatcher drives them from the middle of the die. Port B
  // takes either a host word or a clear step.
  logic [1:0] write_map;
  logic [9:0] clear_addr;
  logic [10:0] port_b_addr;
  logic [7:0] port_b_bits;
  logic [2:0] read_index;
  logic [MAPS-1:0][19:0] shadow_limit;                     // {k, N} per map

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_valid <= 1'b0;
      clear_valid <= 1'b0;
      port_b_valid <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      write_valid <= mask_write_valid;
      clear_valid <= mask_clear_valid;
      port_b_valid <= mask_write_valid || mask_clear_valid;
      count_clear <= mask_clear_valid && mask_clear_addr[9:4] == '0;
    end
  end

  always_ff @(posedge clk) begin
    write_map <= mask_write_map;
    clear_addr <= mask_clear_addr;
    port_b_addr <= mask_clear_valid ? {1'b1, mask_clear_addr} : mask_write_addr;
    port_b_bits <= mask_clear_valid ? 8'hFF : mask_write_bits;
    shadow_limit <= limit_shadow;
    if (count_read_valid) read_index <= count_read_index;
  end

  // MASK COPY
  // Port A looks up the tile of the word the expander emits, and holds its output while the filter
  // stages wait.
  logic [7:0] mask_bits;
  logic [7:0] unused_port_b;

  tile_mask u_mask (
    .clk,
    .a_enable(flow || clear_valid), .a_write(clear_valid),
    .a_addr(clear_valid ? {1'b0, clear_addr} : {slot.y[6:2], slot.x[7:2]}),
    .a_wdata(8'hFF), .a_rdata(mask_bits),
    .b_enable(port_b_valid), .b_write(port_b_valid), .b_addr(port_b_addr), .b_wdata(port_b_bits),
    .b_rdata(unused_port_b));

  // PER-MAP STATE
  logic [MAPS-1:0] bank;                                   // active bank of each map
  logic [MAPS-1:0] written;                                // shadow bank written since the last swap
  logic [MAPS-1:0] restart;                                // next feature opens a new window
  logic [MAPS-1:0] limit_unset;                            // no swap since reset, so N = 0

  // Limit and count RAMs. A map's window is kept as the time of its last feature that reached the
  // window test, because comparing the time bits from k up gives the same answer as comparing t >> k.
  // The pass count is kept as the complement of the passes left in the window, so the shared
  // incrementer counts it down and the limit shows as all ones.
  logic [19:0] active_limit [MAPS];                        // {k, N} in force
  logic [31:0] window_time [2 * MAPS];                    // {masked, map}, the masked half unused
  logic [31:0] count_ram [4 * MAPS];                       // {kind, map}: pass count, mask drops, limit drops

  // SWAP STEPS
  // A swap word is followed by one step per map of its group, with the expander held. Each step
  // copies its map's shadow limit and flips its bank, so the limits sit in LUT RAM and need no
  // four-way select in the feature path.
  logic [1:0] step_map;
  logic step_last;

  localparam logic [1:0] LAST_STEP = 2'(GROUP_MAPS - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stepping <= 1'b0;
      step_map <= '0;
    end else if (flow) begin
      if (emit && slot.kind == OP_SWAP) begin
        stepping <= 1'b1;
        step_map <= STEREO ? {slot.group, 1'b0} : 2'd0;
      end else if (stepping) begin
        stepping <= !step_last;
        step_map <= step_map + 2'd1;
      end
    end
  end

  assign step_last = (step_map & LAST_STEP) == LAST_STEP;

  // FILTER STAGE 1: TILE LOOKUP, LIMITS AND WINDOW TEST
  logic s1_valid, s1_step, s1_step_last;
  slot_t s1;
  logic s2_valid, s2_feature, s2_mask_drop, s2_same, s2_can_hit;
  logic [15:0] s2_count;
  slot_t s2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_step <= 1'b0;
    end else if (flow) begin
      s1_valid <= emit;
      s1_step <= stepping;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      s1 <= slot;
      if (stepping) s1.map <= step_map;
      s1_step_last <= step_last;
    end
  end

  logic s1_feature, tile_in, same_window, can_hit, limit_changed;
  logic [1:0] s1_map;
  logic [MAPS-1:0] active_bits;
  logic [19:0] s1_limit, step_limit;
  logic [15:0] keep_low;
  logic [31:0] time_diff;

  assign s1_feature = s1_valid && s1.kind == OP_EVENT;
  assign s1_map = s1.map;

  for (genvar m = 0; m < MAPS; m++) begin : active_bank
    assign active_bits[m] = bank[m] ? mask_bits[4 + m] : mask_bits[m];
  end

  assign tile_in = active_bits[s1_map];
  assign s1_limit = active_limit[s1_map];

  always_comb
    for (int i = 0; i < 16; i++) keep_low[i] = 4'(i) >= s1_limit[19:16];

  assign time_diff = s1.time_us ^ window_time[{1'b0, s1_map}];
  assign same_window = (time_diff & {16'hFFFF, keep_low}) == '0 && !restart[s1_map];
  assign can_hit = s1_feature && tile_in && same_window && !limit_unset[s1_map] && s1_limit[15:0] != '0;

  // Window time
  // Written here rather than with the pass count, so the next feature reads it the cycle after. The
  // tile bit comes late from the block RAM, so it steers a masked feature's write into a spare word
  // instead of gating the write enable. A limit drop also writes its time, which changes nothing,
  // because its time lies in the same window.
  always_ff @(posedge clk)
    if (flow && s1_feature) window_time[{!tile_in, s1_map}] <= s1.time_us;

  // Limit copy at a swap step
  // Before the first swap after reset the RAM word is unknown and N counts as 0. A restart there does
  // no harm, because it only clears a pass count that nothing reads while N is 0.
  assign step_limit = shadow_limit[s1_map];
  assign limit_changed = limit_unset[s1_map] || step_limit != s1_limit;

  always_ff @(posedge clk)
    if (flow && s1_step) active_limit[s1_map] <= step_limit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank <= '0;
      written <= '0;
      restart <= '1;
      limit_unset <= '1;
      swap_taken <= '0;
    end else begin
      for (int m = 0; m < MAPS; m++) begin
        if (flow && s1_map == 2'(m)) begin
          if (s1_feature && tile_in) restart[m] <= 1'b0;
          if (s1_step) begin
            if (written[m]) bank[m] <= !bank[m];
            written[m] <= 1'b0;
            limit_unset[m] <= 1'b0;
            if (limit_changed) restart[m] <= 1'b1;
          end
        end
        if (write_valid && write_map == 2'(m)) written[m] <= 1'b1;
      end
      swap_taken <= {2{flow && s1_step && s1_step_last}} & {s1_map[1] && STEREO, !(s1_map[1] && STEREO)};
    end
  end

  // FILTER STAGE 2: COUNT DATAPATH
  // The counts are read and written back in this stage, so the next feature finds the last write in
  // the RAM and nothing is forwarded.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_feature <= 1'b0;
    end else if (flow) begin
      s2_valid <= s1_valid;
      s2_feature <= s1_feature;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      s2 <= s1;
      s2_mask_drop <= s1_feature && !tile_in;
      s2_same <= same_window;
      s2_can_hit <= can_hit;
      s2_count <= s1_limit[15:0];
    end
  end

  localparam logic [1:0] PASSES = 2'd0, MASK_DROPS = 2'd1, LIMIT_DROPS = 2'd2;

  logic limit_drop, drop, read_serve, new_window, counts_ready;
  logic [MAPS-1:0] full;                                   // no pass left in the window
  logic [1:0] count_kind, count_map;
  logic [3:0] count_write_addr;
  logic [31:0] count_read, operand, sum;

  assign limit_drop = s2_can_hit && full[s2.map];
  assign drop = s2_mask_drop || limit_drop;

  // A counter read takes the count RAM in a cycle without a feature, or while the stages wait. It
  // also waits for the clear of the count RAM after reset, which takes the first 16 clear steps.
  assign read_serve = read_pending && counts_ready && !(flow && s2_feature);
  assign count_kind = read_serve ? (read_index[2] ? LIMIT_DROPS : MASK_DROPS)
                    : limit_drop ? LIMIT_DROPS : s2_mask_drop ? MASK_DROPS : PASSES;
  assign count_map = read_serve ? read_index[1:0] : s2.map;
  assign count_read = count_ram[{count_kind, count_map}];

  // Shared incrementer
  // A pass that opens a window starts from ~N, so N - 1 passes are left after it, and the pass that
  // takes the last one starts from 16'hFFFE. A clear step writes all ones plus one.
  assign new_window = count_kind == PASSES && !s2_same;
  assign operand = count_clear ? '1 : new_window ? {16'hFFFF, ~s2_count} : count_read;
  assign sum = operand + 32'd1;
  assign count_write_addr = count_clear ? clear_addr[3:0] : {count_kind, count_map};

  always_ff @(posedge clk) begin
    if (count_clear || (flow && s2_feature)) count_ram[count_write_addr] <= sum;
    if (read_serve) count_read_data <= operand;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      full <= '0;
      counts_ready <= 1'b0;
      read_pending <= 1'b0;
      count_read_done <= 1'b0;
    end else begin
      if (flow && s2_feature && !drop) full[s2.map] <= operand[15:0] == 16'hFFFE;
      if (count_clear && clear_addr[3:0] == 4'hF) counts_ready <= 1'b1;
      read_pending <= count_read_valid || (read_pending && !read_serve);
      count_read_done <= read_serve;
    end
  end

  // OUTPUT REGISTER AND SKID
  // A word that meets a full output FIFO waits in the skid register. The expander and the filter
  // then see only the skid flag, which keeps the output FIFO's full flag and the filter's decision
  // out of the send and the fire FIFO reads.
  logic pass_word;
  logic [31:0] word, skid_word;

  assign pass_word = flow && s2_valid && !(s2_feature && drop);
  assign word = output_word(s2);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= skid_valid || pass_word;
      skid_valid <= 1'b0;
    end else if (pass_word) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_word) skid_word <= word;
    if (!out_valid || out_ready) begin
      if (skid_valid) out_word <= skid_word;
      else if (pass_word) out_word <= word;
    end
  end

  wire unused_inputs = ^{now_us, merge_window_us, backlog, fe_valid, fe_entry, head_valid, head_wordless, fifo_present,
                         fifo_time, fifo_wordless, unused_port_b};

endmodule
