// Two unrelated clocks with a counter sampled directly, a lone flop named as a synchronizer and a foreign reset.
module cdc_raw (
  input  logic       clk_a,
  input  logic       usb_clk,
  output logic [7:0] count_out
);

  // SOURCE
  logic [7:0] count = '0;
  logic       flag = 1'b0;
  logic       clear = 1'b0;

  always_ff @(posedge clk_a) begin
    count <= count + 1'b1;
    flag  <= ~flag;
    clear <= count == 8'hff;
  end

  // DESTINATION
  // flag_meta is named like a first stage but drives logic directly, and
  // clear resets a usb_clk flop without a reset synchronizer.
  logic [7:0] sampled = '0;
  logic       flag_meta = 1'b0;
  logic       phase;

  always_ff @(posedge usb_clk) begin
    sampled   <= count;
    flag_meta <= flag;
    count_out <= sampled ^ {sampled[6:1], flag_meta, phase};
  end

  always_ff @(posedge usb_clk or posedge clear)
    if (clear) phase <= 1'b0;
    else       phase <= ~phase;

endmodule
