// SPI-4.2 to Interlaken ingress bridge

module elaeagnus_brg
  import brg_pkg::*;
(
  // west edge: SPI-4.2 receive data path
  input  logic         spi_rclk,
  input  logic [127:0] spi_rdat,
  input  logic [7:0]   spi_rctl,

  // west edge: SPI-4.2 status path
  output logic         spi_tsclk,
  output logic [1:0]   spi_tstat,

  // east edge: Interlaken PCS
  output logic [127:0] ilk_tx_data,
  output logic [1:0]   ilk_tx_ctrl,
  output logic         ilk_tx_valid,
  input  logic         ilk_tx_ready,

  // east edge: out-of-band flow control
  input  logic         fc_clk,
  input  logic         fc_data,
  input  logic         fc_sync,

  // north edge: APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // north edge: clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         spi_rst_n,
  input  logic         fc_rst_n,

  // north edge: scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement; the outputs stand here tied low.
  assign scan_out = '0;

  // ---------------------------------------------------------------
  // clocks

  logic clk_core;
  logic clk_spi;
  logic clk_fc;
  logic clk_apb;
  logic clk_ts;
  logic tsclk_div;
  logic rst_core_n;
  logic rst_spi_n;
  logic rst_fc_n;
  logic rst_apb_n;
  logic rst_ts_n;

  brg_clk_mux u_core_clk_mux (.clk_func(core_clk), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(clk_core));
  brg_clk_mux u_spi_clk_mux  (.clk_func(spi_rclk), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(clk_spi));
  brg_clk_mux u_fc_clk_mux   (.clk_func(fc_clk),   .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(clk_fc));
  brg_clk_mux u_apb_clk_mux  (.clk_func(pclk),     .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(clk_apb));

  brg_clk_div2 u_ts_div (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .clk_div (tsclk_div)
  );

  brg_clk_mux u_ts_clk_mux (.clk_func(tsclk_div), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(clk_ts));

  // forward the status clock
  assign spi_tsclk = tsclk_div;

  // ---------------------------------------------------------------
  // resets

  // The receiver decodes with the map and fc_blocks, which the core reset
  // clears at once, so the core reset holds the receiver in reset too.
  logic fc_rx_rst_in_n;

  assign fc_rx_rst_in_n = fc_rst_n & core_rst_n;

  brg_rst_sync u_core_rst_sync (.clk(clk_core), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(rst_core_n));
  brg_rst_sync u_spi_rst_sync  (.clk(clk_spi),  .rst_in_n(spi_rst_n),  .scan_mode(scan_mode), .rst_out_n(rst_spi_n));
  brg_rst_sync u_fc_rst_sync   (.clk(clk_fc),   .rst_in_n(fc_rx_rst_in_n), .scan_mode(scan_mode), .rst_out_n(rst_fc_n));
  brg_rst_sync u_apb_rst_sync  (.clk(clk_apb),  .rst_in_n(presetn),    .scan_mode(scan_mode), .rst_out_n(rst_apb_n));
  brg_rst_sync u_ts_rst_sync   (.clk(clk_ts),   .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(rst_ts_n));

  // A reset of the far side of a crossing is seen through a plain
  // synchronizer. The views of the core reset have no reset of their own,
  // because the sink, the FIFO's write side and the event counts must see
  // a core reset even while their own domain is in reset. The echo tells
  // the FIFO's read side that the write side has seen the core reset.
  logic spi_rst_seen_core;
  logic fc_rst_seen_core;
  logic core_rst_seen_spi;
  logic core_rst_seen_fc;
  logic core_rst_echo;

  brg_sync2 u_spi_rst_seen_core (.clk(clk_core), .rst_n(rst_core_n), .d(~rst_spi_n),  .q(spi_rst_seen_core));
  brg_sync2 u_fc_rst_seen_core  (.clk(clk_core), .rst_n(rst_core_n), .d(~rst_fc_n),   .q(fc_rst_seen_core));
  brg_sync2 u_core_rst_seen_spi (.clk(clk_spi),  .rst_n(1'b1),       .d(~rst_core_n), .q(core_rst_seen_spi));
  brg_sync2 u_core_rst_seen_fc  (.clk(clk_fc),   .rst_n(1'b1),       .d(~rst_core_n), .q(core_rst_seen_fc));
  brg_sync2 u_core_rst_echo     (.clk(clk_core), .rst_n(1'b1),       .d(core_rst_seen_spi), .q(core_rst_echo));

  // ---------------------------------------------------------------
  // SPI-4.2 sink, spi_rclk

  entry_t     rx_entry;
  logic       rx_entry_valid;
  logic       rx_entry_ready;
  logic       rx_in_sync;
  logic [15:0] rx_dip4_err_gray;
  logic [15:0] rx_sync_loss_gray;
  logic [15:0] rx_proto_err_gray;
  logic [15:0] rx_overflow_gray;

  spi4_rx u_spi4_rx (
    .clk               (clk_spi),
    .rst_n             (rst_spi_n),
    .core_rst_seen     (core_rst_seen_spi),
    .scan_en           (scan_en),
    .spi_rdat          (spi_rdat),
    .spi_rctl          (spi_rctl),
    .entry_valid       (rx_entry_valid),
    .entry             (rx_entry),
    .entry_ready       (rx_entry_ready),
    .in_sync           (rx_in_sync),
    .dip4_err_gray     (rx_dip4_err_gray),
    .sync_loss_gray    (rx_sync_loss_gray),
    .proto_err_gray     (rx_proto_err_gray),
    .overflow_gray     (rx_overflow_gray)
  );

  // ---------------------------------------------------------------
  // crossing FIFO, spi_rclk to core_clk

  entry_t fifo_entry;
  logic   fifo_valid;
  logic   fifo_pop;
  logic [3:0] fifo_level;

  brg_cdc_fifo u_cdc_fifo (
    .wr_clk        (clk_spi),
    .wr_rst_n      (rst_spi_n),
    .wr_peer_rst   (core_rst_seen_spi),
    .wr_valid      (rx_entry_valid),
    .wr_entry      (rx_entry),
    .wr_ready      (rx_entry_ready),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core_n),
    .rd_peer_rst   (spi_rst_seen_core),
    .rd_clear      (core_rst_echo),
    .rd_valid      (fifo_valid),
    .rd_entry      (fifo_entry),
    .rd_pop        (fifo_pop),
    .rd_level      (fifo_level),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------
  // register file and APB, core_clk and pclk

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;

  brg_apb_if u_apb_if (
    .pclk          (clk_apb),
    .prst_n        (rst_apb_n),
    .core_rst_n_far(rst_core_n),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .apb_rst_n_far (rst_apb_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  logic [N_CHAN-1:0]             cfg_enable;
  logic [N_CHAN-1:0][ADDR_W-1:0] cfg_base;
  logic [N_CHAN-1:0][ADDR_W:0]   cfg_size;
  logic [N_CHAN-1:0][11:0]       cfg_quantum;
  logic [N_CHAN-1:0][7:0]        cfg_map;
  logic [N_CHAN-1:0][ADDR_W:0]   cfg_thr_low;
  logic [N_CHAN-1:0][ADDR_W:0]   cfg_thr_high;
  logic [1:0]                    cfg_fc_blocks;
  logic                          cfg_egress_en;

  logic [N_CHAN-1:0][ADDR_W:0]   occupancy;
  logic [N_CHAN-1:0]             open_packet;
  logic [N_CHAN-1:0]             map_toggle;
  logic [N_CHAN-1:0]             map_pending;
  logic [N_CHAN-1:0]             xon_core;
  brg_stats_t                    stats;

  logic ev_pkt_in;
  logic ev_runt;
  logic ev_overflow;
  logic ev_disabled;
  logic ev_pkt_out;
  logic ev_cancel;
  logic ev_tag_err;
  logic [15:0] dip4_err_gray_core;
  logic [15:0] sync_loss_gray_core;
  logic [15:0] proto_err_gray_core;
  logic [15:0] rx_overflow_gray_core;
  logic        rx_in_sync_core;
  logic [15:0] fc_crc_err_gray_core;

  assign stats.pkt_in = ev_pkt_in;
  assign stats.runt = ev_runt;
  assign stats.overflow = ev_overflow;
  assign stats.disabled = ev_disabled;
  assign stats.pkt_out = ev_pkt_out;
  assign stats.cancel = ev_cancel;
  assign stats.tag_err = ev_tag_err;
  assign stats.dip4_err_gray = dip4_err_gray_core;
  assign stats.sync_loss_gray = sync_loss_gray_core;
  assign stats.proto_err_gray = proto_err_gray_core;
  assign stats.rx_overflow_gray = rx_overflow_gray_core;
  assign stats.fc_crc_err_gray = fc_crc_err_gray_core;
  assign stats.rx_in_sync = rx_in_sync_core;

  brg_regs u_regs (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .cfg_enable     (cfg_enable),
    .cfg_base       (cfg_base),
    .cfg_size       (cfg_size),
    .cfg_quantum    (cfg_quantum),
    .cfg_map        (cfg_map),
    .cfg_thr_low    (cfg_thr_low),
    .cfg_thr_high   (cfg_thr_high),
    .cfg_fc_blocks  (cfg_fc_blocks),
    .cfg_egress_en  (cfg_egress_en),
    .map_toggle     (map_toggle),
    .map_pending    (map_pending),
    .fc_rst_seen    (fc_rst_seen_core),
    .occupancy      (occupancy),
    .open_packet    (open_packet),
    .xon            (xon_core),
    .fifo_level     (fifo_level),
    .stats          (stats)
  );

  // ---------------------------------------------------------------
  // buffer writer, core_clk

  logic [1:0]                    buf_wr_en;
  logic [1:0][BANK_ADDR_W-1:0]   buf_wr_addr;
  logic [1:0][WORD_BITS-1:0]     buf_wr_data;
  logic                          tag_wr_en;
  logic [ADDR_W-1:0]             tag_wr_addr;
  tag_t                          tag_wr_data;

  ptr_t [N_CHAN-1:0]             wr_ptr;
  end_ptr_t [N_CHAN-1:0]         end_tail;
  logic                          ring_wr_en;
  logic [CH_W-1:0]               ring_wr_chan;
  logic [RING_W-1:0]             ring_wr_index;
  end_t                          ring_wr_data;

  logic                          free_valid;
  logic [CH_W-1:0]               free_chan;
  logic [4:0]                    free_words;
  logic                          free_eop;

  brg_buf_write u_buf_write (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .spi_rst_seen   (spi_rst_seen_core),
    .fifo_valid     (fifo_valid),
    .fifo_entry     (fifo_entry),
    .fifo_pop       (fifo_pop),
    .cfg_enable     (cfg_enable),
    .cfg_base       (cfg_base),
    .cfg_size       (cfg_size),
    .buf_wr_en      (buf_wr_en),
    .buf_wr_addr    (buf_wr_addr),
    .buf_wr_data    (buf_wr_data),
    .tag_wr_en      (tag_wr_en),
    .tag_wr_addr    (tag_wr_addr),
    .tag_wr_data    (tag_wr_data),
    .wr_ptr         (wr_ptr),
    .end_tail       (end_tail),
    .ring_wr_en     (ring_wr_en),
    .ring_wr_chan   (ring_wr_chan),
    .ring_wr_index  (ring_wr_index),
    .ring_wr_data   (ring_wr_data),
    .free_valid     (free_valid),
    .free_chan      (free_chan),
    .free_words     (free_words),
    .occupancy      (occupancy),
    .open_packet    (open_packet),
    .ev_pkt_in      (ev_pkt_in),
    .ev_runt        (ev_runt),
    .ev_overflow    (ev_overflow),
    .ev_disabled    (ev_disabled)
  );

  // ---------------------------------------------------------------
  // packet-end ring, core_clk

  logic [RING_W-1:0]             ring_rd_index;
  end_t                          ring_rd_data;

  brg_end_ring u_end_ring (
    .clk            (clk_core),
    .wr_en          (ring_wr_en),
    .wr_index       (ring_wr_index),
    .wr_data        (ring_wr_data),
    .rd_index       (ring_rd_index),
    .rd_data        (ring_rd_data)
  );

  // ---------------------------------------------------------------
  // buffer memories, core_clk

  logic                          buf_rd_en;
  logic [ADDR_W-1:0]             buf_rd_addr;
  logic [WORD_BITS-1:0]          buf_rd_data;
  tag_t                          buf_rd_tag;

  brg_buffer u_buffer (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .wr_en          (buf_wr_en),
    .wr_addr        (buf_wr_addr),
    .wr_data        (buf_wr_data),
    .tag_wr_en      (tag_wr_en),
    .tag_wr_addr    (tag_wr_addr),
    .tag_wr_data    (tag_wr_data),
    .rd_en          (buf_rd_en),
    .rd_addr        (buf_rd_addr),
    .rd_data        (buf_rd_data),
    .rd_tag         (buf_rd_tag)
  );

  // ---------------------------------------------------------------
  // flow control, fc_clk, and its synchronizers into core_clk

  logic [N_CHAN-1:0] xon_fc;
  logic [N_CHAN-1:0] xon_sync;
  logic [N_CHAN-1:0] map_seen_fc;
  logic [N_CHAN-1:0] map_seen_sync;
  logic [N_CHAN-1:0] map_seen_core;
  logic [15:0]       fc_crc_err_gray;

  ilk_fc_rx u_fc_rx (
    .clk            (clk_fc),
    .rst_n          (rst_fc_n),
    .core_rst_seen  (core_rst_seen_fc),
    .fc_data        (fc_data),
    .fc_sync        (fc_sync),
    .cfg_map        (cfg_map),
    .cfg_blocks     (cfg_fc_blocks),
    .map_toggle     (map_toggle),
    .map_seen       (map_seen_fc),
    .xon            (xon_fc),
    .crc_err_gray   (fc_crc_err_gray)
  );

  brg_sync2 #(.WIDTH(N_CHAN)) u_xon_sync (.clk(clk_core), .rst_n(rst_core_n), .d(xon_fc), .q(xon_sync));
  brg_sync2 #(.WIDTH(N_CHAN)) u_map_seen_sync (.clk(clk_core), .rst_n(rst_core_n), .d(map_seen_fc), .q(map_seen_sync));

  // Mask a port's XON from its map change until the receiver's answer
  // arrives. The answer takes one stage more than XON, so that the XON
  // that the receiver drops with it is seen first.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      map_seen_core <= '0;
    end else begin
      map_seen_core <= map_seen_sync;
    end
  end

  assign map_pending = map_toggle ^ map_seen_core;

  // Register the masked XON beside its users. The mask comes from the
  // register file across the die, and in front of the pick it made the
  // longest core_clk path. XON and its mask pass the same register, so the
  // answer still arrives a stage after the XON that it drops.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xon_core <= '0;
    end else begin
      xon_core <= xon_sync & ~map_pending;
    end
  end

  brg_sync2 #(.WIDTH(16)) u_fc_err_sync (.clk(clk_core), .rst_n(rst_core_n), .d(fc_crc_err_gray), .q(fc_crc_err_gray_core));

  // sink counters into core_clk
  brg_sync2 #(.WIDTH(16)) u_dip4_sync     (.clk(clk_core), .rst_n(rst_core_n), .d(rx_dip4_err_gray),  .q(dip4_err_gray_core));
  brg_sync2 #(.WIDTH(16)) u_sync_loss_sync(.clk(clk_core), .rst_n(rst_core_n), .d(rx_sync_loss_gray), .q(sync_loss_gray_core));
  brg_sync2 #(.WIDTH(16)) u_proto_err_sync(.clk(clk_core), .rst_n(rst_core_n), .d(rx_proto_err_gray),  .q(proto_err_gray_core));
  brg_sync2 #(.WIDTH(16)) u_rx_ovf_sync   (.clk(clk_core), .rst_n(rst_core_n), .d(rx_overflow_gray),  .q(rx_overflow_gray_core));
  brg_sync2 #(.WIDTH(1))  u_in_sync_core  (.clk(clk_core), .rst_n(rst_core_n), .d(rx_in_sync),        .q(rx_in_sync_core));

  // ---------------------------------------------------------------
  // crossing checks

  // Each Gray count read in core_clk may change by one bit at a time while
  // the core side runs. The check follows every change of the value, so an
  // asynchronous clear between clock edges is caught too.
  logic [4:0][15:0] crossing_gray;

  assign crossing_gray = {fc_crc_err_gray, rx_overflow_gray, rx_proto_err_gray, rx_sync_loss_gray, rx_dip4_err_gray};

  for (genvar k = 0; k < 5; k++) begin : g_gray_check
    logic [15:0] gray_before;

    always @(crossing_gray[k]) begin
      assert (rst_core_n !== 1'b1 || $countones(crossing_gray[k] ^ gray_before) <= 1)
        else $error("Gray count %0d of DIP4_ERR, SYNC_LOSS, PROTO_ERR, RX_OVERFLOW, FC_CRC_ERR changed from %h to %h while core_clk runs",
                    k, gray_before, crossing_gray[k]);
      gray_before = crossing_gray[k];
    end
  end

  // The receiver reads fc_blocks and the map without synchronization, so
  // at each fc_clk edge on which it has run since the edge before, they
  // must be as they were at that edge. A port's map may differ where the
  // port was disabled and empty at either edge, as seen at the core edge
  // before it with the core out of reset. The receiver is taken as running
  // from the first edge after the input of its reset synchronizer is
  // released.
  logic                fc_rx_running;
  logic [N_CHAN-1:0]   map_idle;
  logic [N_CHAN-1:0]   map_idle_last;
  logic [N_CHAN*8+1:0] fc_settings;
  logic [N_CHAN*8+1:0] fc_settings_last;

  always_ff @(posedge clk_fc or negedge fc_rx_rst_in_n) begin
    if (!fc_rx_rst_in_n) begin
      fc_rx_running <= 1'b0;
    end else begin
      fc_rx_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      map_idle <= '0;
    end else begin
      for (int p = 0; p < N_CHAN; p++) begin
        map_idle[p] <= ~cfg_enable[p] & (occupancy[p] == '0);
      end
    end
  end

  assign fc_settings = {cfg_fc_blocks, cfg_map};

  always_ff @(posedge clk_fc) begin
    fc_settings_last <= fc_settings;
    map_idle_last <= map_idle;
  end

  always @(posedge clk_fc) begin
    if (fc_rx_running === 1'b1) begin
      assert (fc_settings[N_CHAN*8 +: 2] === fc_settings_last[N_CHAN*8 +: 2])
        else $error("cfg_fc_blocks changed to %0d while the flow-control receiver runs", cfg_fc_blocks);
      for (int p = 0; p < N_CHAN; p++) begin
        assert (fc_settings[8*p +: 8] === fc_settings_last[8*p +: 8] || map_idle[p] === 1'b1 || map_idle_last[p] === 1'b1)
          else $error("cfg_map[%0d] changed to %0d while the flow-control receiver runs and the port is busy", p, cfg_map[p]);
      end
    end
  end

  // The receiver must see every map change that it can act on, so while it
  // runs a port's toggle may change again only after an fc_clk edge has
  // taken the change before. Two changes may pass unseen while it is in
  // reset, because every block after the release is decoded with the map
  // as it is then.
  logic [N_CHAN-1:0] toggle_at_edge;
  logic [N_CHAN-1:0] toggle_before;

  always_ff @(posedge clk_fc) begin
    toggle_at_edge <= map_toggle;
  end

  always @(map_toggle) begin
    for (int p = 0; p < N_CHAN; p++) begin
      assert (map_toggle[p] === toggle_before[p] || toggle_before[p] === toggle_at_edge[p] || rst_fc_n !== 1'b1 || rst_core_n !== 1'b1)
        else $error("map toggle %0d changed again before an fc_clk edge took its last change, while the flow-control receiver runs", p);
    end
    toggle_before = map_toggle;
  end

  // ---------------------------------------------------------------
  // scheduler, core_clk

  logic   pick_valid;
  burst_t pick;
  logic   seq_ready;

  logic   drop_valid;
  logic   drop_first;
  burst_t drop_burst;

  brg_drr_sched u_sched (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .cfg_enable     (cfg_enable),
    .cfg_base       (cfg_base),
    .cfg_size       (cfg_size),
    .cfg_quantum    (cfg_quantum),
    .cfg_egress_en  (cfg_egress_en),
    .xon            (xon_core),
    .wr_ptr         (wr_ptr),
    .end_tail       (end_tail),
    .ring_wr_en     (ring_wr_en),
    .ring_wr_chan   (ring_wr_chan),
    .ring_wr_index  (ring_wr_index),
    .ring_wr_data   (ring_wr_data),
    .ring_rd_index  (ring_rd_index),
    .ring_rd_data   (ring_rd_data),
    .seq_ready      (seq_ready),
    .pick_valid     (pick_valid),
    .pick           (pick),
    .drop_valid     (drop_valid),
    .drop_first     (drop_first),
    .drop_burst     (drop_burst)
  );

  // ---------------------------------------------------------------
  // read sequencer, core_clk

  burst_t       seq_burst;
  logic         seq_word_valid;
  logic         seq_word_first;
  logic         seq_word_last;
  logic         word_credit;

  brg_rd_seq u_rd_seq (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .cfg_base       (cfg_base),
    .cfg_size       (cfg_size),
    .pick_valid     (pick_valid),
    .pick           (pick),
    .seq_ready      (seq_ready),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_addr    (buf_rd_addr),
    .word_valid     (seq_word_valid),
    .word_first     (seq_word_first),
    .word_last      (seq_word_last),
    .word_burst     (seq_burst),
    .word_credit    (word_credit)
  );

  // ---------------------------------------------------------------
  // Interlaken burst builder, core_clk

  ilk_tx_burst u_tx_burst (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .word_valid     (seq_word_valid),
    .word_first     (seq_word_first),
    .word_last      (seq_word_last),
    .word_burst     (seq_burst),
    .word_data      (buf_rd_data),
    .word_tag       (buf_rd_tag),
    .word_credit    (word_credit),
    .xon            (xon_core),
    .cfg_map        (cfg_map),
    .drop_valid     (drop_valid),
    .drop_first     (drop_first),
    .drop_burst     (drop_burst),
    .free_valid     (free_valid),
    .free_chan      (free_chan),
    .free_words     (free_words),
    .free_eop       (free_eop),
    .ev_pkt_out     (ev_pkt_out),
    .ev_cancel      (ev_cancel),
    .ev_tag_err     (ev_tag_err),
    .ilk_tx_data    (ilk_tx_data),
    .ilk_tx_ctrl    (ilk_tx_ctrl),
    .ilk_tx_valid   (ilk_tx_valid),
    .ilk_tx_ready   (ilk_tx_ready)
  );

  // ---------------------------------------------------------------
  // SPI-4.2 status calendar, tsclk

  logic rx_in_sync_ts;

  brg_sync2 u_in_sync_ts (.clk(clk_ts), .rst_n(rst_ts_n), .d(rx_in_sync), .q(rx_in_sync_ts));

  spi4_tx_status u_tx_status (
    .clk            (clk_ts),
    .rst_n          (rst_ts_n),
    .in_sync        (rx_in_sync_ts),
    .cfg_enable     (cfg_enable),
    .cfg_thr_low    (cfg_thr_low),
    .cfg_thr_high   (cfg_thr_high),
    .occupancy      (occupancy),
    .spi_tstat      (spi_tstat)
  );

  // unused scan inputs until the chains are stitched
  logic unused_scan;
  assign unused_scan = ^scan_in;

  // the end flag of a freed burst, which no unit needs
  logic unused_free_eop;
  assign unused_free_eop = free_eop;

endmodule
