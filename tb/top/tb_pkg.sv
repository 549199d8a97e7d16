// Records common to the top-level testbench: case stimulus, sent words, taps and bridge output.
package tb_pkg;

  // CASE RECORDS
  typedef struct {
    longint t_ns;
    int     x;
    int     y;
    int     pol;
  } event_rec_t;

  typedef struct {
    longint t_ns;
    byte    kind;     // "D", "U" or "F"
    int     count;    // F only
  } link_rec_t;

  typedef struct {
    longint      t_ns;
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    bit          check;      // a read whose data must equal expected
    logic [31:0] expected;
  } command_rec_t;

  typedef struct {
    longint t_ns;
    bit     hold;
  } backpressure_rec_t;

  typedef struct {
    longint t_ns;
    bit     on;       // TXE# high on every other cycle
  } toggle_rec_t;

  event_rec_t        events_a[$], events_b[$];
  link_rec_t         link_ops_a[$], link_ops_b[$];
  command_rec_t      commands[$];
  backpressure_rec_t backpressure[$];
  toggle_rec_t       txe_toggles[$];

  // SENT EVENTS
  // may_lose marks events sent before the first link up, or that a link drop or a lock loss can
  // take out. Losses to a soft reset are judged at the end from the recorded resets.
  typedef struct {
    longint      t_ns;
    longint      last_bit_ns;
    int unsigned now_us;
    logic [15:0] word;
    bit          may_lose;
  } sent_rec_t;

  sent_rec_t sent_a[$], sent_b[$];

  // An event whose last bit left the pins this long before a link stops or its receiver resets
  // may still be in the receiver, the rx slice or the rx FIFO
  localparam longint RX_PIPELINE_NS = 300;
  longint    link_losses[$];  // times of D records and of F records long enough to drop lock
  int        link_loss_sensors[$];
  longint    first_link_up_ns[2] = '{-1, -1};
  longint    link_up_ns_a[$], link_up_ns_b[$];
  int        corrupted_events[2];
  int        events_not_sent[2];

  // DISPATCHER TAP
  typedef struct {
    longint      t_ns;
    logic [15:0] word;
    int unsigned tap_time;
    int          model_line;  // line of the model input that carries the word
  } tap_rec_t;

  tap_rec_t taps_a[$], taps_b[$];

  // BRIDGE OUTPUT
  typedef struct {
    longint      t_ns;
    logic [31:0] word;
  } out_rec_t;

  out_rec_t out_words[$];
  int       out_fd;

  // REGISTER TRAFFIC
  typedef struct {
    longint      t_ns;
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    bit          check;
    logic [31:0] expected;
  } pending_rec_t;

  pending_rec_t pending[$];

  // Host view of each usb reset release after power-on
  typedef struct {
    longint t_ns;
    bit     command_waiting;   // RXF# low at the first edge after the release
    int     first_read_cycle;  // edges after the release until a word moved to the module, -1 for none
  } release_rec_t;

  release_rec_t usb_releases[$];
  int           reset_acks_lost;
  int           responses_ok;
  int           response_errors;
  int           unmatched_responses;
  logic [31:0]  read_values[logic [15:0]];
  int           reads_checked;
  int           read_mismatches;
  string        first_read_mismatch;
  int           read_errors[logic [15:0]];

  // The usb domain may reset before the acknowledge of the write that reset it has moved
  function automatic bit resets_usb(input pending_rec_t rec);
    return rec.write && rec.addr == snn_pkg::R_SOFT_RESET && rec.data[4];
  endfunction

  // CHECK RESULTS
  int checks_passed;
  int checks_failed;

  function automatic void report_check(input string name, input bit ok, input string detail);
    if (ok) checks_passed++;
    else checks_failed++;
    $display("CHECK %s %s %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  // SOFT RESETS
  // Domains in R_SOFT_RESET bit order
  typedef enum int {DOMAIN_RX_A, DOMAIN_RX_B, DOMAIN_HR, DOMAIN_ENG, DOMAIN_USB} domain_t;

  typedef struct {
    domain_t domain;
    longint  assert_ns;
    longint  release_ns;
    int      lost[2];     // events of each sensor charged to this reset
  } reset_rec_t;

  reset_rec_t resets[$];
  int         soft_reset_writes[5];

  function automatic string domain_name(input domain_t domain);
    case (domain)
      DOMAIN_RX_A: return "rx_a";
      DOMAIN_RX_B: return "rx_b";
      DOMAIN_HR:   return "hr";
      DOMAIN_ENG:  return "eng";
      default:     return "usb";
    endcase
  endfunction

endpackage
