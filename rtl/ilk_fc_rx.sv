// Out-of-band flow-control receiver

module ilk_fc_rx
  import brg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_seen,
  input  logic                   fc_data,
  input  logic                   fc_sync,
  input  logic [N_CHAN-1:0][7:0] cfg_map,
  input  logic [1:0]             cfg_blocks,
  input  logic [N_CHAN-1:0]      map_toggle,
  output logic [N_CHAN-1:0]      map_seen,
  output logic [N_CHAN-1:0]      xon,
  output logic [15:0]            crc_err_gray
);

  // ---------------------------------------------------------------
  // capture both edges

  // These two are the only falling-edge flops. Their outputs go straight
  // into rising-edge flops, so the half-cycle paths hold no logic.
  logic fall_data;
  logic fall_sync;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_data <= 1'b0;
      fall_sync <= 1'b0;
    end else begin
      fall_data <= fc_data;
      fall_sync <= fc_sync;
    end
  end

  logic rise_data;
  logic rise_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_data <= 1'b0;
      rise_sync <= 1'b0;
    end else begin
      rise_data <= fc_data;
      rise_sync <= fc_sync;
    end
  end

  // A pair is the bit of a rising edge and the bit of the falling edge
  // after it. Bit 1 of a pair holds the earlier bit.
  logic [1:0] pair_data;
  logic [1:0] pair_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_data <= 2'b00;
      pair_sync <= 2'b00;
    end else begin
      pair_data <= {rise_data, fall_data};
      pair_sync <= {rise_sync, fall_sync};
    end
  end

  // ---------------------------------------------------------------
  // align pairs to the calendar

  // When a calendar starts on a falling-edge bit, every block does too,
  // because a block holds an even number of bits. The falling-edge bit is
  // then held back and paired with the next rising-edge bit, so that the
  // block logic always sees status bits 2j and 2j+1 together.
  logic       odd_start;
  logic       held_data;
  logic       held_sync;
  logic       step_valid;
  logic [1:0] step_data;
  logic       step_sync;

  always_comb begin
    step_valid = 1'b1;
    step_data = pair_data;
    step_sync = pair_sync[1];
    if (odd_start) begin
      step_data = {held_data, pair_data[1]};
      step_sync = held_sync;
    end
    if (pair_sync[0]) begin
      // a new calendar from the falling-edge bit
      step_valid = odd_start;
    end else if (pair_sync[1]) begin
      // a new calendar from the rising-edge bit
      step_data = pair_data;
      step_sync = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_start <= 1'b0;
      held_data <= 1'b0;
      held_sync <= 1'b0;
    end else begin
      if (pair_sync[0]) begin
        odd_start <= 1'b1;
      end else if (pair_sync[1]) begin
        odd_start <= 1'b0;
      end
      held_data <= pair_data[0];
      held_sync <= pair_sync[0];
    end
  end

  // ---------------------------------------------------------------
  // check blocks

  // 32 status pairs, then two pairs of CRC-4, most significant bit first
  localparam int LAST_PAIR = 33;

  logic       locked;
  logic [5:0] pair_count;
  logic [1:0] block;
  logic [3:0] crc;
  logic       crc_high_ok;
  logic       active;
  logic [5:0] pair_index;
  logic [1:0] block_index;
  logic [3:0] crc_start;
  logic [3:0] crc_one;
  logic [3:0] crc_two;
  logic       block_end;
  logic       block_good;

  function automatic logic [3:0] crc4_step(input logic [3:0] state, input logic bit_in);
    logic feedback;
    feedback = state[3] ^ bit_in;
    return {state[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
  endfunction

  assign active = step_valid & (locked | step_sync);
  assign pair_index = step_sync ? 6'd0 : pair_count;
  assign block_index = step_sync ? 2'd0 : block;
  assign crc_start = (pair_index == 6'd0) ? 4'b1111 : crc;
  assign crc_one = crc4_step(crc_start, step_data[1]);
  assign crc_two = crc4_step(crc_one, step_data[0]);
  assign block_end = active & (pair_index == 6'(LAST_PAIR));
  // The bits sent are the complement of the register.
  assign block_good = crc_high_ok & (step_data[1] == ~crc[1]) & (step_data[0] == ~crc[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      pair_count <= 6'd0;
      block <= 2'd0;
      crc <= 4'b1111;
      crc_high_ok <= 1'b0;
    end else if (active) begin
      locked <= 1'b1;
      if (pair_index < 6'd32) begin
        crc <= crc_two;
      end
      if (pair_index == 6'd32) begin
        crc_high_ok <= (step_data[1] == ~crc[3]) & (step_data[0] == ~crc[2]);
      end
      if (block_end) begin
        pair_count <= 6'd0;
        block <= (block_index == cfg_blocks) ? 2'd0 : block_index + 2'd1;
      end else begin
        pair_count <= pair_index + 6'd1;
        block <= block_index;
      end
    end
  end

  // ---------------------------------------------------------------
  // map changes

  // A port whose map has changed is XOFF until a block that starts after
  // the change is seen ends with a good CRC-4. A block already under way
  // may hold a bit decoded with the old map, so the port is stale until
  // the next block starts. The seen copy goes back to the core, which
  // masks the port's XON until it arrives.
  logic [N_CHAN-1:0] map_sync;
  logic [N_CHAN-1:0] map_changed;
  logic [N_CHAN-1:0] stale;
  logic              block_start;

  // The toggle synchronizer and the copy ignore rst_n, so that a change
  // made while the receiver is held in reset is still seen and answered.
  // Only the core reset clears the copy, and it clears the toggles too.
  brg_sync2 #(.WIDTH(N_CHAN)) u_map_sync (.clk(clk), .rst_n(1'b1), .d(map_toggle), .q(map_sync));

  assign map_changed = map_sync ^ map_seen;
  assign block_start = active & (pair_index == 6'd0);

  always_ff @(posedge clk) begin
    if (core_rst_seen) begin
      map_seen <= '0;
    end else begin
      map_seen <= map_sync;
    end
  end

  // A change seen in reset does not mark the port stale. The reset has
  // cleared XON and every bit taken, and every block after the release
  // starts with the new map, which is written ahead of its toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      for (int p = 0; p < N_CHAN; p++) begin
        if (map_changed[p]) begin
          stale[p] <= 1'b1;
        end else if (block_start) begin
          stale[p] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // update the status per port

  // Each port keeps the status bit of its channel until the block's CRC-4
  // is known.
  logic [N_CHAN-1:0] pending;
  logic [N_CHAN-1:0] in_block;
  logic [N_CHAN-1:0] bit_here;
  logic [N_CHAN-1:0] beyond;

  always_comb begin
    for (int p = 0; p < N_CHAN; p++) begin
      in_block[p] = (cfg_map[p][7:6] == block_index);
      bit_here[p] = in_block[p] & (pair_index[5] == 1'b0) & (cfg_map[p][5:1] == pair_index[4:0]);
      beyond[p] = (cfg_map[p][7:6] > cfg_blocks);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      xon <= '0;
    end else begin
      for (int p = 0; p < N_CHAN; p++) begin
        if (active && bit_here[p]) begin
          pending[p] <= cfg_map[p][0] ? step_data[0] : step_data[1];
        end
        if (beyond[p] || map_changed[p]) begin
          xon[p] <= 1'b0;
        end else if (block_end && block_good && in_block[p] && !stale[p]) begin
          xon[p] <= pending[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // count CRC-4 errors

  // The count is cleared only while core_clk is in reset, never by rst_n,
  // so that its Gray value steps one bit at a time into core_clk. A bad
  // block is counted one cycle late, through a flop without reset, because
  // rst_n can clear block_end between two clock edges.
  logic [15:0] error_count;
  logic [15:0] error_next;
  logic        bad_block;

  assign error_next = error_count + 16'd1;

  always_ff @(posedge clk) begin
    bad_block <= block_end && !block_good;
  end

  always_ff @(posedge clk) begin
    if (core_rst_seen) begin
      error_count <= 16'd0;
      crc_err_gray <= 16'd0;
    end else if (bad_block) begin
      error_count <= error_next;
      crc_err_gray <= error_next ^ (error_next >> 1);
    end
  end

endmodule
