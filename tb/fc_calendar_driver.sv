// Out-of-band flow-control calendar driver

module fc_calendar_driver
  import brg_tb_pkg::*;
(
  input  logic fc_clk,
  input  logic fc_rst_n,
  output logic fc_data,
  output logic fc_sync
);

  timeunit 1ns;
  timeprecision 1ps;

  // requested status per Interlaken channel, 1 for XON
  bit xon_request[256];
  int blocks = 1;

  // fault requests; from freeze_after good blocks on, every block carries
  // a bad CRC-4 (-1 for never)
  int corrupt_blocks = 0;
  int slip_request = 0;
  int freeze_after = -1;

  // record of what was sent
  int good_blocks = 0;
  int bad_blocks = 0;
  int calendars = 0;
  int xoff_events = 0;

  bit reset_seen = 0;
  int slips = 0;

  initial begin
    for (int k = 0; k < 256; k++) begin
      xon_request[k] = 0;
      fc_xon[k] = 0;
      fc_off_time[k] = 0;
      fc_on_time[k] = 0;
      fc_off_edges[k] = 0;
    end
  end

  // the design clears every XON while its reset is low
  always @(negedge fc_rst_n) begin
    fc_in_reset = 1;
    fc_reset_time = $realtime;
    reset_seen = 1;
    for (int k = 0; k < 256; k++) begin
      fc_xon[k] = 0;
    end
  end

  always @(posedge fc_rst_n) begin
    fc_in_reset = 0;
    fc_reset_time = $realtime;
  end

  // drive one bit half a phase ahead of the edge that captures it
  task automatic send_bit(logic value, logic sync);
    #5.0;
    fc_data = value;
    fc_sync = sync;
    @(posedge fc_clk or negedge fc_clk);
  endtask

  // apply a good block as the design sees it
  task automatic block_captured(int block, logic [63:0] status);
    int chan;
    for (int k = 0; k < 64; k++) begin
      chan = 64 * block + k;
      if (fc_xon[chan] && !status[63 - k]) begin
        fc_off_time[chan] = $realtime;
        fc_off_edges[chan] = core_edges;
        xoff_events++;
      end
      if (!fc_xon[chan] && status[63 - k]) begin
        fc_on_time[chan] = $realtime;
      end
      fc_xon[chan] = status[63 - k];
    end
  endtask

  initial begin
    fc_data = 0;
    fc_sync = 0;
    forever begin
      // wait out the reset and three more cycles
      while (!fc_rst_n) begin
        @(posedge fc_clk);
      end
      reset_seen = 0;
      repeat (3) @(posedge fc_clk);
      @(negedge fc_clk);
      while (!reset_seen) begin
        send_calendar();
      end
    end
  end

  // send one calendar; a slip starts the next one early, on either edge
  task automatic send_calendar();
    logic [63:0] status;
    logic [3:0] crc;
    int slip_at;
    bit corrupt;
    for (int block = 0; block < blocks; block++) begin
      for (int k = 0; k < 64; k++) begin
        status[63 - k] = xon_request[64 * block + k];
      end
      crc = crc4_block(status);
      corrupt = 0;
      if (corrupt_blocks > 0) begin
        corrupt_blocks--;
        corrupt = 1;
        crc = crc ^ 4'(1 << rnd_range(0, 3));
      end else if (freeze_after >= 0 && good_blocks >= freeze_after) begin
        corrupt = 1;
        crc = crc ^ 4'(1 << rnd_range(0, 3));
      end
      slip_at = 68;
      if (slip_request > 0) begin
        slip_request--;
        // alternate odd and even bits, so calendars start on both edges
        slip_at = 2 * rnd_range(1, 32) - ((slips % 2 == 0) ? 1 : 0);
      end
      for (int k = 0; k < slip_at; k++) begin
        send_bit(k < 64 ? status[63 - k] : crc[3 - (k - 64)], block == 0 && k == 0);
        if (reset_seen) begin
          return;
        end
      end
      if (slip_at < 68) begin
        slips++;
        return;
      end
      if (corrupt) begin
        bad_blocks++;
      end else begin
        good_blocks++;
        block_captured(block, status);
      end
    end
    calendars++;
  endtask

endmodule
