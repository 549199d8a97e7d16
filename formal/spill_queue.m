-- Spill queue of one channel as built: bypass queue, staging buffer, HyperRAM ring, prefetch buffer and output queues.

-- REDUCED SIZES
-- Every buffer has the smallest size at which its requests collide: a bypass
-- queue of 2 words, a staging buffer and a prefetch buffer of two 2-word
-- bursts each, a ring of 2 bursts, a 1-word output queue at the ring and
-- another at the channel, and a 1-word crossing register. Word sequence
-- numbers are kept relative to the next word the consumer expects.
-- The source runs at most 9 words ahead of the consumer and drops at most
-- 2 words in a row, which keeps the run inside five minutes.
-- Left out:
--   time and markers, so an input-loss word carries its drop count instead
--   of the full time, and every full-time group is one word;
--   the spill mark, which is the full bypass queue;
--   clock cycles, so the staging room margin for words on their way and
--   the staging peak are not checked;
--   capture checks and sweeps, so the controller may hold a read for any time;
--   the source-start insert and the ring size register.

const
  BYPASS_DEPTH    : 2;
  BURST           : 2;
  STAGE_PLACES    : 4;     -- two bursts
  PREFETCH_PLACES : 4;     -- two bursts
  RING_BURSTS     : 2;
  RING_OUT_DEPTH  : 1;     -- words on their way through the ring's output registers count here
  OUT_DEPTH       : 1;
  SEQS            : 10;    -- the source runs at most 9 words ahead of the consumer
  DROPS           : 10;
  DROP_LIMIT      : 2;     -- the source waits rather than drop a third word in a row

type
  offset_t    : 0..SEQS-1;
  drop_t      : 0..DROPS-1;
  word_kind_t : enum { W_DATA, W_LOSS, W_POST };

  word_t : record
    kind  : word_kind_t;
    seq   : offset_t;      -- data: offset from the consumer's next word
    count : drop_t;        -- loss: words dropped since the last loss word
  end;

  burst_t    : array [0..BURST-1] of word_t;
  slot_t     : 0..RING_BURSTS-1;
  mode_t     : enum { BYPASS, SPILL };
  side_t     : enum { RUN, IN_RESET };
  request_t  : enum { IDLE, WRITING, READING };

var
  -- SOURCE AND STAMPING
  next_seq       : offset_t;
  write_side     : side_t;
  mode           : mode_t;
  drops          : drop_t;
  loss_pending   : boolean;
  post_pending   : boolean;

  -- BYPASS QUEUE
  bypass         : array [0..BYPASS_DEPTH-1] of word_t;
  bypass_count   : 0..BYPASS_DEPTH;

  -- STAGING BUFFER
  -- Oldest place first. Places stay taken until the controller or the
  -- output has read their word, and stage_free is the ring's own count of
  -- free places, which gates new words.
  staging        : array [0..STAGE_PLACES-1] of word_t;
  stage_count    : 0..STAGE_PLACES;     -- places taken
  stage_burst    : 0..BURST;            -- oldest places given to the write burst, not yet read
  stage_free     : 0..STAGE_PLACES;

  -- RING REQUESTS
  request        : request_t;
  request_shown  : boolean;             -- hr_req_valid, not yet taken
  request_slot   : slot_t;
  ring_used      : 0..RING_BURSTS;      -- bursts allocated, freed when their read is done
  ring_written   : 0..RING_BURSTS;      -- bursts written and not yet requested for reading
  write_pointer  : slot_t;
  read_pointer   : slot_t;

  -- HYPERRAM CONTROLLER
  control        : request_t;
  control_slot   : slot_t;
  control_index  : 0..BURST;
  ring           : array [slot_t] of burst_t;

  -- PREFETCH BUFFER
  prefetch       : array [0..PREFETCH_PLACES-1] of word_t;
  prefetch_count : 0..PREFETCH_PLACES;

  -- OUTPUT QUEUES
  ring_out       : array [0..RING_OUT_DEPTH-1] of word_t;
  ring_out_count : 0..RING_OUT_DEPTH;
  ring_out_room  : boolean;             -- registered, blind to this cycle's pop
  out_queue      : array [0..OUT_DEPTH-1] of word_t;
  out_count      : 0..OUT_DEPTH;
  out_room       : boolean;             -- registered, blind to this cycle's pop

  -- READ SIDE AND CROSSING
  read_side      : side_t;
  read_post      : boolean;             -- post-reset word owed by the read side
  crossing       : word_t;
  crossing_full  : boolean;

  -- CONSUMER
  expect_post    : boolean;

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
  for i : 0..STAGE_PLACES-1 do
    if i < stage_count then shift_word(staging[i], step); endif;
  endfor;
  for s : slot_t do
    for i : 0..BURST-1 do
      if !isundefined(ring[s][i].kind) then shift_word(ring[s][i], step); endif;
    endfor;
  endfor;
  for i : 0..PREFETCH_PLACES-1 do
    if i < prefetch_count then shift_word(prefetch[i], step); endif;
  endfor;
  for i : 0..RING_OUT_DEPTH-1 do
    if i < ring_out_count then shift_word(ring_out[i], step); endif;
  endfor;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count then shift_word(out_queue[i], step); endif;
  endfor;
  if crossing_full then shift_word(crossing, step); endif;
  if next_seq < step then error "source behind the consumer"; endif;
  next_seq := next_seq - step;
end;

-- Words dropped on the way count as passed
procedure lose_word(word : word_t);
begin
  switch word.kind
    case W_DATA:
      if word.seq != 0 then error "data word out of order, lost or repeated"; endif;
      consume(1);
    case W_LOSS:
      consume(word.count);
    case W_POST:
  endswitch;
end;

-- QUEUE STATE

function stage_held() : 0..STAGE_PLACES;
begin
  return stage_count - stage_burst;
end;

function write_due() : boolean;
begin
  return stage_held() >= BURST & ring_used < RING_BURSTS;
end;

function read_due() : boolean;
begin
  return ring_written > 0 & prefetch_count <= PREFETCH_PLACES - BURST;
end;

function partial_ready() : boolean;
begin
  return ring_used = 0 & prefetch_count = 0 & stage_held() > 0 & stage_held() < BURST;
end;

-- The ring's empty flag, output queue included
function ring_empty() : boolean;
begin
  return ring_used = 0 & prefetch_count = 0 & stage_count = 0 & ring_out_count = 0;
end;

function queue_empty() : boolean;
begin
  return bypass_count = 0 & ring_empty() & out_count = 0;
end;

procedure push_staging(word : word_t);
begin
  if stage_count = STAGE_PLACES then error "staging place overwritten before it was read"; endif;
  if stage_free = 0 then error "staging word with no free place"; endif;
  staging[stage_count] := word;
  stage_count := stage_count + 1;
  stage_free := stage_free - 1;
end;

procedure pop_staging(var word : word_t);
begin
  if stage_count = 0 then error "staging read while empty"; endif;
  word := staging[0];
  for i : 0..STAGE_PLACES-1 do if i < STAGE_PLACES-1 then staging[i] := staging[i+1]; endif; endfor;
  undefine staging[STAGE_PLACES-1];
  stage_count := stage_count - 1;
  stage_free := stage_free + 1;
end;

procedure push_bypass(word : word_t);
begin
  bypass[bypass_count] := word;
  bypass_count := bypass_count + 1;
end;

procedure push_prefetch(word : word_t);
begin
  if prefetch_count = PREFETCH_PLACES then error "read data into a full prefetch buffer"; endif;
  prefetch[prefetch_count] := word;
  prefetch_count := prefetch_count + 1;
end;

procedure push_ring_out(word : word_t);
begin
  if ring_out_count = RING_OUT_DEPTH then error "ring output queue overrun"; endif;
  ring_out[ring_out_count] := word;
  ring_out_count := ring_out_count + 1;
end;

procedure push_out(word : word_t);
begin
  if out_count = OUT_DEPTH then error "output queue overrun"; endif;
  out_queue[out_count] := word;
  out_count := out_count + 1;
end;

-- An hr reset clears the channel, the ring and the controller, and the crossing loses what it holds
procedure hr_reset();
begin
  mode := BYPASS;
  drops := 0;
  loss_pending := false;
  post_pending := true;
  undefine bypass;
  bypass_count := 0;
  undefine staging;
  stage_count := 0;
  stage_burst := 0;
  stage_free := STAGE_PLACES;
  request := IDLE;
  request_shown := false;
  undefine request_slot;
  ring_used := 0;
  ring_written := 0;
  write_pointer := 0;
  read_pointer := 0;
  control := IDLE;
  undefine control_slot;
  undefine control_index;
  undefine ring;
  undefine prefetch;
  prefetch_count := 0;
  undefine ring_out;
  ring_out_count := 0;
  ring_out_room := true;
  undefine out_queue;
  out_count := 0;
  out_room := true;
  -- The restart pulse also fires as the hr reset ends
  read_post := true;
  undefine crossing;
  crossing_full := false;
  consume(next_seq);
  expect_post := true;
end;

-- INITIAL STATE

startstate
begin
  next_seq := 0;
  write_side := RUN;
  read_side := RUN;
  undefine ring;
  undefine crossing;
  crossing_full := false;
  hr_reset();
  post_pending := false;
  read_post := false;
  expect_post := false;
end;

-- SOURCE AND STAMPING

function arrival_room() : 0..STAGE_PLACES;
begin
  if mode = BYPASS then return BYPASS_DEPTH - bypass_count; endif;
  return stage_free;
end;

-- A new word from the source, or the post-reset word owed after an hr reset
rule "word arrives"
  write_side = RUN & next_seq < SEQS - 1
  & (arrival_room() > 1 | (arrival_room() = 1 & !loss_pending) | drops < DROP_LIMIT | post_pending)
==>
var word : word_t;
var loss : word_t;
var room : 0..STAGE_PLACES;
begin
  undefine word;
  if post_pending then
    word.kind := W_POST;
  else
    word.kind := W_DATA;
    word.seq := next_seq;
    next_seq := next_seq + 1;
  endif;

  -- The loss word takes its own place ahead of the word
  room := arrival_room();
  if loss_pending & room > 0 then
    undefine loss;
    loss.kind := W_LOSS;
    loss.count := drops;
    if mode = BYPASS then push_bypass(loss); else push_staging(loss); endif;
    drops := 0;
    loss_pending := false;
    room := room - 1;
  endif;

  if room > 0 then
    if mode = BYPASS then push_bypass(word); else push_staging(word); endif;
    post_pending := false;
  elsif word.kind = W_DATA then
    drops := (drops + 1) % DROPS;
    loss_pending := true;
  endif;
end;

-- The controller reports ready at any time, so spill may start late
rule "spill starts"
  write_side = RUN & mode = BYPASS & bypass_count = BYPASS_DEPTH
==>
begin
  mode := SPILL;
end;

rule "bypass resumes"
  write_side = RUN & mode = SPILL & bypass_count = 0 & ring_empty()
==>
begin
  mode := BYPASS;
end;

-- RING REQUESTS
-- Writes go first. A read not yet taken is withdrawn when a write falls due.

rule "write requested"
  write_side = RUN & request = IDLE & write_due()
==>
var slot : slot_t;
begin
  if control != IDLE then error "request while the controller is busy"; endif;
  if ring_used = 0 then slot := 0; else slot := write_pointer; endif;
  request := WRITING;
  request_shown := true;
  request_slot := slot;
  write_pointer := (slot + 1) % RING_BURSTS;
  ring_used := ring_used + 1;
  stage_burst := BURST;
end;

rule "read requested"
  write_side = RUN & request = IDLE & !write_due() & read_due()
==>
begin
  if control != IDLE then error "request while the controller is busy"; endif;
  request := READING;
  request_shown := true;
  request_slot := read_pointer;
  read_pointer := (read_pointer + 1) % RING_BURSTS;
  ring_written := ring_written - 1;
end;

rule "read withdrawn"
  write_side = RUN & request = READING & request_shown & write_due()
==>
begin
  request := IDLE;
  request_shown := false;
  read_pointer := request_slot;
  undefine request_slot;
  ring_written := ring_written + 1;
end;

-- HYPERRAM CONTROLLER

rule "controller takes the request"
  write_side = RUN & request_shown & control = IDLE
==>
begin
  control := request;
  control_slot := request_slot;
  control_index := 0;
  request_shown := false;
end;

-- The controller reads each staging word as it writes it, which frees the place
rule "controller writes a word"
  write_side = RUN & control = WRITING & control_index < BURST
==>
var word : word_t;
begin
  if request != WRITING | stage_burst = 0 then error "staging read with no write burst"; endif;
  pop_staging(word);
  stage_burst := stage_burst - 1;
  if !isundefined(ring[control_slot][control_index].kind) then
    error "ring burst overwritten before it was read";
  endif;
  ring[control_slot][control_index] := word;
  control_index := control_index + 1;
end;

rule "controller reads a word"
  write_side = RUN & control = READING & control_index < BURST
==>
var word : word_t;
begin
  if isundefined(ring[control_slot][control_index].kind) then
    error "ring burst read before it was written";
  endif;
  word := ring[control_slot][control_index];
  undefine ring[control_slot][control_index];
  control_index := control_index + 1;
  if request != READING then error "read data with no read outstanding"; endif;
  push_prefetch(word);
end;

rule "burst done"
  write_side = RUN & control != IDLE & control_index = BURST
==>
begin
  if request != control then error "done with no burst outstanding"; endif;
  if control = WRITING then
    ring_written := ring_written + 1;
  else
    ring_used := ring_used - 1;
    -- Both pointers restart at burst 0 while the ring is empty
    if ring_used = 0 then
      read_pointer := 0;
      write_pointer := 0;
    endif;
  endif;
  request := IDLE;
  undefine request_slot;
  control := IDLE;
  undefine control_slot;
  undefine control_index;
end;

-- OUTPUT SIDE
-- The prefetch buffer goes first, then a partial staging burst once the
-- ring and its requests are idle.
rule "ring takes a word"
  write_side = RUN & ring_out_room & (prefetch_count > 0 | partial_ready())
==>
var word : word_t;
begin
  if prefetch_count > 0 then
    word := prefetch[0];
    for i : 0..PREFETCH_PLACES-1 do if i < PREFETCH_PLACES-1 then prefetch[i] := prefetch[i+1]; endif; endfor;
    undefine prefetch[PREFETCH_PLACES-1];
    prefetch_count := prefetch_count - 1;
  else
    if stage_burst != 0 then error "partial burst taken from under a write"; endif;
    pop_staging(word);
  endif;
  push_ring_out(word);
  ring_out_room := ring_out_count < RING_OUT_DEPTH;
end;

rule "ring output room registers"
  write_side = RUN & !ring_out_room & ring_out_count < RING_OUT_DEPTH
==>
begin
  ring_out_room := true;
end;

-- The bypass queue goes ahead of the ring
rule "word to the output queue"
  write_side = RUN & out_room & (bypass_count > 0 | ring_out_count > 0)
==>
var word : word_t;
begin
  if bypass_count > 0 then
    word := bypass[0];
    for i : 0..BYPASS_DEPTH-1 do if i < BYPASS_DEPTH-1 then bypass[i] := bypass[i+1]; endif; endfor;
    undefine bypass[BYPASS_DEPTH-1];
    bypass_count := bypass_count - 1;
  else
    word := ring_out[0];
    for i : 0..RING_OUT_DEPTH-1 do if i < RING_OUT_DEPTH-1 then ring_out[i] := ring_out[i+1]; endif; endfor;
    undefine ring_out[RING_OUT_DEPTH-1];
    ring_out_count := ring_out_count - 1;
  endif;
  push_out(word);
  out_room := out_count < OUT_DEPTH;
end;

rule "output room registers"
  write_side = RUN & !out_room & out_count < OUT_DEPTH
==>
begin
  out_room := true;
end;

-- The read side's post-reset word goes ahead of every queued word
rule "word to the crossing"
  write_side = RUN & read_side = RUN & !crossing_full & (read_post | out_count > 0)
==>
begin
  if read_post then
    undefine crossing;
    crossing.kind := W_POST;
    read_post := false;
  else
    crossing := out_queue[0];
    for i : 0..OUT_DEPTH-1 do if i < OUT_DEPTH-1 then out_queue[i] := out_queue[i+1]; endif; endfor;
    undefine out_queue[OUT_DEPTH-1];
    out_count := out_count - 1;
  endif;
  crossing_full := true;
end;

-- RESETS

rule "hr reset"
  write_side = RUN
==>
begin
  write_side := IN_RESET;
  hr_reset();
end;

rule "hr reset ends"
  write_side = IN_RESET
==>
begin
  write_side := RUN;
end;

-- An eng reset empties the crossing only, and the queued words wait behind the post-reset word
rule "eng reset"
  read_side = RUN
==>
var word : word_t;
begin
  read_side := IN_RESET;
  if crossing_full then
    word := crossing;
    undefine crossing;
    crossing_full := false;
    lose_word(word);
  endif;
  expect_post := true;
end;

rule "eng reset ends"
  read_side = IN_RESET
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
  ring_written <= ring_used
  & (request = WRITING -> ring_written < ring_used)
  & (request = READING & control = IDLE -> request_shown)
  & (control != IDLE -> !request_shown & control = request);

invariant "staging accounting"
  stage_free + stage_count = STAGE_PLACES & stage_burst <= stage_count
  & (stage_burst > 0 -> request = WRITING);

liveness "queue drains"
  queue_empty() & !crossing_full & write_side = RUN & read_side = RUN;
