// Testbench for cdc_fifo with full-rate write bursts against a stalled or free reader.
`timescale 1ps/1fs
module shell_cdc_burst_tb #(
  parameter int  WIDTH       = 16,
  parameter int  DEPTH_LOG2  = 10,
  parameter bit  WRITE_STAGE = 1'b1,
  parameter real WR_HALF_PS  = 5000.0,
  parameter real RD_HALF_PS  = 6666.667,
  parameter real DRIFT_PPM   = 0.0,      // read clock swing, a triangle over DRIFT_CYCLES
  parameter int  DRIFT_CYCLES = 20000,
  parameter int  ROUNDS      = 6
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, wr_ready, wr_open;
  logic [WIDTH-1:0] wr_data = '0;
  logic rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] rd_data;
  logic [DEPTH_LOG2:0] wr_level;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .WRITE_STAGE(WRITE_STAGE)) dut (.*);

  // CLOCKS
  int  rd_cycles = 0;
  real rd_half = RD_HALF_PS;

  always #(WR_HALF_PS) wr_clk = ~wr_clk;

  initial begin
    #1733.0;
    forever begin
      real phase;
      phase   = real'(rd_cycles % DRIFT_CYCLES) / real'(DRIFT_CYCLES);
      phase   = phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
      rd_half = RD_HALF_PS * (1.0 + DRIFT_PPM * 1.0e-6 * phase);
      #(rd_half) rd_clk = 1;
      #(rd_half) rd_clk = 0;
      rd_cycles++;
    end
  end

  // RESULTS
  int errors = 0;

  task automatic check(input string name, input bit good, input string detail);
    if (good) begin
      $display("ok %s: %s", name, detail);
    end else begin
      errors++;
      $display("not ok %s: %s", name, detail);
    end
  endtask

  // WRITER
  // burst_left words go in back to back, a new one offered in every cycle that takes one.
  int written = 0;
  int burst_left = 0;
  int held_cycles = 0;            // cycles with a word offered and refused
  int burst_mark = 0;
  int taken_at_refusal = -1;      // words taken since burst_mark when the first refusal came

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      written++;
      burst_left--;
    end
    if (wr_valid && !wr_ready) begin
      held_cycles++;
      if (taken_at_refusal < 0) taken_at_refusal = written - burst_mark;
    end
    wr_valid <= !wr_rst && burst_left > 0;
    wr_data  <= WIDTH'(written);
  end

  // READER
  int read_count = 0;
  int order_errors = 0;
  int read_mode = 0;              // 0 stalled, 1 free, 2 random stalls
  int level_peak = 0;

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_data !== WIDTH'(read_count)) begin
        order_errors++;
        if (order_errors <= 10)
          $display("ERROR %0t: word %h read where %h was next", $time, rd_data, WIDTH'(read_count));
      end
      read_count++;
    end
    case (read_mode)
      0:       rd_ready <= 1'b0;
      1:       rd_ready <= 1'b1;
      default: rd_ready <= $urandom_range(99) < 60;
    endcase
  end

  always @(posedge wr_clk) if (int'(wr_level) > level_peak) level_peak = int'(wr_level);

  // SEQUENCE
  task automatic burst(input int words);
    @(negedge wr_clk) burst_left = words;
    wait (burst_left == 0);
  endtask

  task automatic drain(input int limit_cycles);
    int waited = 0;
    read_mode = 1;
    while ((read_count != written || rd_valid) && waited < limit_cycles) begin
      @(posedge rd_clk);
      waited++;
    end
  endtask

  initial begin
    int held_before, waited;

    repeat (10) @(negedge wr_clk);
    wr_rst <= 0;
    repeat (4) @(negedge rd_clk);
    rd_rst <= 0;
    waited = 0;
    while (!wr_ready && waited < 100) begin
      @(posedge wr_clk);
      waited++;
    end
    check("write port opens after reset", wr_ready, $sformatf("after %0d write cycles", waited));

    for (int round = 0; round < ROUNDS; round++) begin
      // Reads stalled from empty. The first word moves on to the output register, so exactly
      // DEPTH + 1 words go in before the port closes.
      read_mode        = 0;
      burst_mark       = written;
      taken_at_refusal = -1;
      fork
        burst(DEPTH + 64);
        begin
          repeat (DEPTH + 200) @(posedge wr_clk);
        end
      join_any
      disable fork;
      check($sformatf("round %0d: stalled reader, full-rate burst fills every place", round),
            written - burst_mark == DEPTH + 1 && taken_at_refusal == DEPTH + 1 && !wr_ready &&
            int'(wr_level) == DEPTH,
            $sformatf("%0d words taken, first refusal after %0d, wr_ready %b, wr_level %0d", written - burst_mark,
                      taken_at_refusal, wr_ready, wr_level));

      // reads released in mid-burst, the rest of the burst follows at the read rate
      read_mode = 1;
      wait (burst_left == 0);

      // reads free: bursts of a few depths with short gaps
      for (int piece = 0; piece < 4; piece++) begin
        burst($urandom_range(DEPTH / 2, 3 * DEPTH));
        repeat ($urandom_range(0, 40)) @(posedge wr_clk);
      end

      // random stalls against back-to-back single words and bursts
      read_mode = 2;
      for (int piece = 0; piece < 40; piece++) begin
        burst($urandom_range(1, 3) == 1 ? 1 : $urandom_range(2, DEPTH / 4));
        repeat ($urandom_range(0, 3)) @(posedge wr_clk);
      end

      drain(8 * DEPTH + 1000);
      check($sformatf("round %0d: every word read once, in order", round),
            read_count == written && order_errors == 0 && !rd_valid,
            $sformatf("%0d written, %0d read, %0d out of order", written, read_count, order_errors));
    end

    // a free reader at least as fast as the writer never holds a burst up
    if (RD_HALF_PS <= WR_HALF_PS) begin
      read_mode = 1;
      repeat (50) @(posedge wr_clk);
      held_before = held_cycles;
      burst(8 * DEPTH);
      drain(2000);
      check("free reader at least as fast: burst of eight depths never refused",
            held_cycles == held_before && read_count == written && order_errors == 0,
            $sformatf("%0d refused cycles, %0d written, %0d read", held_cycles - held_before, written, read_count));
    end

    repeat (20) @(posedge wr_clk);
    check("level back to zero with the queue empty", wr_level == 0 && level_peak == DEPTH,
          $sformatf("wr_level %0d, peak %0d of %0d", wr_level, level_peak, DEPTH));

    $display("cdc_fifo depth %0d, write stage %0d, %0d words, %0d failed checks", DEPTH, WRITE_STAGE, written, errors);
    $finish;
  end

  initial begin
    #(64'd4_000_000_000);
    $display("not ok shell_cdc_burst_tb time-out");
    $finish;
  end

endmodule
