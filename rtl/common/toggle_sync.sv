// Single-cycle pulse carried across clock domains by a toggle.
module toggle_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // SOURCE
  // The toggle keeps its value through either reset, so a reset never shows
  // up on the far side as a pulse.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // The reset gates the toggle through a flop that it clears, so the reset net, which spans the
  // device, is not timed into the toggle's enable.
  logic src_live;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) src_live <= 1'b0;
    else         src_live <= 1'b1;

  always_ff @(posedge src_clk)
    if (src_live && src_pulse) toggle <= ~toggle;

  // DESTINATION
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] chain = '0;
  logic last = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dst_clk) begin
    chain <= {chain[0], toggle};
    last  <= chain[1];
  end

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_pulse <= 1'b0;
    else         dst_pulse <= chain[1] ^ last;

endmodule
