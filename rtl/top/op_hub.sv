// Registered broadcast hub between the dispatcher and one engine pair.
module op_hub import snn_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  op_t         in_op,
  input  logic [1:0]  in_cfg_we,     // shadow writes, one per engine of the pair
  input  logic [5:0]  in_cfg_addr,
  input  logic [15:0] in_cfg_data,
  output logic        out_valid,
  output op_t         out_op,
  output logic [1:0]  out_cfg_we,
  output logic [5:0]  out_cfg_addr,
  output logic [15:0] out_cfg_data
);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid  <= 1'b0;
      out_cfg_we <= '0;
    end else begin
      out_valid  <= in_valid;
      out_cfg_we <= in_cfg_we;
    end

  always_ff @(posedge clk) begin
    out_op       <= in_op;
    out_cfg_addr <= in_cfg_addr;
    out_cfg_data <= in_cfg_data;
  end

endmodule
