// Link state of both sensors from word-clock activity, lock and word errors.
module link_monitor (
  input  logic        clk,
  input  logic        rst,             // sensor A's half
  input  logic        rst_b,           // sensor B's half
  input  logic [31:0] now_us,
  input  logic        us_tick,
  input  logic [1:0]  activity,
  input  logic [1:0]  locked,
  input  logic [1:0]  bad_word_pulse,
  input  logic [1:0]  good_word_pulse,
  output logic [1:0]  link_up,
  output logic [1:0]  link_down_pulse,
  output logic [1:0]  link_up_pulse,
  output logic [1:0]  rx_hold,
  output logic [31:0] downs_a,
  output logic [31:0] downs_b
);

  localparam int SILENT_US  = 10;
  localparam int STEADY_US  = 101;   // 100 us, the first interval may be partial
  localparam int FAIL_WORDS = 64;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] time_unused;
  assign time_unused = now_us;
  /* verilator lint_on UNUSEDSIGNAL */

  typedef enum logic [1:0] {HOLD, WAIT_LOCK, UP} link_state_t;

  logic [1:0][31:0] downs;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    link_state_t state;
    logic        activity_last, activity_edge, edge_this_us;
    logic [3:0]  silent_us;
    logic [6:0]  steady_us;
    logic [6:0]  fail_run;
    logic        locked_last;
    logic        silent, failed;
    logic        hold_entry;
    logic        half_rst;
    logic        up, down_pulse, up_pulse, hold;   // this half's outputs
    logic [31:0] down_count;

    assign half_rst = channel == 0 ? rst : rst_b;

    // CLOCK ACTIVITY
    // A microsecond without an activity edge ends a steady run. Ten of them
    // in a row mean the word clock has stopped.
    assign activity_edge = activity[channel] != activity_last;

    always_ff @(posedge clk or posedge half_rst)
      if (half_rst) begin
        activity_last <= 1'b0;
        edge_this_us  <= 1'b0;
        silent_us     <= '0;
        steady_us     <= '0;
      end else begin
        activity_last <= activity[channel];
        if (us_tick) begin
          edge_this_us <= activity_edge;
          if (edge_this_us || activity_edge) begin
            silent_us <= '0;
            if (steady_us != 7'(STEADY_US)) steady_us <= steady_us + 1'b1;
          end else begin
            steady_us <= '0;
            if (silent_us != 4'(SILENT_US)) silent_us <= silent_us + 1'b1;
          end
        end else if (activity_edge) begin
          edge_this_us <= 1'b1;
        end
        if (hold_entry) steady_us <= '0;
      end

    assign silent = silent_us == 4'(SILENT_US);

    // FAILED WORDS
    always_ff @(posedge clk or posedge half_rst)
      if (half_rst)                         fail_run <= '0;
      else if (state != UP)                 fail_run <= '0;
      else if (good_word_pulse[channel])    fail_run <= '0;
      else if (bad_word_pulse[channel] && fail_run != 7'(FAIL_WORDS)) fail_run <= fail_run + 1'b1;

    // Toggle crossings can merge two close pulses, so the run above may
    // count short. The receiver drops lock after exactly 64 failed words,
    // and loss of lock while up is taken as the same fault.
    assign failed = fail_run == 7'(FAIL_WORDS) || (locked_last && !locked[channel]);

    // STATE
    // Every entry to HOLD restarts the steady count, so the receiver stays
    // in reset for at least 100 us after any fault.
    assign hold_entry = (state == UP && (silent || failed)) || (state == WAIT_LOCK && silent);

    always_ff @(posedge clk or posedge half_rst)
      if (half_rst) begin
        state       <= HOLD;
        locked_last <= 1'b0;
        up          <= 1'b0;
        down_pulse  <= 1'b0;
        up_pulse    <= 1'b0;
        hold        <= 1'b1;
      end else begin
        locked_last <= locked[channel];
        down_pulse  <= 1'b0;
        up_pulse    <= 1'b0;
        case (state)
          HOLD:
            if (steady_us == 7'(STEADY_US)) begin
              hold        <= 1'b0;
              state       <= WAIT_LOCK;
            end
          WAIT_LOCK:
            if (silent) begin
              hold        <= 1'b1;
              state       <= HOLD;
            end else if (locked[channel]) begin
              up          <= 1'b1;
              up_pulse    <= 1'b1;
              state       <= UP;
            end
          default:
            if (silent || failed) begin
              up          <= 1'b0;
              down_pulse  <= 1'b1;
              hold        <= 1'b1;
              state       <= HOLD;
            end
        endcase
      end

    // The down count follows the registered down pulse a cycle later, so the fault decision
    // reaches only that flop and not the counter's enables, which sit with the register slave.
    always_ff @(posedge clk or posedge half_rst)
      if (half_rst)                                 down_count <= '0;
      else if (down_pulse && down_count != '1) down_count <= down_count + 1'b1;

    assign link_up[channel]         = up;
    assign link_down_pulse[channel] = down_pulse;
    assign link_up_pulse[channel]   = up_pulse;
    assign rx_hold[channel]         = hold;
    assign downs[channel]           = down_count;
  end

  assign downs_a = downs[0];
  assign downs_b = downs[1];

endmodule
