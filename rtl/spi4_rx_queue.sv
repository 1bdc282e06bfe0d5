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

  logic [SLOT_W-1:0]   head;
  logic [SLOT_W-1:0]   head_next;
  logic [SLOT_W-1:0]   head_after;
  logic [SLOT_W-1:0]   head_after_next;
  logic [SLOT_W-1:0]   first_slot;
  logic [SLOT_W-1:0]   second_slot;
  logic                first_ready;
  logic                second_ready;
  logic                pair;
  logic                skip;
  logic                take;
  logic                stage_free;

  assign first_slot = head;
  assign second_slot = head_after;
  assign first_ready = (used != '0) && slot_ready[first_slot];
  assign second_ready = (used > (SLOT_W+1)'(1)) && slot_ready[second_slot];
  assign pair = slot_pair[first_slot];

  // drop dead slots, send the rest
  assign skip = first_ready && slot_dead[first_slot];
  assign take = first_ready && !slot_dead[first_slot] && (!pair || second_ready) && stage_free;

  assign pop = take ? (pair ? 2'd2 : 2'd1) : (skip ? 2'd1 : 2'd0);

  always_comb begin
    head_next = head;
    if (core_rst_seen) begin
      head_next = '0;
    end else if (take && pair) begin
      head_next = (second_slot == SLOT_W'(SLOTS - 1)) ? '0 : second_slot + 1'b1;
    end else if (take || skip) begin
      head_next = second_slot;
    end
  end

  // The slot after the head is registered beside it, so that the reads of
  // the second slot start from flops.
  assign head_after_next = (head_next == SLOT_W'(SLOTS - 1)) ? '0 : head_next + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      head_after <= SLOT_W'(1);
    end else begin
      head <= head_next;
      head_after <= head_after_next;
    end
  end

  // The bank rows of the head pair are registered beside the head, so that
  // the wide read multiplexers take their selects straight from flops and
  // not through the head compares. The odd bank row is the head's row, and
  // the even bank row is the next one when the head is odd.
  logic [HALF_W-1:0] even_row;
  logic [HALF_W-1:0] odd_row;
  logic              odd_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_row <= '0;
      odd_row <= '0;
      odd_head <= 1'b0;
    end else begin
      even_row <= head_next[SLOT_W-1:1] + HALF_W'(head_next[0]);
      odd_row <= head_next[SLOT_W-1:1];
      odd_head <= head_next[0];
    end
  end

  // ---------------------------------------------------------------
  // output stage

  // The stage holds the two units as stored, in lane order, with their byte
  // counts. The rotation and the masking are done on the way out.
  logic [7:0][15:0] even_lanes;
  logic [7:0][15:0] odd_lanes;
  logic              last_eop;
  logic              last_err;
  logic [3:0]        last_bytes;
  logic [4:0]        valid_bytes;
  logic [4:0]        first_bytes;
  logic [4:0]        second_bytes;

  assign even_lanes = even_store[even_row];
  assign odd_lanes = odd_store[odd_row];

  // Read the flags of both slots and choose the last one at the end, so
  // that the pair bit does not select the slot reads.
  logic       head_eop;
  logic       after_eop;
  logic [3:0] head_bytes;
  logic [3:0] after_bytes;
  logic [4:0] head_valid_bytes;
  logic [4:0] after_valid_bytes;

  assign head_eop = slot_eop[first_slot];
  assign after_eop = slot_eop[second_slot];
  assign head_bytes = head_eop ? slot_bytes[first_slot] : 4'd0;
  assign after_bytes = after_eop ? slot_bytes[second_slot] : 4'd0;
  assign head_valid_bytes = (head_bytes == 4'd0) ? 5'd16 : {1'b0, head_bytes};
  assign after_valid_bytes = (after_bytes == 4'd0) ? 5'd16 : {1'b0, after_bytes};

  assign last_eop = pair ? after_eop : head_eop;
  assign last_err = pair ? slot_err[second_slot] : slot_err[first_slot];
  assign last_bytes = pair ? after_bytes : head_bytes;
  assign valid_bytes = pair ? after_valid_bytes : head_valid_bytes;

  // an abort carries no data, and a single unit leaves the second empty
  always_comb begin
    if (slot_abort[first_slot]) begin
      first_bytes = 5'd0;
      second_bytes = 5'd0;
    end else if (pair) begin
      first_bytes = 5'd16;
      second_bytes = valid_bytes;
    end else begin
      first_bytes = valid_bytes;
      second_bytes = 5'd0;
    end
  end

  logic              stage_valid;
  logic [CH_W-1:0]   stage_port;
  logic              stage_sop;
  logic              stage_eop;
  logic              stage_err;
  logic              stage_abort;
  logic              stage_two;
  logic [3:0]        stage_last_bytes;
  logic [7:0][15:0]  stage_first;
  logic [7:0][15:0]  stage_second;
  logic [2:0]        stage_rot;
  logic [4:0]        stage_first_bytes;
  logic [4:0]        stage_second_bytes;

  assign stage_free = !stage_valid || entry_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (core_rst_seen) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= take;
    end
  end

  // The fields are loaded whenever the stage is free, since they are read
  // only while it is valid. This keeps the take decision off their enables.
  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage_port <= slot_port[first_slot];
      stage_sop <= slot_sop[first_slot];
      stage_eop <= last_eop;
      stage_err <= last_err;
      stage_abort <= slot_abort[first_slot];
      stage_two <= pair;
      stage_last_bytes <= last_bytes;
      stage_first <= odd_head ? odd_lanes : even_lanes;
      stage_second <= odd_head ? even_lanes : odd_lanes;
      stage_rot <= slot_rot[first_slot];
      stage_first_bytes <= first_bytes;
      stage_second_bytes <= second_bytes;
    end
  end

  // rotate into byte order and clear the bytes past the end
  assign entry_valid = stage_valid;

  always_comb begin
    entry.port = stage_port;
    entry.sop = stage_sop;
    entry.eop = stage_eop;
    entry.err = stage_err;
    entry.abort = stage_abort;
    entry.two = stage_two;
    entry.last_bytes = stage_last_bytes;
    entry.data0 = rotate_unit(stage_first, stage_rot) & byte_mask(stage_first_bytes);
    entry.data1 = rotate_unit(stage_second, stage_rot) & byte_mask(stage_second_bytes);
  end

endmodule
