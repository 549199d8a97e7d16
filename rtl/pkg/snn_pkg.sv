// Shared sizes, word codes and register addresses of the feature module.
package snn_pkg;

  // MAP AND LANE GEOMETRY
  localparam int MAP_W        = 160;
  localparam int MAP_H        = 120;
  localparam int SENSOR_W     = 320;
  localparam int SENSOR_H     = 240;
  localparam int LANES        = 25;
  localparam int MAPS         = 4;
  localparam int ADDR_BITS    = 10;
  localparam int ADDRESSES    = 768;   // 32 columns x 24 rows of 5x5 blocks
  localparam int BLOCK_ROWS   = 24;

  // STATE ENTRY
  localparam int POT_BITS     = 11;
  localparam int STAMP_BITS   = 7;
  localparam int ENTRY_BITS   = 18;    // {potential, stamp}
  localparam int POT_MAX      = 1023;
  localparam int POT_MIN      = -1024;
  localparam int REST_DT      = 96;
  localparam int WEIGHT_BITS  = 8;
  localparam int RAND_BITS    = 16;

  // Decay fractions, round(65536 * 2^(-k/8)); entry 0 is exactly one
  function automatic logic [16:0] decay_fraction(input logic [2:0] k);
    case (k)
      3'd0: return 17'd65536;
      3'd1: return 17'd60097;
      3'd2: return 17'd55109;
      3'd3: return 17'd50535;
      3'd4: return 17'd46341;
      3'd5: return 17'd42495;
      3'd6: return 17'd38968;
      default: return 17'd35734;
    endcase
  endfunction

  // Minimum issue distance between overlapping operations with different stamps
  localparam int LOOP_DEPTH   = 4;
  localparam int SCRUBS_PER_TICK = 48;
  localparam int MAX_STEP_TICKS  = 15;

  // LINK WORD
  localparam logic [31:0] LINK_IDLE  = 32'h1B2D_4E7D;
  localparam logic [1:0]  LINK_EVENT = 2'b01;
  localparam logic [3:0]  CHECK_SEED = 4'h5;

  function automatic logic [3:0] link_check(input logic [31:0] word);
    logic [3:0] c;
    c = CHECK_SEED;
    for (int i = 1; i < 8; i++) c ^= word[4*i +: 4];
    return c;
  endfunction

  // CHANNEL WORD (16 bits, stamped stream)
  // event     : {x[7:0] (0..159), y[6:0] (0..119), polarity}
  // marker    : {3'b101, time[12:0]}
  // full time : {4'hC, kind[3:0], 8'h00}, then time[31:16], then time[15:0]
  localparam logic [2:0]  CW_MARKER   = 3'b101;
  localparam logic [3:0]  CW_FULL     = 4'hC;
  localparam logic [3:0]  FT_LINK_UP      = 4'd0;
  localparam logic [3:0]  FT_INPUT_LOSS   = 4'd1;
  localparam logic [3:0]  FT_POST_RESET   = 4'd2;
  localparam logic [3:0]  FT_SOURCE_START = 4'd3;
  localparam logic [3:0]  FT_LINK_DOWN    = 4'd4;

  // OPERATIONS (dispatcher to engines)
  typedef enum logic [2:0] {
    OP_EVENT  = 3'd0,
    OP_MARKER = 3'd1,
    OP_SCRUB  = 3'd2,
    OP_CLEAR  = 3'd3,
    OP_SWAP   = 3'd4,
    OP_MARK   = 3'd5
  } op_kind_t;

  typedef struct packed {
    op_kind_t                       kind;
    logic [7:0]                     x;      // event x, or 5*column+2 for scrub and clear
    logic [6:0]                     y;      // event y, or 5*row+2 for scrub and clear
    logic                           pol;
    logic [31:0]                    time_us;
    logic [MAPS-1:0][STAMP_BITS-1:0] stamp; // tick modulo 128, per map
    logic [MAPS-1:0]                clear;  // clear: write (0, stamp) unconditionally
    logic [3:0]                     aux;    // mark: kind; swap: maps cleared
  } op_t;

  // Fire-mask FIFO entry, one per event, marker, swap or mark
  typedef struct packed {
    op_kind_t    kind;
    logic [7:0]  x;
    logic [6:0]  y;
    logic [31:0] time_us;
    logic [3:0]  aux;
  } entry_t;

  // OUTPUT WORD (32 bits)
  // feature : {1'b1, map[1:0], X[7:0], Y[6:0], late, time[12:0]}
  // control : {1'b0, type[3:0], group, payload[25:0]}
  localparam logic [3:0] OW_MARKER     = 4'd0;  // payload time[25:0]
  localparam logic [3:0] OW_SWAP       = 4'd1;  // payload {maps cleared[3:0], 9'd0, time[12:0]}
  localparam logic [3:0] OW_READ_DATA  = 4'd2;  // payload address[15:0]; next word is the data
  localparam logic [3:0] OW_WRITE_ACK  = 4'd3;  // payload address[15:0]
  localparam logic [3:0] OW_REG_ERROR  = 4'd4;  // payload {code[3:0], 6'd0, address[15:0]}
  localparam logic [3:0] OW_STATUS     = 4'd5;  // payload status[25:0]
  localparam logic [3:0] OW_MARK       = 4'd6;  // payload {kind[3:0], 9'd0, time[12:0]}; a marker follows

  localparam logic [3:0] ERR_IN_RESET  = 4'd1;
  localparam logic [3:0] ERR_TIMEOUT   = 4'd2;
  localparam logic [3:0] ERR_DECODE    = 4'd3;
  localparam logic [3:0] ERR_SWAP_PENDING = 4'd4;

  // HOST COMMAND WORD
  // {2'b01 write / 2'b10 read, 14'd0, address[15:0]}; a write is followed by its data word
  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ  = 2'b10;

  // REGISTER MAP, domain in address[15:12]
  localparam logic [3:0] DOM_USB  = 4'h0;
  localparam logic [3:0] DOM_HR   = 4'h1;
  localparam logic [3:0] DOM_ENG  = 4'h2;
  localparam logic [3:0] DOM_RX_A = 4'h4;
  localparam logic [3:0] DOM_RX_B = 4'h5;

  localparam logic [15:0] R_ID            = 16'h0000;
  localparam logic [15:0] R_CONFIG        = 16'h0001;
  localparam logic [15:0] R_SOFT_RESET    = 16'h0002;
  localparam logic [15:0] R_STATUS        = 16'h0003;
  localparam logic [15:0] R_STATUS_CLEAR  = 16'h0004;
  localparam logic [15:0] R_SCRATCH       = 16'h0005;
  localparam logic [15:0] R_FLASH_CTRL    = 16'h0008;
  localparam logic [15:0] R_FLASH_DATA    = 16'h0009;
  localparam logic [15:0] R_REBOOT        = 16'h000A;

  localparam logic [15:0] R_TIME          = 16'h1000;
  localparam logic [15:0] R_LINK_STATE    = 16'h1001;
  localparam logic [15:0] R_DROPS_A       = 16'h1002;
  localparam logic [15:0] R_DROPS_B       = 16'h1003;
  localparam logic [15:0] R_LINK_DOWNS_A  = 16'h1004;
  localparam logic [15:0] R_LINK_DOWNS_B  = 16'h1005;
  localparam logic [15:0] R_RING_WORDS_A  = 16'h1006;
  localparam logic [15:0] R_RING_WORDS_B  = 16'h1007;
  localparam logic [15:0] R_RING_PEAK_A   = 16'h1008;
  localparam logic [15:0] R_RING_PEAK_B   = 16'h1009;
  localparam logic [15:0] R_SPILLED_A     = 16'h100A;
  localparam logic [15:0] R_SPILLED_B     = 16'h100B;
  localparam logic [15:0] R_HR_TRAIN_A    = 16'h100C;
  localparam logic [15:0] R_HR_TRAIN_B    = 16'h100D;
  localparam logic [15:0] R_RING_LIMIT_A  = 16'h100E;
  localparam logic [15:0] R_RING_LIMIT_B  = 16'h100F;

  localparam logic [15:0] R_SOURCE        = 16'h2000;
  localparam logic [15:0] R_ENG_TIME_A    = 16'h2001;
  localparam logic [15:0] R_ENG_TIME_B    = 16'h2002;
  localparam logic [15:0] R_STALLS_A      = 16'h2003;
  localparam logic [15:0] R_STALLS_B      = 16'h2004;
  localparam logic [15:0] R_EVENTS_A      = 16'h2005;
  localparam logic [15:0] R_EVENTS_B      = 16'h2006;
  localparam logic [15:0] R_MERGE_WINDOW  = 16'h2007;
  localparam logic [15:0] R_SWAP_TIME     = 16'h2008;
  localparam logic [15:0] R_SWAP_ARM      = 16'h2009;
  localparam logic [15:0] R_DISCARDS_A    = 16'h200A;
  localparam logic [15:0] R_DISCARDS_B    = 16'h200B;
  localparam logic [15:0] R_SCRUBS_A      = 16'h200C;
  localparam logic [15:0] R_SCRUBS_B      = 16'h200D;
  localparam logic [15:0] R_OPS_A         = 16'h200E;
  localparam logic [15:0] R_OPS_B         = 16'h200F;
  localparam logic [15:0] R_IDLE_A        = 16'h2010;
  localparam logic [15:0] R_IDLE_B        = 16'h2011;
  localparam logic [15:0] R_IN_DROPS_A    = 16'h2012;
  localparam logic [15:0] R_IN_DROPS_B    = 16'h2013;
  localparam logic [15:0] R_LIMIT_BASE    = 16'h2014;  // + map, {k[3:0], N[15:0]}
  localparam logic [15:0] R_MASK_DROPS_BASE  = 16'h2018;  // + map
  localparam logic [15:0] R_LIMIT_DROPS_BASE = 16'h201C;  // + map
  localparam logic [15:0] R_MASK_BASE     = 16'h2200;  // + map*128 + word, tiles 16*word to 16*word+15
  localparam int          MASK_WORDS      = 75;
  localparam logic [15:0] R_KERNEL_BASE   = 16'h2100;  // + map*64 + offset below
  localparam logic [5:0]  K_TAP0          = 6'h00;     // polarity 0 taps, 5*i+j for dx=i-2, dy=j-2
  localparam logic [5:0]  K_TAP1          = 6'h20;     // polarity 1 taps
  localparam logic [5:0]  K_THRESHOLD     = 6'h3E;
  localparam logic [5:0]  K_TICK_SHIFT    = 6'h3F;

  localparam logic [11:0] R_RX_ALIGN      = 12'h000;
  localparam logic [11:0] R_RX_CHECK_ERR  = 12'h001;
  localparam logic [11:0] R_RX_ORDER_ERR  = 12'h002;
  localparam logic [11:0] R_RX_RANGE_ERR  = 12'h003;
  localparam logic [11:0] R_RX_WORDS      = 12'h004;
  localparam logic [11:0] R_RX_EVENTS     = 12'h005;
  localparam logic [11:0] R_RX_LOST       = 12'h006;

  localparam logic [31:0] ID_VALUE      = 32'h5459_574E;  // "TYWN"
  localparam logic [31:0] REBOOT_MAGIC  = 32'h5245_424F;  // "REBO"

endpackage
