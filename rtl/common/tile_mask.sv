// Region mask copy, one block RAM word per tile holding both banks of the four maps.
module tile_mask (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [10:0] a_addr,      // {tile row, tile column}
  input  logic [7:0]  a_wdata,     // {bank 1 of maps 3..0, bank 0 of maps 3..0}
  output logic [7:0]  a_rdata,     // word at the last enabled address, old contents in a write
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [10:0] b_addr,
  input  logic [7:0]  b_wdata,
  output logic [7:0]  b_rdata
);

`ifdef SYNTHESIS
  // Yosys does not map two write ports on one clock to a block RAM, so the primitive is placed
  // here in the 2048 x 9 mode.
  logic [17:0] a_out, b_out;

  DP16KD #(
    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .GSR("DISABLED")
  ) u_ram (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0),
    .DIA7(a_wdata[7]), .DIA6(a_wdata[6]), .DIA5(a_wdata[5]), .DIA4(a_wdata[4]),
    .DIA3(a_wdata[3]), .DIA2(a_wdata[2]), .DIA1(a_wdata[1]), .DIA0(a_wdata[0]),
    .ADA13(a_addr[10]), .ADA12(a_addr[9]), .ADA11(a_addr[8]), .ADA10(a_addr[7]), .ADA9(a_addr[6]),
    .ADA8(a_addr[5]), .ADA7(a_addr[4]), .ADA6(a_addr[3]), .ADA5(a_addr[2]), .ADA4(a_addr[1]),
    .ADA3(a_addr[0]), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
    .CEA(a_enable), .OCEA(1'b1), .CLKA(clk), .WEA(a_write), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(a_out[17]), .DOA16(a_out[16]), .DOA15(a_out[15]), .DOA14(a_out[14]), .DOA13(a_out[13]),
    .DOA12(a_out[12]), .DOA11(a_out[11]), .DOA10(a_out[10]), .DOA9(a_out[9]), .DOA8(a_out[8]),
    .DOA7(a_out[7]), .DOA6(a_out[6]), .DOA5(a_out[5]), .DOA4(a_out[4]), .DOA3(a_out[3]),
    .DOA2(a_out[2]), .DOA1(a_out[1]), .DOA0(a_out[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0),
    .DIB7(b_wdata[7]), .DIB6(b_wdata[6]), .DIB5(b_wdata[5]), .DIB4(b_wdata[4]),
    .DIB3(b_wdata[3]), .DIB2(b_wdata[2]), .DIB1(b_wdata[1]), .DIB0(b_wdata[0]),
    .ADB13(b_addr[10]), .ADB12(b_addr[9]), .ADB11(b_addr[8]), .ADB10(b_addr[7]), .ADB9(b_addr[6]),
    .ADB8(b_addr[5]), .ADB7(b_addr[4]), .ADB6(b_addr[3]), .ADB5(b_addr[2]), .ADB4(b_addr[1]),
    .ADB3(b_addr[0]), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(b_enable), .OCEB(1'b1), .CLKB(clk), .WEB(b_write), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(b_out[17]), .DOB16(b_out[16]), .DOB15(b_out[15]), .DOB14(b_out[14]), .DOB13(b_out[13]),
    .DOB12(b_out[12]), .DOB11(b_out[11]), .DOB10(b_out[10]), .DOB9(b_out[9]), .DOB8(b_out[8]),
    .DOB7(b_out[7]), .DOB6(b_out[6]), .DOB5(b_out[5]), .DOB4(b_out[4]), .DOB3(b_out[3]),
    .DOB2(b_out[2]), .DOB1(b_out[1]), .DOB0(b_out[0])
  );

  assign a_rdata = a_out[7:0];
  assign b_rdata = b_out[7:0];

  wire unused_outputs = ^{a_out[17:8], b_out[17:8]};
`else
  logic [7:0] words [2048];

  // A read of the word that the other port writes in the same cycle is not defined for the block
  // RAM, so the model returns the old word inverted, which no user of the mask can take for a
  // valid one.
  always_ff @(posedge clk)
    if (a_enable) begin
      a_rdata <= (b_enable && b_write && b_addr == a_addr) ? ~words[a_addr] : words[a_addr];
      if (a_write) words[a_addr] <= a_wdata;
    end

  always_ff @(posedge clk)
    if (b_enable) begin
      b_rdata <= (a_enable && a_write && a_addr == b_addr) ? ~words[b_addr] : words[b_addr];
      if (b_write) words[b_addr] <= b_wdata;
    end
`endif

endmodule
