// Bridge clock from the FIFO chip's CLK pin, with the global network's insertion delay cancelled by a PLL.
module usb_clock_gen (
  input  logic usb_clk_pin,
  output logic usb_clk,
  output logic locked
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] spare_outputs;
  /* verilator lint_on UNUSEDSIGNAL */

  logic pll_clk;

  // The feedback is taken after the global buffer, so the clock at the bridge's I/O registers lines
  // up with the edge at CLKI. Only the pin's input buffer and its route to CLKI are left over, which
  // is why the PLL sits in the upper-right corner, on the dedicated path from PCLKT1_0.
  // VCO 600 MHz = 100 MHz x CLKOP_DIV 6.
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* FREQUENCY_PIN_CLKI = "100" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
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
    .CLKFB_DIV       (1),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("DISABLED"),
    .CLKOS2_ENABLE   ("DISABLED"),
    .CLKOS3_ENABLE   ("DISABLED")
  ) u_pll (
    .CLKI        (usb_clk_pin),
    .CLKFB       (usb_clk),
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
    .CLKOP       (pll_clk),
    .CLKOS       (spare_outputs[0]),
    .CLKOS2      (spare_outputs[1]),
    .CLKOS3      (spare_outputs[2]),
    .LOCK        (locked),
    .INTLOCK     (spare_outputs[3]),
    .REFCLK      (spare_outputs[4]),
    .CLKINTFB    (spare_outputs[5])
  );

  DCCA u_global (.CLKI(pll_clk), .CE(1'b1), .CLKO(usb_clk));

endmodule
