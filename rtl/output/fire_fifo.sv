// First-word-fall-through FIFO for fire entries, block RAM storage with a registered head.
module fire_fifo #(parameter int WIDTH = 104, parameter int DEPTH_LOG2 = 9) (
  input  logic clk, rst,
  input  logic wr_valid, input logic [WIDTH-1:0] wr_data,
  output logic rd_valid, output logic [WIDTH-1:0] rd_data, input logic rd_ready,
  output logic overflow                                    // write seen while full, sticky
);

  // STORAGE
  logic [WIDTH-1:0] memory [1 << DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_address, read_address;
  logic [DEPTH_LOG2:0] level;                              // entries waiting in the RAM
  logic [WIDTH-1:0] ram_data;
  logic ram_valid, stored, full;

  // Level flags are registered for both outcomes of the read, so a read request reaches the RAM
  // enable and the flags through one gate each.
  wire push = wr_valid && !full;
  wire load_head = ram_valid && (!rd_valid || rd_ready);
  wire fetch = stored && (!ram_valid || load_head);
  wire [DEPTH_LOG2:0] level_kept = level + (DEPTH_LOG2 + 1)'(push);
  wire [DEPTH_LOG2:0] level_fetched = level_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (push) memory[write_address] <= wr_data;
    if (fetch) ram_data <= memory[read_address];
  end

  // POINTERS AND LEVEL
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_address <= '0;
      read_address <= '0;
      level <= '0;
      stored <= 1'b0;
      full <= 1'b0;
      ram_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (push) write_address <= write_address + 1'b1;
      if (fetch) read_address <= read_address + 1'b1;
      level <= fetch ? level_fetched : level_kept;
      stored <= fetch ? level_fetched != '0 : level_kept != '0;
      full <= fetch ? level_fetched[DEPTH_LOG2] : level_kept[DEPTH_LOG2];
      if (wr_valid && full) overflow <= 1'b1;
      if (fetch) ram_valid <= 1'b1;
      else if (load_head) ram_valid <= 1'b0;
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rd_valid <= 1'b0;
    else if (load_head) rd_valid <= 1'b1;
    else if (rd_ready) rd_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_head) rd_data <= ram_data;
  end

endmodule
