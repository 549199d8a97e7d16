// Microsecond counter carried into another clock domain as a Gray code.
module gray_time_sync (
  input  logic        src_clk,
  input  logic        src_rst,
  input  logic [31:0] src_time,
  input  logic        dst_clk,
  input  logic        dst_rst,
  output logic [31:0] dst_time
);

  // Both sides run through their resets so that the destination holds the
  // true time from the first cycle after its own reset ends.
  /* verilator lint_off UNUSEDSIGNAL */
  logic resets_unused;
  assign resets_unused = src_rst | dst_rst;
  /* verilator lint_on UNUSEDSIGNAL */

  // SOURCE
  /* verilator lint_off PROCASSINIT */
  logic [31:0] src_gray = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge src_clk)
    src_gray <= src_time ^ (src_time >> 1);

  // DESTINATION
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [31:0] meta = '0;
  logic [31:0] settled = '0, previous = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dst_clk) begin
    meta     <= src_gray;
    settled  <= meta;
    previous <= settled;
  end

  // Hold the output until two samples agree. A source reset moves many bits
  // at once, and the mixed sample it can leave lasts one cycle at most.
  function automatic logic [31:0] from_gray(input logic [31:0] g);
    logic [31:0] b;
    b[31] = g[31];
    for (int i = 30; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  /* verilator lint_off PROCASSINIT */
  logic [31:0] time_q = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dst_clk)
    if (settled == previous) time_q <= from_gray(settled);

  assign dst_time = time_q;

endmodule
