// Testbench for reg_cdc: answers, decode errors, time-outs and resets of either side.
`timescale 1ps/1ps
module shell_reg_cdc_tb;

  import snn_pkg::*;

  localparam int TIMEOUT = 64;

  logic usb_clk = 0, t_clk = 0;
  logic usb_rst = 1, t_rst = 1;
  logic m_valid = 0, m_write = 0;
  logic [15:0] m_addr = '0;
  logic [31:0] m_wdata = '0;
  logic m_done;
  logic [3:0] m_error;
  logic [31:0] m_rdata;
  logic t_valid, t_write, t_ack, t_err;
  logic [15:0] t_addr;
  logic [31:0] t_wdata, t_rdata;

  always #5000 usb_clk = ~usb_clk;
  initial begin #2100; forever #6667 t_clk = ~t_clk; end

  reg_cdc #(.TIMEOUT(TIMEOUT)) dut (.*);

  // TARGET
  // Sixteen registers at 0x000..0x00F answer after 0 to 4 cycles, 0x0F0
  // answers after 20 cycles, 0x0FF never answers and anything else is a
  // decode error.
  logic [31:0] regs [16];
  int t_requests = 0;
  int answer_delay = -1;
  logic [15:0] pending_addr;
  logic pending_write;
  logic [31:0] pending_data;

  always @(posedge t_clk or posedge t_rst)
    if (t_rst) begin
      answer_delay = -1;
    end else begin
      if (t_valid) begin
        t_requests++;
        pending_addr  = t_addr;
        pending_write = t_write;
        pending_data  = t_wdata;
        answer_delay  = (t_addr[11:0] == 12'h0F0) ? 20 : (t_addr[11:0] == 12'h0FF) ? 1_000_000 : $urandom_range(4);
      end else if (answer_delay > 0) begin
        answer_delay--;
      end
    end

  always_comb begin
    t_ack = 0; t_err = 0; t_rdata = '0;
    if (!t_rst && answer_delay == 0 && !t_valid) begin
      t_ack = 1;
      if (pending_addr[11:0] < 16) t_rdata = regs[pending_addr[3:0]];
      else if (pending_addr[11:0] != 12'h0F0) t_err = 1;
    end
  end

  always @(posedge t_clk) if (t_ack) begin
    if (pending_write && pending_addr[11:0] < 16) regs[pending_addr[3:0]] <= pending_data;
    answer_delay = -1;
  end

  // MASTER
  int errors = 0, passed = 0, failed = 0;
  int dones = 0;

  always @(negedge usb_clk) if (m_done) dones++;

  task automatic check(input string name, input bit good);
    if (!good) $display("  error code %0d, data %h", error, rdata);
    if (good) begin passed++; $display("ok %s", name); end
    else      begin failed++; $display("not ok %s", name); end
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [3:0] error, output logic [31:0] rdata);
    int waited = 0;
    @(negedge usb_clk);
    m_valid = 1; m_write = write; m_addr = addr; m_wdata = data;
    @(negedge usb_clk);
    m_valid = 0;
    while (!m_done && waited < 4 * TIMEOUT) begin
      @(negedge usb_clk);
      waited++;
    end
    error = m_done ? m_error : 4'hF;
    rdata = m_rdata;
  endtask

  logic [3:0] error;
  logic [31:0] rdata;
  int done_before, requests_before;

  initial begin
    foreach (regs[i]) regs[i] = '0;
    repeat (10) @(negedge usb_clk);
    usb_rst = 0;
    repeat (10) @(negedge t_clk);
    t_rst = 0;
    repeat (10) @(negedge usb_clk);

    // answers
    access(1, 16'h4003, 32'hCAFE0003, error, rdata);
    check("write answered", error == 0);
    access(0, 16'h4003, 0, error, rdata);
    check("read returns written data", error == 0 && rdata == 32'hCAFE0003);
    for (int i = 0; i < 16; i++) access(1, 16'(16'h4000 + i), 32'(i * 7 + 1), error, rdata);
    begin
      bit all_good = 1;
      for (int i = 0; i < 16; i++) begin
        access(0, 16'(16'h4000 + i), 0, error, rdata);
        if (error != 0 || rdata != 32'(i * 7 + 1)) all_good = 0;
      end
      check("sixteen registers read back", all_good);
    end

    // errors
    access(0, 16'h4123, 0, error, rdata);
    check("unknown address gives ERR_DECODE", error == ERR_DECODE);
    access(0, 16'h40FF, 0, error, rdata);
    check("silent target gives ERR_TIMEOUT", error == ERR_TIMEOUT);
    repeat (20) @(negedge usb_clk);
    access(0, 16'h4003, 0, error, rdata);
    check("access after a time-out", error == 0 && rdata == 32'(3 * 7 + 1));

    // target in reset at the request
    @(negedge t_clk) t_rst = 1;
    repeat (4) @(negedge usb_clk);
    requests_before = t_requests;
    access(1, 16'h4005, 32'hDEAD0005, error, rdata);
    check("target in reset gives ERR_IN_RESET", error == ERR_IN_RESET);
    repeat (16) @(negedge t_clk);
    @(negedge t_clk) t_rst = 0;
    @(negedge usb_clk);
    access(0, 16'h4005, 0, error, rdata);
    check("access in the first cycle after a target reset", error == ERR_IN_RESET || error == 0);
    repeat (6) @(negedge usb_clk);
    access(0, 16'h4005, 0, error, rdata);
    check("refused write left no trace", error == 0 && rdata == 32'(5 * 7 + 1));

    // target enters reset while the usb side waits
    requests_before = t_requests;
    fork
      access(1, 16'h40F0, 32'h12345678, error, rdata);
      begin repeat (6) @(negedge t_clk); t_rst = 1; repeat (20) @(negedge t_clk); t_rst = 0; end
    join
    check("target reset before the answer gives ERR_IN_RESET", error == ERR_IN_RESET);
    repeat (40) @(negedge t_clk);
    check("aborted request not replayed after target reset", t_requests == requests_before + 1);
    access(0, 16'h4002, 0, error, rdata);
    check("access after target reset", error == 0 && rdata == 32'(2 * 7 + 1));

    // usb reset in mid-transaction, then access in its first cycle
    fork
      access(1, 16'h40F0, 32'h0, error, rdata);
      begin repeat (5) @(negedge usb_clk); usb_rst = 1; repeat (16) @(negedge usb_clk); usb_rst = 0; end
    join
    done_before = dones;
    access(1, 16'h4007, 32'h77777777, error, rdata);
    check("access in the first cycle after a usb reset", error == 0);
    access(0, 16'h4007, 0, error, rdata);
    check("read after usb reset", error == 0 && rdata == 32'h77777777);

    // requests while busy are ignored
    repeat (2) @(negedge usb_clk);
    done_before = dones;
    @(negedge usb_clk);
    m_valid = 1; m_write = 0; m_addr = 16'h40F0;
    @(negedge usb_clk);
    m_addr = 16'h4001;
    repeat (3) @(negedge usb_clk);
    m_valid = 0;
    repeat (TIMEOUT + 20) @(negedge usb_clk);
    check("one answer per accepted request", dones == done_before + 1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $display("not ok shell_reg_cdc_tb time-out");
    $finish;
  end

endmodule
