// Bridge pins on their real sites, each registered in its I/O cell except RD#, whose register stays in the fabric.
module bridge_pins (
  input  logic       usb_clk,
  inout  wire  [1:0] usb_data,
  inout  wire  [0:0] usb_be,
  input  logic       usb_txe_n,
  input  logic       usb_rxf_n,
  output logic       usb_wr_n,
  output logic       usb_rd_n,
  output logic       usb_oe_n,
  output logic       busy
);

  // CLOCK
  logic clk, locked;

  usb_clock_gen u_clock (.usb_clk_pin(usb_clk), .usb_clk(clk), .locked(locked));

  // PADS
  (* syn_useioff *) logic [2:0] pad_out, pad_hiz;
  (* syn_useioff *) logic [1:0] data_reg;
  (* syn_useioff *) logic txe_reg, rxf_reg, wr_reg, oe_reg;
  logic [2:0] pad_in;

  for (genvar i = 0; i < 3; i++) begin : g_pad
    if (i < 2) begin : g_data
      BB u_pad (.I(pad_out[i]), .T(pad_hiz[i]), .O(pad_in[i]), .B(usb_data[i]));
    end else begin : g_be
      BB u_pad (.I(pad_out[i]), .T(pad_hiz[i]), .O(pad_in[i]), .B(usb_be[0]));
    end
  end

  // I/O CELL REGISTERS
  logic [1:0] count;
  logic rd_fabric;

  always_ff @(posedge clk) begin
    data_reg <= pad_in[1:0];
    txe_reg <= usb_txe_n;
    rxf_reg <= usb_rxf_n;
    pad_out <= {count[0], data_reg};
    pad_hiz <= {txe_reg, rxf_reg ^ data_reg[1], !data_reg[0]};
    wr_reg <= ^data_reg;
    oe_reg <= !rxf_reg;
  end

  // RD# register left in the fabric, because the fabric also reads it back
  always_ff @(posedge clk) begin
    count <= count + {1'b0, locked};
    rd_fabric <= count[1] ^ rd_fabric;
  end

  assign usb_wr_n = wr_reg;
  assign usb_oe_n = oe_reg;
  assign usb_rd_n = rd_fabric;
  assign busy = rd_fabric & pad_in[2];

endmodule
