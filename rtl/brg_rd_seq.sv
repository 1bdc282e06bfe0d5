// Buffer read sequencer

module brg_rd_seq
  import brg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [N_CHAN-1:0][ADDR_W-1:0] cfg_base,
  input  logic [N_CHAN-1:0][ADDR_W:0]   cfg_size,

  input  logic                          pick_valid,
  input  burst_t                        pick,
  output logic                          seq_ready,

  output logic                          buf_rd_en,
  output logic [ADDR_W-1:0]             buf_rd_addr,

  output logic                          word_valid,
  output logic                          word_first,
  output logic                          word_last,
  output burst_t                        word_burst,
  input  logic                          word_credit
);

  localparam int CREDIT_W = $clog2(RD_FIFO_DEPTH + 1);

  // ---------------------------------------------------------------
  // next burst, held until the current one is read

  logic   next_valid;
  burst_t next_burst;

  logic              read_active;
  logic [4:0]        read_left;
  logic [ADDR_W-1:0] read_base;
  logic [ADDR_W:0]   read_size;
  logic [ADDR_W-1:0] read_last;
  logic              read_first;
  burst_t            read_burst;
  logic [CREDIT_W-1:0] credits;
  logic              credit_return;

  logic read_done;
  logic read_load;

  assign read_done = ~read_active | (buf_rd_en & (read_left == 5'd1));
  assign read_load = read_done & next_valid;

  // Ask for the next burst with the second-to-last read, so that its
  // region lookup is done by the time the last read is issued.
  assign seq_ready = ~next_valid & (~read_active | (buf_rd_en & (read_left <= 5'd2)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (pick_valid) begin
      next_valid <= 1'b1;
    end else if (read_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      next_burst <= pick;
    end
  end

  // region of the next burst
  logic [ADDR_W-1:0] next_base;
  logic [ADDR_W:0]   next_size;
  logic [ADDR_W-1:0] next_first_addr;

  assign next_base = cfg_base[next_burst.chan];
  assign next_size = cfg_size[next_burst.chan];
  assign next_first_addr = next_base + next_burst.start.offset;

  // last word of the region being read, kept off the lookup path
  assign read_last = ADDR_W'(read_base + read_size - 1'b1);

  // ---------------------------------------------------------------
  // one read per cycle while a credit is held

  logic                active_new;
  logic [CREDIT_W-1:0] credits_new;

  assign active_new = read_load | (read_active & ~read_done);
  assign credits_new = credits - {{(CREDIT_W-1){1'b0}}, buf_rd_en} + {{(CREDIT_W-1){1'b0}}, credit_return};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_W'(RD_FIFO_DEPTH);
      read_active <= 1'b0;
      read_left <= '0;
      read_first <= 1'b0;
      buf_rd_en <= 1'b0;
      buf_rd_addr <= '0;
    end else begin
      credit_return <= word_credit;
      credits <= credits_new;
      read_active <= active_new;
      buf_rd_en <= active_new & (credits_new != '0);
      if (read_load) begin
        read_left <= next_burst.words;
        read_first <= 1'b1;
        buf_rd_addr <= next_first_addr;
      end else if (buf_rd_en) begin
        read_left <= read_left - 1'b1;
        read_first <= 1'b0;
        buf_rd_addr <= (buf_rd_addr == read_last) ? read_base : buf_rd_addr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_base <= next_base;
      read_size <= next_size;
      read_burst <= next_burst;
    end
  end

  // ---------------------------------------------------------------
  // word flags, in step with the buffer's read data

  logic   stage_valid;
  logic   stage_first;
  logic   stage_last;
  burst_t stage_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      stage_valid <= buf_rd_en;
      stage_first <= buf_rd_en & read_first;
      stage_last <= buf_rd_en & (read_left == 5'd1);
      word_valid <= stage_valid;
      word_first <= stage_first;
      word_last <= stage_last;
    end
  end

  // descriptors travel without reset, qualified by the valid flags
  always_ff @(posedge clk) begin
    if (buf_rd_en) begin
      stage_burst <= read_burst;
    end
    if (stage_valid) begin
      word_burst <= stage_burst;
    end
  end

endmodule
