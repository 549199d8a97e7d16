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

The table gives each unit with the specification's estimate, ours, and the
synthesized figure of the mono image in the release run of commit cc8ad58.
Our LUT figures are estimates derived in the sections named, and nothing is padded or cut to meet an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 7 11 11 11 7 7 16

   * - Unit
     - Count
     - LUTs, specified
     - LUTs, our estimate
     - LUT4, synthesized
     - EBR
     - MULT18
     - Derived in
   * - Lane engine, 25 lanes with state banks
     - 4
     - 26,000
     - 41,000
     - 36,772
     - 100
     - 100
     - `Lane cost`_
   * - Kernel store and window addressing
     - 4
     - 4,800
     - 7,600
     - 9,404
     - 8
     - 0
     - `Kernel store`_
   * - Event dispatcher
     - 1
     - 2,500
     - 2,500
     - 3,194
     - 4
     - 0
     - `Event dispatcher`_
   * - Sensor link receiver, pooling, timestamps
     - 2
     - 3,600
     - 3,600
     - 3,102
     - 8
     - 0
     - Rates and buffers
   * - HyperRAM controller and spill queue
     - 2
     - 3,400
     - 3,400
     - 5,132
     - 8
     - 0
     - Rates and buffers
   * - Output merger, bridge and register bus
     - 1
     - 3,000
     - 3,000
     - 2,718
     - 10
     - 0
     - Operation
   * - Link monitor, status and reboot
     - 1
     - 1,200
     - 1,200
     - 781
     - 2
     - 0
     - Operation
   * - Total
     -
     - 44,500
     - 62,300
     - 61,109
     - 140
     - 100
     -

The synthesized column comes from yosys ``synth_ecp5 -nowidelut`` of the
whole design, split by unit with
``python3 scripts/utilization.py build/<image>/synth/utilization.txt``. It
counts LUT4 equivalents, with a CCU2C carry cell as two. The total includes
a few LUTs of top-level glue. The RAM and multiplier columns are the
specification's budget. Synthesis of the stereo image gives 62,958 LUT4 and
123 EBR. After packing, seed 1 of the same release run gives the following.

.. list-table::
   :header-rows: 1

   * - Image
     - LUT4
     - FF
     - EBR
     - MULT18X18D
   * - mono
     - 66,271
     - 55,690
     - 122
     - 100
   * - stereo
     - 68,418
     - 57,851
     - 123
     - 100

The device has 83,640 LUT4, 208 EBR and 156 MULT18X18D. The specification's
LUT estimate is missed. Synthesis gives 61,109 (mono) and 62,958 (stereo)
LUT4 against 44,500, and packing takes 79% and 82% of the device. Most of the
excess sits in two units.

- The lanes carry their generator and rounding adds on carry chains, and
  each CCU2C counts as two LUT4. They come to 36,772 against 26,000.
- Each kernel store also holds the forwarding match that its 25 lanes share
  (see `Rotation and addressing`_), and comes to 9,404 against 4,800.

The dispatcher is 28% over its share, and the two HyperRAM controllers with
their spill queues (stamping, bypass queue, staging, ring and prefetch
buffers, read side) are 51% over theirs, at 5,132 against 3,400. The
receivers, the output path and the monitor are under theirs. Block RAM and
multipliers stay within the budget.

Unit timing
~~~~~~~~~~~

Each timing-critical unit is also placed and routed on its own with
nextpnr-ecp5 ``--out-of-context`` and the static placer. The scripts are in
``synth/``. These runs leave out the floorplan, the I/O cells and the routes
between units, so they show only how far each unit is from its clock.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 30

   * - Unit
     - Script
     - Design clock, MHz
     - Fmax, MHz
   * - engine (one map)
     - ``ooc_engine.sh``
     - 75
     - 119 to 127 over seeds 1 to 3
   * - dispatcher, mono
     - ``ooc_dispatcher.sh``
     - 75
     - 95.8 to 99.0 over seeds 1 to 3, with the region mask
   * - dispatcher, stereo
     - ``ooc_dispatcher.sh``
     - 75
     - 101.1 to 108.7 over seeds 1 to 3, with the region mask
   * - output_merger, mono
     - ``ooc_output.sh``
     - 75
     - 97.4 on seed 1, with the region mask and limit
   * - output_merger, stereo
     - ``ooc_output.sh``
     - 75
     - 103.3 on seed 1, with the region mask and limit
   * - usb_bridge
     - ``ooc_output.sh``
     - 100
     - 165, with its pin registers left in the fabric
   * - reg_master
     - ``ooc_output.sh``
     - 100
     - 187 or more
   * - link_rx
     - ``ooc_shell.sh``
     - 100
     - 153
   * - channel_path
     - ``ooc_shell.sh``
     - 100
     - 142
   * - hyperram_ctrl
     - ``ooc_hyperram.sh``
     - 100
     - 145

The aim is a third above the design clock, which a full device takes back.
With the region mask and limit the mono dispatcher and merger miss it by up
to 4% (100 MHz for eng_clk). The dispatcher's worst path is the word decode
into the source switch compare, which is older than the mask, and the
merger's runs from the expander's remaining fire mask through the head's
single-lane test.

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

- An entry that a visit leaves alone has an age of at most 95.
- With single-tick advances its address comes round again after 16 ticks,
  so at most 15 ticks pass before the tick whose scrubs visit it.
- A move of 2 ticks or more ends in a full pass, and a stepped move runs a
  full pass after every step of at most 15 ticks (next section).

The rule is (REST_DT - 1) + (walk period - 1) + largest step < 128, and
here 95 + 15 + 15 = 125, which leaves a margin of two ticks. The visit sees the
true age, finds it at rest and writes (0, stamp). Scrubs use no random bits
and write only what a later update would compute anyway, so results never
depend on when scrubs run.

Time advance and jumps
~~~~~~~~~~~~~~~~~~~~~~

Module time and engine time are 32-bit microsecond counts, so they wrap
every 2\ :sup:`32` us (71.6 minutes). Every comparison of two times uses
serial-number order: a is at or after b when
(a - b) mod 2\ :sup:`32` < 2\ :sup:`31`. The wrap is therefore seamless,
but a full-time word more than 2\ :sup:`31` us behind cannot be told from
one ahead, and is taken as ahead.

Engine time moves when the group issues a marker or a full-time word. For a
move from Tc to Tn the jump of map m is
j\ :sub:`m` = (Tn >> s\ :sub:`m`) - (Tc >> s\ :sub:`m`), modulo
2\ :sup:`32`. A map with j\ :sub:`m` of 96 or more is a big map. All of its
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

Engine time never moves back. A full-time word behind the channel's time
is issued at the channel's time. After an engine reset the first full-time
word sets engine time directly, because the reset has already cleared every
bank.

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

The pipeline never stalls. Counted from the dispatcher's output register,
an operation passes these stages, where "d ahead" names the operation issued
d cycles earlier.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Unit
     - Function
   * - Hub
     - op_hub
     - One register per engine pair, between the dispatcher and the engines.
       The kernel shadow writes pass the same register and take a second
       one in the kernel store.
   * - Input
     - engine
     - Operation register. Operations are dropped here while clear_busy is
       asserted.
   * - K0
     - kernel store
     - Window origin quotients (x - 2) div 5 and (y - 2) div 5, by shift
       and add.
   * - K1
     - kernel store
     - Remainders (mod 5) and window base.
   * - K2
     - kernel store
     - Block column and row of each lane row and column, clip flags, row
       rotation of the kernel.
   * - K3
     - kernel store
     - Lane addresses, column rotation into lane weights, forwarding matches
       for distances 1 to 6.
   * - L0
     - lane
     - Bank read address.
   * - L1
     - lane
     - Bank data, forwarding from 5 and 6 ahead.
   * - L2
     - lane
     - Forwarding from 4 ahead, dt and rest test, prescale by
       2\ :sup:`3 - (s mod 4)`, fraction lookup.
   * - L3
     - lane
     - Multiply in the MULT18X18D, generator step.
   * - L4
     - lane
     - Shift by 3, 7 or 11, add of the random bits, forwarding from 2 and 3
       ahead, weight minus threshold.
   * - L5
     - lane
     - Forwarding from 1 ahead, weight add, saturation, threshold compare,
       fire.
   * - L6
     - lane
     - Bank write of the new entry.

The fire mask is registered at the end of L5, and the fire entry leaves the
engine 11 cycles after the operation reaches the engine's input.

An operation that touches an entry still in flight takes the value of the
youngest older operation that writes that neuron. An operation that did not
write (a scrub that found a live entry) is never a source.

- Before the multiplier, the results of operations 4 to 6 ahead replace the
  bank data together with their stamp, and the normal decay path handles
  any stamp difference.
- After the multiplier, the results of operations 1 to 3 ahead replace the
  decayed value. This is only correct when the two stamps are equal,
  because the decay at dt = 0 is the identity.

A scrub or clear takes its rest test after the forwarding at L4 and L5. A
same-stamp result forwarded there is live, so the scrub does not write.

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

Stamp vectors change only at a time word, a step of the time rules or a
swap. The group spends five idle issue cycles on each time word and step
(see `Event dispatcher`_), and at least 16 on each side of a swap. When
nothing holds the issue, the last operation before a change and the first
after it are therefore at least 6 cycles apart. Stalls arise only when
issue has been held (for a credit or for clear_busy) with operations queued,
and then cost at most 3 cycles per change. Dense neighbour bursts inside one
tick do not stall at all. Stall cycles are counted per channel in
R_STALLS_x. Idle cycles, in which work waits but nothing issues and no stall
is counted, go to R_IDLE_x. The issue model predicts both counters from the
stamped stream, the take cycles and the fire-mask FIFO pops, and its figures
and the measured ones are given in `Rates and buffers <rates.rst>`__.

The issue model follows the dispatcher cycle by cycle up to the credit count.
It does not follow the output side. When an entry leaves the fire-mask FIFO
depends on the fire masks of the entries ahead of it, on the stereo merge, on
the output FIFO's crossing into usb_clk, which drifts against eng_clk, and on
the bridge and the host. Compared with a run, the model therefore takes the
cycle of every pop (credit_return) from the testbench's tap log and returns
the credit at the end of that cycle, as the dispatcher does. Run on its own,
it returns each credit 16 cycles after its entry issues, which holds only
while the host takes words freely.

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

Accuracy
~~~~~~~~

``build/model/snn_figures`` (``model/snn_figures.cpp``) runs the bit-exact
model beside a floating-point layer with exact exponential decay on
fixed-seed scenes of 60 ms in the mono image. After every event it compares
each potential of the event's window. A reference spike counts as matched
when the model fires on the same neuron within 1 us. Every map has
threshold 160.

.. list-table::
   :header-rows: 1
   :widths: 20 18 9 12 10 9 12

   * - Scene
     - Kernel
     - Tick, us
     - Mean abs error
     - RMS error
     - Max error
     - Spikes matched
   * - moving edges
     - vertical edge
     - 32
     - 3.00
     - 14.1
     - 160
     - 0.9893
   * - moving edges
     - horizontal edge
     - 32
     - 0.93
     - 5.0
     - 160
     - 0.9841
   * - moving edges
     - corner
     - 32
     - 1.27
     - 7.2
     - 160
     - 0.9925
   * - moving edges
     - corner
     - 128
     - 1.17
     - 7.5
     - 160
     - 0.9989
   * - moving corners
     - corner
     - 32
     - 1.06
     - 6.2
     - 160
     - 0.9924
   * - dense bursts
     - all four maps
     - 32, 128
     - 0.27 to 1.32
     - 4.6 to 10.6
     - 160
     - 1.0000

The mean signed error lies between -0.17 and +0.01 in every row, so the
stochastic rounding shows no bias. The maximum of 160 is one threshold,
seen where one side fires and the other does not.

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

The estimate is about 1.6 times the share, or 41,000 LUTs for 100 lanes.
Synthesis gives 36,772, below our estimate and 41% over the share. The RTL
splits the shift in the table above. The potential is prescaled by 0 to 3
bits ahead of the multiplier, which leaves a 3:1 shift by 3, 7 or 11 bits
after it. The multiply uses the lane's MULT18X18D (a 14-bit scaled
potential times the 17-bit fraction), and the bank uses one EBR, so those
columns are exactly at budget.

Kernel store
------------

Each engine has a kernel store that holds two kernels (one per polarity) of
25 signed 8-bit taps and the threshold. It rotates the active kernel to the
event's window and hands every lane its weight, address, clip flag and
forwarding matches. The tick shifts are held by the dispatcher, which
computes the stamps, and are swapped with the kernels.

Sets and swap
~~~~~~~~~~~~~

The store has a shadow set, which the host writes, and an active set, which
the lanes use. Both are held in registers, because every tap is read on every
cycle and a swap copies the whole set at once. An engine reset sets both to
zero taps and threshold 256.

A swap is armed with a module time (R_SWAP_TIME, then R_SWAP_ARM with one bit
per group). The group applies it before the first event, marker or mark
operation whose time is at or after the swap time. At a time word the time
rules run first, then the swap with its clear pass, then the marker or mark
operation. The group:

1. leaves at least 16 idle cycles, so that no operation with the old set is
   in flight,
2. copies shadow to active (taps, threshold and tick shift) for its maps,
3. issues a swap operation whose aux field names the maps whose tick shift
   changed, which reaches the output as OW_SWAP,
4. leaves at least 16 idle cycles,
5. runs a full pass of clear operations with the clear bit set for those maps,
   at the new stamps.

The lanes read the threshold at L4, ten cycles after the operation leaves
the dispatcher, while the store copies the set three cycles after OP_SWAP
leaves. An operation issued fewer than 7 cycles ahead of the swap would
therefore meet the new threshold, and the idle cycles of step 1 keep every
operation clear of that. A shadow write that leaves the dispatcher in the
same cycle as OP_SWAP reaches the store first and is included in the swap.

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
The quotient by 5 is (205 n) >> 10 with n = x + 8, built from shifts and
adds, and the remainder follows one stage later.

The store also finds, for every lane and for each distance d from 1 to 6,
whether the operation d ahead touched the same neuron. Two operations meet
in lane (i, j) when the block column of window row i and the block row of
window column j both agree, so the 25 lanes share ten block compares per
distance. The lanes gate each match with the older operation's write.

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

The share is 4,800 / 4 = 1,200 LUTs per engine, so the estimate is about
700 LUTs over it per engine. Synthesis gives about 2,350 per engine. That
includes the forwarding matches, which the estimate counted in the lanes. The store must use no multiplier and no block RAM, so the
division by 5, the address scale by 24 and the small tables are built from
LUTs. The engine regions of the floorplan hold exactly the 25 MULT18 and
25 EBR sites that the lanes need in two of the four engines.

Event dispatcher
----------------

The dispatcher takes at most one word per cycle from the two hr to eng
crossings, in round robin when both have words, so the two channels share
75 M words/s. Each crossing ends in a registered slice of two words that is
placed with the dispatcher, so the take decision does not reach the
crossing's read pointer, which sits with the channel. Each crossing also
begins in a two-word slice, which an eng restart flushes (`Hand-off
<hand_off.rst>`__, Floorplan). A word is taken only when its group's item queue has room,
except for the unselected channel in the mono image. In stereo, group g
takes channel g. In mono, group 0 takes the channel selected by R_SOURCE and
the other channel is read at full rate and discarded, with its time tracked.
Each group issues at most one operation per cycle into a registered
broadcast (dispatcher, one hub per engine pair, engines).

Order and time
~~~~~~~~~~~~~~

- Engine time is the time of the latest marker or full-time word issued by
  the group. A marker's 13 bits unwrap forward against the channel's time,
  and an event's operation time is engine time.
- Operations leave in the order of the channel words, apart from scrubs,
  clears and swaps inserted by the rules of this note.
- Each marker or full-time word costs five idle issue cycles while the
  group works out its tick jumps. Full-time words are issued as mark
  operations (aux = kind) after the time rules have run.
- Register requests are served two cycles after reg_valid, in step with the
  word pipeline, and reg_ack follows reg_valid by 3 cycles. A write whose
  reg_valid is in cycle c affects words taken in cycle c + 1 and later. It
  lands between two words and never changes a word already taken.

Credits
~~~~~~~

Each group has a fire-mask FIFO of 512 entries. Events, markers, swaps and
marks each make one entry, so the dispatcher issues them only with a credit.
Each entry popped by the merger returns one credit. Scrubs and clears make no
entry and need no credit. The FIFO depth is derived in
`Rates and buffers <rates.rst>`__.

Cost
~~~~

The dispatcher holds per group a four-item queue, the last three operations'
windows and stamp vectors for the stall rule, engine time, the scrub address
and debt, the jump stepper, the swap state and the source switch state. None
of the rules needs block RAM. We kept the specification's 2,500 LUTs as our
estimate. Synthesis gives 3,194 with the two hubs and the module time
crossing.

Output merger
-------------

In the stereo image the merger holds one head register per group (head_valid
and head_entry in output_merger), loaded from the group's fire-mask FIFO. It
picks the next entry a cycle ahead into its choice register, so the entry
sent in cycle c was chosen from the heads and the lead register of cycle
c - 1. The order rules, lead mode and the late flag are described in
`Operation <operation.rst>`__ (Stereo merge). This section gives the cycles
in which a group enters and leaves lead mode.

Cycles are eng_clk cycles. A register loaded at the edge that ends cycle c
shows its value in cycle c + 1. Lead mode is the lead register of the merger
(lead_active, with lead_group naming the group). Module times compare in
full 32-bit width in serial-number order: time a is earlier than time b when
(b - a) mod 2^32 lies between 1 and 2^31 - 1. The window is merge_window_us
(R_MERGE_WINDOW, 50 us after reset).

Lead entry
~~~~~~~~~~

A group enters lead mode by either of two rules.

- Wait rule. A head counts a wait cycle in each cycle in which its head
  register holds it, it is not sent, and out_ready is high. The count
  starts again from zero when the head is sent or the head register is
  empty. If cycle c holds the (75 x merge_window_us + 1)-th wait cycle of
  group g's head, g holds lead from cycle c + 2.
- Lag rule. If in cycle t both head registers hold an entry, the other
  group's head is lower than g's head in (time, group) order, now_us is
  more than merge_window_us and less than 2^31 us after the other group's
  head time, and the backlog bit of the other group is set, then g holds
  lead from cycle t + 2.

Lower in (time, group) order means an earlier time, or the same time with
the other group being group 0. Equal times must count, because a group held
behind another mostly has a head with the same microsecond as the head it
waits for. Group 1 can therefore lead from equal head times, and group 0
only from a group 1 head with an earlier time.

The lag rule is taken on the values of cycle t alone, so it does not matter
whether its conditions still hold in cycle t + 1. It does not look at
out_ready, at g's own backlog bit or at how long any head has waited. With
the reset window and the other head 51 us behind now_us the rule holds,
and at exactly 50 us it does not.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Lag rule for group g
   * - t
     - The heads, now_us and backlog meet the conditions above. The merger
       registers the result at the edge that ends the cycle.
   * - t + 1
     - g is entered. The lead register and the choice register are loaded
       for lead at the edge that ends the cycle.
   * - t + 2
     - lead_active is 1 and lead_group is g. The entry sent in this cycle,
       if any, is g's head, or the other group's head if g has none.

Both rules decide in the cycle before lead starts (cycle c + 1 or t + 1),
with these outcomes:

- a group that already holds lead keeps it,
- if both groups are due in the same cycle, group 0 enters,
- a group that enters lead ends the other group's lead.

Lead end
~~~~~~~~

Lead for group g ends at the edge that ends cycle u when, in cycle u, g
holds lead, g has sent an entry since reset, the other group's head
register holds an entry, and that entry's (time, group) is not lower than
the (time, group) of the last entry g sent. A group that enters lead at the
same edge takes precedence. lead_active is 0 from cycle u + 1. If the lag
rule for g held in cycle u, g holds lead again from cycle u + 2, so lead is
off for exactly one cycle.

Backlog and module time
~~~~~~~~~~~~~~~~~~~~~~~

In snn_core the backlog bit of group g is the spill flag of channel g
(``spill`` of channel_path, set while new words go to the staging buffer and
until bypass resumes). Channel A's flag enters a two-flop synchronizer into
eng_clk directly, and channel B's passes its register stage midway on
hr_clk first. The backlog bit therefore follows the spill flag within three
eng_clk cycles for channel A and one hr_clk cycle later for channel B.
now_us is module time through its Gray-coded crossing into eng_clk. The mono
image ignores the backlog bits.

Region of interest and rate limit
---------------------------------

The host can take parts of each map out of its region of interest and limit
the feature rate of each map. The dispatcher drops masked input before issue,
so masked input such as a propeller in view costs no engine time, and the
merger drops masked and surplus features on the way out. Both settings belong
to the group's shadow set and take effect at the group's swap, in the same
stream position as the kernels. Every result therefore stays a function of
the stamped stream, and the bit-exact model follows both parts exactly.

The bit-exact model and the issue model follow this section. The top-level
cases tb_roi_* compare the output and every drop counter with the model in
both images, and the dispatcher's and merger's unit testbenches check their
parts against references of the same rules.

Tiles
~~~~~

Each map is cut into 40 x 30 tiles of 4 x 4 neurons (8 x 8 sensor pixels).
Neuron (X, Y) lies in tile (X div 4, Y div 4), and tile (c, r) has the index
t = 40r + c, from 0 to 1,199. The mask holds one bit per tile and map. A set
bit keeps the tile in the map's region, and a cleared bit takes it out.

Input side
~~~~~~~~~~

The dispatcher tests every event against the active masks of its group, all
four maps in the mono image and the group's two maps in stereo. An event at
(x, y) whose tile (x div 4, y div 4) is out in every map of the group is
dropped and counted in R_IN_DROPS_x of its channel (in mono, the source in
use). A dropped event makes no operation and no fire-mask entry, steps no lane
generator, needs no credit and takes part in no stall. It is not counted in
R_EVENTS_x or R_DISCARDS_x. Markers, full-time words and swaps always pass.

A swap is tested before the mask. If a swap is due at an event, the swap is
applied first and the event meets the new mask. When that event is then
dropped, the swap still runs in full (both gaps, OP_SWAP with the event's
time and the clear pass), and the event leaves the item queue after it with
no operation.

The test uses the event's own tile, not its window. This has three effects
near a region's edge, and the model has all three.

- A neuron inside the region and within two neurons of its edge misses the
  events dropped just outside it. With tile column 1 out and column 0 in, an
  event at x = 4 is dropped, and neurons 2 and 3 never see it although their
  windows reach x = 4.
- An event just inside the edge is issued, and the neurons of its window
  that lie outside the region are removed at the output.
- An event is kept while any map of its group has its tile in, so a map's
  features near its own region edge also depend on the masks of the other
  maps of its group. In stereo the other group's masks play no part.

Output side and window limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger tests every feature word of map m, in the order in which the
expander produces them, with t the feature's time (the 32-bit time of its
event).

1. If the neuron's tile is out in the active mask of map m, the word is
   dropped and counted in R_MASK_DROPS_m.
2. The window of the word is w = t >> k(m). If w differs from the window of
   the last word of map m that reached this step, the pass count of map m
   restarts at 0.
3. If N(m) is not 0 and the pass count equals N(m), the word is dropped and
   counted in R_LIMIT_DROPS_m. Otherwise it is sent and the pass count rises
   by one.

Map m therefore passes at most N(m) features in each aligned window of
2\ :sup:`k(m)` us of feature time, with k from 0 to 15 and N from 1 to
65,535. N(m) = 0 turns the limit off. Windows start at multiples of
2\ :sup:`k` us of module time and run on across the 2\ :sup:`32` wrap. Markers,
swaps, marks, status words and register responses are never dropped, and a
map's drops never change the output of another map. Because each map's
features come from one group in a fixed order and are dated by that group's
markers, the drops are the same in the RTL and the model, in stereo too,
whatever the merge order. Together with the input side, a map sends no
feature from a tile outside its region.

Banks and swap
~~~~~~~~~~~~~~

- The mask of each map has an active and a shadow bank. The host writes the
  shadow bank, 16 tiles per register write (`Formats <formats.rst>`__). At a
  swap of the group, each of its maps whose shadow mask was written since the
  group's last swap exchanges its two banks. The other maps keep theirs, so a
  kernel-only swap leaves the masks alone.
- After an exchange the shadow bank holds the mask that was active before it.
  A host that changes a map's mask must therefore write all 75 words of that
  map, or the words it leaves out come back from the older mask.
- N and k are shadow registers per map (R_LIMIT_m). The swap copies them into
  the active set, as it does the kernels, and the shadow keeps its value.
- A swap that changes N(m) or k(m) restarts the pass count of map m at 0. The
  next feature opens the aligned window of the new 2\ :sup:`k(m)` that holds
  its time, and features passed before the swap in that window are not
  counted, so that window can pass up to the old N plus the new N. A swap that
  changes neither keeps the count and the window.
- The dispatcher applies the new masks at the word that its swap is tagged
  to, which is the first word tested with them. The merger applies them,
  with N and k, when the group's swap word reaches its filter, in one step
  per map of the group while the expander waits, and then reports the swap
  applied (swap_taken). Every feature of an earlier entry has then left its
  filter, so both sides change between the same two events.
- For mask and limit writes the swap stays pending from the tag until the
  merger has applied it, which can be much later than the
  dispatcher's copy while the host holds the output. A mask or R_LIMIT_m write
  to a map of that group is refused with ERR_SWAP_PENDING in that time,
  because the merger still reads the bank that the host would write. Kernel
  writes keep their own shorter pending time. R_SWAP_ARM bits 3:2 show the
  merger's part.
- A mask write is included whole in a swap tagged to any word taken after the
  cycle in which the write is served. Its 16 tiles take several cycles to
  write into the RAMs, so while a mask write is in progress and the group's
  swap is armed, the dispatcher takes no word for that group. The issue model
  leaves this hold out. Fed the take cycles of a run, as in the compare, it is
  not affected by it.

Reset
~~~~~

At power-up and at every eng reset both banks of every map hold every tile
in, N and k are 0 in both sets, the pass counts and windows are 0, and the
drop counters are 0. An hr, usb or rx reset leaves all of them alone.

The mask clear starts together with the state-bank clear when the eng reset
ends. It writes every word of each mask RAM through both ports and takes
1,024 eng cycles, against 768 for the state clear. Until it has finished,
mask writes are refused with ERR_IN_RESET, and the dispatcher takes no
channel word, so no event can be tested against tiles from before the reset.
Kernel and R_LIMIT_m writes are served during both clears.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Register
     - Held in
     - Counts
   * - R_IN_DROPS_A, R_IN_DROPS_B
     - dispatcher
     - Events dropped by the input-side test, per channel.
   * - R_MASK_DROPS_0 to _3
     - merger
     - Feature words of map m dropped by its mask.
   * - R_LIMIT_DROPS_0 to _3
     - merger
     - Feature words of map m dropped by its window limit.

All of them are 32 bits wide, wrap modulo 2\ :sup:`32` and are read-only.
Only an eng reset clears them. A read of R_IN_DROPS_x behaves as every other
dispatcher counter. The merger's counts are read through its count datapath,
which takes one cycle for the read, in which no feature passes, so a read
returns every drop made before it and none is lost.

Implementation
~~~~~~~~~~~~~~

Each copy of the mask is one DP16KD as 2048 x 9, addressed by tile row and
column, {y[6:2], x[7:2]}. Bits 3:0 hold bank 0 of maps 0 to 3 and bits 7:4
bank 1, so one read gives both banks of every map for one tile, and a bank
select per map picks the active one. Port A serves the lookups and port B
the host writes and the clear. A host write is a read-modify-write of 16
words, and it is acknowledged once every copy has written all 16, so a
second mask write never meets one in progress. There are three copies, all
written together: one per dispatcher channel and one in the merger. A copy
shared by the two channels would leave no free port for host writes while a
stereo backlog drains. In the mono image both dispatcher copies follow group
0, so either channel can become the source. The dispatcher thus takes 2 of
its 4 EBR and the output unit 7 of its 10.

The dispatcher looks up each event as it is taken, and flips its bank select
of a map where it tags a swap that exchanges that map. This is the stream
position of the swap, so the drop is decided before the item queue and a
dropped event costs no issue cycle.

- Each dispatcher copy is read on port A at the word that its channel
  offers, so the tile word of a taken word arrives with the decode stage and
  is registered into the item stage, where the swap test comes first.
- A mask write of word w first steps to the row of tile 16w, one row per
  cycle, then reads, modifies and writes each of its 16 words on port B in
  three cycles, and is acknowledged three cycles after its last word. Its
  reg_ack follows reg_valid by 54 + (2w div 5) cycles (54 to 83).
- No word is taken in a cycle in which the dispatcher writes a mask word,
  and the merger's expander emits no word in a cycle in which its copy is
  written, because the block RAM does not define a read of the word that
  its other port writes in the same cycle.
- A mask write that meets an armed swap of its group holds that group's
  words from its request cycle to its acknowledgement.
- The event, scrub, stall and idle counts of each group and the discards
  and input drops of both channels sit in distributed RAM, one incrementer
  per group and one for the item stage, and the mask clear zeroes them.
  Because no channel word is taken during the clears, R_IDLE_x counts none
  of their cycles.

The merger keeps, per map, the pass count and both drop counts in one
distributed RAM with one shared incrementer and compare, read and written
in the same filter stage, so no write needs forwarding, and the window as
the time of the map's last feature that reached the window test. At most one feature passes per cycle, so only one
map's counts change in a cycle.

Each of the two units may grow by at most a tenth of its LUT4 count in each
image, measured against the commit before the change with
``scripts/growth_check.py``. The baseline is commit 21177c9, recorded in
``synth/growth_baseline.tsv`` and checked in CI (growth_check). That allows
315 LUT4 for the dispatcher (3,150) and 283 for the output unit (2,835) in
mono, and 412 (4,123) and 349 (3,495) in stereo. The per-map counts in flops
would need about 440 LUT4 in the merger alone, which is why they share one
datapath. The new logic is synthesized alone in both images before it joins
the rest.

HyperRAM device
---------------

Each channel has one 64-Mbit HyperRAM on an 8-bit DDR HyperBus, channel A
in bank 6 on the left side and channel B in bank 3 on the right side.
The controller relies only on the behaviour below. Figures marked assumed
are those of the common 100 MHz grade of 1.8 V HyperRAM and must be checked
against the chosen part. The testbench's device model follows this section
and fails the run on any rule marked as an error.

Bus and transactions
~~~~~~~~~~~~~~~~~~~~

- CS# low starts a transaction and CS# high ends it. Data move on both CK
  edges, one byte per edge, so one 16-bit word per CK cycle. The byte on the
  rising edge is the word's high byte.
- The first three CK cycles carry the 48-bit command and address (CA),
  CA[47:40] on the first rising edge. CA[47] is 1 for a read, CA[46] is 1
  for register space, CA[45] is 1 for a linear burst. The word address is
  {CA[44:16], CA[2:0]}, in 16-bit words. CA[15:3] are zero.
- A memory access has a fixed initial latency of 2 x 6 = 12 CK cycles
  (assumed latency count 6, fixed double latency). Data start in CK cycle
  15, counted from 0 at the first CA cycle, and a linear burst continues at
  the next word address for as long as CS# stays low.
- During a read the device drives DQ and RWDS. RWDS is high while the high
  byte is on DQ and low while the low byte is, so it toggles with the data.
  DQ and RWDS change a time tCKD after each CK edge (assumed 1.0 to 5.5 ns,
  drifting slowly with temperature), and are not valid for 0.3 ns either
  side of each change.
- During a memory write the controller drives DQ and RWDS. RWDS low writes
  the byte and RWDS high masks it.
- A register write has no latency. Its 16-bit value follows the CA in CK
  cycle 3. The device holds one register of interest, CR0 at word address
  0x800 in register space. The controller writes CR0 = 0x8F1F (normal
  operation, default drive strength, latency count 6, fixed latency, legacy
  wrapped burst setting, 32-byte wrap) before any memory access.

Limits, each an error in the device model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Rule
     - Value
     - Basis
   * - CS# low time of any transaction (tCSM)
     - 4 us at most
     - assumed
   * - CS# high between transactions (tCSHI)
     - 10 ns at least
     - assumed
   * - RESET# low pulse (tRP)
     - 200 ns at least
     - assumed
   * - No CS# low after power-on or after RESET# rises (tVCS)
     - 150 us
     - assumed
   * - Memory access before CR0 has been written since the last reset
     - not allowed
     - our rule

The controller treats every reset of the hr domain as a power-on. It holds
RESET# low for 2 us, waits 150 us and writes CR0, so the device restarts in
a known state whatever transaction the reset cut short.

Protocol models
---------------

Two Murphi models are run by ``make model``, outside CI. Both finish well
inside five minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Model
     - States, ``make model``
     - Checks
   * - A, lane pipeline and dispatcher (``formal/lane_pipeline.m``)
     - 14,688,793
     - Invariants and inline errors
   * - B, spill queue (``formal/spill_queue.m``)
     - 9,225,200
     - Invariants, inline errors and liveness

Model A
~~~~~~~

Model A runs one engine and its dispatcher cycle by cycle, with every table
and only the stalls and forwarding paths stated above. It uses a strip of 3
neurons on 2 lanes with windows of 2, so that every window meets each lane
once, stamps modulo 5 with rest at 3, steps of at most 1 tick and one scrub
per tick over 2 addresses. Its margin is 2 + 1 + 1 = 4 < 5, the same rule as
in `Scrubs and stamp aliasing`_. It checks that:

- every lane write and fire bit equals that of a sequential model, and a
  drained bank equals the sequential bank,
- no operation forwards from an older write with another stamp,
- fire entries leave in issue order, the FIFO never overflows, and credits,
  entries and operations in flight add up,
- no wait other than for a credit lasts more than 4 cycles.

It found or fixed these rules, each stated in its section above:

- the stamp margin rule, whose three terms are all needed (with rest one
  tick later the model's lane writes differ from the sequential model),
- the stall distance of 4, which is exact (at 3 an older write with another
  stamp is still in flight when the younger operation forwards),
- the gap ahead of OP_SWAP, which must cover every older operation up to L4,
  where the threshold is read,
- the rest test of a scrub after the late forwarding, with no write on a
  same-stamp hit,
- forwarding from the youngest older operation that writes the neuron, and
  from no other,
- register writes between words, never into the word in hand,
- the order at a time word: time rules, then the swap and its clear pass,
  then the marker or mark.

Entries older than the stamp range do exist after a big jump, but only until
the clear operation of their address passes. The model checks the stamp
range when the pipeline is drained.

It leaves out:

- more than one map, so a stamp vector is a single stamp,
- the decay arithmetic and the generators (a stand-in decay, exact at
  dt = 0, moves one step towards zero per tick),
- potentials outside -1 to 2, strips longer than 3 neurons on 2 lanes, and
  fire-mask FIFOs deeper than 2 entries,
- the 16-cycle swap gap, which it shortens to 4,
- 13-bit and 32-bit time words, since its time words carry deltas, so
  marker unwrapping is not modelled,
- engine reset, the clear_busy pass and the mono source switch.

Its deadlock check is a bound on waits, kept as an invariant, and not a
liveness proof.

Model B
~~~~~~~

Model B follows the spill queue as built: the bypass queue, the staging
buffer, the ring's requests and answers with the HyperRAM controller, the
prefetch buffer, the ring's output queue, the merge into the channel's output
queue with the bypass queue first, and the crossing, with an hr reset or an
eng reset at any time. The controller takes a shown request whenever it
likes, so a read can be held for any time, as during a capture check. A
message that a state does not expect is an error.

It uses the smallest sizes at which requests collide: a bypass queue of 2
words, staging and prefetch buffers of two 2-word bursts each, a ring of 2
bursts, 1-word output queues at the ring and at the channel, and a 1-word
crossing. Each output queue has a registered room flag that ignores the pop
of its own cycle. The source runs at most 9 words ahead of the consumer and
drops at most 2 words in a row. Without these two bounds the run was still
going after 160 million states and five minutes.

It checks that every data word reaches the consumer once and in order, that
a post-reset word comes first after either reset, that loss words count the
dropped words exactly, that no staging place, ring burst or output queue
entry is overwritten before it is read, that no ring burst is read before it
is written, and that the queue always drains (liveness). Its first version,
written before the RTL, fixed the rules given with the spill path in
`Rates and buffers <rates.rst>`__.

We broke one rule of the RTL at a time in a copy of the model. The rules
protect the following:

- Staging places are freed word by word as the controller reads them. Freed
  a burst at a time at the write request, new words overwrite places the
  controller has not read.
- A withdrawn read is never taken. If the controller still takes it, the
  ring asks for the write while the controller is busy with the read.
- The read pointer returns to the withdrawn burst. If it does not, a later
  write lands on a burst that was never read.
- A ring slot is freed when its read is done. Freed at the read request, the
  ring looks empty while its last burst is in flight, and a partial staging
  burst overtakes it.
- The ring's empty flag covers its output queue. Without it, bypass resumes
  and a new word overtakes the word waiting there.
- An output queue's room counts the word just taken. Without it the queue
  overruns.

With the withdrawal removed the model still passes, because the withdrawal
only bounds the staging level, which needs clock cycles (see Arbitration in
`Rates and buffers <rates.rst>`__). The model shows that withdrawing is
safe, not that it is needed.

The controller takes the hr reset three cycles after the ring, while the
ring is held and asks for nothing until the controller is ready again, so
the model resets both at once and has no late answer to discard. An eng
reset loses only the word in the crossing, and the read side sends its
post-reset word ahead of the queued words. The restart pulse also fires as
an hr reset ends, so the consumer can see two post-reset words, which it
accepts.

It leaves out:

- time and markers, so a loss word carries its drop count, every full-time
  group is one word, and the replay of a group cut by an eng reset is not
  modelled,
- the spill mark, for which a full bypass queue stands in (the controller's
  ready can come at any time),
- clock cycles, so the staging room margin for words on their way, the
  staging peak and HyperRAM latency are not checked,
- the bypass queue's head register, which the model counts as part of the
  bypass queue,
- the source-start insert and R_RING_LIMIT_x.
