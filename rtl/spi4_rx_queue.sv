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
  input  logic [SLOTS-1:0][CH_W-1:0]  slot_port,
  input  logic [SLOTS-1:0]            slot_sop,
  input  logic [SLOTS-1:0][2:0]       slot_rot,
  input  logic [SLOTS-1:0]            slot_ready,
  input  logic [SLOTS-1:0]            slot_pair,
  input  logic [SLOTS-1:0]            slot_eop,
  input  logic [SLOTS-1:0]            slot_err,
  input  logic [SLOTS-1:0][3:0]       slot_bytes,
  input  logic [SLOTS-1:0]            slot_dead,
  input  logic [SLOTS-1:0]            slot_abort,
  input  logic [SLOT_W:0]             used,
  output logic [1:0]                  pop,

  output logic                        entry_valid,
  output entry_t                      entry,
  input  logic                        entry_ready
);

  localparam int HALF = SLOTS / 2;
  localparam int HALF_W = $clog2(HALF);

  // Words stay in the lane where they arrived; the unit is rotated into
  // byte order on the way out, by the lane of its first word.
  function automatic logic [127:0] rotate_unit(input logic [7:0][15:0] lanes, input logic [2:0] first);
    logic [127:0] unit;
    for (int k = 0; k < 8; k++) begin
      unit[127 - 16*k -: 16] = lanes[3'(first + 3'(k))];
    end
    return unit;
  endfunction

  function automatic logic [127:0] byte_mask(input logic [4:0] valid);
    logic [127:0] mask;
    for (int b = 0; b < 16; b++) begin
      mask[127 - 8*b -: 8] = (5'(b) < valid) ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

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

  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] first_slot;
  logic [SLOT_W-1:0] second_slot;
  logic              first_ready;
  logic              second_ready;
  logic              pair;
  logic              skip;
  logic              take;
  logic [SLOT_W-1:0] last_slot;
  logic              last_eop;
  logic [4:0]        valid_bytes;
  logic [127:0]      last_mask;
  logic [7:0][15:0]  even_lanes;
  logic [7:0][15:0]  odd_lanes;
  logic [7:0][15:0]  first_lanes;
  logic [7:0][15:0]  second_lanes;
  logic [127:0]      first_unit;
  logic [127:0]      second_unit;

  assign first_slot = head;
  assign second_slot = (head == SLOT_W'(SLOTS - 1)) ? '0 : head + 1'b1;
  assign first_ready = (used != '0) && slot_ready[first_slot];
  assign second_ready = (used > (SLOT_W+1)'(1)) && slot_ready[second_slot];
  assign pair = slot_pair[first_slot];

  // drop dead slots, send the rest
  assign skip = first_ready && slot_dead[first_slot];
  assign take = first_ready && !slot_dead[first_slot] && (!pair || second_ready) && entry_ready;

  assign pop = take ? (pair ? 2'd2 : 2'd1) : (skip ? 2'd1 : 2'd0);

  // read both banks, then put the head unit first
  assign even_lanes = even_store[HALF_W'(head[0] ? second_slot[SLOT_W-1:1] : first_slot[SLOT_W-1:1])];
  assign odd_lanes = odd_store[HALF_W'(head[0] ? first_slot[SLOT_W-1:1] : second_slot[SLOT_W-1:1])];
  assign first_lanes = head[0] ? odd_lanes : even_lanes;
  assign second_lanes = head[0] ? even_lanes : odd_lanes;
  assign first_unit = rotate_unit(first_lanes, slot_rot[first_slot]);
  assign second_unit = rotate_unit(second_lanes, slot_rot[first_slot]);

  assign last_slot = pair ? second_slot : first_slot;
  assign last_eop = slot_eop[last_slot];
  assign valid_bytes = (!last_eop || (slot_bytes[last_slot] == 4'd0)) ? 5'd16 : {1'b0, slot_bytes[last_slot]};
  assign last_mask = byte_mask(valid_bytes);

  // The entry goes straight to the crossing FIFO, whose storage registers it.
  assign entry_valid = first_ready && !slot_dead[first_slot] && (!pair || second_ready);

  always_comb begin
    entry.port = slot_port[first_slot];
    entry.sop = slot_sop[first_slot];
    entry.eop = last_eop;
    entry.err = slot_err[last_slot];
    entry.abort = slot_abort[first_slot];
    entry.two = pair;
    entry.last_bytes = last_eop ? slot_bytes[last_slot] : 4'd0;
    if (slot_abort[first_slot]) begin
      entry.data0 = '0;
      entry.data1 = '0;
    end else if (pair) begin
      entry.data0 = first_unit;
      entry.data1 = second_unit & last_mask;
    end else begin
      entry.data0 = first_unit & last_mask;
      entry.data1 = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (core_rst_seen) begin
      head <= '0;
    end else if (take && pair) begin
      head <= (second_slot == SLOT_W'(SLOTS - 1)) ? '0 : second_slot + 1'b1;
    end else if (take || skip) begin
      head <= second_slot;
    end
  end

endmodule
