// Testbench monitor of a one-cycle pulse: counts the pulses and those that come fewer than
// MIN_GAP cycles after the one before.
module pulse_spacing #(
  parameter int MIN_GAP = 3
) (
  input logic clk,
  input logic pulse
);

  int gap = 1000, close = 0, pulses = 0;

  always @(posedge clk) begin
    if (pulse) begin
      pulses++;
      if (gap < MIN_GAP) close++;
      gap = 0;
    end else if (gap < 1000) begin
      gap++;
    end
  end

endmodule
