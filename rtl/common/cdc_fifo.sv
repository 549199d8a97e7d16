// Dual-clock first-word-fall-through queue with Gray-coded pointers.
// With WRITE_STAGE set, the block RAM is written from registers a cycle after the write is
// taken, and the write pointer is shown to the read side in that same cycle, for a writer far
// from the block RAM. The write handshake is the same either way.
module cdc_fifo #(parameter int WIDTH = 16, parameter int DEPTH_LOG2 = 9, parameter bit WRITE_STAGE = 1'b0) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic                  wr_open,    // read side out of reset and settled
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic [DEPTH_LOG2:0]   wr_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] g);
    logic [PTR-1:0] b;
    b[PTR-1] = g[PTR-1];
    for (int i = PTR-2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // STORAGE
  logic [WIDTH-1:0] mem [DEPTH];

  // POINTERS
  // Pointers carry no reset. A reset of either side empties the queue by
  // moving the read pointer onto the write pointer, so neither Gray code is
  // forced to zero while the far side may be sampling it.
  /* verilator lint_off PROCASSINIT */
  logic [PTR-1:0] wr_bin  = '0;
  logic [PTR-1:0] wr_gray = '0;
  logic [PTR-1:0] rd_bin  = '0;
  logic [PTR-1:0] rd_gray = '0;
  /* verilator lint_on PROCASSINIT */

  // RESET HANDSHAKE
  // The read side stops flushing once it sees the write side out of reset,
  // and the write side opens only after the read side reports four clean
  // cycles back across the crossing. This orders the last flush before the
  // first write after a reset of either side.
  logic wr_running;           // write side out of reset, seen by the read side
  logic rd_open;              // read side idle after a flush
  logic rd_open_seen;         // the same, seen by the write side
  logic [3:0] rd_settle;

  sync_bit u_wr_running (.clk(rd_clk), .rst(rd_rst), .d(~wr_rst),  .q(wr_running));
  sync_bit u_rd_open    (.clk(wr_clk), .rst(wr_rst), .d(rd_open),  .q(rd_open_seen));

  assign wr_open = rd_open_seen;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)           rd_settle <= '0;
    else if (!wr_running) rd_settle <= '0;
    else                  rd_settle <= {rd_settle[2:0], 1'b1};

  assign rd_open = rd_settle[3];

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  logic [PTR-1:0] landed = '0;   // words written into the block RAM
  /* verilator lint_on PROCASSINIT */
`endif

  // WRITE SIDE
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [PTR-1:0] rd_gray_meta = '0;
  logic [PTR-1:0] rd_gray_sync = '0;
  logic [PTR-1:0] rd_bin_seen  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge wr_clk) begin
    rd_gray_meta <= rd_gray;
    rd_gray_sync <= rd_gray_meta;
    rd_bin_seen  <= from_gray(rd_gray_sync);
  end

  logic [PTR-1:0] wr_fill;
  logic           wr_take;
  logic           full_next;

  assign wr_fill = wr_bin - rd_bin_seen;
  assign wr_take = wr_valid && wr_ready;

  // Ready is a flop to keep the pointer compare off the writer's path. It is worked out a cycle
  // ahead from the fill after this cycle's write and the read pointer seen now, which can only
  // lag, so no write finds the queue full and all DEPTH places still fill. Ready follows the
  // read side's opening and each freed place one write cycle later than a direct compare would.
  assign full_next = wr_fill[PTR-1] || (wr_take && &wr_fill[PTR-2:0]);

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_ready <= 1'b0;
    else        wr_ready <= rd_open_seen && !full_next;

  if (WRITE_STAGE) begin : gen_write_stage
    // The write flag starts clear, as the pointers do, so that no word lands in the block RAM
    // before the first write and the simulation count of landed words stays on the write pointer.
    /* verilator lint_off PROCASSINIT */
    logic                  stage_take = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic [DEPTH_LOG2-1:0] stage_addr;
    logic [WIDTH-1:0]      stage_data;

    always_ff @(posedge wr_clk) begin
      stage_take <= wr_take;
      stage_addr <= wr_bin[DEPTH_LOG2-1:0];
      stage_data <= wr_data;
      if (wr_take) wr_bin <= wr_bin + 1'b1;
      // wr_bin moves by at most one a cycle, so the Gray code still changes one bit at a time
      wr_gray <= to_gray(wr_bin);
      if (stage_take) mem[stage_addr] <= stage_data;
    end

`ifndef SYNTHESIS
    always_ff @(posedge wr_clk) if (stage_take) landed <= landed + 1'b1;
`endif
  end else begin : gen_write_direct
    always_ff @(posedge wr_clk)
      if (wr_take) begin
        mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end

`ifndef SYNTHESIS
    always_ff @(posedge wr_clk) if (wr_take) landed <= landed + 1'b1;
`endif
  end

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst)             wr_level <= '0;
    else if (!rd_open_seen) wr_level <= '0;
    else                    wr_level <= wr_fill;

  // READ SIDE
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [PTR-1:0] wr_gray_meta = '0;
  logic [PTR-1:0] wr_gray_sync = '0;
  logic [PTR-1:0] wr_bin_seen  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rd_clk) begin
    wr_gray_meta <= wr_gray;
    wr_gray_sync <= wr_gray_meta;
    wr_bin_seen  <= from_gray(wr_gray_sync);
  end

  logic rd_blocked;
  logic rd_fetch;

  // The read reset reaches the fetch only through wr_running, a flop that it clears, because
  // the reset net spans the device and would otherwise be timed into the block RAM's clock enable.
  assign rd_blocked = !wr_running;
  assign rd_fetch   = !rd_blocked && (rd_bin != wr_bin_seen) && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk)
    if (rd_blocked) begin
      rd_bin  <= wr_bin_seen;
      rd_gray <= to_gray(wr_bin_seen);
    end else if (rd_fetch) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  always_ff @(posedge rd_clk)
    if (rd_fetch) rd_data <= mem[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)           rd_valid <= 1'b0;
    else if (!wr_running) rd_valid <= 1'b0;
    else if (rd_fetch)    rd_valid <= 1'b1;
    else if (rd_ready)    rd_valid <= 1'b0;

`ifndef SYNTHESIS
  // OVERFLOW AND UNDERFLOW
  // Underflow is judged against the words that have reached the block RAM, not against the write
  // pointer, so that it also covers the registered write.
  logic [PTR-1:0] rd_ahead;

  assign rd_ahead = landed - rd_bin;

  /* verilator coverage_off */
  always @(posedge wr_clk)
    if (wr_take && wr_fill[PTR-1])
      $fatal(1, "cdc_fifo %m: write taken with all %0d places full", DEPTH);

  always @(posedge rd_clk)
    if (rd_fetch && (rd_ahead == '0 || rd_ahead > PTR'(DEPTH)))
      $fatal(1, "cdc_fifo %m: read at pointer %0d with only %0d words written", rd_bin, landed);
  /* verilator coverage_on */
`endif

endmodule
