// APB master

module apb_master
  import brg_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  int accesses = 0;
  int errors_seen = 0;
  int longest = 0;

  initial begin
    paddr = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = '0;
  end

  // request from the testbench, carried out by the bus process
  bit          request = 0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  bit          request_now;
  logic [31:0] response_rdata;
  bit          response_error;
  bit          response_abandoned;

  // Drive the pins from this module's own process. Verilator does not
  // re-evaluate combinational logic after a write made from class code,
  // which is where access is called, so a netlist would see the bus one
  // pclk edge late.
  initial begin
    forever begin
      wait (request);
      bus_access(request_write, request_address, request_wdata,
                 response_rdata, response_error, response_abandoned, request_now);
      request = 0;
    end
  end

  // one access; with now set, the setup phase starts at the next edge
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit abandoned,
                            input bit now);
    int cycles;
    logic ready_seen;
    logic error_seen;
    logic [31:0] rdata_seen;
    rdata = '0;
    error = 0;
    abandoned = 0;
    if (!now) begin
      @(posedge pclk);
      #2.0;
    end
    paddr = address;
    pwrite = write;
    pwdata = wdata;
    psel = 1;
    penable = 0;
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1;
    end
    #2.0;
    penable = 1;
    cycles = 1;
    while (!abandoned) begin
      // Sample the response at the falling edge, where it is stable, so
      // that no rising edge races the bench against the design's flops.
      @(negedge pclk);
      ready_seen = pready;
      error_seen = pslverr;
      rdata_seen = prdata;
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        abandoned = 1;
      end else if (ready_seen === 1'b1) begin
        rdata = rdata_seen;
        error = error_seen;
        if (error_seen === 1'bx || ^rdata_seen === 1'bx) begin
          fail($sformatf("apb: unknown response at %03h", address));
        end
      end else if (ready_seen !== 1'b0) begin
        fail($sformatf("apb: pready unknown at %03h", address));
      end
      if (ready_seen === 1'b1 || abandoned) begin
        break;
      end
      if (cycles > 200) begin
        fail($sformatf("apb: no pready after 200 cycles at %03h", address));
        abandoned = 1;
      end
    end
    #2.0;
    psel = 0;
    penable = 0;
    accesses++;
    if (error) begin
      errors_seen++;
    end
    if (cycles > longest && !abandoned) begin
      longest = cycles;
    end
  endtask

  // one access on behalf of the testbench
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit abandoned,
                        input bit now = 0);
    request_write = write;
    request_address = address;
    request_wdata = write ? wdata : $urandom;
    request_now = now;
    request = 1;
    wait (!request);
    rdata = response_rdata;
    error = response_error;
    abandoned = response_abandoned;
  endtask

endmodule
