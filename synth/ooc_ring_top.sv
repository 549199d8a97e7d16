// HyperRAM controller and its spill ring joined as in a channel, for out-of-context timing.
module ooc_ring_top (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] ring_limit,
  input  logic        stage_valid,
  input  logic [15:0] stage_word,
  output logic        stage_room,
  output logic        stage_fits_group,
  output logic        word_valid,
  output logic [15:0] word_data,
  input  logic        word_ready,
  output logic        empty,
  output logic [22:0] ring_words,
  output logic [22:0] ring_peak,
  input  logic        ring_peak_clear,
  output logic [31:0] spilled,
  output logic        ready,
  output logic [31:0] train_status,
  output logic [15:0] dq_out,
  output logic        dq_oe,
  output logic [1:0]  rwds_out,
  output logic        rwds_oe,
  output logic        cs_n,
  output logic        ck_en,
  output logic        hr_reset_n,
  input  logic [15:0] dq_in,
  input  logic [1:0]  rwds_in,
  output logic [6:0]  delay_tap,
  output logic        delay_load
);

  logic        req_valid, req_write, req_ready, wr_read, rd_valid, done;
  logic [15:0] req_burst, wr_data, rd_data;
  logic [5:0]  wr_index;

  spill_ring u_ring (
    .clk             (clk),
    .rst             (rst),
    .ring_limit      (ring_limit),
    .stage_valid     (stage_valid),
    .stage_word      (stage_word),
    .stage_room      (stage_room),
    .stage_fits_group(stage_fits_group),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .empty           (empty),
    .ring_words      (ring_words),
    .ring_peak       (ring_peak),
    .ring_peak_clear (ring_peak_clear),
    .spilled         (spilled),
    .hr_req_valid    (req_valid),
    .hr_req_write    (req_write),
    .hr_req_burst    (req_burst),
    .hr_req_ready    (req_ready),
    .hr_wr_read      (wr_read),
    .hr_wr_index     (wr_index),
    .hr_wr_data      (wr_data),
    .hr_rd_valid     (rd_valid),
    .hr_rd_data      (rd_data),
    .hr_done         (done)
  );

  hyperram_ctrl u_hyperram (
    .clk         (clk),
    .rst         (rst),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_burst   (req_burst),
    .req_ready   (req_ready),
    .wr_read     (wr_read),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .done        (done),
    .ready       (ready),
    .train_status(train_status),
    .dq_out      (dq_out),
    .dq_oe       (dq_oe),
    .rwds_out    (rwds_out),
    .rwds_oe     (rwds_oe),
    .cs_n        (cs_n),
    .ck_en       (ck_en),
    .hr_reset_n  (hr_reset_n),
    .dq_in       (dq_in),
    .rwds_in     (rwds_in),
    .delay_tap   (delay_tap),
    .delay_load  (delay_load)
  );

endmodule
