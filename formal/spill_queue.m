-- Spill queue of one channel: bypass FIFO, staging burst, HyperRAM ring and prefetch buffer.

-- REDUCED SIZES
-- Every buffer has the smallest size at which its requests collide: a bypass
-- FIFO of 2 words, a staging buffer of one 2-word burst, a ring of 2 bursts,
-- a prefetch buffer of one burst and a 1-word crossing register. Word
-- sequence numbers are kept relative to the next word the consumer expects.
-- Left out:
--   time and markers, so an input-loss word carries its drop count instead
--   of the full time, and the 3-word full-time group is one word;
--   the high watermark, which is the full bypass FIFO;
--   HyperRAM latency, refresh and burst length, so a burst is one step;
--   the rates, so the source can outrun every buffer at any time.

const
  BYPASS_DEPTH : 2;
  BURST        : 2;
  RING_BURSTS  : 2;
  SEQS         : 16;    -- offsets of words in flight, well above the 11 words held
  DROPS        : 16;

type
  offset_t    : 0..SEQS-1;
  drop_t      : 0..DROPS-1;
  word_kind_t : enum { W_DATA, W_LOSS, W_POST };

  word_t : record
    kind  : word_kind_t;
    seq   : offset_t;     -- data: offset from the consumer's next word
    count : drop_t;       -- loss: words dropped since the last loss word
  end;

  burst_t    : array [0..BURST-1] of word_t;
  mode_t     : enum { BYPASS, SPILL };
  side_t     : enum { RUN, IN_RESET };
  request_t  : enum { NONE, WRITE, READ };

var
  -- SOURCE
  next_seq      : offset_t;

  -- WRITE SIDE
  write_side    : side_t;
  mode          : mode_t;
  bypass        : array [0..BYPASS_DEPTH-1] of word_t;
  bypass_count  : 0..BYPASS_DEPTH;
  staging       : burst_t;
  staging_count : 0..BURST;
  drops         : drop_t;
  loss_pending  : boolean;
  post_pending  : boolean;
  write_pointer : 0..RING_BURSTS-1;
  ring_used     : 0..RING_BURSTS;         -- bursts allocated, freed when read back
  ring_written  : 0..RING_BURSTS;         -- bursts acknowledged and not yet requested
  write_busy    : boolean;                -- write request not yet acknowledged
  write_stale   : boolean;                -- its acknowledge is to be ignored

  -- MESSAGES AND HYPERRAM
  write_request : boolean;
  write_data    : burst_t;
  write_slot    : 0..RING_BURSTS-1;
  write_ack     : boolean;
  read_request  : boolean;
  read_slot     : 0..RING_BURSTS-1;
  read_reply    : boolean;
  read_data     : burst_t;
  ring          : array [0..RING_BURSTS-1] of burst_t;
  arbiter       : request_t;

  -- READ SIDE
  read_side     : side_t;
  read_pointer  : 0..RING_BURSTS-1;
  read_busy     : boolean;
  read_stale    : boolean;
  prefetch      : burst_t;
  prefetch_count : 0..BURST;
  prefetch_head : 0..BURST-1;
  read_post     : boolean;                -- post-reset word owed by the read side
  crossing      : word_t;
  crossing_full : boolean;

  -- CONSUMER
  expect_post   : boolean;

-- OFFSETS

procedure shift_word(var word : word_t; step : offset_t);
begin
  if word.kind = W_DATA then
    if word.seq < step then error "word older than the consumer's next word"; endif;
    word.seq := word.seq - step;
  endif;
end;

-- Moves every offset down by step once the consumer has passed step words
procedure consume(step : offset_t);
begin
  if step = 0 then return; endif;
  for i : 0..BYPASS_DEPTH-1 do
    if i < bypass_count then shift_word(bypass[i], step); endif;
  endfor;
  for i : 0..BURST-1 do
    if i < staging_count then shift_word(staging[i], step); endif;
    if prefetch_count > 0 then
      if i >= prefetch_head & i < prefetch_head + prefetch_count then shift_word(prefetch[i], step); endif;
    endif;
  endfor;
  if write_request & !write_stale then
    for i : 0..BURST-1 do shift_word(write_data[i], step); endfor;
  endif;
  if read_reply & !read_stale then
    for i : 0..BURST-1 do shift_word(read_data[i], step); endfor;
  endif;
  for s : 0..RING_BURSTS-1 do
    for i : 0..BURST-1 do
      if !isundefined(ring[s][i].kind) then shift_word(ring[s][i], step); endif;
    endfor;
  endfor;
  if crossing_full then shift_word(crossing, step); endif;
  if next_seq < step then error "source behind the consumer"; endif;
  next_seq := next_seq - step;
end;

-- QUEUE STATE

function ring_empty() : boolean;
begin
  return ring_used = 0 & !write_busy & !read_busy & prefetch_count = 0;
end;

function queue_empty() : boolean;
begin
  return bypass_count = 0 & staging_count = 0 & ring_empty();
end;

procedure push_staging(word : word_t);
begin
  staging[staging_count] := word;
  staging_count := staging_count + 1;
end;

procedure push_bypass(word : word_t);
begin
  bypass[bypass_count] := word;
  bypass_count := bypass_count + 1;
end;

-- Words left in the queue are lost, and the consumer's next word becomes the source's next
procedure flush_queue();
begin
  undefine bypass;
  bypass_count := 0;
  undefine staging;
  staging_count := 0;
  undefine prefetch;
  prefetch_count := 0;
  undefine prefetch_head;
  undefine ring;
  ring_used := 0;
  ring_written := 0;
  write_pointer := 0;
  read_pointer := 0;
  if write_busy then write_stale := true; endif;
  if read_busy then read_stale := true; endif;
  if write_request then undefine write_data; endif;
  if read_reply then undefine read_data; endif;
  mode := BYPASS;
  drops := 0;
  loss_pending := false;
  if crossing_full then
    undefine crossing;
    crossing_full := false;
  endif;
  consume(next_seq);
  expect_post := true;
end;

-- INITIAL STATE

startstate
begin
  next_seq := 0;
  write_side := RUN;
  mode := BYPASS;
  undefine bypass;
  bypass_count := 0;
  undefine staging;
  staging_count := 0;
  drops := 0;
  loss_pending := false;
  post_pending := false;
  write_pointer := 0;
  ring_used := 0;
  ring_written := 0;
  write_busy := false;
  write_stale := false;
  write_request := false;
  undefine write_data;
  undefine write_slot;
  write_ack := false;
  read_request := false;
  undefine read_slot;
  read_reply := false;
  undefine read_data;
  undefine ring;
  arbiter := NONE;
  read_side := RUN;
  read_pointer := 0;
  read_busy := false;
  read_stale := false;
  undefine prefetch;
  prefetch_count := 0;
  undefine prefetch_head;
  read_post := false;
  undefine crossing;
  crossing_full := false;
  expect_post := false;
end;

-- WRITE SIDE

-- A new word from the source, or the post-reset word owed after a write-side reset
rule "word arrives"
  write_side = RUN & next_seq < SEQS - 1
==>
var word : word_t;
var room : 0..BURST;
begin
  undefine word;
  if post_pending then
    word.kind := W_POST;
  else
    word.kind := W_DATA;
    word.seq := next_seq;
    next_seq := next_seq + 1;
  endif;

  if mode = BYPASS & bypass_count < BYPASS_DEPTH & !loss_pending then
    push_bypass(word);
    post_pending := false;
  else
    -- Spill: the loss word needs its own place ahead of the word
    mode := SPILL;
    room := BURST - staging_count;
    if loss_pending & room > 0 then
      push_staging(word);
      staging[staging_count-1].kind := W_LOSS;
      undefine staging[staging_count-1].seq;
      staging[staging_count-1].count := drops;
      drops := 0;
      loss_pending := false;
      room := room - 1;
    endif;
    if room > 0 then
      push_staging(word);
      post_pending := false;
    elsif word.kind = W_DATA then
      drops := (drops + 1) % DROPS;
      loss_pending := true;
    endif;
  endif;
end;

rule "staging burst to the ring"
  write_side = RUN & staging_count = BURST & ring_used < RING_BURSTS
  & !write_busy & !write_request
==>
begin
  write_request := true;
  write_data := staging;
  write_slot := write_pointer;
  write_pointer := (write_pointer + 1) % RING_BURSTS;
  ring_used := ring_used + 1;
  write_busy := true;
  undefine staging;
  staging_count := 0;
end;

rule "write acknowledge"
  write_ack
==>
begin
  write_ack := false;
  if !write_busy then error "write acknowledge with no write outstanding"; endif;
  write_busy := false;
  if write_stale then
    write_stale := false;
  else
    ring_written := ring_written + 1;
  endif;
end;

rule "write side enters reset"
  write_side = RUN
==>
begin
  write_side := IN_RESET;
  flush_queue();
  post_pending := true;
end;

-- The side leaves reset only after its own request has been answered
rule "write side leaves reset"
  write_side = IN_RESET & !write_busy
==>
begin
  write_side := RUN;
end;

-- HYPERRAM ARBITER

rule "arbiter takes a request"
  arbiter = NONE & (write_request | read_request)
==>
begin
  -- Writes go ahead of reads
  if write_request then
    arbiter := WRITE;
  else
    arbiter := READ;
  endif;
end;

rule "arbiter completes a burst"
  arbiter != NONE & !write_ack & !read_reply
==>
begin
  if arbiter = WRITE then
    -- A burst written before a flush lands in a slot that is free again
    if !write_stale then
      if !isundefined(ring[write_slot][0].kind) then error "ring burst overwritten before it was read"; endif;
      ring[write_slot] := write_data;
    endif;
    write_request := false;
    undefine write_data;
    undefine write_slot;
    write_ack := true;
  else
    if !read_stale then
      if isundefined(ring[read_slot][0].kind) then error "ring burst read before it was written"; endif;
      read_data := ring[read_slot];
      undefine ring[read_slot];
    endif;
    read_request := false;
    undefine read_slot;
    read_reply := true;
  endif;
  arbiter := NONE;
end;

-- READ SIDE

rule "read request"
  read_side = RUN & ring_written > 0 & !read_busy & prefetch_count = 0
==>
begin
  read_request := true;
  read_slot := read_pointer;
  read_pointer := (read_pointer + 1) % RING_BURSTS;
  ring_written := ring_written - 1;
  read_busy := true;
end;

rule "read reply"
  read_reply
==>
begin
  read_reply := false;
  if !read_busy then error "read data with no read outstanding"; endif;
  read_busy := false;
  if read_stale then
    read_stale := false;
    undefine read_data;
  else
    if prefetch_count != 0 then error "read data into a full prefetch buffer"; endif;
    prefetch := read_data;
    prefetch_count := BURST;
    prefetch_head := 0;
    undefine read_data;
    ring_used := ring_used - 1;
  endif;
end;

-- Words leave in arrival order: bypass, then ring, then a partial staging burst
rule "word to the crossing"
  read_side = RUN & !crossing_full
  & (read_post | bypass_count > 0 | prefetch_count > 0
     | (mode = SPILL & ring_empty() & staging_count > 0 & staging_count < BURST))
==>
begin
  if read_post then
    undefine crossing;
    crossing.kind := W_POST;
    read_post := false;
  elsif bypass_count > 0 then
    crossing := bypass[0];
    for i : 0..BYPASS_DEPTH-2 do bypass[i] := bypass[i+1]; endfor;
    undefine bypass[BYPASS_DEPTH-1];
    bypass_count := bypass_count - 1;
  elsif prefetch_count > 0 then
    crossing := prefetch[prefetch_head];
    undefine prefetch[prefetch_head];
    prefetch_count := prefetch_count - 1;
    if prefetch_count = 0 then
      undefine prefetch_head;
    else
      prefetch_head := prefetch_head + 1;
    endif;
  else
    crossing := staging[0];
    for i : 0..BURST-2 do staging[i] := staging[i+1]; endfor;
    undefine staging[BURST-1];
    staging_count := staging_count - 1;
  endif;
  crossing_full := true;
end;

rule "bypass resumes"
  mode = SPILL & queue_empty()
==>
begin
  mode := BYPASS;
end;

rule "read side enters reset"
  read_side = RUN
==>
begin
  read_side := IN_RESET;
  flush_queue();
end;

rule "read side leaves reset"
  read_side = IN_RESET & !read_busy
==>
begin
  read_side := RUN;
  read_post := true;
end;

-- CONSUMER

rule "consumer takes a word"
  crossing_full
==>
var word : word_t;
begin
  word := crossing;
  undefine crossing;
  crossing_full := false;
  switch word.kind
    case W_POST:
      expect_post := false;
    case W_LOSS:
      if expect_post then error "loss word ahead of the post-reset word"; endif;
      consume(word.count);
    case W_DATA:
      if expect_post then error "data word ahead of the post-reset word"; endif;
      if word.seq != 0 then error "data word out of order, lost or repeated"; endif;
      consume(1);
  endswitch;
end;

-- PROPERTIES

invariant "loss words are counted exactly"
  loss_pending -> drops != 0;

invariant "ring accounting"
  ring_written <= ring_used & (write_busy & !write_stale -> ring_written < ring_used);

liveness "queue drains"
  queue_empty() & !crossing_full & write_side = RUN & read_side = RUN;
