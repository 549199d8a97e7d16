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
  } command_rec_t;

  typedef struct {
    longint t_ns;
    bit     hold;
  } backpressure_rec_t;

  event_rec_t        events_a[$], events_b[$];
  link_rec_t         link_ops_a[$], link_ops_b[$];
  command_rec_t      commands[$];
  backpressure_rec_t backpressure[$];

  // SENT EVENTS
  // may_lose marks events sent before the first link up, or that a link drop, a lock loss or a
  // soft reset can take out
  typedef struct {
    longint      t_ns;
    int unsigned now_us;
    logic [15:0] word;
    bit          may_lose;
  } sent_rec_t;

  sent_rec_t sent_a[$], sent_b[$];
  longint    link_losses[$];  // times of D records and of F records long enough to drop lock
  longint    first_link_up_ns[2] = '{-1, -1};
  int        corrupted_events[2];
  int        events_not_sent[2];

  // DISPATCHER TAP
  typedef struct {
    longint      t_ns;
    logic [15:0] word;
    int unsigned tap_time;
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
  } pending_rec_t;

  pending_rec_t pending[$];
  int           reset_acks_lost;
  int           responses_ok;
  int           response_errors;
  int           unmatched_responses;
  logic [31:0]  read_values[logic [15:0]];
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

  // Soft reset windows, in ns, that allow losses on a sensor
  typedef struct {
    longint start_ns;
    longint end_ns;
  } window_t;

  window_t loss_windows_a[$], loss_windows_b[$];

  function automatic bit in_loss_window(input int sensor, input longint t_ns);
    window_t windows[$];
    windows = (sensor == 0) ? loss_windows_a : loss_windows_b;
    foreach (windows[i])
      if (t_ns >= windows[i].start_ns && t_ns <= windows[i].end_ns) return 1'b1;
    return 1'b0;
  endfunction

endpackage
