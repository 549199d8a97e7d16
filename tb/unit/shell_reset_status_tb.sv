// Testbench for reset_ctrl and status_path.
`timescale 1ps/1ps
module shell_reset_status_tb;

  // CLOCKS
  logic usb_clk = 0, hr_clk = 0, eng_clk = 0, rx_a_clk = 0, rx_b_clk = 0;
  bit   rx_a_running = 1;

  always #5000 usb_clk = ~usb_clk;
  initial begin #1300; forever #5000 hr_clk = ~hr_clk; end
  initial begin #2900; forever #6667 eng_clk = ~eng_clk; end
  initial begin #700;  forever begin #4999; if (rx_a_running) rx_a_clk = ~rx_a_clk; end end
  initial begin #3100; forever #5001 rx_b_clk = ~rx_b_clk; end

  // RESETS
  logic pll_locked = 0;
  logic usb_pll_locked = 1;
  logic [4:0] soft_reset_usb = '0;
  logic rx_a_hold = 1, rx_b_hold = 0;
  logic rx_a_rst, rx_b_rst, hr_rst, eng_rst, usb_rst;

  reset_ctrl u_resets (.*);

  logic [4:0] domain_rst;
  logic [4:0] domain_clk;
  assign domain_rst = {usb_rst, eng_rst, hr_rst, rx_b_rst, rx_a_rst};
  assign domain_clk = {usb_clk, eng_clk, hr_clk, rx_b_clk, rx_a_clk};

  // Count each reset pulse in cycles of its own clock.
  int shortest [5];
  int current [5];

  for (genvar d = 0; d < 5; d++) begin : gen_measure
    initial begin shortest[d] = 1000000; current[d] = 0; end
    always @(posedge domain_clk[d]) begin
      if (domain_rst[d]) current[d]++;
      else if (current[d] != 0) begin
        if (current[d] < shortest[d]) shortest[d] = current[d];
        current[d] = 0;
      end
    end
  end

  // STATUS PATH
  logic [1:0]  link_up = '0;
  logic        status_valid, status_ready = 1;
  logic [25:0] status;
  logic [3:0]  sticky, status_clear = '0;
  logic [25:0] words [$];

  status_path u_status (.*);

  always @(posedge usb_clk) if (status_valid && status_ready) words.push_back(status);

  int passed = 0, failed = 0;

  task automatic check(input string name, input bit good);
    if (good) begin passed++; $display("ok %s", name); end
    else      begin failed++; $display("not ok %s", name); end
  endtask

  task automatic pulse_soft_reset(input int d);
    @(negedge usb_clk) soft_reset_usb[d] = 1;
    @(negedge usb_clk) soft_reset_usb[d] = 0;
    repeat (40) @(negedge usb_clk);
  endtask

  initial begin
    repeat (20) @(negedge usb_clk);
    check("all domains in reset before lock", domain_rst == 5'b11111);
    pll_locked = 1;
    repeat (40) @(negedge usb_clk);
    check("domains leave reset after lock, rx A held", domain_rst == 5'b00001);
    rx_a_hold = 0;
    repeat (40) @(negedge usb_clk);
    check("rx A leaves reset when its hold drops", domain_rst == 5'b00000);

    // soft resets, one domain at a time
    for (int d = 0; d < 5; d++) begin
      bit only_one = 1;
      fork
        pulse_soft_reset(d);
        begin
          repeat (8) @(negedge usb_clk);
          if (domain_rst != 5'(1 << d)) only_one = 0;
        end
      join
      check($sformatf("soft reset %0d touches its own domain only", d), only_one && domain_rst == 5'b0);
    end

    // hold asserted with the rx A clock stopped
    rx_a_running = 0;
    @(negedge usb_clk) rx_a_hold = 1;
    #1000;
    check("rx A reset asserts with its clock stopped", rx_a_rst);
    repeat (20) @(negedge usb_clk);
    rx_a_hold = 0;
    repeat (20) @(negedge usb_clk);
    check("rx A stays in reset until its clock runs", rx_a_rst);
    rx_a_running = 1;
    repeat (40) @(negedge usb_clk);
    check("rx A released once its clock runs", !rx_a_rst);

    // PLL loss
    @(negedge hr_clk) pll_locked = 0;
    #1000;
    check("PLL loss asserts every reset at once", domain_rst == 5'b11111);
    repeat (5) @(negedge usb_clk);
    pll_locked = 1;
    repeat (40) @(negedge usb_clk);
    check("every reset lasts at least 16 of its own cycles",
          shortest[0] >= 16 && shortest[1] >= 16 && shortest[2] >= 16 && shortest[3] >= 16 && shortest[4] >= 16);

    // status words
    words.delete();
    @(negedge hr_clk) link_up = 2'b01;
    repeat (20) @(negedge usb_clk);
    check("status word on link A up", words.size() == 1 && words[0][3:0] == 4'b0001 && sticky == 4'b0001);
    @(negedge hr_clk) link_up = 2'b00;
    @(negedge hr_clk) link_up = 2'b01;
    repeat (30) @(negedge usb_clk);
    begin
      bit outage_seen = 0;
      for (int i = 1; i < words.size(); i++) if (words[i][2]) outage_seen = 1;
      check("a one-cycle outage still reaches the host",
            outage_seen && words[$][1:0] == 2'b01 && sticky == 4'b0101);
    end
    @(negedge usb_clk) status_clear = 4'b0100;
    @(negedge usb_clk) status_clear = 4'b0000;
    check("down bit stays until cleared", sticky == 4'b0001);
    status_ready = 0;
    @(negedge hr_clk) link_up = 2'b11;
    repeat (20) @(negedge usb_clk);
    @(negedge hr_clk) link_up = 2'b01;
    repeat (20) @(negedge usb_clk);
    status_ready = 1;
    repeat (30) @(negedge usb_clk);
    check("changes under backpressure merge into the latest state", words[$][3:0] == 4'b1001 && sticky == 4'b1001);
    begin
      bit rising = 1;
      for (int i = 1; i < words.size(); i++) if (words[i][11:4] <= words[i-1][11:4]) rising = 0;
      check("sequence number rises with every status word", rising && words.size() >= 3);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("not ok shell_reset_status_tb time-out");
    $finish;
  end

endmodule
