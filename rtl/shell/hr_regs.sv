// Register slave of the hr domain: module time, link state and counters.
module hr_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  input  logic [31:0] now_us,
  input  logic [1:0]  link_up,
  input  logic [31:0] drops_a,
  input  logic [31:0] drops_b,
  input  logic [31:0] downs_a,
  input  logic [31:0] downs_b
);

  import snn_pkg::*;

  // Every register here is read-only, so a write is a decode error.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] request_unused;
  assign request_unused = {reg_addr[15:12], reg_wdata};
  /* verilator lint_on UNUSEDSIGNAL */

  logic [31:0] value;
  logic        known;

  always_comb begin
    known = 1'b1;
    case (reg_addr[11:0])
      R_TIME[11:0]:         value = now_us;
      R_LINK_STATE[11:0]:   value = {30'd0, link_up};
      R_DROPS_A[11:0]:      value = drops_a;
      R_DROPS_B[11:0]:      value = drops_b;
      R_LINK_DOWNS_A[11:0]: value = downs_a;
      R_LINK_DOWNS_B[11:0]: value = downs_b;
      default: begin
        value = '0;
        known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_valid;
      reg_err   <= reg_valid && (!known || reg_write);
      reg_rdata <= value;
    end

endmodule
