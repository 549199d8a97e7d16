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

  // REGISTER SLAVE
  // Channel A's registers and the link state are read in one group and channel B's and module
  // time in the other, so that each group's read is placed on its channel's side.
  localparam int REGISTERS = 16;

  localparam logic [12*REGISTERS-1:0] OFFSETS = {
    R_TIME[11:0],         R_RING_LIMIT_B[11:0], R_HR_TRAIN_B[11:0],   R_SPILLED_B[11:0],
    R_RING_PEAK_B[11:0],  R_RING_WORDS_B[11:0], R_LINK_DOWNS_B[11:0], R_DROPS_B[11:0],
    R_LINK_STATE[11:0],   R_RING_LIMIT_A[11:0], R_HR_TRAIN_A[11:0],   R_SPILLED_A[11:0],
    R_RING_PEAK_A[11:0],  R_RING_WORDS_A[11:0], R_LINK_DOWNS_A[11:0], R_DROPS_A[11:0]
  };

  localparam logic [REGISTERS-1:0] WRITABLE = 16'b0100_1000_0100_1000;  // ring limits and peaks

  logic [REGISTERS-1:0][31:0] source;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REGISTERS-1:0]       write_strobe;  // zero for read-only registers
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]                write_data;

  reg_slave #(.REGISTERS(REGISTERS), .OFFSETS(OFFSETS), .WRITABLE(WRITABLE), .GROUPS(2)) u_slave (
    .clk         (clk),
    .rst         (rst),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_offset  (reg_addr[11:0]),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .source      (source),
    .write_strobe(write_strobe),
    .write_data  (write_data)
  );

  assign source[0]  = drops_a;
  assign source[1]  = downs_a;
  assign source[2]  = {9'd0, ring_words_a};
  assign source[3]  = {9'd0, ring_peak_a};
  assign source[4]  = spilled_a;
  assign source[5]  = train_a;
  assign source[6]  = {16'd0, ring_limit_a};
  assign source[7]  = {30'd0, link_up};
  assign source[8]  = drops_b;
  assign source[9]  = downs_b;
  assign source[10] = {9'd0, ring_words_b};
  assign source[11] = {9'd0, ring_peak_b};
  assign source[12] = spilled_b;
  assign source[13] = train_b;
  assign source[14] = {16'd0, ring_limit_b};
  assign source[15] = now_us;

  // WRITES
  logic [15:0] limit_written;

  assign limit_written = write_data[31:16] != '0 ? 16'hFFFF :
                         write_data[15:0] < 16'd2 ? 16'd2 : write_data[15:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_limit_a      <= 16'hFFFF;
      ring_limit_b      <= 16'hFFFF;
      ring_peak_clear_a <= 1'b0;
      ring_peak_clear_b <= 1'b0;
    end else begin
      ring_peak_clear_a <= write_strobe[3];
      ring_peak_clear_b <= write_strobe[11];
      if (write_strobe[6])  ring_limit_a <= limit_written;
      if (write_strobe[14]) ring_limit_b <= limit_written;
    end

endmodule
