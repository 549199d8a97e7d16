// Pin level of the feature module: clock, sensor and HyperRAM I/O cells around the core.
module snn_top #(
  parameter bit          STEREO        = 0,
  parameter logic [31:0] TIME_START_US = 32'd0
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

  logic usb_pll_clk, usb_pll_locked;

  usb_clock_gen u_usb_clock (
    .usb_clk_pin(usb_clk),
    .usb_clk    (usb_pll_clk),
    .locked     (usb_pll_locked)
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
  logic [1:0]       hr_io_rst;
  logic [1:0][15:0] hr_dq_out, hr_dq_in;
  logic [1:0][1:0]  hr_rwds_out, hr_rwds_in;
  logic [1:0][6:0]  hr_delay_tap;
  logic [1:0]       hr_dq_oe, hr_rwds_oe, hr_cs_n, hr_ck_en, hr_reset_n, hr_delay_load;

  hyperram_phy u_hr_phy_a (
    .hr_clk    (hr_clk),
    .hr_clk90  (hr_clk90),
    .rst       (hr_io_rst[0]),
    .ck_p      (hra_ck_p),
    .ck_n      (hra_ck_n),
    .cs_n      (hra_cs_n),
    .reset_n   (hra_reset_n),
    .rwds      (hra_rwds),
    .dq        (hra_dq),
    .dq_out    (hr_dq_out[0]),
    .dq_oe     (hr_dq_oe[0]),
    .rwds_out  (hr_rwds_out[0]),
    .rwds_oe   (hr_rwds_oe[0]),
    .cs_n_in   (hr_cs_n[0]),
    .reset_n_in(hr_reset_n[0]),
    .ck_en     (hr_ck_en[0]),
    .dq_in     (hr_dq_in[0]),
    .rwds_in   (hr_rwds_in[0]),
    .delay_tap (hr_delay_tap[0]),
    .delay_load(hr_delay_load[0])
  );

  hyperram_phy u_hr_phy_b (
    .hr_clk    (hr_clk),
    .hr_clk90  (hr_clk90),
    .rst       (hr_io_rst[1]),
    .ck_p      (hrb_ck_p),
    .ck_n      (hrb_ck_n),
    .cs_n      (hrb_cs_n),
    .reset_n   (hrb_reset_n),
    .rwds      (hrb_rwds),
    .dq        (hrb_dq),
    .dq_out    (hr_dq_out[1]),
    .dq_oe     (hr_dq_oe[1]),
    .rwds_out  (hr_rwds_out[1]),
    .rwds_oe   (hr_rwds_oe[1]),
    .cs_n_in   (hr_cs_n[1]),
    .reset_n_in(hr_reset_n[1]),
    .ck_en     (hr_ck_en[1]),
    .dq_in     (hr_dq_in[1]),
    .rwds_in   (hr_rwds_in[1]),
    .delay_tap (hr_delay_tap[1]),
    .delay_load(hr_delay_load[1])
  );

  // BRIDGE DATA PINS
  // Each pad's T comes straight from its own tristate register in the bridge.
  logic [31:0] usb_data_in, usb_data_out, usb_data_hiz;
  logic [3:0]  usb_be_in, usb_be_out, usb_be_hiz;

  for (genvar i = 0; i < 32; i++) begin : g_usb_data
    BB u_pad (.I(usb_data_out[i]), .T(usb_data_hiz[i]), .O(usb_data_in[i]), .B(usb_data[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_usb_be
    BB u_pad (.I(usb_be_out[i]), .T(usb_be_hiz[i]), .O(usb_be_in[i]), .B(usb_be[i]));
  end

  // CORE
  snn_core #(.STEREO(STEREO), .TIME_START_US(TIME_START_US)) u_core (
    .hr_clk       (hr_clk),
    .eng_clk      (eng_clk),
    .pll_locked   (pll_locked),
    .rx_a_clk     (rx_a_clk),
    .rx_a_nibble  (rx_a_nibble),
    .rx_b_clk     (rx_b_clk),
    .rx_b_nibble  (rx_b_nibble),
    .sen_a_enable (sen_a_enable),
    .sen_b_enable (sen_b_enable),
    .hr_io_rst    (hr_io_rst),
    .hr_dq_out    (hr_dq_out),
    .hr_dq_oe     (hr_dq_oe),
    .hr_rwds_out  (hr_rwds_out),
    .hr_rwds_oe   (hr_rwds_oe),
    .hr_cs_n      (hr_cs_n),
    .hr_ck_en     (hr_ck_en),
    .hr_reset_n   (hr_reset_n),
    .hr_dq_in     (hr_dq_in),
    .hr_rwds_in   (hr_rwds_in),
    .hr_delay_tap (hr_delay_tap),
    .hr_delay_load(hr_delay_load),
    .usb_clk      (usb_pll_clk),
    .usb_pll_locked(usb_pll_locked),
    .usb_data_in  (usb_data_in),
    .usb_data_out (usb_data_out),
    .usb_data_hiz (usb_data_hiz),
    .usb_be_in    (usb_be_in),
    .usb_be_out   (usb_be_out),
    .usb_be_hiz   (usb_be_hiz),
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
