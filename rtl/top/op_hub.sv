// Registered broadcast hub between the dispatcher and one engine pair.
module op_hub import snn_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  op_t  in_op,
  output logic out_valid,
  output op_t  out_op
);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= in_valid;
  end

  always_ff @(posedge clk) out_op <= in_op;

endmodule
