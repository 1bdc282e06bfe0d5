// SPI-4.2 status calendar

module spi4_tx_status
  import brg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_sync,
  input  logic [N_CHAN-1:0]           cfg_enable,
  input  logic [N_CHAN-1:0][ADDR_W:0] cfg_thr_low,
  input  logic [N_CHAN-1:0][ADDR_W:0] cfg_thr_high,
  input  logic [N_CHAN-1:0][ADDR_W:0] occupancy,
  output logic [1:0]                  spi_tstat
);

  // slot 0 framing, slots 1 to N_CHAN the ports, slot N_CHAN + 1 DIP-2
  localparam int LAST_SLOT = N_CHAN + 1;
  localparam int SLOT_W = $clog2(LAST_SLOT + 1);

  logic [SLOT_W-1:0] slot;
  logic [SLOT_W-1:0] fetch;

  // The port whose settings are fetched leads the output by two slots.
  always_comb begin
    if (!in_sync || slot == SLOT_W'(LAST_SLOT)) begin
      fetch = '0;
    end else begin
      fetch = slot + 1'b1;
    end
  end

  // Start from the DIP-2 slot, which sends 11 after reset, so that port 0
  // is fetched before the first framing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= SLOT_W'(LAST_SLOT);
    end else if (!in_sync || slot == SLOT_W'(LAST_SLOT)) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // fetch one port's occupancy and thresholds
  logic              fetch_enable;
  logic [ADDR_W:0]   fetch_occupancy;
  logic [ADDR_W:0]   fetch_low;
  logic [ADDR_W:0]   fetch_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_enable <= 1'b0;
      fetch_occupancy <= '0;
      fetch_low <= '0;
      fetch_high <= '0;
    end else begin
      fetch_enable <= 1'b0;
      fetch_occupancy <= '0;
      fetch_low <= '0;
      fetch_high <= '0;
      for (int p = 0; p < N_CHAN; p++) begin
        if (fetch == SLOT_W'(p)) begin
          fetch_enable <= cfg_enable[p];
          fetch_occupancy <= occupancy[p];
          fetch_low <= cfg_thr_low[p];
          fetch_high <= cfg_thr_high[p];
        end
      end
    end
  end

  // starving 00, hungry 01, satisfied 10
  logic [1:0] status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 2'b10;
    end else if (!fetch_enable) begin
      status <= 2'b10;
    end else if (fetch_occupancy < fetch_low) begin
      status <= 2'b00;
    end else if (fetch_occupancy < fetch_high) begin
      status <= 2'b01;
    end else begin
      status <= 2'b10;
    end
  end

  // send the calendar and DIP-2
  logic [1:0] dip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_tstat <= 2'b11;
      dip <= 2'b00;
    end else if (!in_sync || slot == '0) begin
      spi_tstat <= 2'b11;
      dip <= 2'b00;
    end else if (slot == SLOT_W'(LAST_SLOT)) begin
      spi_tstat <= ~dip;
    end else begin
      spi_tstat <= status;
      dip <= {dip[0], dip[1]} ^ status;
    end
  end

endmodule
