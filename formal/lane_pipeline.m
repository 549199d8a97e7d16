-- Lane pipeline and dispatcher of one engine, cycle by cycle, on a reduced map.

-- REDUCED SIZES
-- The map is a strip of 3 neurons (4 positions, one clipped) on 2 lanes with
-- windows of width 2, so that every window meets each lane once, as the 5x5
-- window meets the 25 banks. Stamps run modulo 5 with rest at dt >= 3, steps
-- of at most 1 tick and one scrub per tick over 2 addresses. These keep the
-- real margin rule: rest - 1 + (walk period - 1) + largest step must stay
-- below the stamp modulus (95 + 15 + 15 = 125 < 128 in the engine, and
-- 2 + 1 + 1 = 4 < 5 here). Stamps are stored relative to the current tick.
-- Left out or cut down, to finish well inside five minutes:
--   one map, so the stamp vector is a single stamp (the stall rule only
--   compares more stamps, and every map has its own pipeline);
--   decay is a fixed function of dt, exact at dt = 0 and one step towards
--   zero per tick, and the per-lane generators are not modelled;
--   potentials are -1..2, one polarity, two kernels whose thresholds differ;
--   events arrive at centre 1 only, so events overlap each other fully and
--   overlap both scrub blocks in part;
--   the fire-mask FIFO holds 2 entries, so at most 2 events are in flight;
--   the idle gap around a swap is 4 cycles, not 16;
--   a pending swap applies at the next word (swap time not in the future);
--   time words carry a delta (1, 2 or 11 time units at a tick of 1 or 2),
--   so marker unwrapping, engine reset, the clear_busy pass and the mono
--   source switch are not modelled;
--   deadlock is checked as a bound of 4 cycles on any wait that is not for
--   a credit, together with the credit balance invariant, instead of a
--   liveness property, which the checker could not finish at this size.

const
  NEURONS         : 3;
  LANES           : 2;
  LOW             : 0;    -- window covers centre - LOW .. centre - LOW + LANES - 1
  ADDRESSES       : 2;
  STAMPS          : 5;
  REST            : 3;
  MAX_STEP        : 1;
  SCRUBS_PER_TICK : 1;
  LOOP_DEPTH      : 4;
  SLOTS           : 7;
  RESULT_SLOT     : 5;
  FIFO_DEPTH      : 2;
  SEQS            : 6;    -- FIFO_DEPTH + LOOP_DEPTH
  POT_MIN         : -1;
  POT_MAX         : 2;
  SHIFT_MAX       : 1;
  TIME_PHASES     : 2;    -- 1 << SHIFT_MAX
  MARKER_INPUTS   : 1;    -- marker delta 1
  FULL_INPUTS     : 2;    -- full-time deltas 2 and 11
  SWAP_INPUTS     : 2;    -- other kernel, with or without the other tick shift
  EVENT_INPUTS    : 1;    -- centre 1
  INPUTS          : 7;    -- none + all of the above
  WAIT_LIMIT      : 4;    -- cycles an op may wait for anything but a credit

type
  pot_t      : POT_MIN..POT_MAX;
  stamp_t    : 0..STAMPS-1;
  age_t      : 0..STAMPS;            -- STAMPS means too old to compare
  neuron_t   : 0..NEURONS-1;
  lane_t     : 0..LANES-1;
  addr_t     : 0..ADDRESSES-1;
  centre_t   : 0..LANES*ADDRESSES-1;
  phase_in_tick_t : 0..TIME_PHASES-1;
  shift_t    : 0..SHIFT_MAX;
  kernel_t   : 0..1;
  seq_t      : 0..SEQS-1;
  slot_t     : 1..SLOTS;
  input_t    : 0..INPUTS-1;
  delta_t    : 0..15;
  count_t    : 0..FIFO_DEPTH;
  debt_t     : 0..SCRUBS_PER_TICK;

  op_kind_t  : enum { OP_EVENT, OP_MARKER, OP_SCRUB, OP_CLEAR, OP_SWAP, OP_MARK };

  entry_t : record
    pot   : pot_t;
    stamp : stamp_t;
  end;

  shadow_t : record
    pot : pot_t;
    age : age_t;
  end;

  lane_state_t : record
    pot       : pot_t;      -- entry, decayed value, then result
    old_stamp : stamp_t;    -- slot 2 only
    rest      : boolean;    -- slots 3 and 4
    write     : boolean;    -- from the result slot on
    fire      : boolean;
    exp_pot   : pot_t;      -- sequential result, taken at issue
    exp_write : boolean;
    exp_fire  : boolean;
  end;

  op_t : record
    valid  : boolean;
    kind   : op_kind_t;
    centre : centre_t;
    stamp  : stamp_t;
    clear_map : boolean;
    kernel : kernel_t;
    seq    : seq_t;          -- fire entries still ahead of this one
    lane   : array [lane_t] of lane_state_t;
  end;

  phase_t : enum { D_IDLE, D_BEGIN, D_STEP, D_PASS, D_DEBT, D_SWAP_CHECK, D_SWAP, D_ISSUE };

var
  -- ENGINE
  bank          : array [neuron_t] of entry_t;
  pipe          : array [slot_t] of op_t;
  engine_kernel : kernel_t;

  -- FIRE-MASK FIFO AND CREDITS
  fifo          : array [0..FIFO_DEPTH-1] of seq_t;   -- entries still ahead of each
  fifo_count    : count_t;
  credits       : count_t;
  credit_return : boolean;

  -- DISPATCHER
  phase         : phase_t;
  time_low      : phase_in_tick_t;   -- engine time modulo the longest tick
  shift         : shift_t;
  active_kernel : kernel_t;
  shadow_kernel : kernel_t;
  shadow_shift  : shift_t;
  armed         : boolean;
  pending       : boolean;           -- host write waiting for the next word boundary
  pending_kernel : kernel_t;
  pending_shift : shift_t;
  held_kind     : op_kind_t;         -- OP_EVENT, OP_MARKER or OP_MARK
  held_centre   : centre_t;
  remain        : delta_t;           -- time still to take
  total_ticks   : delta_t;
  big           : boolean;
  pass_kind     : op_kind_t;
  pass_clear    : boolean;
  pass_addr     : addr_t;
  pass_next     : phase_t;
  debt          : debt_t;
  walk          : addr_t;
  swap_clear    : boolean;
  starved       : boolean;           -- last attempt lacked a credit
  waited        : 0..WAIT_LIMIT;

  -- SEQUENTIAL SHADOW
  shadow        : array [neuron_t] of shadow_t;

  -- ISSUE OF THIS CYCLE
  issued        : op_t;

-- GEOMETRY

function lane_neuron(centre : centre_t; lane : lane_t) : -1..LANES*ADDRESSES;
begin
  return centre - LOW + ((lane - centre + LOW + 2 * LANES) % LANES);
end;

function lane_live(centre : centre_t; lane : lane_t) : boolean;
begin
  return lane_neuron(centre, lane) >= 0 & lane_neuron(centre, lane) < NEURONS;
end;

function windowed(kind : op_kind_t) : boolean;
begin
  return kind = OP_EVENT | kind = OP_SCRUB | kind = OP_CLEAR;
end;

function makes_entry(kind : op_kind_t) : boolean;
begin
  return kind = OP_EVENT | kind = OP_MARKER | kind = OP_SWAP | kind = OP_MARK;
end;

function overlap(a : centre_t; b : centre_t) : boolean;
begin
  return a - b < LANES & b - a < LANES;
end;

-- ARITHMETIC

function saturate(value : -4..4) : pot_t;
begin
  if value < POT_MIN then return POT_MIN; endif;
  if value > POT_MAX then return POT_MAX; endif;
  return value;
end;

-- Stand-in for the multiplier: exact at dt = 0, moves one step to zero per tick
function decay(pot : pot_t; dt : 0..STAMPS) : pot_t;
begin
  if dt >= REST then return 0; endif;
  if pot > dt then return pot - dt; endif;
  if -pot > dt then return pot + dt; endif;
  return 0;
end;

function weight(kernel : kernel_t; tap : lane_t) : -1..1;
begin
  if kernel = 0 then return 1; endif;
  return (tap = 0) ? -1 : 1;
end;

function threshold(kernel : kernel_t) : pot_t;
begin
  return (kernel = 0) ? 2 : 1;
end;

function ticks(time : phase_in_tick_t; delta : delta_t; tick_shift : shift_t) : delta_t;
begin
  return ((time + delta) >> tick_shift) - (time >> tick_shift);
end;

function full_delta(index : 0..FULL_INPUTS-1) : delta_t;
begin
  return (index = 0) ? 2 : 11;
end;

-- SHADOW

-- Stamps are kept relative to the current tick, which is always stamp 0. A
-- tick advance moves every stored stamp back, which leaves every dt unchanged.
procedure advance(step : delta_t);
begin
  for n : neuron_t do
    bank[n].stamp := (bank[n].stamp + STAMPS * 4 - step) % STAMPS;
    if shadow[n].age + step >= STAMPS then
      shadow[n].age := STAMPS;
    else
      shadow[n].age := shadow[n].age + step;
    endif;
  endfor;
  for k : slot_t do
    if pipe[k].valid & windowed(pipe[k].kind) then
      pipe[k].stamp := (pipe[k].stamp + STAMPS * 4 - step) % STAMPS;
      if k = 2 then
        for b : lane_t do
          if lane_live(pipe[k].centre, b) then
            pipe[k].lane[b].old_stamp := (pipe[k].lane[b].old_stamp + STAMPS * 4 - step) % STAMPS;
          endif;
        endfor;
      endif;
    endif;
  endfor;
end;

-- Applies one op to the sequential model and records what every lane must write
procedure shadow_apply(var op : op_t);
var n : 0..LANES*ADDRESSES;
var value : pot_t;
var sum : pot_t;
begin
  for b : lane_t do
    if lane_live(op.centre, b) then
      n := lane_neuron(op.centre, b);
      if shadow[n].pot != 0 & shadow[n].age = STAMPS & !(op.kind = OP_CLEAR & op.clear_map) then
        error "live entry read after its stamp wrapped";
      endif;
      value := decay(shadow[n].pot, shadow[n].age);
      switch op.kind
        case OP_EVENT:
          sum := saturate(value + weight(active_kernel, n - op.centre + LOW));
          op.lane[b].exp_write := true;
          op.lane[b].exp_fire := sum >= threshold(active_kernel);
          op.lane[b].exp_pot := op.lane[b].exp_fire ? 0 : sum;
        case OP_SCRUB:
          op.lane[b].exp_write := shadow[n].age >= REST;
          op.lane[b].exp_fire := false;
          op.lane[b].exp_pot := 0;
        case OP_CLEAR:
          op.lane[b].exp_write := op.clear_map | shadow[n].age >= REST;
          op.lane[b].exp_fire := false;
          op.lane[b].exp_pot := 0;
      endswitch;
      if op.lane[b].exp_write then
        shadow[n].pot := op.lane[b].exp_pot;
        shadow[n].age := 0;
      endif;
    endif;
  endfor;
end;

-- DISPATCHER

function stalled(centre : centre_t; stamp : stamp_t) : boolean;
begin
  for k : 1..LOOP_DEPTH-1 do
    if pipe[k].valid & windowed(pipe[k].kind) then
      if overlap(pipe[k].centre, centre) & pipe[k].stamp != stamp then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function swap_in_flight() : boolean;
begin
  for k : 1..LOOP_DEPTH do
    if pipe[k].valid & pipe[k].kind = OP_SWAP then return true; endif;
  endfor;
  return false;
end;

function pipe_busy() : boolean;
begin
  for k : 1..LOOP_DEPTH do
    if pipe[k].valid then return true; endif;
  endfor;
  return false;
end;

-- Places one op in this cycle's issue slot unless a rule holds it
procedure try_issue(kind : op_kind_t; centre : centre_t; wipe : boolean; var placed : boolean);
var op : op_t;
begin
  placed := false;
  undefine op;
  op.valid := true;
  op.kind := kind;
  if swap_in_flight() then return; endif;
  if makes_entry(kind) & credits = 0 then
    starved := true;
    return;
  endif;
  if windowed(kind) then
    op.stamp := 0;
    if stalled(centre, op.stamp) then return; endif;
    op.centre := centre;
    if kind = OP_CLEAR then op.clear_map := wipe; endif;
    shadow_apply(op);
  endif;
  if makes_entry(kind) then
    credits := credits - 1;
    op.seq := fifo_count;
    for k : 1..LOOP_DEPTH do
      if pipe[k].valid & makes_entry(pipe[k].kind) then op.seq := op.seq + 1; endif;
    endfor;
  endif;
  issued := op;
  placed := true;
end;

procedure start_pass(kind : op_kind_t; wipe : boolean; follow : phase_t);
begin
  pass_kind := kind;
  pass_clear := wipe;
  pass_addr := 0;
  pass_next := follow;
  phase := D_PASS;
end;

procedure dispatch(input : input_t);
var done : boolean;
var placed : boolean;
var j : delta_t;
var step : delta_t;
begin
  -- Register writes land between words, so they split the taken stream at one place
  if phase = D_IDLE & pending then
    shadow_kernel := pending_kernel;
    shadow_shift := pending_shift;
    armed := true;
    pending := false;
    undefine pending_kernel;
    undefine pending_shift;
  endif;

  -- Take a word
  if phase = D_IDLE & input > 0 & input <= EVENT_INPUTS + MARKER_INPUTS + FULL_INPUTS then
    if input <= EVENT_INPUTS then
      held_kind := OP_EVENT;
      held_centre := input;
    elsif input <= EVENT_INPUTS + MARKER_INPUTS then
      held_kind := OP_MARKER;
      remain := input - EVENT_INPUTS;
    else
      held_kind := OP_MARK;
      remain := full_delta(input - EVENT_INPUTS - MARKER_INPUTS - 1);
    endif;
    phase := D_BEGIN;
  endif;

  -- Host writes to shadow and arm
  if input > EVENT_INPUTS + MARKER_INPUTS + FULL_INPUTS then
    pending_kernel := 1 - active_kernel;
    if input = INPUTS - 1 then
      pending_shift := SHIFT_MAX - shift;
    else
      pending_shift := shift;
    endif;
    pending := true;
  endif;

  -- Control steps take no cycle; the loop ends at the first issue attempt
  done := false;
  while !done do
    switch phase
      case D_IDLE:
        done := true;

      case D_BEGIN:
        if held_kind = OP_EVENT then
          phase := D_SWAP_CHECK;
        else
          total_ticks := ticks(time_low, remain, shift);
          big := total_ticks >= REST;
          phase := D_STEP;
        endif;

      case D_STEP:
        j := ticks(time_low, remain, shift);
        if !big & j > MAX_STEP then
          step := MAX_STEP << shift;
          time_low := (time_low + step) % TIME_PHASES;
          remain := remain - step;
          advance(MAX_STEP);
          start_pass(OP_SCRUB, false, D_STEP);
        else
          time_low := (time_low + remain) % TIME_PHASES;
          remain := 0;
          advance(j);
          if j >= 1 then debt := SCRUBS_PER_TICK; endif;
          if total_ticks >= 2 then
            start_pass(OP_CLEAR, big, D_DEBT);
          else
            phase := D_DEBT;
          endif;
          undefine remain;
          undefine total_ticks;
          undefine big;
        endif;

      case D_PASS:
        try_issue(pass_kind, LANES * pass_addr + LOW, pass_clear, placed);
        if placed then
          if pass_addr = ADDRESSES - 1 then
            phase := pass_next;
            undefine pass_kind;
            undefine pass_clear;
            undefine pass_addr;
            undefine pass_next;
          else
            pass_addr := pass_addr + 1;
          endif;
        endif;
        done := true;

      case D_DEBT:
        if debt > 0 then
          try_issue(OP_SCRUB, LANES * walk + LOW, false, placed);
          if placed then
            debt := debt - 1;
            walk := (walk + 1) % ADDRESSES;
          endif;
          done := true;
        else
          phase := D_SWAP_CHECK;
        endif;

      case D_SWAP_CHECK:
        phase := armed ? D_SWAP : D_ISSUE;

      case D_SWAP:
        -- The threshold is read at the add stage, so the swap waits for an empty pipeline
        placed := false;
        if !pipe_busy() then try_issue(OP_SWAP, 0, false, placed); endif;
        if placed then
          swap_clear := shadow_shift != shift;
          active_kernel := shadow_kernel;
          shift := shadow_shift;
          armed := false;
          undefine shadow_kernel;
          undefine shadow_shift;
          start_pass(OP_CLEAR, swap_clear, D_ISSUE);
          undefine swap_clear;
        endif;
        done := true;

      case D_ISSUE:
        try_issue(held_kind, held_centre, false, placed);
        if placed then
          phase := D_IDLE;
          undefine held_kind;
          undefine held_centre;
                endif;
        done := true;
    endswitch;
  endwhile;
end;

-- ENGINE

-- Youngest older op in slots 5..7 that writes neuron n, or 0
function forward_slot(n : neuron_t) : 0..SLOTS;
begin
  for k : RESULT_SLOT..SLOTS do
    if pipe[k].valid & windowed(pipe[k].kind) then
      for b : lane_t do
        if lane_live(pipe[k].centre, b) then
          if lane_neuron(pipe[k].centre, b) = n & pipe[k].lane[b].write then
            return k;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return 0;
end;

procedure engine_clock();
var next : array [slot_t] of op_t;
var n : 0..LANES*ADDRESSES;
var k : 0..SLOTS;
var dt : 0..STAMPS;
var sum : pot_t;
begin
  -- History slots keep only what the forwarding compares
  for k2 : RESULT_SLOT+1..SLOTS do
    next[k2] := pipe[k2-1];
    if next[k2].valid then
      undefine next[k2].seq;
      undefine next[k2].clear_map;
      undefine next[k2].kernel;
      for b : lane_t do
        undefine next[k2].lane[b].fire;
        undefine next[k2].lane[b].exp_pot;
        undefine next[k2].lane[b].exp_write;
        undefine next[k2].lane[b].exp_fire;
      endfor;
      if !windowed(next[k2].kind) then
        undefine next[k2];
        next[k2].valid := false;
      endif;
    endif;
  endfor;

  -- Add stage with forwarding after the multiplier
  next[RESULT_SLOT] := pipe[RESULT_SLOT-1];
  if next[RESULT_SLOT].valid & windowed(next[RESULT_SLOT].kind) then
    for b : lane_t do
      if lane_live(next[RESULT_SLOT].centre, b) then
        n := lane_neuron(next[RESULT_SLOT].centre, b);
        k := forward_slot(n);
        if k != 0 then
          if pipe[k].stamp != next[RESULT_SLOT].stamp then
            error "forwarding hazard: older write in flight with another stamp";
          endif;
          next[RESULT_SLOT].lane[b].pot := pipe[k].lane[n % LANES].pot;
          next[RESULT_SLOT].lane[b].rest := false;
        endif;
        switch next[RESULT_SLOT].kind
          case OP_EVENT:
            sum := saturate(next[RESULT_SLOT].lane[b].pot
                   + weight(next[RESULT_SLOT].kernel, n - next[RESULT_SLOT].centre + LOW));
            next[RESULT_SLOT].lane[b].fire := sum >= threshold(engine_kernel);
            next[RESULT_SLOT].lane[b].write := true;
            next[RESULT_SLOT].lane[b].pot := next[RESULT_SLOT].lane[b].fire ? 0 : sum;
          case OP_SCRUB:
            next[RESULT_SLOT].lane[b].fire := false;
            next[RESULT_SLOT].lane[b].write := next[RESULT_SLOT].lane[b].rest;
            next[RESULT_SLOT].lane[b].pot := 0;
          case OP_CLEAR:
            next[RESULT_SLOT].lane[b].fire := false;
            next[RESULT_SLOT].lane[b].write := next[RESULT_SLOT].clear_map | next[RESULT_SLOT].lane[b].rest;
            next[RESULT_SLOT].lane[b].pot := 0;
        endswitch;
        undefine next[RESULT_SLOT].lane[b].rest;

        -- Data against the sequential model
        if next[RESULT_SLOT].lane[b].write != next[RESULT_SLOT].lane[b].exp_write then
          error "lane write differs from the sequential model";
        endif;
        if next[RESULT_SLOT].lane[b].write then
          if next[RESULT_SLOT].lane[b].pot != next[RESULT_SLOT].lane[b].exp_pot then
            error "lane result differs from the sequential model";
          endif;
        else
          undefine next[RESULT_SLOT].lane[b].pot;
        endif;
        if next[RESULT_SLOT].lane[b].fire != next[RESULT_SLOT].lane[b].exp_fire then
          error "fire bit differs from the sequential model";
        endif;
      endif;
    endfor;
  endif;

  -- Fire entry leaves with the result
  if next[RESULT_SLOT].valid & makes_entry(next[RESULT_SLOT].kind) then
    if fifo_count = FIFO_DEPTH then
      error "fire entry pushed into a full FIFO";
    endif;
    fifo[fifo_count] := next[RESULT_SLOT].seq;
    fifo_count := fifo_count + 1;
  endif;

  -- Multiplier
  next[4] := pipe[3];
  next[3] := pipe[2];
  if next[3].valid & windowed(next[3].kind) then
    for b : lane_t do
      if lane_live(next[3].centre, b) then
        dt := (next[3].stamp - next[3].lane[b].old_stamp + STAMPS) % STAMPS;
        next[3].lane[b].rest := dt >= REST;
        next[3].lane[b].pot := decay(next[3].lane[b].pot, dt);
        undefine next[3].lane[b].old_stamp;
      endif;
    endfor;
  endif;

  -- Read stage with forwarding before the multiplier
  next[2] := pipe[1];
  if next[2].valid then
    if next[2].kind = OP_SWAP then
      engine_kernel := active_kernel;
    endif;
    if windowed(next[2].kind) then
      next[2].kernel := engine_kernel;
      for b : lane_t do
        if lane_live(next[2].centre, b) then
          n := lane_neuron(next[2].centre, b);
          k := 0;
          if pipe[RESULT_SLOT].valid & windowed(pipe[RESULT_SLOT].kind) then
            if lane_live(pipe[RESULT_SLOT].centre, b) then
              if lane_neuron(pipe[RESULT_SLOT].centre, b) = n & pipe[RESULT_SLOT].lane[b].write then
                k := RESULT_SLOT;
              endif;
            endif;
          endif;
          if k != 0 then
            next[2].lane[b].pot := pipe[RESULT_SLOT].lane[b].pot;
            next[2].lane[b].old_stamp := pipe[RESULT_SLOT].stamp;
          else
            next[2].lane[b].pot := bank[n].pot;
            next[2].lane[b].old_stamp := bank[n].stamp;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- Write stage, after the read so that a read in the same cycle sees the old entry
  if pipe[RESULT_SLOT].valid & windowed(pipe[RESULT_SLOT].kind) then
    for b : lane_t do
      if lane_live(pipe[RESULT_SLOT].centre, b) then
        if pipe[RESULT_SLOT].lane[b].write then
          n := lane_neuron(pipe[RESULT_SLOT].centre, b);
          bank[n].pot := pipe[RESULT_SLOT].lane[b].pot;
          bank[n].stamp := pipe[RESULT_SLOT].stamp;
        endif;
      endif;
    endfor;
  endif;

  next[1] := issued;
  pipe := next;
end;

-- Neuron n of the bank agrees with the sequential model
function bank_matches(n : neuron_t) : boolean;
begin
  if bank[n].pot != shadow[n].pot then return false; endif;
  if shadow[n].age < STAMPS then
    return bank[n].stamp = (STAMPS - shadow[n].age) % STAMPS;
  endif;
  return true;
end;

function quiescent() : boolean;
begin
  return phase = D_IDLE & !pipe_busy() & !pipe[RESULT_SLOT].valid;
end;

-- INITIAL STATE

startstate
begin
  for n : neuron_t do
    bank[n].pot := 0;
    bank[n].stamp := 0;
    shadow[n].pot := 0;
    shadow[n].age := 0;
  endfor;
  for k : slot_t do
    undefine pipe[k];
    pipe[k].valid := false;
  endfor;
  engine_kernel := 0;
  undefine fifo;
  fifo_count := 0;
  credits := FIFO_DEPTH;
  credit_return := false;
  phase := D_IDLE;
  time_low := 0;
  shift := 0;
  active_kernel := 0;
  undefine shadow_kernel;
  undefine shadow_shift;
  armed := false;
  pending := false;
  undefine pending_kernel;
  undefine pending_shift;
  undefine held_kind;
  undefine held_centre;
  undefine remain;
  undefine total_ticks;
  undefine big;
  undefine pass_kind;
  undefine pass_clear;
  undefine pass_addr;
  undefine pass_next;
  debt := 0;
  walk := 0;
  undefine swap_clear;
  undefine starved;
  waited := 0;
  undefine issued;
end;

-- CLOCK

ruleset input : input_t; pop : boolean do
  rule "cycle"
    (input = 0
     | (input <= EVENT_INPUTS + MARKER_INPUTS + FULL_INPUTS & phase = D_IDLE)
     | (input > EVENT_INPUTS + MARKER_INPUTS + FULL_INPUTS & !armed & !pending))
    & (!pop | fifo_count > 0)
  ==>
  begin
    undefine issued;
    issued.valid := false;

    -- Credits returned last cycle are usable now
    if credit_return then
      if credits = FIFO_DEPTH then error "credit returned with no entry outstanding"; endif;
      credits := credits + 1;
    endif;
    credit_return := false;

    -- Consumer pops the head in issue order
    if pop then
      if fifo[0] != 0 then error "fire entry out of issue order"; endif;
      for i : 0..FIFO_DEPTH-1 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[(i + 1) % FIFO_DEPTH] - 1;
        else
          undefine fifo[i];
        endif;
      endfor;
      for k : 1..LOOP_DEPTH do
        if pipe[k].valid & makes_entry(pipe[k].kind) then pipe[k].seq := pipe[k].seq - 1; endif;
      endfor;
      fifo_count := fifo_count - 1;
      credit_return := true;
    endif;

    starved := false;
    dispatch(input);

    -- Deadlock: a held op waits only for a credit or for a bounded number of cycles
    if phase != D_IDLE & !issued.valid & !starved then
      if waited = WAIT_LIMIT then error "dispatcher stuck with no credit missing"; endif;
      waited := waited + 1;
    else
      waited := 0;
    endif;
    undefine starved;

    engine_clock();
    undefine issued;
  end;
end;

-- PROPERTIES

invariant "drained bank equals the sequential model"
  quiescent() -> forall n : neuron_t do bank_matches(n) endforall;

invariant "no live entry ages past the stamp range"
  quiescent() -> forall n : neuron_t do shadow[n].pot != 0 -> shadow[n].age < STAMPS endforall;

invariant "credits, FIFO and ops in flight add up"
  credits + fifo_count + (credit_return ? 1 : 0)
  + (pipe[1].valid & makes_entry(pipe[1].kind) ? 1 : 0)
  + (pipe[2].valid & makes_entry(pipe[2].kind) ? 1 : 0)
  + (pipe[3].valid & makes_entry(pipe[3].kind) ? 1 : 0)
  + (pipe[4].valid & makes_entry(pipe[4].kind) ? 1 : 0) = FIFO_DEPTH;

