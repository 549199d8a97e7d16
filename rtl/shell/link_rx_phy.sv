// Input cells of one sensor link: edge clock, divided word clock and 4:1 DDR gearing.
module link_rx_phy (
  input  logic            clk_p,
  input  logic [3:0]      data_p,
  output logic            rx_clk,
  output logic [3:0][3:0] nibble
);

  logic edge_clk;

  // EDGE AND WORD CLOCKS
  ECLKSYNCB u_eclk_sync (
    .ECLKI(clk_p),
    .STOP (1'b0),
    .ECLKO(edge_clk)
  );

  CLKDIVF #(
    .GSR("DISABLED"),
    .DIV("2.0")
  ) u_clk_div (
    .CLKI   (edge_clk),
    .RST    (1'b0),
    .ALIGNWD(1'b0),
    .CDIVX  (rx_clk)
  );

  // DATA GEARING
  // Word alignment is done in fabric, so ALIGNWD stays low.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    IDDRX2F #(
      .GSR("DISABLED")
    ) u_iddr (
      .D      (data_p[lane]),
      .SCLK   (rx_clk),
      .ECLK   (edge_clk),
      .RST    (1'b0),
      .ALIGNWD(1'b0),
      .Q0     (nibble[lane][0]),
      .Q1     (nibble[lane][1]),
      .Q2     (nibble[lane][2]),
      .Q3     (nibble[lane][3])
    );
  end

endmodule
