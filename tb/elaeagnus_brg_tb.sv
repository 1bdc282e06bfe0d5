// Top-level testbench of elaeagnus_brg

module elaeagnus_brg_tb;

  import brg_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  logic core_clk = 0;
  logic spi_rclk = 0;
  logic fc_clk = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic spi_rst_n = 1;
  logic fc_rst_n = 1;
  logic presetn = 1;

  // assert every reset with an edge, so that it acts at once from any start
  initial begin
    #0.1;
    core_rst_n = 0;
    spi_rst_n = 0;
    fc_rst_n = 0;
    presetn = 0;
  end

  // design ports
  logic [127:0] spi_rdat;
  logic [7:0]   spi_rctl;
  logic         spi_tsclk;
  logic [1:0]   spi_tstat;
  logic [127:0] ilk_tx_data;
  logic [1:0]   ilk_tx_ctrl;
  logic         ilk_tx_valid;
  logic         ilk_tx_ready;
  logic         fc_data;
  logic         fc_sync;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [7:0]   scan_out;

  elaeagnus_brg dut (
    .spi_rclk    (spi_rclk),
    .spi_rdat    (spi_rdat),
    .spi_rctl    (spi_rctl),
    .spi_tsclk   (spi_tsclk),
    .spi_tstat   (spi_tstat),
    .ilk_tx_data (ilk_tx_data),
    .ilk_tx_ctrl (ilk_tx_ctrl),
    .ilk_tx_valid(ilk_tx_valid),
    .ilk_tx_ready(ilk_tx_ready),
    .fc_clk      (fc_clk),
    .fc_data     (fc_data),
    .fc_sync     (fc_sync),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .spi_rst_n   (spi_rst_n),
    .fc_rst_n    (fc_rst_n),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  spi4_source u_spi (
    .spi_rclk(spi_rclk),
    .spi_rdat(spi_rdat),
    .spi_rctl(spi_rctl)
  );

  spi4_status_monitor u_status (
    .spi_tsclk (spi_tsclk),
    .spi_tstat (spi_tstat),
    .core_rst_n(core_rst_n)
  );

  ilk_sink u_sink (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ilk_tx_data (ilk_tx_data),
    .ilk_tx_ctrl (ilk_tx_ctrl),
    .ilk_tx_valid(ilk_tx_valid),
    .ilk_tx_ready(ilk_tx_ready)
  );

  fc_calendar_driver u_fc (
    .fc_clk  (fc_clk),
    .fc_rst_n(fc_rst_n),
    .fc_data (fc_data),
    .fc_sync (fc_sync)
  );

  apb_master u_apb (
    .pclk   (pclk),
    .presetn(presetn),
    .paddr  (paddr),
    .psel   (psel),
    .penable(penable),
    .pwrite (pwrite),
    .pwdata (pwdata),
    .prdata (prdata),
    .pready (pready),
    .pslverr(pslverr)
  );

  // run settings
  string   test_name = "workload";
  int      seed = 1;
  real     core_period = 13.333;
  real     spi_period = 12.860;
  real     fc_period = 20.0;
  real     apb_period = 20.0;
  realtime spi_phase;
  realtime fc_phase;
  realtime apb_phase;

  real     watchdog_us = 2000.0;
  bit      clocks_ready = 0;

  localparam logic [31:0] ID_VALUE = {24'h425247, 8'(NC)};

  // clock generators
  initial begin
    wait (clocks_ready);
    #0.5;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_ready);
    #(spi_phase);
    forever begin
      #(spi_period / 2.0);
      spi_rclk = ~spi_rclk;
    end
  end

  // fc_clk stops low on request and starts again on its own grid
  bit fc_clock_stop = 0;

  initial begin
    wait (clocks_ready);
    #(fc_phase);
    forever begin
      #(fc_period / 2.0);
      if (fc_clk || !fc_clock_stop) begin
        fc_clk = ~fc_clk;
      end
    end
  end

  initial begin
    wait (clocks_ready);
    #(apb_phase);
    forever begin
      #(apb_period / 2.0);
      pclk = ~pclk;
    end
  end

  // stop early once errors pile up
  always @(posedge core_clk) begin
    if (errors >= 40) begin
      Bench::phase("too many errors");
      Bench::finish_run();
    end
  end

  // DRR loads: per channel of a group of eight, its quantum and the lengths
  // of the packets held before each release (0 for none). The values are
  // chosen so that every channel of a group both waits with a positive
  // deficit while others are picked and ends a load with one. A deficit
  // that is kept or lost against the rules then changes the burst order,
  // since the second load starts from what the first leaves.
  localparam int DRR_GROUP = 8;
  localparam int DRR_WORDS = 1024 / DRR_GROUP;
  localparam int DRR_QUANTUM [DRR_GROUP] = '{256, 512, 768, 1024, 1500, 2000, 1000, 2000};
  localparam int DRR_LOAD [2][DRR_GROUP][4] = '{
    '{'{260, 406, 0, 0}, '{886, 0, 0, 0}, '{1129, 0, 0, 0}, '{139, 128, 0, 0},
      '{1176, 0, 0, 0}, '{283, 0, 0, 0}, '{1158, 243, 236, 0}, '{89, 135, 95, 0}},
    '{'{181, 155, 649, 0}, '{952, 283, 465, 0}, '{1399, 284, 0, 0}, '{456, 343, 161, 0},
      '{83, 75, 806, 0}, '{74, 260, 0, 0}, '{93, 78, 0, 0}, '{163, 118, 220, 165}}
  };

  // test sequences, kept as class methods so that the simulator compiles each once
  class Bench;

    // progress
    static task automatic phase(string text);
      $display("[%0t] %s: %s", $time, test_name, text);
    endtask

    // end of run
    static task automatic finish_run();
      $display("[%0t] %s: %0d core cycles, %0d packets, %0d bursts, %0d APB accesses", $time, test_name,
               core_edges, u_sink.packets, u_sink.bursts, u_apb.accesses);
      $display("FIGURE cycles %0d", core_edges);
      if (errors > 0) begin
        $display("BENCH FAIL: %0d errors", errors);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    // register access
    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit abandoned;
      u_apb.access(0, address, 32'h0, data, error, abandoned);
      if (error || abandoned) begin
        fail($sformatf("apb: read of %03h failed (pslverr %0d)", address, error));
      end
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data);

      logic [31:0] unused;
      bit error;
      bit abandoned;
      u_apb.access(1, address, data, unused, error, abandoned);
      if (error || abandoned) begin
        fail($sformatf("apb: write of %08h to %03h failed (pslverr %0d)", data, address, error));
      end
    endtask

    static task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);

      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("register %s (%03h) is %08h, expected %08h under mask %08h", name, address, data, value, mask));
      end
    endtask

    // a write that must be refused and leave the register as it was
    static task automatic reg_refused(input logic [11:0] address, input logic [31:0] data, input string why);
      logic [31:0] previous;
      logic [31:0] current;
      logic [31:0] unused;
      bit error;
      bit abandoned;
      reg_read(address, previous);
      u_apb.access(1, address, data, unused, error, abandoned);
      if (!error) begin
        fail($sformatf("apb: write of %08h to %03h accepted, should be refused: %s", data, address, why));
      end
      reg_read(address, current);
      if (current !== previous) begin
        fail($sformatf("apb: refused write to %03h changed it from %08h to %08h", address, previous, current));
      end
    endtask

    // channel configuration, mirrored here
    static int cfg_base [NC];
    static int cfg_size [NC];
    static int cfg_low [NC];
    static int cfg_high [NC];
    static int cfg_quantum [NC];
    static int cfg_map [NC];
    static bit cfg_enable [NC];
    static bit egress_on = 0;
    static int fc_blocks = 0;

    static function automatic logic [31:0] chan_cfg_value(int quantum, int chan, bit enable);

      return {enable, 7'h0, 8'(chan), 4'h0, 12'(quantum)};
    endfunction

    static function automatic void mirror_reset();

      for (int c = 0; c < NC; c++) begin
        cfg_enable[c] = 0;
        cfg_quantum[c] = 512;
        cfg_map[c] = c;
      end
      map_reset();
      egress_on = 0;
    endfunction

    static task automatic set_channel(int c, int base, int size, int low, int high, int quantum, int chan, bit enable);

      if (cfg_enable[c]) begin
        reg_write(a_chan(A_CHAN_CFG, c), chan_cfg_value(cfg_quantum[c], cfg_map[c], 0));
        cfg_enable[c] = 0;
      end
      reg_write(a_chan(A_REGION, c), {5'h0, 11'(size), 6'h0, 10'(base)});
      reg_write(a_chan(A_THRESH, c), {5'h0, 11'(high), 5'h0, 11'(low)});
      reg_write(a_chan(A_CHAN_CFG, c), chan_cfg_value(quantum, chan, enable));
      cfg_base[c] = base;
      cfg_size[c] = size;
      cfg_low[c] = low;
      cfg_high[c] = high;
      cfg_quantum[c] = quantum;
      cfg_map[c] = chan;
      cfg_enable[c] = enable;
      map_set(c, chan);
    endtask

    static task automatic enable_channel(int c, bit enable);

      reg_write(a_chan(A_CHAN_CFG, c), chan_cfg_value(cfg_quantum[c], cfg_map[c], enable));
      cfg_enable[c] = enable;
    endtask

    static task automatic set_ctrl(bit egress, int blocks);

      reg_write(A_CTRL, {29'h0, 2'(blocks), egress});
      egress_on = egress;
      fc_blocks = blocks;
    endtask

    // XON for every enabled port's channel
    static task automatic xon_all(bit on);
      for (int c = 0; c < NC; c++) begin
        u_fc.xon_request[cfg_map[c]] = on;
      end
    endtask

    // wait until the design has seen XON on every enabled channel
    static task automatic wait_xon();
      int good_before;
      // one calendar may have been under way with the old setting
      good_before = u_fc.good_blocks;
      while (u_fc.good_blocks < good_before + 2 * (fc_blocks + 1)) begin
        @(posedge fc_clk);
      end
      repeat (8) @(posedge core_clk);
    endtask

    // equal regions for count channels from first on
    static task automatic setup_uniform(int count, int size, int low, int high, int map_mult, int map_add, int first = 0);
      for (int c = first; c < first + count; c++) begin
        set_channel(c, (c - first) * size, size, low, high, 512, (map_mult * c + map_add) % 64, 1);
      end
    endtask

    // reads of the counters at the start of a check
    static int base_dip4;
    static int base_sync_loss;
    static int base_proto;
    static int base_rx_overflow;
    static int base_fc_crc;

    static task automatic clear_counters();

      logic [31:0] data;
      for (int address = A_PKT_IN; address <= A_TAG_ERR; address += 4) begin
        reg_write(12'(address), 32'h0);
      end
      reg_write(A_FIFO_PEAK, 32'h0);
      reg_read(A_DIP4_ERR, data);
      base_dip4 = int'(data[15:0]);
      reg_read(A_SYNC_LOSS, data);
      base_sync_loss = int'(data[15:0]);
      reg_read(A_PROTO_ERR, data);
      base_proto = int'(data[15:0]);
      reg_read(A_RX_OVERFLOW, data);
      base_rx_overflow = int'(data[15:0]);
      reg_read(A_FC_CRC_ERR, data);
      base_fc_crc = int'(data[15:0]);
      sb_clear_tallies();
    endtask

    // a counter value, RO counters taken as the change since clear_counters
    static task automatic counter(input logic [11:0] address, output int value);
      logic [31:0] data;
      reg_read(address, data);
      value = int'(data[15:0]);
      if (address == A_PKT_IN || address == A_PKT_OUT) begin
        value = int'(data);
      end
      case (address)
        A_DIP4_ERR: value = (value - base_dip4) & 16'hFFFF;
        A_SYNC_LOSS: value = (value - base_sync_loss) & 16'hFFFF;
        A_PROTO_ERR: value = (value - base_proto) & 16'hFFFF;
        A_RX_OVERFLOW: value = (value - base_rx_overflow) & 16'hFFFF;
        A_FC_CRC_ERR: value = (value - base_fc_crc) & 16'hFFFF;
        default: ;
      endcase
    endtask

    static task automatic check_counter(input logic [11:0] address, input int low, input int high, input string name);

      int value;
      counter(address, value);
      if (value < low || value > high) begin
        if (low == high) begin
          fail($sformatf("counter %s is %0d, expected %0d", name, value, low));
        end else begin
          fail($sformatf("counter %s is %0d, expected %0d to %0d", name, value, low, high));
        end
      end else begin
        $display("[%0t] %s: counter %s = %0d", $time, test_name, name, value);
      end
    endtask

    // the drop and protocol error counters must all be zero
    static task automatic check_no_drops();
      check_counter(A_PROTO_ERR, 0, 0, "PROTO_ERR");
      check_counter(A_RUNT_DROP, 0, 0, "RUNT_DROP");
      check_counter(A_OVERFLOW_DROP, 0, 0, "OVERFLOW_DROP");
      check_counter(A_DISABLED_DROP, 0, 0, "DISABLED_DROP");
      check_counter(A_END_FULL_DROP, 0, 0, "END_FULL_DROP");
      check_counter(A_RX_OVERFLOW, 0, 0, "RX_OVERFLOW");
      check_counter(A_TAG_ERR, 0, 0, "TAG_ERR");
    endtask

    // traffic generator
    static int          pend_len [QUEUE_ROWS][$];
    static int          pend_kind [QUEUE_ROWS][$];
    static bit          cur_open [NC];
    static int unsigned cur_id [NC];
    static int          cur_len [NC];
    static int          cur_sent [NC];
    static int          last_send_calendar [NC];
    static int          sequence_number = 1;
    static int          rr_port = 0;
    static int          burst_max = 256;
    static int          gap_words = 0;
    static bit          use_status = 0;
    static bit          random_order = 0;
    static bit          traffic_pause = 0;
    static bit          traffic_busy = 0;
    static longint      packets_sent = 0;

    static function automatic void add_packet(int port, int len, int kind);

      pend_len[port].push_back(len);
      pend_kind[port].push_back(kind);
    endfunction

    static function automatic bit port_has_work(int port);

      return cur_open[port] || pend_len[port].size() > 0;
    endfunction

    static function automatic bit any_work();

      for (int p = 0; p < NC; p++) begin
        if (port_has_work(p)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    static function automatic bit port_ready(int port);
      if (!port_has_work(port)) begin
        return 0;
      end
      if (!use_status) begin
        return 1;
      end
      return u_status.status[port] != 2'b10 && u_status.status[port] != 2'b11 &&
             u_status.calendars >= last_send_calendar[port] + 3;
    endfunction

    // bytes a port may take now: MaxBurst1 when starving, MaxBurst2 when hungry
    static function automatic int port_allowance(int port);
      if (!use_status || u_status.status[port] == 2'b00) begin
        return burst_max;
      end
      return 64;
    endfunction

    static function automatic int unsigned new_id(int port);

      int unsigned id;
      id = {8'(port), 24'(sequence_number)};
      sequence_number++;
      return id;
    endfunction

    // push the next burst of a port
    static task automatic send_burst(int port);
      int count;
      bit sop;
      bit eop;
      sop = 0;
      if (!cur_open[port]) begin
        cur_len[port] = pend_len[port].pop_front();
        cur_id[port] = new_id(port);
        cur_sent[port] = 0;
        cur_open[port] = 1;
        sop = 1;
        sb_expect(port, cur_id[port], cur_len[port], pend_kind[port].pop_front());
      end
      count = cur_len[port] - cur_sent[port];
      if (count > port_allowance(port)) begin
        count = port_allowance(port);
      end
      eop = (cur_sent[port] + count == cur_len[port]);
      u_spi.burst(port, cur_id[port], cur_len[port], cur_sent[port], count, sop, eop, 0, 0);
      cur_sent[port] += count;
      last_send_calendar[port] = u_status.calendars;
      if (eop) begin
        cur_open[port] = 0;
        packets_sent++;
      end
      if (gap_words > 0) begin
        u_spi.idles(gap_words);
      end
    endtask

    // send everything queued, interleaving ports burst by burst
    static task automatic run_traffic();
      int port;
      int waited;
      traffic_busy = 1;
      waited = 0;
      while (any_work()) begin
        while (traffic_pause || u_spi.level() > 24) begin
          @(posedge spi_rclk);
        end
        port = -1;
        if (random_order) begin
          int start;
          start = rnd_range(0, NC - 1);
          for (int k = 0; k < NC && port < 0; k++) begin
            if (port_ready((start + k) % NC)) begin
              port = (start + k) % NC;
            end
          end
        end else begin
          for (int k = 1; k <= NC && port < 0; k++) begin
            if (port_ready((rr_port + k) % NC)) begin
              port = (rr_port + k) % NC;
            end
          end
        end
        if (port < 0) begin
          @(posedge spi_rclk);
          waited++;
          if (waited == 200000) begin
            fail("traffic: no port became ready");
          end
          continue;
        end
        rr_port = port;
        send_burst(port);
      end
      traffic_busy = 0;
    endtask

    // wait until the source is empty and every owed packet has come out
    static task automatic drain(int timeout_cycles, int quiet_cycles = 120);
      int cycles;
      realtime quiet;
      quiet = quiet_cycles * core_period;
      while (traffic_busy || u_spi.level() > 0) begin
        @(posedge core_clk);
      end
      cycles = 0;
      while (sb_owed() > 0 || $realtime - u_sink.last_burst_time < quiet) begin
        @(posedge core_clk);
        cycles++;
        if (cycles > timeout_cycles) begin
          fail($sformatf("drain: %0d packets still owed after %0d cycles", sb_owed(), timeout_cycles));
          break;
        end
      end
      sb_settle();
      $display("[%0t] %s: drained, %0d good, %0d with error, %0d absent", $time, test_name, got_good, got_err, got_missing);
    endtask

    // bring-up: resets released at random points, SPI sync, channels set
    static task automatic release_resets();
      fork
        begin
          #(400.0 + rnd_range(0, 50000) / 1000.0);
          core_rst_n = 1;
        end
        begin
          #(270.0 + rnd_range(0, 50000) / 1000.0);
          spi_rst_n = 1;
        end
        begin
          #(400.0 + rnd_range(0, 50000) / 1000.0);
          fc_rst_n = 1;
        end
        begin
          #(400.0 + rnd_range(0, 50000) / 1000.0);
          presetn = 1;
        end
      join
      repeat (6) @(posedge pclk);
    endtask

    static task automatic wait_in_sync();

      logic [31:0] data;
      int tries;
      tries = 0;
      data = 0;
      while (data[0] !== 1'b1) begin
        repeat (4) @(posedge pclk);
        reg_read(A_STATUS, data);
        tries++;
        if (tries > 100) begin
          fail("SPI-4.2 sink never reached sync");
          break;
        end
      end
    endtask

    // test vectors from the reference model
    static int drr_cases = 0;
    static int drr_count [3];
    static int drr_chan [3][4];
    static int drr_quantum [3][4];
    static int drr_first [3][4];

    // DRR lists in flat queues, with start and count per case and channel
    static int drr_packet_list [$];
    static int drr_packet_start [3][4];
    static int drr_packet_count [3][4];
    static int drr_order_chan [$];
    static int drr_order_bytes [$];
    static int drr_order_start [3][4];
    static int drr_order_count [3][4];

    static function automatic int open_vectors(string name);

      int fd;
      string line;
      fd = $fopen({"tests/cases/", name}, "r");
      if (fd == 0) begin
        fail({"vectors: cannot open tests/cases/", name});
        return 0;
      end
      void'($fgets(line, fd));
      return fd;
    endfunction

    // close a vector file, which must have held cases
    static function automatic void close_vectors(int fd, int checked, string what);
      if (fd != 0) begin
        $fclose(fd);
      end
      if (checked == 0) begin
        fail({"vectors: no ", what, " cases"});
      end
    endfunction

    static task automatic check_vectors();

      int fd;
      int count;
      int checked;
      int value;
      logic [63:0] word;
      logic [63:0] control;
      logic [23:0] crc24;
      logic [15:0] acc16;
      logic [3:0] code4;
      logic [1:0] acc2;
      int held;
      int end_held;
      int bytes;

      // CRC-4 against the catalogued check value of CRC-4/INTERLAKEN
      code4 = crc4_text("123456789");
      if (code4 !== 4'hB) begin
        fail($sformatf("CRC-4 of \"123456789\" is %h, the catalogued check value is b", code4));
      end else begin
        phase("CRC-4 check value b over \"123456789\"");
      end

      // DIP-4
      fd = open_vectors("dip4.txt");
      checked = 0;
      while (fd != 0 && $fscanf(fd, "%d", count) == 1) begin
        acc16 = 16'h0;
        for (int k = 0; k < count; k++) begin
          void'($fscanf(fd, "%h", word));
          acc16 = dip4_step(acc16, word[15:0]);
        end
        void'($fscanf(fd, "%h %h", control, word));
        acc16 = dip4_step(acc16, {control[15:4], 4'hF});
        if (dip4_fold(acc16) !== word[3:0]) begin
          fail($sformatf("vectors: DIP-4 case %0d gives %h, model %h", checked, dip4_fold(acc16), word[3:0]));
        end
        checked++;
      end
      close_vectors(fd, checked, "DIP-4");

      // DIP-2
      fd = open_vectors("dip2.txt");
      checked = 0;
      while (fd != 0 && $fscanf(fd, "%d", count) == 1) begin
        acc2 = 2'b00;
        for (int k = 0; k < count; k++) begin
          void'($fscanf(fd, "%d", value));
          acc2 = dip2_step(acc2, 2'(value));
        end
        void'($fscanf(fd, "%h", word));
        if (~acc2 !== word[1:0]) begin
          fail($sformatf("vectors: DIP-2 case %0d gives %b, model %b", checked, ~acc2, word[1:0]));
        end
        checked++;
      end
      close_vectors(fd, checked, "DIP-2");

      // CRC-4, disagreements counted in one error so that the run goes on
      fd = open_vectors("crc4.txt");
      checked = 0;
      value = 0;
      while (fd != 0 && $fscanf(fd, "%h %h", word, control) == 2) begin
        code4 = crc4_block(word);
        if (code4 !== control[3:0]) begin
          if (value < 3) begin
            $display("[%0t] vectors: CRC-4 of %016h gives %h, model %h", $time, word, code4, control[3:0]);
          end
          value++;
        end
        checked++;
      end
      if (value > 0) begin
        fail($sformatf("vectors: CRC-4 disagrees with the model in %0d of %0d cases", value, checked));
      end
      close_vectors(fd, checked, "CRC-4");

      // CRC-24
      fd = open_vectors("crc24.txt");
      checked = 0;
      while (fd != 0 && $fscanf(fd, "%d", count) == 1) begin
        crc24 = 24'hFFFFFF;
        for (int k = 0; k < count; k++) begin
          void'($fscanf(fd, "%h", word));
          crc24 = crc24_word(crc24, word);
        end
        void'($fscanf(fd, "%h %h", control, word));
        crc24 = crc24_word(crc24, {control[63:24], 24'h0}) ^ 24'hFFFFFF;
        if (crc24 !== word[23:0]) begin
          fail($sformatf("vectors: CRC-24 case %0d gives %06h, model %06h", checked, crc24, word[23:0]));
        end
        checked++;
      end
      close_vectors(fd, checked, "CRC-24");

      // burst rule
      fd = open_vectors("burst.txt");
      checked = 0;
      while (fd != 0 && $fscanf(fd, "%d %d %d", held, end_held, bytes) == 3) begin
        if (burst_rule(held, end_held != 0) != bytes) begin
          fail($sformatf("vectors: burst rule for %0d bytes (end %0d) gives %0d, model %0d", held, end_held,
                         burst_rule(held, end_held != 0), bytes));
        end
        checked++;
      end
      close_vectors(fd, checked, "burst rule");

      // DRR orders, used by the limits run
      fd = open_vectors("drr.txt");
      if (fd != 0) begin
        void'($fscanf(fd, "%d", drr_cases));
        if (drr_cases > 3) begin
          drr_cases = 3;
        end
        for (int n = 0; n < drr_cases; n++) begin
          void'($fscanf(fd, "%d", drr_count[n]));
          for (int k = 0; k < drr_count[n]; k++) begin
            void'($fscanf(fd, "%d %d %d", drr_chan[n][k], drr_quantum[n][k], count));
            if (drr_chan[n][k] < 0 || drr_chan[n][k] >= NC) begin
              fail($sformatf("vectors: DRR case %0d uses channel %0d, beyond N_CHAN %0d", n, drr_chan[n][k], NC));
            end
            drr_packet_start[n][k] = drr_packet_list.size();
            drr_packet_count[n][k] = count;
            for (int m = 0; m < count; m++) begin
              void'($fscanf(fd, "%d", value));
              drr_packet_list.push_back(value);
            end
          end
          for (int k = 0; k < drr_count[n]; k++) begin
            void'($fscanf(fd, "%d %d", drr_first[n][k], count));
            drr_order_start[n][k] = drr_order_chan.size();
            drr_order_count[n][k] = count;
            for (int m = 0; m < count; m++) begin
              void'($fscanf(fd, "%d %d", held, bytes));
              drr_order_chan.push_back(held);
              drr_order_bytes.push_back(bytes);
            end
          end
        end
        $fclose(fd);
      end
      if (drr_cases == 0) begin
        fail("vectors: no DRR cases");
      end
      phase("check codes and burst rule agree with the reference model vectors");
    endtask

    // common bring-up for runs with traffic
    static int active_ports = 0;
    static int refill_len = 0;
    static int refill_min = 64;
    static int refill_max = 256;
    static bit refill_stop = 1;
    localparam int SPARE = NC - 1;

    static task automatic bring_up(int ports, int map_mult, int map_add);

      int size;
      phase("releasing resets");
      release_resets();
      active_ports = ports;
      size = (1024 / ports) & ~1;
      phase($sformatf("configuring %0d channels of %0d words", ports, size));
      setup_uniform(ports, size, size / 4, size / 2, map_mult, map_add);
      xon_all(1);
      set_ctrl(1, 0);
      wait_xon();
      wait_in_sync();
      clear_counters();
    endtask

    // keep every active port supplied with packets
    static task automatic refill_loop();
      while (!refill_stop) begin
        for (int p = 0; p < active_ports; p++) begin
          if (!port_has_work(p)) begin
            add_packet(p, refill_len > 0 ? refill_len : rnd_range(refill_min, refill_max), K_GOOD);
          end
        end
        @(posedge spi_rclk);
      end
    endtask

    static task automatic start_traffic();

      refill_stop = 0;
      fork
        refill_loop();
      join_none
      #1;
      fork
        run_traffic();
      join_none
      #1;
    endtask

    static task automatic stop_traffic();

      refill_stop = 1;
      @(posedge spi_rclk);
      while (traffic_busy) begin
        @(posedge spi_rclk);
      end
    endtask

    // workload: sustained 256-byte bursts on every channel
    static task automatic test_workload();
      longint in_start;
      longint out_start;
      longint edge_start;
      real ingress;
      real egress;
      int cycles;
      int packets_in;
      int packets_out;
      bring_up(REGION_PORTS, 5, 11);
      phase("steady traffic, 256-byte packets on every port");
      use_status = 1;
      burst_max = 256;
      refill_len = 256;
      start_traffic();
      repeat (3000) @(posedge core_clk);
      in_start = u_spi.payload_total;
      out_start = u_sink.payload_bytes;
      edge_start = core_edges;
      $display("FIGURE steady_start_ns %0d", longint'($realtime));
      repeat (6000) @(posedge core_clk);
      cycles = int'(core_edges - edge_start);
      $display("FIGURE steady_end_ns %0d", longint'($realtime));
      ingress = real'(u_spi.payload_total - in_start) / real'(cycles);
      egress = real'(u_sink.payload_bytes - out_start) / real'(cycles);
      $display("FIGURE ingress_payload_bytes_per_cycle %0.2f", ingress);
      $display("FIGURE egress_payload_bytes_per_cycle %0.2f", egress);
      if (ingress < 15.0) begin
        fail($sformatf("ingress %0.2f payload bytes per cycle, below 15.0", ingress));
      end
      if (egress < 15.0) begin
        fail($sformatf("egress %0.2f payload bytes per cycle, below 15.0", egress));
      end
      stop_traffic();
      drain(4000);
      check_no_drops();
      counter(A_PKT_IN, packets_in);
      counter(A_PKT_OUT, packets_out);
      if (packets_in != got_good || packets_out != got_good) begin
        fail($sformatf("PKT_IN %0d and PKT_OUT %0d, %0d packets came out", packets_in, packets_out, got_good));
      end
    endtask

    // XOFF at random points of the pick, with ready low at random
    static task automatic xoff_storm(int events, int max_ports);
      int count;
      int port;
      int ports [$];
      for (int e = 0; e < events; e++) begin
        repeat (rnd_range(1, 60)) @(posedge core_clk);
        count = rnd_range(1, max_ports);
        ports.delete();
        for (int k = 0; k < count; k++) begin
          port = rnd_range(0, active_ports - 1);
          ports.push_back(port);
          u_fc.xon_request[cfg_map[port]] = 0;
        end
        repeat (rnd_range(20, 160)) @(posedge core_clk);
        foreach (ports[k]) begin
          u_fc.xon_request[cfg_map[ports[k]]] = 1;
        end
      end
    endtask

    static task automatic test_xoff();

      int order [64];
      int swap;
      int other;
      int cancels;
      for (int k = 0; k < 64; k++) begin
        order[k] = k;
      end
      phase("releasing resets");
      release_resets();
      active_ports = REGION_PORTS;
      for (int k = 63; k > 0; k--) begin
        other = rnd_range(0, k);
        swap = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
      phase("configuring channels with a shuffled channel map");
      for (int c = 0; c < active_ports; c++) begin
        set_channel(c, c * 32, 32, 8, 16, 512, order[c], 1);
      end
      xon_all(1);
      set_ctrl(1, 0);
      wait_xon();
      wait_in_sync();
      clear_counters();

      phase("all ports, random lengths, XOFF storms, ready low 30%");
      u_sink.ready_percent = 70;
      u_sink.stall_percent = 3;
      use_status = 1;
      random_order = 1;
      refill_len = 0;
      refill_min = 64;
      refill_max = 700;
      start_traffic();
      xoff_storm(60, 4);
      stop_traffic();
      xon_all(1);
      drain(6000);

      phase("two ports backlogged with long packets, XOFF on one, ready low 50%");
      for (int c = 0; c < active_ports; c++) begin
        enable_channel(c, 0);
      end
      set_channel(0, 0, 512, 16, 64, 512, cfg_map[0], 1);
      set_channel(1, 512, 512, 16, 64, 512, cfg_map[1], 1);
      u_sink.ready_percent = 50;
      u_sink.stall_percent = 3;
      use_status = 0;
      fork
        begin
          for (int round = 0; round < 3; round++) begin
            for (int k = 0; k < 4; k++) begin
              add_packet(0, rnd_range(1000, 1518), K_GOOD);
              add_packet(1, rnd_range(1000, 1518), K_GOOD);
            end
            run_traffic();
            drain(8000);
          end
        end
        begin
          for (int e = 0; e < 100; e++) begin
            repeat (rnd_range(5, 90)) @(posedge core_clk);
            u_fc.xon_request[cfg_map[0]] = 0;
            repeat (rnd_range(10, 120)) @(posedge core_clk);
            u_fc.xon_request[cfg_map[0]] = 1;
          end
        end
      join
      xon_all(1);
      drain(6000);
      u_sink.ready_percent = 100;
      u_sink.stall_percent = 0;

      check_no_drops();
      counter(A_CANCEL, cancels);
      $display("[%0t] %s: CANCEL %0d, %0d burst words withdrawn while ready low, %0d XOFF events, %0d bursts timed",
               $time, test_name, cancels, u_sink.cancels_seen, u_fc.xoff_events, u_sink.latency_samples);
      if (cancels < u_sink.cancels_seen || cancels == 0) begin
        fail($sformatf("CANCEL is %0d with %0d withdrawn burst control words seen", cancels, u_sink.cancels_seen));
      end
      if (u_fc.xoff_events == 0) begin
        fail("no XOFF reached the design");
      end
      $display("FIGURE xoff_latency_cycles %0d", u_sink.max_latency);

      map_change_to_xoff();
    endtask

    // A port moved from an XON channel to an XOFF one must wait for that
    // channel's XON. The map write comes right after a good block, so that
    // the next block, the first with the new channel, is as late as it gets.
    static task automatic map_change_to_xoff();
      int port;
      int old_chan;
      int new_chan;
      int good_before;
      int off_before;
      int unsigned id;
      logic [31:0] data;
      port = rnd_range(0, active_ports - 1);
      old_chan = cfg_map[port];
      new_chan = -1;
      for (int k = 0; k < 64 && new_chan < 0; k++) begin
        if (port_of_chan[(old_chan + 1 + k) % 64] < 0) begin
          new_chan = (old_chan + 1 + k) % 64;
        end
      end
      phase($sformatf("port %0d moved from channel %0d (XON) to channel %0d (XOFF)", port, old_chan, new_chan));
      use_status = 0;
      random_order = 0;
      u_fc.xon_request[old_chan] = 1;
      u_fc.xon_request[new_chan] = 0;
      wait_xon();
      reg_expect(a_chan(A_CHAN_STAT, port), 32'h0001_07FF, 32'h0001_0000, "CHAN_STAT of the port before the move");
      clear_counters();
      enable_channel(port, 0);

      // move and enable in one write just after a good block
      good_before = u_fc.good_blocks;
      while (u_fc.good_blocks == good_before) begin
        @(posedge fc_clk);
      end
      off_before = u_sink.bursts_while_off[new_chan];
      reg_write(a_chan(A_CHAN_CFG, port), chan_cfg_value(cfg_quantum[port], new_chan, 1));
      cfg_map[port] = new_chan;
      cfg_enable[port] = 1;
      map_set(port, new_chan);
      for (int k = 0; k < 3; k++) begin
        id = expect_packet(port, 64 + 32 * k, K_GOOD);
        u_spi.burst(port, id, 64 + 32 * k, 0, 64 + 32 * k, 1, 1, 0, 0);
      end
      u_spi.idles(8);
      reg_read(a_chan(A_CHAN_STAT, port), data);
      if (data[16] !== 1'b0) begin
        fail($sformatf("CHAN_STAT of port %0d shows XON on channel %0d, which the NPU holds XOFF", port, new_chan));
      end

      // two calendars with the new channel XOFF
      wait_xon();
      if (u_sink.bursts_while_off[new_chan] != off_before) begin
        fail($sformatf("port %0d sent %0d bursts on channel %0d while the NPU held it XOFF", port,
                       u_sink.bursts_while_off[new_chan] - off_before, new_chan));
      end
      reg_expect(a_chan(A_CHAN_STAT, port), 32'h0001_0000, 32'h0, "CHAN_STAT XON of the port on the XOFF channel");

      // XON for the new channel lets the packets go
      u_fc.xon_request[new_chan] = 1;
      drain(3000);
      check_packet_counts(3, 3);
    endtask

    // resets: spare channel for the access probes
    static logic [31:0] spare_value;

    static task automatic read_until_ok(input logic [11:0] address, output logic [31:0] data);

      bit error;
      bit abandoned;
      for (int tries = 0; tries < 60; tries++) begin
        u_apb.access(0, address, 32'h0, data, error, abandoned);
        if (!error && !abandoned) begin
          return;
        end
        if (data !== 32'h0 && !abandoned) begin
          fail($sformatf("apb: refused read of %03h returned %08h, not zero", address, data));
        end
        repeat (4) @(posedge pclk);
      end
      fail($sformatf("apb: reads of %03h kept failing", address));
    endtask

    static task automatic write_until_ok(input logic [11:0] address, input logic [31:0] value);

      logic [31:0] unused;
      bit error;
      bit abandoned;
      for (int tries = 0; tries < 60; tries++) begin
        u_apb.access(1, address, value, unused, error, abandoned);
        if (!error && !abandoned) begin
          return;
        end
        repeat (4) @(posedge pclk);
      end
      fail($sformatf("apb: writes to %03h kept failing", address));
    endtask

    // an access in the first pclk cycle after a reset ends
    static task automatic probe_access(input string what, input logic [31:0] alternative, output bit wrote);
      logic [31:0] data;
      logic [31:0] new_value;
      logic [31:0] old_value;
      bit error;
      bit abandoned;
      wrote = rnd() % 2 == 0;
      if (wrote) begin
        old_value = spare_value;
        new_value = chan_cfg_value(rnd_range(1, 4095), SPARE, 0);
        u_apb.access(1, a_chan(A_CHAN_CFG, SPARE), new_value, data, error, abandoned, 1);
        if (abandoned) begin
          fail({"probe: write abandoned after ", what});
        end
        read_until_ok(a_chan(A_CHAN_CFG, SPARE), data);
        if (error && data === alternative && alternative !== old_value) begin
          $display("[%0t] %s: NOTE write abandoned by a reset took effect (%08h)", $time, test_name, data);
          notes++;
        end
        if (error ? (data !== old_value && data !== alternative) : data !== new_value) begin
          fail($sformatf("probe after %s: write %s, CHAN_CFG reads %08h, old %08h, new %08h", what,
                         error ? "refused" : "done", data, old_value, new_value));
        end
        if (error) begin
          write_until_ok(a_chan(A_CHAN_CFG, SPARE), new_value);
          read_until_ok(a_chan(A_CHAN_CFG, SPARE), data);
          if (data !== new_value) begin
            fail($sformatf("probe after %s: repeated write left %08h", what, data));
          end
        end
        spare_value = new_value;
        $display("[%0t] %s: probe write after %s %s", $time, test_name, what, error ? "refused" : "done");
      end else begin
        u_apb.access(0, A_ID, 32'h0, data, error, abandoned, 1);
        if (abandoned) begin
          fail({"probe: read abandoned after ", what});
        end
        if (error && data !== 32'h0) begin
          fail($sformatf("probe after %s: refused read returned %08h", what, data));
        end
        if (!error && data !== ID_VALUE) begin
          fail($sformatf("probe after %s: ID reads %08h", what, data));
        end
        $display("[%0t] %s: probe read after %s %s", $time, test_name, what, error ? "refused" : "done");
      end

      // let the far side's view of the release settle before strict accesses
      repeat (10) @(posedge pclk);
    endtask

    // Ports beside the refill traffic take a train of 65-byte packets, 0.7
    // entries per spi_rclk cycle, so that the crossing FIFO holds entries
    // when a reset arrives part-way through it.
    localparam int TRAIN_PORTS = 8;

    static task automatic packet_train(int kind);
      int unsigned id;
      int level_after;
      for (int k = 0; k < TRAIN_PORTS; k++) begin
        id = expect_packet(active_ports + k, 65, kind);
        u_spi.burst(active_ports + k, id, 65, 0, 65, 1, 1, 0, 0);
      end
      level_after = u_spi.level();
      while (u_spi.level() > level_after - 4 * 34) begin
        @(posedge spi_rclk);
      end
    endtask

    // set up the ports of the reset run again after a core reset
    static task automatic reset_config();
      mirror_reset();
      for (int c = 0; c < active_ports + TRAIN_PORTS; c++) begin
        set_channel(c, 64 * c, 64, 16, 32, 512, c + 8, 1);
      end
      xon_all(1);
      set_ctrl(1, 0);
    endtask

    // status outputs while the core side is in reset
    static task automatic watch_core_reset(realtime length);
      realtime stop;
      stop = $realtime + length;
      #(4.0 * core_period);
      while ($realtime < stop - core_period) begin
        if (spi_tsclk !== 1'b0) begin
          fail("spi_tsclk is not low during core reset");
        end
        if (spi_tstat !== 2'b11) begin
          fail($sformatf("spi_tstat is %b during core reset", spi_tstat));
        end
        #(core_period);
      end
    endtask

    static task automatic watch_spi_reset(realtime length);

      realtime stop;
      stop = $realtime + length;
      #(8.0 * core_period);
      while ($realtime < stop) begin
        @(negedge spi_tsclk);
        if (spi_tstat !== 2'b11 && $realtime < stop) begin
          fail($sformatf("spi_tstat is %b during spi reset", spi_tstat));
        end
      end
    endtask

    // an access that starts while the core side is in reset
    static task automatic access_in_reset();
      logic [31:0] data;
      bit error;
      bit abandoned;
      u_apb.access(0, A_CTRL, 32'h0, data, error, abandoned);
      if (!error || data !== 32'h0) begin
        fail($sformatf("apb: access during core reset gave pslverr %0d, data %08h", error, data));
      end else begin
        phase("access during core reset refused");
      end
    endtask

    // one reset of kind 0 spi, 1 core, 2 fc, 3 apb, 4 all, asserted offset into a cycle
    static task automatic do_reset(int kind, int cycle, real offset);
      realtime start;
      logic [31:0] data;
      logic [31:0] unused;
      bit error;
      bit abandoned;
      logic [31:0] old_value;
      logic [31:0] new_value;
      string name;
      bit access_done;
      bit wrote;
      name = kind == 0 ? "spi_rst_n" : kind == 1 ? "core_rst_n" : kind == 2 ? "fc_rst_n" : kind == 3 ? "presetn" : "all resets";
      phase($sformatf("%s at cycle %0d + %0.2f ns", name, cycle, offset));
      case (kind)
        0: begin
          packet_train(K_ANY);
          access_done = 0;
          fork
            begin
              u_apb.access(0, a_chan(A_CHAN_CFG, SPARE), 32'h0, data, error, abandoned);
              access_done = 1;
            end
          join_none
          @(posedge spi_rclk);
          repeat (cycle) @(posedge spi_rclk);
          #(offset);
          start = $realtime;
          spi_rst_n = 0;
          traffic_pause = 1;
          sb_relax_since(start - 1500.0, K_ANY);
          watch_spi_reset(270.0);
          spi_rst_n = 1;
          wait (access_done);
          if (error || data !== spare_value) begin
            fail($sformatf("apb: read across spi_rst_n gave pslverr %0d, CHAN_CFG %08h, expected %08h", error, data,
                           spare_value));
          end
          probe_access(name, spare_value, wrote);
          wait_in_sync();
          sb_relax_since(start - 1500.0, K_ANY);
          traffic_pause = 0;
        end
        1, 4: begin
          // assert during an access that is under way
          access_done = 0;
          if (kind == 1) begin
            packet_train(K_ANY);
          end
          fork
            begin
              u_apb.access(0, A_ID, 32'h0, data, error, abandoned);
              access_done = 1;
              if (!abandoned && !error && data !== ID_VALUE) begin
                fail($sformatf("apb: ID read across core reset returned %08h", data));
              end
              if (error && data !== 32'h0) begin
                fail($sformatf("apb: refused read across core reset returned %08h", data));
              end
            end
            begin
              @(posedge pclk);
              repeat (cycle) @(posedge pclk);
              #(offset);
              start = $realtime;
              core_rst_n = 0;
              if (kind == 4) begin
                #(rnd_range(0, 3000) / 1000.0);
                spi_rst_n = 0;
                #(rnd_range(0, 3000) / 1000.0);
                fc_rst_n = 0;
                #(rnd_range(0, 3000) / 1000.0);
                presetn = 0;
                fork
                  begin
                    #(270.0 + rnd_range(0, 100000) / 1000.0);
                    spi_rst_n = 1;
                  end
                  begin
                    #(400.0 + rnd_range(0, 100000) / 1000.0);
                    fc_rst_n = 1;
                  end
                  begin
                    #(400.0 + rnd_range(0, 100000) / 1000.0);
                    presetn = 1;
                  end
                  begin
                    #(400.0 + rnd_range(0, 100000) / 1000.0);
                    core_rst_n = 1;
                  end
                join
              end else begin
                fork
                  watch_core_reset(400.0);
                join_none
                #400.0;
                core_rst_n = 1;
              end
            end
            begin
              // a fresh access while still in reset
              while (core_rst_n) begin
                #1;
              end
              while (!access_done) begin
                @(posedge pclk);
              end
              if (kind == 1 && $realtime < start + 200.0) begin
                access_in_reset();
              end
            end
          join
          traffic_pause = 1;
          sb_relax_since(0.0, K_ANY);
          spare_value = chan_cfg_value(512, SPARE, 0);
          probe_access(name, spare_value, wrote);
          reg_expect(A_CTRL, 32'h7, 32'h0, "CTRL after reset");
          reg_expect(a_chan(A_CHAN_CFG, 0), 32'h80FF_0FFF, chan_cfg_value(512, 0, 0), "CHAN_CFG 0 after reset");
          reset_config();
          wait_xon();
          wait_in_sync();
          traffic_pause = 0;
        end
        2: begin
          @(posedge fc_clk);
          repeat (cycle) @(posedge fc_clk);
          #(offset);
          fc_rst_n = 0;
          #400.0;
          fc_rst_n = 1;
          probe_access(name, spare_value, wrote);
          wait_xon();
          reg_expect(a_chan(A_CHAN_STAT, 0), 32'h0001_0000, 32'h0001_0000, "CHAN_STAT XON after fc reset");
        end
        3: begin
          // abandon a write part-way
          old_value = spare_value;
          new_value = chan_cfg_value(rnd_range(1, 4095), SPARE, 0);
          packet_train(K_GOOD);
          fork
            u_apb.access(1, a_chan(A_CHAN_CFG, SPARE), new_value, unused, error, abandoned);
            begin
              @(posedge pclk);
              repeat (cycle) @(posedge pclk);
              #(offset);
              presetn = 0;
            end
          join
          #400.0;
          presetn = 1;
          probe_access(name, new_value, wrote);
          if (!wrote) begin
            read_until_ok(a_chan(A_CHAN_CFG, SPARE), data);
            if (abandoned && data === new_value && new_value !== old_value) begin
              $display("[%0t] %s: NOTE write abandoned by presetn at cycle %0d took effect (%08h)", $time, test_name, cycle, data);
              notes++;
            end
            if (data !== old_value && data !== new_value) begin
              fail($sformatf("CHAN_CFG of the spare channel is %08h after an abandoned write", data));
            end
            spare_value = data;
          end
        end
        default: ;
      endcase
    endtask

    // reset lines by kind: 0 spi_rst_n, 1 core_rst_n, 2 fc_rst_n, 3 presetn
    static string reset_names [4] = '{"spi_rst_n", "core_rst_n", "fc_rst_n", "presetn"};
    static real reset_minimum [4] = '{270.0, 400.0, 400.0, 400.0};

    static function automatic void drive_reset(int kind, logic level);
      case (kind)
        0: spi_rst_n = level;
        1: core_rst_n = level;
        2: fc_rst_n = level;
        default: presetn = level;
      endcase
    endfunction

    // a write to the spare CHAN_CFG starting in the first pclk cycle
    static task automatic first_cycle_write(input string when, inout logic [31:0] expected);
      logic [31:0] value;
      logic [31:0] unused;
      bit error;
      bit abandoned;
      string outcome;
      value = chan_cfg_value(rnd_range(1, 4095), SPARE, 0);
      u_apb.access(1, a_chan(A_CHAN_CFG, SPARE), value, unused, error, abandoned, 1);
      outcome = "done";
      if (abandoned) begin
        outcome = "abandoned";
      end else if (error) begin
        outcome = "refused";
      end else begin
        expected = value;
      end
      $display("[%0t] %s: write in the first pclk cycle after %s %s", $time, test_name, when, outcome);
    endtask

    // One reset held for exactly its minimum inside a longer one that
    // starts first and ends 300 ns after it, with a write in the first
    // pclk cycle after each release. The last write before the resets and
    // the event counts must not survive the core reset, and no write may
    // be carried out twice.
    static task automatic overlapped_reset(int inner, int outer);
      logic [31:0] expected;
      logic [31:0] data;
      logic [31:0] previous;
      real lead;
      int bad_start;
      int value;
      lead = rnd_range(20000, 60000) / 1000.0;
      phase($sformatf("%s for %0.0f ns inside %s, %0.2f ns after it", reset_names[inner], reset_minimum[inner],
                      reset_names[outer], lead));

      // events to clear, then the last access before the resets
      align_stream();
      u_spi.idles(1, 1);
      u_spi.idles(8);
      bad_start = u_fc.bad_blocks;
      u_fc.corrupt_blocks = 1;
      while (u_fc.bad_blocks == bad_start) begin
        @(posedge fc_clk);
      end
      repeat (12) @(posedge fc_clk);
      read_event(0, value);
      if (value == 0) begin
        fail("DIP4_ERR did not count the bad control word before the resets");
      end
      previous = chan_cfg_value(12'hA5A, SPARE, 0);
      reg_write(a_chan(A_CHAN_CFG, SPARE), previous);

      @(posedge pclk);
      #(rnd_range(0, 19000) / 1000.0);
      drive_reset(outer, 0);
      #(lead);
      drive_reset(inner, 0);
      expected = chan_cfg_value(512, SPARE, 0);
      #(reset_minimum[inner]);
      drive_reset(inner, 1);
      fork
        first_cycle_write($sformatf("%s", reset_names[inner]), expected);
        #300.0;
      join
      drive_reset(outer, 1);
      first_cycle_write($sformatf("%s", reset_names[outer]), expected);

      // the register holds the last write done, now and a little later
      read_until_ok(a_chan(A_CHAN_CFG, SPARE), data);
      if (data !== expected) begin
        fail($sformatf("after %s inside %s, spare CHAN_CFG reads %08h, expected %08h (last write before the resets %08h)",
                       reset_names[inner], reset_names[outer], data, expected, previous));
      end
      repeat (50) @(posedge pclk);
      reg_expect(a_chan(A_CHAN_CFG, SPARE), 32'hFFFF_FFFF, expected, "spare CHAN_CFG 1 us after the resets");
      data = chan_cfg_value(rnd_range(1, 4095), SPARE, 0);
      reg_write(a_chan(A_CHAN_CFG, SPARE), data);
      reg_expect(a_chan(A_CHAN_CFG, SPARE), 32'hFFFF_FFFF, data, "spare CHAN_CFG after a new write");
      spare_value = data;

      // the core reset cleared the event counts
      read_event(0, value);
      if (value != 0) begin
        fail($sformatf("DIP4_ERR is %0d after %s inside %s", value, reset_names[inner], reset_names[outer]));
      end
      read_event(4, value);
      if (value != 0) begin
        fail($sformatf("FC_CRC_ERR is %0d after %s inside %s", value, reset_names[inner], reset_names[outer]));
      end

      // set up again
      sb_relax_since(0.0, K_ANY);
      mirror_reset();
      reset_config();
      reg_write(a_chan(A_CHAN_CFG, SPARE), spare_value);
      wait_xon();
      wait_in_sync();
      drain(3000);
    endtask

    static task automatic test_resets();

      int kinds;
      phase("releasing resets from a random start");
      release_resets();
      active_ports = 4;
      spare_value = chan_cfg_value(512, SPARE, 0);
      reset_config();
      wait_xon();
      wait_in_sync();
      clear_counters();
      use_status = 1;
      random_order = 1;
      refill_min = 64;
      refill_max = 600;
      start_traffic();

      // each reset alone, then all together, then swept against the clocks
      for (int kind = 0; kind < 5; kind++) begin
        repeat (rnd_range(150, 400)) @(posedge core_clk);
        do_reset(kind, rnd_range(0, 3), rnd_range(0, 12000) / 1000.0);
      end
      for (int step = 0; step < 8; step++) begin
        for (int kind = 0; kind < 5; kind++) begin
          repeat (rnd_range(60, 200)) @(posedge core_clk);
          do_reset(kind, step, (step * 2.71 + seed * 1.3) - $floor((step * 2.71 + seed * 1.3) / 12.0) * 12.0);
        end
      end
      repeat (500) @(posedge core_clk);
      stop_traffic();
      drain(6000);
      check_counter(A_RUNT_DROP, 0, 0, "RUNT_DROP");
      check_counter(A_TAG_ERR, 0, 0, "TAG_ERR");

      // each reset at its own minimum inside a longer one, released first
      overlapped_reset(1, 0);
      overlapped_reset(1, 3);
      overlapped_reset(1, 2);
      overlapped_reset(0, 1);
      overlapped_reset(3, 1);
      overlapped_reset(2, 1);

      two_block_core_resets(3);
      counters_across_resets();
    endtask

    // event counters, read as they stand
    static logic [11:0] event_counters [5] = '{A_DIP4_ERR, A_SYNC_LOSS, A_PROTO_ERR, A_RX_OVERFLOW, A_FC_CRC_ERR};
    static string event_names [5] = '{"DIP4_ERR", "SYNC_LOSS", "PROTO_ERR", "RX_OVERFLOW", "FC_CRC_ERR"};

    static task automatic read_event(int k, output int value);
      logic [31:0] data;
      reg_read(event_counters[k], data);
      value = int'(data[15:0]);
    endtask

    // XON of every port, clear or as requested of its channel, in one report
    static task automatic check_xon_all(bit requested, string when);
      logic [31:0] data;
      string wrong;
      wrong = "";
      for (int c = 0; c < NC; c++) begin
        reg_read(a_chan(A_CHAN_STAT, c), data);
        if (data[16] !== (requested && u_fc.xon_request[cfg_map[c]])) begin
          wrong = {wrong, $sformatf(" %0d", c)};
        end
      end
      if (wrong != "") begin
        fail($sformatf("CHAN_STAT XON wrong %s on ports%s", when, wrong));
      end
    endtask

    // the design's setting for the two-block phase: port 3 on channel 70
    static task automatic two_block_config();
      for (int c = 0; c < active_ports; c++) begin
        set_channel(c, 64 * c, 64, 16, 32, 512, c == 3 ? 70 : c + 8, 1);
      end
      fc_rst_n = 0;
      set_ctrl(1, 1);
      u_fc.blocks = 2;
      #400.0;
      fc_rst_n = 1;
      xon_all(1);
      wait_xon();
      reg_expect(a_chan(A_CHAN_STAT, 3), 32'h0001_0000, 32'h0001_0000, "CHAN_STAT XON of the port on channel 70");
    endtask

    // Assert core_rst_n alone at random points of the fc_clk cycle while
    // two-block calendars run, with FC_CRC_ERR at a value of several bits.
    // No good CRC-4 arrives until the XON of every port has been read.
    static task automatic two_block_core_resets(int count);
      int value;
      int bad_start;
      int bad_blocks;
      real offset;
      phase("two-block calendars, port 3 on channel 70");
      two_block_config();
      for (int n = 0; n < count; n++) begin
        bad_start = u_fc.bad_blocks;
        u_fc.corrupt_blocks = 1000;
        while (u_fc.bad_blocks < bad_start + 2) begin
          @(posedge fc_clk);
        end
        read_event(4, value);
        while (!several_bits(value)) begin
          bad_start = u_fc.bad_blocks;
          while (u_fc.bad_blocks == bad_start) begin
            @(posedge fc_clk);
          end
          read_event(4, value);
        end

        @(posedge fc_clk);
        offset = rnd_range(0, 19999) / 1000.0;
        #(offset);
        phase($sformatf("core_rst_n alone %0.2f ns after a rising fc_clk edge, FC_CRC_ERR %0d", offset, value));
        bad_start = u_fc.bad_blocks;
        core_rst_n = 0;
        #400.0;
        core_rst_n = 1;
        read_until_ok(A_ID, value);
        spare_value = chan_cfg_value(512, SPARE, 0);
        mirror_reset();
        fc_blocks = 0;

        // every XON clear, every event counter cleared
        check_xon_all(0, "after core_rst_n, before a good CRC-4");
        for (int k = 0; k < 4; k++) begin
          read_event(k, value);
          if (value != 0) begin
            fail($sformatf("%s is %0d after core_rst_n", event_names[k], value));
          end
        end
        read_event(4, value);
        bad_blocks = u_fc.bad_blocks - bad_start;
        if (value > bad_blocks) begin
          fail($sformatf("FC_CRC_ERR is %0d after core_rst_n, with %0d bad blocks since", value, bad_blocks));
        end

        // one-block calendars with a good CRC-4 set XON again
        u_fc.blocks = 1;
        u_fc.corrupt_blocks = 0;
        wait_xon();
        check_xon_all(1, "after a good CRC-4");

        // normal traffic on the two-block setting
        two_block_config();
        for (int c = 0; c < active_ports; c++) begin
          add_packet(c, rnd_range(64, 600), K_GOOD);
          add_packet(c, rnd_range(64, 600), K_GOOD);
        end
        run_traffic();
        drain(3000);
      end
    endtask

    // add counted events until a counter reads a value of several bits
    static task automatic raise_event(int k);
      int value;
      int unsigned id;
      read_event(k, value);
      for (int tries = 0; tries < 12 && !several_bits(value); tries++) begin
        align_stream();
        case (k)
          0: u_spi.idles(1, 1);
          1: begin
            for (int n = 0; n < 4; n++) begin
              u_spi.push_control(1'b0, 2'b00, 1'b0, 8'h00, 1);
            end
          end
          2: begin
            u_spi.idles(1);
            u_spi.push_data(16'hA5A5, 0, 0);
          end
          3: begin
            for (int n = 0; n < 8 * NC; n++) begin
              id = expect_packet(n % NC, 2, K_DROP);
              u_spi.burst(n % NC, id, 2, 0, 2, 1, 1, 0, 0);
            end
          end
          default: begin
            u_fc.corrupt_blocks = 1;
            while (u_fc.corrupt_blocks > 0) begin
              @(posedge fc_clk);
            end
          end
        endcase
        u_spi.idles(24);
        wait_stored();
        if (k == 4) begin
          repeat (2 * 68) @(posedge fc_clk);
        end
        read_event(k, value);
      end
      if (!several_bits(value)) begin
        fail($sformatf("%s stayed at %0d, short of a value with several bits set", event_names[k], value));
      end
    endtask

    // spi_rst_n and fc_rst_n alone leave the event counters as they are
    static task automatic counters_across_resets();
      int previous [5];
      int current [5];
      bit wrote;
      phase("event counters with several bits set, then spi_rst_n and fc_rst_n alone");
      for (int k = 0; k < 5; k++) begin
        raise_event(k);
      end
      wait_xon();
      for (int k = 0; k < 5; k++) begin
        read_event(k, previous[k]);
      end
      phase($sformatf("DIP4_ERR %0d, SYNC_LOSS %0d, PROTO_ERR %0d, RX_OVERFLOW %0d, FC_CRC_ERR %0d", previous[0], previous[1],
                      previous[2], previous[3], previous[4]));

      for (int kind = 0; kind < 2; kind++) begin
        string name;
        if (kind == 0) begin
          name = "spi_rst_n";
          @(posedge spi_rclk);
          #(rnd_range(0, 12000) / 1000.0);
          spi_rst_n = 0;
          #270.0;
          spi_rst_n = 1;
        end else begin
          name = "fc_rst_n";
          @(posedge fc_clk);
          #(rnd_range(0, 19000) / 1000.0);
          fc_rst_n = 0;
          #400.0;
          fc_rst_n = 1;
        end
        probe_access(name, spare_value, wrote);
        wait_in_sync();
        wait_xon();
        for (int k = 0; k < 5; k++) begin
          read_event(k, current[k]);
          if (current[k] != previous[k]) begin
            fail($sformatf("%s went from %0d to %0d across %s alone", event_names[k], previous[k], current[k], name));
          end
          previous[k] = current[k];
        end
      end
    endtask

    // direct stream control for the error cases
    static task automatic align_stream();
      while (u_spi.level() > 0) begin
        @(posedge spi_rclk);
      end
      @(posedge spi_rclk);
      #3.0;
    endtask

    static function automatic int unsigned expect_packet(int port, int len, int kind);

      int unsigned id;
      id = new_id(port);
      sb_expect(port, id, len, kind);
      return id;
    endfunction

    // read a status bit until it has the wanted value
    static task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
      logic [31:0] data;
      for (int tries = 0; tries < 200; tries++) begin
        reg_read(address, data);
        if ((data & mask) == value) begin
          return;
        end
        repeat (5) @(posedge pclk);
      end
      fail($sformatf("%s: register %03h stayed %08h", what, address, data));
    endtask

    // packets closed by an EOP burst without payload, and packets open across a core reset
    static int unsigned empty_ends [$];
    static int unsigned open_ids [$];

    // One case a port from first_port on: 96 bytes of a 160-byte packet,
    // then a burst without payload that ends it with the given EOPS.
    static task automatic send_empty_ends(int first_port, int cases, logic [1:0] eops);
      int unsigned id;
      int port;
      empty_ends.delete();
      for (int k = 0; k < cases; k++) begin
        port = (first_port + k) % active_ports;
        align_stream();
        id = expect_packet(port, 160, K_ERR);
        empty_ends.push_back(id);
        u_spi.burst(port, id, 160, 0, 96, 1, 0, 0, 0);
        u_spi.push_control(1'b1, 2'b00, 1'b0, 8'(port), 0);
        u_spi.push_control(1'b0, eops, 1'b0, 8'h00, 0);
        u_spi.idles(8);
      end
    endtask

    // each packet of send_empty_ends came out with its stored bytes
    static task automatic check_empty_ends(string closed_by, int stored = 96);
      foreach (empty_ends[k]) begin
        if (!received_bytes.exists(empty_ends[k]) || received_bytes[empty_ends[k]] != stored) begin
          fail($sformatf("packet %08h closed by %s came out with %0d bytes, expected the %0d stored",
                         empty_ends[k], closed_by, received_bytes.exists(empty_ends[k]) ? received_bytes[empty_ends[k]] : -1,
                         stored));
        end
      end
    endtask

    // One case a port from first_port on: an 80-byte first burst, whose
    // fifth unit the sink holds, then an empty burst that aborts the packet,
    // and a packet of pad_bytes on another port. The packet comes out with
    // its 80 bytes and an error end. A case takes 11 places of the sink's
    // queue with a 65-byte pad and 9 with a 40-byte one, neither with a
    // common factor with the queue's size, so the aborts of one sweep land
    // in every place in turn.
    static task automatic send_held_aborts(int first_port, int cases, int pad_bytes);
      int unsigned id;
      int port;
      empty_ends.delete();
      for (int k = 0; k < cases; k++) begin
        port = (first_port + k) % active_ports;
        align_stream();
        id = expect_packet(port, 160, K_ERR);
        empty_ends.push_back(id);
        u_spi.burst(port, id, 160, 0, 80, 1, 0, 0, 0);
        u_spi.burst(port, id, 160, 80, 0, 0, 0, 1, 0);
        id = expect_packet((port + active_ports / 2) % active_ports, pad_bytes, pad_bytes < 64 ? K_DROP : K_GOOD);
        u_spi.burst((port + active_ports / 2) % active_ports, id, pad_bytes, 0, pad_bytes, 1, 1, 0, 0);
        u_spi.idles(8);
      end
    endtask

    // lane of the empty SOP burst and idle words after it
    static int sop_lane [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 4, 0};
    static int sop_gap [10] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 5};

    static task automatic test_errors();

      logic [31:0] data;
      int unsigned id;
      int unsigned first_id;
      int value;
      int port_x;
      int port_y;
      int tail_bytes;
      int queue_units;
      bring_up(REGION_PORTS, 3, 1);
      all_ones_calendars();

      // DIP-4 error on a control word that closes one burst and opens another
      phase("single DIP-4 error");
      align_stream();
      first_id = expect_packet(1, 400, K_ERR);
      u_spi.burst(1, first_id, 400, 0, 128, 1, 0, 0, 0);
      id = expect_packet(2, 128, K_DROP);
      u_spi.burst(2, id, 128, 0, 128, 1, 1, 0, 1);
      u_spi.idles(24);
      add_packet(1, 300, K_GOOD);
      add_packet(2, 300, K_GOOD);
      run_traffic();
      drain(3000);
      check_counter(A_DIP4_ERR, 1, 1, "DIP4_ERR");
      check_counter(A_SYNC_LOSS, 0, 0, "SYNC_LOSS");
      reg_expect(A_STATUS, 32'h1, 32'h1, "STATUS in sync");
      if (got_err != 1) begin
        fail($sformatf("%0d packets ended with an error, expected 1", got_err));
      end

      // four bad control words in a row: loss of sync
      phase("loss of sync");
      clear_counters();
      align_stream();
      first_id = expect_packet(3, 600, K_ERR);
      u_spi.burst(3, first_id, 600, 0, 128, 1, 0, 0, 0);
      u_spi.idles(8);
      u_spi.train_fill = 1;
      for (int k = 0; k < 4; k++) begin
        id = expect_packet(4, 400, K_DROP);
        u_spi.burst(4, id, 400, 0, 16, 1, 0, 0, 1);
      end
      u_spi.training(2);
      wait_register(A_STATUS, 32'h1, 32'h0, "sync loss");
      repeat (2 * (NC + 2)) @(negedge spi_tsclk);
      repeat (NC + 2) begin
        @(negedge spi_tsclk);
        if (spi_tstat !== 2'b11) begin
          fail($sformatf("spi_tstat is %b while out of sync", spi_tstat));
        end
      end

      // a packet sent while out of sync is dropped
      id = expect_packet(5, 200, K_DROP);
      u_spi.burst(5, id, 200, 0, 200, 1, 1, 0, 0);
      u_spi.training(1);
      while (u_spi.level() > 0) begin
        @(posedge spi_rclk);
      end
      reg_expect(A_STATUS, 32'h1, 32'h0, "STATUS out of sync");
      u_spi.train_fill = 0;
      value = u_status.calendars;
      wait_in_sync();
      repeat (3 * (NC + 2)) @(negedge spi_tsclk);
      if (u_status.calendars < value + 1) begin
        fail("status calendar did not resume after sync");
      end
      add_packet(3, 300, K_GOOD);
      add_packet(4, 300, K_GOOD);
      add_packet(5, 300, K_GOOD);
      run_traffic();
      drain(3000);
      check_counter(A_SYNC_LOSS, 1, 1, "SYNC_LOSS");
      check_counter(A_DIP4_ERR, 3, 4, "DIP4_ERR");

      // protocol errors, each alone in its cycle
      phase("protocol errors");
      clear_counters();
      align_stream();
      u_spi.push_control(1'b1, 2'b00, 1'b1, 8'(NC), 0);
      u_spi.idles(24);
      align_stream();
      u_spi.push_control(1'b1, 2'b00, 1'b1, 8'hFF, 0);
      u_spi.idles(24);
      align_stream();
      u_spi.idles(1);
      for (int k = 0; k < 3; k++) begin
        u_spi.push_data(16'hA5A5, 0, 0);
      end
      u_spi.idles(24);
      align_stream();
      id = expect_packet(6, 500, K_ERR);
      u_spi.burst(6, id, 500, 0, 130, 1, 0, 0, 0);
      u_spi.idles(24);
      align_stream();
      id = expect_packet(7, 500, K_ERR);
      u_spi.burst(7, id, 500, 0, 128, 1, 0, 0, 0);
      u_spi.idles(24);
      id = expect_packet(7, 64, K_ANY);
      u_spi.burst(7, id, 64, 0, 64, 1, 1, 0, 0);
      u_spi.idles(24);
      align_stream();
      id = expect_packet(8, 4, K_DROP);
      u_spi.burst(8, id, 4, 0, 4, 0, 1, 0, 0);
      u_spi.idles(24);

      // abort: the packet ends with an error, which is no protocol error
      id = expect_packet(9, 400, K_ERR);
      u_spi.burst(9, id, 400, 0, 128, 1, 0, 0, 0);
      u_spi.burst(9, id, 400, 128, 128, 0, 0, 1, 0);
      u_spi.idles(24);

      // abort after seven words, the last with its free byte filled, so that
      // the packet ends inside an Interlaken word and a unit
      id = expect_packet(5, 400, K_ERR);
      u_spi.burst(5, id, 400, 0, 128, 1, 0, 0, 0);
      u_spi.burst(5, id, 400, 128, 13, 0, 0, 1, 0);
      u_spi.idles(24);
      for (int p = 5; p < 10; p++) begin
        add_packet(p, 200, K_GOOD);
      end
      run_traffic();
      drain(3000);
      check_counter(A_PROTO_ERR, 6, 6, "PROTO_ERR");
      check_counter(A_DIP4_ERR, 0, 0, "DIP4_ERR");
      if (got_err < 4) begin
        fail($sformatf("%0d packets ended with an error, expected at least 4", got_err));
      end

      // abort with no packet open, and a burst with data to a port out of range
      phase("abort without a packet, data to a port out of range");
      clear_counters();
      align_stream();
      id = expect_packet(10, 4, K_DROP);
      u_spi.burst(10, id, 4, 0, 4, 0, 0, 1, 0);
      u_spi.idles(24);
      align_stream();
      u_spi.push_control(1'b1, 2'b00, 1'b1, 8'(NC + 3), 0);
      for (int k = 0; k < 5; k++) begin
        u_spi.push_data(16'h5A5A, 0, 0);
      end
      u_spi.idles(24);
      add_packet(10, 100, K_GOOD);
      run_traffic();
      drain(3000);
      check_counter(A_PROTO_ERR, 2, 2, "PROTO_ERR");

      short_bursts_without_eop();

      // Each case sends six units and an error end, seven places of the
      // sink's queue. Seven and the queue's size have no common factor, so
      // one case for each place ends at every place in turn.
      queue_units = NC <= 24 ? 26 : (NC <= 32 ? 34 : 40);
      phase($sformatf("EOP bursts without payload close open packets, one port after another, %0d cases", queue_units));
      clear_counters();
      send_empty_ends(11, queue_units, 2'b10);
      drain(3000);
      check_counter(A_PROTO_ERR, queue_units, queue_units, "PROTO_ERR");
      check_counter(A_RUNT_DROP, 0, 0, "RUNT_DROP");
      check_empty_ends("an EOP burst without payload");
      for (int k = 0; k < queue_units; k++) begin
        add_packet((11 + k) % active_ports, 100, K_GOOD);
      end
      run_traffic();
      drain(3000);

      // the same with an abort of the empty burst, which is no protocol error
      phase($sformatf("aborts of bursts without payload close open packets, one port after another, %0d cases", queue_units));
      clear_counters();
      send_empty_ends(5, queue_units, 2'b01);
      drain(3000);
      check_counter(A_PROTO_ERR, 0, 0, "PROTO_ERR");
      check_counter(A_RUNT_DROP, 0, 0, "RUNT_DROP");
      if (got_err != queue_units) begin
        fail($sformatf("%0d of %0d aborted packets ended with an error", got_err, queue_units));
      end
      check_empty_ends("an abort of a burst without payload");
      for (int k = 0; k < queue_units; k++) begin
        add_packet((5 + k) % active_ports, 100, K_GOOD);
      end
      run_traffic();
      drain(3000);
      check_counter(A_PROTO_ERR, 0, 0, "PROTO_ERR");

      // the same on ports that hold a unit, with a packet of another port behind
      for (int pad = 0; pad < 2; pad++) begin
        phase($sformatf("aborts of bursts without payload on ports that hold a unit, %0d-byte packets behind, %0d cases",
                        pad == 0 ? 65 : 40, queue_units));
        clear_counters();
        send_held_aborts(pad == 0 ? 2 : 9, queue_units, pad == 0 ? 65 : 40);
        drain(3000);
        check_counter(A_PROTO_ERR, 0, 0, "PROTO_ERR");
        check_counter(A_RUNT_DROP, pad == 0 ? 0 : queue_units, pad == 0 ? 0 : queue_units, "RUNT_DROP");
        check_counter(A_RX_OVERFLOW, 0, 0, "RX_OVERFLOW");
        check_packet_counts(pad == 0 ? queue_units : 0, pad == 0 ? 2 * queue_units : queue_units);
        if (got_err != queue_units) begin
          fail($sformatf("%0d of %0d aborted packets ended with an error", got_err, queue_units));
        end
        check_empty_ends("an abort of a burst without payload on a port that holds a unit", 80);
      end

      // End a packet on every port from a burst opened in each lane, so that
      // the SOP of the port's next packet must find the port closed. Only an
      // EOP burst without payload ends in lane 6's own cycle, and it counts
      // as a protocol error. A lane 7 burst ends in the next cycle.
      phase("packet ends from every lane, then SOP on the same port");
      clear_counters();
      for (int lane = 0; lane < 8; lane++) begin
        for (int p = 0; p < active_ports; p++) begin
          align_stream();
          if (lane == 6) begin
            u_spi.idles(5);
            id = expect_packet(p, 96, K_ERR);
            u_spi.burst(p, id, 96, 0, 96, 1, 0, 0, 0);
            u_spi.push_control(1'b1, 2'b00, 1'b0, 8'(p), 0);
            u_spi.push_control(1'b0, 2'b10, 1'b0, 8'h00, 0);
          end else begin
            tail_bytes = lane == 7 ? 2 - p % 2 : 2 * (6 - lane) - p % 2;
            u_spi.idles((lane + 7) % 8);
            id = expect_packet(p, 64 + tail_bytes, K_GOOD);
            u_spi.burst(p, id, 64 + tail_bytes, 0, 64, 1, 0, 0, 0);
            u_spi.burst(p, id, 64 + tail_bytes, 64, tail_bytes, 0, 1, 0, 0);
          end
          u_spi.idles(1);
        end
      end

      // open each port once more after its lane 7 end
      for (int p = 0; p < active_ports; p++) begin
        id = expect_packet(p, 64, K_GOOD);
        u_spi.burst(p, id, 64, 0, 64, 1, 1, 0, 0);
      end
      u_spi.idles(1);
      drain(3000);
      check_counter(A_PROTO_ERR, active_ports, active_ports, "PROTO_ERR");
      check_counter(A_RUNT_DROP, 0, 0, "RUNT_DROP");
      check_counter(A_PKT_IN, 8 * active_ports, 8 * active_ports, "PKT_IN");

      // CRC-4 errors change nothing; slips restart the calendar on either edge
      phase("CRC-4 errors and calendar slips");
      clear_counters();
      use_status = 1;
      random_order = 1;
      refill_min = 64;
      refill_max = 500;
      start_traffic();
      port_x = 11;
      port_y = 12;
      value = u_fc.bad_blocks;
      u_fc.corrupt_blocks = 4;
      while (u_fc.bad_blocks < value + 1) begin
        @(posedge fc_clk);
      end
      u_fc.xon_request[cfg_map[port_x]] = 0;
      while (u_fc.bad_blocks < value + 3) begin
        reg_expect(a_chan(A_CHAN_STAT, port_x), 32'h0001_0000, 32'h0001_0000, "CHAN_STAT XON during bad blocks");
      end
      u_fc.xon_request[cfg_map[port_x]] = 1;
      while (u_fc.bad_blocks < value + 4) begin
        @(posedge fc_clk);
      end
      reg_expect(a_chan(A_CHAN_STAT, port_x), 32'h0001_0000, 32'h0001_0000, "CHAN_STAT XON after bad blocks");
      check_counter(A_FC_CRC_ERR, 4, 4, "FC_CRC_ERR");
      check_counter(A_CANCEL, 0, 0, "CANCEL");

      // a good block clears the XON
      u_fc.xon_request[cfg_map[port_x]] = 0;
      wait_xon();
      reg_expect(a_chan(A_CHAN_STAT, port_x), 32'h0001_0000, 32'h0, "CHAN_STAT XON off");
      u_fc.xon_request[cfg_map[port_x]] = 1;
      wait_xon();
      reg_expect(a_chan(A_CHAN_STAT, port_x), 32'h0001_0000, 32'h0001_0000, "CHAN_STAT XON on");

      for (int k = 0; k < 4; k++) begin
        value = u_fc.slips;
        u_fc.slip_request = 1;
        while (u_fc.slips == value) begin
          @(posedge fc_clk);
        end
        u_fc.xon_request[cfg_map[port_y]] = k % 2;
        wait_xon();
        reg_expect(a_chan(A_CHAN_STAT, port_y), 32'h0001_0000, (k % 2) ? 32'h0001_0000 : 32'h0, "CHAN_STAT XON after a slip");
      end
      u_fc.xon_request[cfg_map[port_y]] = 1;
      wait_xon();
      stop_traffic();
      drain(4000);
      check_counter(A_FC_CRC_ERR, 4, 4, "FC_CRC_ERR");
      check_no_drops();
      if (u_sink.latency_samples > 0) begin
        $display("FIGURE xoff_latency_cycles %0d", u_sink.max_latency);
      end

      // The sink keeps its packets open across a core reset and drops their
      // words up to each port's next SOP. That SOP opens an empty burst, and
      // the burst that carries the data follows in the same cycle, directly
      // or after idle control words, from every lane in turn.
      phase("core reset with packets open, then an empty SOP burst on each port");
      align_stream();
      open_ids.delete();
      for (int k = 0; k < 10; k++) begin
        id = expect_packet((16 + k) % NC, 400, K_DROP);
        open_ids.push_back(id);
        u_spi.burst((16 + k) % NC, id, 400, 0, 128, 1, 0, 0, 0);
      end
      u_spi.idles(8);
      wait_stored();
      core_rst_n = 0;
      #400.0;
      core_rst_n = 1;
      repeat (40) @(posedge pclk);
      read_until_ok(A_ID, data);
      mirror_reset();
      setup_uniform(active_ports, (1024 / active_ports) & ~1, ((1024 / active_ports) & ~1) / 4,
                    ((1024 / active_ports) & ~1) / 2, 3, 1);
      xon_all(1);
      set_ctrl(1, 0);
      wait_xon();
      clear_counters();
      foreach (open_ids[k]) begin
        u_spi.burst((16 + k) % NC, open_ids[k], 400, 128, 128, 0, 0, 0, 0);
      end
      u_spi.idles(8);
      for (int k = 0; k < 10; k++) begin
        align_stream();
        u_spi.idles(sop_lane[k]);
        id = expect_packet((16 + k) % NC, 64 + 16 * k, K_GOOD);
        u_spi.push_control(1'b1, 2'b00, 1'b1, 8'((16 + k) % NC), 0);
        u_spi.idles(sop_gap[k]);
        u_spi.burst((16 + k) % NC, id, 64 + 16 * k, 0, 64 + 16 * k, 0, 1, 0, 0);
        u_spi.idles(8);
      end
      drain(3000);
      check_counter(A_PROTO_ERR, 10, 10, "PROTO_ERR");
      check_counter(A_PKT_IN, 10, 10, "PKT_IN");
      if (got_good != 10) begin
        fail($sformatf("%0d packets came out intact after the core reset, expected 10", got_good));
      end

      forced_abort();
      for (int k = 0; k < 4; k++) begin
        short_sop_on_held(k / 2, k % 2 == 0);
      end
      sink_reset_walk();
    endtask

    // A 64-byte SOP burst, then a burst without EOP of 2, 14 or 40 bytes,
    // which is a protocol error and ends the packet with an error. The
    // control words that close the short bursts fall in lanes 3, 5 and 7,
    // then in lane 0, a cycle after the burst's last word.
    static task automatic short_bursts_without_eop();
      int ports [6] = '{12, 17, 22, 13, 18, 23};
      int tails [6] = '{2, 14, 40, 2, 14, 40};
      int gaps [6] = '{0, 4, 1, 5, 7, 2};
      int unsigned error_ids [6];
      int unsigned id;
      phase("bursts without EOP of 2, 14 and 40 bytes after a 64-byte SOP burst, closed in lanes 3, 5, 7 and 0");
      clear_counters();

      // send each short burst in a cycle of its own, then a whole packet
      for (int k = 0; k < 6; k++) begin
        align_stream();
        u_spi.idles(gaps[k]);
        error_ids[k] = expect_packet(ports[k], 400, K_ERR);
        u_spi.burst(ports[k], error_ids[k], 400, 0, 64, 1, 0, 0, 0);
        u_spi.burst(ports[k], error_ids[k], 400, 64, tails[k], 0, 0, 0, 0);
        u_spi.idles(8);
        id = expect_packet(ports[k], 100, K_GOOD);
        u_spi.burst(ports[k], id, 100, 0, 100, 1, 1, 0, 0);
        u_spi.idles(8);
      end
      drain(3000);

      // report each error end
      for (int k = 0; k < 6; k++) begin
        if (!received_bytes.exists(error_ids[k])) begin
          fail($sformatf("port %0d packet %08h with a %0d-byte burst without EOP never came out", ports[k], error_ids[k],
                         tails[k]));
        end else begin
          $display("[%0t] %s: port %0d packet %08h with a %0d-byte burst without EOP came out in %0d bytes with an error end, %0d sent",
                   $time, test_name, ports[k], error_ids[k], tails[k], received_bytes[error_ids[k]], 64 + tails[k]);
        end
      end
      if (got_err != 6 || got_good != 6) begin
        fail($sformatf("bursts without EOP: %0d packets whole and %0d with an error, expected 6 and 6", got_good, got_err));
      end
      check_counter(A_PROTO_ERR, 6, 6, "PROTO_ERR");
      check_counter(A_RUNT_DROP, 0, 0, "RUNT_DROP");
      check_counter(A_RX_OVERFLOW, 0, 0, "RX_OVERFLOW");
      check_packet_counts(6, 12);

      // whole packets again on the same ports
      clear_counters();
      for (int k = 0; k < 6; k++) begin
        add_packet(ports[k], rnd_range(64, 300), K_GOOD);
        add_packet(ports[k], rnd_range(64, 300), K_GOOD);
      end
      run_traffic();
      drain(3000);
      check_packet_counts(12, 12);
      check_no_drops();
    endtask

    // Port 7 holds the fifth unit of an 80-byte burst when an empty burst
    // aborts its packet, while ports 0 to 6 send 254-byte packets back to
    // back. Such packets keep the unit boundaries off the cycle boundaries,
    // so the sink never pauses with at most one unit queued, and the abort
    // enters only once it has waited 32 spi_rclk cycles. Channel 7 holds
    // four words until then and five once the held unit has reached the
    // buffer with its error end.
    static task automatic forced_abort();
      int unsigned id;
      int unsigned held_id;
      logic [31:0] data;
      logic [31:0] region;
      realtime read_start [$];
      realtime read_end [$];
      int read_value [$];
      realtime traffic_end;
      realtime abort_time;
      realtime wait_time;
      real earliest;
      real latest;
      int seen;
      phase("forced abort: port 7 holds a unit when an empty burst aborts its packet, ports 0 to 6 send 254-byte packets back to back");
      disable_all();
      for (int c = 0; c < 8; c++) begin
        set_channel(c, 128 * c, 128, 32, 64, 512, cfg_map[c], 1);
      end
      wait_xon();
      clear_counters();
      align_stream();
      held_id = expect_packet(7, 160, K_ERR);
      u_spi.burst(7, held_id, 160, 0, 80, 1, 0, 0, 0);
      u_spi.idles(8);
      wait_stored();
      reg_expect(a_chan(A_CHAN_STAT, 7), 32'h07FF, 32'h4, "CHAN_STAT occupancy of channel 7 with its fifth unit held in the sink");
      enable_channel(7, 0);
      reg_read(a_chan(A_REGION, 7), region);
      reg_refused(a_chan(A_REGION, 7), region, "REGION of a disabled channel with a packet open");

      // queue one round, the empty aborted burst, then four rounds
      for (int round = 0; round < 5; round++) begin
        if (round == 1) begin
          u_spi.burst(7, held_id, 160, 80, 0, 0, 0, 1, 0);
        end
        for (int p = 0; p < 7; p++) begin
          id = expect_packet(p, 254, K_GOOD);
          u_spi.burst(p, id, 254, 0, 254, 1, 1, 0, 0);
        end
      end
      u_spi.idles(8);

      // poll the occupancy of channel 7 until it moves
      traffic_end = 0;
      seen = 4;
      while (seen == 4 && read_start.size() < 200) begin
        read_start.push_back($realtime);
        reg_read(a_chan(A_CHAN_STAT, 7), data);
        read_end.push_back($realtime);
        seen = int'(data[10:0]);
        read_value.push_back(seen);
        if (traffic_end == 0 && u_spi.level() == 0) begin
          traffic_end = $realtime;
        end
      end
      if (!emit_end_time.exists(held_id)) begin
        fail("forced abort: the aborting control word never left the source");
        return;
      end
      abort_time = emit_end_time[held_id];
      wait_time = 32 * spi_period;
      earliest = -1.0;
      latest = -1.0;
      foreach (read_value[k]) begin
        if (read_value[k] == 4) begin
          earliest = (read_start[k] - abort_time) / spi_period;
        end else begin
          latest = (read_end[k] - abort_time) / spi_period;
          if (read_end[k] < abort_time + wait_time) begin
            fail($sformatf("forced abort: channel 7 held %0d words %0.1f spi_rclk cycles after the abort, before its 32 cycles of waiting",
                           read_value[k], latest));
          end
        end
      end
      if (latest < 0) begin
        fail("forced abort: channel 7 still held four words after 200 reads");
      end else if (traffic_end != 0 && read_end[read_end.size() - 1] > traffic_end) begin
        fail($sformatf("forced abort: the held unit reached the buffer only after the traffic ended, %0.1f spi_rclk cycles after the abort",
                       latest));
      end
      $display("[%0t] %s: held unit of port 7 reached the buffer between %0.1f and %0.1f spi_rclk cycles after the abort (wait 32)",
               $time, test_name, earliest, latest);
      drain(6000);
      if (!received_bytes.exists(held_id) || received_bytes[held_id] != 80) begin
        fail($sformatf("forced abort: packet %08h came out with %0d bytes, expected 80 with an error end", held_id,
                       received_bytes.exists(held_id) ? received_bytes[held_id] : -1));
      end
      if (got_err != 1) begin
        fail($sformatf("forced abort: %0d packets ended with an error, expected 1", got_err));
      end
      check_packet_counts(35, 36);
      check_counter(A_PROTO_ERR, 0, 0, "PROTO_ERR");
      check_counter(A_RUNT_DROP, 0, 0, "RUNT_DROP");
      check_counter(A_RX_OVERFLOW, 0, 0, "RX_OVERFLOW");
      check_counter(A_OVERFLOW_DROP, 0, 0, "OVERFLOW_DROP");

      // the channel no longer holds data, and takes whole packets again
      reg_write(a_chan(A_REGION, 7), region);
      enable_channel(7, 1);
      clear_counters();
      for (int k = 0; k < 4; k++) begin
        add_packet(7, rnd_range(64, 400), K_GOOD);
        add_packet(k, rnd_range(64, 400), K_GOOD);
      end
      run_traffic();
      drain(3000);
      check_packet_counts(8, 8);
      check_no_drops();
    endtask

    // A 10-byte and a 16-byte SOP packet on ports that hold a unit: port 1
    // holds the fifth unit of an 80-byte burst and port 2 the third unit of
    // a 48-byte burst. The held unit's packet ends with an error, so port
    // 1's comes out with its 80 bytes and port 2's, under 64 bytes, is
    // dropped. The short packets are dropped as runts. With sync_loss the
    // sink loses sync first and regains it on the sixteenth good control
    // word, straight ahead of the SOP bursts; without it the SOP closes
    // the open packet, a protocol error.
    static task automatic short_sop_on_held(bit sync_loss, bit ten_on_first);
      int unsigned held_ids [2];
      int unsigned id;
      int ports [2] = '{1, 2};
      int heads [2] = '{80, 48};
      int lens [2];
      string what;
      lens[0] = ten_on_first ? 10 : 16;
      lens[1] = ten_on_first ? 16 : 10;
      what = $sformatf("%0d-byte SOP packet on port 1, %0d-byte on port 2, ", lens[0], lens[1]);
      if (sync_loss) begin
        what = {what, "after a loss of sync"};
      end else begin
        what = {what, "without a loss of sync"};
      end
      phase(what);
      clear_counters();
      align_stream();
      for (int k = 0; k < 2; k++) begin
        held_ids[k] = expect_packet(ports[k], 160, k == 0 ? K_ERR : K_DROP);
        u_spi.burst(ports[k], held_ids[k], 160, 0, heads[k], 1, 0, 0, 0);
      end
      u_spi.idles(8);
      if (sync_loss) begin
        wait_stored();
        for (int k = 0; k < 4; k++) begin
          u_spi.idles(1, 1);
        end
        u_spi.training(3);
        u_spi.idles(16);
      end
      for (int k = 0; k < 2; k++) begin
        id = expect_packet(ports[k], lens[k], K_DROP);
        u_spi.burst(ports[k], id, lens[k], 0, lens[k], 1, 1, 0, 0);
        id = expect_packet(3, 100, K_GOOD);
        u_spi.burst(3, id, 100, 0, 100, 1, 1, 0, 0);
        u_spi.idles(4);
      end
      drain(3000);
      if (!received_bytes.exists(held_ids[0]) || received_bytes[held_ids[0]] != 80) begin
        fail($sformatf("%s: port 1 packet came out with %0d bytes, expected 80 with an error end", what,
                       received_bytes.exists(held_ids[0]) ? received_bytes[held_ids[0]] : -1));
      end
      if (got_err != 1 || got_good != 2) begin
        fail($sformatf("%s: %0d packets whole and %0d with an error, expected 2 and 1", what, got_good, got_err));
      end
      check_counter(A_RUNT_DROP, 3, 3, "RUNT_DROP");
      check_counter(A_PROTO_ERR, sync_loss ? 0 : 2, sync_loss ? 0 : 2, "PROTO_ERR");
      check_counter(A_SYNC_LOSS, sync_loss, sync_loss, "SYNC_LOSS");
      check_counter(A_DIP4_ERR, sync_loss ? 1 : 0, sync_loss ? 2 : 0, "DIP4_ERR");
      check_counter(A_RX_OVERFLOW, 0, 0, "RX_OVERFLOW");
      check_packet_counts(2, 3);

      // whole packets again on the same ports
      clear_counters();
      for (int k = 0; k < 2; k++) begin
        add_packet(ports[k], rnd_range(64, 300), K_GOOD);
        add_packet(ports[k], rnd_range(64, 300), K_GOOD);
      end
      run_traffic();
      drain(3000);
      check_packet_counts(4, 4);
      check_no_drops();
    endtask

    // A packet open on every port, 32 bytes of it stored, when spi_rst_n is
    // asserted. Each is ended with an error within N_CHAN + 11 core_clk
    // cycles of the assertion and, being under 64 bytes, dropped and
    // counted in RUNT_DROP. The read of RUNT_DROP starts on the first pclk
    // edge at or after that bound, so the register file samples it later.
    // Above 32 channels the walk runs twice, with the first and then the
    // last 32 ports enabled, so that the end of every port is seen. The
    // packets of the disabled ports are dropped at the writer.
    static task automatic sink_reset_walk();
      int unsigned id;
      logic [31:0] data;
      logic [31:0] unused;
      bit error;
      bit abandoned;
      realtime asserted;
      realtime bound;
      realtime setup_edge;
      int size;
      int first;
      size = (1024 / REGION_PORTS) & ~1;
      for (int window = 0; window < (NC > REGION_PORTS ? 2 : 1); window++) begin
        first = window == 0 ? 0 : NC - REGION_PORTS;
        phase($sformatf("spi_rst_n with a packet open on each of %0d ports, %0d to %0d enabled, RUNT_DROP read %0d core_clk cycles after the assertion",
                        NC, first, first + REGION_PORTS - 1, NC + 11));
        disable_all();
        setup_uniform(REGION_PORTS, size, size / 4, size / 2, 3, 1, first);
        xon_all(1);
        wait_xon();
        clear_counters();
        align_stream();
        for (int p = 0; p < NC; p++) begin
          id = expect_packet(p, 400, K_DROP);
          u_spi.burst(p, id, 400, 0, 32, 1, 0, 0, 0);
        end
        u_spi.idles(8);
        wait_stored();
        #(rnd_range(0, 13333) / 1000.0);
        asserted = $realtime;
        bound = asserted + (NC + 11) * core_period;
        spi_rst_n = 0;
        fork
          begin
            #(270.0 + rnd_range(0, 20000) / 1000.0);
            spi_rst_n = 1;
          end
        join_none
        @(posedge pclk);
        while ($realtime + apb_period < bound) begin
          @(posedge pclk);
        end
        setup_edge = $realtime + apb_period;
        #2.0;
        u_apb.access(0, A_RUNT_DROP, 32'h0, data, error, abandoned, 1);
        $display("[%0t] %s: RUNT_DROP read from the pclk edge %0.1f core_clk cycles after the assertion: %0d", $time, test_name,
                 (setup_edge - asserted) / core_period, data[15:0]);
        if (error || abandoned || int'(data[15:0]) != REGION_PORTS) begin
          fail($sformatf("sink reset: RUNT_DROP is %0d (pslverr %0d) %0.1f core_clk cycles after the assertion, expected %0d open packets ended within %0d",
                         data[15:0], error, (setup_edge - asserted) / core_period, REGION_PORTS, NC + 11));
        end
        wait_in_sync();
        check_counter(A_RUNT_DROP, REGION_PORTS, REGION_PORTS, "RUNT_DROP");
        check_counter(A_DISABLED_DROP, NC - REGION_PORTS, NC - REGION_PORTS, "DISABLED_DROP");
        check_counter(A_PROTO_ERR, 0, 0, "PROTO_ERR");
        clear_counters();
        for (int p = first; p < first + REGION_PORTS; p++) begin
          add_packet(p, rnd_range(64, 300), K_GOOD);
        end
        run_traffic();
        drain(3000);
        check_packet_counts(REGION_PORTS, REGION_PORTS);
        check_no_drops();
      end
    endtask

    // One-block calendars with every status bit set, whose CRC-4 field is
    // 1111. A receiver that does not complement its register counts each
    // block as bad and never sets XON.
    static task automatic all_ones_calendars();
      int start;
      phase("30 one-block calendars with all 64 status bits set");
      for (int k = 0; k < 64; k++) begin
        u_fc.xon_request[k] = 1;
      end
      clear_counters();
      start = u_fc.calendars;
      while (u_fc.calendars < start + 30) begin
        @(posedge fc_clk);
      end
      check_counter(A_FC_CRC_ERR, 0, 0, "FC_CRC_ERR after 30 all-ones calendars");
      check_xon_all(1, "after 30 all-ones calendars");
      for (int c = 0; c < active_ports; c++) begin
        add_packet(c, 100, K_GOOD);
      end
      run_traffic();
      drain(3000);
      check_packet_counts(active_ports, active_ports);
      for (int k = 0; k < 64; k++) begin
        u_fc.xon_request[k] = 0;
      end
      for (int c = 0; c < NC; c++) begin
        u_fc.xon_request[cfg_map[c]] = 1;
      end
      wait_xon();
      clear_counters();
    endtask

    // packet lengths around the burst rule and the runt limit
    static int lengths [] = '{1, 2, 17, 63, 64, 65, 255, 256, 257, 300, 319, 320, 1518};

    static task automatic send_lengths(int ports, int burst, int gap);

      for (int k = 0; k < lengths.size(); k++) begin
        add_packet(k % ports, lengths[k], lengths[k] < 64 ? K_DROP : K_GOOD);
      end
      burst_max = burst;
      gap_words = gap;
      random_order = 1;
      use_status = 0;
      run_traffic();
      drain(6000);
      burst_max = 256;
      gap_words = 0;
    endtask

    static task automatic check_packet_counts(int expected_in, int expected_out);

      check_counter(A_PKT_IN, expected_in, expected_in, "PKT_IN");
      check_counter(A_PKT_OUT, expected_out, expected_out, "PKT_OUT");
    endtask

    static task automatic wait_stored();

      while (u_spi.level() > 0) begin
        @(posedge spi_rclk);
      end
      repeat (150) @(posedge core_clk);
    endtask

    static task automatic disable_all();

      for (int c = 0; c < NC; c++) begin
        if (cfg_enable[c]) begin
          enable_channel(c, 0);
        end
      end
    endtask

    // one DRR case from the reference model, all packets held before the start
    static task automatic drr_case(int n);
      int first;
      int pick;
      int mismatches;
      disable_all();
      set_ctrl(0, 0);
      for (int k = 0; k < drr_count[n]; k++) begin
        set_channel(drr_chan[n][k], 256 * k, 256, 16, 64, drr_quantum[n][k], drr_chan[n][k], 1);
        u_fc.xon_request[drr_chan[n][k]] = 1;
        for (int m = 0; m < drr_packet_count[n][k]; m++) begin
          add_packet(drr_chan[n][k], drr_packet_list[drr_packet_start[n][k] + m], K_GOOD);
        end
      end
      wait_xon();
      random_order = 1;
      use_status = 0;
      run_traffic();
      wait_stored();
      u_sink.burst_log_port.delete();
      u_sink.burst_log_bytes.delete();
      u_sink.log_bursts = 1;
      set_ctrl(1, 0);
      drain(6000);
      u_sink.log_bursts = 0;

      // compare with the order that starts at the same channel
      pick = -1;
      if (u_sink.burst_log_port.size() > 0) begin
        first = u_sink.burst_log_port[0];
        for (int k = 0; k < drr_count[n]; k++) begin
          if (drr_first[n][k] == first) begin
            pick = k;
          end
        end
      end
      if (pick < 0) begin
        fail($sformatf("DRR case %0d: no bursts or unexpected first channel", n));
        return;
      end
      mismatches = 0;
      if (u_sink.burst_log_port.size() != drr_order_count[n][pick]) begin
        fail($sformatf("DRR case %0d: %0d bursts, model has %0d", n, u_sink.burst_log_port.size(),
                       drr_order_count[n][pick]));
      end
      for (int i = 0; i < drr_order_count[n][pick]; i++) begin
        if (i < u_sink.burst_log_port.size() && mismatches < 3) begin
          if (u_sink.burst_log_port[i] != drr_order_chan[drr_order_start[n][pick] + i] || u_sink.burst_log_bytes[i] != drr_order_bytes[drr_order_start[n][pick] + i]) begin
            fail($sformatf("DRR case %0d burst %0d: channel %0d with %0d bytes, model channel %0d with %0d bytes", n, i,
                           u_sink.burst_log_port[i], u_sink.burst_log_bytes[i], drr_order_chan[drr_order_start[n][pick] + i],
                           drr_order_bytes[drr_order_start[n][pick] + i]));
            mismatches++;
          end
        end
      end
      phase($sformatf("DRR case %0d: %0d bursts in the model's order", n, u_sink.burst_log_port.size()));
    endtask

    static task automatic test_limits();

      int unsigned id;
      int unsigned error_id;
      logic [31:0] value;
      int overflow;
      int end_full;
      int packets_out;
      int pairs;
      bring_up(8, 1, 20);

      phase("packet lengths, quickly");
      send_lengths(8, 256, 0);
      check_counter(A_RUNT_DROP, 4, 4, "RUNT_DROP");
      check_packet_counts(9, 9);
      phase("packet lengths, slowly");
      clear_counters();
      send_lengths(8, 64, 64);
      send_lengths(8, 16, 24);
      check_counter(A_RUNT_DROP, 8, 8, "RUNT_DROP");
      check_packet_counts(18, 18);

      phase("disabled channels");
      clear_counters();
      for (int k = 0; k < 3; k++) begin
        add_packet(10 + k, 100, K_DROP);
      end
      run_traffic();
      id = expect_packet(0, 600, K_GOOD);
      u_spi.burst(0, id, 600, 0, 256, 1, 0, 0, 0);
      wait_stored();
      enable_channel(0, 0);
      u_spi.burst(0, id, 600, 256, 256, 0, 0, 0, 0);
      u_spi.burst(0, id, 600, 512, 88, 0, 1, 0, 0);
      add_packet(0, 100, K_DROP);
      run_traffic();
      drain(3000);
      enable_channel(0, 1);
      check_counter(A_DISABLED_DROP, 4, 4, "DISABLED_DROP");
      check_packet_counts(1, 1);

      // Only the region's words limit the packets held, so END_FULL_DROP
      // stays 0.
      phase("five 64-byte packets held on one port with egress off");
      clear_counters();
      set_ctrl(0, 0);
      for (int k = 0; k < 5; k++) begin
        add_packet(1, 64, K_GOOD);
      end
      run_traffic();
      wait_stored();
      check_counter(A_END_FULL_DROP, 0, 0, "END_FULL_DROP");
      reg_expect(a_chan(A_CHAN_STAT, 1), 32'h7FF, 32'd20, "CHAN_STAT occupancy with five packets");

      phase("region overflow");
      set_channel(2, 256, 32, 8, 16, 512, cfg_map[2], 1);
      set_channel(3, 384, 32, 8, 16, 512, cfg_map[3], 1);
      add_packet(2, 300, K_GOOD);
      add_packet(2, 176, K_GOOD);
      add_packet(2, 200, K_DROP);
      add_packet(2, 100, K_DROP);
      add_packet(3, 300, K_GOOD);
      random_order = 0;
      run_traffic();
      error_id = expect_packet(3, 300, K_ERR);
      u_spi.burst(3, error_id, 300, 0, 256, 1, 0, 0, 0);
      u_spi.burst(3, error_id, 300, 256, 44, 0, 1, 0, 0);
      wait_stored();
      reg_expect(a_chan(A_CHAN_STAT, 2), 32'h7FF, 32'd30, "CHAN_STAT occupancy of a region with two words free");
      reg_expect(a_chan(A_CHAN_STAT, 3), 32'h7FF, 32'd32, "CHAN_STAT occupancy of a full region");
      check_counter(A_OVERFLOW_DROP, 3, 3, "OVERFLOW_DROP");
      set_ctrl(1, 0);
      drain(4000);
      if (!received_bytes.exists(error_id) || received_bytes[error_id] != 208) begin
        fail($sformatf("overflowed packet came out with %0d bytes, expected the 208 stored",
                       received_bytes.exists(error_id) ? received_bytes[error_id] : -1));
      end
      check_counter(A_PKT_IN, 8, 9, "PKT_IN");
      check_counter(A_PKT_OUT, 9, 9, "PKT_OUT");

      phase("overlapping regions: a stored tag that disagrees");
      clear_counters();
      set_ctrl(0, 0);
      disable_all();
      set_channel(4, 512, 64, 16, 32, 512, cfg_map[4], 1);
      set_channel(5, 558, 64, 16, 32, 512, cfg_map[5], 1);
      add_packet(4, 752, K_CORRUPT);
      run_traffic();
      wait_stored();
      add_packet(5, 100, K_GOOD);
      run_traffic();
      wait_stored();
      set_ctrl(1, 0);
      drain(3000);
      check_counter(A_TAG_ERR, 1, 1, "TAG_ERR");
      if (got_err != 1) begin
        fail($sformatf("%0d packets ended with an error, expected the overwritten one", got_err));
      end

      // In each pair of channels the last word of the odd channel's packet
      // lands on the first word of the even channel's, whose tag then lacks
      // SOP. The pairs send side by side, so that packet ends of other
      // channels fall between the two bursts of each overwritten packet.
      phase("overlapping regions: first words without SOP on every other channel");
      clear_counters();
      set_ctrl(0, 0);
      disable_all();
      pairs = NC / 2 > 16 ? 16 : NC / 2;
      for (int p = 0; p < pairs; p++) begin
        set_channel(2 * p, 64 * p + 32, 32, 8, 16, 512, 2 * p, 1);
        set_channel(2 * p + 1, 64 * p + 20, 32, 8, 16, 512, 2 * p + 1, 1);
        u_fc.xon_request[2 * p] = 1;
        u_fc.xon_request[2 * p + 1] = 1;
        add_packet(2 * p, 300, K_CORRUPT);
      end
      wait_xon();
      run_traffic();
      wait_stored();
      for (int p = 0; p < pairs; p++) begin
        add_packet(2 * p + 1, 200, K_GOOD);
      end
      run_traffic();
      wait_stored();
      set_ctrl(1, 0);
      drain(4000);
      check_counter(A_TAG_ERR, pairs, pairs, "TAG_ERR");
      if (got_err != pairs || got_good != pairs) begin
        fail($sformatf("%0d packets ended with an error and %0d intact, expected %0d of each", got_err, got_good, pairs));
      end

      phase("back-to-back 65-byte packets on every port at full rate");
      disable_all();
      setup_uniform(REGION_PORTS, 32, 8, 16, 1, 20);
      xon_all(1);
      wait_xon();
      clear_counters();
      for (int k = 0; k < 240; k++) begin
        add_packet(k % REGION_PORTS, 65, K_GOOD);
      end
      random_order = 0;
      run_traffic();
      drain(6000);
      check_no_drops();
      check_packet_counts(240, 240);
      reg_read(A_FIFO_PEAK, value);
      $display("FIGURE fifo_peak_entries %0d", value & 15);
      if (value[3:0] == 0 || value[3:0] > 8) begin
        fail($sformatf("FIFO_PEAK is %0d for an eight-entry FIFO that carried traffic", value[3:0]));
      end
      reg_write(A_FIFO_PEAK, 32'h0);
      reg_expect(A_FIFO_PEAK, 32'hF, 32'h0, "FIFO_PEAK after a write");

      phase("one port, back-to-back packets of 64 to 1518 bytes into a full region, ready toggling");
      disable_all();
      set_channel(0, 0, 64, 16, 32, 512, cfg_map[0], 1);
      clear_counters();
      u_sink.ready_percent = 40;
      for (int k = 0; k < 40; k++) begin
        add_packet(0, k < 2 ? 64 + k * 1454 : rnd_range(64, 1518), K_ANY);
      end
      run_traffic();
      drain(12000);
      u_sink.ready_percent = 100;
      counter(A_OVERFLOW_DROP, overflow);
      counter(A_END_FULL_DROP, end_full);
      counter(A_PKT_OUT, packets_out);
      $display("[%0t] %s: %0d intact, %0d with error, %0d absent, OVERFLOW_DROP %0d, END_FULL_DROP %0d", $time, test_name,
               got_good, got_err, got_missing, overflow, end_full);
      if (got_err + got_missing != overflow + end_full) begin
        fail("packets ended with an error or lost do not match OVERFLOW_DROP + END_FULL_DROP");
      end
      if (overflow == 0) begin
        fail("the region never overflowed");
      end
      if (packets_out != got_good + got_err) begin
        fail($sformatf("PKT_OUT %0d, %0d packets came out", packets_out, got_good + got_err));
      end
      check_counter(A_RUNT_DROP, 0, 0, "RUNT_DROP");

      for (int n = 0; n < drr_cases; n++) begin
        phase($sformatf("DRR order, case %0d", n));
        drr_case(n);
      end
    endtask

    // scheduler state as the rules leave it
    static int rule_deficit [NC];
    static int rule_last = -1;
    static int rule_left [QUEUE_ROWS][$];
    static int rule_chan [$];
    static int rule_bytes [$];
    static int drr_packets = 0;

    // burst of a packet that is held whole
    static function automatic int whole_burst(int left);
      if (left <= 256) begin
        return left;
      end
      if (left < 320) begin
        return 192;
      end
      return 256;
    endfunction

    // burst order of the held packets, by "Interface of elaeagnus_brg", section Scheduling
    static function automatic void predict_order();
      int pick;
      int bytes;
      bit held;
      rule_chan.delete();
      rule_bytes.delete();
      forever begin
        held = 0;
        pick = -1;
        for (int step = 1; step <= NC; step++) begin
          int c;
          c = (rule_last + step) % NC;
          if (rule_left[c].size() > 0) begin
            held = 1;
            if (rule_deficit[c] >= 0 && pick < 0) begin
              pick = c;
            end
          end
        end
        if (!held) begin
          break;
        end

        // add the quanta when nothing is eligible
        if (pick < 0) begin
          for (int c = 0; c < NC; c++) begin
            if (rule_left[c].size() > 0 && rule_deficit[c] < 0) begin
              rule_deficit[c] += cfg_quantum[c];
            end
          end
          continue;
        end

        bytes = whole_burst(rule_left[pick][0]);
        rule_left[pick][0] -= bytes;
        if (rule_left[pick][0] == 0) begin
          void'(rule_left[pick].pop_front());
        end
        rule_deficit[pick] -= bytes;
        rule_last = pick;
        rule_chan.push_back(pick);
        rule_bytes.push_back(bytes);

        // A channel that has just emptied is no longer eligible, so its
        // positive deficit is cleared here.
        if (rule_left[pick].size() == 0 && rule_deficit[pick] > 0) begin
          rule_deficit[pick] = 0;
        end
      end
    endfunction

    // send one load with egress off, then release it and compare the order
    static task automatic drr_load(int first, int load, string name);
      int mismatches;
      set_ctrl(0, 0);
      for (int k = 0; k < DRR_GROUP; k++) begin
        rule_left[first + k].delete();
        for (int m = 0; m < 4; m++) begin
          if (DRR_LOAD[load][k][m] > 0) begin
            add_packet(first + k, DRR_LOAD[load][k][m], K_GOOD);
            rule_left[first + k].push_back(DRR_LOAD[load][k][m]);
            drr_packets++;
          end
        end
      end
      run_traffic();
      wait_stored();
      u_sink.burst_log_port.delete();
      u_sink.burst_log_bytes.delete();
      u_sink.log_bursts = 1;
      set_ctrl(1, 0);
      drain(8000);
      u_sink.log_bursts = 0;

      // take the last pick from the first burst when no earlier pick is known
      if (rule_last < 0 && u_sink.burst_log_port.size() > 0) begin
        rule_last = (u_sink.burst_log_port[0] + NC - 1) % NC;
      end
      predict_order();

      mismatches = 0;
      if (u_sink.burst_log_port.size() != rule_chan.size()) begin
        fail($sformatf("DRR %s: %0d bursts, the rules give %0d", name, u_sink.burst_log_port.size(), rule_chan.size()));
      end
      for (int i = 0; i < rule_chan.size() && i < u_sink.burst_log_port.size() && mismatches < 3; i++) begin
        if (u_sink.burst_log_port[i] != rule_chan[i] || u_sink.burst_log_bytes[i] != rule_bytes[i]) begin
          fail($sformatf("DRR %s burst %0d: channel %0d with %0d bytes, the rules give channel %0d with %0d bytes", name, i,
                         u_sink.burst_log_port[i], u_sink.burst_log_bytes[i], rule_chan[i], rule_bytes[i]));
          mismatches++;
        end
      end
      phase($sformatf("DRR %s: %0d bursts checked against the rules", name, rule_chan.size()));
    endtask

    // DRR: every channel, with the deficits carried from one load to the next
    static task automatic test_drr();
      int first;
      bring_up(REGION_PORTS, 1, 0);
      use_status = 0;
      random_order = 1;
      for (int group = 0; group < NC; group += DRR_GROUP) begin
        first = group + DRR_GROUP > NC ? NC - DRR_GROUP : group;
        phase($sformatf("DRR group of channels %0d to %0d", first, first + DRR_GROUP - 1));
        set_ctrl(0, 0);
        disable_all();
        for (int k = 0; k < DRR_GROUP; k++) begin
          set_channel(first + k, DRR_WORDS * k, DRR_WORDS, 16, 64, DRR_QUANTUM[k], first + k, 1);
          u_fc.xon_request[first + k] = 1;
          rule_deficit[first + k] = 0;
        end
        wait_xon();
        clear_counters();
        drr_packets = 0;
        drr_load(first, 0, $sformatf("channels %0d+, first load", first));
        drr_load(first, 1, $sformatf("channels %0d+, second load", first));
        check_no_drops();
        check_packet_counts(drr_packets, drr_packets);
      end
    endtask

    // short last bursts of many ports back to back
    static task automatic short_bursts(int ports, int words, int kind);
      int order [$];
      int unsigned ids [NC];
      int lens [NC];
      int port;
      order.delete();
      for (int p = 0; p < active_ports; p++) begin
        order.push_back(p);
      end
      for (int k = active_ports - 1; k > 0; k--) begin
        int other;
        other = rnd_range(0, k);
        port = order[k];
        order[k] = order[other];
        order[other] = port;
      end
      for (int k = 0; k < ports; k++) begin
        port = order[k];
        lens[port] = 64 + 2 * words - (k % 2);
        ids[port] = expect_packet(port, lens[port], kind);
        u_spi.burst(port, ids[port], lens[port], 0, 64, 1, 0, 0, 0);
      end
      for (int k = 0; k < ports; k++) begin
        port = order[k];
        u_spi.burst(port, ids[port], lens[port], 64, lens[port] - 64, 0, 1, 0, 0);
      end

      // full-rate traffic right behind
      for (int k = 0; k < 4; k++) begin
        port = order[active_ports - 1 - k];
        add_packet(port, 256, kind);
      end
      burst_max = 256;
      run_traffic();
    endtask

    static task automatic test_bursts();

      int overflow;
      int damaged;
      int long_ports [$];
      bring_up(REGION_PORTS, 7, 5);
      random_order = 1;
      use_status = 0;
      phase("short last bursts of 16 ports back to back");
      for (int round = 0; round < 14; round++) begin
        short_bursts(16, round % 7 + 1, K_GOOD);
        repeat (60) @(posedge core_clk);
      end
      drain(6000);
      check_counter(A_RX_OVERFLOW, 0, 0, "RX_OVERFLOW");
      check_no_drops();
      check_packet_counts(14 * 20, 14 * 20);

      // Where the regions are at their 32-word minimum, empty them after
      // each round. A round adds at most 21 words to a region, and rounds
      // back to back filled one at 32 and at 40 channels, whose cut packet
      // would be taken for a loss in the sink. With larger regions the
      // rounds stay back to back, so that the sink queue's backlog carries
      // from one round into the next.
      phase("short last bursts of every port back to back");
      clear_counters();
      for (int round = 0; round < 6; round++) begin
        short_bursts(REGION_PORTS, 1, K_ANY);
        if (((1024 / active_ports) & ~1) <= 32) begin
          drain(6000);
        end
      end
      drain(6000);
      counter(A_RX_OVERFLOW, overflow);
      $display("[%0t] %s: RX_OVERFLOW %0d, %0d intact, %0d with error, %0d absent", $time, test_name, overflow, got_good,
               got_err, got_missing);
      if ((overflow == 0) != (got_err + got_missing == 0)) begin
        fail("RX_OVERFLOW does not agree with the packets that came out damaged");
      end

      // The crossing FIFO full at the rated clocks, one long port at a time
      phase("crossing FIFO full: short and one-word packets beside 65 to 200-byte packets of one port, every port in turn");
      clear_counters();
      for (int p = 0; p < active_ports; p++) begin
        long_ports.delete();
        long_ports.push_back(p);
        mixed_stream(20, long_ports, 4, 2, 1, 32, K_GOOD);
        repeat (80) @(posedge core_clk);
      end
      drain(6000);
      check_counter(A_RX_OVERFLOW, 0, 0, "RX_OVERFLOW");
      check_counter(A_PROTO_ERR, 0, 0, "PROTO_ERR");
      check_counter(A_TAG_ERR, 0, 0, "TAG_ERR");
      check_counter(A_FIFO_PEAK, 0, 8, "FIFO_PEAK");

      // A unit that meets a full queue is dropped and ends its packet with
      // an error. Long packets that lose a unit come out with an error, or
      // not at all when less than 64 bytes of them were stored.
      phase("sink queue overflow: eight one-word packets in every group");
      clear_counters();
      long_ids.delete();
      long_ports.delete();
      for (int p = 1; p < active_ports; p += 2) begin
        long_ports.push_back(p);
      end
      mixed_stream(30, long_ports, 6, 8, 2, 16, K_ANY);

      // a damaged packet may end only at its port's next SOP
      for (int p = 0; p < active_ports; p++) begin
        add_packet(p, rnd_range(64, 300), K_GOOD);
      end
      run_traffic();
      drain(6000);
      counter(A_RX_OVERFLOW, overflow);
      damaged = 0;
      foreach (long_ids[k]) begin
        if (!received_bytes.exists(long_ids[k]) || received_bytes[long_ids[k]] != expect_len[long_ids[k]]) begin
          damaged++;
        end
      end
      $display("[%0t] %s: RX_OVERFLOW %0d, %0d of %0d long packets damaged", $time, test_name, overflow, damaged,
               long_ids.size());
      if (overflow == 0 || damaged == 0) begin
        fail($sformatf("one-word packets in every group gave RX_OVERFLOW %0d and %0d damaged long packets", overflow,
                       damaged));
      end
      check_counter(A_TAG_ERR, 0, 0, "TAG_ERR");

      // every port takes whole packets again
      repeat (200) @(posedge core_clk);
      clear_counters();
      for (int p = 0; p < active_ports; p++) begin
        add_packet(p, rnd_range(64, 300), K_GOOD);
      end
      run_traffic();
      drain(3000);
      check_packet_counts(active_ports, active_ports);
      check_counter(A_RX_OVERFLOW, 0, 0, "RX_OVERFLOW");
    endtask

    // Long ports send 65 to 200-byte packets in a first burst of 16 bytes,
    // later bursts of a set length and a short last burst. The other ports
    // send 13 and 14-byte packets, one entry per eight words, and one-word
    // packets, an entry per two words. A group of four short packets, two
    // one-word packets and one 32-byte burst makes about 1.1 entries per
    // spi_rclk cycle against the writer's 0.965. The crossing FIFO fills
    // and the packing stage then stalls now and then while the long port
    // holds a unit and its next two units wait at the head of the queue,
    // until the queue has taken in about 12 units more in 20 groups. With
    // more one-word packets per group the queue overflows instead.
    static int unsigned long_ids [$];

    static task automatic mixed_stream(int groups, int long_ports [$], int shorts_per_group, int words_per_group,
                                       int longs_per_group, int long_burst, int kind_long);
      int short_ports [$];
      int port;
      int bytes;
      int len;
      bit sop;
      bit eop;
      int unsigned id;
      longint words_start;
      real entries;
      for (int p = 0; p < NC; p++) begin
        short_ports.push_back(p);
      end
      foreach (long_ports[k]) begin
        short_ports.delete(long_ports[k] - k);
      end
      words_start = u_spi.words_total;
      entries = 0.0;
      for (int g = 0; g < groups; g++) begin
        for (int k = 0; k < shorts_per_group; k++) begin
          port = short_ports[rnd_range(0, short_ports.size() - 1)];
          len = rnd_range(13, 14);
          id = expect_packet(port, len, K_DROP);
          u_spi.burst(port, id, len, 0, len, 1, 1, 0, 0);
        end
        for (int k = 0; k < words_per_group; k++) begin
          port = short_ports[rnd_range(0, short_ports.size() - 1)];
          id = expect_packet(port, 2, K_DROP);
          u_spi.burst(port, id, 2, 0, 2, 1, 1, 0, 0);
        end
        entries += shorts_per_group + words_per_group;

        // the next bursts of long packets, the first of each 16 bytes
        for (int k = 0; k < longs_per_group; k++) begin
          port = long_ports[rnd_range(0, long_ports.size() - 1)];
          sop = !cur_open[port];
          if (sop) begin
            cur_len[port] = rnd_range(65, 200);
            cur_id[port] = expect_packet(port, cur_len[port], kind_long);
            long_ids.push_back(cur_id[port]);
            cur_sent[port] = 0;
            cur_open[port] = 1;
          end
          bytes = cur_len[port] - cur_sent[port];
          if (bytes > (sop ? 16 : long_burst)) begin
            bytes = sop ? 16 : long_burst;
          end
          eop = cur_sent[port] + bytes == cur_len[port];
          u_spi.burst(port, cur_id[port], cur_len[port], cur_sent[port], bytes, sop, eop, 0, 0);
          cur_sent[port] += bytes;
          entries += ((bytes + 15) / 16) / 2.0;
          if (eop) begin
            cur_open[port] = 0;
          end
        end

        // keep the source a few groups ahead
        while (u_spi.level() > 400) begin
          @(posedge spi_rclk);
        end
      end
      while (u_spi.level() > 0) begin
        @(posedge spi_rclk);
      end
      $display("[%0t] %s: %0.3f entries per spi_rclk cycle over %0d groups", $time, test_name,
               entries * 8.0 / real'(u_spi.words_total - words_start), groups);

      // close the long packets
      foreach (long_ports[k]) begin
        port = long_ports[k];
        if (cur_open[port]) begin
          u_spi.burst(port, cur_id[port], cur_len[port], cur_sent[port], cur_len[port] - cur_sent[port], 0, 1, 0, 0);
          cur_open[port] = 0;
        end
      end
      u_spi.idles(8);
    endtask

    // a port may start a packet while its status is starving or hungry
    static function automatic bit status_open(int port);
      return u_status.status[port] == 2'b00 || u_status.status[port] == 2'b01;
    endfunction

    // Send packets on ports first to first + count - 1 for a number of core
    // cycles, as 16-byte bursts and a last burst of the rest, the ports
    // interleaved burst by burst at random. The stream is kept ahead of the
    // source, so no idle word comes between bursts while a port may send.
    // With a limit, a port starts no packet while that many of its packets
    // have not yet come out. With short_tails, half the packets end in a
    // burst of one word.
    static task automatic short_packets(int first, int count, int min_len, int max_len, int cycles, int kind, int limit,
                                        bit short_tails);
      longint stop;
      int port;
      int start;
      int bytes;
      bit sop;
      bit eop;
      bit open;
      stop = core_edges + cycles;
      forever begin
        open = 0;
        for (int p = first; p < first + count; p++) begin
          open |= cur_open[p];
        end
        if (core_edges >= stop && !open) begin
          break;
        end

        // keep six bursts or more ahead of the source
        while (u_spi.level() >= 48) begin
          @(posedge spi_rclk);
        end

        port = -1;
        start = rnd_range(0, count - 1);
        for (int k = 0; k < count && port < 0; k++) begin
          if (cur_open[first + (start + k) % count] || (core_edges < stop && status_open(first + (start + k) % count) &&
              (limit == 0 || expected[first + (start + k) % count].size() < limit))) begin
            port = first + (start + k) % count;
          end
        end
        if (port < 0) begin
          @(posedge spi_rclk);
          continue;
        end

        sop = !cur_open[port];
        if (sop) begin
          cur_len[port] = (short_tails && rnd_range(0, 1) == 0) ? rnd_range(min_len, min_len + 1) : rnd_range(min_len, max_len);
          cur_id[port] = new_id(port);
          cur_sent[port] = 0;
          cur_open[port] = 1;
          sb_expect(port, cur_id[port], cur_len[port], kind);
        end
        bytes = cur_len[port] - cur_sent[port] > 16 ? 16 : cur_len[port] - cur_sent[port];
        eop = cur_sent[port] + bytes == cur_len[port];
        u_spi.burst(port, cur_id[port], cur_len[port], cur_sent[port], bytes, sop, eop, 0, 0);
        cur_sent[port] += bytes;
        if (eop) begin
          cur_open[port] = 0;
          packets_sent++;
        end
      end
    endtask

    // Send packets back to back on a list of ports for a number of core
    // cycles, the ports interleaved at random, in bursts of burst_bytes
    // (0 for the whole packet). Like a framer that honours the status
    // calendar, no burst starts on a port whose status is satisfied, and
    // otherwise no idle word comes between bursts.
    static task automatic paced_packets(int ports [$], int min_len, int max_len, int burst_bytes, int cycles, int kind);
      longint stop;
      int port;
      int candidate;
      int start;
      int bytes;
      bit sop;
      bit eop;
      bit open;
      stop = core_edges + cycles;
      forever begin
        open = 0;
        foreach (ports[k]) begin
          open |= cur_open[ports[k]];
        end
        if (core_edges >= stop && !open) begin
          break;
        end

        // keep six bursts or more ahead of the source
        while (u_spi.level() >= 48) begin
          @(posedge spi_rclk);
        end

        port = -1;
        start = rnd_range(0, ports.size() - 1);
        for (int k = 0; k < ports.size() && port < 0; k++) begin
          candidate = ports[(start + k) % ports.size()];
          if (status_open(candidate) && (cur_open[candidate] || core_edges < stop)) begin
            port = candidate;
          end
        end
        if (port < 0) begin
          @(posedge spi_rclk);
          continue;
        end

        sop = !cur_open[port];
        if (sop) begin
          cur_len[port] = rnd_range(min_len, max_len);
          cur_id[port] = new_id(port);
          cur_sent[port] = 0;
          cur_open[port] = 1;
          sb_expect(port, cur_id[port], cur_len[port], kind);
        end
        bytes = cur_len[port] - cur_sent[port];
        if (burst_bytes > 0 && bytes > burst_bytes) begin
          bytes = burst_bytes;
        end
        eop = cur_sent[port] + bytes == cur_len[port];
        u_spi.burst(port, cur_id[port], cur_len[port], cur_sent[port], bytes, sop, eop, 0, 0);
        cur_sent[port] += bytes;
        if (eop) begin
          cur_open[port] = 0;
          packets_sent++;
        end
      end
    endtask

    // Open a packet on every port with a first burst of 64 to 112 bytes,
    // then close them all with one-word bursts back to back, four ports a
    // cycle.
    static task automatic last_word_round();
      int unsigned ids [NC];
      int lens [NC];
      int heads [NC];
      for (int p = 0; p < NC; p++) begin
        heads[p] = 16 * rnd_range(4, 7);
        lens[p] = heads[p] + rnd_range(1, 2);
        ids[p] = expect_packet(p, lens[p], p < REGION_PORTS ? K_GOOD : K_DROP);
        u_spi.burst(p, ids[p], lens[p], 0, heads[p], 1, 0, 0, 0);
      end
      for (int p = 0; p < NC; p++) begin
        u_spi.burst(p, ids[p], lens[p], heads[p], lens[p] - heads[p], 0, 1, 0, 0);
      end
      packets_sent += REGION_PORTS;
    endtask

    static task automatic wait_delivered(int timeout_cycles);

      int cycles;
      cycles = 0;
      while ((u_spi.level() > 0 || sb_owed() > 0) && cycles < timeout_cycles) begin
        @(posedge core_clk);
        cycles++;
      end
    endtask

    // Checks after each case of the rate run: every packet of an enabled
    // port whole, and each of the disabled ones dropped and counted.
    static task automatic rate_checks(string name, int disabled = 0);
      longint sent;
      sent = packets_sent;
      drain(6000);
      check_counter(A_RX_OVERFLOW, 0, 0, {"RX_OVERFLOW, ", name});
      check_counter(A_PROTO_ERR, 0, 0, "PROTO_ERR");
      check_counter(A_RUNT_DROP, 0, 0, "RUNT_DROP");
      check_counter(A_OVERFLOW_DROP, 0, 0, {"OVERFLOW_DROP, ", name});
      check_counter(A_DISABLED_DROP, disabled, disabled, "DISABLED_DROP");
      check_counter(A_END_FULL_DROP, 0, 0, {"END_FULL_DROP, ", name});
      check_counter(A_TAG_ERR, 0, 0, "TAG_ERR");
      if (got_good != int'(sent) || got_err != 0 || got_missing != disabled) begin
        fail($sformatf("%s: %0d of %0d packets came out whole, %0d with an error, %0d absent, expected %0d absent", name,
                       got_good, sent, got_err, got_missing, disabled));
      end
      $display("[%0t] %s: %s, %0d of %0d packets whole", $time, test_name, name, got_good, sent);
      check_packet_counts(got_good, got_good);
    endtask

    // Sets of 65-byte packets, one on every port, each sent as four 16-byte
    // bursts and a last burst of one word with no idle word between bursts.
    // In order, every port's first burst goes before any second burst, and
    // so on up to the last bursts. Shuffled, each set's bursts are mixed at
    // random with each port's own bursts kept in order.
    static task automatic split_sets(int sets, bit shuffle);
      int unsigned ids [NC];
      int next_burst [NC];
      int order [$];
      int other;
      int swap;
      int port;
      for (int s = 0; s < sets; s++) begin
        order.delete();
        for (int b = 0; b < 5; b++) begin
          for (int p = 0; p < NC; p++) begin
            order.push_back(p);
          end
        end
        if (shuffle) begin
          for (int k = order.size() - 1; k > 0; k--) begin
            other = rnd_range(0, k);
            swap = order[k];
            order[k] = order[other];
            order[other] = swap;
          end
        end
        for (int p = 0; p < NC; p++) begin
          ids[p] = expect_packet(p, 65, p < REGION_PORTS ? K_GOOD : K_DROP);
          next_burst[p] = 0;
        end
        foreach (order[k]) begin
          port = order[k];
          if (next_burst[port] < 4) begin
            u_spi.burst(port, ids[port], 65, 16 * next_burst[port], 16, next_burst[port] == 0, 0, 0, 0);
          end else begin
            u_spi.burst(port, ids[port], 65, 64, 1, 0, 1, 0, 0);
          end
          next_burst[port]++;
        end
        packets_sent += REGION_PORTS;
      end
    endtask

    // core cycles of back-to-back packets on one port
    localparam int RATE_CYCLES = 20000;

    // Full SPI-4.2 rate with short last bursts. Packets of 65 to 78 bytes
    // on one port leave slower than they arrive, so the region fills up to
    // THRESH.high and the status calendar holds the source back. The 512
    // words above high cover the status loop.
    static task automatic test_rate();
      int ports [$];
      phase("releasing resets");
      release_resets();
      use_status = 1;
      xon_all(1);

      phase("one port, back-to-back packets of 65 to 78 bytes as 16-byte bursts and a short last burst, THRESH 256 and 512");
      set_channel(0, 0, 1024, 256, 512, 512, 0, 1);
      set_ctrl(1, 0);
      wait_xon();
      wait_in_sync();
      wait_calendars(2);
      clear_counters();
      packets_sent = 0;
      // Absent packets are taken here and counted once by rate_checks, so
      // that a miss gives one line and not one per packet.
      ports = '{0};
      paced_packets(ports, 65, 78, 16, RATE_CYCLES, K_WHOLE);
      rate_checks("one port");

      phase("16 ports interleaving 16-byte bursts and short last bursts, packets of 65 to 80 bytes, half of them 65 or 66");
      enable_channel(0, 0);
      setup_uniform(16, 64, 8, 16, 1, 0);
      wait_xon();
      wait_calendars(2);
      clear_counters();
      packets_sent = 0;
      short_packets(0, 16, 65, 80, 5000, K_GOOD, 3, 1);
      rate_checks("16 ports");

      // Every port sends, so that the sink sees the full channel count. Above
      // 32 channels only the first 32 hold regions, and the packets of the
      // others are dropped at the writer and counted in DISABLED_DROP.
      phase($sformatf("%0d ports, last bursts of one word back to back, 12 rounds, %0d of them enabled", NC, REGION_PORTS));
      disable_all();
      setup_uniform(REGION_PORTS, (1024 / REGION_PORTS) & ~1, 8, 16, 1, 0);
      xon_all(1);
      wait_xon();
      wait_calendars(2);
      clear_counters();
      packets_sent = 0;
      for (int round = 0; round < 12; round++) begin
        last_word_round();
        wait_delivered(3000);
      end
      rate_checks($sformatf("last words of %0d ports", NC), 12 * (NC - REGION_PORTS));

      phase($sformatf("65-byte packets on %0d ports in four 16-byte bursts and a last word, burst by burst in port order, 8 sets",
                      NC));
      clear_counters();
      packets_sent = 0;
      split_sets(8, 0);
      rate_checks("65-byte packets, bursts in port order", 8 * (NC - REGION_PORTS));

      phase("the same packets with each set's bursts shuffled, 8 sets");
      clear_counters();
      packets_sent = 0;
      split_sets(8, 1);
      rate_checks("65-byte packets, bursts shuffled", 8 * (NC - REGION_PORTS));

      phase("ports 2 and 9, packets of 64 to 79 bytes in one burst each, interleaved at random, THRESH 128 and 256 of 512 words");
      disable_all();
      set_channel(2, 0, 512, 128, 256, 512, 2, 1);
      set_channel(9, 512, 512, 128, 256, 512, 9, 1);
      xon_all(1);
      wait_xon();
      wait_calendars(2);
      clear_counters();
      packets_sent = 0;
      ports = '{2, 9};
      paced_packets(ports, 64, 79, 0, RATE_CYCLES, K_WHOLE);
      rate_checks("ports 2 and 9");

      stopped_departures(5);
      region_edges();
    endtask

    // Under XOFF the region of one port fills with 64-byte packets until
    // its status turns satisfied and the source stops, then XON lets every
    // packet go. The source stops at most at the region's size.
    static task automatic stopped_departures(int port);
      logic [31:0] data;
      int unsigned id;
      phase($sformatf("port %0d under XOFF, 64-byte packets until its status is satisfied, THRESH 256 and 512 of 1024 words",
                      port));
      disable_all();
      set_channel(port, 0, 1024, 256, 512, 512, port, 1);
      u_fc.xon_request[port] = 0;
      wait_xon();
      wait_calendars(2);
      clear_counters();
      packets_sent = 0;
      forever begin
        while (u_spi.level() >= 48) begin
          @(posedge spi_rclk);
        end
        if (!status_open(port) || packets_sent == 1024 / 4) begin
          break;
        end
        id = expect_packet(port, 64, K_WHOLE);
        u_spi.burst(port, id, 64, 0, 64, 1, 1, 0, 0);
        packets_sent++;
      end

      // the region holds every packet sent, and nothing has left
      wait_stored();
      reg_read(a_chan(A_CHAN_STAT, port), data);
      $display("[%0t] %s: %0d packets sent, status %b, occupancy %0d words", $time, test_name, packets_sent,
               u_status.status[port], data[10:0]);
      if (status_open(port)) begin
        fail($sformatf("status of port %0d is %b after %0d packets of 64 bytes under XOFF", port, u_status.status[port],
                       packets_sent));
      end
      if (int'(data[10:0]) != 4 * packets_sent) begin
        fail($sformatf("occupancy of port %0d is %0d words under XOFF after %0d packets of 64 bytes", port, data[10:0],
                       packets_sent));
      end

      // XON, and every packet leaves before the checks
      u_fc.xon_request[port] = 1;
      wait_register(a_chan(A_CHAN_STAT, port), 32'h7FF, 32'h0, $sformatf("port %0d emptying after XON", port));
      rate_checks("departures stopped");
    endtask

    // Regions whose bases and sizes are 0 or 2 modulo 4, side by side, each
    // filled with as many 64-byte packets as it holds (size / 4) under XOFF
    // and then emptied, round after round, so that each region wraps.
    localparam int EDGE_PORTS = 6;
    localparam int EDGE_BASE [EDGE_PORTS] = '{0, 32, 66, 100, 134, 170};
    localparam int EDGE_SIZE [EDGE_PORTS] = '{32, 34, 34, 34, 36, 34};
    localparam int EDGE_ROUNDS = 6;

    static task automatic region_edges();
      logic [31:0] data;
      int unsigned id;
      int wrong;
      string first_wrong;
      phase($sformatf("%0d regions of 32 to 36 words, filled exactly with 64-byte packets under XOFF, %0d rounds", EDGE_PORTS,
                      EDGE_ROUNDS));
      disable_all();
      for (int p = 0; p < EDGE_PORTS; p++) begin
        set_channel(p, EDGE_BASE[p], EDGE_SIZE[p], 8, 16, 512, p, 1);
      end
      clear_counters();
      packets_sent = 0;
      wrong = 0;
      for (int round = 0; round < EDGE_ROUNDS; round++) begin
        for (int p = 0; p < EDGE_PORTS; p++) begin
          u_fc.xon_request[p] = 0;
        end
        wait_xon();

        // fill every region, the ports in turn
        for (int k = 0; k < 9; k++) begin
          for (int p = 0; p < EDGE_PORTS; p++) begin
            if (k < EDGE_SIZE[p] / 4) begin
              id = expect_packet(p, 64, K_WHOLE);
              u_spi.burst(p, id, 64, 0, 64, 1, 1, 0, 0);
              packets_sent++;
            end
          end
        end
        wait_stored();
        for (int p = 0; p < EDGE_PORTS; p++) begin
          reg_read(a_chan(A_CHAN_STAT, p), data);
          if (int'(data[10:0]) != 4 * (EDGE_SIZE[p] / 4)) begin
            if (wrong == 0) begin
              first_wrong = $sformatf("port %0d in round %0d holds %0d words", p, round, data[10:0]);
            end
            wrong++;
          end
        end

        // empty them
        for (int p = 0; p < EDGE_PORTS; p++) begin
          u_fc.xon_request[p] = 1;
        end
        for (int p = 0; p < EDGE_PORTS; p++) begin
          wait_register(a_chan(A_CHAN_STAT, p), 32'h7FF, 32'h0, $sformatf("port %0d emptying", p));
        end
      end
      $display("[%0t] %s: occupancy short of the region's packets in %0d of %0d fills", $time, test_name, wrong,
               EDGE_PORTS * EDGE_ROUNDS);
      if (wrong > 0) begin
        fail($sformatf("occupancy short of the region's packets in %0d of %0d fills, first %s", wrong,
                       EDGE_PORTS * EDGE_ROUNDS, first_wrong));
      end
      rate_checks("regions filled exactly");
    endtask

    // registers: reset values, decode, refused writes, status calendar
    static task automatic expect_status(int port, logic [1:0] value, string what);
      if (u_status.status[port] !== value) begin
        fail($sformatf("status of port %0d is %b, expected %b (%s)", port, u_status.status[port], value, what));
      end
    endtask

    static task automatic wait_calendars(int count);

      int start;
      start = u_status.calendars;
      while (u_status.calendars < start + count) begin
        @(negedge spi_tsclk);
      end
    endtask

    static task automatic access_expect_error(bit write, logic [11:0] address);

      logic [31:0] data;
      bit error;
      bit abandoned;
      u_apb.access(write, address, 32'hFFFF_FFFF, data, error, abandoned);
      if (!error) begin
        fail($sformatf("apb: %s of unmapped %03h gave no pslverr", write ? "write" : "read", address));
      end
      if (data !== 32'h0) begin
        fail($sformatf("apb: %s of unmapped %03h returned %08h", write ? "write" : "read", address, data));
      end
    endtask

    // try an enable that some setting must refuse, then restore the setting
    static task automatic refuse_enable(int c, int base, int size, int low, int high, int quantum, string why);
      reg_write(a_chan(A_REGION, c), {5'h0, 11'(size), 6'h0, 10'(base)});
      reg_write(a_chan(A_THRESH, c), {5'h0, 11'(high), 5'h0, 11'(low)});
      reg_write(a_chan(A_CHAN_CFG, c), chan_cfg_value(quantum, cfg_map[c], 0));
      reg_refused(a_chan(A_CHAN_CFG, c), chan_cfg_value(quantum, cfg_map[c], 1), why);
      reg_expect(a_chan(A_CHAN_CFG, c), 32'h8000_0000, 32'h0, {"CHAN_CFG enable after ", why});
    endtask

    static task automatic accept_enable(int c, int base, int size, int low, int high, string why);

      set_channel(c, base, size, low, high, 256, cfg_map[c], 1);
      reg_expect(a_chan(A_CHAN_CFG, c), 32'h8000_0000, 32'h8000_0000, {"CHAN_CFG enable with ", why});
      enable_channel(c, 0);
    endtask

    // status that the thresholds give a port at an occupancy
    static function automatic logic [1:0] status_rule(int occupancy, int low, int high);
      if (occupancy < low) begin
        return 2'b00;
      end
      if (occupancy < high) begin
        return 2'b01;
      end
      return 2'b10;
    endfunction

    // new thresholds on an empty port, which is enabled again
    static task automatic set_thresholds(int c, int low, int high);
      if (cfg_enable[c]) begin
        enable_channel(c, 0);
      end
      reg_write(a_chan(A_THRESH, c), {5'h0, 11'(high), 5'h0, 11'(low)});
      cfg_low[c] = low;
      cfg_high[c] = high;
      enable_channel(c, 1);
    endtask

    // compare a whole calendar taken after the last change
    static task automatic check_thresholds(int first, int count, int occupancy [NC], string what);
      wait_calendars(2);
      for (int c = first; c < first + count; c++) begin
        expect_status(c, status_rule(occupancy[c], cfg_low[c], cfg_high[c]),
                      $sformatf("%s, occupancy %0d, low %0d, high %0d", what, occupancy[c], cfg_low[c], cfg_high[c]));
      end
    endtask

    static task automatic test_apb();

      logic [31:0] data;
      logic [31:0] value;
      int unsigned id;
      logic [11:0] unmapped [] = '{12'h044, 12'h048, 12'h080, 12'h0FC, 12'(12'h100 + 16 * NC), 12'h7F0, 12'hFFC};
      logic [11:0] read_only [] = '{A_ID, A_STATUS, A_DIP4_ERR, A_SYNC_LOSS, A_PROTO_ERR, A_RX_OVERFLOW, A_FC_CRC_ERR};
      int occupancy [8] = '{0, 7, 10, 25, 24, 8, 0, 0};
      logic [1:0] expected [8] = '{2'b00, 2'b00, 2'b01, 2'b10, 2'b10, 2'b01, 2'b10, 2'b10};
      int held [NC];
      int group;
      int bit_index;
      int item;

      // keep the sink out of sync with training only
      u_spi.train_fill = 1;
      phase("reset values");
      release_resets();
      reg_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      reg_expect(A_CTRL, 32'h7, 32'h0, "CTRL");
      reg_expect(A_STATUS, 32'h1, 32'h0, "STATUS");
      reg_expect(A_FIFO_PEAK, 32'hF, 32'h0, "FIFO_PEAK");
      for (int address = A_DIP4_ERR; address <= A_TAG_ERR; address += 4) begin
        reg_expect(12'(address), (address == A_PKT_IN || address == A_PKT_OUT) ? 32'hFFFF_FFFF : 32'hFFFF, 32'h0,
                   $sformatf("counter %03h", address));
      end
      for (int c = 0; c < NC; c++) begin
        reg_expect(a_chan(A_CHAN_CFG, c), 32'h80FF_0FFF, chan_cfg_value(512, c, 0), $sformatf("CHAN_CFG %0d", c));
        reg_expect(a_chan(A_CHAN_STAT, c), 32'h0001_07FF, 32'h0, $sformatf("CHAN_STAT %0d", c));
      end
      repeat (NC + 2) begin
        @(negedge spi_tsclk);
        if (spi_tstat !== 2'b11) begin
          fail($sformatf("spi_tstat is %b before sync", spi_tstat));
        end
      end

      phase("address decode and read-only registers");
      for (int k = 1; k < 4; k++) begin
        reg_expect(12'(k), 32'hFFFF_FFFF, ID_VALUE, "ID with paddr[1:0] set");
      end
      foreach (unmapped[k]) begin
        access_expect_error(0, unmapped[k]);
        access_expect_error(1, unmapped[k]);
      end
      foreach (read_only[k]) begin
        reg_refused(read_only[k], 32'hFFFF_FFFF, "read-only register");
      end
      reg_refused(a_chan(A_CHAN_STAT, 0), 32'hFFFF_FFFF, "CHAN_STAT is read-only");
      reg_refused(a_chan(A_CHAN_STAT, NC - 1), 32'hFFFF_FFFF, "CHAN_STAT is read-only");
      map_change_refusals();

      phase("read and write");
      foreach (cfg_map[c]) begin
        if (c == 0 || c == 5 || c == NC - 1) begin
          value = rnd();
          reg_write(a_chan(A_REGION, c), value);
          reg_expect(a_chan(A_REGION, c), 32'h07FF_03FF, value, "REGION");
          value = rnd();
          reg_write(a_chan(A_THRESH, c), value);
          reg_expect(a_chan(A_THRESH, c), 32'h07FF_07FF, value, "THRESH");
          value = rnd() & 32'h7FFF_FFFF;
          reg_write(a_chan(A_CHAN_CFG, c), value);
          reg_expect(a_chan(A_CHAN_CFG, c), 32'h80FF_0FFF, value, "CHAN_CFG");
          reg_write(a_chan(A_CHAN_CFG, c), chan_cfg_value(512, c, 0));
        end
      end
      reg_write(A_CTRL, 32'h1);
      reg_expect(A_CTRL, 32'h7, 32'h1, "CTRL egress_en");
      reg_write(A_CTRL, 32'h0);

      phase("refused enables");
      accept_enable(4, 64, 64, 8, 32, "a plain setting");
      accept_enable(4, 992, 32, 16, 16, "a region at the top and high of 16");
      accept_enable(4, 0, 1024, 0, 1008, "the whole buffer and high of size - 16");
      refuse_enable(4, 65, 64, 8, 32, 256, "odd base");
      refuse_enable(4, 64, 63, 8, 32, 256, "odd size");
      refuse_enable(4, 64, 30, 8, 14, 256, "size under 32");
      refuse_enable(4, 1000, 32, 8, 16, 256, "region past the buffer");
      refuse_enable(4, 64, 64, 8, 15, 256, "high under 16");
      refuse_enable(4, 64, 64, 8, 49, 256, "high over size - 16");
      refuse_enable(4, 64, 64, 33, 32, 256, "low over high");
      refuse_enable(4, 64, 64, 8, 32, 0, "zero quantum");
      set_channel(4, 64, 64, 8, 32, 256, 4, 1);
      reg_refused(a_chan(A_REGION, 4), {5'h0, 11'd64, 6'h0, 10'd128}, "REGION while enabled");
      reg_refused(a_chan(A_THRESH, 4), {5'h0, 11'd40, 5'h0, 11'd8}, "THRESH while enabled");
      reg_refused(a_chan(A_CHAN_CFG, 4), chan_cfg_value(256, 9, 1), "channel map change while enabled");
      reg_write(a_chan(A_CHAN_CFG, 4), chan_cfg_value(300, 4, 1));
      reg_expect(a_chan(A_CHAN_CFG, 4), 32'h80FF_0FFF, chan_cfg_value(300, 4, 1), "quantum change while enabled");
      reg_refused(a_chan(A_CHAN_CFG, 4), chan_cfg_value(256, 9, 0), "channel map change with disable while enabled");
      enable_channel(4, 0);
      reg_write(a_chan(A_CHAN_CFG, 4), chan_cfg_value(256, 9, 0));
      reg_expect(a_chan(A_CHAN_CFG, 4), 32'h80FF_0FFF, chan_cfg_value(256, 9, 0), "map change while disabled");

      phase("refused writes on every channel");
      for (int c = 0; c < NC; c++) begin
        refuse_enable(c, (32 * c) % 1024, 32, 8, 16, 0, "zero quantum");
        set_channel(c, (32 * c) % 1024, 32, 8, 16, 256, cfg_map[c], 1);
        reg_refused(a_chan(A_REGION, c), {5'h0, 11'd64, 6'h0, 10'((32 * c + 64) % 1024)}, "REGION while enabled");
        reg_refused(a_chan(A_THRESH, c), {5'h0, 11'd16, 5'h0, 11'd4}, "THRESH while enabled");
        reg_refused(a_chan(A_CHAN_CFG, c), chan_cfg_value(256, (cfg_map[c] + 1) % 256, 1), "channel map change while enabled");
        enable_channel(c, 0);
      end
      set_channel(4, 64, 64, 8, 32, 256, 4, 1);

      phase("enable refused while the channel holds data");
      u_spi.train_fill = 0;
      wait_in_sync();
      set_ctrl(0, 0);
      u_fc.xon_request[4] = 1;
      wait_xon();
      clear_counters();
      add_packet(4, 100, K_GOOD);
      run_traffic();
      wait_stored();
      reg_expect(a_chan(A_CHAN_STAT, 4), 32'h0001_07FF, 32'h0001_0007, "CHAN_STAT with one packet");
      enable_channel(4, 0);
      reg_refused(a_chan(A_CHAN_CFG, 4), chan_cfg_value(256, 4, 1), "enable while holding data");
      set_ctrl(1, 0);
      drain(2000);
      enable_channel(4, 1);
      reg_expect(a_chan(A_CHAN_CFG, 4), 32'h8000_0000, 32'h8000_0000, "enable once drained");

      phase("status calendar against occupancy");
      set_ctrl(0, 0);
      for (int c = 0; c < 6; c++) begin
        set_channel(c, 128 * c, 64, 8, 24, 512, c, 1);
        u_fc.xon_request[c] = 1;
        if (occupancy[c] > 0) begin
          add_packet(c, 16 * occupancy[c] - 3, K_GOOD);
        end
      end
      run_traffic();
      wait_stored();
      wait_calendars(3);
      for (int c = 0; c < 8; c++) begin
        reg_expect(a_chan(A_CHAN_STAT, c), 32'h07FF, occupancy[c], $sformatf("CHAN_STAT %0d occupancy", c));
        expect_status(c, expected[c], "thresholds");
      end
      for (int c = 8; c < NC; c++) begin
        expect_status(c, 2'b10, "disabled port");
      end
      wait_xon();
      set_ctrl(1, 0);
      drain(3000);
      wait_calendars(3);
      for (int c = 0; c < 6; c++) begin
        expect_status(c, 2'b00, "empty");
        reg_expect(a_chan(A_CHAN_STAT, c), 32'h0001_07FF, 32'h0001_0000, "CHAN_STAT after drain");
      end

      phase("counters clear on write");
      reg_read(A_PKT_IN, data);
      if (data == 0) begin
        fail("PKT_IN did not count");
      end
      reg_read(A_FIFO_PEAK, data);
      if (data[3:0] == 0) begin
        fail("FIFO_PEAK saw nothing");
      end
      for (int address = A_PKT_IN; address <= A_TAG_ERR; address += 4) begin
        reg_write(12'(address), 32'h1234_5678);
        reg_expect(12'(address), 32'hFFFF_FFFF, 32'h0, $sformatf("counter %03h after a write", address));
      end
      reg_write(A_FIFO_PEAK, 32'h1);
      reg_expect(A_FIFO_PEAK, 32'hF, 32'h0, "FIFO_PEAK after a write");

      phase("DIP4_ERR kept across spi_rst_n alone");
      align_stream();
      u_spi.idles(1, 1);
      u_spi.idles(24);
      wait_stored();
      reg_expect(A_DIP4_ERR, 32'hFFFF, 32'h1, "DIP4_ERR after one error");
      spi_rst_n = 0;
      #270.0;
      spi_rst_n = 1;
      wait_in_sync();
      reg_expect(A_DIP4_ERR, 32'hFFFF, 32'h1, "DIP4_ERR after spi reset");

      phase("XON, calendar length and channels beyond the calendar");
      reg_expect(a_chan(A_CHAN_STAT, 4), 32'h0001_0000, 32'h0001_0000, "CHAN_STAT XON");
      u_fc.xon_request[4] = 0;
      wait_xon();
      reg_expect(a_chan(A_CHAN_STAT, 4), 32'h0001_0000, 32'h0, "CHAN_STAT XOFF");
      u_fc.xon_request[4] = 1;
      value = u_fc.bad_blocks;
      u_fc.corrupt_blocks = 2;
      while (u_fc.bad_blocks < value + 2) begin
        @(posedge fc_clk);
      end
      reg_expect(A_FC_CRC_ERR, 32'hFFFF, 32'h2, "FC_CRC_ERR");
      fc_rst_n = 0;
      #200.0;
      reg_expect(a_chan(A_CHAN_STAT, 4), 32'h0001_0000, 32'h0, "CHAN_STAT XON during fc reset");
      set_ctrl(1, 1);
      u_fc.blocks = 2;
      #200.0;
      fc_rst_n = 1;
      reg_expect(A_FC_CRC_ERR, 32'hFFFF, 32'h2, "FC_CRC_ERR after fc reset");
      reg_expect(A_CTRL, 32'h7, 32'h3, "CTRL fc_blocks");
      reg_write(a_chan(A_CHAN_CFG, 6), chan_cfg_value(512, 100, 0));
      reg_write(a_chan(A_CHAN_CFG, 7), chan_cfg_value(512, 200, 0));
      u_fc.xon_request[100] = 1;
      u_fc.xon_request[200] = 1;
      wait_xon();
      wait_xon();
      reg_expect(a_chan(A_CHAN_STAT, 4), 32'h0001_0000, 32'h0001_0000, "CHAN_STAT XON with two blocks");
      reg_expect(a_chan(A_CHAN_STAT, 6), 32'h0001_0000, 32'h0001_0000, "CHAN_STAT XON of channel 100");
      reg_expect(a_chan(A_CHAN_STAT, 7), 32'h0001_0000, 32'h0, "CHAN_STAT XON of channel 200, beyond the calendar");

      // A threshold bit that reads wrong on one port changes that port's
      // entry in at least one calendar below. Bit 10 is never set, because
      // an enabled port's high is at most 1008 and its low at most high.
      phase("status calendar against threshold bits 4 to 9, ports empty");
      disable_all();
      for (int c = 0; c < NC; c++) begin
        held[c] = 0;
      end

      // No data is stored here, so every region may span the whole buffer.
      for (int c = 0; c < NC; c++) begin
        set_channel(c, 0, 1024, 0, 16, 512, c, 0);
      end

      // walk one set bit through low, then through high with low at 0
      for (int round = 0; round < 12; round++) begin
        for (int c = 0; c < NC; c++) begin
          item = (round + c) % 12;
          bit_index = 4 + item % 6;
          if (item < 6) begin
            set_thresholds(c, 1 << bit_index, 1 << bit_index);
          end else begin
            set_thresholds(c, 0, 1 << bit_index);
          end
        end
        check_thresholds(0, NC, held, $sformatf("round %0d of the bit walk", round));
      end
      disable_all();

      // Occupancy 14 under low 15 catches a cleared low bit 0 to 3, and 30
      // under high 31 a cleared high bit 0 to 4. Occupancy 35 over high 31
      // and 32 at high 32 catch a set high bit, 16 at low 16 a set low bit.
      phase("status calendar against threshold bits 0 to 4, ports holding data");
      for (int c = 0; c < NC; c++) begin
        u_fc.xon_request[c] = 1;
      end
      set_ctrl(0, fc_blocks);
      wait_xon();
      for (int first = 0; first < NC; first += 16) begin
        group = NC - first < 16 ? NC - first : 16;
        for (int setting = 0; setting < 2; setting++) begin
          for (int c = first; c < first + group; c++) begin
            set_channel(c, 64 * (c - first), 64, 15 + setting, 31 + setting, 512, c, 1);
          end
          for (int step = 0; step < 3 - setting; step++) begin
            for (int c = first; c < first + group; c++) begin
              item = setting == 0 ? (step == 0 ? 14 : (step == 1 ? 16 : 5)) : 16;
              add_packet(c, 16 * item - 3, K_GOOD);
              held[c] += item;
            end
            run_traffic();
            wait_stored();
            check_thresholds(first, group, held, $sformatf("ports %0d to %0d, packet %0d", first, first + group - 1, step));
          end

          // drain, then the empty ports read as starving
          set_ctrl(1, fc_blocks);
          drain(4000);
          set_ctrl(0, fc_blocks);
          for (int c = first; c < first + group; c++) begin
            held[c] = 0;
          end
          check_thresholds(first, group, held, "drained");
        end
        disable_all();
      end

      refusals_while_holding();
      zero_quantum_while_enabled();
      zero_quantum_at_sop();
      disable_with_unit_held();
    endtask

    // channel map changes since the core reset, per port
    static int map_changes [NC];

    // a CHAN_CFG write of a disabled port's channel from the next pclk edge, and a read of the setting
    static task automatic map_write(int port, int chan, output bit taken);
      logic [31:0] data;
      logic [31:0] unused;
      bit error;
      bit abandoned;
      u_apb.access(1, a_chan(A_CHAN_CFG, port), chan_cfg_value(512, chan, 0), unused, error, abandoned, 1);
      taken = !error && !abandoned;
      if (taken && chan != cfg_map[port]) begin
        map_changes[port]++;
        cfg_map[port] = chan;
        map_set(port, chan);
      end
      reg_read(a_chan(A_CHAN_CFG, port), data);
      if (data !== chan_cfg_value(512, cfg_map[port], 0)) begin
        fail($sformatf("map change: CHAN_CFG of port %0d reads %08h after a write (taken %0d), expected %08h", port, data,
                       taken, chan_cfg_value(512, cfg_map[port], 0)));
      end
    endtask

    static task automatic expect_map_write(int port, int chan, bit accept, string why);
      bit taken;
      string outcome;
      map_write(port, chan, taken);
      outcome = taken ? "accepted" : "refused";
      if (taken != accept) begin
        fail($sformatf("map change: port %0d to channel %0d %s, should be %s: %s", port, chan, outcome,
                       accept ? "accepted" : "refused", why));
      end else begin
        $display("[%0t] %s: port %0d to channel %0d %s, %0d changes since the core reset: %s", $time, test_name, port, chan,
                 outcome, map_changes[port], why);
      end
    endtask

    // A further change of a port's channel is refused until the
    // flow-control receiver has seen the last one, within 133 ns while
    // fc_clk runs, so a second write right after the first may go either
    // way and one 133 ns later must be taken.
    static task automatic map_change_refusals();
      logic [31:0] data;
      logic [31:0] unused;
      bit first_error;
      bit second_error;
      bit abandoned;
      realtime first_done;
      realtime second_done;
      phase("two changes of a port's channel back to back");
      foreach (map_changes[p]) begin
        map_changes[p] = 0;
      end
      u_apb.access(1, a_chan(A_CHAN_CFG, 8), chan_cfg_value(512, 40, 0), unused, first_error, abandoned, 1);
      first_done = $realtime;
      u_apb.access(1, a_chan(A_CHAN_CFG, 8), chan_cfg_value(512, 41, 0), unused, second_error, abandoned, 1);
      second_done = $realtime;
      reg_read(a_chan(A_CHAN_CFG, 8), data);
      if (first_error) begin
        fail("map change: the first change of port 8 was refused");
      end else begin
        map_changes[8]++;
        cfg_map[8] = 40;
        map_set(8, 40);
      end
      if (!second_error) begin
        map_changes[8]++;
        cfg_map[8] = 41;
        map_set(8, 41);
      end
      if (second_error) begin
        $display("[%0t] %s: second change of port 8, completed %0.1f ns after the first: refused", $time, test_name,
                 second_done - first_done);
      end else begin
        $display("[%0t] %s: second change of port 8, completed %0.1f ns after the first: accepted", $time, test_name,
                 second_done - first_done);
      end
      if (data !== chan_cfg_value(512, cfg_map[8], 0)) begin
        fail($sformatf("map change: CHAN_CFG of port 8 reads %08h, expected %08h", data, chan_cfg_value(512, cfg_map[8], 0)));
      end
      if (second_error) begin
        expect_map_write(8, 41, 1, "133 ns after the first change");
      end

      // the changes in fc_rst_n, then the state of the run's start again
      map_change_in_fc_reset(0);
      map_change_in_fc_reset(1);
      core_reset();
      for (int k = 0; k < 256; k++) begin
        u_fc.xon_request[k] = 0;
      end
    endtask

    // core_rst_n alone for its minimum and a little more, every clock running
    static task automatic core_reset();
      logic [31:0] data;
      core_rst_n = 0;
      #420.0;
      core_rst_n = 1;
      read_until_ok(A_ID, data);
      mirror_reset();
      fc_blocks = 0;
      foreach (map_changes[p]) begin
        map_changes[p] = 0;
      end
    endtask

    // After the core reset each port's channel is changed once, which the
    // running receiver sees, and again while fc_rst_n is asserted, with
    // fc_clk running or stopped. Every write must be taken. For each port
    // one of its two channels is XON in every calendar and the other XOFF,
    // and the blocks after the first good one since the release carry a
    // bad CRC-4, so that CHAN_STAT shows what that first block set.
    static task automatic map_change_in_fc_reset(bit stop_clock);
      int old_chan [NC];
      int new_chan [NC];
      int shift;
      int refused;
      int good_before;
      realtime asserted;
      bit taken;
      phase($sformatf("each port's channel changed after the core reset and again while fc_rst_n is asserted, fc_clk %s",
                      stop_clock ? "stopped" : "running"));
      core_reset();
      shift = stop_clock ? 7 : 0;
      for (int k = 0; k < 256; k++) begin
        u_fc.xon_request[k] = 0;
      end
      for (int p = 0; p < NC; p++) begin
        old_chan[p] = 32 + (p + shift) % 32;
        new_chan[p] = (p + 1 + shift) % 32;
        u_fc.xon_request[old_chan[p]] = (p % 2 == 0) ^ stop_clock;
        u_fc.xon_request[new_chan[p]] = (p % 2 != 0) ^ stop_clock;
      end

      // first change, seen by the running receiver
      refused = 0;
      for (int p = 0; p < NC; p++) begin
        map_write(p, old_chan[p], taken);
        refused += taken ? 0 : 1;
      end
      if (refused > 0) begin
        fail($sformatf("map change: %0d of %0d first changes after the core reset refused", refused, NC));
      end
      wait_xon();
      check_xon_all(1, "on the first channel");

      // second change in fc_rst_n, 2 us or more after the first
      @(posedge fc_clk);
      #(rnd_range(0, 19000) / 1000.0);
      fc_rst_n = 0;
      asserted = $realtime;
      if (stop_clock) begin
        repeat (2) @(posedge fc_clk);
        fc_clock_stop = 1;
        #(fc_period);
      end
      refused = 0;
      for (int p = 0; p < NC; p++) begin
        map_write(p, new_chan[p], taken);
        refused += taken ? 0 : 1;
      end
      $display("[%0t] %s: %0d of %0d changes taken while fc_rst_n is asserted", $time, test_name, NC - refused, NC);
      if (refused > 0) begin
        fail($sformatf("map change: %0d of %0d changes refused while fc_rst_n is asserted, fc_clk %s", refused, NC,
                       stop_clock ? "stopped" : "running"));
      end
      check_xon_all(0, "while fc_rst_n is asserted");

      // the reset ends with 20 fc_clk cycles or more of a running clock
      if (stop_clock) begin
        fc_clock_stop = 0;
        repeat (24) @(posedge fc_clk);
      end
      while ($realtime < asserted + 400.0) begin
        @(posedge fc_clk);
      end

      // release, and keep what the first good block sets
      good_before = u_fc.good_blocks;
      u_fc.freeze_after = good_before + 1;
      fc_rst_n = 1;
      while (u_fc.good_blocks == good_before) begin
        @(posedge fc_clk);
      end
      repeat (8) @(posedge core_clk);
      check_xon_all(1, "after the first good block since fc_rst_n, on the new channel");
      $display("[%0t] %s: fc_rst_n held %0.1f ns", $time, test_name, $realtime - asserted);

      // good blocks again before anything else
      u_fc.freeze_after = -1;
      good_before = u_fc.good_blocks;
      while (u_fc.good_blocks == good_before) begin
        @(posedge fc_clk);
      end
    endtask

    // one 400-byte packet on port 0 and a write to its CHAN_CFG a set time after the first word
    static task automatic write_against_sop(real offset, logic [31:0] first, bit second_write, output bit first_error,
                                            output bit second_error, output int unsigned id);
      logic [31:0] unused;
      bit abandoned;
      align_stream();
      id = expect_packet(0, 400, K_ANY);
      u_spi.burst(0, id, 400, 0, 400, 1, 1, 0, 0);
      u_spi.idles(4);
      #(2.0 + offset);
      u_apb.access(1, a_chan(A_CHAN_CFG, 0), first, unused, first_error, abandoned, 1);
      second_error = 1;
      if (second_write) begin
        u_apb.access(1, a_chan(A_CHAN_CFG, 0), chan_cfg_value(0, 0, 0), unused, second_error, abandoned, 1);
      end
    endtask

    // occupancy of a channel back to 0 once the egress has run
    static task automatic wait_empty(int c, output bit stranded);
      logic [31:0] data;
      while (u_spi.level() > 0) begin
        @(posedge spi_rclk);
      end
      repeat (40) @(posedge core_clk);
      for (int tries = 0; tries < 20; tries++) begin
        reg_read(a_chan(A_CHAN_STAT, c), data);
        if (data[10:0] == 0) begin
          break;
        end
        repeat (10) @(posedge pclk);
      end
      stranded = data[10:0] != 0;
    endtask

    // quantum back to 512 and the channel enabled again once it is empty
    static int restore_refusals = 0;

    static task automatic restore_channel_0();
      logic [31:0] unused;
      bit error;
      bit abandoned;
      bit stranded;
      u_apb.access(1, a_chan(A_CHAN_CFG, 0), chan_cfg_value(512, 0, 0), unused, error, abandoned);
      if (error) begin
        restore_refusals++;
        write_until_ok(a_chan(A_CHAN_CFG, 0), chan_cfg_value(512, 0, 0));
      end
      wait_empty(0, stranded);
      drain(3000);
      reg_write(a_chan(A_CHAN_CFG, 0), chan_cfg_value(512, 0, 1));
      cfg_quantum[0] = 512;
      cfg_enable[0] = 1;
    endtask

    // Quantum 0 is refused unless the channel is disabled and empty. The
    // writes are swept against a packet's arrival, so that some land in
    // the cycle in which its SOP is admitted.
    static task automatic zero_quantum_at_sop();
      int accepted;
      int stranded_count;
      int absent;
      int dropped;
      bit first_error;
      bit second_error;
      bit stranded;
      int unsigned id;
      real offset;
      string outcome;
      phase("CHAN_CFG {enable 0, quantum 0} on an enabled empty channel");
      set_ctrl(1, fc_blocks);
      set_channel(0, 0, 128, 16, 64, 512, 0, 1);
      u_fc.xon_request[0] = 1;
      wait_xon();
      clear_counters();
      reg_refused(a_chan(A_CHAN_CFG, 0), chan_cfg_value(0, 0, 0), "quantum 0 with enable clear on an enabled channel");
      restore_channel_0();

      phase("CHAN_CFG {enable 0, quantum 0} swept against a 400-byte packet, 20 offsets");
      accepted = 0;
      stranded_count = 0;
      restore_refusals = 0;
      for (int k = 0; k < 20; k++) begin
        offset = 13.9 * k;
        write_against_sop(offset, chan_cfg_value(0, 0, 0), 0, first_error, second_error, id);
        if (first_error) begin
          sb_set_kind(0, id, K_GOOD);
        end else begin
          accepted++;
        end
        wait_empty(0, stranded);
        if (stranded) begin
          stranded_count++;
          $display("[%0t] %s: packet stranded with the write at %0.1f ns", $time, test_name, offset);
        end else begin
          drain(3000);
        end
        if (!first_error) begin
          restore_channel_0();
        end
      end
      if (accepted > 0) begin
        fail($sformatf("CHAN_CFG {enable 0, quantum 0} accepted on an enabled channel at %0d of 20 offsets", accepted));
      end
      if (stranded_count > 0) begin
        fail($sformatf("a packet stayed in channel 0 after the egress ran at %0d of 20 offsets", stranded_count));
      end
      if (restore_refusals > 0) begin
        fail($sformatf("CHAN_CFG {enable 0, quantum 512} refused %0d times on a disabled channel", restore_refusals));
      end

      // A packet either is stored whole, its SOP having met the channel
      // enabled, or is dropped whole and counted. Quantum 0 that follows
      // the disable is refused while the packet is stored and not sent.
      phase("disable, then CHAN_CFG {enable 0, quantum 0}, swept against a 400-byte packet, 12 offsets");
      clear_counters();
      accepted = 0;
      stranded_count = 0;
      absent = 0;
      for (int k = 0; k < 12; k++) begin
        offset = 23.3 * k + 6.1;
        write_against_sop(offset, chan_cfg_value(512, 0, 0), 1, first_error, second_error, id);
        sb_set_kind(0, id, K_WHOLE);
        if (first_error) begin
          fail($sformatf("disable of channel 0 refused at %0.1f ns", offset));
        end
        if (!second_error) begin
          accepted++;
        end
        wait_empty(0, stranded);
        drain(3000);
        if (!received_bytes.exists(id)) begin
          absent++;
        end
        outcome = second_error ? "refused" : "accepted";
        outcome = {outcome, received_bytes.exists(id) ? ", packet sent" : ", packet dropped"};
        if (stranded) begin
          outcome = {outcome, ", words left in the region"};
        end
        $display("[%0t] %s: writes at %0.1f ns: quantum 0 %s", $time, test_name, offset, outcome);
        if (stranded) begin
          stranded_count++;
        end
        restore_channel_0();
      end
      counter(A_DISABLED_DROP, dropped);
      if (dropped != absent) begin
        fail($sformatf("DISABLED_DROP is %0d with %0d of 12 packets dropped", dropped, absent));
      end
      if (stranded_count > 0) begin
        fail($sformatf("a packet stayed in channel 0 after the egress ran at %0d of 12 offsets", stranded_count));
      end
      phase($sformatf("quantum 0 accepted at %0d of 12 offsets, %0d packets dropped at the disable", accepted, absent));
    endtask

    // A first unit that still waits in the sink has not reached the buffer,
    // so the disabled channel holds no data: quantum 0 and REGION are taken,
    // and the packet is dropped whole when its first unit arrives.
    static task automatic disable_with_unit_held();
      int unsigned id;
      logic [31:0] region;
      phase("disable while a packet's only unit waits in the sink");
      clear_counters();
      align_stream();
      id = expect_packet(0, 400, K_DROP);
      u_spi.burst(0, id, 400, 0, 16, 1, 0, 0, 0);
      u_spi.idles(8);
      repeat (40) @(posedge core_clk);
      enable_channel(0, 0);
      reg_expect(a_chan(A_CHAN_STAT, 0), 32'h0000_07FF, 32'h0, "CHAN_STAT occupancy with the first unit in the sink");
      reg_read(a_chan(A_REGION, 0), region);
      reg_write(a_chan(A_CHAN_CFG, 0), chan_cfg_value(0, 0, 0));
      reg_write(a_chan(A_REGION, 0), {5'h0, 11'd128, 6'h0, 10'd256});
      reg_write(a_chan(A_REGION, 0), region);
      u_spi.burst(0, id, 400, 16, 384, 0, 1, 0, 0);
      u_spi.idles(4);
      drain(3000);
      check_counter(A_DISABLED_DROP, 1, 1, "DISABLED_DROP");
      check_packet_counts(0, 0);
      reg_expect(a_chan(A_CHAN_STAT, 0), 32'h0000_07FF, 32'h0, "CHAN_STAT occupancy after the dropped packet");
      restore_channel_0();
    endtask

    // quantum 0 on an enabled channel would keep its deficit below zero for good
    static task automatic zero_quantum_while_enabled();
      phase("CHAN_CFG with quantum 0 refused on an enabled channel, then three packets of 300 bytes");
      set_ctrl(1, fc_blocks);
      set_channel(0, 0, 128, 16, 64, 512, 0, 1);
      set_channel(1, 128, 128, 16, 64, 512, 1, 1);
      u_fc.xon_request[0] = 1;
      u_fc.xon_request[1] = 1;
      wait_xon();
      clear_counters();
      reg_refused(a_chan(A_CHAN_CFG, 0), chan_cfg_value(0, 0, 1), "quantum 0 with enable set");
      for (int k = 0; k < 3; k++) begin
        add_packet(0, 300, K_GOOD);
      end
      run_traffic();
      drain(3000);
      check_packet_counts(3, 3);
      reg_expect(a_chan(A_CHAN_STAT, 0), 32'h07FF, 32'h0, "CHAN_STAT occupancy after three packets");
    endtask

    // REGION and a new channel map are refused while the channel holds data
    static task automatic refusals_while_holding();
      int bursts;
      phase("REGION refused while a disabled channel holds data");
      set_ctrl(0, fc_blocks);
      set_channel(2, 0, 64, 10, 40, 512, 2, 1);
      u_fc.xon_request[2] = 1;
      wait_xon();
      add_packet(2, rnd_range(200, 400), K_GOOD);
      add_packet(2, rnd_range(200, 400), K_GOOD);
      run_traffic();
      wait_stored();
      enable_channel(2, 0);
      reg_refused(a_chan(A_REGION, 2), {5'h0, 11'd64, 6'h0, 10'd512}, "REGION while the channel holds data");
      set_ctrl(1, fc_blocks);
      drain(3000);
      reg_write(a_chan(A_REGION, 2), {5'h0, 11'd64, 6'h0, 10'd512});
      reg_expect(a_chan(A_REGION, 2), 32'h07FF_03FF, {5'h0, 11'd64, 6'h0, 10'd512}, "REGION once drained");
      cfg_base[2] = 512;

      phase("channel map change refused while a disabled channel sends a 3000-byte packet, ready low at random");
      set_ctrl(0, fc_blocks);
      set_channel(3, 0, 512, 16, 256, 512, 3, 1);
      u_fc.xon_request[3] = 1;
      u_fc.xon_request[40] = 1;
      wait_xon();
      add_packet(3, 3000, K_GOOD);
      run_traffic();
      wait_stored();
      enable_channel(3, 0);
      u_sink.ready_percent = 50;
      bursts = int'(u_sink.bursts);
      set_ctrl(1, fc_blocks);
      while (u_sink.bursts < bursts + 2) begin
        @(posedge core_clk);
      end
      reg_refused(a_chan(A_CHAN_CFG, 3), chan_cfg_value(512, 40, 0), "channel map change while the channel holds data");
      drain(6000);
      u_sink.ready_percent = 100;
      reg_write(a_chan(A_CHAN_CFG, 3), chan_cfg_value(512, 40, 0));
      reg_expect(a_chan(A_CHAN_CFG, 3), 32'h80FF_0FFF, chan_cfg_value(512, 40, 0), "map change once drained");
      cfg_map[3] = 40;
      map_set(3, 40);
    endtask

  endclass

  // run selection
  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) begin
        core_period = 13.333;
      end
    end
    core_period_ns = core_period;
    rnd_seed(seed);
    spi_phase = rnd_range(100, 12000) / 1000.0;
    fc_phase = rnd_range(100, 19000) / 1000.0 + 0.37;
    apb_phase = rnd_range(100, 19000) / 1000.0;
    clocks_ready = 1;
    Bench::mirror_reset();
    $display("[%0t] %s: seed %0d, core_clk %0.3f ns", $time, test_name, seed, core_period);
    Bench::check_vectors();

    // watchdog on simulated time
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        Bench::finish_run();
      end
    join_none
    case (test_name)
      "workload": Bench::test_workload();
      "xoff": Bench::test_xoff();
      "resets": Bench::test_resets();
      "errors": Bench::test_errors();
      "limits": Bench::test_limits();
      "drr": Bench::test_drr();
      "bursts": Bench::test_bursts();
      "rate": Bench::test_rate();
      "apb": Bench::test_apb();
      default: fail({"unknown test ", test_name});
    endcase
    Bench::finish_run();
  end

endmodule
