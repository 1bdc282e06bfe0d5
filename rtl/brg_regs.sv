// Register file

module brg_regs
  import brg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // register requests
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic [31:0]                 reg_rdata,
  output logic                        reg_err,

  // settings
  output logic [N_CHAN-1:0]           cfg_enable,
  output logic [N_CHAN-1:0][ADDR_W-1:0] cfg_base,
  output logic [N_CHAN-1:0][ADDR_W:0] cfg_size,
  output logic [N_CHAN-1:0][11:0]     cfg_quantum,
  output logic [N_CHAN-1:0][7:0]      cfg_map,
  output logic [N_CHAN-1:0][ADDR_W:0] cfg_thr_low,
  output logic [N_CHAN-1:0][ADDR_W:0] cfg_thr_high,
  output logic [1:0]                  cfg_fc_blocks,
  output logic                        cfg_egress_en,
  output logic [N_CHAN-1:0]           map_toggle,
  input  logic [N_CHAN-1:0]           map_pending,
  input  logic                        fc_rst_seen,

  // status and counters
  input  logic [N_CHAN-1:0][ADDR_W:0] occupancy,
  input  logic [N_CHAN-1:0]           open_packet,
  input  logic [N_CHAN-1:0]           xon,
  input  logic [3:0]                  fifo_level,
  input  brg_stats_t                  stats
);

  localparam logic [23:0] ID_CODE = 24'h425247;
  localparam int BUF_WORDS = 1 << ADDR_W;

  // global registers, by word address
  localparam logic [5:0] A_ID            = 6'h00;
  localparam logic [5:0] A_CTRL          = 6'h01;
  localparam logic [5:0] A_STATUS        = 6'h02;
  localparam logic [5:0] A_FIFO_PEAK     = 6'h03;
  localparam logic [5:0] A_DIP4_ERR      = 6'h04;
  localparam logic [5:0] A_SYNC_LOSS     = 6'h05;
  localparam logic [5:0] A_PROTO_ERR     = 6'h06;
  localparam logic [5:0] A_RX_OVERFLOW   = 6'h07;
  localparam logic [5:0] A_FC_CRC_ERR    = 6'h08;
  localparam logic [5:0] A_PKT_IN        = 6'h09;
  localparam logic [5:0] A_PKT_OUT       = 6'h0A;
  localparam logic [5:0] A_RUNT_DROP     = 6'h0B;
  localparam logic [5:0] A_OVERFLOW_DROP = 6'h0C;
  localparam logic [5:0] A_DISABLED_DROP = 6'h0D;
  localparam logic [5:0] A_END_FULL_DROP = 6'h0E;
  localparam logic [5:0] A_CANCEL        = 6'h0F;
  localparam logic [5:0] A_TAG_ERR       = 6'h10;

  // channel registers, by word within the channel
  localparam logic [1:0] A_REGION    = 2'd0;
  localparam logic [1:0] A_THRESH    = 2'd1;
  localparam logic [1:0] A_CHAN_CFG  = 2'd2;
  localparam logic [1:0] A_CHAN_STAT = 2'd3;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------
  // decode the address

  logic       global_hit;
  logic [5:0] global_word;
  logic [7:0] chan_index;
  logic       chan_hit;
  logic [1:0] chan_word;

  assign global_hit = (reg_addr[11:8] == 4'h0);
  assign global_word = reg_addr[7:2];
  assign chan_index = reg_addr[11:4] - 8'h10;
  assign chan_hit = ~global_hit & (chan_index < 8'(N_CHAN));
  assign chan_word = reg_addr[3:2];


  // Take the settings of the addressed channel one cycle ahead, so that the
  // channel multiplexer stays out of the checks. The request fields are
  // stable from the cycle before the request pulse.
  logic              sel_enable;
  logic [ADDR_W-1:0] sel_base;
  logic [ADDR_W:0]   sel_size;
  logic [11:0]       sel_quantum;
  logic [7:0]        sel_map;
  logic [ADDR_W:0]   sel_low;
  logic [ADDR_W:0]   sel_high;
  logic [ADDR_W:0]   sel_occupancy;
  logic              sel_open;
  logic              sel_xon;
  logic              sel_pending;

  // Index the channel arrays directly: a loop of compares here became a
  // chain of 32 priority stages in synthesis.
  logic [CH_W-1:0] sel_chan;

  assign sel_chan = chan_index[CH_W-1:0];

  always_ff @(posedge clk) begin
    if (chan_index < 8'(N_CHAN)) begin
      sel_enable <= cfg_enable[sel_chan];
      sel_base <= cfg_base[sel_chan];
      sel_size <= cfg_size[sel_chan];
      sel_quantum <= cfg_quantum[sel_chan];
      sel_map <= cfg_map[sel_chan];
      sel_low <= cfg_thr_low[sel_chan];
      sel_high <= cfg_thr_high[sel_chan];
      sel_occupancy <= occupancy[sel_chan];
      sel_open <= open_packet[sel_chan];
      sel_xon <= xon[sel_chan];
      sel_pending <= map_pending[sel_chan];
    end else begin
      sel_enable <= 1'b0;
      sel_base <= '0;
      sel_size <= '0;
      sel_quantum <= '0;
      sel_map <= '0;
      sel_low <= '0;
      sel_high <= '0;
      sel_occupancy <= '0;
      sel_open <= 1'b0;
      sel_xon <= 1'b0;
      sel_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // count events

  logic [31:0] pkt_in_count;
  logic [31:0] pkt_out_count;
  logic [15:0] runt_count;
  logic [15:0] overflow_count;
  logic [15:0] disabled_count;
  logic [15:0] cancel_count;
  logic [15:0] tag_err_count;
  logic [3:0]  fifo_peak;
  logic        write_req;

  assign write_req = reg_req & reg_write;

  // An event in the cycle of the clearing write counts after the clear.
  function automatic logic [31:0] count32(input logic [31:0] value, input logic event_in, input logic clear);
    if (clear) begin
      return {31'h0, event_in};
    end else if (event_in && value != 32'hFFFFFFFF) begin
      return value + 32'd1;
    end else begin
      return value;
    end
  endfunction

  function automatic logic [15:0] count16(input logic [15:0] value, input logic event_in, input logic clear);
    if (clear) begin
      return {15'h0, event_in};
    end else if (event_in && value != 16'hFFFF) begin
      return value + 16'd1;
    end else begin
      return value;
    end
  endfunction

  function automatic logic global_write(input logic req, input logic hit, input logic [5:0] word, input logic [5:0] target);
    return req & hit & (word == target);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_in_count <= '0;
      pkt_out_count <= '0;
      runt_count <= '0;
      overflow_count <= '0;
      disabled_count <= '0;
      cancel_count <= '0;
      tag_err_count <= '0;
      fifo_peak <= '0;
    end else begin
      pkt_in_count <= count32(pkt_in_count, stats.pkt_in, global_write(write_req, global_hit, global_word, A_PKT_IN));
      pkt_out_count <= count32(pkt_out_count, stats.pkt_out, global_write(write_req, global_hit, global_word, A_PKT_OUT));
      runt_count <= count16(runt_count, stats.runt, global_write(write_req, global_hit, global_word, A_RUNT_DROP));
      overflow_count <= count16(overflow_count, stats.overflow, global_write(write_req, global_hit, global_word, A_OVERFLOW_DROP));
      disabled_count <= count16(disabled_count, stats.disabled, global_write(write_req, global_hit, global_word, A_DISABLED_DROP));
      cancel_count <= count16(cancel_count, stats.cancel, global_write(write_req, global_hit, global_word, A_CANCEL));
      tag_err_count <= count16(tag_err_count, stats.tag_err, global_write(write_req, global_hit, global_word, A_TAG_ERR));
      if (global_write(write_req, global_hit, global_word, A_FIFO_PEAK) || fifo_level > fifo_peak) begin
        fifo_peak <= fifo_level;
      end
    end
  end

  // ---------------------------------------------------------------
  // check channel writes

  logic [11:0] region_end;
  logic        settings_ok;
  logic        new_enable;
  logic        holds_data;
  logic        busy;
  logic        map_change;
  logic        quantum_zero;
  logic        refused;

  assign region_end = {2'b00, sel_base} + {1'b0, sel_size};
  assign new_enable = reg_wdata[31];
  assign map_change = reg_wdata[23:16] != sel_map;
  assign quantum_zero = reg_wdata[11:0] == 12'h0;

  // The egress path reads the region and the map for every word still
  // counted in the occupancy, bursts not yet freed included, and needs a
  // quantum above zero to restore a negative deficit. The writer keeps
  // storing a packet that it has opened. None of these may change until
  // the channel is off and empty. A second map change must also wait until
  // the receiver has seen the first, because two toggles that it never
  // sees cancel, and the old channel's XON would then show on the new one.
  // The wait is dropped while the receiver is seen in reset, where it has
  // no XON and no block under way. A change taken in the cycles after its
  // release, before the view falls, still reaches it, because its toggle
  // synchronizer has run since the fc_clk edge before the release, which
  // took the previous change, at least one APB access older.
  assign holds_data = (sel_occupancy != '0) | sel_open;
  assign busy = sel_enable | holds_data;

  // base even, size even and 32 or more, region inside the buffer, high
  // from 16 to size - 16, low at most high
  assign settings_ok = ~sel_base[0]
                     & ~sel_size[0]
                     & (sel_size >= (ADDR_W+1)'(32))
                     & (region_end <= 12'(BUF_WORDS))
                     & (sel_high >= (ADDR_W+1)'(16))
                     & ({1'b0, sel_high} + 12'd16 <= {1'b0, sel_size})
                     & (sel_low <= sel_high);

  always_comb begin
    refused = 1'b0;
    case (chan_word)
      A_REGION: begin
        refused = busy;
      end
      A_THRESH: begin
        refused = sel_enable;
      end
      A_CHAN_CFG: begin
        if (map_change && (busy || (sel_pending && !fc_rst_seen))) begin
          refused = 1'b1;
        end
        if (quantum_zero && (new_enable || busy)) begin
          refused = 1'b1;
        end
        if (!sel_enable && new_enable && (holds_data || !settings_ok)) begin
          refused = 1'b1;
        end
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  // ---------------------------------------------------------------
  // answer the request

  logic [31:0] global_data;
  logic        global_mapped;
  logic        global_writable;
  logic [31:0] chan_data;

  always_comb begin
    global_data = 32'h0;
    global_mapped = 1'b1;
    global_writable = 1'b1;
    case (global_word)
      A_ID: begin
        global_data = {ID_CODE, 8'(N_CHAN)};
        global_writable = 1'b0;
      end
      A_CTRL: begin
        global_data = {29'h0, cfg_fc_blocks, cfg_egress_en};
      end
      A_STATUS: begin
        global_data = {31'h0, stats.rx_in_sync};
        global_writable = 1'b0;
      end
      A_FIFO_PEAK: begin
        global_data = {28'h0, fifo_peak};
      end
      A_DIP4_ERR: begin
        global_data = {16'h0, gray_to_binary(stats.dip4_err_gray)};
        global_writable = 1'b0;
      end
      A_SYNC_LOSS: begin
        global_data = {16'h0, gray_to_binary(stats.sync_loss_gray)};
        global_writable = 1'b0;
      end
      A_PROTO_ERR: begin
        global_data = {16'h0, gray_to_binary(stats.proto_err_gray)};
        global_writable = 1'b0;
      end
      A_RX_OVERFLOW: begin
        global_data = {16'h0, gray_to_binary(stats.rx_overflow_gray)};
        global_writable = 1'b0;
      end
      A_FC_CRC_ERR: begin
        global_data = {16'h0, gray_to_binary(stats.fc_crc_err_gray)};
        global_writable = 1'b0;
      end
      A_PKT_IN: begin
        global_data = pkt_in_count;
      end
      A_PKT_OUT: begin
        global_data = pkt_out_count;
      end
      A_RUNT_DROP: begin
        global_data = {16'h0, runt_count};
      end
      A_OVERFLOW_DROP: begin
        global_data = {16'h0, overflow_count};
      end
      A_DISABLED_DROP: begin
        global_data = {16'h0, disabled_count};
      end
      // No packet is dropped for want of an end entry. The address stays
      // mapped, reads 0 and ignores writes, for software that reads it.
      A_END_FULL_DROP: begin
        global_data = 32'h0;
      end
      A_CANCEL: begin
        global_data = {16'h0, cancel_count};
      end
      A_TAG_ERR: begin
        global_data = {16'h0, tag_err_count};
      end
      default: begin
        global_mapped = 1'b0;
        global_writable = 1'b0;
      end
    endcase
  end

  always_comb begin
    case (chan_word)
      A_REGION: begin
        chan_data = {5'h0, sel_size, 6'h0, sel_base};
      end
      A_THRESH: begin
        chan_data = {5'h0, sel_high, 5'h0, sel_low};
      end
      A_CHAN_CFG: begin
        chan_data = {sel_enable, 7'h0, sel_map, 4'h0, sel_quantum};
      end
      A_CHAN_STAT: begin
        chan_data = {15'h0, sel_xon, 5'h0, sel_occupancy};
      end
      default: begin
        chan_data = 32'h0;
      end
    endcase
  end

  always_comb begin
    if (global_hit) begin
      reg_err = ~global_mapped | (reg_write & ~global_writable);
      reg_rdata = global_data;
    end else if (chan_hit) begin
      reg_err = reg_write & refused;
      reg_rdata = chan_data;
    end else begin
      reg_err = 1'b1;
      reg_rdata = 32'h0;
    end
  end

  // ---------------------------------------------------------------
  // apply writes

  // An accepted write is applied in the next cycle, which keeps the checks
  // out of the enables of the setting registers. The next request comes
  // many cycles later, so nothing can see the delay.
  logic              apply;
  logic              apply_ctrl;
  logic [N_CHAN-1:0] apply_chan;
  logic [1:0]        apply_word;
  logic [31:0]       apply_data;
  logic              apply_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
      apply_ctrl <= 1'b0;
      apply_chan <= '0;
      apply_word <= '0;
      apply_data <= '0;
      apply_map <= 1'b0;
    end else begin
      apply <= write_req & ~reg_err;
      apply_ctrl <= global_hit & (global_word == A_CTRL);
      for (int c = 0; c < N_CHAN; c++) begin
        apply_chan[c] <= chan_hit & (chan_index == 8'(c));
      end
      apply_word <= chan_word;
      apply_data <= reg_wdata;
      apply_map <= map_change;
    end
  end

  // Toggle a port's bit on each change of its map. The flow-control
  // receiver drops the port's XON when it sees the toggle, and the core
  // masks that XON until the receiver's answer comes back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_toggle <= '0;
    end else begin
      for (int c = 0; c < N_CHAN; c++) begin
        if (apply && apply_chan[c] && apply_word == A_CHAN_CFG && apply_map) begin
          map_toggle[c] <= ~map_toggle[c];
        end
      end
    end
  end

  // byte address bits and unused write bits
  logic unused_bits;

  assign unused_bits = ^{reg_addr[1:0], apply_data[30:27], apply_data[15:12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_egress_en <= 1'b0;
      cfg_fc_blocks <= 2'b00;
    end else if (apply && apply_ctrl) begin
      cfg_egress_en <= apply_data[0];
      cfg_fc_blocks <= apply_data[2:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < N_CHAN; c++) begin
        cfg_enable[c] <= 1'b0;
        cfg_base[c] <= '0;
        cfg_size[c] <= '0;
        cfg_quantum[c] <= 12'd512;
        cfg_map[c] <= 8'(c);
        cfg_thr_low[c] <= '0;
        cfg_thr_high[c] <= '0;
      end
    end else begin
      for (int c = 0; c < N_CHAN; c++) begin
        if (apply && apply_chan[c]) begin
          case (apply_word)
            A_REGION: begin
              cfg_base[c] <= apply_data[ADDR_W-1:0];
              cfg_size[c] <= apply_data[16 +: ADDR_W+1];
            end
            A_THRESH: begin
              cfg_thr_low[c] <= apply_data[ADDR_W:0];
              cfg_thr_high[c] <= apply_data[16 +: ADDR_W+1];
            end
            A_CHAN_CFG: begin
              cfg_quantum[c] <= apply_data[11:0];
              cfg_map[c] <= apply_data[23:16];
              cfg_enable[c] <= apply_data[31];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

endmodule
