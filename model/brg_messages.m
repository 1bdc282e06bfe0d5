-- Bridge message model

-- Lengths are counted in 16-byte words. A packet's last word is either full
-- or partial (1 to 15 bytes), which is exact for every threshold of the
-- burst rule because 64, 256 and 320 bytes are whole words.

const
  NPORT: 2;
  NPKT: 2;            -- packets sent on each port
  HIGH: 16;           -- THRESH.high in words
  QUANTUM: 16;        -- CHAN_CFG.quantum in words
  LINK_DEPTH: 2;      -- bursts between the source and the writer
  SPI_BURST: 8;       -- SPI-4.2 burst in words, 128 bytes
  MAXLEN: 33;         -- longest packet in words
  NCLASS: 5;          -- packet length classes, see LengthOf
  MIN_WORDS: 4;       -- 64 bytes
  BURST_MAX: 16;      -- 256 bytes
  BURST_SHORT: 12;    -- 192 bytes
  HELD_LONG: 20;      -- 320 bytes

type
  port_t: 0..NPORT-1;
  region_t: 0..32;
  tag_t: 0..NPKT-1;
  words_t: 0..MAXLEN;
  burst_words_t: 1..BURST_MAX;
  deficit_t: -BURST_MAX..QUANTUM+BURST_MAX;
  fate_t: enum { PENDING, STORED, DROPPED };

  -- one SPI-4.2 burst as the writer sees it
  spi_burst_t: record
    port: port_t;
    tag: tag_t;
    sop: boolean;
    eop: boolean;
    err: boolean;
    words: 1..SPI_BURST;
    partial: boolean;
  end;

  -- one stored packet, oldest first; the last may still be open
  packet_t: record
    tag: tag_t;
    words: words_t;
    ended: boolean;
    partial: boolean;
    err: boolean;
    sched: words_t;
  end;

  -- one Interlaken burst
  ilk_burst_t: record
    port: port_t;
    tag: tag_t;
    sop: boolean;
    eop: boolean;
    err: boolean;
    words: burst_words_t;
    partial: boolean;
  end;

  source_t: record
    next: 0..NPKT;
    len: words_t;
    partial: boolean;
    sent: words_t;
  end;

  -- The end storage has room for every packet of the port, so the writer
  -- never refuses one. An invariant below bounds what it holds.
  writer_t: record
    open: boolean;
    dropping: boolean;
    count: 0..NPKT;
    packets: array[0..NPKT-1] of packet_t;
  end;

  receiver_t: record
    inpkt: boolean;
    tag: tag_t;
    got: words_t;
    next: 0..NPKT;
  end;

var
  source: array[port_t] of source_t;
  link: array[0..LINK_DEPTH-1] of spi_burst_t;
  link_count: 0..LINK_DEPTH;
  writer: array[port_t] of writer_t;
  deficit: array[port_t] of deficit_t;
  last_pick: port_t;
  receiver: array[port_t] of receiver_t;
  fate: array[port_t] of array[tag_t] of fate_t;
  sent_len: array[port_t] of array[tag_t] of words_t;
  sent_partial: array[port_t] of array[tag_t] of boolean;

-- Port 0 has a legal region of high + 16 words. Port 1 has a smaller
-- region, which the registers refuse, so that the model also reaches an
-- overflow.
function RegionOf(p: port_t): region_t;
begin
  if p = 0 then
    return HIGH + 16;
  else
    return HIGH + 8;
  end;
end;

-- packet ends that the port's part of the end ring holds, one per four words
function EndCapacityOf(p: port_t): region_t;
begin
  return RegionOf(p) / 4;
end;

-- length classes: 49-63 B (runt), 64 B, 257-271 B, 320 B and 513-527 B
function LengthOf(k: 0..NCLASS-1): words_t;
begin
  switch k
    case 0: return 4;
    case 1: return 4;
    case 2: return 17;
    case 3: return 20;
    else return 33;
  end;
end;

function PartialOf(k: 0..NCLASS-1): boolean;
begin
  return k != 1 & k != 3;
end;

-- words written and not yet sent
function Occupancy(p: port_t): region_t;
var total: region_t;
begin
  total := 0;
  for i := 0 to NPKT - 1 do
    if i < writer[p].count then
      total := total + writer[p].packets[i].words - writer[p].packets[i].sched;
    end;
  end;
  return total;
end;

function EndsHeld(p: port_t): 0..NPKT;
var n: 0..NPKT;
begin
  n := 0;
  for i := 0 to NPKT - 1 do
    if i < writer[p].count then
      if writer[p].packets[i].ended then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- burst the scheduler would send now, 0 when the channel has none
function BurstWords(p: port_t): 0..BURST_MAX;
var remain: words_t;
begin
  if writer[p].count = 0 then
    return 0;
  end;
  remain := writer[p].packets[0].words - writer[p].packets[0].sched;
  if writer[p].packets[0].ended then
    if remain <= BURST_MAX then
      cover "end held, up to 256 bytes" true;
      return remain;
    elsif remain > HELD_LONG | (remain = HELD_LONG & !writer[p].packets[0].partial) then
      cover "end held, 320 bytes or more" true;
      return BURST_MAX;
    else
      cover "end held, 257 to 319 bytes" true;
      return BURST_SHORT;
    end;
  else
    if remain >= HELD_LONG then
      cover "no end, 320 bytes or more" true;
      return BURST_MAX;
    elsif remain >= BURST_MAX then
      cover "no end, 256 to 319 bytes" true;
      return BURST_SHORT;
    else
      return 0;
    end;
  end;
end;

function Eligible(p: port_t): boolean;
begin
  return BurstWords(p) > 0 & deficit[p] >= 0;
end;

function AnyEligible(): boolean;
begin
  return exists p: port_t do Eligible(p) end;
end;

-- round robin: the first eligible channel after the last pick
function NextInTurn(p: port_t): boolean;
begin
  return Eligible(p)
    & forall q: port_t do
        Eligible(q) -> (p - last_pick + NPORT - 1) % NPORT <= (q - last_pick + NPORT - 1) % NPORT
      end;
end;

-- Clear the deficit of a channel without a burst, and add quanta when
-- no channel is eligible. The scheduler does this in every cycle, so the
-- model applies it at once after every change of a region.
procedure Settle();
begin
  for p: port_t do
    if deficit[p] > 0 & BurstWords(p) = 0 then
      deficit[p] := 0;
    end;
  end;
  if !AnyEligible() then
    for p: port_t do
      if BurstWords(p) > 0 & deficit[p] < 0 then
        deficit[p] := deficit[p] + QUANTUM;
      end;
    end;
  end;
end;

procedure RemoveHead(p: port_t);
begin
  for i := 0 to NPKT - 2 do
    if i + 1 < writer[p].count then
      writer[p].packets[i] := writer[p].packets[i + 1];
    end;
  end;
  writer[p].count := writer[p].count - 1;
  undefine writer[p].packets[writer[p].count];
end;

procedure RemoveTail(p: port_t);
begin
  writer[p].count := writer[p].count - 1;
  undefine writer[p].packets[writer[p].count];
end;

-- store one SPI-4.2 burst, as the writer does unit by unit
procedure Store(m: spi_burst_t);
var p: port_t;
var last: 0..NPKT-1;
begin
  p := m.port;

  -- check the burst against the port's packet state
  if m.sop then
    assert !writer[p].open & !writer[p].dropping "SOP on an open packet";
    assert fate[p][m.tag] = PENDING "packet seen twice";
    writer[p].open := true;
    last := writer[p].count;
    writer[p].packets[last].tag := m.tag;
    writer[p].packets[last].words := 0;
    writer[p].packets[last].ended := false;
    writer[p].packets[last].partial := false;
    writer[p].packets[last].err := false;
    writer[p].packets[last].sched := 0;
    writer[p].count := writer[p].count + 1;
  else
    assert writer[p].open | writer[p].dropping "burst without an open packet";
    if writer[p].dropping then
      writer[p].dropping := !m.eop;
      return;
    end;
    assert writer[p].packets[writer[p].count - 1].tag = m.tag "burst of another packet";
  end;

  -- store the units while the region has room
  last := writer[p].count - 1;
  for i := 1 to 8 do
    if i <= m.words & writer[p].open then
      if Occupancy(p) < RegionOf(p) then
        writer[p].packets[last].words := writer[p].packets[last].words + 1;
      else
        cover "region overflow" true;
        writer[p].open := false;
        writer[p].dropping := !m.eop;
        if writer[p].packets[last].words >= MIN_WORDS then
          writer[p].packets[last].ended := true;
          writer[p].packets[last].err := true;
          fate[p][m.tag] := STORED;
        else
          RemoveTail(p);
          fate[p][m.tag] := DROPPED;
        end;
      end;
    end;
  end;

  -- close the packet, dropping a runt
  if m.eop & writer[p].open then
    writer[p].open := false;
    if writer[p].packets[last].words < MIN_WORDS
       | (writer[p].packets[last].words = MIN_WORDS & m.partial) then
      RemoveTail(p);
      fate[p][m.tag] := DROPPED;
    else
      writer[p].packets[last].ended := true;
      writer[p].packets[last].partial := m.partial;
      writer[p].packets[last].err := m.err;
      fate[p][m.tag] := STORED;
    end;
  end;
end;

-- check one Interlaken burst against the receiver's state
procedure Receive(b: ilk_burst_t);
var p: port_t;
begin
  p := b.port;
  assert b.words > MIN_WORDS | (b.words = MIN_WORDS & !b.partial) "burst under 64 bytes";
  assert b.eop | !b.partial "partial word inside a packet";

  if b.sop then
    assert !receiver[p].inpkt "SOP inside a packet";
    for t: tag_t do
      if t >= receiver[p].next & t < b.tag then
        assert fate[p][t] = DROPPED "stored packet skipped";
      end;
    end;
    assert b.tag >= receiver[p].next "packet out of order";
    assert fate[p][b.tag] != DROPPED "dropped packet sent";
    receiver[p].inpkt := true;
    receiver[p].tag := b.tag;
    receiver[p].got := 0;
  else
    assert receiver[p].inpkt "burst without SOP";
    assert receiver[p].tag = b.tag "burst of another packet";
  end;

  receiver[p].got := receiver[p].got + b.words;
  if b.eop then
    if b.err then
      assert receiver[p].got <= sent_len[p][b.tag] "errored packet too long";
    else
      assert receiver[p].got = sent_len[p][b.tag] "packet length changed";
      assert b.partial = sent_partial[p][b.tag] "last word changed";
    end;
    receiver[p].inpkt := false;
    undefine receiver[p].tag;
    undefine receiver[p].got;
    receiver[p].next := b.tag + 1;
  else
    assert receiver[p].got < sent_len[p][b.tag] "burst past the packet end";
  end;
end;

startstate
begin
  for p: port_t do
    source[p].next := 0;
    source[p].len := 0;
    source[p].partial := false;
    source[p].sent := 0;
    writer[p].open := false;
    writer[p].dropping := false;
    writer[p].count := 0;
    undefine writer[p].packets;
    deficit[p] := 0;
    receiver[p].inpkt := false;
    undefine receiver[p].tag;
    undefine receiver[p].got;
    receiver[p].next := 0;
    for t: tag_t do
      fate[p][t] := PENDING;
      sent_len[p][t] := 0;
      sent_partial[p][t] := false;
    end;
  end;
  undefine link;
  link_count := 0;
  last_pick := NPORT - 1;
end;

-- source: one burst of 8 words, or the rest, which may end with an abort
procedure SendBurst(p: port_t; abort: boolean);
var m: spi_burst_t;
var remain: words_t;
begin
  remain := source[p].len - source[p].sent;
  m.port := p;
  m.tag := source[p].next;
  m.sop := source[p].sent = 0;
  if remain <= SPI_BURST then
    m.words := remain;
    m.eop := true;
    m.err := abort;
    m.partial := source[p].partial & !abort;
  else
    m.words := SPI_BURST;
    m.eop := false;
    m.err := false;
    m.partial := false;
  end;
  link[link_count] := m;
  link_count := link_count + 1;
  if m.eop then
    source[p].next := source[p].next + 1;
    source[p].len := 0;
    source[p].sent := 0;
    source[p].partial := false;
  else
    source[p].sent := source[p].sent + m.words;
  end;
end;

ruleset p: port_t; k: 0..NCLASS-1; abort: boolean do
  rule "source starts a packet"
    source[p].next < NPKT & source[p].len = 0 & link_count < LINK_DEPTH & Occupancy(p) < HIGH
    & (!abort | LengthOf(k) <= SPI_BURST)
  ==>
  begin
    source[p].len := LengthOf(k);
    source[p].partial := PartialOf(k);
    sent_len[p][source[p].next] := LengthOf(k);
    sent_partial[p][source[p].next] := PartialOf(k);
    SendBurst(p, abort);
  end;
end;

ruleset p: port_t; abort: boolean do
  rule "source continues a packet"
    source[p].len > 0 & link_count < LINK_DEPTH & Occupancy(p) < HIGH
    & (!abort | source[p].len - source[p].sent <= SPI_BURST)
  ==>
  begin
    SendBurst(p, abort);
  end;
end;

-- writer: the oldest burst of the link
rule "writer stores a burst"
  link_count > 0
==>
begin
  Store(link[0]);
  for i := 0 to LINK_DEPTH - 2 do
    link[i] := link[i + 1];
  end;
  link_count := link_count - 1;
  undefine link[link_count];
  Settle();
end;

-- scheduler: pick the next eligible channel after the last pick
ruleset p: port_t do
  rule "scheduler picks"
    NextInTurn(p)
  ==>
  var words: burst_words_t;
  var burst: ilk_burst_t;
  begin
    words := BurstWords(p);
    burst.port := p;
    burst.tag := writer[p].packets[0].tag;
    burst.sop := writer[p].packets[0].sched = 0;
    burst.words := words;
    burst.eop := writer[p].packets[0].ended & words = writer[p].packets[0].words - writer[p].packets[0].sched;
    burst.err := burst.eop & writer[p].packets[0].err;
    burst.partial := burst.eop & writer[p].packets[0].partial;
    Receive(burst);
    deficit[p] := deficit[p] - words;
    last_pick := p;
    if burst.eop then
      RemoveHead(p);
    else
      writer[p].packets[0].sched := writer[p].packets[0].sched + words;
    end;
    Settle();
  end;
end;

cover "two packets held"
  exists p: port_t do writer[p].count = 2 end;

cover "two packet ends held"
  exists p: port_t do EndsHeld(p) = 2 end;

invariant "region within its size"
  forall p: port_t do Occupancy(p) <= RegionOf(p) end;

invariant "end storage within a quarter of the region"
  forall p: port_t do EndsHeld(p) <= EndCapacityOf(p) end;

invariant "every stored packet is sent"
  (link_count = 0
   & forall p: port_t do source[p].next = NPKT & writer[p].count = 0 end)
  -> forall p: port_t do forall t: tag_t do fate[p][t] = STORED -> t < receiver[p].next end end;

-- Every rule moves the model forward, so the state graph has no cycle and
-- a hang shows as a state without an enabled rule (rumur's stuck mode).
rule "all packets done"
  link_count = 0
  & forall p: port_t do source[p].next = NPKT & writer[p].count = 0 end
==>
begin
end;
