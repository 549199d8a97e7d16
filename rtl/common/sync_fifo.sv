// Single-clock first-word-fall-through queue.
module sync_fifo #(parameter int WIDTH = 16, parameter int DEPTH_LOG2 = 4) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic [DEPTH_LOG2:0]   level
);

  localparam int PTR = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] mem [1 << DEPTH_LOG2];
  logic [PTR-1:0]   wr_ptr, rd_ptr;
  logic [PTR-1:0]   stored, stored_next;   // words in the RAM, not counting rd_data
  logic             running;
  logic             wr_take, rd_fetch, rd_pop;

  // CONTROL
  // The fill is kept in a register rather than taken from the pointer
  // difference, so wr_ready and level come straight from flops.
  assign wr_ready      = running && !stored[PTR-1];
  assign wr_take       = wr_valid && wr_ready;
  assign rd_fetch      = running && stored != '0 && (!rd_valid || rd_ready);
  assign rd_pop        = rd_valid && rd_ready;
  assign stored_next   = stored + PTR'(wr_take) - PTR'(rd_fetch);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running  <= 1'b0;
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      stored   <= '0;
      rd_valid <= 1'b0;
      level    <= '0;
    end else begin
      running  <= 1'b1;
      stored   <= stored_next;
      level    <= level + PTR'(wr_take) - PTR'(rd_pop);
      if (rd_fetch)    rd_valid <= 1'b1;
      else if (rd_pop) rd_valid <= 1'b0;
      if (wr_take)  wr_ptr <= wr_ptr + 1'b1;
      if (rd_fetch) rd_ptr <= rd_ptr + 1'b1;
    end

  // STORAGE
  always_ff @(posedge clk)
    if (wr_take) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge clk)
    if (rd_fetch) rd_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];

endmodule
