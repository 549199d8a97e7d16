// Testbench for link_monitor: clock loss, failed words, lock loss and the release delay.
`timescale 1ps/1ps
module shell_link_monitor_tb;

  logic clk = 0, rst = 1, rst_b = 1;
  logic [31:0] now_us;
  logic us_tick;
  logic [1:0] activity = '0, locked = '0, bad_word_pulse = '0, good_word_pulse = '0;
  logic [1:0] link_up, link_down_pulse, link_up_pulse, rx_hold;
  logic [31:0] downs_a, downs_b;

  always #5000 clk = ~clk;

  // Sensor B's half takes the reset a cycle later, as through channel B's midway stage
  always @(posedge clk) rst_b <= rst;

  time_base u_time (.clk(clk), .rst(rst), .now_us(now_us), .us_tick(us_tick));
  link_monitor dut (.*);

  // SENSOR SIDE
  // The activity bit toggles every 80 ns while a channel's word clock runs.
  // The receiver locks 2 us after its hold is released.
  bit running [2] = '{1, 1};
  time last_edge [2];

  for (genvar channel = 0; channel < 2; channel++) begin : gen_sensor
    always #80000
      if (running[channel]) begin
        activity[channel] = ~activity[channel];
        last_edge[channel] = $time;
      end

    always @(posedge clk)
      if (rx_hold[channel]) locked[channel] <= 0;
      else if (!locked[channel]) begin
        repeat (200) @(posedge clk);
        if (!rx_hold[channel]) locked[channel] <= 1;
      end
  end

  int down_pulses [2] = '{0, 0};
  int up_pulses [2] = '{0, 0};
  always @(posedge clk) for (int c = 0; c < 2; c++) begin
    if (link_down_pulse[c]) down_pulses[c]++;
    if (link_up_pulse[c]) up_pulses[c]++;
  end

  int passed = 0, failed = 0;

  task automatic check(input string name, input bit good);
    if (good) begin passed++; $display("ok %s", name); end
    else      begin failed++; $display("not ok %s", name); end
  endtask

  task automatic wait_us(input int us);
    #(64'(us) * 1_000_000);
  endtask

  task automatic bad_words(input int channel, input int count);
    repeat (count) begin
      @(negedge clk) bad_word_pulse[channel] = 1;
      @(negedge clk) bad_word_pulse[channel] = 0;
      repeat (4) @(negedge clk);
    end
  endtask

  initial begin
    time t_stop, t_down, t_release;

    repeat (10) @(negedge clk);
    rst = 0;

    // release after 100 us of steady activity, then link up on lock
    wait_us(100);
    check("receivers held for the first 100 us", rx_hold == 2'b11);
    wait_us(3);
    check("holds released after 100 us", rx_hold == 2'b00);
    wait_us(5);
    check("link up on lock, one pulse each", link_up == 2'b11 && up_pulses[0] == 1 && up_pulses[1] == 1);

    // clock loss on A
    // Silence is counted in whole microseconds from the tick after the last
    // edge, so the pulse comes more than 10 us and at most 11 us after that
    // edge, plus the edge register and two registered steps (30 ns).
    running[0] = 0;
    wait (link_down_pulse[0]);
    t_down = $time;
    check($sformatf("link A down %0d ns after its last clock edge, within 10 to 11 us",
                    (t_down - last_edge[0]) / 1000),
          t_down - last_edge[0] > 10_000_000 && t_down - last_edge[0] <= 11_030_000);
    // the down count follows the registered down pulse a cycle later
    repeat (2) @(negedge clk);
    check("A held and counted, B still up", rx_hold == 2'b01 && downs_a == 1 && link_up == 2'b10);

    // A returns and waits 100 us of steady clock
    wait_us(20);
    running[0] = 1;
    t_stop = $time;
    wait (!rx_hold[0]);
    t_release = $time;
    check("A released 100 to 102 us after its clock returns",
          t_release - t_stop >= 100_000_000 && t_release - t_stop <= 102_000_000);
    wait (link_up[0]);
    repeat (2) @(negedge clk);
    check("A up again after relock", up_pulses[0] == 2);

    // failed words
    bad_words(1, 63);
    @(negedge clk) good_word_pulse[1] = 1;
    @(negedge clk) good_word_pulse[1] = 0;
    bad_words(1, 63);
    check("63 failed words in a row keep B up", link_up[1] && downs_b == 0);
    bad_words(1, 1);
    repeat (3) @(negedge clk);
    check("the 64th failed word takes B down", !link_up[1] && downs_b == 1 && rx_hold[1]);
    wait (link_up[1]);
    repeat (2) @(negedge clk);
    check("B relocks after its hold", downs_b == 1 && up_pulses[1] == 2);

    // lock loss while up
    @(negedge clk) locked[0] = 0;
    repeat (3) @(negedge clk);
    check("loss of lock takes A down", !link_up[0] && downs_a == 2);

    check("one down pulse per outage", down_pulses[0] == 2 && down_pulses[1] == 1);

    // monitor reset holds both receivers
    @(negedge clk) rst = 1;
    @(negedge clk);
    check("monitor reset holds both receivers and clears state", rx_hold == 2'b11 && link_up == 2'b00);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("not ok shell_link_monitor_tb time-out");
    $finish;
  end

endmodule
