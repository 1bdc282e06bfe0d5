// SPI-4.2 status calendar monitor

module spi4_status_monitor
  import brg_tb_pkg::*;
(
  input logic       spi_tsclk,
  input logic [1:0] spi_tstat,
  input logic       core_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  // last verified calendar
  logic [1:0] status [NC];
  int         calendars = 0;
  int         dip_errors = 0;
  bit         checking = 1;

  // -1 hunting, 0 framing next, 1..NC port (position - 1) next, NC + 1 DIP-2 next
  int         position = -1;
  bit         locked = 0;
  bit         dip_was_ones = 0;
  logic [1:0] entries [NC];
  logic [1:0] dip;
  logic [1:0] previous = 2'b11;
  int         hunt_samples = 0;
  int         unlocked_failures = 0;

  // tsclk period check
  realtime    last_rise = 0;
  int         rises = 0;

  initial begin
    foreach (status[p]) begin
      status[p] = 2'b11;
    end
  end

  always @(posedge spi_tsclk) begin
    realtime period;
    period = $realtime - last_rise;
    if (rises > 2 && checking && core_rst_n) begin
      if (period < 2.0 * core_period_ns * 0.99 || period > 2.0 * core_period_ns * 1.01) begin
        fail($sformatf("status: spi_tsclk period %0.3f ns, core_clk period %0.3f ns", period, core_period_ns));
      end
    end
    rises = core_rst_n ? rises + 1 : 0;
    last_rise = $realtime;
  end

  // the divider stops during core reset
  always @(negedge core_rst_n) begin
    rises = 0;
  end

  // sample between the changes that follow each rising edge
  always @(negedge spi_tsclk) begin
    if (!core_rst_n) begin
      position = -1;
      locked = 0;
      previous = 2'b11;
    end else begin
      sample(spi_tstat);
      previous = spi_tstat;
    end
  end

  function automatic string entry_text();
    string text;
    text = "";
    foreach (entries[p]) begin
      text = {text, $sformatf("%0d", entries[p])};
    end
    return text;
  endfunction

  task automatic report(string text);

    if (checking) begin
      fail({"status: ", text});
    end
  endtask

  task automatic sample(logic [1:0] value);

    // a DIP-2 read as 11 is accepted only if the status then stays 11
    if (dip_was_ones && position == 1) begin
      dip_was_ones = 0;
      if (value != 2'b11) begin
        dip_errors++;
        report("DIP-2 wrong (read 11)");
      end
    end

    if (position < 0) begin
      // hunt: a port entry after 11 starts a calendar
      if (value != 2'b11) begin
        hunt_samples++;
        if (hunt_samples == 3 * (NC + 2)) begin
          report("no valid calendar found");
        end
        if (previous == 2'b11) begin
          dip = dip2_step(2'b00, value);
          entries[0] = value;
          position = 2;
        end
      end
    end else if (position == 0) begin
      if (value != 2'b11) begin
        if (locked) begin
          report($sformatf("framing entry is %b", value));
        end
        position = -1;
        locked = 0;
      end else begin
        dip = 2'b00;
        position = 1;
      end
    end else if (position <= NC) begin
      if (value == 2'b11) begin
        // out of sync or core reset: all 11 from here
        position = -1;
        dip_was_ones = 0;
      end else begin
        entries[position - 1] = value;
        dip = dip2_step(dip, value);
        position++;
      end
    end else begin
      if (value == ~dip) begin
        foreach (entries[p]) begin
          status[p] = entries[p];
        end
        calendars++;
        locked = 1;
        hunt_samples = 0;
        unlocked_failures = 0;
      end else if (value == 2'b11 && locked) begin
        dip_was_ones = 1;
      end else if (locked) begin
        dip_errors++;
        report($sformatf("DIP-2 wrong: expected %b, got %b after entries %s", ~dip, value, entry_text()));
        locked = 0;
      end else begin
        unlocked_failures++;
        if (unlocked_failures == 3) begin
          dip_errors++;
          report("three calendars in a row with a wrong DIP-2");
        end
      end
      position = 0;
    end
  endtask

endmodule
