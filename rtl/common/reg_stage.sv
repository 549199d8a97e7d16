// One register stage on a register-bus target port, both ways, inside the target's clock domain.
module reg_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        up_valid,
  input  logic        up_write,
  input  logic [15:0] up_addr,
  input  logic [31:0] up_wdata,
  output logic        up_ack,
  output logic [31:0] up_rdata,
  output logic        up_err,
  output logic        down_valid,
  output logic        down_write,
  output logic [15:0] down_addr,
  output logic [31:0] down_wdata,
  input  logic        down_ack,
  input  logic [31:0] down_rdata,
  input  logic        down_err
);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      down_valid <= 1'b0;
      up_ack     <= 1'b0;
    end else begin
      down_valid <= up_valid;
      up_ack     <= down_ack;
    end

  always_ff @(posedge clk) begin
    down_write <= up_write;
    down_addr  <= up_addr;
    down_wdata <= up_wdata;
    up_rdata   <= down_rdata;
    up_err     <= down_err;
  end

endmodule
