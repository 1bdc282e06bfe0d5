-- Bridge pipeline model

-- One rule is one core_clk cycle. Every register is read at the start of
-- the cycle and written at its end, so the body computes the cycle's
-- events from the old state first and applies them afterwards. The rule
-- parameters are the cycle's inputs: a word reaching the writer's
-- decision, the synchronized XON of channel 0, whether the scheduler sees
-- that XON one cycle late, and ilk_tx_ready.

const
  NCH: 2;             -- channels
  SIZE: 3;            -- region size of channel 0 in words
  BMAX: 2;            -- longest burst in words
  MAXPKT: 3;          -- longest packet of channel 0 in words
  WORDS_PER_END: 1;   -- region words per end-ring entry
  RING: SIZE + 1;     -- end-ring entries
  CREDITS: 1;         -- builder input FIFO depth

type
  chan_t: 0..NCH-1;
  offset_t: 0..SIZE-1;
  ptr_t: 0..2*SIZE-1;          -- offset and wrap bit
  end_ptr_t: 0..2*SIZE-1;      -- index in the channel's part of the ring and wrap bit
  ring_index_t: 0..RING-1;
  words_t: 1..BMAX;
  seq_t: 0..2*SIZE-1;

  word_t: record
    seq: seq_t;
    sop: boolean;
    eop: boolean;
  end;

  slot_t: record
    valid: boolean;
    data: word_t;
  end;

  end_t: record
    pos: ptr_t;
  end;

  -- the writer's write stage, one cycle after the decision
  commit_t: record
    valid: boolean;
    chan: chan_t;
    pos: ptr_t;
    ptr: ptr_t;
    data: word_t;
    end_en: boolean;
    tail: end_ptr_t;
    index: ring_index_t;
  end;

  burst_t: record
    chan: chan_t;
    start: ptr_t;
    words: words_t;
    sop: boolean;
    eop: boolean;
    end_head: end_ptr_t;
    epoch: boolean;
  end;

  -- a word on its way from the read port to the builder
  read_t: record
    valid: boolean;
    ptr: ptr_t;
    first: boolean;
    last: boolean;
    burst: burst_t;
    data: word_t;
  end;

  out_kind_t: enum { IDLE, CONTROL, DATA };
  builder_mode_t: enum { BETWEEN, OFFER, SENDING, DROPPING };

  out_t: record
    kind: out_kind_t;
    burst: burst_t;
    data: word_t;
    last: boolean;
  end;

var
  -- buffer
  mem: array[chan_t] of array[offset_t] of slot_t;

  -- source and writer
  src_open: array[chan_t] of boolean;
  src_len: array[chan_t] of 0..MAXPKT;
  src_seq: array[chan_t] of seq_t;
  wr_ptr: array[chan_t] of ptr_t;
  free_ptr: array[chan_t] of ptr_t;
  end_tail: array[chan_t] of end_ptr_t;
  commit: commit_t;

  -- packet-end ring, and the ends not yet freed for the checks
  ring: array[ring_index_t] of end_t;
  end_free: array[chan_t] of end_ptr_t;
  end_count: array[chan_t] of 0..RING;

  -- scheduler
  sched_ptr: array[chan_t] of ptr_t;
  head: array[chan_t] of end_ptr_t;
  head_end: array[chan_t] of end_t;
  at_sop: array[chan_t] of boolean;
  epoch: array[chan_t] of boolean;
  last_pick: chan_t;
  xon_late: boolean;

  -- read sequencer and read pipeline
  seq_busy: boolean;
  seq_burst: burst_t;
  seq_next: 0..BMAX;
  credits: 0..CREDITS;
  stage1: read_t;
  stage2: read_t;

  -- builder
  fifo: array[0..CREDITS-1] of read_t;
  fifo_count: 0..CREDITS;
  out: out_t;
  mode: builder_mode_t;
  mode_burst: burst_t;
  mode_left: 0..BMAX;
  builder_epoch: array[chan_t] of boolean;

  -- PCS side, for the checks
  rx_open: array[chan_t] of boolean;
  rx_seq: array[chan_t] of seq_t;
  rx_burst: burst_t;
  rx_left: 0..BMAX;

-- Channel 1 is the smallest that can interleave with channel 0: a region
-- of one word and packets of one word.
function SizeOf(c: chan_t): 1..SIZE;
begin
  if c = 0 then
    return SIZE;
  end;
  return 1;
end;

function MaxPacketOf(c: chan_t): 1..MAXPKT;
begin
  if c = 0 then
    return MAXPKT;
  end;
  return 1;
end;

function BaseOf(c: chan_t): 0..SIZE;
begin
  if c = 0 then
    return 0;
  end;
  return SIZE;
end;

-- The design gives the ring an entry for every four words, because its
-- stored packets are four words or longer. The model's packets can be one
-- word long, so it gives an entry for every word, by the same rule.
function RingBase(c: chan_t): ring_index_t;
begin
  return BaseOf(c) / WORDS_PER_END;
end;

function Capacity(c: chan_t): 1..RING;
begin
  return (BaseOf(c) + SizeOf(c)) / WORDS_PER_END - BaseOf(c) / WORDS_PER_END;
end;

function EndIndex(c: chan_t; e: end_ptr_t): ring_index_t;
begin
  return RingBase(c) + e % Capacity(c);
end;

function StepEnd(c: chan_t; e: end_ptr_t): end_ptr_t;
begin
  return (e + 1) % (2 * Capacity(c));
end;

function Distance(c: chan_t; upper: ptr_t; lower: ptr_t): 0..2*SIZE-1;
begin
  return (upper + 2 * SizeOf(c) - lower) % (2 * SizeOf(c));
end;

function Advance(c: chan_t; p: ptr_t; n: 0..SIZE): ptr_t;
begin
  return (p + n) % (2 * SizeOf(c));
end;

-- write pointer as the writer's decision sees it, past a word in the write stage
function WritePointer(c: chan_t): ptr_t;
begin
  if commit.valid & commit.chan = c then
    return commit.ptr;
  end;
  return wr_ptr[c];
end;

function CommitAt(i: ring_index_t): boolean;
begin
  return commit.valid & commit.end_en & commit.index = i;
end;

-- Load the head register of c from the ring at its head. The writer's end
-- is taken instead when it is written to that entry in this cycle, because
-- the ring holds it only from the next cycle.
procedure LoadHead(c: chan_t);
var index: ring_index_t;
begin
  index := EndIndex(c, head[c]);
  if CommitAt(index) then
    head_end[c].pos := commit.pos;
  else
    head_end[c] := ring[index];
  end;
end;

-- words of the next burst, 0 when the channel has none
function BurstWords(c: chan_t): 0..BMAX;
var remain: 0..2*SIZE;
var held: 0..2*SIZE-1;
begin
  held := Distance(c, wr_ptr[c], sched_ptr[c]);
  if head[c] != end_tail[c] then
    remain := Distance(c, head_end[c].pos, sched_ptr[c]) + 1;
    assert remain <= held "packet end beyond the write pointer";
    if remain <= BMAX then
      return remain;
    end;
    return BMAX;
  end;
  if held >= BMAX then
    return BMAX;
  end;
  return 0;
end;

function BurstEnds(c: chan_t): boolean;
begin
  return head[c] != end_tail[c]
    & Distance(c, head_end[c].pos, sched_ptr[c]) + 1 <= BMAX;
end;

-- another burst of b's channel, picked and not yet at the builder
function LaterBurstInFlight(b: burst_t): boolean;
begin
  return (seq_busy & seq_burst.chan = b.chan & seq_burst.start != b.start)
    | (stage1.valid & stage1.burst.chan = b.chan & stage1.burst.start != b.start)
    | (stage2.valid & stage2.burst.chan = b.chan & stage2.burst.start != b.start)
    | (fifo_count > 0 & fifo[0].burst.chan = b.chan & fifo[0].burst.start != b.start);
end;

startstate
begin
  for c: chan_t do
    for o: offset_t do
      mem[c][o].valid := false;
      undefine mem[c][o].data;
    end;
    src_open[c] := false;
    src_len[c] := 0;
    src_seq[c] := 0;
    wr_ptr[c] := 0;
    free_ptr[c] := 0;
    end_tail[c] := 0;
    end_free[c] := 0;
    end_count[c] := 0;
    sched_ptr[c] := 0;
    head[c] := 0;
    undefine head_end[c];
    at_sop[c] := true;
    epoch[c] := false;
    builder_epoch[c] := false;
    rx_open[c] := false;
    rx_seq[c] := 0;
  end;
  undefine commit;
  commit.valid := false;
  undefine ring;
  last_pick := NCH - 1;
  xon_late := false;
  seq_busy := false;
  undefine seq_burst;
  seq_next := 0;
  credits := CREDITS;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine fifo;
  fifo_count := 0;
  undefine out;
  out.kind := IDLE;
  mode := BETWEEN;
  undefine mode_burst;
  mode_left := 0;
  undefine rx_burst;
  rx_left := 0;
end;

ruleset arrive: 0..NCH; last: boolean; xon0: boolean; late: boolean; ready: boolean do
rule "cycle"
  -- A word arrives only where the writer's full check lets it in. Inputs
  -- that cannot change the next state are fixed, to save rule firings.
  ((arrive = NCH & !last)
   | (arrive < NCH
     & Distance(arrive, WritePointer(arrive), free_ptr[arrive]) < SizeOf(arrive)
     & (last | src_len[arrive] < MaxPacketOf(arrive) - 1)))
  & (!late | xon_late != xon0)
  & (!ready | out.kind != IDLE)
==>
var
  xon: array[chan_t] of boolean;
  eligible: array[chan_t] of boolean;
  drop_valid: boolean;
  drop_first: boolean;
  drop_burst: burst_t;
  free_valid: boolean;
  free_burst: burst_t;
  pop: boolean;
  seq_ready: boolean;
  issue: boolean;
  issued: read_t;
  pick_valid: boolean;
  pick: burst_t;
  next_stage2: read_t;
  next_commit: commit_t;
  chan_tail: end_ptr_t;
  commit_at_head: boolean;
  moved: array[chan_t] of boolean;
  c: chan_t;
  o: offset_t;
  p: ptr_t;
begin
  -- channel 1 stays XON, so that only channel 0 is cancelled
  xon[0] := xon0;
  xon[1] := true;
  drop_valid := false;
  drop_first := false;
  undefine drop_burst;
  free_valid := false;
  undefine free_burst;
  pop := false;
  pick_valid := false;
  undefine pick;

  -- PCS takes the offered word
  if ready then
    if out.kind = CONTROL then
      c := out.burst.chan;
      assert rx_left = 0 "burst control word inside a burst";
      assert out.burst.sop = !rx_open[c] "SOP does not match the packet state";
      rx_burst := out.burst;
      rx_left := out.burst.words;
      rx_open[c] := true;
      mode := SENDING;
      mode_burst := out.burst;
      mode_left := out.burst.words;
    elsif out.kind = DATA then
      c := out.burst.chan;
      assert rx_left > 0 & rx_burst.chan = c "data word outside its burst";
      assert out.data.seq = rx_seq[c] "data word lost, repeated or out of order";
      assert out.data.sop = (rx_left = rx_burst.words & rx_burst.sop) "SOP flag wrong";
      assert out.data.eop = (rx_left = 1 & rx_burst.eop) "EOP flag wrong";
      rx_seq[c] := (rx_seq[c] + 1) % (2 * SizeOf(c));
      rx_left := rx_left - 1;
      if out.data.eop then
        rx_open[c] := false;
      end;
      if rx_left = 0 then
        undefine rx_burst;
      end;
      if out.last then
        free_valid := true;
        free_burst := out.burst;
      end;
    end;
  end;

  -- builder: check an offered burst control word, or load the next word
  if out.kind = CONTROL & !ready & !xon[out.burst.chan] then
    cover "burst control word cancelled while offered" true;
    drop_valid := true;
    drop_first := true;
    drop_burst := out.burst;
    mode := DROPPING;
    mode_burst := out.burst;
    mode_left := out.burst.words;
    undefine out;
    out.kind := IDLE;
  elsif out.kind = IDLE | ready then
    undefine out;
    out.kind := IDLE;
    if fifo_count > 0 then
      if mode = SENDING then
        assert fifo[0].burst = mode_burst "word of another burst";
        pop := true;
        out.kind := DATA;
        out.burst := fifo[0].burst;
        out.data := fifo[0].data;
        out.last := fifo[0].last;
        mode_left := mode_left - 1;
      elsif mode = DROPPING then
        assert fifo[0].burst = mode_burst "dropped word of another burst";
        pop := true;
        mode_left := mode_left - 1;
      else
        assert mode = BETWEEN "builder mode";
        assert fifo[0].first "burst without its first word";
        c := fifo[0].burst.chan;
        if fifo[0].burst.epoch != builder_epoch[c] then
          drop_valid := true;
          drop_burst := fifo[0].burst;
          pop := true;
          mode := DROPPING;
          mode_burst := fifo[0].burst;
          mode_left := fifo[0].burst.words - 1;
        elsif !xon[c] then
          drop_valid := true;
          drop_first := true;
          drop_burst := fifo[0].burst;
          pop := true;
          mode := DROPPING;
          mode_burst := fifo[0].burst;
          mode_left := fifo[0].burst.words - 1;
        else
          out.kind := CONTROL;
          out.burst := fifo[0].burst;
          mode := OFFER;
        end;
      end;
      if (mode = SENDING | mode = DROPPING) & mode_left = 0 then
        mode := BETWEEN;
        undefine mode_burst;
      end;
    end;
  end;

  -- Scheduler: one pick per cycle. It may see XON of channel 0 in this
  -- cycle or, through a registered eligibility, one cycle late.
  seq_ready := !seq_busy | (credits > 0 & seq_next = seq_burst.words - 1);
  eligible[0] := (late ? xon_late : xon0) & BurstWords(0) > 0;
  eligible[1] := BurstWords(1) > 0;
  if seq_ready then
    for step := 1 to NCH do
      c := (last_pick + step) % NCH;
      if !pick_valid & eligible[c] then
        pick_valid := true;
        pick.chan := c;
        pick.start := sched_ptr[c];
        pick.words := BurstWords(c);
        pick.sop := at_sop[c];
        pick.eop := BurstEnds(c);
        pick.end_head := head[c];
        pick.epoch := epoch[c];
      end;
    end;
  end;

  -- read sequencer: one read per cycle while it holds a credit
  issue := seq_busy & credits > 0;
  undefine issued;
  issued.valid := false;
  if issue then
    p := Advance(seq_burst.chan, seq_burst.start, seq_next);
    assert mem[seq_burst.chan][p % SizeOf(seq_burst.chan)].valid "read of a word not yet written or already freed";
    issued.valid := true;
    issued.ptr := p;
    issued.first := seq_next = 0;
    issued.last := seq_next = seq_burst.words - 1;
    issued.burst := seq_burst;
  end;

  -- read port: the SRAM reads in the cycle after the address
  undefine next_stage2;
  next_stage2.valid := false;
  if stage1.valid then
    c := stage1.burst.chan;
    o := stage1.ptr % SizeOf(c);
    assert mem[c][o].valid "word freed before its read completed";
    assert !(commit.valid & commit.chan = c & commit.pos % SizeOf(c) = o) "read and write of one word in one cycle";
    next_stage2 := stage1;
    next_stage2.data := mem[c][o].data;
  end;

  -- Writer decision: the word, its end and the tail go to the write stage.
  -- The pointer and tail of a word still in the write stage are taken over.
  undefine next_commit;
  next_commit.valid := false;
  if arrive < NCH then
    c := arrive;
    next_commit.valid := true;
    next_commit.chan := c;
    next_commit.pos := WritePointer(c);
    next_commit.ptr := Advance(c, next_commit.pos, 1);
    next_commit.data.seq := src_seq[c];
    next_commit.data.sop := !src_open[c];
    next_commit.data.eop := last;
    next_commit.end_en := last;
    if last then
      if commit.valid & commit.end_en & commit.chan = c then
        chan_tail := commit.tail;
      else
        chan_tail := end_tail[c];
      end;
      next_commit.tail := StepEnd(c, chan_tail);
      next_commit.index := EndIndex(c, chan_tail);
    end;
  end;

  -- An end written to a channel whose tail equals its head lands at the head.
  commit_at_head := commit.valid & commit.end_en & end_tail[commit.chan] = head[commit.chan];

  -- collisions the model must reach
  if drop_valid & drop_first then
    cover "cancel with a later burst of the channel in flight" LaterBurstInFlight(drop_burst);
    cover "pick and cancel of one channel in one cycle" pick_valid & pick.chan = drop_burst.chan;
  end;
  if drop_valid & !drop_first then
    cover "later burst dropped by its epoch" true;
  end;
  if free_valid then
    cover "write and free on one region in one cycle" arrive = free_burst.chan;
    cover "full region while its words are freed"
      Distance(free_burst.chan, wr_ptr[free_burst.chan], free_ptr[free_burst.chan]) = SizeOf(free_burst.chan);
  end;
  if stage1.valid then
    c := stage1.burst.chan;
    cover "read of the newest word of a region"
      Advance(c, stage1.ptr, 1) = wr_ptr[c];
  end;

  -- apply: buffer frees
  if free_valid then
    c := free_burst.chan;
    assert free_ptr[c] = free_burst.start "free out of order";
    for n := 0 to BMAX - 1 do
      if n < free_burst.words then
        o := Advance(c, free_burst.start, n) % SizeOf(c);
        assert mem[c][o].valid "word freed twice";
        mem[c][o].valid := false;
        undefine mem[c][o].data;
      end;
    end;
    free_ptr[c] := Advance(c, free_ptr[c], free_burst.words);
    if free_burst.eop then
      assert free_burst.end_head = end_free[c] "packet end freed out of order";

      -- Clear the freed entry, so that a head register loaded from it
      -- while an end is held fails the head-register invariant.
      undefine ring[EndIndex(c, end_free[c])];
      end_free[c] := StepEnd(c, end_free[c]);
      end_count[c] := end_count[c] - 1;
    end;
  end;

  -- Apply: scheduler, pick first and any drop after it. A channel whose
  -- head is set reads the ring at its head, and only a channel left
  -- unchanged takes a commit at its head.
  for n: chan_t do
    moved[n] := false;
  end;
  if pick_valid then
    c := pick.chan;
    sched_ptr[c] := Advance(c, sched_ptr[c], pick.words);
    if pick.eop then
      head[c] := StepEnd(c, head[c]);
    end;
    cover "pick with EOP and a commit at the new head in one cycle"
      pick.eop & CommitAt(EndIndex(c, head[c]));
    cover "pick without EOP and a commit at the head in one cycle"
      !pick.eop & CommitAt(EndIndex(c, head[c]));
    LoadHead(c);
    moved[c] := true;
    at_sop[c] := pick.eop;
    last_pick := c;
  end;
  if drop_valid then
    c := drop_burst.chan;
    if drop_first then
      cover "restore of the head while the writer commits an end of the channel"
        commit.valid & commit.end_en & commit.chan = c;
      sched_ptr[c] := drop_burst.start;
      head[c] := drop_burst.end_head;
      LoadHead(c);
      moved[c] := true;
      at_sop[c] := drop_burst.sop;
      epoch[c] := !epoch[c];
      builder_epoch[c] := !builder_epoch[c];
    end;
  end;
  if commit_at_head then
    c := commit.chan;
    if !moved[c] then
      cover "commit into an empty ring at the head" true;
      head_end[c].pos := commit.pos;
    end;
  end;

  -- apply: writer's write stage
  if commit.valid then
    c := commit.chan;
    o := commit.pos % SizeOf(c);
    assert !mem[c][o].valid "word overwritten before it was sent";
    mem[c][o].valid := true;
    mem[c][o].data := commit.data;
    wr_ptr[c] := commit.ptr;
    if commit.end_en then
      ring[commit.index].pos := commit.pos;
      end_tail[c] := commit.tail;
      end_count[c] := end_count[c] + 1;
    end;
  end;

  -- apply: writer's decision and the source
  commit := next_commit;
  if arrive < NCH then
    c := arrive;
    src_seq[c] := (src_seq[c] + 1) % (2 * SizeOf(c));
    if last then
      src_open[c] := false;
      src_len[c] := 0;
    else
      src_open[c] := true;
      src_len[c] := src_len[c] + 1;
    end;
  end;

  -- Clear a head register that holds no end. It is never read then, and
  -- states that differ only in it need not be told apart.
  for n: chan_t do
    if head[n] = end_tail[n] then
      undefine head_end[n];
    end;
  end;

  -- apply: read sequencer
  if issue then
    seq_next := seq_next + 1;
    if seq_next = seq_burst.words then
      seq_busy := false;
      undefine seq_burst;
      seq_next := 0;
    end;
    credits := credits - 1;
  end;
  if pick_valid then
    assert !seq_busy "pick while the read sequencer is busy";
    seq_busy := true;
    seq_burst := pick;
    seq_next := 0;
  end;
  if pop then
    credits := credits + 1;
  end;

  -- apply: read pipeline and builder FIFO
  if pop then
    for n := 0 to CREDITS - 1 do
      if n + 1 < fifo_count then
        fifo[n] := fifo[n + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;
  if stage2.valid then
    assert fifo_count < CREDITS "builder FIFO overflow";
    fifo[fifo_count] := stage2;
    fifo_count := fifo_count + 1;
  end;
  stage2 := next_stage2;
  stage1 := issued;
  xon_late := xon[0];
end;
end;

invariant "credits count the words in flight"
  credits + fifo_count + (stage1.valid ? 1 : 0) + (stage2.valid ? 1 : 0) = CREDITS;

invariant "scheduled pointer between the free and write pointers"
  forall c: chan_t do
    Distance(c, sched_ptr[c], free_ptr[c]) <= Distance(c, wr_ptr[c], free_ptr[c])
  end;

invariant "written words match the region pointers"
  forall c: chan_t do
    forall o: offset_t do
      o < SizeOf(c)
      -> mem[c][o].valid = ((o + 2 * SIZE - free_ptr[c]) % SizeOf(c) < Distance(c, wr_ptr[c], free_ptr[c]))
    end
  end;

-- The count rather than the tail's distance from the oldest end is used,
-- because a lap of a one-entry part of the ring leaves that distance at 0.
invariant "ends held within the channel's part of the ring"
  forall c: chan_t do
    end_count[c] <= Capacity(c)
  end;

invariant "head register equals the ring entry at the head"
  forall c: chan_t do
    head[c] != end_tail[c]
    -> (!isundefined(head_end[c].pos)
        & !isundefined(ring[EndIndex(c, head[c])].pos)
        & head_end[c].pos = ring[EndIndex(c, head[c])].pos)
  end;

liveness "the pipeline can always drain"
  fifo_count = 0 & !stage1.valid & !stage2.valid & !seq_busy & out.kind = IDLE & !commit.valid
  & forall c: chan_t do wr_ptr[c] = free_ptr[c] & !src_open[c] end;
