// Synchronous FIFO bridge pins, host command parser and output priority.
module usb_bridge
  import snn_pkg::*;
(
  input  logic clk, rst,
  input  logic [31:0] data_in, output logic [31:0] data_out, output logic data_oe,
  input  logic [3:0] be_in, output logic [3:0] be_out,
  input  logic txe_n, rxf_n, output logic wr_n, rd_n, oe_n, siwu_n,
  input  logic st_valid, input logic [31:0] st_word, output logic st_ready,
  input  logic status_valid, input logic [25:0] status, output logic status_ready,
  output logic cmd_valid, output logic cmd_write, output logic [15:0] cmd_addr, output logic [31:0] cmd_wdata,
  input  logic rsp_valid, input logic [31:0] rsp_word0, input logic rsp_two, input logic [31:0] rsp_word1,
  output logic rsp_ready,
  output logic rsp_sent                                    // last word of a response left on the pins
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE,
    BUS_TURN_READ,                                         // oe_n low, host starts driving
    BUS_READ,
    BUS_TURN_WRITE                                         // after a write, nobody drives for one cycle
  } bus_state_t;

  bus_state_t state;

  assign be_out = 4'hF;
  assign siwu_n = 1'b1;

  // RESPONSE BUFFER
  logic [1:0] response_count;                              // words still to send
  logic [31:0] response_word0, response_word1;            // a one-word response sits in word 1

  // COMMAND PARSER
  logic command_pending, expect_data, parser_error;
  logic [15:0] parsed_addr;
  logic [31:0] parsed_word;

  wire parser_ready = !command_pending && response_count == 2'd0 && !parser_error;
  wire word_in = state == BUS_READ && !rxf_n && !rd_n && !oe_n;
  wire command_ok = (data_in[31:30] == CMD_WRITE || data_in[31:30] == CMD_READ) && data_in[29:16] == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      expect_data <= 1'b0;
      command_pending <= 1'b0;
      parser_error <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
      parsed_word <= '0;
    end else begin
      cmd_valid <= 1'b0;
      parser_error <= 1'b0;
      if (word_in && expect_data) begin
        expect_data <= 1'b0;
        command_pending <= 1'b1;
        cmd_valid <= 1'b1;
        cmd_write <= 1'b1;
        cmd_wdata <= data_in;
      end else if (word_in && !command_ok) begin
        parser_error <= 1'b1;
        parsed_word <= data_in;
      end else if (word_in && data_in[31:30] == CMD_WRITE) begin
        expect_data <= 1'b1;
        cmd_addr <= data_in[15:0];
      end else if (word_in) begin
        command_pending <= 1'b1;
        cmd_valid <= 1'b1;
        cmd_write <= 1'b0;
        cmd_addr <= data_in[15:0];
      end
      if (rsp_valid && rsp_ready) command_pending <= 1'b0;
    end
  end

  assign parsed_addr = parsed_word[15:0];
  assign rsp_ready = command_pending && response_count == 2'd0;

  // OUTPUT SELECTION
  // Responses go first, then status words, then the stream. Both words of a read response are in the
  // buffer before the first one is taken, so no other word can fall between them.
  logic slot_free, word_moved, want_read;
  logic [31:0] next_word;
  logic take_response, take_status, take_stream;
  logic out_is_response_end;

  assign word_moved = !wr_n && !txe_n;
  assign slot_free = wr_n || word_moved;
  assign want_read = !rxf_n && (parser_ready || expect_data);

  always_comb begin
    take_response = 1'b0;
    take_status = 1'b0;
    take_stream = 1'b0;
    next_word = st_word;
    if (state == BUS_WRITE && slot_free && !want_read) begin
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
    end else if (parser_error) begin
      response_count <= 2'd1;
      response_word1 <= {1'b0, OW_REG_ERROR, 1'b0, ERR_DECODE, 6'd0, parsed_addr};
    end else if (take_response) begin
      response_count <= response_count - 1'b1;
    end
  end

  // PIN STATE MACHINE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= BUS_IDLE;
      wr_n <= 1'b1;
      rd_n <= 1'b1;
      oe_n <= 1'b1;
      data_oe <= 1'b0;
      data_out <= '0;
      out_is_response_end <= 1'b0;
      rsp_sent <= 1'b0;
    end else begin
      rsp_sent <= word_moved && out_is_response_end;
      case (state)
        BUS_IDLE: begin
          if (want_read) begin
            state <= BUS_TURN_READ;
            oe_n <= 1'b0;
          end else begin
            state <= BUS_WRITE;
            data_oe <= 1'b1;
          end
        end

        BUS_WRITE: begin
          if (take_response || take_status || take_stream) begin
            data_out <= next_word;
            wr_n <= 1'b0;
            out_is_response_end <= take_response && response_count == 2'd1;
          end else if (slot_free) begin
            wr_n <= 1'b1;
            out_is_response_end <= 1'b0;
            if (want_read) begin
              state <= BUS_TURN_WRITE;
              data_oe <= 1'b0;
            end
          end
        end

        BUS_TURN_WRITE: begin
          if (want_read) begin
            state <= BUS_TURN_READ;
            oe_n <= 1'b0;
          end else begin
            state <= BUS_WRITE;
            data_oe <= 1'b1;
          end
        end

        BUS_TURN_READ: begin
          state <= BUS_READ;
          rd_n <= 1'b0;
        end

        default: begin
          // Leave after the last word of a command, or when the host runs dry.
          if (rxf_n || (word_in && !(data_in[31:30] == CMD_WRITE && command_ok && !expect_data))) begin
            state <= BUS_IDLE;
            rd_n <= 1'b1;
            oe_n <= 1'b1;
          end
        end
      endcase
    end
  end

  wire unused_inputs = ^{be_in, parsed_word[31:16]};

endmodule
