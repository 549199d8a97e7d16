// Behavioural simulation models of the ECP5 cells that the top level instantiates.
`timescale 1ns / 1ps

// The cells accept every documented pin and parameter, and many of them have no effect here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

// PLL
// Output periods follow from the first CLKI period. Output phase is
// (CPHASE - (DIV - 1) + FPHASE / 8) VCO periods, so CPHASE = DIV - 1 gives zero phase.
// Edges are placed at absolute times from the start edge to avoid rounding drift.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI, CLKFB,
  input  wire PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  wire STDBY, PLLWAKESYNC, RST,
  input  wire ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output wire CLKOP,
  output reg  CLKOS, CLKOS2, CLKOS3,
  output reg  LOCK,
  output wire INTLOCK, REFCLK, CLKINTFB
);

  localparam integer LOCK_CYCLES = 64;  // reference cycles from release to LOCK
  /* verilator lint_off WIDTHEXPAND */
  localparam integer FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
                                    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                                    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  /* verilator lint_on WIDTHEXPAND */

  // CLKOP at the reference frequency and phase is the reference itself once running, so that it
  // tracks a drifting reference and changes in the same time step. A generated copy would race with
  // logic that samples on the reference, such as the testbench's bridge chip.
  localparam bit CLKOP_FOLLOWS = CLKI_DIV == CLKFB_DIV && CLKOP_DIV == FEEDBACK_DIV
                                 && CLKOP_CPHASE == CLKOP_DIV - 1 && CLKOP_FPHASE == 0;

  reg generated_op;

  // FEEDBACK DIVIDER
  /* verilator lint_off WIDTHEXPAND */
  function integer feedback_div;
    input integer unused;
    begin
      if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
        feedback_div = CLKOS_DIV;
      else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
        feedback_div = CLKOS2_DIV;
      else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
        feedback_div = CLKOS3_DIV;
      else
        feedback_div = CLKOP_DIV;
    end
  endfunction
  /* verilator lint_on WIDTHEXPAND */

  // REFERENCE MEASUREMENT
  // The outputs start from the second reference edge, well before LOCK, as on the device,
  // so that reset synchronizers see clock edges while LOCK is still low.
  integer ref_count;
  integer epoch;
  reg     running;
  real    first_edge, start_edge, vco_period;
  wire    pll_reset = (RST === 1'b1) || (STDBY === 1'b1 && STDBY_ENABLE == "ENABLED");

  initial begin
    ref_count = 0;
    epoch = 0;
    running = 1'b0;
    LOCK = 1'b0;
    first_edge = 0.0;
    start_edge = 0.0;
    vco_period = 0.0;
  end

  always @(posedge CLKI or posedge pll_reset) begin
    if (pll_reset) begin
      ref_count = 0;
      running = 1'b0;
      LOCK = 1'b0;
      epoch = epoch + 1;
    end else if (!LOCK) begin
      ref_count = ref_count + 1;
      if (ref_count == 1) first_edge = $realtime;
      if (ref_count == 2) begin
        start_edge = $realtime;
        vco_period = (start_edge - first_edge) * CLKI_DIV / (CLKFB_DIV * feedback_div(0));
        running = 1'b1;
      end
      if (ref_count == LOCK_CYCLES) LOCK = 1'b1;
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // OUTPUT DIVIDERS
  task automatic run_output(input integer index, input integer divide, input integer cphase,
                            input integer fphase);
    real    half, offset, edge_time;
    integer my_epoch;
    longint unsigned n;
    forever begin
      set_output(index, 1'b0);
      wait (running === 1'b1);
      my_epoch = epoch;
      half = vco_period * divide / 2.0;
      offset = vco_period * ((cphase - (divide - 1)) + fphase / 8.0);
      if (offset < 0.0) offset = offset + 2.0 * half;
      n = 0;
      while (running === 1'b1 && epoch == my_epoch) begin
        edge_time = start_edge + offset + n * half;
        if (edge_time > $realtime) #(edge_time - $realtime);
        if (running === 1'b1 && epoch == my_epoch) set_output(index, n[0] == 1'b0);
        n = n + 1;
      end
    end
  endtask

  task automatic set_output(input integer index, input logic value);
    case (index)
      0: generated_op = value;
      1: CLKOS = value;
      2: CLKOS2 = value;
      default: CLKOS3 = value;
    endcase
  endtask

  assign CLKOP = CLKOP_FOLLOWS ? CLKI & running : generated_op;

  initial if (CLKOP_ENABLE == "ENABLED" && !CLKOP_FOLLOWS) run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
          else generated_op = 1'b0;
  initial if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE); else CLKOS = 1'b0;
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE); else CLKOS2 = 1'b0;
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE); else CLKOS3 = 1'b0;

endmodule

// EDGE CLOCK SYNCHRONIZER
// STOP is taken on the falling edge so that ECLKO never carries a runt pulse.
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);
  reg stop_q = 1'b0;

  always @(negedge ECLKI) stop_q <= (STOP === 1'b1);

  assign ECLKO = ECLKI & ~stop_q;
endmodule

// CLOCK DIVIDER
// Only DIV "2.0" is modelled. An ALIGNWD pulse holds CDIVX for one extra ECLK cycle,
// which slips the word boundary of the attached IDDRX2F cells by two bits.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);
  reg align_q = 1'b0;

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: DIV %s not modelled", DIV);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX <= 1'b0;
      align_q <= 1'b0;
    end else begin
      align_q <= (ALIGNWD === 1'b1);
      if (!((ALIGNWD === 1'b1) && !align_q)) CDIVX <= ~CDIVX;
    end
  end
endmodule

// 4:1 DDR INPUT GEARING
// D is sampled on both ECLK edges. Each SCLK rising edge registers the four newest
// samples, Q0 the earliest, so the data appear one SCLK cycle after their last bit.
// ALIGNWD is accepted and ignored because the word slip lives in CLKDIVF.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3, Q2, Q1, Q0
);
  reg [3:0] history = 4'b0000;  // [0] oldest

  always @(posedge ECLK or negedge ECLK) history <= {D, history[3:1]};

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0000;
    else {Q3, Q2, Q1, Q0} <= history;
  end

  initial {Q3, Q2, Q1, Q0} = 4'b0000;
endmodule

// 2:1 DDR INPUT
// Q0 is the sample from a rising edge and Q1 the one from the falling edge after it.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0, Q1
);
  reg rise_q = 1'b0;
  reg fall_q = 1'b0;

  always @(posedge SCLK) rise_q <= D;
  always @(negedge SCLK) fall_q <= D;

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q1, Q0} <= 2'b00;
    else {Q1, Q0} <= {fall_q, rise_q};
  end

  initial {Q1, Q0} = 2'b00;
endmodule

// 1:2 DDR OUTPUT
// D0 goes out for the high phase after the SCLK rising edge that registers it, D1 for the low phase.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);
  reg d0_q = 1'b0;
  reg d1_q = 1'b0;
  reg d1_hold = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      d0_q <= 1'b0;
      d1_q <= 1'b0;
    end else begin
      d0_q <= D0;
      d1_q <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) d1_hold <= 1'b0;
    else d1_hold <= d1_q;
  end

  assign Q = SCLK ? d0_q : d1_hold;
endmodule

// INPUT DELAY
// Each tap adds TAP_PS. LOADN low reloads DEL_VALUE, and a MOVE rising edge steps the
// count up with DIRECTION = 0 or down with DIRECTION = 1, between 0 and 127.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);
  localparam real TAP_PS = 25.0;

  integer taps = DEL_VALUE;

  always @(negedge LOADN or posedge MOVE) begin
    if (LOADN === 1'b0) taps = DEL_VALUE;
    else if (DIRECTION === 1'b1 && taps > 0) taps = taps - 1;
    else if (DIRECTION !== 1'b1 && taps < 127) taps = taps + 1;
  end

  assign CFLAG = (taps == 0) || (taps == 127);

  // One intra-assignment delay for every tap count, because Verilator drops the delay of the
  // second branch when the assignment is split on taps == 0.
  always @(A) Z <= #(taps * TAP_PS / 1000.0) A;
endmodule

// GLOBAL CLOCK BUFFER
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);
  assign CLKO = CLKI & CE;
endmodule

// I/O BUFFERS
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module OB (
  input  wire I,
  output wire O
);
  assign O = I;
endmodule

module IB (
  input  wire I,
  output wire O
);
  assign O = I;
endmodule

// CONFIGURATION CLOCK ACCESS
module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);
endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
