// Bridge parameters and types

package brg_pkg;

  // sizing
  localparam int N_CHAN = 24;
  localparam int CH_W = $clog2(N_CHAN);

  // buffer: 1024 words of 128 bits, two banks interleaved on address bit 0
  localparam int WORD_BITS = 128;
  localparam int ADDR_W = 10;
  localparam int BANK_ADDR_W = ADDR_W - 1;

  // packet-end ring: one entry per four buffer words
  localparam int RING_DEPTH = (1 << ADDR_W) / 4;
  localparam int RING_W = $clog2(RING_DEPTH);

  // crossing FIFO entry: one or two 16-byte units of one packet
  typedef struct packed {
    logic [CH_W-1:0] port;
    logic            sop;
    logic            eop;
    logic            err;
    logic            abort;
    logic            two;
    logic [3:0]      last_bytes;
    logic [WORD_BITS-1:0] data0;
    logic [WORD_BITS-1:0] data1;
  } entry_t;

  // sink queue slot: the unit's port and flags, its words stored apart
  typedef struct packed {
    logic [CH_W-1:0] port;
    logic            sop;
    logic [2:0]      rot;
    logic            ready;
    logic            eop;
    logic            err;
    logic [3:0]      bytes;
    logic            dead;
    logic            abort;
  } slot_meta_t;

  // buffer tag, one byte per word
  typedef struct packed {
    logic       sop;
    logic       eop;
    logic       err;
    logic       spare;
    logic [3:0] bytes;
  } tag_t;

  // region pointer: offset within the region and a wrap bit
  typedef struct packed {
    logic              wrap;
    logic [ADDR_W-1:0] offset;
  } ptr_t;

  // end ring pointer: index within the channel's part of the ring and a wrap bit
  typedef struct packed {
    logic              wrap;
    logic [RING_W-1:0] index;
  } end_ptr_t;

  // one scheduled burst, from the pick to the builder
  typedef struct packed {
    logic [CH_W-1:0]   chan;
    ptr_t              start;
    logic [4:0]        words;
    logic              sop;
    logic              eop;
    logic [3:0]        last_bytes;
    end_ptr_t          end_head;
    logic [8:0]        bytes;
    logic              epoch;
  } burst_t;

  // packet-end ring entry: last word of a packet and its byte count
  typedef struct packed {
    ptr_t       pos;
    logic [3:0] last_bytes;
  } end_t;

  // Last ring entry of a region, relative to its first, from size[ADDR_W:1]
  // and base[1]. With base and size even, ((base + size) >> 2) - (base >> 2)
  // reduces to (size / 2 + base[1]) / 2.
  function automatic logic [RING_W-1:0] ring_last(input logic [ADDR_W:1] size_pairs, input logic base_odd);
    logic [ADDR_W:0] twice_count;
    twice_count = {1'b0, size_pairs} + {{ADDR_W{1'b0}}, base_odd};
    return RING_W'((twice_count >> 1) - 1'b1);
  endfunction

  // builder input FIFO depth, counted by the read sequencer's credits
  localparam int RD_FIFO_DEPTH = 8;

  // counter events and crossed counts for the register file
  typedef struct packed {
    logic        pkt_in;
    logic        runt;
    logic        overflow;
    logic        disabled;
    logic        pkt_out;
    logic        cancel;
    logic        tag_err;
    logic [15:0] dip4_err_gray;
    logic [15:0] sync_loss_gray;
    logic [15:0] proto_err_gray;
    logic [15:0] rx_overflow_gray;
    logic [15:0] fc_crc_err_gray;
    logic        rx_in_sync;
  } brg_stats_t;

endpackage
