// Interlaken CRC-24 update

module ilk_crc24 #(
  parameter int DATA_BITS = 64
) (
  input  logic [23:0]          crc_in,
  input  logic [DATA_BITS-1:0] data,
  output logic [23:0]          crc_out
);

  // x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1
  localparam logic [23:0] POLY = 24'h328B63;
  localparam int IN_BITS = 24 + DATA_BITS;

  // Run the register symbolically, most significant data bit first, so that
  // each output bit becomes the parity of a fixed set of inputs. Terms that
  // cancel are gone before synthesis, which would not find them in a long
  // chain of XOR gates.
  function automatic logic [23:0][IN_BITS-1:0] crc_matrix();
    logic [23:0][IN_BITS-1:0] state;
    logic [IN_BITS-1:0]       feedback;
    for (int b = 0; b < 24; b++) begin
      state[b] = '0;
      state[b][DATA_BITS + b] = 1'b1;
    end
    for (int i = DATA_BITS - 1; i >= 0; i--) begin
      feedback = state[23];
      feedback[i] = feedback[i] ^ 1'b1;
      for (int b = 23; b > 0; b--) begin
        state[b] = state[b-1] ^ (POLY[b] ? feedback : '0);
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [23:0][IN_BITS-1:0] MATRIX = crc_matrix();

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      crc_out[b] = ^({crc_in, data} & MATRIX[b]);
    end
  end

endmodule
