// SPI-4.2 word source

module spi4_source
  import brg_tb_pkg::*;
(
  input  logic         spi_rclk,
  output logic [127:0] spi_rdat,
  output logic [7:0]   spi_rctl
);

  timeunit 1ns;
  timeprecision 1ps;

  // one stream word and what it carries
  typedef struct packed {
    logic        ctl;
    logic        training;
    logic        bad_dip;
    logic        fix_dip;
    logic [1:0]  payload;
    logic [15:0] word;
    logic [31:0] id;
  } item_t;

  item_t stream[$];

  // free byte in the last word of an odd burst
  localparam logic [7:0] FILL_BYTE = 8'hA5;

  // end of the burst that the next control word closes
  logic [1:0] pending_eops = 2'b00;
  logic [31:0] pending_id = 32'h0;

  // fill with training instead of idles, keeping the sink out of sync
  bit train_fill = 0;
  int train_position = 0;

  // emission state
  logic [15:0] dip_acc = 16'h0;
  bit          in_training = 0;
  longint      payload_total = 0;
  longint      words_total = 0;
  realtime     last_emit_time = 0;

  // stream building as class methods, so that the simulator compiles them once
  class Stream;

    // push one control word; DIP-4 is filled in when it leaves
    static function automatic void push_control(logic payload_type, logic [1:0] eops, logic sop, logic [7:0] port, bit bad);
      item_t item;
      item = '0;
      item.ctl = 1;
      item.fix_dip = 1;
      item.bad_dip = bad;
      item.word = {payload_type, eops, sop, port, 4'h0};
      item.id = (eops != 2'b00) ? pending_id : 32'h0;
      stream.push_back(item);
    endfunction

    static function automatic void push_data(logic [15:0] word, int payload_bytes, int unsigned id);

      item_t item;
      item = '0;
      item.word = word;
      item.payload = 2'(payload_bytes);
      item.id = id;
      stream.push_back(item);
    endfunction

    static function automatic void push_raw(logic ctl, logic [15:0] word, bit training);

      item_t item;
      item = '0;
      item.ctl = ctl;
      item.word = word;
      item.training = training;
      stream.push_back(item);
    endfunction

    // close the open burst with an idle control word, then idles
    static function automatic void idles(int count, bit bad = 0);
      for (int n = 0; n < count; n++) begin
        push_control(1'b0, pending_eops, 1'b0, 8'h00, bad && n == 0);
        pending_eops = 2'b00;
      end
    endfunction

    // send the training pattern, after an idle word if a burst is open
    static function automatic void training(int repeats);
      if (pending_eops != 2'b00) begin
        idles(1);
      end
      for (int r = 0; r < repeats; r++) begin
        for (int n = 0; n < 10; n++) begin
          push_raw(1'b1, 16'h0FFF, 1);
        end
        for (int n = 0; n < 10; n++) begin
          push_raw(1'b0, 16'hF000, 1);
        end
      end
    endfunction

    // send one burst of a packet: bytes [start, start + count) of packet id
    static function automatic void burst(int port, int unsigned id, int len, int start, int count,
                                  bit sop, bit eop, bit abort_end, bit bad_dip);
      int words;
      int index;
      logic [15:0] word;
      push_control(1'b1, pending_eops, sop, 8'(port), bad_dip);
      pending_id = id;
      words = (count + 1) / 2;
      for (int w = 0; w < words; w++) begin
        index = start + 2 * w;
        word[15:8] = index < len ? pkt_byte(id, index) : 8'h00;
        word[7:0] = index + 1 < len ? pkt_byte(id, index + 1) : 8'h00;

        // fill the free byte of an odd count, so that a lost mask shows
        if (index + 1 >= start + count) begin
          word[7:0] = FILL_BYTE;
        end
        push_data(word, (index + 1 < start + count) ? 2 : 1, id);
      end
      if (abort_end) begin
        pending_eops = 2'b01;
      end else if (eop) begin
        pending_eops = (count % 2 == 1) ? 2'b11 : 2'b10;
      end else begin
        pending_eops = 2'b00;
      end
    endfunction

  endclass

  // entry points for the testbench
  function automatic void push_control(logic payload_type, logic [1:0] eops, logic sop, logic [7:0] port, bit bad);
    Stream::push_control(payload_type, eops, sop, port, bad);
  endfunction

  function automatic void push_data(logic [15:0] word, int payload_bytes, int unsigned id);
    Stream::push_data(word, payload_bytes, id);
  endfunction

  function automatic void idles(int count, bit bad = 0);
    Stream::idles(count, bad);
  endfunction

  function automatic void training(int repeats);
    Stream::training(repeats);
  endfunction

  function automatic void burst(int port, int unsigned id, int len, int start, int count,
                                bit sop, bit eop, bit abort_end, bit bad_dip);
    Stream::burst(port, id, len, start, count, sop, eop, abort_end, bad_dip);
  endfunction

  function automatic int level();

    return stream.size();
  endfunction

  // emit eight words a cycle, idles when the stream is empty
  initial begin
    spi_rdat = '0;
    spi_rctl = 8'hFF;
    forever begin
      @(posedge spi_rclk);
      #2.0;
      for (int lane = 0; lane < 8; lane++) begin
        item_t item;
        logic [15:0] word;
        if (stream.size() == 0 && train_fill && pending_eops == 2'b00) begin
          // training words straight from a counter, so the stream reads empty
          item = '0;
          item.training = 1;
          item.ctl = (train_position < 10);
          item.word = item.ctl ? 16'h0FFF : 16'hF000;
          train_position = (train_position + 1) % 20;
        end else begin
          if (stream.size() == 0) begin
            Stream::idles(1);
          end
          item = stream.pop_front();
          train_position = 0;
        end
        word = item.word;
        if (item.ctl && item.training) begin
          in_training = 1;
          dip_acc = 16'h0;
        end else if (item.ctl) begin
          in_training = 0;
          dip_acc = dip4_step(dip_acc, {word[15:4], 4'hF});
          word[3:0] = dip4_fold(dip_acc) ^ (item.bad_dip ? 4'h5 : 4'h0);
          dip_acc = 16'h0;
          if (word[14:13] != 2'b00 && item.id != 0) begin
            emit_end_time[item.id] = $realtime;
          end
        end else if (!in_training) begin
          dip_acc = dip4_step(dip_acc, word);
        end
        if (!item.ctl && !in_training && item.payload != 0) begin
          payload_total += longint'(item.payload);
          if (emitted_bytes.exists(item.id)) begin
            emitted_bytes[item.id] += int'(item.payload);
          end
        end
        words_total++;
        spi_rdat[127 - 16 * lane -: 16] = word;
        spi_rctl[7 - lane] = item.ctl;
      end
      last_emit_time = $realtime;
    end
  end

endmodule
