// Registers of the usb domain: identity, soft resets, status, configuration flash access and reboot.
module usb_regs
  import snn_pkg::*;
#(parameter bit STEREO = 0, parameter bit FLASH_PRIMITIVE = 1) (
  input  logic clk, rst,                                   // usb_clk
  input  logic reg_valid, reg_write, input logic [15:0] reg_addr, input logic [31:0] reg_wdata,
  output logic reg_ack, output logic [31:0] reg_rdata, output logic reg_err,
  input  logic rsp_sent,                                   // from usb_bridge
  input  logic [3:0] sticky,                               // from status_path
  output logic [3:0] status_clear,                         // one-cycle pulse per bit written to R_STATUS_CLEAR
  output logic [4:0] soft_reset,                           // pulse per bit: 0 rx_a, 1 rx_b, 2 hr, 3 eng, 4 usb
  output logic flash_clk, flash_mosi, flash_cs_n, input logic flash_miso,
  output logic programn_n
);

  localparam int REBOOT_CYCLES = 1024;
  localparam int SPI_HALF_PERIOD = 2;                      // 25 MHz SPI clock

  // REQUEST
  logic request, request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic flash_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (reg_valid) begin
      request <= 1'b1;
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end else if (reg_ack) begin
      request <= 1'b0;
    end
  end

  // A flash byte written while the previous one still shifts waits here, so no byte is lost.
  wire flash_write = request && request_write && request_addr == R_FLASH_CTRL;
  wire serve = request && !reg_ack && !(flash_write && flash_busy);
  wire known = request_addr == R_ID || request_addr == R_CONFIG || request_addr == R_SOFT_RESET
               || request_addr == R_STATUS || request_addr == R_STATUS_CLEAR || request_addr == R_SCRATCH
               || request_addr == R_FLASH_CTRL || request_addr == R_FLASH_DATA || request_addr == R_REBOOT;

  // REGISTERS
  logic [31:0] scratch;
  logic [8:0] flash_control;
  logic [7:0] flash_received;
  logic usb_reset_armed, flash_start;
  logic [$clog2(REBOOT_CYCLES)-1:0] reboot_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
      scratch <= '0;
      flash_control <= '0;
      flash_start <= 1'b0;
      soft_reset <= '0;
      status_clear <= '0;
      usb_reset_armed <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      flash_start <= 1'b0;
      soft_reset <= '0;
      status_clear <= '0;

      if (serve) begin
        reg_ack <= 1'b1;
        reg_err <= !known;
        case (request_addr)
          R_ID:         reg_rdata <= ID_VALUE;
          R_CONFIG:     reg_rdata <= {31'd0, STEREO};
          R_STATUS:     reg_rdata <= {28'd0, sticky};
          R_SCRATCH:    reg_rdata <= scratch;
          R_FLASH_CTRL: reg_rdata <= {23'd0, flash_control};
          R_FLASH_DATA: reg_rdata <= {flash_busy, 23'd0, flash_received};
          default:      reg_rdata <= '0;
        endcase

        if (request_write) begin
          case (request_addr)
            R_SOFT_RESET: begin
              soft_reset[3:0] <= request_wdata[3:0];
              usb_reset_armed <= request_wdata[4];
            end
            R_STATUS_CLEAR: status_clear <= request_wdata[3:0];
            R_SCRATCH:      scratch <= request_wdata;
            R_FLASH_CTRL: begin
              flash_control <= request_wdata[8:0];
              flash_start <= 1'b1;
            end
            default: ;
          endcase
        end
      end

      // The usb reset would cut the acknowledge, so it waits until that word has left the pins.
      if (usb_reset_armed && rsp_sent) begin
        soft_reset[4] <= 1'b1;
        usb_reset_armed <= 1'b0;
      end
    end
  end

  // REBOOT
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      programn_n <= 1'b1;
      reboot_count <= '0;
    end else if (serve && request_write && request_addr == R_REBOOT && request_wdata == REBOOT_MAGIC) begin
      programn_n <= 1'b0;
      reboot_count <= '1;
    end else if (!programn_n) begin
      if (reboot_count == '0) programn_n <= 1'b1;
      else reboot_count <= reboot_count - 1'b1;
    end
  end

  // FLASH SHIFTER (SPI mode 0, most significant bit first)
  logic spi_clock;
  logic [$clog2(SPI_HALF_PERIOD)-1:0] half_count;
  logic [2:0] bit_count;
  logic [7:0] shift_out;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flash_busy <= 1'b0;
      flash_cs_n <= 1'b1;
      flash_mosi <= 1'b0;
      spi_clock <= 1'b0;
      half_count <= '0;
      bit_count <= '0;
      shift_out <= '0;
      flash_received <= '0;
    end else if (flash_start) begin
      flash_busy <= 1'b1;
      flash_cs_n <= 1'b0;
      flash_mosi <= flash_control[7];
      shift_out <= {flash_control[6:0], 1'b0};
      spi_clock <= 1'b0;
      half_count <= '0;
      bit_count <= '0;
    end else if (flash_busy) begin
      half_count <= half_count + 1'b1;
      if (half_count == ($clog2(SPI_HALF_PERIOD))'(SPI_HALF_PERIOD - 1)) begin
        half_count <= '0;
        spi_clock <= !spi_clock;
        if (spi_clock) begin
          flash_received <= {flash_received[6:0], flash_miso};
          flash_mosi <= shift_out[7];
          shift_out <= {shift_out[6:0], 1'b0};
          bit_count <= bit_count + 1'b1;
          if (bit_count == 3'd7) begin
            flash_busy <= 1'b0;
            flash_cs_n <= !flash_control[8];
          end
        end
      end
    end
  end

  assign flash_clk = spi_clock;

  if (FLASH_PRIMITIVE) begin : mclk
    USRMCLK u_usrmclk (.USRMCLKI(spi_clock), .USRMCLKTS(1'b0));
  end

endmodule
