// Two CK-enable transfers from hr_clk into hr_clk90 of one PLL, one kept short and one routed across the device.
module ck_related (
  input  logic       osc_25m,
  input  logic [1:0] start,
  output logic [1:0] ck,
  output logic       locked
);

  // CLOCKS
  // Two loads each would leave the clocks on fabric routing, so both go
  // through a DCCA onto the global network, as in the full design.
  logic hr_clk, hr_clk90;
  logic hr_clk_global, hr_clk90_global;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (4),
    .CLKOP_DIV    (6),
    .CLKOS_DIV    (6),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (5),
    .CLKOP_FPHASE (0),
    .CLKOS_CPHASE (6),
    .CLKOS_FPHASE (4),
    .FEEDBK_PATH  ("CLKOP")
  ) u_pll (
    .CLKI(osc_25m), .CLKFB(hr_clk_global), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(hr_clk), .CLKOS(hr_clk90), .LOCK(locked)
  );

  DCCA u_hr_buffer (.CLKI(hr_clk), .CE(1'b1), .CLKO(hr_clk_global));
  DCCA u_hr90_buffer (.CLKI(hr_clk90), .CE(1'b1), .CLKO(hr_clk90_global));

  // TRANSFERS
  logic [1:0] ck_en;

  ck_source u_ctrl_a (.hr_clk(hr_clk_global), .start(start[0]), .ck_en(ck_en[0]));
  ck_source u_ctrl_b (.hr_clk(hr_clk_global), .start(start[1]), .ck_en(ck_en[1]));
  ck_phy u_hr_phy_a (.hr_clk90(hr_clk90_global), .ck_en(ck_en[0]), .ck(ck[0]));
  ck_phy u_hr_phy_b (.hr_clk90(hr_clk90_global), .ck_en(ck_en[1]), .ck(ck[1]));

endmodule

module ck_source (
  input  logic hr_clk,
  input  logic start,
  output logic ck_en = 1'b0
);

  always_ff @(posedge hr_clk) ck_en <= start;
endmodule

module ck_phy (
  input  logic hr_clk90,
  input  logic ck_en,
  output logic ck
);

  logic ck_en_90 = 1'b0;

  always_ff @(posedge hr_clk90) ck_en_90 <= ck_en;

  assign ck = ck_en_90;
endmodule
