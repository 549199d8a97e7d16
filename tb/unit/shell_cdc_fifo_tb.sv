// Testbench for cdc_fifo with unrelated clocks and resets of either side in mid-traffic.
`timescale 1ps/1ps
module shell_cdc_fifo_tb #(
  parameter int DEPTH_LOG2 = 4,
  parameter int WR_HALF_PS = 5000,
  parameter int RD_HALF_PS = 6667,
  parameter int WORDS      = 20000,
  parameter int SINGLES    = 5
);

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, wr_ready, wr_open;
  logic [15:0] wr_data = '0;
  logic rd_valid, rd_ready = 0;
  logic [15:0] rd_data;
  logic [DEPTH_LOG2:0] wr_level;

  always #(WR_HALF_PS) wr_clk = ~wr_clk;
  initial begin #1700; forever #(RD_HALF_PS) rd_clk = ~rd_clk; end

  cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // BOOKKEEPING
  time accepted_at [WORDS + SINGLES];
  bit  delivered   [WORDS + SINGLES];
  time reset_starts [$];
  int  must_arrive  [$];
  int  errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, what);
  endtask

  // WRITER
  int next_word = 0;
  int word_limit = WORDS;
  int wr_busy_percent = 20;

  always @(posedge wr_clk) begin
    bit accepted;
    accepted = wr_valid && wr_ready;
    if (accepted) begin
      accepted_at[wr_data] = $time;
      if (wr_rst) fail("write accepted during write reset");
      next_word++;
    end
    if (wr_rst) wr_valid <= 0;
    else if (!wr_valid || accepted) begin
      wr_valid <= next_word < word_limit && $urandom_range(99) >= wr_busy_percent;
      wr_data  <= 16'(next_word);
    end
  end

  // READER
  int last_seen = -1;
  int rd_busy_percent = 30;

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      int word;
      word = int'(rd_data);
      if (rd_rst) fail("read taken during read reset");
      if (word <= last_seen) fail($sformatf("duplicate or reorder: %0d after %0d", word, last_seen));
      else if (word >= next_word) fail($sformatf("word %0d never written", word));
      else begin
        // a skipped word is allowed only if a reset began after it was accepted
        for (int lost = last_seen + 1; lost < word; lost++) begin
          bit excused = 0;
          foreach (reset_starts[i]) if (reset_starts[i] >= accepted_at[lost]) excused = 1;
          if (!excused) fail($sformatf("word %0d lost without a reset", lost));
        end
        delivered[word] = 1;
        last_seen = word;
      end
    end
    rd_ready <= !rd_rst && $urandom_range(99) >= rd_busy_percent;
  end

  // CLOSED PORTS IN RESET
  // The far side gets a few of its own cycles to see a reset.
  int wr_rst_cycles = 0, rd_rst_cycles = 0;
  int wr_open_in_reset = 0, rd_valid_in_reset = 0;

  always @(posedge wr_clk) begin
    wr_rst_cycles = wr_rst ? wr_rst_cycles + 1 : 0;
    if (wr_ready && (wr_rst || rd_rst_cycles > 4)) wr_open_in_reset++;
  end

  always @(posedge rd_clk) begin
    rd_rst_cycles = rd_rst ? rd_rst_cycles + 1 : 0;
    if (rd_valid && (rd_rst || wr_rst_cycles > 6)) rd_valid_in_reset++;
  end

  // SEQUENCE
  // Resets change on falling edges to keep clear of the rising-edge
  // processes. Each release comes with a word or a read request, so the
  // port is offered a transfer at the first rising edge that sees it low.
  task automatic pulse_reset(input bit write_side, input int cycles);
    reset_starts.push_back($time);
    if (write_side) begin
      @(negedge wr_clk) wr_rst <= 1;
      repeat (cycles) @(posedge wr_clk);
      @(negedge wr_clk);
      wr_rst   <= 0;
      wr_valid <= 1;
      wr_data  <= 16'(next_word);
      must_arrive.push_back(next_word);
    end else begin
      @(negedge rd_clk) rd_rst <= 1;
      repeat (cycles) @(posedge rd_clk);
      @(negedge rd_clk);
      rd_rst   <= 0;
      rd_ready <= 1;
    end
  endtask

  initial begin
    repeat (20) @(negedge wr_clk);
    wr_rst <= 0;
    repeat (3) @(negedge rd_clk);
    rd_rst <= 0;

    for (int round = 0; round < 12; round++) begin
      repeat ($urandom_range(300, 900)) @(posedge wr_clk);
      wr_busy_percent = (round % 3 == 0) ? 0 : 20;
      rd_busy_percent = (round % 3 == 1) ? 70 : 20;
      pulse_reset(round % 2 == 0, 16 + $urandom_range(10));
    end

    // both sides at once, then drain
    fork
      pulse_reset(1, 16);
      pulse_reset(0, 16);
    join
    rd_busy_percent = 0;
    wait (next_word >= WORDS);
    repeat (200) @(posedge rd_clk);

    if (wr_open_in_reset != 0) fail($sformatf("write port open in reset for %0d cycles", wr_open_in_reset));
    if (rd_valid_in_reset != 0) fail($sformatf("read port valid in reset for %0d cycles", rd_valid_in_reset));
    foreach (must_arrive[i])
      if (must_arrive[i] < WORDS && !delivered[must_arrive[i]])
        fail($sformatf("first word after a write reset (%0d) lost", must_arrive[i]));
    if (last_seen != WORDS - 1) fail($sformatf("stream ended at %0d of %0d", last_seen, WORDS - 1));
    if (reset_starts.size() != 14) fail("reset sequence incomplete");

    // SINGLE WORDS
    // Each word goes into an empty queue with the reader always ready, so
    // it must come out within the pointer crossing (one write cycle, then
    // two synchronizer flops, the decode register, the fetch and the take).
    // Odd and even pointer values both occur, and so does the level.
    wr_busy_percent = 0;
    for (int single = 0; single < SINGLES; single++) begin
      repeat (10) @(posedge wr_clk);
      word_limit++;
      wait (next_word == word_limit);
      fork
        wait (delivered[word_limit - 1]);
        #(4 * WR_HALF_PS + 12 * RD_HALF_PS);
      join_any
      disable fork;
      if (!delivered[word_limit - 1])
        fail($sformatf("single word %0d not read within %0d ps of its write", word_limit - 1,
                       4 * WR_HALF_PS + 12 * RD_HALF_PS));
      repeat (8) @(posedge wr_clk);
      if (wr_level != 0) fail($sformatf("write level %0d with the queue empty", wr_level));
    end

    $display("cdc_fifo depth %0d: %0d words, %0d resets, %0d errors", 1 << DEPTH_LOG2, WORDS + SINGLES,
             reset_starts.size(), errors);
    if (errors == 0) $display("ok shell_cdc_fifo_tb depth %0d", 1 << DEPTH_LOG2);
    else             $display("not ok shell_cdc_fifo_tb depth %0d", 1 << DEPTH_LOG2);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("not ok shell_cdc_fifo_tb time-out");
    $finish;
  end

endmodule
