// Packet-end ring

module brg_end_ring
  import brg_pkg::*;
(
  input  logic              clk,

  input  logic              wr_en,
  input  logic [RING_W-1:0] wr_index,
  input  end_t              wr_data,

  input  logic [RING_W-1:0] rd_index,
  output end_t              rd_data
);

  localparam int LOW_W = 4;
  localparam int N_GROUP = RING_DEPTH >> LOW_W;

  // Entries need no reset, since an entry is used only while it holds an end.
  end_t [RING_DEPTH-1:0] entry_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (wr_en && wr_index == RING_W'(i)) begin
        entry_q[i] <= wr_data;
      end
    end
  end

  // The index is registered and the read takes two more cycles, because
  // the entries are spread over the die. The fanout of the low index bits
  // and the multiplexer of each group of 16 fill the first cycle, and the
  // choice of group the second. rd_data belongs to the index given two
  // cycles earlier and includes every write up to the end of the cycle in
  // which it is taken.
  logic [RING_W-1:0] read_index_q;

  always_ff @(posedge clk) begin
    read_index_q <= rd_index;
  end

  // first stage: one entry of every group of 16
  end_t [N_GROUP-1:0] candidate_q;
  logic [RING_W-1:0]  select_index_q;
  logic               written_q;
  end_t               written_end_q;

  always_ff @(posedge clk) begin
    for (int g = 0; g < N_GROUP; g++) begin
      candidate_q[g] <= entry_q[{(RING_W-LOW_W)'(g), read_index_q[LOW_W-1:0]}];
    end
    select_index_q <= read_index_q;
    written_q <= wr_en && wr_index == read_index_q;
    written_end_q <= wr_data;
  end

  // second stage: one group, or the end written since the first stage
  always_comb begin
    if (wr_en && wr_index == select_index_q) begin
      rd_data = wr_data;
    end else if (written_q) begin
      rd_data = written_end_q;
    end else begin
      rd_data = candidate_q[select_index_q[RING_W-1:LOW_W]];
    end
  end

endmodule
