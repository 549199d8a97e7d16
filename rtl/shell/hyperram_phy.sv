// I/O cells of one HyperRAM: DDR outputs, delayed DDR capture and tristate buffers.
module hyperram_phy (
  input  logic        hr_clk,
  input  logic        hr_clk90,
  input  logic        rst,
  output logic        ck_p,
  output logic        ck_n,
  output logic        cs_n,
  output logic        reset_n,
  inout  wire         rwds,
  inout  wire  [7:0]  dq,
  input  logic [15:0] dq_out,       // [15:8] with the rising CK edge, [7:0] with the falling edge
  input  logic        dq_oe,
  input  logic [1:0]  rwds_out,     // [1] rising, [0] falling
  input  logic        rwds_oe,
  input  logic        cs_n_in,
  input  logic        ck_en,
  input  logic        reset_n_in,
  output logic [15:0] dq_in,        // [15:8] sampled on the hr_clk rising edge, [7:0] on the falling edge after it
  output logic [1:0]  rwds_in,      // [1] rising, [0] falling
  input  logic [6:0]  delay_tap,
  input  logic        delay_load
);

  // CLOCK OUTPUT
  // ck_en is registered once more on hr_clk, beside the CK pads, and the ODDR cells on
  // hr_clk90 take it a quarter period later. The ODDR's own input register is the only
  // hr_clk90 flop, so the small region that holds these two flops contains no rare
  // control set, which had left strict legalisation without a legal slice. The true
  // and complement copies keep a LUT off the quarter-period path.
  logic ck_en_p, ck_en_n;
  logic rst_90;

  always_ff @(posedge hr_clk or posedge rst)
    if (rst) begin
      ck_en_p <= 1'b0;
      ck_en_n <= 1'b1;
    end else begin
      ck_en_p <= ck_en;
      ck_en_n <= !ck_en;
    end

  // The clock cells take their reset from hr_clk90 itself, because the quarter period from
  // hr_clk is too short for the reset net to reach the I/O cells.
  reset_sync u_rst_90 (.clk(hr_clk90), .rst_in(rst), .rst_out(rst_90));

  ODDRX1F #(.GSR("DISABLED")) u_ck_p (.SCLK(hr_clk90), .RST(rst_90), .D0(ck_en_p), .D1(1'b0), .Q(ck_p));
  ODDRX1F #(.GSR("DISABLED")) u_ck_n (.SCLK(hr_clk90), .RST(rst_90), .D0(ck_en_n), .D1(1'b1), .Q(ck_n));

  // CONTROL OUTPUTS
  logic cs_q;

  always_ff @(posedge hr_clk or posedge rst)
    if (rst) begin
      cs_q    <= 1'b1;
      reset_n <= 1'b0;
    end else begin
      cs_q    <= cs_n_in;
      reset_n <= reset_n_in;
    end

  assign cs_n = cs_q;

  // INPUT DELAY CONTROL
  // delay_load returns every DELAYF to tap 0. Otherwise the cells walk one
  // tap per two cycles towards delay_tap. DIRECTION is set a cycle before
  // each MOVE rising edge and held until after it.
  logic       delay_loadn, delay_move, delay_down, step_phase, step_wanted;
  logic [6:0] tap_now;

  always_ff @(posedge hr_clk or posedge rst)
    if (rst) begin
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
      delay_down  <= 1'b0;
      step_phase  <= 1'b0;
      step_wanted <= 1'b0;
      tap_now     <= '0;
    end else begin
      delay_loadn <= !delay_load;
      delay_move  <= 1'b0;
      step_phase  <= !step_phase;
      if (delay_load) begin
        tap_now     <= '0;
        step_wanted <= 1'b0;
      end else if (!step_phase) begin
        delay_down  <= delay_tap < tap_now;
        step_wanted <= delay_tap != tap_now;
      end else if (step_wanted) begin
        delay_move  <= 1'b1;
        step_wanted <= 1'b0;
        tap_now     <= delay_down ? tap_now - 1'b1 : tap_now + 1'b1;
      end
    end

  // DATA AND STROBE PADS
  logic [8:0]  pad_out, pad_in, pad_delayed;
  logic [8:0]  tristate;
  logic [8:0]  rise_bits, fall_bits;
  logic [17:0] out_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  delay_limit;
  /* verilator lint_on UNUSEDSIGNAL */

  assign out_bits = {rwds_out[0], dq_out[7:0], rwds_out[1], dq_out[15:8]};

  always_ff @(posedge hr_clk or posedge rst)
    if (rst) tristate <= '1;
    else     tristate <= {!rwds_oe, {8{!dq_oe}}};

  for (genvar pin = 0; pin < 9; pin++) begin : gen_pin
    ODDRX1F #(.GSR("DISABLED")) u_oddr (
      .SCLK(hr_clk),
      .RST (rst),
      .D0  (out_bits[pin]),
      .D1  (out_bits[pin + 9]),
      .Q   (pad_out[pin])
    );

    if (pin < 8) begin : gen_dq
      BB u_pad (.I(pad_out[pin]), .T(tristate[pin]), .O(pad_in[pin]), .B(dq[pin]));
    end else begin : gen_rwds
      BB u_pad (.I(pad_out[pin]), .T(tristate[pin]), .O(pad_in[pin]), .B(rwds));
    end

    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(0)
    ) u_delay (
      .A        (pad_in[pin]),
      .LOADN    (delay_loadn),
      .MOVE     (delay_move),
      .DIRECTION(delay_down),
      .Z        (pad_delayed[pin]),
      .CFLAG    (delay_limit[pin])
    );

    IDDRX1F #(.GSR("DISABLED")) u_iddr (
      .D   (pad_delayed[pin]),
      .SCLK(hr_clk),
      .RST (rst),
      .Q0  (rise_bits[pin]),
      .Q1  (fall_bits[pin])
    );
  end

  assign dq_in   = {rise_bits[7:0], fall_bits[7:0]};
  assign rwds_in = {rise_bits[8], fall_bits[8]};

endmodule
