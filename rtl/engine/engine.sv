// Lane engine of one feature map: kernel store, 25 lanes and fire entries.
module engine import snn_pkg::*; #(
  parameter int MAP = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        op_valid,
  input  op_t         op,

  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_data,    // taps and threshold use the low bits
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        fe_valid,
  output entry_t      fe_entry,
  output logic [24:0] fe_mask,

  output logic        clear_busy
);

  // Entry stages from the input register to the lane fire registers
  localparam int LATENCY = 10;

  // LOCAL RESET
  // The reset is registered here and again inside every lane, each flop set straight from the
  // input, so the core reset drives a few flops per engine and the whole engine leaves reset on
  // one edge.
  logic engine_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) engine_rst <= 1'b1;
    else     engine_rst <= 1'b0;

  // BANK CLEAR AFTER RESET
  logic [ADDR_BITS-1:0] init_addr;

  always_ff @(posedge clk or posedge engine_rst)
    if (engine_rst) begin
      clear_busy <= 1'b1;
      init_addr  <= '0;
    end else if (clear_busy) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == ADDR_BITS'(ADDRESSES - 1)) clear_busy <= 1'b0;
    end

  // INPUT REGISTER
  logic op_accepted;
  op_t  op_in;

  always_ff @(posedge clk or posedge engine_rst)
    if (engine_rst) begin
      op_accepted <= 1'b0;
      op_in       <= '0;
    end else begin
      op_accepted <= op_valid && !clear_busy;
      op_in       <= op;
    end

  // KERNEL STORE
  logic                                lane_valid, lane_event, lane_clear;
  logic [STAMP_BITS-1:0]               lane_stamp;
  logic [LANES-1:0]                    lane_clipped;
  logic [LANES-1:0][ADDR_BITS-1:0]     lane_addr;
  logic [LANES-1:0][WEIGHT_BITS-1:0]   lane_weight;
  logic [LANES-1:0][6:1]               lane_match;
  logic signed [POT_BITS-1:0]          threshold;

  kernel_store u_kernel_store (
    .clk          (clk),
    .rst          (engine_rst),
    .op_valid     (op_accepted),
    .op_kind      (op_in.kind),
    .op_x         (op_in.x),
    .op_y         (op_in.y),
    .op_pol       (op_in.pol),
    .op_stamp     (op_in.stamp[MAP]),
    .op_clear     (op_in.clear[MAP]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data[POT_BITS-1:0]),
    .lane_valid   (lane_valid),
    .lane_event   (lane_event),
    .lane_clear   (lane_clear),
    .lane_stamp   (lane_stamp),
    .lane_clipped (lane_clipped),
    .lane_addr    (lane_addr),
    .lane_weight  (lane_weight),
    .lane_match   (lane_match),
    .threshold    (threshold)
  );

  // LANES
  logic [LANES-1:0] lane_fire;

  for (genvar b = 0; b < LANES; b++) begin : g_lane
    lane #(.MAP(MAP), .LANE(b)) u_lane (
      .clk       (clk),
      .rst       (rst),
      .init_busy (clear_busy),
      .init_addr (init_addr),
      .op_active (lane_valid && !lane_clipped[b]),
      .op_event  (lane_event),
      .op_clear  (lane_clear),
      .op_step   (lane_valid && lane_event),
      .op_addr   (lane_addr[b]),
      .op_match  (lane_match[b]),
      .op_weight (lane_weight[b]),
      .op_stamp  (lane_stamp),
      .threshold (threshold),
      .fire      (lane_fire[b])
    );
  end

  assign fe_mask = lane_fire;

  // FIRE ENTRY
  // Entry fields travel beside the lanes so that they leave with the mask.
  logic   [LATENCY:1] entry_valid;
  entry_t [LATENCY:1] entry;

  always_ff @(posedge clk or posedge engine_rst)
    if (engine_rst) begin
      entry_valid <= '0;
      entry       <= '0;
    end else begin
      entry_valid[1] <= op_accepted && (op_in.kind == OP_EVENT || op_in.kind == OP_MARKER ||
                                        op_in.kind == OP_SWAP  || op_in.kind == OP_MARK);
      entry[1]       <= {op_in.kind, op_in.x, op_in.y, op_in.time_us, op_in.aux};
      for (int s = 2; s <= LATENCY; s++) begin
        entry_valid[s] <= entry_valid[s-1];
        entry[s]       <= entry[s-1];
      end
    end

  assign fe_valid = entry_valid[LATENCY];
  assign fe_entry = entry[LATENCY];

endmodule
