// Testbench package for elaeagnus_brg

package brg_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NC = brg_pkg::N_CHAN;

  // Only 32 regions of the 32-word minimum fit in the 1024-word buffer, so
  // above 32 channels no more than 32 can be enabled together.
  localparam int REGION_PORTS = NC > 32 ? 32 : NC;

  // Size every array of queues to a power of two. Verilator bound-checks the
  // index of any other size and then applies push and pop to a temporary
  // copy of the queue, so they are lost.
  localparam int QUEUE_ROWS = 1 << $clog2(NC);

  // expected outcome of a packet
  localparam int K_GOOD = 0;
  localparam int K_DROP = 1;
  localparam int K_ERR = 2;
  localparam int K_ANY = 3;
  localparam int K_LOSS = 4;
  localparam int K_CORRUPT = 5;
  localparam int K_WHOLE = 6;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_FIFO_PEAK = 12'h00C;
  localparam logic [11:0] A_DIP4_ERR = 12'h010;
  localparam logic [11:0] A_SYNC_LOSS = 12'h014;
  localparam logic [11:0] A_PROTO_ERR = 12'h018;
  localparam logic [11:0] A_RX_OVERFLOW = 12'h01C;
  localparam logic [11:0] A_FC_CRC_ERR = 12'h020;
  localparam logic [11:0] A_PKT_IN = 12'h024;
  localparam logic [11:0] A_PKT_OUT = 12'h028;
  localparam logic [11:0] A_RUNT_DROP = 12'h02C;
  localparam logic [11:0] A_OVERFLOW_DROP = 12'h030;
  localparam logic [11:0] A_DISABLED_DROP = 12'h034;
  localparam logic [11:0] A_END_FULL_DROP = 12'h038;
  localparam logic [11:0] A_CANCEL = 12'h03C;
  localparam logic [11:0] A_TAG_ERR = 12'h040;

  // per-channel registers, at these addresses for channel 0 and 16 bytes apart
  localparam logic [11:0] A_REGION = 12'h100;
  localparam logic [11:0] A_THRESH = 12'h104;
  localparam logic [11:0] A_CHAN_CFG = 12'h108;
  localparam logic [11:0] A_CHAN_STAT = 12'h10C;

  function automatic logic [11:0] a_chan(logic [11:0] address, int c);

    return 12'(address + 16 * c);
  endfunction

  // error reporting
  int errors = 0;
  int notes = 0;

  function automatic void fail(string text);

    errors++;
    if (errors <= 40) begin
      $display("[%0t] ERROR %s", $time, text);
    end
  endfunction

  // seeded generator, independent of the simulator's own
  int unsigned rng_state = 32'h2545F491;

  function automatic void rnd_seed(int unsigned seed);

    rng_state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
  endfunction

  function automatic int unsigned rnd();

    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);

    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  // two bits or more set, in binary and in Gray code
  function automatic bit several_bits(int value);
    return $countones(value) >= 2 && $countones(value ^ (value >> 1)) >= 2;
  endfunction

  // check codes
  function automatic logic [15:0] dip4_step(logic [15:0] acc, logic [15:0] word);
    return {acc[14:0], acc[15]} ^ word;
  endfunction

  function automatic logic [3:0] dip4_fold(logic [15:0] acc);

    logic [3:0] result;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      result[bit_index] = acc[bit_index] ^ acc[bit_index + 4] ^ acc[bit_index + 8] ^ acc[bit_index + 12];
    end
    return result;
  endfunction

  function automatic logic [1:0] dip2_step(logic [1:0] acc, logic [1:0] entry);

    return {acc[0], acc[1]} ^ entry;
  endfunction

  // CRC-4 as sent: x^4 + x + 1, preset 1111, complemented
  function automatic logic [3:0] crc4_step(logic [3:0] crc, logic data);
    return {crc[2:0], 1'b0} ^ ((crc[3] ^ data) ? 4'h3 : 4'h0);
  endfunction

  function automatic logic [3:0] crc4_block(logic [63:0] status);

    logic [3:0] crc;
    crc = 4'hF;
    for (int k = 63; k >= 0; k--) begin
      crc = crc4_step(crc, status[k]);
    end
    return ~crc;
  endfunction

  // the same over a string, each byte most significant bit first
  function automatic logic [3:0] crc4_text(string text);
    logic [3:0] crc;
    crc = 4'hF;
    for (int n = 0; n < text.len(); n++) begin
      for (int k = 7; k >= 0; k--) begin
        crc = crc4_step(crc, text[n][k]);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [23:0] crc24_word(logic [23:0] crc, logic [63:0] word);

    logic feedback;
    for (int k = 63; k >= 0; k--) begin
      feedback = crc[23] ^ word[k];
      crc = {crc[22:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 24'h328B63;
      end
    end
    return crc;
  endfunction

  // burst length for the bytes held, 0 when no burst may start
  function automatic int burst_rule(int held, bit end_held);
    if (end_held) begin
      if (held <= 0) begin
        return 0;
      end
      if (held <= 256) begin
        return held;
      end
      if (held < 320) begin
        return 192;
      end
      return 256;
    end
    if (held < 256) begin
      return 0;
    end
    if (held < 320) begin
      return 192;
    end
    return 256;
  endfunction

  // packet contents: the identifier in the first four bytes
  function automatic logic [7:0] pkt_byte(int unsigned id, int index);
    logic [31:0] mix;
    if (index < 4) begin
      return id[31 - 8 * index -: 8];
    end
    mix = id * 32'h2F + 32'(index) * 32'h9D + 32'(index >> 8) * 32'h3B + (id >> 8) * 32'h11 + (id >> 16) * 32'h7;
    return mix[7:0];
  endfunction

  // scoreboard
  typedef struct packed {
    logic [31:0] id;
    logic [31:0] len;
    logic [7:0]  kind;
  } expect_t;

  expect_t expected[QUEUE_ROWS][$];
  int emitted_bytes[int unsigned];
  realtime emit_end_time[int unsigned];
  int received_bytes[int unsigned];
  int expect_len[int unsigned];

  // outcome tallies since the last settle
  int got_good = 0;
  int got_err = 0;
  int got_missing = 0;
  int got_missing_good = 0;

  function automatic void sb_expect(int port, int unsigned id, int len, int kind);

    expect_t entry;
    entry.id = id;
    entry.len = 32'(len);
    entry.kind = 8'(kind);
    expected[port].push_back(entry);
    emitted_bytes[id] = 0;
    expect_len[id] = len;
  endfunction

  function automatic int sb_kind(int port, int unsigned id);

    for (int i = 0; i < expected[port].size(); i++) begin
      if (expected[port][i].id == id) begin
        return int'(expected[port][i].kind);
      end
    end
    return -1;
  endfunction

  // make every queued packet of a port, or of all ports, optional
  function automatic void sb_relax(int port, int kind);
    for (int p = 0; p < NC; p++) begin
      if (port < 0 || port == p) begin
        for (int i = 0; i < expected[p].size(); i++) begin
          if (expected[p][i].kind == K_GOOD || expected[p][i].kind == K_ERR) begin
            expected[p][i].kind = 8'(kind);
          end
        end
      end
    end
  endfunction

  // make optional the packets whose end left the source at or after a time
  function automatic void sb_relax_since(realtime since, int kind);
    for (int p = 0; p < NC; p++) begin
      for (int i = 0; i < expected[p].size(); i++) begin
        if (expected[p][i].kind == K_GOOD || expected[p][i].kind == K_ERR) begin
          if (!emit_end_time.exists(expected[p][i].id) || emit_end_time[expected[p][i].id] >= since) begin
            expected[p][i].kind = 8'(kind);
          end
        end
      end
    end
  endfunction

  function automatic void sb_set_kind(int port, int unsigned id, int kind);

    for (int i = 0; i < expected[port].size(); i++) begin
      if (expected[port][i].id == id) begin
        expected[port][i].kind = 8'(kind);
      end
    end
  endfunction

  function automatic bit may_be_absent(int kind);

    return kind == K_DROP || kind == K_ANY || kind == K_LOSS || kind == K_CORRUPT || kind == K_WHOLE;
  endfunction

  // account for a packet rebuilt by the Interlaken sink
  function automatic void sb_packet(int port, int unsigned id, int bytes, bit with_error, bit data_ok);
    expect_t entry;
    bit found;
    found = 0;
    for (int i = 0; i < expected[port].size(); i++) begin
      if (expected[port][i].id == id) begin
        found = 1;
      end
    end
    // a packet whose first word was overwritten carries a foreign identifier
    if (!found && expected[port].size() > 0 && expected[port][0].kind == K_CORRUPT) begin
      id = expected[port][0].id;
      found = 1;
    end
    if (!found) begin
      fail($sformatf("scoreboard: port %0d sent packet %08h that is not expected there (duplicate, foreign or out of order)",
                     port, id));
      return;
    end
    forever begin
      entry = expected[port].pop_front();
      if (entry.id == id) begin
        break;
      end
      if (!may_be_absent(int'(entry.kind))) begin
        fail($sformatf("scoreboard: port %0d packet %08h (%0d bytes) missing, %08h came first",
                       port, entry.id, entry.len, id));
        got_missing_good++;
      end
      got_missing++;
    end
    received_bytes[id] = bytes;
    if (!data_ok && entry.kind != K_CORRUPT) begin
      fail($sformatf("scoreboard: port %0d packet %08h data differs", port, id));
    end
    if (entry.kind == K_DROP) begin
      fail($sformatf("scoreboard: port %0d packet %08h should have been dropped", port, id));
    end
    if (with_error) begin
      got_err++;
      if (entry.kind == K_GOOD || entry.kind == K_WHOLE) begin
        fail($sformatf("scoreboard: port %0d packet %08h (%0d bytes) ended with error after %0d bytes",
                       port, id, entry.len, bytes));
      end
    end else begin
      got_good++;
      if (bytes != int'(entry.len)) begin
        fail($sformatf("scoreboard: port %0d packet %08h is %0d bytes, sent %0d", port, id, bytes, entry.len));
      end
      if (entry.kind == K_ERR || entry.kind == K_LOSS || entry.kind == K_CORRUPT) begin
        fail($sformatf("scoreboard: port %0d packet %08h should have ended with an error", port, id));
      end
    end
  endfunction

  // packets still owed, absent ones aside
  function automatic int sb_owed();
    int count;
    count = 0;
    for (int p = 0; p < NC; p++) begin
      for (int i = 0; i < expected[p].size(); i++) begin
        if (!may_be_absent(int'(expected[p][i].kind))) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int sb_queued();

    int count;
    count = 0;
    for (int p = 0; p < NC; p++) begin
      count += expected[p].size();
    end
    return count;
  endfunction

  // close a phase: whatever is left must be allowed to be absent
  function automatic void sb_settle();
    expect_t entry;
    for (int p = 0; p < NC; p++) begin
      while (expected[p].size() > 0) begin
        entry = expected[p].pop_front();
        if (!may_be_absent(int'(entry.kind))) begin
          fail($sformatf("scoreboard: port %0d packet %08h (%0d bytes, kind %0d) never sent",
                         p, entry.id, entry.len, entry.kind));
          got_missing_good++;
        end
        got_missing++;
      end
    end
  endfunction

  function automatic void sb_clear_tallies();

    got_good = 0;
    got_err = 0;
    got_missing = 0;
    got_missing_good = 0;
  endfunction

  // flow-control state as captured by the design's calendar receiver
  bit      fc_xon[256];
  realtime fc_off_time[256];
  realtime fc_on_time[256];
  bit      fc_in_reset = 1;
  realtime fc_reset_time = 0;

  // core clock edges, counted by the Interlaken sink
  longint  core_edges = 0;
  longint  fc_off_edges[256];

  // Interlaken channel of each port, and back
  int chan_of_port[NC];
  int port_of_chan[256];

  function automatic void map_set(int port, int chan);

    for (int k = 0; k < 256; k++) begin
      if (port_of_chan[k] == port) begin
        port_of_chan[k] = -1;
      end
    end
    chan_of_port[port] = chan;
    port_of_chan[chan] = port;
  endfunction

  function automatic void map_reset();

    for (int k = 0; k < 256; k++) begin
      port_of_chan[k] = -1;
    end
    for (int p = 0; p < NC; p++) begin
      chan_of_port[p] = p;
      port_of_chan[p] = p;
    end
  endfunction

  // core clock period from the run's plusargs
  real core_period_ns = 13.333;

endpackage
