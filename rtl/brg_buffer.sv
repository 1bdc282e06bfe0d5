// Packet buffer memories

module brg_buffer
  import brg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [1:0]                  wr_en,
  input  logic [1:0][BANK_ADDR_W-1:0] wr_addr,
  input  logic [1:0][WORD_BITS-1:0]   wr_data,

  input  logic                        tag_wr_en,
  input  logic [ADDR_W-1:0]           tag_wr_addr,
  input  tag_t                        tag_wr_data,

  input  logic                        rd_en,
  input  logic [ADDR_W-1:0]           rd_addr,
  output logic [WORD_BITS-1:0]        rd_data,
  output tag_t                        rd_tag
);

  logic [1:0]             bank_rd_en;
  logic [BANK_ADDR_W-1:0] bank_rd_addr;

  logic [31:0] bank0_slice0;
  logic [31:0] bank0_slice1;
  logic [31:0] bank0_slice2;
  logic [31:0] bank0_slice3;
  logic [31:0] bank1_slice0;
  logic [31:0] bank1_slice1;
  logic [31:0] bank1_slice2;
  logic [31:0] bank1_slice3;
  logic [7:0]  tag_word;

  // split the read address
  assign bank_rd_en[0] = rd_en & ~rd_addr[0];
  assign bank_rd_en[1] = rd_en & rd_addr[0];
  assign bank_rd_addr = rd_addr[ADDR_W-1:1];

  // bank 0
  brg_sram_512x32 u_b0s0 (
    .clk     (clk),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr[0]),
    .wr_data (wr_data[0][31:0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank0_slice0)
  );

  brg_sram_512x32 u_b0s1 (
    .clk     (clk),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr[0]),
    .wr_data (wr_data[0][63:32]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank0_slice1)
  );

  brg_sram_512x32 u_b0s2 (
    .clk     (clk),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr[0]),
    .wr_data (wr_data[0][95:64]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank0_slice2)
  );

  brg_sram_512x32 u_b0s3 (
    .clk     (clk),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr[0]),
    .wr_data (wr_data[0][127:96]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank0_slice3)
  );

  // bank 1
  brg_sram_512x32 u_b1s0 (
    .clk     (clk),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr[1]),
    .wr_data (wr_data[1][31:0]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank1_slice0)
  );

  brg_sram_512x32 u_b1s1 (
    .clk     (clk),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr[1]),
    .wr_data (wr_data[1][63:32]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank1_slice1)
  );

  brg_sram_512x32 u_b1s2 (
    .clk     (clk),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr[1]),
    .wr_data (wr_data[1][95:64]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank1_slice2)
  );

  brg_sram_512x32 u_b1s3 (
    .clk     (clk),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr[1]),
    .wr_data (wr_data[1][127:96]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank1_slice3)
  );

  // tags
  brg_sram_1024x8 u_tag (
    .clk     (clk),
    .wr_en   (tag_wr_en),
    .wr_addr (tag_wr_addr),
    .wr_data (tag_wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (tag_word)
  );

  // remember which bank answers the read
  logic read_pending;
  logic read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_pending <= rd_en;
      read_bank <= rd_addr[0];
    end
  end

  // capture each slice pair beside it
  logic [31:0] capture_slice0;
  logic [31:0] capture_slice1;
  logic [31:0] capture_slice2;
  logic [31:0] capture_slice3;
  logic [7:0]  capture_tag;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture_slice0 <= read_bank ? bank1_slice0 : bank0_slice0;
      capture_slice1 <= read_bank ? bank1_slice1 : bank0_slice1;
      capture_slice2 <= read_bank ? bank1_slice2 : bank0_slice2;
      capture_slice3 <= read_bank ? bank1_slice3 : bank0_slice3;
      capture_tag <= tag_word;
    end
  end

  assign rd_data = {capture_slice3, capture_slice2, capture_slice1, capture_slice0};
  assign rd_tag = tag_t'(capture_tag);

endmodule
