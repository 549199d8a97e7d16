// Register slave of the hr domain: module time, link state, counters and spill rings.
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
  input  logic [31:0] downs_b,
  input  logic [22:0] ring_words_a,
  input  logic [22:0] ring_words_b,
  input  logic [22:0] ring_peak_a,
  input  logic [22:0] ring_peak_b,
  input  logic [31:0] spilled_a,
  input  logic [31:0] spilled_b,
  input  logic [31:0] train_a,
  input  logic [31:0] train_b,
  output logic [15:0] ring_limit_a,
  output logic [15:0] ring_limit_b,
  output logic        ring_peak_clear_a,
  output logic        ring_peak_clear_b
);

  import snn_pkg::*;

  // The domain field was decoded by the register crossing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] domain_unused;
  assign domain_unused = reg_addr[15:12];
  /* verilator lint_on UNUSEDSIGNAL */

  // REQUEST
  // Requests are registered here first, so the decode starts from flops placed with the ring
  // status rather than from the register stage, which is placed towards the bridge.
  logic        request_valid, request_write;
  logic [11:0] offset_reg;
  logic [31:0] wdata_reg;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_valid <= 1'b0;
    else     request_valid <= reg_valid;

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    offset_reg    <= reg_addr[11:0];
    wdata_reg     <= reg_wdata;
  end

  // READ DECODE
  logic [31:0] value;
  logic        known, writable;

  always_comb begin
    known    = 1'b1;
    writable = 1'b0;
    case (offset_reg)
      R_TIME[11:0]:         value = now_us;
      R_LINK_STATE[11:0]:   value = {30'd0, link_up};
      R_DROPS_A[11:0]:      value = drops_a;
      R_DROPS_B[11:0]:      value = drops_b;
      R_LINK_DOWNS_A[11:0]: value = downs_a;
      R_LINK_DOWNS_B[11:0]: value = downs_b;
      R_RING_WORDS_A[11:0]: value = {9'd0, ring_words_a};
      R_RING_WORDS_B[11:0]: value = {9'd0, ring_words_b};
      R_RING_PEAK_A[11:0]: begin
        value    = {9'd0, ring_peak_a};
        writable = 1'b1;
      end
      R_RING_PEAK_B[11:0]: begin
        value    = {9'd0, ring_peak_b};
        writable = 1'b1;
      end
      R_SPILLED_A[11:0]:    value = spilled_a;
      R_SPILLED_B[11:0]:    value = spilled_b;
      R_HR_TRAIN_A[11:0]:   value = train_a;
      R_HR_TRAIN_B[11:0]:   value = train_b;
      R_RING_LIMIT_A[11:0]: begin
        value    = {16'd0, ring_limit_a};
        writable = 1'b1;
      end
      R_RING_LIMIT_B[11:0]: begin
        value    = {16'd0, ring_limit_b};
        writable = 1'b1;
      end
      default: begin
        value = '0;
        known = 1'b0;
      end
    endcase
  end

  // WRITES
  logic        write_taken;
  logic [15:0] limit_written;

  assign write_taken   = request_valid && request_write && known && writable;
  assign limit_written = wdata_reg[31:16] != '0 ? 16'hFFFF :
                         wdata_reg[15:0] < 16'd2 ? 16'd2 : wdata_reg[15:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_limit_a      <= 16'hFFFF;
      ring_limit_b      <= 16'hFFFF;
      ring_peak_clear_a <= 1'b0;
      ring_peak_clear_b <= 1'b0;
    end else begin
      ring_peak_clear_a <= write_taken && offset_reg == R_RING_PEAK_A[11:0];
      ring_peak_clear_b <= write_taken && offset_reg == R_RING_PEAK_B[11:0];
      if (write_taken && offset_reg == R_RING_LIMIT_A[11:0]) ring_limit_a <= limit_written;
      if (write_taken && offset_reg == R_RING_LIMIT_B[11:0]) ring_limit_b <= limit_written;
    end

  // RESPONSE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= request_valid;
      reg_err   <= request_valid && (!known || (request_write && !writable));
      reg_rdata <= value;
    end

endmodule
