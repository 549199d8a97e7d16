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

  // READ SELECT
  // The offset is decoded into a registered one-hot select, and the read data is an AND-OR of
  // the sources behind it, because the sources are spread over the lower left of the device.
  localparam int SOURCES = 16;

  logic [SOURCES-1:0]       select, select_reg;
  logic [SOURCES-1:0][31:0] source;
  logic [31:0]              read_value;
  logic                     known, writable;

  always_comb begin
    select   = '0;
    known    = 1'b1;
    writable = 1'b0;
    case (offset_reg)
      R_TIME[11:0]:         select[0] = 1'b1;
      R_LINK_STATE[11:0]:   select[1] = 1'b1;
      R_DROPS_A[11:0]:      select[2] = 1'b1;
      R_DROPS_B[11:0]:      select[3] = 1'b1;
      R_LINK_DOWNS_A[11:0]: select[4] = 1'b1;
      R_LINK_DOWNS_B[11:0]: select[5] = 1'b1;
      R_RING_WORDS_A[11:0]: select[6] = 1'b1;
      R_RING_WORDS_B[11:0]: select[7] = 1'b1;
      R_RING_PEAK_A[11:0]: begin
        select[8] = 1'b1;
        writable  = 1'b1;
      end
      R_RING_PEAK_B[11:0]: begin
        select[9] = 1'b1;
        writable  = 1'b1;
      end
      R_SPILLED_A[11:0]:    select[10] = 1'b1;
      R_SPILLED_B[11:0]:    select[11] = 1'b1;
      R_HR_TRAIN_A[11:0]:   select[12] = 1'b1;
      R_HR_TRAIN_B[11:0]:   select[13] = 1'b1;
      R_RING_LIMIT_A[11:0]: begin
        select[14] = 1'b1;
        writable   = 1'b1;
      end
      R_RING_LIMIT_B[11:0]: begin
        select[15] = 1'b1;
        writable   = 1'b1;
      end
      default: known = 1'b0;
    endcase
  end

  assign source[0]  = now_us;
  assign source[1]  = {30'd0, link_up};
  assign source[2]  = drops_a;
  assign source[3]  = drops_b;
  assign source[4]  = downs_a;
  assign source[5]  = downs_b;
  assign source[6]  = {9'd0, ring_words_a};
  assign source[7]  = {9'd0, ring_words_b};
  assign source[8]  = {9'd0, ring_peak_a};
  assign source[9]  = {9'd0, ring_peak_b};
  assign source[10] = spilled_a;
  assign source[11] = spilled_b;
  assign source[12] = train_a;
  assign source[13] = train_b;
  assign source[14] = {16'd0, ring_limit_a};
  assign source[15] = {16'd0, ring_limit_b};

  always_comb begin
    read_value = '0;
    for (int index = 0; index < SOURCES; index++)
      if (select_reg[index]) read_value |= source[index];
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
  logic answer_valid, answer_err;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      answer_valid <= 1'b0;
      answer_err   <= 1'b0;
      select_reg   <= '0;
      reg_ack      <= 1'b0;
      reg_err      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      answer_valid <= request_valid;
      answer_err   <= request_valid && (!known || (request_write && !writable));
      select_reg   <= request_valid ? select : '0;
      reg_ack      <= answer_valid;
      reg_err      <= answer_err;
      reg_rdata    <= read_value;
    end

endmodule
