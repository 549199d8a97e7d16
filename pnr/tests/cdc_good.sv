// Two unrelated clocks joined by a bit synchronizer, a Gray-coded counter and a dual-clock queue.
module cdc_good (
  input  logic       osc_25m,
  input  logic       usb_clk,
  input  logic       usb_rst,
  input  logic       level_in,
  input  logic [7:0] data_in,
  input  logic       data_valid,
  output logic [7:0] data_out,
  output logic       data_out_valid,
  output logic       level_out,
  output logic [7:0] count_out,
  output logic       locked
);

  // CLOCKS
  logic eng_clk;
  logic spare_op;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (3),
    .CLKOP_DIV    (8),
    .CLKOS_DIV    (8),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (7),
    .CLKOS_CPHASE (7),
    .FEEDBK_PATH  ("CLKOP")
  ) u_pll (
    .CLKI(osc_25m), .CLKFB(spare_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(spare_op), .CLKOS(eng_clk), .LOCK(locked)
  );

  // RESETS
  logic eng_rst;
  logic usb_rst_sync;

  reset_sync u_eng_reset (.clk(eng_clk), .rst_in(usb_rst_sync), .rst_out(eng_rst));
  reset_sync u_usb_reset (.clk(usb_clk), .rst_in(usb_rst), .rst_out(usb_rst_sync));

  // LEVEL
  logic level_q;

  always_ff @(posedge usb_clk or posedge usb_rst_sync)
    if (usb_rst_sync) level_q <= 1'b0;
    else              level_q <= level_in;

  sync_bit u_level (.clk(eng_clk), .rst(eng_rst), .d(level_q), .q(level_out));

  // COUNTER
  logic [31:0] count;
  logic [31:0] count_seen;

  always_ff @(posedge usb_clk or posedge usb_rst_sync)
    if (usb_rst_sync) count <= '0;
    else              count <= count + 1'b1;

  gray_time_sync u_count (
    .src_clk(usb_clk), .src_rst(usb_rst_sync), .src_time(count),
    .dst_clk(eng_clk), .dst_rst(eng_rst), .dst_time(count_seen)
  );

  assign count_out = count_seen[7:0];

  // QUEUE
  logic [7:0] queue_data;
  logic       queue_valid;

  cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_queue (
    .wr_clk(usb_clk), .wr_rst(usb_rst_sync), .wr_valid(data_valid), .wr_data(data_in), .wr_ready(),
    .rd_clk(eng_clk), .rd_rst(eng_rst), .rd_valid(queue_valid), .rd_data(queue_data), .rd_ready(1'b1),
    .wr_level()
  );

  // LOCAL QUEUE
  // A single-clock LUT RAM, so that its read path is timed for hold.
  logic [7:0] local_data;
  logic       local_valid;

  sync_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_local (
    .clk(eng_clk), .rst(eng_rst), .wr_valid(queue_valid), .wr_data(queue_data), .wr_ready(),
    .rd_valid(local_valid), .rd_data(local_data), .rd_ready(1'b1), .level()
  );

  always_ff @(posedge eng_clk) begin
    data_out       <= local_data;
    data_out_valid <= local_valid;
  end

endmodule
