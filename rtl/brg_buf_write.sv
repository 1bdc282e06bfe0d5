// Buffer writer

module brg_buf_write
  import brg_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             spi_rst_seen,

  input  logic                             fifo_valid,
  input  entry_t                           fifo_entry,
  output logic                             fifo_pop,

  input  logic [N_CHAN-1:0]                cfg_enable,
  input  logic [N_CHAN-1:0][ADDR_W-1:0]    cfg_base,
  input  logic [N_CHAN-1:0][ADDR_W:0]      cfg_size,

  output logic [1:0]                       buf_wr_en,
  output logic [1:0][BANK_ADDR_W-1:0]      buf_wr_addr,
  output logic [1:0][WORD_BITS-1:0]        buf_wr_data,
  output logic                             tag_wr_en,
  output logic [ADDR_W-1:0]                tag_wr_addr,
  output tag_t                             tag_wr_data,

  output ptr_t [N_CHAN-1:0]                wr_ptr,
  output end_ptr_t [N_CHAN-1:0]            end_tail,

  output logic                             ring_wr_en,
  output logic [CH_W-1:0]                  ring_wr_chan,
  output logic [RING_W-1:0]                ring_wr_index,
  output end_t                             ring_wr_data,

  input  logic                             free_valid,
  input  logic [CH_W-1:0]                  free_chan,
  input  logic [4:0]                       free_words,

  output logic [N_CHAN-1:0][ADDR_W:0]      occupancy,
  output logic [N_CHAN-1:0]                open_packet,

  output logic                             ev_pkt_in,
  output logic                             ev_runt,
  output logic                             ev_overflow,
  output logic                             ev_disabled
);

  // Packets need at least four stored units (64 bytes) to be kept.
  localparam int MIN_UNITS = 4;

  // ---------------------------------------------------------------
  // channel state

  ptr_t [N_CHAN-1:0]                wr_ptr_q;
  end_ptr_t [N_CHAN-1:0]            end_tail_q;
  logic [N_CHAN-1:0][ADDR_W:0]      occupancy_q;
  logic [N_CHAN-1:0][2:0]           units_q;
  logic [N_CHAN-1:0]                enable_q;
  logic [N_CHAN-1:0]                enable_rise;

  assign enable_rise = cfg_enable & ~enable_q;

  assign wr_ptr = wr_ptr_q;
  assign end_tail = end_tail_q;
  assign occupancy = occupancy_q;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      open_packet[c] = units_q[c] != 3'd0;
    end
  end

  // ---------------------------------------------------------------
  // close walk after a receive-side reset

  logic            rst_seen_q;
  logic            walk_active;
  logic [CH_W-1:0] walk_chan;
  logic            entry_free;
  logic            walk_load;

  assign fifo_pop = fifo_valid & ~spi_rst_seen & ~walk_active & entry_free;
  assign walk_load = walk_active & entry_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_seen_q <= 1'b0;
      walk_active <= 1'b0;
      walk_chan <= '0;
    end else begin
      rst_seen_q <= spi_rst_seen;
      if (spi_rst_seen && !rst_seen_q && !walk_active) begin
        walk_active <= 1'b1;
        walk_chan <= '0;
      end else if (walk_load) begin
        if (walk_chan == CH_W'(N_CHAN - 1)) begin
          walk_active <= 1'b0;
        end
        walk_chan <= walk_chan + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // entry stage

  logic                 entry_valid;
  logic [CH_W-1:0]      entry_port;
  logic                 entry_sop;
  logic                 entry_eop;
  logic                 entry_err;
  logic                 entry_abort;
  logic                 entry_two;
  logic [3:0]           entry_last_bytes;
  logic [WORD_BITS-1:0] entry_data0;
  logic [WORD_BITS-1:0] entry_data1;
  logic                 entry_take;
  logic [ADDR_W-1:0]    entry_base;
  logic [ADDR_W:0]      entry_size;
  logic [ADDR_W:0]      entry_size_less;
  logic [ADDR_W:0]      entry_size_less2;
  logic [RING_W-1:0]    entry_ring_last;
  logic                 entry_enabled;
  logic [CH_W-1:0]      load_port;
  logic [N_CHAN-1:0]    entry_hot;
  logic [ADDR_W:0]      entry_occupancy;
  logic [2:0]           entry_units;
  ptr_t                 entry_ptr_stored;
  end_ptr_t             entry_tail_stored;

  assign entry_free = ~entry_valid | entry_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_port <= '0;
      entry_sop <= 1'b0;
      entry_eop <= 1'b0;
      entry_err <= 1'b0;
      entry_abort <= 1'b0;
      entry_two <= 1'b0;
      entry_last_bytes <= '0;
    end else if (fifo_pop) begin
      entry_valid <= 1'b1;
      entry_port <= fifo_entry.port;
      entry_sop <= fifo_entry.sop;
      entry_eop <= fifo_entry.eop;
      entry_err <= fifo_entry.err;
      entry_abort <= fifo_entry.abort;
      entry_two <= fifo_entry.two;
      entry_last_bytes <= fifo_entry.last_bytes;
    end else if (walk_load) begin
      // a walk step is an abort of one port
      entry_valid <= 1'b1;
      entry_port <= walk_chan;
      entry_sop <= 1'b0;
      entry_eop <= 1'b0;
      entry_err <= 1'b0;
      entry_abort <= 1'b1;
      entry_two <= 1'b0;
      entry_last_bytes <= '0;
    end else if (entry_take) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      entry_data0 <= fifo_entry.data0;
      entry_data1 <= fifo_entry.data1;
    end
  end

  // look up the region as the entry is taken, to keep it off the decision path
  assign load_port = walk_active ? walk_chan : fifo_entry.port;

  always_ff @(posedge clk) begin
    if (fifo_pop || walk_load) begin
      entry_base <= cfg_base[load_port];
      entry_size <= cfg_size[load_port];
      entry_size_less <= cfg_size[load_port] - 1'b1;
      entry_size_less2 <= cfg_size[load_port] - (ADDR_W+1)'(2);
      entry_ring_last <= ring_last(cfg_size[load_port][ADDR_W:1], cfg_base[load_port][1]);
      entry_enabled <= cfg_enable[load_port];
    end
  end

  // A one-hot copy of the port selects the channel state, so that the five
  // port bits do not fan out to every state multiplexer.
  logic [N_CHAN-1:0] load_hot;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      load_hot[c] = load_port == CH_W'(c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_hot <= '0;
    end else if (fifo_pop || walk_load) begin
      entry_hot <= load_hot;
    end
  end

  // ---------------------------------------------------------------
  // free events, registered at the edge of the unit

  // The channel is kept one-hot, so that the occupancy update does not wait
  // for a decode and a wide multiplexer behind the register.
  logic [N_CHAN-1:0] free_hot;
  logic [N_CHAN-1:0] release_hot;
  logic [4:0]        release_words;
  logic              release_here;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      free_hot[c] = free_valid && (free_chan == CH_W'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_hot <= '0;
      release_words <= '0;
    end else begin
      release_hot <= free_hot;
      release_words <= free_words;
    end
  end

  // occupancy of the released channel after its release
  logic [ADDR_W:0] release_amount;
  logic [ADDR_W:0] release_occupancy;

  assign release_amount = {{(ADDR_W-4){1'b0}}, release_words};

  always_comb begin
    release_occupancy = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (release_hot[c]) begin
        release_occupancy = release_occupancy | occupancy_q[c];
      end
    end
    release_occupancy = release_occupancy - release_amount;
  end

  // ---------------------------------------------------------------
  // write stage registers

  logic                            commit_ptr_en;
  logic                            commit_end_en;
  logic [CH_W-1:0]                 commit_chan;
  ptr_t                            commit_ptr;
  end_t                            commit_end;
  end_ptr_t                        commit_tail;
  logic [RING_W-1:0]               commit_ring_index;

  // ---------------------------------------------------------------
  // decide one entry against its channel

  logic [ADDR_W-1:0] chan_base;
  logic [ADDR_W:0]   chan_size;
  logic [ADDR_W:0]   chan_occupancy;
  logic              chan_open;
  logic [2:0]        chan_units;
  logic              chan_enabled;
  ptr_t              chan_ptr;
  ptr_t              chan_ptr_stored;

  assign chan_base = entry_base;
  assign chan_size = entry_size;

  assign chan_occupancy = entry_occupancy;
  assign chan_units = entry_units;
  assign chan_ptr_stored = entry_ptr_stored;

  assign chan_open = chan_units != 3'd0;
  assign chan_enabled = entry_enabled;

  // take the pointer still in the write stage
  assign chan_ptr = (commit_ptr_en && commit_chan == entry_port) ? commit_ptr : chan_ptr_stored;

  // classify the entry
  logic close_first;
  logic close_request;
  logic start;
  logic start_ok;
  logic data_accept;
  logic [2:0] units_before;
  logic [1:0] units_in;
  logic fit_first;
  logic fit_second;
  logic fit_all;
  logic overflow;
  logic [1:0] units_fit;
  logic [2:0] units_total;
  logic eop_now;
  logic runt;
  logic good_end;
  logic overflow_keep;
  logic overflow_drop;
  logic close_keep;
  logic close_drop;
  logic rewind;
  logic [1:0] rewind_units;
  logic [1:0] units_written;
  logic end_write;
  logic sop_tag;

  assign close_first = entry_valid & ~entry_abort & entry_sop & chan_open;
  assign close_request = close_first | (entry_valid & entry_abort & chan_open);
  assign start = entry_valid & ~entry_abort & entry_sop & ~chan_open;
  assign start_ok = start & chan_enabled;
  assign data_accept = start_ok | (entry_valid & ~entry_abort & ~entry_sop & chan_open);

  assign units_before = start_ok ? 3'd0 : chan_units;
  assign units_in = entry_two ? 2'd2 : 2'd1;

  // A unit fits while occupancy stays below the size. The compares start
  // from registers and settle before the entry's class is known.
  assign fit_first = chan_occupancy < chan_size;
  assign fit_second = chan_occupancy < entry_size_less;
  assign fit_all = fit_first & (~entry_two | fit_second);
  assign overflow = data_accept & ~fit_all;
  assign units_fit = fit_all ? units_in : {1'b0, fit_first};

  assign units_total = units_before + {1'b0, units_in};
  assign eop_now = data_accept & fit_all & entry_eop;
  assign runt = eop_now & ((units_total < 3'(MIN_UNITS)) | ((units_total == 3'(MIN_UNITS)) & (entry_last_bytes != 4'd0)));
  assign good_end = eop_now & ~runt;

  assign overflow_keep = overflow & ((units_before + {1'b0, units_fit}) >= 3'(MIN_UNITS));
  assign overflow_drop = overflow & ~overflow_keep;
  assign close_keep = close_request & (chan_units >= 3'(MIN_UNITS));
  assign close_drop = close_request & ~close_keep;

  assign rewind = runt | overflow_drop | close_drop;
  assign rewind_units = chan_open ? chan_units[1:0] : 2'd0;
  assign units_written = (data_accept & ~runt & ~overflow_drop) ? units_fit : 2'd0;
  assign end_write = good_end | overflow_keep | close_keep;
  assign sop_tag = start_ok & (units_written != 2'd0);

  assign entry_take = ~close_first;

  // pointer candidates
  ptr_t ptr_next1;
  ptr_t ptr_next2;
  ptr_t ptr_prev1;
  ptr_t ptr_rewound;
  ptr_t ptr_new;
  ptr_t end_pos;

  // Region ends are found by equality with the size less one or two, taken
  // with the entry, so that no wide compare sits on the decision path.
  logic at_last;
  logic at_second_last;
  logic at_first;
  logic rewind_wraps;
  logic [ADDR_W-1:0] rewound_plain;
  logic [ADDR_W-1:0] rewound_wrapped;

  assign at_last = {1'b0, chan_ptr.offset} == entry_size_less;
  assign at_second_last = {1'b0, chan_ptr.offset} == entry_size_less2;
  assign at_first = chan_ptr.offset == '0;

  always_comb begin
    ptr_next1.wrap = chan_ptr.wrap ^ at_last;
    ptr_next1.offset = at_last ? '0 : chan_ptr.offset + 1'b1;
    ptr_next2.wrap = chan_ptr.wrap ^ (at_last | at_second_last);
    if (at_last) begin
      ptr_next2.offset = ADDR_W'(1);
    end else if (at_second_last) begin
      ptr_next2.offset = '0;
    end else begin
      ptr_next2.offset = chan_ptr.offset + ADDR_W'(2);
    end
    ptr_prev1.wrap = chan_ptr.wrap ^ at_first;
    ptr_prev1.offset = at_first ? entry_size_less[ADDR_W-1:0] : chan_ptr.offset - 1'b1;
  end

  assign rewind_wraps = chan_ptr.offset < {{(ADDR_W-2){1'b0}}, rewind_units};
  assign rewound_plain = chan_ptr.offset - {{(ADDR_W-2){1'b0}}, rewind_units};
  assign rewound_wrapped = ADDR_W'({1'b0, chan_ptr.offset} + chan_size - {{(ADDR_W-1){1'b0}}, rewind_units});
  assign ptr_rewound.wrap = chan_ptr.wrap ^ rewind_wraps;
  assign ptr_rewound.offset = rewind_wraps ? rewound_wrapped : rewound_plain;

  always_comb begin
    if (rewind) begin
      ptr_new = ptr_rewound;
    end else if (units_written == 2'd2) begin
      ptr_new = ptr_next2;
    end else if (units_written == 2'd1) begin
      ptr_new = ptr_next1;
    end else begin
      ptr_new = chan_ptr;
    end
  end

  // last stored word of the packet
  logic [1:0] end_select;

  // Only the fit checks choose the word: a close or a first unit that does
  // not fit ends at the word before, two fitting units at the second one.
  always_comb begin
    if (!data_accept || !fit_first) begin
      end_select = 2'd0;
    end else if (entry_two && fit_second) begin
      end_select = 2'd2;
    end else begin
      end_select = 2'd1;
    end
  end

  always_comb begin
    case (end_select)
      2'd2: end_pos = ptr_next1;
      2'd1: end_pos = chan_ptr;
      default: end_pos = ptr_prev1;
    endcase
  end

  // The end goes to the ring entry at the channel's tail, which never runs
  // into the scheduler's head: a packet keeps at least four words counted in
  // the occupancy while its end is held, and the channel owns a ring entry
  // for every four words of its region.
  end_ptr_t          chan_tail;
  logic              tail_at_last;
  end_ptr_t          tail_next;
  logic [RING_W-1:0] ring_index;

  assign chan_tail = (commit_end_en && commit_chan == entry_port) ? commit_tail : entry_tail_stored;
  assign tail_at_last = chan_tail.index == entry_ring_last;
  assign tail_next.wrap = chan_tail.wrap ^ tail_at_last;
  assign tail_next.index = tail_at_last ? '0 : chan_tail.index + 1'b1;
  assign ring_index = entry_base[ADDR_W-1:2] + chan_tail.index;

  // word addresses
  logic [ADDR_W-1:0] addr_cur;
  logic [ADDR_W-1:0] addr_next1;
  logic [ADDR_W-1:0] addr_prev1;
  logic [ADDR_W-1:0] addr_after;
  logic [ADDR_W-1:0] addr_before;
  logic [ADDR_W-1:0] addr_last;
  logic [ADDR_W-1:0] addr_end;

  // Bases are even, so the sums are formed on the bank address alone.
  logic [BANK_ADDR_W-1:0] half_cur;
  logic [BANK_ADDR_W-1:0] half_up;
  logic [BANK_ADDR_W-1:0] half_down;

  assign half_cur = chan_base[ADDR_W-1:1] + chan_ptr.offset[ADDR_W-1:1];
  assign half_up = chan_base[ADDR_W-1:1] + chan_ptr.offset[ADDR_W-1:1] + 1'b1;
  assign half_down = chan_base[ADDR_W-1:1] + chan_ptr.offset[ADDR_W-1:1] - 1'b1;
  assign addr_cur = {half_cur, chan_ptr.offset[0]};
  assign addr_after = chan_ptr.offset[0] ? {half_up, 1'b0} : {half_cur, 1'b1};
  assign addr_before = chan_ptr.offset[0] ? {half_cur, 1'b0} : {half_down, 1'b1};
  // The last word of the region is summed here from registers, beside the
  // pointer bypass, rather than behind the region multiplexer.
  assign addr_last = chan_base + entry_size_less[ADDR_W-1:0];
  assign addr_next1 = at_last ? chan_base : addr_after;
  assign addr_prev1 = at_first ? addr_last : addr_before;

  always_comb begin
    case (end_select)
      2'd2: addr_end = addr_next1;
      2'd1: addr_end = addr_cur;
      default: addr_end = addr_prev1;
    endcase
  end

  // steer the units to the banks
  logic odd_start;
  logic first_en;
  logic second_en;

  assign odd_start = chan_ptr.offset[0];
  assign first_en = units_written != 2'd0;
  assign second_en = units_written == 2'd2;

  logic [1:0]                  bank_en;
  logic [1:0][BANK_ADDR_W-1:0] bank_addr;
  logic [1:0][WORD_BITS-1:0]   bank_data;

  assign bank_en[0] = odd_start ? second_en : first_en;
  assign bank_en[1] = odd_start ? first_en : second_en;
  assign bank_addr[0] = odd_start ? addr_next1[ADDR_W-1:1] : addr_cur[ADDR_W-1:1];
  assign bank_addr[1] = addr_cur[ADDR_W-1:1];
  assign bank_data[0] = odd_start ? entry_data1 : entry_data0;
  assign bank_data[1] = odd_start ? entry_data0 : entry_data1;

  // tag of the first or last word
  tag_t tag_value;

  always_comb begin
    tag_value = '0;
    if (sop_tag) begin
      tag_value.sop = 1'b1;
    end else begin
      tag_value.eop = 1'b1;
      tag_value.err = ~good_end | entry_err;
      tag_value.bytes = good_end ? entry_last_bytes : 4'd0;
    end
  end

  // next state of the entry's channel
  logic [ADDR_W:0] occupancy_new;
  logic [2:0]      units_new;
  logic [2:0]      units_sum;

  // form the candidates beside the decision and pick one at the end
  logic [ADDR_W:0] release_taken;
  logic [ADDR_W:0] occupancy_left;
  logic [ADDR_W:0] occupancy_plus1;
  logic [ADDR_W:0] occupancy_plus2;
  logic [ADDR_W:0] occupancy_back;

  assign release_taken = release_here ? release_amount : '0;
  assign occupancy_left = chan_occupancy - release_taken;
  assign occupancy_plus1 = occupancy_left + 1'b1;
  assign occupancy_plus2 = occupancy_left + (ADDR_W+1)'(2);
  assign occupancy_back = occupancy_left - {{(ADDR_W-1){1'b0}}, rewind_units};

  always_comb begin
    if (rewind) begin
      occupancy_new = occupancy_back;
    end else if (units_written == 2'd2) begin
      occupancy_new = occupancy_plus2;
    end else if (units_written == 2'd1) begin
      occupancy_new = occupancy_plus1;
    end else begin
      occupancy_new = occupancy_left;
    end
  end

  assign units_sum = units_before + {1'b0, units_written};

  // an open packet always holds at least one unit, so a zero count means closed
  always_comb begin
    units_new = chan_units;
    if (close_request) begin
      units_new = 3'd0;
    end else if (data_accept) begin
      if (eop_now || overflow) begin
        units_new = 3'd0;
      end else if (units_sum > 3'(MIN_UNITS)) begin
        units_new = 3'(MIN_UNITS);
      end else begin
        units_new = units_sum;
      end
    end
  end

  // ---------------------------------------------------------------
  // channel state update

  // Occupancy and the open count are already zero when enable rises,
  // because enable is refused while a channel holds data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy_q <= '0;
      units_q <= '0;
      enable_q <= '0;
    end else begin
      enable_q <= cfg_enable;
      for (int c = 0; c < N_CHAN; c++) begin
        if (entry_valid && entry_hot[c]) begin
          occupancy_q[c] <= occupancy_new;
          units_q[c] <= units_new;
        end else if (release_hot[c]) begin
          occupancy_q[c] <= release_occupancy;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // write stage

  logic write_en_any;

  assign write_en_any = entry_valid & (first_en | rewind);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr_en <= '0;
      tag_wr_en <= 1'b0;
      commit_ptr_en <= 1'b0;
      commit_end_en <= 1'b0;
      commit_chan <= '0;
      commit_ptr <= '0;
      commit_end <= '0;
      commit_tail <= '0;
      commit_ring_index <= '0;
      ev_pkt_in <= 1'b0;
      ev_runt <= 1'b0;
      ev_overflow <= 1'b0;
      ev_disabled <= 1'b0;
    end else begin
      buf_wr_en <= entry_valid ? bank_en : 2'b00;
      tag_wr_en <= sop_tag | end_write;
      commit_ptr_en <= write_en_any;
      commit_end_en <= end_write;
      commit_chan <= entry_port;
      commit_ptr <= ptr_new;
      commit_end.pos <= end_pos;
      commit_end.last_bytes <= good_end ? entry_last_bytes : 4'd0;
      commit_tail <= tail_next;
      commit_ring_index <= ring_index;
      ev_pkt_in <= good_end & ~entry_err;
      ev_runt <= runt | close_drop;
      ev_overflow <= overflow;
      ev_disabled <= start & ~chan_enabled;
    end
  end

  always_ff @(posedge clk) begin
    buf_wr_addr <= bank_addr;
    buf_wr_data <= bank_data;
    tag_wr_addr <= start ? addr_cur : addr_end;
    tag_wr_data <= tag_value;
  end

  // commit pointers and ends as the words are written
  ptr_t [N_CHAN-1:0]     wr_ptr_next;
  end_ptr_t [N_CHAN-1:0] end_tail_next;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (enable_rise[c]) begin
        wr_ptr_next[c] = '0;
      end else if (commit_ptr_en && commit_chan == CH_W'(c)) begin
        wr_ptr_next[c] = commit_ptr;
      end else begin
        wr_ptr_next[c] = wr_ptr_q[c];
      end
      if (enable_rise[c]) begin
        end_tail_next[c] = '0;
      end else if (commit_end_en && commit_chan == CH_W'(c)) begin
        end_tail_next[c] = commit_tail;
      end else begin
        end_tail_next[c] = end_tail_q[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      end_tail_q <= '0;
    end else begin
      wr_ptr_q <= wr_ptr_next;
      end_tail_q <= end_tail_next;
    end
  end

  assign ring_wr_en = commit_end_en;
  assign ring_wr_chan = commit_chan;
  assign ring_wr_index = commit_ring_index;
  assign ring_wr_data = commit_end;

  // ---------------------------------------------------------------
  // channel state of the next entry

  // The next entry's channel state is read in the cycle before its
  // decision, as the registers will hold it after this cycle, so that the
  // decision starts from registers next to it. An entry of the channel that
  // is decided in this cycle takes the decision's result instead, and so
  // does an entry that stays for a second cycle.
  logic              state_load;
  logic [N_CHAN-1:0] state_hot;
  logic              state_same;
  logic              state_release;
  logic [ADDR_W:0]   state_occupancy;
  logic [ADDR_W:0]   state_value;
  logic [2:0]        state_units;
  ptr_t              state_ptr;
  end_ptr_t          state_tail;

  assign state_load = fifo_pop | walk_load;
  assign state_hot = state_load ? load_hot : entry_hot;
  assign state_same = entry_valid & |(state_hot & entry_hot);
  assign state_release = |(state_hot & release_hot);

  always_comb begin
    state_occupancy = '0;
    state_units = '0;
    state_ptr = '0;
    state_tail = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (state_hot[c]) begin
        state_occupancy = state_occupancy | occupancy_q[c];
        state_units = state_units | units_q[c];
        state_ptr = state_ptr | wr_ptr_next[c];
        state_tail = state_tail | end_tail_next[c];
      end
    end
  end

  assign state_value = state_release ? release_occupancy : state_occupancy;

  // A free event and the next entry's channel are both known a cycle ahead,
  // so the match between them is registered for the decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_here <= 1'b0;
    end else begin
      release_here <= |(free_hot & state_hot);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_occupancy <= '0;
      entry_units <= '0;
      entry_ptr_stored <= '0;
      entry_tail_stored <= '0;
    end else if (state_load || (entry_valid && !entry_take)) begin
      if (state_same) begin
        entry_occupancy <= occupancy_new;
        entry_units <= units_new;
      end else begin
        entry_occupancy <= state_value;
        entry_units <= state_units;
      end
      entry_ptr_stored <= state_ptr;
      entry_tail_stored <= state_tail;
    end
  end

endmodule
