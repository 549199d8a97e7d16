// System clocks from the 25 MHz board oscillator through one ECP5 PLL.
module clock_gen (
  input  logic osc_25m,
  output logic hr_clk,
  output logic hr_clk90,
  output logic eng_clk,
  output logic locked
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] spare_outputs;
  /* verilator lint_on UNUSEDSIGNAL */

  // The lower-left PLL sits beside the oscillator input. Its outputs reach
  // both HyperRAMs' I/O cells over the global network, not edge clocks.
  // VCO 600 MHz = 25 MHz x 4 x CLKOP_DIV 6, fed back from CLKOP.
  // CLKOS sits 1.5 VCO periods behind CLKOP: one coarse step plus four
  // eighths, which is 90 degrees of a 10 ns period.
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* FREQUENCY_PIN_CLKOS2 = "75" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (4),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (6),
    .CLKOS_FPHASE    (4),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (8),
    .CLKOS2_CPHASE   (7),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("DISABLED")
  ) u_pll (
    .CLKI        (osc_25m),
    .CLKFB       (hr_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (hr_clk),
    .CLKOS       (hr_clk90),
    .CLKOS2      (eng_clk),
    .CLKOS3      (spare_outputs[0]),
    .LOCK        (locked),
    .INTLOCK     (spare_outputs[1]),
    .REFCLK      (spare_outputs[2]),
    .CLKINTFB    (spare_outputs[3])
  );

endmodule
