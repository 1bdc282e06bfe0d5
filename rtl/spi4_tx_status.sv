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

  logic [SLOT_W-1:0]  slot;
  logic [LAST_SLOT:0] after;
  logic [N_CHAN-1:0]  fetch;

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

  // A one-hot copy of the slot after this one is kept beside the slot, so
  // that it selects the fetched port without a decoder behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after <= (LAST_SLOT+1)'(1);
    end else if (!in_sync || slot == SLOT_W'(LAST_SLOT)) begin
      after <= (LAST_SLOT+1)'(2);
    end else begin
      after <= {after[LAST_SLOT-1:0], after[LAST_SLOT]};
    end
  end

  // The port whose settings are fetched leads the output by two slots.
  // Out of sync, port 0 is fetched.
  always_comb begin
    fetch = after[N_CHAN-1:0];
    if (!in_sync) begin
      fetch = N_CHAN'(1);
    end
  end

  // fetch one port's occupancy and thresholds
  logic              fetch_enable;
  logic [ADDR_W:0]   fetch_occupancy;
  logic [ADDR_W:0]   fetch_low;
  logic [ADDR_W:0]   fetch_high;

  // The settings come from core_clk registers across the die. They are
  // gathered in groups of four ports whose results are kept, so that
  // synthesis builds a shallow tree and not one long chain of gates.
  localparam int GROUP = 4;
  localparam int N_GROUP = (N_CHAN + GROUP - 1) / GROUP;
  localparam int SET_W = 3 * (ADDR_W + 1) + 1;

  logic [N_CHAN-1:0][SET_W-1:0] port_set;
  (* keep *) logic [N_GROUP-1:0][SET_W-1:0] group_set;
  logic [SET_W-1:0] fetch_set;

  always_comb begin
    for (int p = 0; p < N_CHAN; p++) begin
      port_set[p] = {SET_W{fetch[p]}} & {cfg_enable[p], occupancy[p], cfg_thr_low[p], cfg_thr_high[p]};
    end
  end

  always_comb begin
    group_set = '0;
    for (int p = 0; p < N_CHAN; p++) begin
      group_set[p/GROUP] = group_set[p/GROUP] | port_set[p];
    end
  end

  always_comb begin
    fetch_set = '0;
    for (int g = 0; g < N_GROUP; g++) begin
      fetch_set = fetch_set | group_set[g];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_enable <= 1'b0;
      fetch_occupancy <= '0;
      fetch_low <= '0;
      fetch_high <= '0;
    end else begin
      {fetch_enable, fetch_occupancy, fetch_low, fetch_high} <= fetch_set;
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
