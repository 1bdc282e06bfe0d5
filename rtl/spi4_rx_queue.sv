// SPI-4.2 unit queue

module spi4_rx_queue
  import brg_pkg::*;
#(
  parameter int SLOTS = 16,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_rst_seen,
  input  logic                        scan_en,

  // slots written by the aligner
  input  logic [7:0][15:0]            slot_word,
  input  logic [SLOTS-1:0][7:0]       slot_write,
  input  slot_meta_t [SLOTS-1:0]      slot_meta,
  output logic [3:0][SLOT_W-1:0]      ahead,
  input  slot_meta_t [3:0]            ahead_next,
  input  logic [SLOT_W:0]             used,
  output logic [1:0]                  pop,

  // the head slot and the one after it
  output logic [1:0]                  unit_live,
  output logic [1:0][CH_W-1:0]        unit_port,
  output logic [1:0]                  unit_sop,
  output logic [1:0]                  unit_eop,
  output logic [1:0]                  unit_err,
  output logic [1:0]                  unit_abort,
  output logic [1:0][3:0]             unit_bytes,
  output logic [1:0][2:0]             unit_rot,
  output logic [1:0][7:0][15:0]       unit_lanes,
  input  logic [1:0]                  take
);

  localparam int HALF = SLOTS / 2;
  localparam int HALF_W = $clog2(HALF);

  // ---------------------------------------------------------------
  // storage, one clock gate per slot and lane

  // Even slots form one bank and odd slots the other, so that a slot and
  // the one after it are always read from different banks.
  logic [HALF-1:0][7:0][15:0] even_store;
  logic [HALF-1:0][7:0][15:0] odd_store;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    for (genvar j = 0; j < 8; j++) begin : g_lane
      logic        clk_lane;
      logic [15:0] word;

      brg_clk_gate u_gate (
        .clk       (clk),
        .enable    (slot_write[i][j]),
        .scan_en   (scan_en),
        .clk_gated (clk_lane)
      );

      always_ff @(posedge clk_lane) begin
        word <= slot_word[j];
      end

      if (i % 2 == 0) begin : g_even
        assign even_store[i/2][j] = word;
      end else begin : g_odd
        assign odd_store[i/2][j] = word;
      end
    end
  end

  // ---------------------------------------------------------------
  // head and the slot after it

  // The fields of the head pair are copied into registers, so that the
  // packing decision and the head's advance start from flops and not from
  // the slot multiplexers. The aligner gives the four slots from the head
  // on as they will stand after this cycle's writes, and the pop count
  // picks the two that the advance leaves at the head.
  function automatic logic [SLOT_W-1:0] slot_step(input logic [SLOT_W-1:0] slot, input int step);
    logic [SLOT_W:0] sum;
    sum = {1'b0, slot} + (SLOT_W+1)'(step);
    if (sum >= (SLOT_W+1)'(SLOTS)) begin
      sum = sum - (SLOT_W+1)'(SLOTS);
    end
    return sum[SLOT_W-1:0];
  endfunction

  logic [SLOT_W-1:0]     head;
  logic [SLOT_W-1:0]     head_after;
  logic [SLOT_W-1:0]     head_second;
  logic [SLOT_W-1:0]     head_third;
  logic [SLOT_W-1:0]     head_next;
  slot_meta_t [1:0]      pair;
  slot_meta_t [1:0]      pair_next;
  logic                  first_ready;
  logic                  second_ready;
  logic                  skip;

  assign first_ready = (used != '0) && pair[0].ready;
  assign second_ready = (used > (SLOT_W+1)'(1)) && pair[1].ready;

  // drop dead slots, offer the rest
  assign skip = first_ready && pair[0].dead;
  assign unit_live[0] = first_ready && !pair[0].dead;
  assign unit_live[1] = unit_live[0] && second_ready && !pair[1].dead;

  assign pop = skip ? 2'd1 : take;

  always_comb begin
    head_next = head;
    if (core_rst_seen) begin
      head_next = '0;
    end else if (pop == 2'd2) begin
      head_next = head_second;
    end else if (pop == 2'd1) begin
      head_next = head_after;
    end
  end

  // A core reset seen moves the head to slot 0.
  assign ahead = core_rst_seen ? {SLOT_W'(3), SLOT_W'(2), SLOT_W'(1), SLOT_W'(0)}
                               : {head_third, head_second, head_after, head};

  always_comb begin
    if (core_rst_seen) begin
      pair_next = {ahead_next[1], ahead_next[0]};
    end else if (pop == 2'd2) begin
      pair_next = {ahead_next[3], ahead_next[2]};
    end else if (pop == 2'd1) begin
      pair_next = {ahead_next[2], ahead_next[1]};
    end else begin
      pair_next = {ahead_next[1], ahead_next[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      head_after <= SLOT_W'(1);
      head_second <= SLOT_W'(2);
      head_third <= SLOT_W'(3);
      pair <= '0;
    end else begin
      head <= head_next;
      head_after <= slot_step(head_next, 1);
      head_second <= slot_step(head_next, 2);
      head_third <= slot_step(head_next, 3);
      pair <= pair_next;
    end
  end

  // check the copy against the slots
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (pair[0] === slot_meta[head] && pair[1] === slot_meta[head_after])
        else $error("head pair copy %h %h differs from slots %0d and %0d, which hold %h %h",
                    pair[0], pair[1], head, head_after, slot_meta[head], slot_meta[head_after]);
    end
  end

  // The bank rows of the head pair are registered beside the head, so that
  // the wide read multiplexers take their selects straight from flops and
  // not through the head compares. The odd bank row is the head's row, and
  // the even bank row is the next one when the head is odd.
  logic [HALF_W-1:0] even_row;
  logic [HALF_W-1:0] odd_row;
  logic              odd_head;
  logic [HALF_W-1:0] even_row_next;

  always_comb begin
    even_row_next = head_next[SLOT_W-1:1];
    if (head_next[0]) begin
      even_row_next = (head_next[SLOT_W-1:1] == HALF_W'(HALF - 1)) ? '0 : head_next[SLOT_W-1:1] + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_row <= '0;
      odd_row <= '0;
      odd_head <= 1'b0;
    end else begin
      even_row <= even_row_next;
      odd_row <= head_next[SLOT_W-1:1];
      odd_head <= head_next[0];
    end
  end

  // ---------------------------------------------------------------
  // reads

  logic [7:0][15:0] even_lanes;
  logic [7:0][15:0] odd_lanes;

  assign even_lanes = even_store[even_row];
  assign odd_lanes = odd_store[odd_row];

  assign unit_lanes[0] = odd_head ? odd_lanes : even_lanes;
  assign unit_lanes[1] = odd_head ? even_lanes : odd_lanes;

  for (genvar k = 0; k < 2; k++) begin : g_unit
    assign unit_port[k] = pair[k].port;
    assign unit_sop[k] = pair[k].sop;
    assign unit_eop[k] = pair[k].eop;
    assign unit_err[k] = pair[k].err;
    assign unit_abort[k] = pair[k].abort;
    assign unit_bytes[k] = pair[k].bytes;
    assign unit_rot[k] = pair[k].rot;
  end

endmodule
