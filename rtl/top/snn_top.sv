// Pin level of the feature module: clock, sensor and HyperRAM I/O cells around the core.
module snn_top #(
  parameter bit STEREO = 0
) (
  input  wire        osc_25m,

  input  wire        sen_a_clk,
  input  wire [3:0]  sen_a_data,
  output wire        sen_a_enable,
  input  wire        sen_b_clk,
  input  wire [3:0]  sen_b_data,
  output wire        sen_b_enable,

  output wire        hra_ck_p,
  output wire        hra_ck_n,
  output wire        hra_cs_n,
  output wire        hra_reset_n,
  inout  wire        hra_rwds,
  inout  wire [7:0]  hra_dq,
  output wire        hrb_ck_p,
  output wire        hrb_ck_n,
  output wire        hrb_cs_n,
  output wire        hrb_reset_n,
  inout  wire        hrb_rwds,
  inout  wire [7:0]  hrb_dq,

  input  wire        usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  input  wire        usb_txe_n,
  input  wire        usb_rxf_n,
  output wire        usb_wr_n,
  output wire        usb_rd_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,
  output wire        usb_reset_n,

  output wire        flash_cs_n,
  output wire        flash_mosi,
  input  wire        flash_miso,
  output wire        flash_wp_n,
  output wire        flash_hold_n,

  output wire [3:0]  led,
  output wire        programn_n
);

  // CLOCKS
  logic hr_clk, hr_clk90, eng_clk, pll_locked;
  logic rx_a_clk, rx_b_clk;

  clock_gen u_clock (
    .osc_25m (osc_25m),
    .hr_clk  (hr_clk),
    .hr_clk90(hr_clk90),
    .eng_clk (eng_clk),
    .locked  (pll_locked)
  );

  // SENSOR RECEIVERS
  logic [3:0][3:0] rx_a_nibble, rx_b_nibble;

  link_rx_phy u_rx_phy_a (
    .clk_p (sen_a_clk),
    .data_p(sen_a_data),
    .rx_clk(rx_a_clk),
    .nibble(rx_a_nibble)
  );

  link_rx_phy u_rx_phy_b (
    .clk_p (sen_b_clk),
    .data_p(sen_b_data),
    .rx_clk(rx_b_clk),
    .nibble(rx_b_nibble)
  );

  // HYPERRAM I/O
  // The controller behind these cells is not built yet, so the core holds both devices idle.
  logic hr_rst;

  hyperram_phy u_hr_phy_a (
    .hr_clk    (hr_clk),
    .hr_clk90  (hr_clk90),
    .rst       (hr_rst),
    .ck_p      (hra_ck_p),
    .ck_n      (hra_ck_n),
    .cs_n      (hra_cs_n),
    .reset_n   (hra_reset_n),
    .rwds      (hra_rwds),
    .dq        (hra_dq),
    .dq_out    (16'h0000),
    .dq_oe     (1'b0),
    .rwds_out  (2'b00),
    .rwds_oe   (1'b0),
    .cs_n_in   (1'b1),
    .ck_en     (1'b0),
    .dq_in     (),
    .rwds_in   (),
    .delay_tap (5'd0),
    .delay_load(1'b0)
  );

  hyperram_phy u_hr_phy_b (
    .hr_clk    (hr_clk),
    .hr_clk90  (hr_clk90),
    .rst       (hr_rst),
    .ck_p      (hrb_ck_p),
    .ck_n      (hrb_ck_n),
    .cs_n      (hrb_cs_n),
    .reset_n   (hrb_reset_n),
    .rwds      (hrb_rwds),
    .dq        (hrb_dq),
    .dq_out    (16'h0000),
    .dq_oe     (1'b0),
    .rwds_out  (2'b00),
    .rwds_oe   (1'b0),
    .cs_n_in   (1'b1),
    .ck_en     (1'b0),
    .dq_in     (),
    .rwds_in   (),
    .delay_tap (5'd0),
    .delay_load(1'b0)
  );

  // BRIDGE DATA PINS
  logic [31:0] usb_data_in, usb_data_out;
  logic [3:0]  usb_be_in, usb_be_out;
  logic        usb_data_oe;

  assign usb_data    = usb_data_oe ? usb_data_out : 32'bz;
  assign usb_be      = usb_data_oe ? usb_be_out : 4'bz;
  assign usb_data_in = usb_data;
  assign usb_be_in   = usb_be;

  // CORE
  snn_core #(.STEREO(STEREO)) u_core (
    .hr_clk       (hr_clk),
    .eng_clk      (eng_clk),
    .pll_locked   (pll_locked),
    .rx_a_clk     (rx_a_clk),
    .rx_a_nibble  (rx_a_nibble),
    .rx_b_clk     (rx_b_clk),
    .rx_b_nibble  (rx_b_nibble),
    .sen_a_enable (sen_a_enable),
    .sen_b_enable (sen_b_enable),
    .hr_rst       (hr_rst),
    .usb_clk      (usb_clk),
    .usb_data_in  (usb_data_in),
    .usb_data_out (usb_data_out),
    .usb_data_oe  (usb_data_oe),
    .usb_be_in    (usb_be_in),
    .usb_be_out   (usb_be_out),
    .usb_txe_n    (usb_txe_n),
    .usb_rxf_n    (usb_rxf_n),
    .usb_wr_n     (usb_wr_n),
    .usb_rd_n     (usb_rd_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .usb_reset_n  (usb_reset_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .led          (led),
    .programn_n   (programn_n)
  );

endmodule
