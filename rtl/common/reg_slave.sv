// Register slave front end with a registered request, a registered one-hot select, and an AND-OR
// read and an error flag taken from that select.
module reg_slave #(
  parameter int                       REGISTERS = 1,
  parameter logic [12*REGISTERS-1:0]  OFFSETS   = '0,   // twelve bits per register
  parameter logic [REGISTERS-1:0]     WRITABLE  = '0,
  parameter int                       GROUPS    = 1     // read groups, each registered apart
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [11:0]                reg_offset,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       reg_err,
  input  logic [REGISTERS-1:0][31:0] source,        // read value of each register
  output logic [REGISTERS-1:0]       write_strobe,  // one cycle, with write_data
  output logic [31:0]                write_data
);

  // REQUEST
  // Requests are registered here first, so the decode starts from flops placed with the
  // sources rather than from the register stage, which is placed towards the bridge.
  logic        request_valid, request_write;
  logic [11:0] offset_reg;
  logic [31:0] write_data_reg;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_valid <= 1'b0;
    else     request_valid <= reg_valid;

  always_ff @(posedge clk) begin
    request_write  <= reg_write;
    offset_reg     <= reg_offset;
    write_data_reg <= reg_wdata;
  end

  // DECODE
  // The offset compare is registered into the select and the write strobe before the error
  // flag and the write enables use it. The sources and the registers written lie in both halves
  // of the device, and in stereo the compare and the error flag did not fit in one hr_clk cycle.
  logic [REGISTERS-1:0] select, select_reg;
  logic                 select_write;

  for (genvar index = 0; index < REGISTERS; index++) begin : gen_select
    assign select[index] = offset_reg == OFFSETS[12*index +: 12];
  end

  always_ff @(posedge clk) write_data <= write_data_reg;

  // READ DATA
  // With more than one group, each group of consecutive registers is read into a register of
  // its own, which is placed with that group's sources, and the answer leaves a cycle later.
  localparam int GROUP_SIZE = (REGISTERS + GROUPS - 1) / GROUPS;

  logic [GROUPS-1:0][31:0] group_value;

  always_comb begin
    group_value = '0;
    for (int index = 0; index < REGISTERS; index++)
      if (select_reg[index]) group_value[index / GROUP_SIZE] |= source[index];
  end

  // RESPONSE
  // Unknown offsets and writes to read-only registers are answered with an error. A write
  // takes effect by the cycle its answer leaves.
  logic answer_valid, answer_err;

  assign answer_err = select_reg == '0 || (select_write && (select_reg & WRITABLE) == '0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      answer_valid <= 1'b0;
      select_write <= 1'b0;
      select_reg   <= '0;
      write_strobe <= '0;
    end else begin
      answer_valid <= request_valid;
      select_write <= request_valid && request_write;
      select_reg   <= request_valid ? select : '0;
      write_strobe <= {REGISTERS{request_valid && request_write}} & select & WRITABLE;
    end

  if (GROUPS == 1) begin : gen_direct
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        reg_ack   <= 1'b0;
        reg_err   <= 1'b0;
        reg_rdata <= '0;
      end else begin
        reg_ack   <= answer_valid;
        reg_err   <= answer_valid && answer_err;
        reg_rdata <= group_value[0];
      end
  end else begin : gen_grouped
    logic                    group_valid, group_err;
    logic [GROUPS-1:0][31:0] group_reg;
    logic [31:0]             read_value;

    always_comb begin
      read_value = '0;
      for (int group = 0; group < GROUPS; group++) read_value |= group_reg[group];
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        group_valid <= 1'b0;
        group_err   <= 1'b0;
        group_reg   <= '0;
        reg_ack     <= 1'b0;
        reg_err     <= 1'b0;
        reg_rdata   <= '0;
      end else begin
        group_valid <= answer_valid;
        group_err   <= answer_valid && answer_err;
        group_reg   <= group_value;
        reg_ack     <= group_valid;
        reg_err     <= group_err;
        reg_rdata   <= read_value;
      end
  end

endmodule
