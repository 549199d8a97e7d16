// Testbench monitor of a one-cycle pulse: counts the pulses and those that come fewer than
// MIN_GAP cycles after the one before.
module pulse_spacing #(
  parameter int MIN_GAP = 3
) (
  input logic clk,
  input logic pulse
);

  int since = 1000, close = 0, pulses = 0;

  always @(posedge clk) begin
    if (since < 1000) since++;
    if (pulse) begin
      pulses++;
      if (since < MIN_GAP) close++;
      since = 0;
    end
  end

endmodule
