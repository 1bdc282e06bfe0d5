// Deficit round-robin scheduler

module brg_drr_sched
  import brg_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [N_CHAN-1:0]                cfg_enable,
  input  logic [N_CHAN-1:0][ADDR_W-1:0]    cfg_base,
  input  logic [N_CHAN-1:0][ADDR_W:0]      cfg_size,
  input  logic [N_CHAN-1:0][11:0]          cfg_quantum,
  input  logic                             cfg_egress_en,
  input  logic [N_CHAN-1:0]                xon,

  input  ptr_t [N_CHAN-1:0]                wr_ptr,
  input  end_ptr_t [N_CHAN-1:0]            end_tail,

  input  logic                             ring_wr_en,
  input  logic [CH_W-1:0]                  ring_wr_chan,
  input  logic [RING_W-1:0]                ring_wr_index,
  input  end_t                             ring_wr_data,
  output logic [RING_W-1:0]                ring_rd_index,
  input  end_t                             ring_rd_data,

  input  logic                             seq_ready,
  output logic                             pick_valid,
  output burst_t                           pick,

  input  logic                             drop_valid,
  input  logic                             drop_first,
  input  burst_t                           drop_burst
);

  // Burst parameters are worked out by engines that each serve a group of
  // channels in turn, a changed channel first, in two steps. A channel is
  // refreshed at least every GROUP cycles. It is eligible again at the
  // earliest on the third cycle after the one that applies its pick, or on
  // the fifth when the change moves its head, because the head register is
  // then refilled from the ring first.
  localparam int GROUP = 4;
  localparam int GROUP_W = $clog2(GROUP);
  localparam int N_ENGINE = (N_CHAN + GROUP - 1) / GROUP;

  // The deficit is two's complement. It lies between -256 and the quantum
  // plus the bytes of the bursts in flight, which 14 bits hold with room.
  localparam int DEF_W = 14;

  // burst sizes in words
  localparam logic [4:0] FULL_WORDS = 5'd16;
  localparam logic [4:0] SPLIT_WORDS = 5'd12;

  // ---------------------------------------------------------------
  // channel state

  ptr_t [N_CHAN-1:0]                   sched_q;
  end_ptr_t [N_CHAN-1:0]               head_q;
  end_t [N_CHAN-1:0]                   head_end_q;
  logic [N_CHAN-1:0]                   at_sop_q;
  logic [N_CHAN-1:0][DEF_W-1:0]        deficit_q;
  logic [N_CHAN-1:0]                   epoch_q;
  logic [N_CHAN-1:0]                   enable_q;
  logic [N_CHAN-1:0]                   dirty_q;

  // burst parameters, valid while the channel is not dirty
  logic [N_CHAN-1:0]                   avail_q;
  logic [N_CHAN-1:0][4:0]              words_q;
  logic [N_CHAN-1:0]                   eop_q;

  logic [N_CHAN-1:0]                   enable_rise;
  logic [N_CHAN-1:0]                   dirty_next;
  logic [N_CHAN-1:0]                   restore_next;
  logic [N_CHAN-1:0]                   reset_wait_next;
  logic [N_CHAN-1:0]                   grant;

  assign enable_rise = cfg_enable & ~enable_q;

  // ---------------------------------------------------------------
  // picks and drops of the last cycle, applied in this one

  logic              applied_pick;
  logic [N_CHAN-1:0] applied_pick_hot;
  ptr_t              applied_start;
  logic [4:0]        applied_words;
  logic              applied_eop;
  end_ptr_t          applied_head;
  logic [8:0]        applied_bytes;
  logic [ADDR_W-1:1] applied_base;
  logic [ADDR_W:0]   applied_size;
  logic [DEF_W-1:0]  applied_deficit;

  logic              restore_valid;
  logic              restore_first;
  ptr_t              restore_start;
  logic              restore_sop;
  end_ptr_t          restore_head;
  logic [RING_W-1:0] restore_index;
  logic [8:0]        restore_bytes;

  // A copy of the region settings is kept here, a cycle behind, so that the
  // pick multiplexer reads nearby flops rather than the register file across
  // the die. A region can change only while its channel is disabled.
  logic [N_CHAN-1:0][ADDR_W-1:1] base_q;
  logic [N_CHAN-1:0][ADDR_W:0]   size_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      base_q[c] <= cfg_base[c][ADDR_W-1:1];
    end
    size_q <= cfg_size;
  end

  // The ring entry of a dropped burst's head is located as the drop comes.
  logic [RING_W-1:0] drop_ring_base;

  assign drop_ring_base = base_q[drop_burst.chan][ADDR_W-1:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_valid <= 1'b0;
      restore_first <= 1'b0;
      restore_start <= '0;
      restore_sop <= 1'b0;
      restore_head <= '0;
      restore_index <= '0;
      restore_bytes <= '0;
    end else begin
      restore_valid <= drop_valid;
      restore_first <= drop_first;
      restore_start <= drop_burst.start;
      restore_sop <= drop_burst.sop;
      restore_head <= drop_burst.end_head;
      restore_index <= drop_ring_base + drop_burst.end_head.index;
      restore_bytes <= drop_burst.bytes;
    end
  end

  // bit i is set when any bit below i is set
  function automatic logic [N_CHAN-1:0] lower_set(logic [N_CHAN-2:0] bits);
    logic [N_CHAN-1:0] result;
    result = {bits, 1'b0};
    for (int s = 1; s < N_CHAN; s = s * 2) begin
      result = result | (result << s);
    end
    return result;
  endfunction

  // One channel is changed per cycle. No pick is made in a cycle that brings
  // a drop, so an applied pick and a drop never meet, and an enable rise
  // waits for a cycle with neither.
  logic [N_CHAN-1:0] restore_hot;
  logic [N_CHAN-1:0] reset_wait_q;
  logic [N_CHAN-1:0] reset_hot;
  logic              apply_reset;
  logic [N_CHAN-1:0] change_hot;
  logic [N_CHAN-1:0] pending;
  logic              head_change;
  logic [N_CHAN-1:0] refill_hot;
  logic [N_CHAN-1:0] refill_read_q;
  logic [N_CHAN-1:0] refill_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_hot <= '0;
    end else begin
      restore_hot <= restore_next;
    end
  end

  // The lowest waiting channel is chosen a cycle ahead, with the first entry
  // of its ring. A choice that has meanwhile been served is masked by the
  // waiting bits.
  logic [N_CHAN-1:0] reset_choice;
  logic [RING_W-1:0] reset_ring_base;
  logic [N_CHAN-1:0] reset_next_q;
  logic [RING_W-1:0] reset_index_q;
  logic              reset_any_q;

  assign apply_reset = ~applied_pick & ~restore_valid & reset_any_q;
  assign reset_hot = apply_reset ? (reset_next_q & reset_wait_q) : '0;
  assign reset_choice = reset_wait_q & ~lower_set(reset_wait_q[N_CHAN-2:0]);

  always_comb begin
    reset_ring_base = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (reset_choice[c]) begin
        reset_ring_base = reset_ring_base | base_q[c][ADDR_W-1:2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_wait_q <= '0;
      reset_next_q <= '0;
      reset_index_q <= '0;
      reset_any_q <= 1'b0;
    end else begin
      reset_wait_q <= reset_wait_next;
      reset_next_q <= reset_choice;
      reset_index_q <= reset_ring_base;
      reset_any_q <= |reset_wait_q;
    end
  end

  always_comb begin
    if (applied_pick) begin
      change_hot = applied_pick_hot;
    end else if (restore_valid) begin
      change_hot = restore_hot;
    end else begin
      change_hot = reset_hot;
    end
  end

  // Channels whose state changes at the end of this cycle or waits to. The
  // waiting resets stand in for the one served, to keep the pick path short.
  // A channel whose head register is being refilled stays pending up to
  // the load.
  logic [N_CHAN-1:0] changing;

  assign changing = (applied_pick ? applied_pick_hot : '0) | restore_hot | reset_wait_q;
  assign pending = changing | enable_rise | refill_read_q | refill_load_q;

  // the burst's size, flags and epoch are not needed to restore
  logic unused_drop_fields;

  assign unused_drop_fields = ^{drop_burst.words, drop_burst.eop, drop_burst.last_bytes, drop_burst.epoch};

  // A copy of the ring, kept from the writer's commits, gives the end that
  // a computation with an end held must find in the head register. It is
  // for the simulation check alone and has no load in the netlist.
  end_t [RING_DEPTH-1:0] ring_copy;

  always_ff @(posedge clk) begin
    if (ring_wr_en) begin
      ring_copy[ring_wr_index] <= ring_wr_data;
    end
  end

  // ---------------------------------------------------------------
  // parameter engines

  logic [GROUP_W-1:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 1'b1;
    end
  end

  logic [N_ENGINE-1:0]              engine_valid;
  logic [N_ENGINE-1:0][GROUP_W-1:0] engine_slot;
  logic [N_ENGINE-1:0]              engine_avail;
  logic [N_ENGINE-1:0][4:0]         engine_words;
  logic [N_ENGINE-1:0]              engine_eop;

  for (genvar e = 0; e < N_ENGINE; e++) begin : g_engine
    ptr_t [GROUP-1:0]                   member_sched;
    ptr_t [GROUP-1:0]                   member_wr;
    end_ptr_t [GROUP-1:0]               member_head;
    end_ptr_t [GROUP-1:0]               member_tail;
    end_t [GROUP-1:0]                   member_end;
    logic [GROUP-1:0][ADDR_W:0]         member_size;
    logic [GROUP-1:0]                   member_exists;
    logic [GROUP-1:0]                   member_urgent;
    logic [GROUP-1:0]                   member_pending;
    logic [GROUP_W-1:0]                 slot;
    logic [GROUP_W-1:0]                 slot_next;

    for (genvar j = 0; j < GROUP; j++) begin : g_member
      if (e * GROUP + j < N_CHAN) begin : g_real
        assign member_sched[j] = sched_q[e*GROUP+j];
        assign member_wr[j] = wr_ptr[e*GROUP+j];
        assign member_head[j] = head_q[e*GROUP+j];
        assign member_tail[j] = end_tail[e*GROUP+j];
        assign member_end[j] = head_end_q[e*GROUP+j];
        assign member_size[j] = cfg_size[e*GROUP+j];
        assign member_exists[j] = 1'b1;
        assign member_urgent[j] = dirty_next[e*GROUP+j] & ~reset_wait_q[e*GROUP+j] & ~enable_rise[e*GROUP+j] & ~refill_hot[e*GROUP+j] & ~refill_read_q[e*GROUP+j];
        assign member_pending[j] = pending[e*GROUP+j];
      end else begin : g_none
        assign member_sched[j] = '0;
        assign member_wr[j] = '0;
        assign member_head[j] = '0;
        assign member_tail[j] = '0;
        assign member_end[j] = '0;
        assign member_size[j] = '0;
        assign member_exists[j] = 1'b0;
        assign member_urgent[j] = 1'b0;
        assign member_pending[j] = 1'b1;
      end
    end

    // Choose the member for the next cycle: a changed one that is not in the
    // first step now, else the member of the next phase.
    always_comb begin
      slot_next = phase_q + 1'b1;
      for (int j = GROUP - 1; j >= 0; j--) begin
        if (member_urgent[j] && slot != GROUP_W'(j)) begin
          slot_next = GROUP_W'(j);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
      end else begin
        slot <= slot_next;
      end
    end

    // first step: distance to the packet end, or to the write pointer
    ptr_t               sched;
    ptr_t               target;
    logic               end_held;
    end_t               slot_end;
    logic [ADDR_W:0]    diff;

    assign sched = member_sched[slot];
    assign end_held = member_head[slot] != member_tail[slot];
    assign slot_end = member_end[slot];
    assign target = end_held ? slot_end.pos : member_wr[slot];
    assign diff = {1'b0, target.offset} - {1'b0, sched.offset};

    // check the head register against the ring
    logic [RING_W-1:0] check_index;

    assign check_index = base_q[e*GROUP+slot][ADDR_W-1:2] + member_head[slot].index;

    always @(posedge clk) begin
      if (rst_n === 1'b1 && member_exists[slot] === 1'b1 && member_pending[slot] === 1'b0 && end_held === 1'b1) begin
        assert (slot_end === ring_copy[check_index])
          else $error("head register of channel %0d holds %h as its burst is computed, but ring entry %0d at its head holds %h",
                      e*GROUP+slot, slot_end, check_index, ring_copy[check_index]);
      end
    end

    logic               step_valid;
    logic [GROUP_W-1:0] step_slot;
    logic               step_end_held;
    logic               step_wrapped;
    logic               step_short_end;
    logic [ADDR_W:0]    step_diff;
    logic [ADDR_W:0]    step_size;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_valid <= 1'b0;
        step_slot <= '0;
      end else begin
        step_valid <= member_exists[slot] & ~member_pending[slot];
        step_slot <= slot;
      end
    end

    always_ff @(posedge clk) begin
      step_end_held <= end_held;
      step_wrapped <= target.wrap != sched.wrap;
      step_short_end <= slot_end.last_bytes != 4'd0;
      step_diff <= diff;
      step_size <= member_size[slot];
    end

    // second step: burst rule, never leave less than 64 bytes behind
    logic [ADDR_W:0] distance;

    assign distance = step_wrapped ? step_diff + step_size : step_diff;

    always_comb begin
      engine_avail[e] = 1'b0;
      engine_words[e] = FULL_WORDS;
      engine_eop[e] = 1'b0;
      if (step_end_held) begin
        engine_avail[e] = 1'b1;
        if (distance < (ADDR_W+1)'(16)) begin
          engine_words[e] = 5'(distance) + 5'd1;
          engine_eop[e] = 1'b1;
        end else if (distance < (ADDR_W+1)'(19)) begin
          engine_words[e] = SPLIT_WORDS;
        end else if (distance == (ADDR_W+1)'(19) && step_short_end) begin
          engine_words[e] = SPLIT_WORDS;
        end
      end else begin
        engine_avail[e] = distance >= (ADDR_W+1)'(16);
        if (distance < (ADDR_W+1)'(20)) begin
          engine_words[e] = SPLIT_WORDS;
        end
      end
    end

    // A result counts only if its member did not change in the first step.
    // A change in the second step leaves the member dirty anyway.
    assign engine_valid[e] = step_valid;
    assign engine_slot[e] = step_slot;
  end

  // store the parameters
  logic [N_CHAN-1:0] computed;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      computed[c] = engine_valid[c/GROUP] && engine_slot[c/GROUP] == GROUP_W'(c % GROUP);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (computed[c]) begin
        avail_q[c] <= engine_avail[c/GROUP];
        words_q[c] <= engine_words[c/GROUP];
        eop_q[c] <= engine_eop[c/GROUP];
      end
    end
  end

  assign dirty_next = pending | (dirty_q & ~computed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_q <= '1;
    end else begin
      dirty_q <= dirty_next;
    end
  end

  // ---------------------------------------------------------------
  // eligibility

  logic [N_CHAN-1:0] known_q;
  logic [N_CHAN-1:0] ready_q;
  logic [N_CHAN-1:0] ready_to_send;
  logic [N_CHAN-1:0] negative;
  logic [N_CHAN-1:0] positive;
  logic [N_CHAN-1:0] eligible;
  logic [N_CHAN-1:0] starved;
  logic              any_eligible;
  logic              replenish;

  // sign tests, and the quantum sum of a starved deficit
  logic [N_CHAN-1:0][DEF_W-1:0] replenished;

  for (genvar c = 0; c < N_CHAN; c++) begin : g_deficit
    logic [DEF_W-1:0] deficit;

    assign deficit = deficit_q[c];
    assign negative[c] = deficit[DEF_W-1];
    assign positive[c] = ~deficit[DEF_W-1] & (deficit != '0);

    // A starved deficit lies between -256 and -1, so only its low nine bits
    // take part in the sum.
    assign replenished[c] = {{(DEF_W-9){1'b1}}, deficit[8:0]} + {{(DEF_W-12){1'b0}}, cfg_quantum[c]};
  end

  // Every term but XON is registered a cycle ahead, from the state that
  // this cycle leaves. A channel that changes at the end of this cycle is
  // not known in the next, so the picked channel is masked through grant.
  // A rising channel holds no data, so only registered changes mask a pick.
  logic [N_CHAN-1:0] changing_next;
  logic [N_CHAN-1:0] known_next;
  logic [N_CHAN-1:0] avail_next;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      restore_next[c] = drop_valid && drop_burst.chan == CH_W'(c);
      avail_next[c] = computed[c] ? engine_avail[c/GROUP] : avail_q[c];
    end
  end

  assign reset_wait_next = (reset_wait_q & ~reset_hot) | enable_rise;
  assign changing_next = (pick_valid ? grant : '0) | restore_next | reset_wait_next;
  assign known_next = ~dirty_next & ~changing_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known_q <= '0;
      ready_q <= '0;
    end else begin
      known_q <= known_next;
      ready_q <= known_next & avail_next & {N_CHAN{cfg_egress_en}};
    end
  end

  assign ready_to_send = ready_q & xon;
  assign eligible = ready_to_send & ~negative;
  assign starved = ready_to_send & negative;
  assign any_eligible = |eligible;

  // Quanta wait while any channel is changing, since it may turn eligible.
  // The decision is registered and the quanta are added in the next cycle,
  // which takes no new decision, to keep the wide OR off the deficit inputs.
  logic replenish_q;

  assign replenish = ~any_eligible & (|starved) & ~(|(dirty_q | pending)) & ~replenish_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replenish_q <= 1'b0;
    end else begin
      replenish_q <= replenish;
    end
  end

  // ---------------------------------------------------------------
  // round-robin pick

  logic [N_CHAN-1:0] after_last_q;
  logic [N_CHAN-1:0] upper;
  logic [N_CHAN-1:0] below_upper;
  logic [N_CHAN-1:0] below_all;
  logic              use_upper;
  logic [N_CHAN-1:0] below;

  // search above the last pick and from the bottom side by side
  assign upper = eligible & after_last_q;
  assign use_upper = |upper;
  assign below_upper = lower_set(upper[N_CHAN-2:0]);
  assign below_all = lower_set(eligible[N_CHAN-2:0]);
  assign below = use_upper ? below_upper : below_all;
  assign grant = use_upper ? (upper & ~below_upper) : (eligible & ~below_all);

  assign pick_valid = seq_ready & any_eligible & ~drop_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last_q <= '0;
    end else if (pick_valid) begin
      after_last_q <= below;
    end
  end

  // burst of the granted channel

  logic [CH_W-1:0]   grant_chan;
  ptr_t              grant_start;
  end_ptr_t          grant_head;
  logic              grant_sop;
  logic              grant_epoch;
  logic [4:0]        grant_words;
  logic              grant_eop;
  logic [3:0]        grant_last_bytes;
  logic [ADDR_W-1:1] grant_base;
  logic [ADDR_W:0]   grant_size;
  logic [DEF_W-1:0]  grant_deficit;

  always_comb begin
    grant_chan = '0;
    grant_start = '0;
    grant_head = '0;
    grant_sop = 1'b0;
    grant_epoch = 1'b0;
    grant_words = '0;
    grant_eop = 1'b0;
    grant_last_bytes = '0;
    grant_base = '0;
    grant_size = '0;
    grant_deficit = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (grant[c]) begin
        grant_chan = grant_chan | CH_W'(c);
        grant_start = grant_start | sched_q[c];
        grant_head = grant_head | head_q[c];
        grant_sop = grant_sop | at_sop_q[c];
        grant_epoch = grant_epoch | epoch_q[c];
        grant_words = grant_words | words_q[c];
        grant_eop = grant_eop | eop_q[c];
        grant_last_bytes = grant_last_bytes | (eop_q[c] ? head_end_q[c].last_bytes : 4'd0);
        grant_base = grant_base | base_q[c];
        grant_size = grant_size | size_q[c];
        grant_deficit = grant_deficit | deficit_q[c];
      end
    end
  end

  always_comb begin
    pick.chan = grant_chan;
    pick.start = grant_start;
    pick.words = grant_words;
    pick.sop = grant_sop;
    pick.eop = grant_eop;
    pick.last_bytes = grant_last_bytes;
    pick.end_head = grant_head;
    pick.bytes = {grant_words - {4'd0, grant_eop & (grant_last_bytes != 4'd0)}, grant_last_bytes};
    pick.epoch = grant_epoch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_pick <= 1'b0;
      applied_pick_hot <= '0;
      applied_start <= '0;
      applied_words <= '0;
      applied_eop <= 1'b0;
      applied_head <= '0;
      applied_bytes <= '0;
      applied_base <= '0;
      applied_size <= '0;
      applied_deficit <= '0;
    end else begin
      applied_pick <= pick_valid;
      applied_pick_hot <= grant;
      applied_start <= pick.start;
      applied_words <= pick.words;
      applied_eop <= pick.eop;
      applied_head <= pick.end_head;
      applied_bytes <= pick.bytes;
      applied_base <= grant_base;
      applied_size <= grant_size;
      applied_deficit <= grant_deficit;
    end
  end

  // ---------------------------------------------------------------
  // apply a pick, a drop or an enable rise

  // The picked channel's region and deficit come with the pick, so that only
  // a restore reads a deficit here. No other change of the picked channel
  // can come between the pick and this cycle.
  logic [DEF_W-1:0]  restore_deficit;
  ptr_t              advanced;
  logic [ADDR_W-1:0] advanced_sum;
  logic [ADDR_W+1:0] advanced_over;

  always_comb begin
    restore_deficit = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (restore_hot[c]) begin
        restore_deficit = restore_deficit | deficit_q[c];
      end
    end
  end

  // scheduled pointer after the burst, wrapped or not, formed side by side
  assign advanced_sum = applied_start.offset + {{(ADDR_W-5){1'b0}}, applied_words};
  assign advanced_over = {2'b00, applied_start.offset} + {{(ADDR_W-3){1'b0}}, applied_words} - {1'b0, applied_size};

  always_comb begin
    if (!advanced_over[ADDR_W+1]) begin
      advanced.offset = advanced_over[ADDR_W-1:0];
      advanced.wrap = ~applied_start.wrap;
    end else begin
      advanced.offset = advanced_sum;
      advanced.wrap = applied_start.wrap;
    end
  end

  // head after the burst, stepped over the channel's part of the ring
  logic [RING_W-1:0] applied_ring_base;
  logic              applied_at_last;
  end_ptr_t          stepped_head;

  assign applied_ring_base = applied_base[ADDR_W-1:2];
  assign applied_at_last = applied_head.index == ring_last(applied_size[ADDR_W:1], applied_base[1]);
  assign stepped_head.wrap = applied_head.wrap ^ applied_at_last;
  assign stepped_head.index = applied_at_last ? '0 : applied_head.index + 1'b1;

  // new state of the changed channel
  logic             move;
  logic             toggle;
  ptr_t             move_sched;
  end_ptr_t         move_head;
  logic             move_sop;
  logic [DEF_W-1:0] move_deficit;

  always_comb begin
    move = 1'b1;
    toggle = 1'b0;
    if (applied_pick) begin
      move_sched = advanced;
      move_head = applied_eop ? stepped_head : applied_head;
      move_sop = applied_eop;
      move_deficit = applied_deficit - {{(DEF_W-9){1'b0}}, applied_bytes};
    end else if (restore_valid) begin
      move = restore_first;
      toggle = restore_first;
      move_sched = restore_start;
      move_head = restore_head;
      move_sop = restore_sop;
      move_deficit = restore_deficit + {{(DEF_W-9){1'b0}}, restore_bytes};
    end else begin
      move_sched = '0;
      move_head = '0;
      move_sop = 1'b1;
      move_deficit = '0;
    end
  end

  // Refill the head register when the head moves: by a pick with EOP, a
  // restore or an enable rise. The ring takes the index now and returns
  // the entry two cycles later, with the writer's ends up to that cycle.
  // The index is formed from registers in parallel sums rather than from
  // move_head, to keep the sum short.
  logic [RING_W-1:0] index_next;

  assign index_next = applied_ring_base + applied_head.index + 1'b1;

  always_comb begin
    if (applied_pick) begin
      head_change = applied_eop;
      if (applied_at_last) begin
        ring_rd_index = applied_ring_base;
      end else begin
        ring_rd_index = index_next;
      end
    end else if (restore_valid) begin
      head_change = restore_first;
      ring_rd_index = restore_index;
    end else begin
      head_change = 1'b1;
      ring_rd_index = reset_index_q;
    end
  end

  assign refill_hot = head_change ? change_hot : '0;

  // track the refills in the ring's two read stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_read_q <= '0;
      refill_load_q <= '0;
    end else begin
      refill_read_q <= refill_hot;
      refill_load_q <= refill_read_q;
    end
  end

  // An end committed to a channel whose ring is empty lands at its head.
  // The last refill in flight for the channel is for its current head and
  // takes the commit too, so it puts right an older refill that lands
  // after the commit.
  logic [N_CHAN-1:0] commit_at_head;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      commit_at_head[c] = ring_wr_en && ring_wr_chan == CH_W'(c) && end_tail[c] == head_q[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (refill_load_q[c]) begin
        head_end_q[c] <= ring_rd_data;
      end else if (commit_at_head[c]) begin
        head_end_q[c] <= ring_wr_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_q <= '0;
      head_q <= '0;
      at_sop_q <= '1;
      deficit_q <= '0;
      epoch_q <= '0;
      enable_q <= '0;
    end else begin
      enable_q <= cfg_enable;
      for (int c = 0; c < N_CHAN; c++) begin
        // scheduled position
        if (change_hot[c] && move) begin
          sched_q[c] <= move_sched;
          head_q[c] <= move_head;
          at_sop_q[c] <= move_sop;
        end

        // The epoch is kept over an enable so that it stays equal to the
        // epoch that the burst builder holds for the channel.
        if (change_hot[c] && toggle) begin
          epoch_q[c] <= ~epoch_q[c];
        end

        // deficit
        if (change_hot[c]) begin
          deficit_q[c] <= move_deficit;
        end else if (replenish_q && starved[c]) begin
          deficit_q[c] <= replenished[c];
        end else if (known_q[c] && positive[c] && !ready_to_send[c]) begin
          deficit_q[c] <= '0;
        end
      end
    end
  end

endmodule
