// SPI-4.2 unit alignment

module spi4_rx_align
  import brg_pkg::*;
#(
  parameter int SLOTS = 16,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_rst_seen,

  // payload lanes from the decoder
  input  logic [7:0][15:0]            lane_word,
  input  logic [7:0]                  lane_data,
  input  logic [7:0]                  lane_ustart,
  input  logic [7:0]                  lane_bstart,
  input  logic [7:0]                  lane_first,
  input  logic [7:0][CH_W-1:0]        lane_port,
  input  logic [7:0][1:0]             lane_rank,
  input  logic [7:0][2:0]             lane_unit,
  input  logic [7:0]                  lane_end,
  input  logic [7:0]                  lane_eop,
  input  logic [7:0]                  lane_err,
  input  logic [7:0][3:0]             lane_bytes,
  input  logic [N_CHAN-1:0]           abort_set,

  // queue slots
  input  logic [1:0]                  pop,
  output logic [SLOT_W:0]             used,
  output logic [7:0][15:0]            slot_word,
  output logic [SLOTS-1:0][7:0]       slot_write,
  output slot_meta_t [SLOTS-1:0]      slot_meta,
  input  logic [3:0][SLOT_W-1:0]      ahead,
  output slot_meta_t [3:0]            ahead_next,

  output logic                        overflow_event
);

  // Units of a cycle are numbered 0 (the unit carried in, still open) and
  // 1 to 4 (units that start in this cycle). Every unit takes the next
  // slot when its first word arrives. The open unit is always the slot just
  // below the tail.

  logic              cur_open;
  logic [SLOT_W-1:0] tail;
  logic [N_CHAN-1:0] killed;
  logic [N_CHAN-1:0] pending;

  function automatic logic [SLOT_W-1:0] slot_step(input logic [SLOT_W-1:0] slot, input logic [2:0] step);
    logic [SLOT_W:0] sum;
    sum = {1'b0, slot} + (SLOT_W+1)'(step);
    if (sum >= (SLOT_W+1)'(SLOTS)) begin
      sum = sum - (SLOT_W+1)'(SLOTS);
    end
    return sum[SLOT_W-1:0];
  endfunction

  // ---------------------------------------------------------------
  // room and abort insertion

  localparam int ABORT_WAIT = 32;

  logic [SLOT_W:0]   room;
  logic              abort_now;
  logic              abort_idle;
  logic              abort_due;
  logic              abort_forced;
  logic              carried_done;
  logic [5:0]        abort_wait;
  logic [CH_W-1:0]   abort_port;
  logic [SLOT_W:0]   avail;

  assign room = (SLOT_W+1)'(SLOTS) - used;

  // An abort entry is placed between bursts, behind every unit of the
  // burst that it ends, while the queue holds at most one unit. The
  // packing stage is then nearly idle, so that the aborts of a sync loss
  // never add to a backlog. The port's next SOP drops an abort that is
  // still waiting, and the packing stage or the writer closes the packet.
  assign abort_idle = !cur_open && (used <= (SLOT_W+1)'(1));

  always_comb begin
    abort_port = '0;
    for (int p = N_CHAN - 1; p >= 0; p--) begin
      if (pending[p]) begin
        abort_port = CH_W'(p);
      end
    end
  end

  // ---------------------------------------------------------------
  // units that start in this cycle

  logic [3:0]            new_exists;
  logic [3:0][2:0]       new_lane;
  logic [3:0][CH_W-1:0]  new_port;
  logic [3:0]            new_first;
  logic [3:0]            new_bstart;
  logic [3:0]            new_ok;
  logic [3:0]            new_dead;
  logic [3:0]            new_fail;
  logic [2:0]            new_count;
  logic [2:0]            ok_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_exists[k] = 1'b0;
      new_lane[k] = '0;
      new_port[k] = '0;
      new_first[k] = 1'b0;
      new_bstart[k] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (lane_ustart[j] && (lane_rank[j] == 2'(k))) begin
          new_exists[k] = 1'b1;
          new_lane[k] = 3'(j);
          new_port[k] = lane_port[j];
          new_first[k] = lane_first[j];
          new_bstart[k] = lane_bstart[j];
        end
      end
    end

    new_count = '0;
    ok_count = '0;
    for (int k = 0; k < 4; k++) begin
      new_ok[k] = new_exists[k] && (avail > (SLOT_W+1)'(k)) && !core_rst_seen;
      new_fail[k] = new_exists[k] && !(avail > (SLOT_W+1)'(k)) && !core_rst_seen;
      new_dead[k] = killed[new_port[k]] && !new_first[k];
      new_count = new_count + 3'(new_exists[k]);
      ok_count = ok_count + 3'(new_ok[k]);
    end
  end

  // ---------------------------------------------------------------
  // releases

  logic [4:0]       unit_alive;
  logic [4:0]       unit_release;
  logic [4:0]       unit_eop;
  logic [4:0]       unit_err;
  logic [4:0][3:0]  unit_bytes;

  always_comb begin
    logic [4:0]      end_here;
    logic [4:0]      end_eop;
    logic [4:0]      end_err;
    logic [4:0][3:0] end_bytes;
    logic            by_next;

    unit_alive[0] = cur_open;
    for (int k = 0; k < 4; k++) begin
      unit_alive[k+1] = new_ok[k] && !new_dead[k];
    end

    // burst ends, one per unit at most
    end_here = '0;
    end_eop = '0;
    end_err = '0;
    end_bytes = '0;
    for (int j = 0; j < 8; j++) begin
      if (lane_end[j]) begin
        end_here[lane_unit[j]] = 1'b1;
        end_eop[lane_unit[j]] = lane_eop[j];
        end_err[lane_unit[j]] = lane_err[j];
        end_bytes[lane_unit[j]] = lane_bytes[j];
      end
    end

    // A unit is released by the end of its burst or by the start of the
    // next unit of the burst, with an error when that unit finds no room.
    for (int u = 0; u < 5; u++) begin
      by_next = 1'b0;
      if (u < 4) begin
        by_next = new_exists[(u < 4) ? u : 0] && !new_bstart[(u < 4) ? u : 0];
      end
      unit_release[u] = unit_alive[u] && (end_here[u] || by_next);
      if (end_here[u]) begin
        unit_eop[u] = end_eop[u];
        unit_err[u] = end_err[u];
        unit_bytes[u] = end_bytes[u];
      end else begin
        unit_eop[u] = (u < 4) && new_fail[(u < 4) ? u : 0];
        unit_err[u] = (u < 4) && new_fail[(u < 4) ? u : 0];
        unit_bytes[u] = '0;
      end
    end
  end

  // ---------------------------------------------------------------
  // forced aborts

  // Force an abort that has waited ABORT_WAIT cycles, because traffic with
  // no pause would otherwise keep a quiet port's packet open for ever. It
  // goes in once the carried unit is released, so that the open unit stays
  // just below the tail, and only with room for every unit of the cycle.
  // Forced aborts come at most once in ABORT_WAIT cycles, which the
  // stage's spare cycles absorb.
  always_comb begin
    carried_done = !cur_open;
    for (int j = 0; j < 8; j++) begin
      if (lane_end[j] && (lane_unit[j] == 3'd0)) begin
        carried_done = 1'b1;
      end
      if (lane_ustart[j] && (lane_rank[j] == 2'd0) && !lane_bstart[j]) begin
        carried_done = 1'b1;
      end
    end
  end

  assign abort_due = abort_wait == 6'(ABORT_WAIT);
  assign abort_forced = abort_due && carried_done && (room > (SLOT_W+1)'(4));
  assign abort_now = (|pending) && (abort_idle || abort_forced) && !core_rst_seen;
  assign avail = room - (SLOT_W+1)'(abort_now);

  // ---------------------------------------------------------------
  // slot writes

  // Each slot finds its role from its distance to the tail: the open unit
  // (C) sits just below the tail, the abort entry at the tail, and the new
  // units after it.
  localparam int ROLE_C = 0;
  localparam int ROLE_N = 1;
  localparam int ROLES = 5;

  logic [ROLES-1:0]            role_alloc;
  logic [ROLES-1:0]            role_ready;
  logic [ROLES-1:0]            role_end;
  logic [ROLES-1:0]            role_eop;
  logic [ROLES-1:0]            role_err;
  logic [ROLES-1:0][3:0]       role_bytes;
  logic [ROLES-1:0][CH_W-1:0]  role_port;
  logic [ROLES-1:0]            role_sop;
  logic [ROLES-1:0][2:0]       role_rot;
  logic [ROLES-1:0]            role_dead;
  logic [7:0][4:0]             lane_role;

  always_comb begin
    role_alloc = '0;
    role_ready = '0;
    role_end = '0;
    role_eop = '0;
    role_err = '0;
    role_bytes = '0;
    role_port = '0;
    role_sop = '0;
    role_rot = '0;
    role_dead = '0;

    // allocation of new units
    for (int k = 0; k < 4; k++) begin
      role_alloc[ROLE_N+k] = new_ok[k];
      role_port[ROLE_N+k] = new_port[k];
      role_sop[ROLE_N+k] = new_first[k];
      role_rot[ROLE_N+k] = new_lane[k];
      role_dead[ROLE_N+k] = new_dead[k];
      role_ready[ROLE_N+k] = new_dead[k];
    end

    // releases, with the end flags of the burst
    for (int u = 0; u < 5; u++) begin
      if (unit_release[u]) begin
        role_ready[ROLE_C+u] = 1'b1;
        role_end[ROLE_C+u] = 1'b1;
        role_eop[ROLE_C+u] = unit_eop[u];
        role_err[ROLE_C+u] = unit_err[u];
        role_bytes[ROLE_C+u] = unit_bytes[u];
      end
    end

    // lanes written per unit (carried unit and new ones)
    for (int j = 0; j < 8; j++) begin
      for (int u = 0; u < 5; u++) begin
        lane_role[j][u] = lane_data[j] && (lane_unit[j] == 3'(u)) && unit_alive[u];
      end
    end
  end

  logic [SLOTS-1:0][ROLES-1:0] slot_role;
  logic [SLOTS-1:0]            slot_is_abort;

  always_comb begin
    logic [SLOT_W:0] distance;
    for (int i = 0; i < SLOTS; i++) begin
      distance = (SLOT_W+1)'(i) + (SLOT_W+1)'(SLOTS) - {1'b0, tail};
      if (distance >= (SLOT_W+1)'(SLOTS)) begin
        distance = distance - (SLOT_W+1)'(SLOTS);
      end
      slot_is_abort[i] = abort_now && (distance == '0);
      slot_role[i][ROLE_C] = distance == (SLOT_W+1)'(SLOTS - 1);
      for (int k = 0; k < 4; k++) begin
        slot_role[i][ROLE_N+k] = distance == (SLOT_W+1)'(k) + (SLOT_W+1)'(abort_now);
      end
    end
  end

  // A slot's fields after this cycle's writes: an abort entry, an
  // allocation, a release with the burst's end flags.
  function automatic slot_meta_t slot_update(
    input slot_meta_t                 current,
    input logic                       is_abort,
    input logic [ROLES-1:0]           role,
    input logic [CH_W-1:0]            abort_from,
    input logic [ROLES-1:0]           alloc,
    input logic [ROLES-1:0]           ready,
    input logic [ROLES-1:0]           ends,
    input logic [ROLES-1:0]           eop,
    input logic [ROLES-1:0]           err,
    input logic [ROLES-1:0][3:0]      bytes,
    input logic [ROLES-1:0][CH_W-1:0] port,
    input logic [ROLES-1:0]           sop,
    input logic [ROLES-1:0][2:0]      rot,
    input logic [ROLES-1:0]           dead
  );
    slot_meta_t next;
    next = current;
    if (is_abort) begin
      next.port = abort_from;
      next.sop = 1'b0;
      next.rot = '0;
      next.ready = 1'b1;
      next.eop = 1'b0;
      next.err = 1'b0;
      next.bytes = '0;
      next.dead = 1'b0;
      next.abort = 1'b1;
    end
    if (|(role & alloc)) begin
      next.abort = 1'b0;
      next.eop = 1'b0;
      next.err = 1'b0;
      next.bytes = '0;
      for (int r = ROLE_N; r < ROLES; r++) begin
        if (role[r]) begin
          next.port = port[r];
          next.sop = sop[r];
          next.rot = rot[r];
          next.dead = dead[r];
        end
      end
      next.ready = |(role & ready);
    end else if (|(role & ready)) begin
      next.ready = 1'b1;
    end
    if (|(role & ends)) begin
      next.eop = |(role & eop);
      next.err = |(role & err);
      for (int r = 0; r < ROLES; r++) begin
        if (role[r]) begin
          next.bytes = bytes[r];
        end
      end
    end
    return next;
  endfunction

  slot_meta_t [SLOTS-1:0] meta;
  slot_meta_t [SLOTS-1:0] meta_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      meta_next[i] = slot_update(meta[i], slot_is_abort[i], slot_role[i], abort_port, role_alloc, role_ready,
                                 role_end, role_eop, role_err, role_bytes, role_port, role_sop, role_rot, role_dead);
    end
  end

  // The queue keeps a copy of the two slots at its head. It is given the
  // four slots from the head on as they will stand after this cycle, each
  // updated by its own distance from the tail, so that the copy does not
  // wait for every slot's next value and a 26-way read of it.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ahead_next[k] = slot_update(meta[ahead[k]], slot_is_abort[ahead[k]], slot_role[ahead[k]], abort_port,
                                  role_alloc, role_ready, role_end, role_eop, role_err, role_bytes, role_port,
                                  role_sop, role_rot, role_dead);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
    end else begin
      meta <= meta_next;
    end
  end

  assign slot_meta = meta;

  // word writes, each lane into the slot of its unit
  assign slot_word = lane_word;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < 8; j++) begin
        slot_write[i][j] = |(slot_role[i] & lane_role[j]);
      end
    end
  end

  // ---------------------------------------------------------------
  // state

  logic [N_CHAN-1:0] sop_ports;
  logic [N_CHAN-1:0] fail_ports;
  logic [N_CHAN-1:0] fail_burst_ports;
  logic [N_CHAN-1:0] abort_taken;

  always_comb begin
    sop_ports = '0;
    fail_ports = '0;
    fail_burst_ports = '0;
    abort_taken = '0;
    for (int k = 0; k < 4; k++) begin
      if (new_ok[k] && new_first[k]) begin
        sop_ports[new_port[k]] = 1'b1;
      end
      if (new_fail[k]) begin
        fail_ports[new_port[k]] = 1'b1;
      end
      if (new_fail[k] && new_bstart[k]) begin
        fail_burst_ports[new_port[k]] = 1'b1;
      end
    end
    if (abort_now) begin
      abort_taken[abort_port] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      used <= '0;
      cur_open <= 1'b0;
      killed <= '0;
      pending <= '0;
      abort_wait <= '0;
      overflow_event <= 1'b0;
    end else if (core_rst_seen) begin
      tail <= '0;
      used <= '0;
      cur_open <= 1'b0;
      killed <= '0;
      pending <= '0;
      abort_wait <= '0;
      overflow_event <= 1'b0;
    end else begin
      tail <= slot_step(tail, 3'(abort_now) + ok_count);
      used <= used + (SLOT_W+1)'(abort_now) + (SLOT_W+1)'(ok_count) - (SLOT_W+1)'(pop);
      cur_open <= unit_alive[new_count] && !unit_release[new_count];
      killed <= (killed & ~sop_ports) | fail_ports;
      pending <= (pending & ~sop_ports & ~abort_taken) | abort_set | fail_burst_ports;
      if (abort_now || !(|pending)) begin
        abort_wait <= '0;
      end else if (!abort_due) begin
        abort_wait <= abort_wait + 1'b1;
      end
      overflow_event <= |new_fail;
    end
  end

endmodule
