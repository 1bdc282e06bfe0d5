// Divide-by-two clock

module brg_clk_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div
);

  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Drive the divided clock through a buffer cell, so that the generated
  // clock is defined on a cell output and not on the register itself.
  sky130_fd_sc_hd__clkbuf_2 u_buf (
    .A (phase),
    .X (clk_div)
  );

endmodule
