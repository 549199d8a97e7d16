Feature module specification
============================

The module turns sensor events into edge and corner features with a 5x5
convolutional spiking layer. Each sensor head sends 320x240 events over an
LVDS link. The receiver pools them two by two to 160x120, the shell stamps
them with module time and queues them, and the dispatcher issues them in a
fixed order to four engines, one per feature map. Each engine has 25 lanes,
and each lane owns one bank of membrane potentials. Fired neurons leave as
32-bit feature words over the synchronous FIFO bridge, which also carries the
host's register bus.

One source builds two images. The mono image feeds one sensor to all four
maps. The stereo image feeds sensor A to maps 0 and 1 (group 0) and sensor B
to maps 2 and 3 (group 1), and merges the two groups' output in time order.
Pins, clocks, floorplan regions and the shell are the same in both.

Word formats and the register map are in `Formats <formats.rst>`__, rates,
buffers and budgets in `Rates and buffers <rates.rst>`__, and modes and resets
in `Operation <operation.rst>`__.

Units and resources
-------------------

The table gives each unit with the specification's estimate and ours. Our LUT
figures are estimates derived in the sections named. The synthesis report
gives the measured figure beside each, and nothing is padded or cut to meet
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 12 8 8 18

   * - Unit
     - Count
     - LUTs, specified
     - LUTs, our estimate
     - EBR
     - MULT18
     - Derived in
   * - Lane engine, 25 lanes with state banks
     - 4
     - 26,000
     - 41,000
     - 100
     - 100
     - `Lane cost`_
   * - Kernel store and window addressing
     - 4
     - 4,800
     - 7,600
     - 8
     - 0
     - `Kernel store`_
   * - Event dispatcher
     - 1
     - 2,500
     - 2,500
     - 4
     - 0
     - `Event dispatcher`_
   * - Sensor link receiver, pooling, timestamps
     - 2
     - 3,600
     - 3,600
     - 8
     - 0
     - Rates and buffers
   * - HyperRAM controller and spill queue
     - 2
     - 3,400
     - 3,400
     - 8
     - 0
     - Rates and buffers
   * - Output merger, bridge and register bus
     - 1
     - 3,000
     - 3,000
     - 10
     - 0
     - Operation
   * - Link monitor, status and reboot
     - 1
     - 1,200
     - 1,200
     - 2
     - 0
     - Operation
   * - Total
     -
     - 44,500
     - 62,300
     - 140
     - 100
     -

The device has 83,640 LUT4, 208 EBR and 156 MULT18X18D. Our estimate is 74%
of the LUTs. The lanes and the kernel store are over their shares, and the
sections below show where the extra logic sits. The RAM and multiplier
columns are the specification's budget. We expect about 120 block RAMs in
either image: 100 state banks, 4 crossing FIFOs, 8 bypass queue blocks, 6 or
7 in the output path and a few small tables.

Neuron state and time
---------------------

State entry
~~~~~~~~~~~

A neuron's whole state is one 18-bit entry, so that a bank is one 1024x18
EBR and a read-modify-write touches one word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [17:7]
     - potential
     - Two's complement, -1024 to 1023. Rest is 0.
   * - [6:0]
     - stamp
     - The map's tick, modulo 128, at the last write.

A bank holds 768 of its 1024 words (32 block columns by 24 block rows), so
75% of each state EBR is used.

Ticks and decay
~~~~~~~~~~~~~~~

Each map has a tick of 2\ :sup:`s` microseconds, with the shift s set per map
from 4 to 11. The tick therefore runs from 16 us to 2048 us. The stamp of an
operation for map m is (engine time >> s\ :sub:`m`) mod 128.

The potential decays by 2\ :sup:`-1/8` per tick. After dt ticks the factor is
2\ :sup:`-dt/8` = f(dt mod 8) x 2\ :sup:`-(dt >> 3)`, with f taken from an
eight-entry table. The time constant follows from
e\ :sup:`-dt/tau` = 2\ :sup:`-dt/8`, so tau = 8 / ln 2 = 11.5 ticks. That is
185 us at the fastest tick and 23.6 ms at the slowest.

Rest rule
~~~~~~~~~

An entry with dt of 96 or more is at rest and decays to exactly 0. At dt = 96
the factor is 2\ :sup:`-12`, so even a potential of -1024 decays to 0.25 in
magnitude before rounding. Stochastic rounding would give 0 or one step with
probability at most a quarter, and forcing 0 costs at most that one step.
The remaining 32 stamp values are the headroom that keeps stamps from
aliasing, as derived next.

Scrubs and stamp aliasing
~~~~~~~~~~~~~~~~~~~~~~~~~

A 7-bit stamp cannot tell an age of a ticks from a + 128. Every entry must
therefore be looked at before its age reaches 128. Scrub operations do this.
A scrub reads the 25 entries of one address, writes (0, stamp) to those at
rest and leaves the others alone.

The dispatcher adds 48 scrubs to its debt each time the tick of the group's
fastest map advances, and issues them ahead of other work while the debt is
positive. It walks addresses 0 to 767 cyclically, so a full pass takes
768 / 48 = 16 ticks of the fastest map. At a 16 us tick this costs
48 of 1,200 eng cycles, or 4%. Slower maps see a full pass in fewer of their
own ticks.

The worst age at a visit is bounded as follows.

- An entry that a scrub leaves alone has an age of at most 95.
- The next scrub of its address comes at most 16 ticks later.
- Between the two visits time can also take one jump of at most 15 ticks
  without a step. Larger jumps are taken by the rule in the next section,
  which scrubs every address at each step.

The worst age at the next visit is 95 + 16 + 15 = 126, below 128. The visit
sees the true age, finds it at rest and writes (0, stamp). Scrubs use no
random bits and write only what a later update would compute anyway, so
results never depend on when scrubs run.

Time advance and jumps
~~~~~~~~~~~~~~~~~~~~~~

Engine time moves when the group issues a marker or a full-time word. For a
move from Tc to Tn the jump of map m is
j\ :sub:`m` = (Tn >> s\ :sub:`m`) - (Tc >> s\ :sub:`m`), in unsigned 32-bit
arithmetic. A map with j\ :sub:`m` of 96 or more is a big map. All of its
entries are at rest at Tn, whatever their stamps say.

The dispatcher applies these rules in order.

1. While some map that is not big has j\ :sub:`m`\ (Tc to Tn) > 15, it moves
   Tc to min(Tn, Tc + (15 << s)), with s the smallest shift among those maps,
   and runs a full 768-address scrub pass at the new Tc.
2. It then takes Tn. If any map had j\ :sub:`m` of 2 or more, it runs one full
   pass of clear operations at Tn, with the clear bit set for the big maps.
   A clear writes (0, stamp) unconditionally in the maps with their bit set
   and acts as a scrub in the others.

Big maps get one clear pass instead of steps. This matters for long gaps.
An hour is 3.6 x 10\ :sup:`9` us, or 225 M ticks at 16 us. Stepping 15 ticks
at a time would take 15 M passes of 768 cycles, about 154 s of engine time,
while input waited. The clear pass takes 768 cycles (10.2 us).

Steps are bounded because a stepped map is not big. Its jump is at most 95
ticks, so it needs at most 6 steps to fall to 15 or less. By then every
slower map has at most 9 ticks left, so the worst time move costs
6 scrub passes and one clear pass, 7 x 768 = 5,376 cycles or 72 us.

A full-time word older than engine time is taken as a forward move across
the 2\ :sup:`32` wrap, as the model does. Every map is cleared in one pass
and engine time takes the new value. After an engine reset the first
full-time word sets engine time directly, because the reset has already
cleared every bank.

Lane pipeline
-------------

Banks and window mapping
~~~~~~~~~~~~~~~~~~~~~~~~

Neuron (X, Y) of a map lives in lane b = 5(X mod 5) + (Y mod 5) at address
24(X div 5) + (Y div 5). Every 5x5 window meets each bank exactly once, so an
event is one read-modify-write in each of the 25 lanes.

For an event at (x, y), let q = floor((x - 2) / 5) and r = (x - 2) mod 5,
with r from 0 to 4. Lane row rx covers X = 5(q + c) + rx, where c is 1 when
rx < r and 0 otherwise, and the same rule gives Y for lane column ry. The
lane's tap is (i, j) = (X - x + 2, Y - y + 2), and its weight is
kernel[pol][5i + j]. A lane whose X is outside
0 to 159 or whose Y is outside 0 to 119 is clipped. A clipped lane writes
nothing and never fires, but its generator still steps.

Stages
~~~~~~

Every lane runs the same pipeline, and the pipeline never stalls. The stages
are listed by function. The cycle placement is fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Function
   * - Broadcast
     - Registered operation from the group hub to the engine.
   * - Window
     - Window origin, lane addresses, clip flags, rotated tap weights.
   * - Read
     - Bank read at the lane address.
   * - Elapsed ticks
     - dt = (op stamp - entry stamp) mod 128, rest test, fraction lookup.
   * - Multiply
     - Potential times fraction in the lane's MULT18X18D.
   * - Round
     - Arithmetic shift by dt >> 3, add of the lane's 16 random bits.
   * - Add and fire
     - Saturating add of the weight, threshold compare, fire.
   * - Write back
     - Bank write of the new entry, fire bit to the fire-mask entry.

An operation that touches an entry still in flight takes its value from one
of two forwarding points.

- Before the multiplier. The result of an operation issued 4 or more cycles
  earlier, whose write has not yet reached the bank, replaces the bank data
  and is decayed by the normal path. This covers any stamp.
- After the multiplier. The result of an operation issued 1 to 3 cycles
  earlier replaces the decayed value at the adder. This is only correct when
  the two stamps are equal, because the decay at dt = 0 is the identity.

The loop depth, LOOP_DEPTH = 4, is the smallest issue distance at which an
operation can take any stamp. It sets the stall rule below.

Stall rule
~~~~~~~~~~

Two operations overlap when their windows share a neuron, that is when
\|dx| <= 4 and \|dy| <= 4, with a scrub or clear taken at its block centre.
The dispatcher holds an operation that overlaps one issued fewer than 4 cycles
earlier with a different stamp vector. Operations with the same stamp vector
may be issued in consecutive cycles. The engine then gives the sequential
result for every operation sequence the dispatcher can issue.

Stamp vectors change only when the tick of some map advances, and every tick
boundary is also a boundary of the group's fastest map. A group therefore
stalls at most 3 cycles per tick of its fastest map, whatever the event
pattern. Dense neighbour bursts inside one tick do not stall at all. Stall
cycles are counted per channel, and the measured hazard rate is reported from
the full-length runs of both images.

Decay and stochastic rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fraction table holds round(65536 x 2\ :sup:`-k/8`). Entry 0 is exactly
one, so that a same-tick update leaves the potential unchanged.

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - f(k)
     - 65536
     - 60097
     - 55109
     - 50535
     - 46341
     - 42495
     - 38968
     - 35734

For an entry (pot, stamp) and an operation stamp, the lane computes:

- dt = (op stamp - stamp) mod 128, k = dt mod 8, s = dt >> 3,
- p = pot x f(k), signed, 27 bits,
- q = p >>> s,
- decayed = (q + r) >>> 16, with r the lane's 16 random bits for this event,
- decayed = 0 instead when dt >= 96.

Adding uniform random bits below the binary point before truncation rounds
stochastically. The expected result equals the exact product, so small
potentials still decay to rest instead of sticking one step away from it.
The method follows "FeNN: A RISC-V vector processor for Spiking Neural
Network acceleration", Section II-B2, which adds the random bits inside the
multiply-accumulate before the fixed-point shift.

Saturation, fire and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane adds the 8-bit signed weight and saturates the sum to -1024 to 1023.
If the sum is at or above the map's threshold, the lane fires and writes
(0, stamp). Otherwise it writes (sum, stamp). The threshold is an 11-bit
signed value per map with reset value 256.

Because every add saturates, the result depends on the order in which events
reach a neuron. The dispatcher issues operations in one fixed order and the
engine keeps it per neuron, which is the order-preserving delivery argued in
"FPGAFly: A 166.7k-Neuron Fruit-Fly Connectome on One FPGA via Deferred Spike
Expansion and Shared-Codeword States", Section II. The bit-exact model then
matches the RTL bit for bit under any stall pattern.

Random generator
~~~~~~~~~~~~~~~~

Each lane has a Xoroshiro32++ generator with 16-bit halves s0 and s1 and
parameters (a, b, c, d) = (13, 5, 10, 9), the generator used in "FeNN: A
RISC-V vector processor for Spiking Neural Network acceleration",
Section II-B2. One step returns r and updates the state:

- r = rotl(s0 + s1, 9) + s0,
- t = s1 xor s0,
- s0 = rotl(s0, 13) xor t xor (t << 5),
- s1 = rotl(t, 10).

All arithmetic is modulo 2\ :sup:`16`. The seed of map m, lane b is
n = 0x9E3779B9 x (25m + b + 1) mod 2\ :sup:`32`, with s0 = n[15:0] and
s1 = n[31:16]. The multiplier is odd, so no seed of the 100 lanes is zero.
A generator steps exactly once for every event issued to its engine, clipped
or not, and never for scrubs, clears, markers, swaps or bubbles. An engine
reset reloads the seeds. The first outputs serve as check values.

.. list-table::
   :header-rows: 1

   * - Map, lane
     - s0, s1 after reset
     - First three outputs
   * - 0, 0
     - 0x79B9, 0x9E37
     - 0x59E8, 0x6863, 0xDF52
   * - 0, 24
     - 0xE311, 0x736A
     - 0xD9BD, 0x189C, 0xF5D6
   * - 3, 24
     - 0x8C44, 0xCDAB
     - 0x6AF7, 0x0ADC, 0xA2AC

Lane cost
~~~~~~~~~

The specification's share is 26,000 / 100 = 260 LUTs per lane. Our estimate
counts a carry-chain bit as one LUT.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - Logic
     - LUTs
   * - Generator, two 16-bit adds and the state update
     - 64
   * - Forwarding compares, 6 x 10-bit address
     - 42
   * - Forwarding selects, 18 bits before and 11 bits after the multiplier
     - 76
   * - dt subtract, rest test and fraction table
     - 27
   * - Shift of the 27-bit product by 0 to 11, four levels
     - 108
   * - Rounding add, 27 bits
     - 28
   * - Weight add, saturation, threshold compare, fire select
     - 46
   * - Write port select for the reset clear, control
     - 20
   * - Total
     - 411

The estimate is about 1.6 times the share, or 41,000 LUTs for 100 lanes. The
shifter and the forwarding selects are the largest items. The multiply uses
the lane's MULT18X18D (11 x 17 bits), and the bank uses one EBR, so those
columns are exactly at budget.

Kernel store
------------

Each engine has a kernel store that holds two kernels (one per polarity) of
25 signed 8-bit taps and the threshold. It rotates the active kernel to the
event's window and hands every lane its weight, address and clip flag. The
tick shifts are held by the dispatcher, which computes the stamps, and are
swapped with the kernels.

Sets and swap
~~~~~~~~~~~~~

The store has a shadow set, which the host writes, and an active set, which
the lanes use. Both are held in registers, because every tap is read on every
cycle and a swap copies the whole set at once.

A swap is armed with a module time (R_SWAP_TIME, then R_SWAP_ARM with one bit
per group). The group applies it before the first event, marker or mark
operation whose time is at or after the swap time. It then:

1. leaves at least 16 idle cycles, so that no operation with the old set is
   in flight,
2. copies shadow to active (taps, threshold and tick shift) for its maps,
3. issues a swap operation whose aux field names the maps whose tick shift
   changed, which reaches the output as OW_SWAP,
4. leaves at least 16 idle cycles,
5. runs a full pass of clear operations with the clear bit set for those maps,
   at the new stamps.

The clear is needed because the stored stamps are in the old tick unit. A
neuron at 800 stamped under a 2,048 us tick would read dt = 60 under a 16 us
tick one microsecond later and decay to about 4. After the clear every entry
of a changed map is (0, new stamp), in the RTL and in the model alike. A swap
with its clear pass costs about 800 cycles (10.7 us) of issue time.

Rotation and addressing
~~~~~~~~~~~~~~~~~~~~~~~

Lane row rx takes tap row i = (rx - x + 2) mod 5, and lane column ry takes
tap column j = (ry - y + 2) mod 5. The store therefore selects the kernel of
the event's polarity and rotates it twice, by (x - 2) mod 5 over the rows and
by (y - 2) mod 5 over the columns. Window addressing finds the block column
and row of each lane row and column, the clip flags, and the 25 addresses.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - Logic
     - LUTs
   * - Polarity select, 200 bits
     - 200
   * - Row rotation, 5:1 on 200 bits
     - 600
   * - Column rotation, 5:1 on 200 bits
     - 600
   * - Window addressing, clip flags, 25 address adders
     - about 500
   * - Total per engine
     - about 1,900

The share is 4,800 / 4 = 1,200 LUTs per engine, so the store is about
700 LUTs over it per engine. The store must use no multiplier and no block
RAM, so the address scale by 24 is built from shifts and adds and its small
tables from LUTs. The engine regions of the floorplan hold exactly the 25
MULT18 and 25 EBR sites that the lanes need in two of the four engines.

Event dispatcher
----------------

The dispatcher takes channel words from the two hr to eng crossings and
issues at most one operation per group per cycle into a registered broadcast
tree (dispatcher, group hubs, engines). In stereo, group g takes channel g.
In mono, group 0 takes the channel selected by R_SOURCE and the other
channel is read at full rate and discarded, with its time tracked.

Order and time
~~~~~~~~~~~~~~

- Engine time is the time of the latest marker or full-time word issued by the
  group. A marker's 13 bits unwrap against engine time, and an event's
  operation time is engine time.
- Operations leave in the order of the channel words, apart from scrubs,
  clears and swaps inserted by the rules of this note.
- Full-time words are issued as mark operations (aux = kind) after the time
  rules have run.
- A register write accepted in cycle c affects words taken in cycle c + 1 and
  later.

Credits
~~~~~~~

Each group has a fire-mask FIFO of 512 entries. Events, markers, swaps and
marks each make one entry, so the dispatcher issues them only with a credit.
Each entry popped by the merger returns one credit. Scrubs and clears make no
entry and need no credit. The FIFO depth is derived in
`Rates and buffers <rates.rst>`__.

Cost
~~~~

The dispatcher holds per group the last three operations' windows and stamp
vectors for the stall rule, engine time, the scrub address and debt, the jump
stepper, the swap state and the source switch state. None of the rules needs
block RAM. We keep the specification's 2,500 LUTs as our estimate.

Protocol model
--------------

The lane pipeline and dispatcher have a Murphi model, run by ``make model``,
that executes the stall and forwarding rules of this note cycle by cycle. It
checks that:

- every lane write and fire bit equals that of a sequential model, and a
  drained bank equals the sequential bank,
- no operation forwards from an older write with another stamp,
- no live entry is read after its stamp has wrapped,
- fire entries leave in issue order, the FIFO never overflows and credits,
  entries and operations in flight add up,
- no state deadlocks.

To stay within five minutes it uses a strip of 4 neurons with 3-wide
windows over 2 addresses, stamps modulo 8 with rest at 5, potentials from -2
to 3 and one scrub per tick, so that a full scrub walk relates to the stamp
range as the real 768 addresses at 48 per tick do. It leaves out:

- more than one map, so a stamp vector is a single stamp,
- the real decay arithmetic and the generators,
- the 16-cycle gaps around a swap (the model uses the pipeline depth) and
  swap times later than engine time,
- 13-bit and 32-bit time words, so marker unwrapping, engine reset, the
  reset clear and the mono source switch are not modelled.

The spill queue has no model yet, because its ring controller is not built.
