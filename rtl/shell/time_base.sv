// Module time in microseconds, counted on hr_clk.
module time_base #(
  parameter logic [31:0] TIME_START_US = 32'd0
) (
  input  logic        clk,
  input  logic        rst,
  output logic [31:0] now_us,
  output logic        us_tick,
  output logic [31:0] now_ahead_us,                     // module time one cycle ahead
  output logic        tick_ahead,
  output logic [31:0] now_ahead2_us,                    // module time two cycles ahead
  output logic        tick_ahead2
);

  localparam int CYCLES_PER_US = 100;

  logic [6:0] prescale;

  // The count runs two cycles ahead, so that far units can register their own copy of time and
  // tick, once or twice on the way, and still see them in step with now_us and us_tick.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      prescale      <= '0;
      now_ahead2_us <= TIME_START_US;
      tick_ahead2   <= 1'b0;
      now_ahead_us  <= TIME_START_US;
      tick_ahead    <= 1'b0;
      now_us        <= TIME_START_US;
      us_tick       <= 1'b0;
    end else begin
      tick_ahead2 <= 1'b0;
      if (prescale == 7'(CYCLES_PER_US - 1)) prescale <= '0;
      else                                    prescale <= prescale + 1'b1;
      if (prescale == 7'(CYCLES_PER_US - 2)) begin
        now_ahead2_us <= now_ahead2_us + 1'b1;
        tick_ahead2   <= 1'b1;
      end
      now_ahead_us <= now_ahead2_us;
      tick_ahead   <= tick_ahead2;
      now_us       <= now_ahead_us;
      us_tick      <= tick_ahead;
    end

endmodule
