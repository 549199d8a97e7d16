// Link state carried from hr_clk into the usb priority path.
module status_path (
  input  logic        hr_clk,
  input  logic        hr_rst,
  input  logic [1:0]  link_up,
  input  logic        usb_clk,
  input  logic        usb_rst,
  output logic        status_valid,
  output logic [25:0] status,
  input  logic        status_ready,
  output logic [3:0]  sticky,          // {down_b_seen, down_a_seen, up_b, up_a}
  input  logic [3:0]  status_clear     // clears down_b_seen and down_a_seen from bits 3 and 2
);

  // The up bits follow the link state and have nothing to clear.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] clear_unused;
  assign clear_unused = status_clear[1:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // HANDSHAKE TOGGLES
  // Both toggles keep their value through resets, so a reset on either
  // side can neither fake nor cancel a transfer.
  /* verilator lint_off PROCASSINIT */
  logic request = 1'b0;
  logic answer  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // HR SIDE
  // A change is latched into the hold registers and announced by the
  // request toggle. Downs seen while a transfer is in flight are collected,
  // so a short outage still reaches the host.
  logic       hr_running;
  logic       answer_seen;
  logic       send;
  logic [1:0] sent_up, held_up;
  logic [1:0] downs_collected, held_downs;

  sync_bit u_answer (.clk(hr_clk), .rst(1'b0), .d(answer), .q(answer_seen));

  assign send = hr_running && answer_seen == request && (link_up != sent_up || downs_collected != '0);

  always_ff @(posedge hr_clk or posedge hr_rst)
    if (hr_rst) begin
      hr_running      <= 1'b0;
      sent_up         <= '0;
      held_up         <= '0;
      held_downs      <= '0;
      downs_collected <= '0;
    end else begin
      hr_running <= 1'b1;
      if (send) begin
        held_up         <= link_up;
        held_downs      <= downs_collected | (sent_up & ~link_up);
        sent_up         <= link_up;
        downs_collected <= '0;
      end else begin
        downs_collected <= downs_collected | (sent_up & ~link_up);
      end
    end

  always_ff @(posedge hr_clk)
    if (send) request <= ~request;

  // USB SIDE
  logic       usb_running;
  logic       request_seen;
  logic       take;
  logic [1:0] state_up, state_downs, down_seen;
  logic [7:0] sequence_number;

  sync_bit u_request (.clk(usb_clk), .rst(1'b0), .d(request), .q(request_seen));

  assign take = usb_running && request_seen != answer;

  always_ff @(posedge usb_clk)
    if (take) answer <= request_seen;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      usb_running     <= 1'b0;
      status_valid    <= 1'b0;
      state_up        <= '0;
      state_downs     <= '0;
      down_seen       <= '0;
      sequence_number <= '0;
    end else begin
      usb_running <= 1'b1;
      if (status_valid && status_ready) begin
        status_valid <= 1'b0;
        state_downs  <= '0;
      end
      if (take) begin
        status_valid    <= 1'b1;
        state_up        <= held_up;
        state_downs     <= held_downs | (status_valid && status_ready ? 2'b00 : state_downs);
        sequence_number <= sequence_number + 1'b1;
      end
      down_seen <= (down_seen & ~status_clear[3:2]) | (take ? held_downs : 2'b00);
    end

  assign status = {14'd0, sequence_number, state_downs, state_up};
  assign sticky = {down_seen, state_up};

endmodule
