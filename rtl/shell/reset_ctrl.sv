// Per-domain resets from PLL lock, host soft resets and link-monitor holds.
module reset_ctrl (
  input  logic       pll_locked,
  input  logic       usb_pll_locked,
  input  logic       usb_clk,
  input  logic [4:0] soft_reset_usb,   // 0 rx_a, 1 rx_b, 2 hr, 3 eng, 4 usb
  input  logic       hr_clk,
  input  logic       eng_clk,
  input  logic       rx_a_clk,
  input  logic       rx_b_clk,
  input  logic       rx_a_hold,
  input  logic       rx_b_hold,
  output logic       rx_a_rst,
  output logic       rx_b_rst,
  output logic       hr_rst,
  output logic       eng_rst,
  output logic       usb_rst
);

  localparam int DOMAINS = 5;
  localparam int HOLD_CYCLES = 16;

  logic [DOMAINS-1:0] domain_clk;
  logic [DOMAINS-1:0] domain_hold;
  logic [DOMAINS-1:0] domain_rst;

  assign domain_clk  = {usb_clk, eng_clk, hr_clk, rx_b_clk, rx_a_clk};
  assign domain_hold = {!usb_pll_locked, 2'b00, rx_b_hold, rx_a_hold};

  for (genvar d = 0; d < DOMAINS; d++) begin : gen_domain
    logic       async_rst;
    logic       soft_pulse;
    logic [4:0] count;
    logic       rst_q;

    // The reset starts set, as its asynchronous set leaves it
    initial rst_q = 1'b1;

    // ASYNCHRONOUS CAUSES
    // PLL loss and link holds assert at once, even with the domain clock
    // stopped, and release on the domain clock.
    reset_sync u_sync (
      .clk    (domain_clk[d]),
      .rst_in (!pll_locked || domain_hold[d]),
      .rst_out(async_rst)
    );

    // SOFT RESET
    toggle_sync u_soft (
      .src_clk  (usb_clk),
      .src_rst  (domain_rst[DOMAINS-1]),
      .src_pulse(soft_reset_usb[d]),
      .dst_clk  (domain_clk[d]),
      .dst_rst  (async_rst),
      .dst_pulse(soft_pulse)
    );

    // MINIMUM LENGTH
    always_ff @(posedge domain_clk[d] or posedge async_rst)
      if (async_rst)       count <= '0;
      else if (soft_pulse) count <= '0;
      else if (count != 5'(HOLD_CYCLES)) count <= count + 1'b1;

    always_ff @(posedge domain_clk[d] or posedge async_rst)
      if (async_rst) rst_q <= 1'b1;
      else           rst_q <= soft_pulse || count != 5'(HOLD_CYCLES);

    assign domain_rst[d] = rst_q;
  end

  assign rx_a_rst = domain_rst[0];
  assign rx_b_rst = domain_rst[1];
  assign hr_rst   = domain_rst[2];
  assign eng_rst  = domain_rst[3];
  assign usb_rst  = domain_rst[4];

endmodule
