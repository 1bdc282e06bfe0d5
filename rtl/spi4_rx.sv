// SPI-4.2 sink

module spi4_rx
  import brg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_seen,
  input  logic         scan_en,
  input  logic [127:0] spi_rdat,
  input  logic [7:0]   spi_rctl,
  output logic         entry_valid,
  output entry_t       entry,
  input  logic         entry_ready,
  output logic         in_sync,
  output logic [15:0]  dip4_err_gray,
  output logic [15:0]  sync_loss_gray,
  output logic [15:0]  proto_err_gray,
  output logic [15:0]  overflow_gray
);

  logic [7:0][15:0]      lane_word;
  logic [7:0]            lane_data;
  logic [7:0]            lane_ustart;
  logic [7:0]            lane_bstart;
  logic [7:0]            lane_first;
  logic [7:0][CH_W-1:0]  lane_port;
  logic [7:0][1:0]       lane_rank;
  logic [7:0][2:0]       lane_unit;
  logic [7:0]            lane_end;
  logic [7:0]            lane_eop;
  logic [7:0]            lane_err;
  logic [7:0][3:0]       lane_bytes;
  logic [N_CHAN-1:0]     abort_set;
  logic                  dip4_event;
  logic                  sync_loss_event;
  logic                  proto_event;
  logic                  overflow_event;

  spi4_rx_decode u_decode (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_seen   (core_rst_seen),
    .spi_rdat        (spi_rdat),
    .spi_rctl        (spi_rctl),
    .lane_word       (lane_word),
    .lane_data       (lane_data),
    .lane_ustart     (lane_ustart),
    .lane_bstart     (lane_bstart),
    .lane_first      (lane_first),
    .lane_port       (lane_port),
    .lane_rank       (lane_rank),
    .lane_unit       (lane_unit),
    .lane_end        (lane_end),
    .lane_eop        (lane_eop),
    .lane_err        (lane_err),
    .lane_bytes      (lane_bytes),
    .abort_set       (abort_set),
    .in_sync         (in_sync),
    .dip4_event      (dip4_event),
    .sync_loss_event (sync_loss_event),
    .proto_event     (proto_event)
  );

  // Each slot holds one 16-byte unit. One-word last bursts of every port
  // back to back leave 3/4 N_CHAN units queued, and 65-byte packets arriving
  // while those drain raise this by 20/17. Four slots more cover the unit
  // being filled, the packing stage and pauses of the crossing FIFO, and
  // the count is rounded up to even for the two banks.
  localparam int BACKLOG = (15 * N_CHAN + 16) / 17;
  localparam int SLOTS = (BACKLOG + 4 + 1) / 2 * 2;
  localparam int SLOT_W = $clog2(SLOTS);

  logic [1:0]                  pop;
  logic [SLOT_W:0]             used;
  logic [7:0][15:0]            slot_word;
  logic [SLOTS-1:0][7:0]       slot_write;
  slot_meta_t [SLOTS-1:0]      slot_meta;
  logic [3:0][SLOT_W-1:0]      ahead;
  slot_meta_t [3:0]            ahead_next;
  logic [1:0]                  unit_live;
  logic [1:0][CH_W-1:0]        unit_port;
  logic [1:0]                  unit_sop;
  logic [1:0]                  unit_eop;
  logic [1:0]                  unit_err;
  logic [1:0]                  unit_abort;
  logic [1:0][3:0]             unit_bytes;
  logic [1:0][2:0]             unit_rot;
  logic [1:0][7:0][15:0]       unit_lanes;
  logic [1:0]                  take;

  spi4_rx_align #(.SLOTS(SLOTS)) u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_seen  (core_rst_seen),
    .lane_word      (lane_word),
    .lane_data      (lane_data),
    .lane_ustart    (lane_ustart),
    .lane_bstart    (lane_bstart),
    .lane_first     (lane_first),
    .lane_port      (lane_port),
    .lane_rank      (lane_rank),
    .lane_unit      (lane_unit),
    .lane_end       (lane_end),
    .lane_eop       (lane_eop),
    .lane_err       (lane_err),
    .lane_bytes     (lane_bytes),
    .abort_set      (abort_set),
    .pop            (pop),
    .used           (used),
    .slot_word      (slot_word),
    .slot_write     (slot_write),
    .slot_meta      (slot_meta),
    .ahead          (ahead),
    .ahead_next     (ahead_next),
    .overflow_event (overflow_event)
  );

  spi4_rx_queue #(.SLOTS(SLOTS)) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_seen (core_rst_seen),
    .scan_en       (scan_en),
    .slot_word     (slot_word),
    .slot_write    (slot_write),
    .slot_meta     (slot_meta),
    .ahead         (ahead),
    .ahead_next    (ahead_next),
    .used          (used),
    .pop           (pop),
    .unit_live     (unit_live),
    .unit_port     (unit_port),
    .unit_sop      (unit_sop),
    .unit_eop      (unit_eop),
    .unit_err      (unit_err),
    .unit_abort    (unit_abort),
    .unit_bytes    (unit_bytes),
    .unit_rot      (unit_rot),
    .unit_lanes    (unit_lanes),
    .take          (take)
  );

  spi4_rx_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_seen (core_rst_seen),
    .scan_en       (scan_en),
    .unit_live     (unit_live),
    .unit_port     (unit_port),
    .unit_sop      (unit_sop),
    .unit_eop      (unit_eop),
    .unit_err      (unit_err),
    .unit_abort    (unit_abort),
    .unit_bytes    (unit_bytes),
    .unit_rot      (unit_rot),
    .unit_lanes    (unit_lanes),
    .take          (take),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_ready   (entry_ready)
  );

  // Count events since the core reset. The sink's own reset leaves the
  // counts alone, so that their Gray values step one bit at a time into
  // core_clk.
  logic [15:0] unused_dip4_count;
  logic [15:0] unused_sync_loss_count;
  logic [15:0] unused_proto_count;
  logic [15:0] unused_overflow_count;

  brg_gray_count #(.WIDTH(16), .SETTLE_INC(1'b1)) u_dip4_count (
    .clk   (clk),
    .rst_n (1'b1),
    .clear (core_rst_seen),
    .inc   (dip4_event),
    .count (unused_dip4_count),
    .gray  (dip4_err_gray)
  );

  brg_gray_count #(.WIDTH(16), .SETTLE_INC(1'b1)) u_sync_loss_count (
    .clk   (clk),
    .rst_n (1'b1),
    .clear (core_rst_seen),
    .inc   (sync_loss_event),
    .count (unused_sync_loss_count),
    .gray  (sync_loss_gray)
  );

  brg_gray_count #(.WIDTH(16), .SETTLE_INC(1'b1)) u_proto_count (
    .clk   (clk),
    .rst_n (1'b1),
    .clear (core_rst_seen),
    .inc   (proto_event),
    .count (unused_proto_count),
    .gray  (proto_err_gray)
  );

  brg_gray_count #(.WIDTH(16), .SETTLE_INC(1'b1)) u_overflow_count (
    .clk   (clk),
    .rst_n (1'b1),
    .clear (core_rst_seen),
    .inc   (overflow_event),
    .count (unused_overflow_count),
    .gray  (overflow_gray)
  );

endmodule
