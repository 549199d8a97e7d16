// State bank of one lane with its read-modify-write pipeline.
module lane import snn_pkg::*; #(
  parameter int MAP  = 0,
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          init_busy,   // bank clear after reset
  input  logic [ADDR_BITS-1:0]          init_addr,

  input  logic                          op_active,   // lane operation, window not clipped here
  input  logic                          op_event,
  input  logic                          op_clear,    // write (0, stamp) unconditionally
  input  logic                          op_step,     // event issued, clipped or not
  input  logic [ADDR_BITS-1:0]          op_addr,
  input  logic [6:1]                    op_match,    // same address as d cycles ahead
  input  logic signed [WEIGHT_BITS-1:0] op_weight,
  input  logic [STAMP_BITS-1:0]         op_stamp,
  input  logic signed [POT_BITS-1:0]    threshold,

  output logic                          fire
);

  // LOCAL RESET
  logic lane_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) lane_rst <= 1'b1;
    else     lane_rst <= 1'b0;

  localparam int PRODUCT_BITS = POT_BITS + 3 + RAND_BITS;  // |8 * pot * fraction| < 2^29
  localparam int DECAY_BITS   = POT_BITS + RAND_BITS;      // |pot * fraction| < 2^26

  localparam int          SEED_INDEX   = 25 * MAP + LANE + 1;
  localparam logic [63:0] SEED_PRODUCT = 64'h9E37_79B9 * 64'(SEED_INDEX);
  localparam logic [31:0] SEED         = SEED_PRODUCT[31:0];

  // STATE BANK
  (* no_rw_check *)
  logic [ENTRY_BITS-1:0] bank [0:1023];
  logic [ENTRY_BITS-1:0] bank_q;
  logic                  write_enable;
  logic [ADDR_BITS-1:0]  write_addr;
  logic [ENTRY_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (write_enable) bank[write_addr] <= write_data;
    bank_q <= bank[op_addr];
  end

  // Results of the last two operations, the forwarding sources. Stage 6 is
  // the one being written to the bank.
  logic [ENTRY_BITS-1:0] result, result_d1;
  logic                  result_we, result_we_d1;
  logic [STAMP_BITS-1:0] s5_stamp;                  // stamp of the next result

  // STAGE 0: OPERATION IN
  logic [6:1][ADDR_BITS-1:0] stage_addr;

  logic                          s1_active, s1_event, s1_clear, s1_step;
  logic signed [WEIGHT_BITS-1:0] s1_weight;
  logic [STAMP_BITS-1:0]         s1_stamp;
  logic [6:1]                    s1_match;

  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst) begin
      s1_active <= 1'b0;
      s1_step   <= 1'b0;
    end else begin
      s1_active <= op_active;
      s1_step   <= op_step;
    end

  always_ff @(posedge clk) begin
    s1_event      <= op_event;
    s1_clear      <= op_clear;
    s1_weight     <= op_weight;
    s1_stamp      <= op_stamp;
    s1_match      <= op_match;
    stage_addr[1] <= op_addr;
    for (int d = 2; d <= 5; d++) stage_addr[d] <= stage_addr[d-1];
    stage_addr[6] <= init_busy ? init_addr : stage_addr[5];
  end

  // STAGE 1: BANK READ, FORWARD FROM 5 AND 6 AHEAD
  logic [ENTRY_BITS-1:0] s1_entry;

  assign s1_entry = (s1_match[5] && result_we)    ? result :
                    (s1_match[6] && result_we_d1) ? result_d1 : bank_q;

  logic                          s2_active, s2_event, s2_clear, s2_step;
  logic signed [WEIGHT_BITS-1:0] s2_weight;
  logic [STAMP_BITS-1:0]         s2_stamp;
  logic [4:1]                    s2_match;
  logic [ENTRY_BITS-1:0]         s2_entry;
  logic [STAMP_BITS-1:0]         s2_elapsed_ahead;   // since the operation 4 ahead

  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst) begin
      s2_active <= 1'b0;
      s2_step   <= 1'b0;
    end else begin
      s2_active <= s1_active;
      s2_step   <= s1_step;
    end

  always_ff @(posedge clk) begin
    s2_event  <= s1_event;
    s2_clear  <= s1_clear;
    s2_weight <= s1_weight;
    s2_stamp  <= s1_stamp;
    s2_match  <= s1_match[4:1];
    s2_entry  <= s1_entry;
    s2_elapsed_ahead <= s1_stamp - s5_stamp;
  end

  // STAGE 2: FORWARD FROM 4 AHEAD, ELAPSED TICKS
  // The ticks elapsed since the operation 4 ahead are found a stage early,
  // which keeps the forward select off the subtractor's carry chain.
  // The shift s = dt >> 3 is split as 4 * s[3:2] + s[1:0]. The potential is
  // scaled by 2^(3 - s[1:0]) ahead of the multiplier, so the product only
  // needs a shift by 3, 7 or 11 afterwards. An entry at rest gets a zero
  // fraction, so the decayed value is exactly 0.
  logic                         s2_forward;
  logic signed [POT_BITS-1:0]   s2_pot;
  logic [STAMP_BITS-1:0]        s2_elapsed;
  logic                         s2_rest;
  logic signed [POT_BITS+2:0]   s2_scaled;

  assign s2_forward = s2_match[4] && result_we;
  assign s2_pot     = s2_forward ? result[ENTRY_BITS-1:STAMP_BITS] : s2_entry[ENTRY_BITS-1:STAMP_BITS];
  assign s2_elapsed = s2_forward ? s2_elapsed_ahead : s2_stamp - s2_entry[STAMP_BITS-1:0];
  assign s2_rest    = s2_elapsed >= STAMP_BITS'(REST_DT);

  assign s2_scaled  = $signed({s2_pot, 3'b000}) >>> s2_elapsed[4:3];

  logic                          s3_active, s3_event, s3_clear, s3_step, s3_rest;
  logic signed [WEIGHT_BITS-1:0] s3_weight;
  logic [STAMP_BITS-1:0]         s3_stamp;
  logic [3:1]                    s3_match;
  logic signed [POT_BITS+2:0]    s3_scaled;
  logic [16:0]                   s3_fraction;
  logic [1:0]                    s3_shift;

  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst) begin
      s3_active <= 1'b0;
      s3_step   <= 1'b0;
    end else begin
      s3_active <= s2_active;
      s3_step   <= s2_step;
    end

  always_ff @(posedge clk) begin
    s3_event    <= s2_event;
    s3_clear    <= s2_clear;
    s3_weight   <= s2_weight;
    s3_stamp    <= s2_stamp;
    s3_match    <= s2_match[3:1];
    s3_rest     <= s2_rest;
    s3_scaled   <= s2_scaled;
    s3_fraction <= s2_rest ? 17'd0 : decay_fraction(s2_elapsed[2:0]);
    s3_shift    <= s2_elapsed[6:5];
  end

  // STAGE 3: DECAY MULTIPLY, RANDOM BITS
  logic signed [PRODUCT_BITS-1:0] s3_product;

  assign s3_product = s3_scaled * $signed({1'b0, s3_fraction});

  logic [15:0] state0, state1;
  logic [15:0] random_sum, random_out, random_mix;

  assign random_sum = state0 + state1;
  assign random_out = {random_sum[6:0], random_sum[15:7]} + state0;
  assign random_mix = state1 ^ state0;

  logic                           s4_active, s4_event, s4_clear, s4_rest;
  logic signed [WEIGHT_BITS-1:0]  s4_weight;
  logic [STAMP_BITS-1:0]          s4_stamp;
  logic [3:1]                     s4_match;
  logic signed [PRODUCT_BITS-1:0] s4_product;
  logic [1:0]                     s4_shift;
  logic [RAND_BITS-1:0]           s4_random;

  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst) begin
      state0 <= SEED[15:0];
      state1 <= SEED[31:16];
    end else if (s3_step) begin
      state0 <= {state0[2:0], state0[15:3]} ^ random_mix ^ (random_mix << 5);
      state1 <= {random_mix[5:0], random_mix[15:6]};
    end

  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst) s4_active <= 1'b0;
    else          s4_active <= s3_active;

  always_ff @(posedge clk) begin
    s4_event   <= s3_event;
    s4_clear   <= s3_clear;
    s4_weight  <= s3_weight;
    s4_stamp   <= s3_stamp;
    s4_match   <= s3_match;
    s4_rest    <= s3_rest;
    s4_product <= s3_product;
    s4_shift   <= s3_shift;
    s4_random  <= random_out;
  end

  // STAGE 4: SHIFT, STOCHASTIC ROUNDING, FORWARD FROM 2 AND 3 AHEAD
  // A write 1 to 3 cycles ahead carries this operation's own stamp, so its
  // potential replaces the decayed value and the entry is not at rest.
  logic signed [DECAY_BITS-1:0] s4_shifted;
  logic [POT_BITS-1:0]          s4_decayed;
  logic                         s4_forward;

  assign s4_shifted = (s4_shift == 2'd0) ? DECAY_BITS'(s4_product >>> 3) :
                      (s4_shift == 2'd1) ? DECAY_BITS'(s4_product >>> 7) : DECAY_BITS'(s4_product >>> 11);
  assign s4_decayed = POT_BITS'((s4_shifted + $signed({{(DECAY_BITS-RAND_BITS){1'b0}}, s4_random})) >>> RAND_BITS);
  assign s4_forward = (s4_match[2] && result_we) || (s4_match[3] && result_we_d1);

  logic                          s5_active, s5_event, s5_clear, s5_rest, s5_forward, s5_match;
  logic signed [WEIGHT_BITS-1:0] s5_weight;
  logic signed [POT_BITS-1:0]    s5_base;
  logic signed [POT_BITS:0]      s5_margin;      // weight - threshold
  logic                          s5_always;      // threshold at the minimum

  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst) s5_active <= 1'b0;
    else          s5_active <= s4_active;

  always_ff @(posedge clk) begin
    s5_event   <= s4_event;
    s5_clear   <= s4_clear;
    s5_weight  <= s4_weight;
    s5_stamp   <= s4_stamp;
    s5_match   <= s4_match[1];
    s5_rest    <= s4_rest;
    s5_forward <= s4_forward;
    s5_margin  <= (POT_BITS+1)'(s4_weight) - (POT_BITS+1)'(threshold);
    s5_always  <= threshold == POT_BITS'(POT_MIN);
    if (s4_match[2] && result_we)         s5_base <= result[ENTRY_BITS-1:STAMP_BITS];
    else if (s4_match[3] && result_we_d1) s5_base <= result_d1[ENTRY_BITS-1:STAMP_BITS];
    else                                  s5_base <= s4_decayed;
  end

  // STAGE 5: FORWARD FROM 1 AHEAD, WEIGHT, THRESHOLD
  // The saturated sum reaches the threshold exactly when the unsaturated one
  // does, except at the minimum threshold, which every sum reaches. The
  // threshold test therefore runs on its own carry chain beside the sum.
  logic                          hit1;
  logic signed [POT_BITS-1:0]    s5_potential;
  logic                          s5_at_rest;
  logic signed [POT_BITS:0]      s5_sum;
  logic signed [POT_BITS+1:0]    s5_excess;
  logic signed [POT_BITS-1:0]    s5_saturated;
  logic                          s5_fire;

  assign hit1         = s5_match && result_we;
  assign s5_potential = hit1 ? result[ENTRY_BITS-1:STAMP_BITS] : s5_base;
  assign s5_at_rest   = s5_rest && !hit1 && !s5_forward;

  assign s5_sum       = (POT_BITS+1)'(s5_potential) + (POT_BITS+1)'(s5_weight);
  assign s5_excess    = (POT_BITS+2)'(s5_potential) + (POT_BITS+2)'(s5_margin);
  assign s5_saturated = (s5_sum[POT_BITS] != s5_sum[POT_BITS-1]) ? {s5_sum[POT_BITS], {(POT_BITS-1){!s5_sum[POT_BITS]}}}
                                                                 : s5_sum[POT_BITS-1:0];
  assign s5_fire      = s5_event && (s5_always || !s5_excess[POT_BITS+1]);

  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst) begin
      result_we    <= 1'b0;
      result_we_d1 <= 1'b0;
      fire         <= 1'b0;
    end else begin
      result_we    <= init_busy || (s5_active && (s5_event || s5_clear || s5_at_rest));
      result_we_d1 <= result_we;
      fire         <= s5_active && s5_fire;
    end

  always_ff @(posedge clk) begin
    if (init_busy)                 result <= '0;
    else if (s5_event && !s5_fire) result <= {s5_saturated, s5_stamp};
    else                           result <= {POT_BITS'(0), s5_stamp};
    result_d1 <= result;
  end

  // STAGE 6: WRITE BACK
  // While the banks clear, the write-back registers hold the clear address
  // and a zero entry, one cycle behind the counter.
  assign write_enable = result_we;
  assign write_addr   = stage_addr[6];
  assign write_data   = result;

endmodule
