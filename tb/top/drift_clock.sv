// Free-running clock source with a fixed frequency offset in ppm.
`timescale 1ns / 1ps

module drift_clock #(
  parameter real FREQ_MHZ = 100.0,
  parameter real PPM = 0.0,
  parameter real START_NS = 0.0
) (
  output logic clk
);

  // Edges are placed at absolute times so that rounding to the time precision never accumulates.
  initial begin
    real    half_ns;
    longint n;
    half_ns = 500.0 / FREQ_MHZ / (1.0 + PPM * 1.0e-6);
    clk = 1'b0;
    n = 1;
    forever begin
      #(START_NS + n * half_ns - $realtime);
      clk = ~clk;
      n++;
    end
  end

endmodule
