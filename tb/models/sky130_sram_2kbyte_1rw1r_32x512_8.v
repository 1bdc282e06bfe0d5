// Behavioural model of sky130_sram_2kbyte_1rw1r_32x512_8

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire          clk0,
  input  wire          csb0,
  input  wire          web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire          clk1,
  input  wire          csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg          csb0_reg;
  reg          web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg          csb1_reg;
  reg [8:0]  addr1_reg;
  integer      lane;

  // sample every input on the rising edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // write on the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_reg[lane]) begin
          mem[addr0_reg][lane*8 +: 8] <= din0_reg[lane*8 +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end
  end

  // Read on the falling edge. A read of the word being written in the same
  // cycle is undefined in the macro, so it returns the inverted old word here.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && (addr0_reg == addr1_reg)) begin
        dout1 <= ~mem[addr1_reg];
      end else begin
        dout1 <= mem[addr1_reg];
      end
    end
  end

endmodule
