// Synchronous FIFO bridge with its pins registered in the I/O cells, host command parser and output priority.
module usb_bridge
  import snn_pkg::*;
(
  input  logic clk, rst,
  input  logic [31:0] data_in, output logic [31:0] data_out, output logic [31:0] data_hiz,
  input  logic [3:0] be_in, output logic [3:0] be_out, output logic [3:0] be_hiz,
  input  logic txe_n, rxf_n, output logic wr_n, rd_n, oe_n, siwu_n,
  input  logic st_valid, input logic [31:0] st_word, output logic st_ready,
  input  logic status_valid, input logic [25:0] status, output logic status_ready,
  output logic cmd_valid, output logic cmd_write, output logic [15:0] cmd_addr, output logic [31:0] cmd_wdata,
  input  logic rsp_valid, input logic [31:0] rsp_word0, input logic rsp_two, input logic [31:0] rsp_word1,
  output logic rsp_ready,
  output logic rsp_sent                                    // last word of a response taken by the chip
);

  typedef enum logic [1:0] {
    BUS_IDLE,                                              // OE# just raised, nobody drives
    BUS_WRITE,
    BUS_TURN,                                              // DATA released after a write
    BUS_READ
  } bus_state_t;

  bus_state_t state, state_next;

  // I/O CELL REGISTERS
  logic [31:0] data_reg, data_next;
  logic txe_reg, rxf_reg;
  logic wr_next, rd_next, oe_next, hiz_next;

  usb_pin_reg #(.WIDTH(32)) u_data_in (.clk, .rst, .d(data_in), .q(data_reg));
  usb_pin_reg #(.WIDTH(2), .RESET_VALUE(2'b11)) u_flags_in (.clk, .rst, .d({txe_n, rxf_n}), .q({txe_reg, rxf_reg}));
  usb_pin_reg #(.WIDTH(32)) u_data_out (.clk, .rst, .d(data_next), .q(data_out));
  usb_pin_reg #(.WIDTH(4), .RESET_VALUE(4'hF)) u_be_out (.clk, .rst, .d(4'hF), .q(be_out));
  usb_pin_reg #(.WIDTH(36), .RESET_VALUE({36{1'b1}})) u_hiz (.clk, .rst, .d({36{hiz_next}}), .q({be_hiz, data_hiz}));
  usb_pin_reg #(.WIDTH(4), .RESET_VALUE(4'hF)) u_strobes (.clk, .rst, .d({wr_next, rd_next, oe_next, 1'b1}),
                                                          .q({wr_n, rd_n, oe_n, siwu_n}));

  // PIN COPIES
  // The I/O registers cannot be read back into the fabric, so the pin state is kept twice here: as
  // driven until the next edge, and as the chip saw it at the last edge, which is the edge whose
  // TXE#, RXF# and DATA the input registers now hold.
  logic pin_wr_n, pin_rd_n, pin_oe_n, pin_hiz;
  logic edge_wr_n, edge_rd_n, edge_oe_n;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pin_wr_n <= 1'b1;
      pin_rd_n <= 1'b1;
      pin_oe_n <= 1'b1;
      pin_hiz <= 1'b1;
      edge_wr_n <= 1'b1;
      edge_rd_n <= 1'b1;
      edge_oe_n <= 1'b1;
    end else begin
      pin_wr_n <= wr_next;
      pin_rd_n <= rd_next;
      pin_oe_n <= oe_next;
      pin_hiz <= hiz_next;
      edge_wr_n <= pin_wr_n;
      edge_rd_n <= pin_rd_n;
      edge_oe_n <= pin_oe_n;
    end
  end

  // TRANSFERS AT THE LAST EDGE
  wire word_taken = !edge_wr_n && !txe_reg;
  wire word_in = !edge_rd_n && !edge_oe_n && !rxf_reg;

  // RESPONSE BUFFER
  logic [1:0] response_count;                              // words still to send
  logic [31:0] response_word0, response_word1;            // a one-word response sits in word 1

  // REPLAY BUFFER
  // Words leave the sources into this buffer and stay until the chip has taken them. Entry 0 is the
  // word on the pins.
  logic [1:0] replay_count;
  logic [31:0] replay_word0, replay_word1;
  logic replay_last0, replay_last1;                        // last word of a response
  logic [1:0] replay_kept;                                 // words still held after this cycle's take
  logic kept_last0, response_unsent;

  assign replay_kept = replay_count - {1'b0, word_taken};
  assign kept_last0 = word_taken ? replay_last1 : replay_last0;
  assign response_unsent = (replay_kept != 2'd0 && kept_last0) || (replay_kept == 2'd2 && replay_last1);

  // COMMAND PARSER
  // The next command is read and held while the last one runs. It is issued only once the chip has
  // taken the last response, so that a usb reset armed by it cannot fire on the acknowledge of the
  // previous command. A word that is no command is held in the same way and answered with an error.
  logic command_pending, expect_data;
  logic held_valid, held_write, held_error;
  logic [15:0] held_addr;
  logic [31:0] held_data;                                  // write data

  wire command_ok = (data_reg[31:30] == CMD_WRITE || data_reg[31:30] == CMD_READ) && data_reg[29:16] == '0;
  wire issue = held_valid && !command_pending && response_count == 2'd0 && !response_unsent;

  // A write of the usb bit to R_SOFT_RESET resets this domain once its acknowledge has left, and the
  // reset would lose a command read behind it. Reading stops from its issue until the reset, or for
  // at most 15 cycles after the acknowledge left, so that a missing reset cannot stop the bus.
  logic reset_ahead;
  logic [3:0] reset_wait;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_ahead <= 1'b0;
      reset_wait <= '0;
    end else if (issue && held_write && held_addr == R_SOFT_RESET && held_data[4]) begin
      reset_ahead <= 1'b1;
      reset_wait <= '0;
    end else if (reset_ahead && (rsp_sent || reset_wait != '0)) begin
      reset_wait <= reset_wait + 1'b1;
      reset_ahead <= reset_wait != 4'd15;
    end
  end

  // The wish for another word leaves out a word arriving in this cycle, so that no path runs from the
  // DATA input registers to the strobes.
  wire read_open = !reset_ahead && !held_valid;
  wire want_read = !rxf_reg && read_open;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      expect_data <= 1'b0;
      command_pending <= 1'b0;
      held_valid <= 1'b0;
      held_write <= 1'b0;
      held_error <= 1'b0;
      held_addr <= '0;
      held_data <= '0;
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
    end else begin
      cmd_valid <= 1'b0;
      if (issue) begin
        held_valid <= 1'b0;
        command_pending <= !held_error;
        cmd_valid <= !held_error;
        cmd_write <= held_write;
        cmd_addr <= held_addr;
        cmd_wdata <= held_data;
      end

      if (word_in && expect_data) begin
        expect_data <= 1'b0;
        held_valid <= 1'b1;
        held_write <= 1'b1;
        held_error <= 1'b0;
        held_data <= data_reg;
      end else if (word_in && !command_ok) begin
        held_valid <= 1'b1;
        held_error <= 1'b1;
        held_addr <= data_reg[15:0];
      end else if (word_in && data_reg[31:30] == CMD_WRITE) begin
        expect_data <= 1'b1;
        held_addr <= data_reg[15:0];
      end else if (word_in) begin
        held_valid <= 1'b1;
        held_write <= 1'b0;
        held_error <= 1'b0;
        held_addr <= data_reg[15:0];
      end

      if (rsp_valid && rsp_ready) command_pending <= 1'b0;
    end
  end

  assign rsp_ready = command_pending && response_count == 2'd0;

  // OUTPUT SELECTION
  // Responses go first, then status words, then the stream. Both words of a read response are in the
  // response buffer before the first one moves on, so no other word can fall between them.
  logic room;
  logic [31:0] next_word;
  logic take_response, take_status, take_stream;

  assign room = replay_count != 2'd2;

  always_comb begin
    take_response = 1'b0;
    take_status = 1'b0;
    take_stream = 1'b0;
    next_word = st_word;
    if (state == BUS_WRITE && room) begin
      if (response_count != 2'd0) begin
        take_response = 1'b1;
        next_word = (response_count == 2'd2) ? response_word0 : response_word1;
      end else if (status_valid) begin
        take_status = 1'b1;
        next_word = {1'b0, OW_STATUS, 1'b0, status};
      end else if (st_valid) begin
        take_stream = 1'b1;
      end
    end
  end

  assign st_ready = take_stream;
  assign status_ready = take_status;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      response_count <= '0;
      response_word0 <= '0;
      response_word1 <= '0;
    end else if (rsp_valid && rsp_ready) begin
      response_count <= rsp_two ? 2'd2 : 2'd1;
      response_word0 <= rsp_word0;
      response_word1 <= rsp_two ? rsp_word1 : rsp_word0;
    end else if (issue && held_error) begin
      response_count <= 2'd1;
      response_word1 <= {1'b0, OW_REG_ERROR, 1'b0, ERR_DECODE, 6'd0, held_addr};
    end else if (take_response) begin
      response_count <= response_count - 1'b1;
    end
  end

  wire push = take_response || take_status || take_stream;
  wire push_last = take_response && response_count == 2'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      replay_count <= '0;
      replay_word0 <= '0;
      replay_word1 <= '0;
      replay_last0 <= 1'b0;
      replay_last1 <= 1'b0;
      rsp_sent <= 1'b0;
    end else begin
      rsp_sent <= word_taken && replay_last0;
      if (word_taken) begin
        replay_word0 <= replay_word1;
        replay_last0 <= replay_last1;
      end
      if (push && replay_kept == 2'd0) begin
        replay_word0 <= next_word;
        replay_last0 <= push_last;
      end else if (push) begin
        replay_word1 <= next_word;
        replay_last1 <= push_last;
      end
      replay_count <= replay_kept + {1'b0, push};
    end
  end

  // WRITE STROBE
  // WR# is asserted on one edge at most in every two, because the chip's TXE# for an edge reaches the
  // fabric only after the next edge's WR# is committed. A word is offered again until the chip takes it,
  // and a new offer waits for TXE# low at the last edge. Nothing from the sources reaches the pins or
  // the offer in the same cycle, because the bridge's logic sits at the top edge, far from them.
  wire write_offer = state == BUS_WRITE && !want_read && pin_wr_n && !txe_reg && replay_kept != 2'd0;

  assign wr_next = !write_offer;
  assign data_next = word_taken ? replay_word1 : replay_word0;

  // PAD DRIVE
  // The drive decision reaches 36 I/O cells along the top edge, so RXF# enters it through one LUT. Both
  // outcomes are formed from flops, and the registered RXF# only selects between them.
  function automatic logic hiz_for(input bus_state_t bus, input logic want, input logic write_high, input logic hiz);
    case (bus)
      BUS_IDLE, BUS_TURN: return want && hiz;
      BUS_WRITE:          return (want && write_high) || hiz;
      default:            return hiz;
    endcase
  endfunction

  (* keep *) logic hiz_rxf_high, hiz_rxf_low;

  assign hiz_rxf_high = hiz_for(state, 1'b0, pin_wr_n, pin_hiz);
  assign hiz_rxf_low = hiz_for(state, read_open, pin_wr_n, pin_hiz);
  assign hiz_next = rxf_reg ? hiz_rxf_high : hiz_rxf_low;

  // BUS STATE MACHINE
  // RD# is asserted for one word at a time, and only in a cycle that knows the outcome of the last one.
  always_comb begin
    state_next = state;
    oe_next = pin_oe_n;
    rd_next = 1'b1;
    case (state)
      BUS_IDLE: begin
        if (want_read) begin
          state_next = BUS_READ;
          oe_next = 1'b0;
        end else begin
          state_next = BUS_WRITE;
        end
      end

      BUS_WRITE: begin
        if (want_read && pin_wr_n) state_next = BUS_TURN;
      end

      BUS_TURN: begin
        if (want_read) begin
          state_next = BUS_READ;
          oe_next = 1'b0;
        end else begin
          state_next = BUS_WRITE;
        end
      end

      default: begin
        if (pin_rd_n && !word_in) begin
          if (want_read) begin
            rd_next = 1'b0;
          end else begin
            state_next = BUS_IDLE;
            oe_next = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= BUS_IDLE;
    else state <= state_next;
  end

  wire unused_inputs = ^be_in;

endmodule

// One register per pin in the pin's I/O cell. Each instance keeps its own hierarchy through synthesis,
// so yosys cannot merge these flops with their fabric copies, and nextpnr stops with an error if one
// cannot be placed in the I/O cell.
/* verilator lint_off DECLFILENAME */
module usb_pin_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk, rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Power-up value equal to the reset value, so the pins are quiet before the first reset edge
  initial q = RESET_VALUE;

  (* syn_useioff *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) q <= RESET_VALUE;
    else q <= d;
  end

endmodule
/* verilator lint_on DECLFILENAME */
