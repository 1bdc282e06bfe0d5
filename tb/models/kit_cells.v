// Functional models of the kit cells in the RTL

module sky130_fd_sc_hd__clkbuf_2 (
  input  wire A,
  output wire X
);
  assign X = A;
endmodule

module sky130_fd_sc_hd__mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

// clock gate: enable latched while CLK is low
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
