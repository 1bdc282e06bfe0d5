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

  // Entries need no reset, since an entry is used only while it holds an end.
  end_t [RING_DEPTH-1:0] entry_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (wr_en && wr_index == RING_W'(i)) begin
        entry_q[i] <= wr_data;
      end
    end
  end

  assign rd_data = entry_q[rd_index];

endmodule
