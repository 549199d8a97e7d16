// Registered valid/ready stage with a skid word, so neither direction has a combinational path.
module stream_slice #(parameter int WIDTH = 16) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,     // drop both words, and the one taken in this cycle
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             running;   // low in reset and for one cycle after, so nothing is taken then
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = running && !skid_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid  <= skid_valid || (in_valid && in_ready);
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) out_data <= skid_valid ? skid_data : in_data;
    if (out_valid && !out_ready && in_valid && in_ready) skid_data <= in_data;
  end

endmodule
