Rates and buffers
=================

Each sensor path is a chain of queues in four clock domains. Words enter at
the link's rate, wait in the rx FIFO, the bypass queue (and later the
HyperRAM ring) and the hr to eng crossing, and leave at the dispatcher's rate.
Features then wait in the fire-mask FIFO and the eng to usb FIFO until the
bridge takes them. We size each queue from the rates below and then check
the latency and loss budgets against the sizes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rate
     - Value
   * - Link words per sensor
     - 50 M/s
   * - Events per sensor, burst (up to 50 ms)
     - 40 M/s
   * - Events per sensor, sustained
     - 25 M/s
   * - Markers per channel
     - at most 1 M/s
   * - Feature words out
     - 25 M/s (100 MB/s)
   * - Bridge capacity, 100 MHz x 32 bits
     - 100 M words/s (400 MB/s)

A channel carries events plus at most one marker per microsecond, so 40 Mev/s
is 41 M words/s and 25 Mev/s is 26 M words/s.

Engine rate
-----------

At 75 MHz a group has 75 issue cycles per microsecond. For each microsecond
of stream time it spends, on the worst pattern:

- one cycle on the marker and five idle cycles ahead of it, one in which the
  sequencer meets the marker and four in which the tick jumps are worked out,
- 3 cycles on scrubs (48 per 16 us tick),
- stall cycles only after its issue was held, as given in the
  `specification <specification.rst>`__ (Stall rule).

At the sustained 25 Mev/s that is 25 + 9 = 34 of 75 cycles, so of the
specification's three cycles per event 1.6 are left unused. A backlog of
40 Mev/s input drains at 75 x 40 / 49 = 61 Mev/s per group, and the mono
image, whose four engines run in lock step, drains at the same rate. This
assumes the host takes features as they come, because a full fire-mask FIFO
stops the group for want of credits.

The take stage takes one channel word per cycle across both channels, so in
the stereo image the two channels share 75 M words/s. Two sustained channels
need 52 M words/s. When both channels hold a backlog, each gets every other
take, 37.5 M words/s. After a burst, a channel that drains while the other
runs at 26 M words/s gets at most 49 M words/s. In the mono image the
discarded channel takes its cycles the same way. The drain rates that follow
from these limits are given next.

Hazard rate
~~~~~~~~~~~

The issue model in ``model/issue_sim.cpp`` follows the dispatcher cycle by
cycle: the take arbitration with its room test, the word decode, the item
queue, the time sequencer with its idle cycles, the swap gaps, the emit
register and slot queue with the stall rule, and the credits. It counts what
the dispatcher counts. An idle cycle (R_IDLE_A and R_IDLE_B) is one in which
the group has work in its item queue, sequencer, emit register or slot
queue, or owes scrubs, and yet issues nothing and counts no stall. It is
credited to the channel of the group's head item. Note that an event which
finds its group empty spends two idle cycles on its way to issue, so below
the drain rate the idle count measures latency rather than lost capacity.

``build/model/snn_figures`` runs the model on bursts of 10 x 10 sensor
pixels (5 x 5 after pooling) for 4 ms, with 16 us ticks and the host taking
features freely. A backlog has every word ready at once. A channel in time
receives each microsecond's words spread over its 75 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Image
     - Input
     - Stall cycles per event
     - Idle cycles per event
     - Drain rate, Mev/s
   * - mono
     - A, 40 Mev/s bursts, backlog
     - 0
     - 0.125
     - 61.2
   * - mono
     - A, 40 Mev/s burst on scrub block 0, backlog
     - 0
     - 0.125
     - 61.2
   * - mono
     - A, 25 Mev/s dense bursts, backlog
     - 0
     - 0.200
     - 55.2
   * - mono
     - A, 40 Mev/s bursts, backlog, and B discarded at 25 Mev/s in time
     - 0
     - 0.456
     - 48.2
   * - stereo
     - A and B, 40 Mev/s bursts, both backlog
     - 0
     - 0.970
     - 36.2 per group
   * - stereo
     - A, 40 Mev/s bursts, backlog, and B at 25 Mev/s in time
     - 0
     - 0.449
     - 48.4

Markers and scrubs set the drain rate, not stalls. The 0.125 idle cycles per
event are the five per marker at 40 events per microsecond, and sharing the
take with a busy channel adds the rest. Operations of two stamp vectors are
always at least six cycles apart while issue runs freely, so no row stalls.

RTL against the model
^^^^^^^^^^^^^^^^^^^^^

The top-level testbench logs every take and every fire-mask FIFO pop with its
time when ``TB_PLUSARGS=+tap_log=FILE`` is given. A pop is the merger's
credit_return for one group, logged as ``<ns> credit <group>``.
``build/model/snn_figures --compare`` then feeds each word to the model at its
logged take cycle, places the engine register writes of the model input
between the takes, returns one credit to the group at the end of each logged
pop cycle, and compares each counter read of the case with the model's count
over the cycles between the read command and its answer. The model must take
every word in its logged cycle, which checks the take arbitration and the
room test. A pop logged while the model has no entry of that group out, or a
second pop of one group in one cycle, fails the comparison (issue_pops), and
so does a tap log without pops.

We take the pop cycles from the run rather than model the output side. When
an entry leaves its FIFO depends on the words of the entries ahead of it (one
per fired lane, from fire masks that only the bit-exact model knows), on the
stereo merge, which works on module time, on the output FIFO's crossing into
usb_clk, which drifts against eng_clk, and on the bridge and the host's
holds. The model follows everything from the take to the credit count, and
keeps the count of entries out (issued and not yet popped, at most 512). A
change of the bridge's latency therefore changes the logged pops but not the
model. Run alone, as in the hazard table above, the model returns each
credit 16 cycles after its entry issues, which holds while the host takes
words freely.

The rate cases of ``tests/gen/cases_rate.py`` read every dispatcher counter
once after link up and before the traffic, and once after the backlog has
gone. The second read is compared as a change since the first. The first
full-time words wait 768 cycles for the engines' reset clear, which the model
does not follow, and in the runs below the RTL counts about 725 more idle
cycles per group there. A counter that still counts while its read is in
flight is compared with the model's range over that read (R_OPS_B in the
stereo runs).

The figures below come from the RTL of release 1.0 (commit cc8ad58). Credit
wait cycles are the model's cycles in which the head operation needed a
credit and the group had none.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 12 14 12 12

   * - Case
     - Channel
     - Events
     - Stall cycles, RTL and model
     - Idle cycles per event, RTL and model
     - Credit wait cycles
     - Peak take rate over 20 us, Mev/s
   * - rate_features_mono
     - A
     - 6,250
     - 0, 0
     - 1.852
     - 0
     - 25.8
   * - rate_features_stereo
     - A, B
     - 6,250 each
     - 0, 0
     - 1.864, 1.865
     - 0, 0
     - 25.9
   * - long_rate_dense_mono
     - A
     - 262,500
     - 0, 0
     - 1.825
     - 0
     - 25.9
   * - long_rate_dense_stereo
     - A, B
     - 262,500 each
     - 0, 0
     - 1.838, 1.839
     - 0, 0
     - 25.9
   * - long_rate_backpressure_mono
     - A
     - 262,500
     - 0, 0
     - 1.826
     - 41,694
     - 54.9
   * - long_rate_backpressure_stereo
     - A, B
     - 262,500 each
     - 0, 0
     - 1.845, 1.846
     - 57,393, 57,846
     - 35.5

Every counter agrees exactly with the model in all six runs, and every take
falls in the model's cycle. In the backpressure runs each group had all 512
credits out during the holds and waited for the merger's pops. Before the
pops were taken from the run, the model returned every credit 16 cycles after
issue and R_IDLE exceeded it by the following amounts (same RTL and runs).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - R_IDLE, RTL
     - Model, credits after 16 cycles
     - Model, credits at the logged pops
   * - long_rate_backpressure_mono, A
     - 479,441
     - 439,910
     - 479,441
   * - long_rate_backpressure_stereo, A
     - 484,389
     - 431,434
     - 484,389
   * - long_rate_backpressure_stereo, B
     - 484,682
     - 430,992
     - 484,682

The two backpressure runs and both rate_features cases were also run on the
bridge with every pin registered in its I/O cell (commit 60ac16a), and every
counter again equals the model. The dense long runs were not repeated there. The pops come later there, so the groups wait longer for credits
and the mono backlog drains more slowly.

.. list-table::
   :header-rows: 1
   :widths: 34 8 16 20 22

   * - Run, bridge of commit 60ac16a
     - Channel
     - R_IDLE, RTL and model
     - Credit wait cycles
     - Peak take rate over 20 us, Mev/s
   * - long_rate_backpressure_mono
     - A
     - 480,378
     - 71,938
     - 44.8
   * - long_rate_backpressure_stereo
     - A, B
     - 484,438, 484,732
     - 58,433, 58,893
     - 35.1, 35.3

No run stalled. Free issue keeps operations of two stamp vectors apart, and
after a hold the first operations with the new stamps are the tick's debt
scrubs, which seldom land next to the burst. The idle cycles per event near
1.8 are latency, two cycles for every event that finds its group empty,
because the input runs at a third of the issue rate. The peak take rate over
20 us is the drain rate after the holds. The mono image drains at
54.9 Mev/s against the model's 55.2 for a 25 Mev/s dense backlog. In the
stereo image both channels drain together and share the take, 35.5 Mev/s
each, as in the model's 36.2 Mev/s row above.

The runs were made with the commands below, the short cases from
``tests/cases/`` in the same way. The model's baseline idle count was also
matched once, in the short mono run, by holding its engines busy until 757
cycles after the first take. That trial is not part of the check.

.. code-block:: sh

   python3 tests/gen/gen_cases.py --long build/long_cases
   TB_TIMEOUT=7000 bash tb/run_issue_compare.sh mono build/long_cases/long_rate_backpressure_mono.txt build/tb
   TB_TIMEOUT=7000 bash tb/run_issue_compare.sh stereo build/long_cases/long_rate_backpressure_stereo.txt build/tb

Queues
------

.. list-table::
   :header-rows: 1
   :widths: 17 14 16 8 45

   * - Queue
     - Clocks
     - Width x depth
     - EBR
     - Sizing
   * - rx FIFO, per sensor
     - rx_x to hr
     - 16 x 512
     - 1
     - The hr side takes one word per cycle (100 M/s), 2.5 times the burst
       rate, so the FIFO only covers the crossing. 512 is one EBR and holds
       12.8 us at 40 Mev/s.
   * - Bypass queue, per channel
     - hr
     - 16 x 4,096
     - 4
     - Absorbs the engine's pauses and short overloads on chip. It lasts
       158 us of input at 26 M words/s with the output stopped.
   * - Staging buffer, per channel
     - hr
     - 16 x 128
     - 1
     - Two bursts, so one fills while the other is written. A write that
       waits behind a read burst and its own latency (91 + 15 clocks) sees
       at most 44 words arrive at 41 M words/s.
   * - HyperRAM ring, per channel
     - hr
     - 16 x 4,194,240
     - none
     - 65,535 bursts of 64 words, the 8 MB device less the training burst.
       R_RING_LIMIT_x can make it smaller.
   * - Prefetch buffer, per channel
     - hr
     - 16 x 128
     - 1
     - Two bursts, so the output takes one while the next is read. A read
       is requested only when the whole burst fits.
   * - Output queue, per channel
     - hr
     - 16 x 8
     - 0
     - Distributed RAM ahead of the crossing, so the crossing's full flag
       reaches only this queue. Words in it are kept across an eng reset.
       The ring has a second queue of this size at its output, so the take
       from its buffers stays inside the ring.
   * - Channel crossing, per channel
     - hr to eng
     - 16 x 1,024
     - 1
     - Covers the longest pause of normal operation, a swap with its clear
       pass (800 cycles, 10.7 us, 437 words at 41 M words/s). Longer pauses,
       up to 72 us for a stepped time jump, back up into the bypass queue.
   * - Fire-mask FIFO, per group
     - eng
     - (54 + 25 per map) x 512
     - 5 mono, 3 + 3 stereo
     - Credits cover the engine latency and credit return (about 16 cycles)
       many times over. 512 entries hold 20 us of events at 25 Mev/s, so
       short output stalls do not stop issue.
   * - Output FIFO
     - eng to usb
     - 32 x 512
     - 1
     - Covers TXE# gaps of 20 us at 25 M words/s, and drains at up to
       100 M words/s.

The fire-mask entry is 54 bits of kind, coordinates, 32-bit time and aux,
plus a 25-bit mask per map of the group. That is 154 bits in the mono image
(five 512x36 EBRs) and 104 bits per group in the stereo image (three each).

Spill path
----------

Each channel has its own 64-Mbit HyperRAM, used as a ring of 16-bit words.
While the ring is empty, words pass through the bypass queue. When the
queue's fill passes 3,072 of 4,096 words, the channel enters spill mode, and
every new word goes to a write staging buffer and out to the ring in 128-byte
bursts. Reads come back in bursts through a prefetch buffer. A full ring
drops new words and counts them. Words leave in arrival order, by these
rules, which the spill queue model fixed (see the
`specification <specification.rst>`__, Protocol models):

- the bypass queue drains first, then the ring, then any partial staging
  burst,
- a partial staging burst is read out only when the ring, its bursts in
  flight and the prefetch buffer are empty,
- bypass resumes only when the bypass queue, the ring (with its bursts in
  flight and the prefetch buffer) and the staging buffer are all empty,
- a ring slot is freed only when its read data has returned, not when the
  read is requested,
- when space returns after a loss, FT_INPUT_LOSS takes its own slot ahead of
  the next word,
- a read request that the controller has not yet taken is withdrawn when a
  write falls due, and its burst counts as written again.

In the RTL the controller takes the hr reset three cycles after the ring,
through a local register copy beside its own bank (channel B's ring and
controller both take it a cycle late, through the midway stage). A request in flight is
abandoned with CS# high, and whatever it returns meets a ring that is
already held in reset. The model's read
side stands for the engine side of the crossing. An eng reset leaves the
ring alone, and the read side sends FT_POST_RESET ahead of every word that
has not yet entered the crossing. A full-time group cut by the eng reset is
sent again from its header.

A staging place is freed as soon as the controller has read its word, not
when the burst ends, so a write that waits behind a read burst holds only
the words still to be read. Until the controller reports ready (more than
152 us after an hr reset, for RESET#, the device start-up, the CR0 write and
the first training), the channel stays in bypass, and a full bypass queue
drops words and counts them.

The watermark leaves 1,024 words, 25 us at 41 M words/s. Filling the first
burst takes 1.6 us and the worst wait for the bus is one read burst (0.9 us),
so the margin is large.

Burst size
~~~~~~~~~~

The device figures below are assumed, from the common 100 MHz grade of
1.8 V HyperRAM, and must be confirmed against the chosen part.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Value
     - Basis
   * - Clock, 8-bit DDR bus
     - 100 MHz
     - assumed
   * - Peak transfer
     - 200 MB/s
     - 2 bytes per clock
   * - Command and address, 48 bits
     - 3 clocks
     - assumed
   * - Initial latency, 6 clocks, fixed double latency
     - 12 clocks
     - assumed
   * - Chip select high time, turnaround, capture retraining share
     - 12 clocks
     - assumed allowance
   * - Data, 128 bytes
     - 64 clocks
     -
   * - Burst total
     - 91 clocks
     -

A 128-byte burst takes 91 clocks (0.91 us), so the usable rate is
128 B / 0.91 us = 140.7 MB/s, which meets the specification's 140 MB/s. Without
the allowance the pins alone give 128 B / 0.79 us = 162 MB/s. A 64-byte burst
takes 3 + 12 + 32 = 47 clocks before any allowance, or 136 MB/s, which is
short of 140. 128 bytes is therefore the smallest power-of-two burst that
works. Longer bursts would only add staging and latency.

The controller as built needs fewer than the 91 clocks allowed. A write
holds the bus for 82 hr_clk cycles and a read for 83: one cycle to take the
request, one with CS# low ahead of the first CK edge, 3 + 12 + 64 CK cycles
of command, latency and data, one more on a read for the word clocked past
the burst (see `HyperRAM timing budget`_), and one with CS# high. Between
bursts the ring adds a gap, because it shows its next request two cycles
after a burst's done, and a read's done comes only with its last captured
word. In the traced spill runs (see `HyperRAM load`_) a burst ended at
least 84 cycles after the one before it for a write after a write, 85 for a
read after a write, 87 for a write after a read and 88 for a read after a
read. The capture check takes two slices of 47 cycles every millisecond,
0.09% of the bus, which the last column removes.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Traffic
     - Cycles per 128 B
     - MB/s
     - Less checks, MB/s
   * - Writes alone, controller's burst
     - 82
     - 156.1
     - 155.9
   * - Reads alone, controller's burst
     - 83
     - 154.2
     - 154.1
   * - Writes after writes, with the ring's gap
     - 84
     - 152.4
     - 152.2
   * - Reads and writes in turn, with the ring's gap
     - 86
     - 148.8
     - 148.7
   * - Reads after reads, with the ring's gap
     - 88
     - 145.5
     - 145.3

The worst case of `Arbitration`_ (82 MB/s of writes and 52 MB/s of reads)
is 640,625 write and 406,250 read bursts per second. With each read between
two writes, that is 406,250 x (85 + 87) + 234,375 x 84 = 89.6 M cycles, or
89.7% of the bus with the checks. At that mix the bus as built carries
about 149 MB/s, so the 134 MB/s of the worst case use 90% of it. The
specification gives about 130 MB/s of spill writes plus reads of 140 MB/s
usable (93%), and the budget above gives 134 MB/s against 140.7 MB/s (96%).
We keep 140 MB/s as the specification's figure. The controller as built
gives about 6% more, which is why the full-length runs peak above 140 MB/s
(see `HyperRAM load`_).

Arbitration
~~~~~~~~~~~

Writes have priority. A write burst is due when the staging buffer holds 64
words. A read burst goes when no write is due, the ring holds a burst and the
prefetch buffer has room for one. The staging and prefetch buffers hold two
bursts each, so one half fills while the other is on the bus. Write priority
alone bounds the staging level, because a read starts only while fewer than
64 words are staged and the write after it frees each place as the
controller reads the word.

The controller holds reads while a capture check is due (see
`HyperRAM capture`_). A read that it has not yet taken is withdrawn when a
write falls due, and the write is requested in the next cycle. Without this
the ring waits with its read, and the write waits for both check slices and
then the read burst, which overflows staging at 41 M words/s.

A write therefore waits for at most one read burst or one check slice. The
longest wait begins when a read is requested with 63 words staged and the next
word makes a write due.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Read requested to read taken
     - 1
   * - Read taken to its done, first word at offset 0 to 3
     - 86 to 89
   * - Done to the write taken
     - 2
   * - Write taken to the first word read from staging
     - 15
   * - Total
     - 107

At 41 M words/s, 44 words arrive in those 107 cycles, so staging peaks at
63 + 44 = 107 of its 128 words. The room flag reaches the input three cycles
late and keeps four places for words on their way, so words are refused only
above 124 staged words. That needs 61 arrivals in 107 cycles (57 M words/s).
A check slice holds a due write for at most 41 cycles and a step of a sweep
after a failed check for at most 34, both plus two when a read is withdrawn
first, so neither sets the peak.

The worst case for one HyperRAM is a burst at 40 Mev/s while the engine path
drains at only the sustained rate, for example when the host reads features
no faster than that.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Traffic
     - MB/s
   * - Writes, 40 Mev/s x 2 B plus markers
     - 82
   * - Reads, 25 Mev/s x 2 B
     - 50
   * - Reads of markers
     - 2
   * - Total, of 140 usable
     - 134 (96%)
   * - Total, of about 149 usable with the bursts as built
     - 134 (90%)

Backlog and drain
~~~~~~~~~~~~~~~~~

In that case the ring gains 41 - 26 = 15 M words/s, so a 50 ms burst leaves
0.75 M words (1.5 MB, 19% of the 8 MB device). The ring would fill in
4 M words / 26 M words/s = 161 ms if the host stopped reading altogether.

After the burst, input falls to 26 M words/s and still goes through the ring
until the backlog is gone. Writes then take 52 MB/s and leave 88 MB/s
(44 M words/s) for reads. The group drains at 61 M events/s and the take
stage gives the channel at least 49 M words/s, so the HyperRAM read rate is
the limit. The backlog shrinks at 44 - 26 = 18 M words/s and is
gone after 0.75 M / 18 M/s = 42 ms.

With the bursts as built (see `Burst size`_), 52 MB/s of writes leave about
97 MB/s (48.5 M words/s) for reads, close to the take stage's 49 M words/s,
so the backlog would shrink at about 22 M words/s. The mono spill run lost
0.84 M words of backlog in 40.7 ms, or 20.7 M words/s.

HyperRAM load
~~~~~~~~~~~~~

The testbench's device model counts every byte on a data edge of a memory
transaction in fixed 100 us windows, the two bytes of the word clocked past
each read included, and prints the busiest window. Reads and writes in turn
fill a window at (128 + 130) B per 172 cycles, 150.0 MB/s, and writes alone
at 152.4 MB/s.

The 50 ms runs at 40 Mev/s peaked at 149.6 MB/s (mono) and 150.5 MB/s (A in
the one-sided stereo run), so the bus was busy throughout those windows. Such
a window comes where the engine drains faster than the input arrives and a
read follows every write. The figure to set beside the 134 MB/s derived is
the average over the 50 ms burst. The model prints only the bytes of the
whole run and the peak, so the run logs cannot give it.
``scripts/hyperram_load.py`` computes it from a run made with
``TB_PLUSARGS=+hram_trace``, whose device model then prints one line per
transaction, over the 50 ms before the case's ``burst_end_ns``. It fails
unless its bytes equal the model's, less at most one transaction left open at
the end of the run, and its peak is within 0.2 MB/s of the model's.

The figures below are from the release run of commit cc8ad58
(``runs/2026-12-21-release-cc8ad58``), which runs the three cases whole with
the trace. In every case the script's bytes and peak equal the model's. The
averages count the two bytes past each read, as the peak does. The bus share
follows from the burst spacings above. Earlier traced runs of commit c9d64d9,
with the two stereo cases cut 2 ms after the burst, gave the same averages
to within 0.1 MB/s.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 26 20

   * - Case
     - HyperRAM
     - Peak in 100 us, MB/s
     - Average over the burst, MB/s (writes + reads)
     - Bus busy over the burst
   * - long_spill_40m_mono
     - A
     - 149.6
     - 130.1 (81.5 + 48.6)
     - 86%
   * - long_spill_40m_25m_stereo
     - A
     - 150.5
     - 147.4 (80.6 + 66.8)
     - 98%
   * - long_spill_40m_40m_stereo
     - A and B
     - 134.9, 134.4
     - 129.3 (81.5 + 47.8) each
     - 86%

The writes come to 81.5 MB/s against the 82 MB/s derived. In the mono and
two-sided runs the host is held 6 of every 10 us, the engines drain at about
the sustained rate, and the average of 129 to 130 MB/s matches the
specification's "about 130 MB/s" and stays under the 134 MB/s derived. In
the one-sided run the host takes every word, so the reads take whatever the
writes leave, and the bus is 98% busy for the whole burst. There the
HyperRAM, not the engine, sets the drain rate, and A's backlog still grows
to 0.37 M words.

HyperRAM capture
~~~~~~~~~~~~~~~~

Read data is captured by IDDRX1F cells on hr_clk, with a DELAYF on every DQ
and RWDS input. We do not use the DQS path (DQSBUFM with a 100 MHz edge
clock and a 50 MHz capture clock), because it needs the DDR DLL locked at
100 MHz and that cannot be confirmed here. The capture clock is hr_clk
itself, so no derived clock is added. All nine DELAYF cells get the same tap,
0 to 127.

The round trip from CK out to data in is not known in advance, and the delay
line (3.2 ns) is shorter than a bit (5 ns). Training therefore picks the tap,
the hr_clk edge that takes the high byte, and the cycle of the first word. At
start-up, after the CR0 write, the controller writes a fixed pattern to burst
65535, which the ring never uses, and sweeps all 128 taps. At each tap it reads
the first 8 words of that burst and compares them against eight candidates:
the high byte on the rising or on the falling sample, and the first word in
one of four consecutive cycles. RWDS must be high with every high byte, so a
capture that is off by half a cycle never passes.

- The longest run of consecutive passing taps for one candidate wins.
- A run with a failing tap on both sides is used at its middle.
- A run that reaches tap 0 or tap 127 has only one real edge. Its tap is
  placed 56 taps (the assumed half eye of 1.4 ns, see below) from that edge,
  clipped to the range.
- If all 128 taps pass, the tap is 64.
- If no tap passes, the controller waits one check period (RETRAIN_CYCLES,
  1 ms) in state 8, then writes the pattern again and sweeps again. It never
  retries at once. At start-up ``ready`` stays low throughout, so the channel
  stays in bypass.
- A DQ or RWDS bit that is unknown or floating in four-state simulation fails
  the candidate, at start-up and at a check.

Every 1 ms the controller checks the working tap. It reads the pattern at the
working tap minus 8 and plus 8 taps (clipped to the range), in two separate
slices. If either read fails, the margin on that side is under 0.2 ns, and the
capture is centred again, first by a local sweep around the working tap.
While a check is due, reads are held and
writes are still taken. A slice starts only when no write is presented, and
not in the two cycles after a burst's done, because the ring shows its next
request only then. Together with the withdrawn reads of `Arbitration`_, a
write waits for at most one read burst or one slice, never both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Training step
     - Bus time
     - Requests held
   * - Start-up sweep, 128 reads of 34 cycles
     - 44 us, once
     - all, before ``ready``
   * - Periodic check, two slices of 47 cycles
     - 0.9 us per ms (0.09%)
     - reads while due, all during a slice
   * - Local sweep after a failed check, 33 reads
     - 11 us, spread over at most 40 us between writes
     - reads, all during a read
   * - Full sweep, only if the local one finds no window
     - 44 us, spread over up to 105 us more
     - reads, all during a read

A failed check usually means that the eye has drifted towards the working
tap, so the capture is centred again near it. The local sweep reads every
other tap of a 65-tap window centred on the working tap, 33 reads in all. At
the ends of the delay range the window is kept whole (taps 0 to 64 or 63 to
127). Runs are judged as in the full sweep, with the ends of the window in
place of taps 0 and 127, and their length counts the taps spanned. A run of
at least 17 taps (both check taps and the tap between them) is used. If there
is none, which takes a jump of the eye rather than drift, a full sweep of all
128 taps follows at once. A check fails when an edge of the eye has come
within 8 taps of the working tap, and the window reaches 32 taps either side,
so after drift it still holds at least 24 passing taps away from that edge.

Both sweeps take ring writes between their reads. A read starts only when no
write is presented, and not in the two cycles after a done, so a due write
waits for at most one read (34 cycles) and no word is lost. Reads stay held
until the capture is centred again. Writes never wait for the delay line to
settle, because it delays only the inputs. While ring reads are held the
output runs on from the prefetch buffer and the crossing, and then stops.
The ring takes every write meanwhile, so the hold costs time, not words.

We bound the hold from the worst case of a 40 Mev/s burst, 41 M words/s of
spill writes, one burst every 156 cycles, with no averaging over the write
times. Each write holds the bus for its 82 cycles and the 2 cycles after its
done. A write that falls due while a read waits for its compare (the 7
cycles after the read leaves the bus) also waits, so each write costs at
most 91 cycles, 58.3% of the bus, and the reads get at least 41.7%.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Reads held after a failed check, worst case
     - us
   * - Check slices before the failure: two of 47 cycles, each behind one
       write, after a read burst taken before the check fell due
     - 3.7
   * - Delay line walk to the window start (at most 64 taps, 132 cycles,
       less 14 hidden behind the first read's command)
     - 1.2
   * - 33 reads of 34 cycles at 41.7% of the bus
     - 26.9
   * - Two more writes for words already staged (up to 127)
     - 1.8
   * - Tap placement and walk to the new tap (at most 103 taps, 210 cycles,
       less 14)
     - 2.0
   * - Total
     - 35.6

We set the bound at 40 us, which leaves 4.4 us (12%) over the worst case.
That is a quarter of the 158 us of input that the bypass queue holds with the
output stopped, and at the sustained drain of 26 M words/s a 40 us hold
leaves about 1,040 more words in the ring, which the 18 M words/s of spare
read rate clears in 58 us after the burst. The spill unit testbench
(``run_spill_tb.sh`` with ``+failed_check``, seed 1) measures the hold in its
failed-check case at three tCKD corners. In each the local sweep found a
window, and the hold includes the check slices before the failure:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tCKD corner
     - Local sweep, us
     - Reads held, us
   * - nominal (3.0 ns)
     - 26.5
     - 26.4
   * - early (1.5 ns)
     - 26.7
     - 28.6
   * - late (4.5 ns)
     - 26.4
     - 26.4

When the local sweep finds no window the full sweep adds 128 reads, 104 us at
41.7% of the bus, so reads can be held for about 140 us. If the full sweep
finds no passing tap either, the controller waits in state 8 for one check
period with ``ready`` high. Ring writes are taken throughout and ring reads
stay held, so the ring keeps time order and fills by up to 41 k words per
retry. A full ring drops and counts words as usual. The pattern write before
each retry holds a due write for at most its own 82 cycles, less than a read
burst. Reads resume once a sweep passes.

The tap, the window, the controller state and both counts are readable in
R_HR_TRAIN_A and R_HR_TRAIN_B, whose fields are given in
`Formats <formats.rst>`__ (Register map).

HyperRAM timing budget
~~~~~~~~~~~~~~~~~~~~~~

HyperRAM A sits in bank 6 on the left side (DQS group LDQ77) and HyperRAM B
in bank 3 on the right side (RDQ77), pin for pin the mirror of A. Both use the
same I/O cells. DQ, RWDS and CK leave through ODDRX1F cells. Data and RWDS
are clocked by hr_clk and CK by hr_clk90, so every CK edge comes a quarter
period (2.5 ns) after the data edge it samples. The high byte goes with the
rising CK edge. Each device's CK and DQ come from I/O cells on its own side,
so the budgets below hold for A and B alike, each with the clocks as they
arrive at its side. Figures marked assumed are those of the common 100 MHz
grade of 1.8 V HyperRAM or typical ECP5 I/O figures, and must be checked
against the chosen part and the board. Device figures are from the routed
stereo seed 1 of the twelfth place-and-route round.

Both clocks leave the PLL in the lower-left corner and reach both sides over
the global network. nextpnr gives no skew between the sides, because it
models every global arc as 0 ps, so the skew is assumed.

.. list-table:: hr_clk and hr_clk90 at the two sides, ns
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - A, left
     - B, right
   * - PLL output to its global buffer, each clock (nextpnr)
     - 0.15
     - 0.15
   * - Global buffer to the HyperRAM I/O cells, each clock (nextpnr)
     - 0.00
     - 0.00
   * - Insertion of one clock, left side against right side (assumed)
     - 0.3
     - 0.3
   * - Insertion of hr_clk90 against hr_clk at one side (assumed)
     - 0.1
     - 0.1

The skew between the sides enters no HyperRAM budget, because each device is
written and captured by cells on its own side and its read capture is trained
on its own. It comes off the slack of the hr_clk paths that run from the
lower-left corner to the right side (module time, status and the register
slave), which nextpnr times at zero skew. The smallest hold slack of any
hr_clk path in the run is 0.363 ns, above the 0.3 ns assumed. Setup is
another matter. hr_clk already fails in that run (95.42 MHz against 100), and
the skew can take up to 0.3 ns more from a path that crosses sides. The skew
of hr_clk90 against hr_clk at one side enters the write table below and the
CK enable transfer. Each PHY registers ck_en again on hr_clk in two flops
(ck_en_p and ck_en_n) beside its CK pads, and the CK output cells take them
on hr_clk90. ``pnr/path_check.py`` times that transfer against a quarter
period less the 0.2 ns of phase error and jitter, 2.3 ns. In the run it
takes 1.686 ns (A) and 1.615 ns (B), with 0.514 and 0.585 ns of setup slack
and 8.242 and 8.469 ns of hold slack, above the 0.1 ns skew that the limit
leaves out. Over all eight runs of the round it takes 1.07 to 2.01 ns, and
the smallest setup slack is 0.19 ns.

.. list-table:: Write data at the device, A or B
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup, ns
     - Hold, ns
   * - Data edge to CK edge
     - 2.5
     - 2.5
   * - Device input setup and hold, tIS and tIH (assumed)
     - -1.0
     - -1.0
   * - ODDRX1F output skew, CK to DQ in one DQS group (assumed)
     - -0.2
     - -0.2
   * - Phase error of hr_clk90 to hr_clk and jitter (assumed)
     - -0.2
     - -0.2
   * - Insertion of hr_clk90 against hr_clk at the device's side (assumed)
     - -0.1
     - -0.1
   * - Duty cycle error on the falling-edge byte (assumed)
     - -0.2
     - -0.2
   * - Board skew, CK to DQ (assumed)
     - -0.1
     - -0.1
   * - Margin
     - 0.7
     - 0.7

CS# and RESET# are registered in the fabric, not in the I/O cell. The route
from the CS# flop to its pad takes 0.85 to 1.07 ns on the left and 0.73 to
0.95 ns on the right. The longer clock-to-pad time of CS# shortens tCSS and
lengthens tCSH by the same amount, which the margins below cover. A read
clocks one word past the burst, so that the last low byte is followed by a CK
edge and stays on DQ for a whole bit instead of only until CS# rises.
Back-to-back bursts take 83 cycles for a read and 82 for a write, within the
91 clocks allowed in `Burst size`_.

.. list-table:: Control timing
   :header-rows: 1
   :widths: 50 25 25

   * - Rule
     - Limit
     - Controller
   * - CS# low to the first CK rising edge (tCSS)
     - 3 ns, assumed
     - 12.5 ns
   * - Last CK falling edge to CS# high (tCSH)
     - 0 ns, assumed
     - 2.5 ns
   * - CS# high between transactions (tCSHI)
     - 10 ns
     - 20 ns
   * - CS# low time (tCSM)
     - 4 us
     - 0.81 us
   * - RESET# low (tRP)
     - 200 ns
     - 2 us
   * - RESET# high to the first CS# low (tVCS)
     - 150 us
     - 150 us

Read data change tCKD after each CK edge, and the training places the capture
inside what is left of the bit.

.. list-table:: Read capture window
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Bit time at 100 MHz DDR
     - 5.0
   * - Device data invalid around each change, 2 x 0.3
     - -0.6
   * - IDDRX1F setup and hold window (assumed)
     - -0.9
   * - DQ skew between pins, device and board (assumed)
     - -0.3
   * - PLL jitter and duty cycle error (assumed)
     - -0.4
   * - Eye at the capture flops
     - 2.8 (±1.4)

The delay line reaches 127 x 25 ps = 3.2 ns (tap size assumed), so 1.8 ns of
every bit period cannot be reached from either hr_clk edge. If the eye centre
falls in the middle of that gap, the nearest tap is 0.9 ns from the centre,
which leaves 1.4 - 0.9 = 0.5 ns to the near edge. The check fails below 0.2 ns
(8 taps), so a margin of at least 0.5 ns after a sweep and 0.2 ns after a
passing check is held between checks.

- Drift allowance: 0.2 ns of tCKD change per 1 ms check period is always
  absorbed, and 0.5 ns in the first period after a sweep.
- Thermal drift of tCKD is assumed to stay well under 0.2 ns per ms, which
  leaves the re-centring sweep for start-up and real faults.
- The check period is the RETRAIN_CYCLES parameter (100,000 cycles). A faster
  drift needs a shorter period, at 0.09% of the bus per millisecond of checks.

Latency budget
--------------

A feature must leave within 200 us of its input at the sustained rate. The
table follows one event through the path at 25 Mev/s per sensor, with the
host taking words as they come.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Stage, worst case
     - us
   * - Link slot, gearing, alignment, check and pooling
     - 0.2
   * - rx to hr crossing
     - 0.1
   * - Stamping
     - 0.1
   * - Bypass queue and channel crossing behind a swap with its clear pass
       (10.7 us pause, then the 280 queued words drain at 61 - 25 =
       36 M words/s)
     - 18.5
   * - Scrub debt at a tick boundary, 48 cycles
     - 0.6
   * - Dispatcher, broadcast, lanes and fire entry
     - 0.3
   * - Stereo merge, bounded by the merge window (reset value)
     - 50.0
   * - Expansion of the widest entry ahead, 100 words at 75 MHz
     - 1.3
   * - Output FIFO full, 512 words at 100 M words/s
     - 5.1
   * - Bridge, behind one two-word response
     - 0.1
   * - Total
     - 76.3

The margin is 124 us. In normal stereo operation the merge wait is the time
to the other group's next entry, at most the 4 us marker interval plus its
path. The 50 us line is the wait rule's bound for a group whose partner has
gone quiet. Time jumps after input loss (up to 72 us) and drains after a
burst are outside the sustained case.

Sustained group beside a backlog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take sensor A bursting at 40 Mev/s and sensor B at the sustained
25 Mev/s. While A's queues grow, the merger sends A's older entries first,
so each of B's entries waits until A's head passes its time. B's wait is
then A's lag behind module time, and B's own input backs up behind its full
fire-mask FIFO. The lag rule releases B once A's head is more than the
window behind module time and A's channel is in spill mode. B's latency is
therefore bounded by the larger of the window and A's lag when A's channel
enters spill mode, plus B's own path.

A's lag at that moment is the time its head took to come through the
words that were ahead of it. Spill mode starts when the bypass queue
reaches its watermark, so at most these words stand ahead of the newest
one:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Queue on A's path
     - Words
   * - Bypass queue up to the watermark (SPILL_MARK, of 4,096)
     - 3,072
   * - Channel output queue
     - 8
   * - hr to eng crossing and its two registered slices
     - 1,028
   * - Dispatcher item queue
     - 4
   * - Fire-mask FIFO and head register
     - 513
   * - Total
     - 4,625

We take A's drain rate as the sustained 25 Mev/s with markers, 26 M words/s,
which is the least the module must take from a sensor. The watermark alone
then gives 3,072 / 26 = 118.2 us, and the whole path 4,625 / 26 = 177.9 us.
That is more than the 50 us window, so the lag decides.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Stage, B's worst case beside A's backlog
     - us
   * - Merge wait, A's lag when its channel enters spill mode
     - 177.9
   * - Lead entry after A's spill flag, at most five eng_clk cycles
     - 0.1
   * - Link, rx crossing and stamping
     - 0.4
   * - Scrub debt, dispatcher, broadcast, lanes and fire entry
     - 0.9
   * - Expansion, output FIFO and bridge
     - 6.5
   * - Total
     - 185.8

The margin is 14.2 us. B's queue that built up during the wait drains
afterwards, and each of its entries has waited no longer than the first,
as long as B is drained faster than its 26 M words/s input. Note that the
figure leaves out a swap with its clear pass on group 1 in the same
interval. With the 18.5 us line of the sustained budget added, the bound is
204.3 us and misses 200 us. If A drains faster than the sustained rate, its
lag at spill entry is smaller in proportion. At A's burst drain of
48.4 Mev/s (`Hazard rate`_), 49.4 M words/s, the whole path takes 94 us.

In the short case lead_stereo (CI step tb_lead_stereo), A's channel entered
spill mode at 614 us with A's head 112 us behind module time, group 1 led
from then on without spilling, and its features and markers stayed within
113.3 us.

A HyperRAM that is not yet trained keeps A in bypass until its queue is
full, and the lag can then reach 5,649 / 26 = 217 us before the channel
drops words. This bound holds only with the controller ready.

Link-loss budget
----------------

A lost link must be flagged within 1 ms while the other sensor path keeps
running.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Step
     - us
   * - No word-clock activity for 10 us, counted in whole microseconds
     - 11.0
   * - Monitor to the status crossing and into usb_clk
     - 0.1
   * - Bridge priority path, behind at most one response and the word on
       the pins
     - 0.1
   * - Total to the pins
     - 11.2

The other detection, 64 failed words in a row, takes 64 x 20 ns = 1.3 us.
The margin is about 989 us while the host accepts words. If the host holds
TXE# high, the sticky bit in R_STATUS keeps the event. The status word never
waits behind the feature stream, which can hold a 0.75 M-word backlog for
over 10 ms. Only the lost link's rx domain is held in reset, so the other
path runs on.

Output rate
-----------

Features reach 25 M words/s and markers add at most 2 M words/s for two
groups, 27 M words/s in all. The bridge pins carry 100 M words/s, so the
output uses 27% of them. The merger takes one entry per cycle across both
groups (75 M entries/s), and the expander supplies up to 75 M words/s, one
per eng cycle. The host side of the bridge must take 108 MB/s, which is the
host's part and is assumed.

The rate cases of ``tests/gen/cases_rate.py`` drive the output at that rate.
Each sensor sends 25 Mev/s inside a 10 x 10 pixel square that moves every
400 us. Every tap of a map has the same weight w and the threshold is about
80 w, so each event adds 25 w to the map and the map fires about 0.31 times
per event. Decay hardly matters at this density. Four maps of one sensor, or
two maps of each of two sensors, then give about 30 M features/s. In the
bit-exact model the long cases stay above 26.6 M/s in every 100 us window,
the lowest just after the square has moved onto fresh neurons.

The backpressure variants hold the bridge (TXE# high) for 20, 50 and 100 us
in turn, once every 500 us. A 100 us hold backs up about 2,600 words per
channel into the bypass queue, well short of the spill watermark.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 22 10 10

   * - Case
     - Image
     - Features at the bridge
     - 100 us windows at 25 M/s or more in a row
     - Peak, M/s
     - Latest feature, us
   * - long_rate_dense_mono
     - mono
     - 309,699
     - 104 (10.4 ms)
     - 30.3
     - 1.4
   * - long_rate_dense_stereo
     - stereo
     - 309,377
     - 104 (10.4 ms)
     - 30.3
     - 4.6
   * - long_rate_backpressure_mono
     - mono
     - 308,290
     - 9 (0.9 ms)
     - 45.0
     - 100.7
   * - long_rate_backpressure_stereo
     - stereo
     - 311,170
     - 9 (0.9 ms)
     - 45.2
     - 101.6
   * - rate_features_mono
     - mono
     - 7,377
     - 2 (0.2 ms)
     - 30.2
     - 1.3
   * - rate_features_stereo
     - stereo
     - 7,346
     - 2 (0.2 ms)
     - 30.1
     - 4.7

Windows are counted by the time each word reaches the host, and the latest
feature is the testbench's largest delay from input to bridge. Each run
passed all its testbench checks, with the feature streams equal to the
bit-exact model's. With the host taking words freely, both images hold at
least 25 M features/s over the whole 10.4 ms of traffic. In the backpressure
variants the holds cut the rate, the output then catches up at up to 45 M
features/s, and the latest feature follows the longest hold. The short cases
carry 7,400 features each in 250 us of traffic, so their comparison rests
mainly on features. They have not been added to the committed cases or to
the CI step list.

I/O timing budgets
------------------

Each external interface gets a budget here. It combines the routed delays
that nextpnr gives, ECP5 figures that nextpnr lacks, and the external part's
and the board's figures. Everything not taken from a routed run is marked
assumed and must be checked against the data sheets and the board. Device
figures come from the routed stereo seed 1 of the twelfth place-and-route
round (floorplan of commit 7893058, netlists of commit 6b9e81a, whose bridge,
flash port and I/O cells are those committed) unless a row names another
run. ``pnr/io_figures.py`` prints them from a run's ``routed.json``,
``routed.sdf`` and ``nextpnr.log``.

nextpnr times only paths between registers of the device. For a pad it
prints the longest pad-to-register and register-to-pad delay of each clock
and checks neither against anything, and its ECP5 model leaves out several
delays that these budgets need. Every margin below is therefore worked by
hand, and a negative one is a miss that the design does not yet meet.

.. list-table:: What nextpnr gives for the I/O, ns
   :header-rows: 1
   :widths: 70 30

   * - Item
     - nextpnr
   * - Clock pad to its global buffer or ECLKSYNCB
     - 0.25
   * - PLL or CLKDIVF output to its global buffer
     - 0.15
   * - Global buffer to any sink, left, right or top
     - 0.00
   * - ECLKSYNCB to the edge clock buffer, buffer to the I/O logic
     - 0.10, 0.00
   * - Pad to its I/O logic, I/O logic to its pad
     - 0.05, 0.10
   * - I/O logic register in any mode: setup, hold, clock to output
     - 0.10, 0.00, 0.50
   * - I/O buffers, PLL, ECLKSYNCB, CLKDIVF, USRMCLK
     - no delay

The figures that nextpnr lacks are taken as follows (assumed, typical of
grade 7 with 3.3 V LVCMOS at 8 mA).

.. list-table:: Assumed ECP5 figures, ns
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Min
     - Max
   * - Input buffer
     - 0.5
     - 1.3
   * - Output buffer
     - 1.0
     - 2.3
   * - Clock pin through its global buffer to a register (insertion)
     - 1.4
     - 3.2

With nextpnr's register figures these give the usual pin figures of a
register in an I/O cell clocked from a pin without a PLL: an input register
needs 0.05 ns of setup and 2.65 ns of hold at the pins, and an output
register drives its pin 3.0 to 6.1 ns after the clock pin. A fabric flop has
a clock to output of 0.38 to 0.46 ns in nextpnr, with 0 ns of setup and
0.27 ns of hold at its data input.

Sensor link
~~~~~~~~~~~

Each data pair carries 400 Mb/s into an IDDRX2F (``link_rx_phy``), so a bit
lasts 2.5 ns. The forwarded clock runs at 200 MHz through ECLKSYNCB onto the
bank's edge clock, and CLKDIVF makes the 100 MHz word clock. No delay line
or DLL sits on the path, so the head must send the clock centred in the data
bit (assumed), and the sampling point is set by the edge clock's insertion
against the data pad's. nextpnr puts the IDDRX2F clock 0.35 ns and its data
0.05 ns after their pads but gives neither the buffers nor the IDDRX2F's own
window. The window is therefore the assumed data-sheet figure for a centred
X2 input, which includes the edge clock insertion.

.. list-table:: Sampling window at the pins, each side of the clock edge
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Half a bit at 400 Mb/s
     - 1.25
   * - Head clock-to-data skew (assumed)
     - -0.20
   * - Pair-to-pair skew within a bit, head and board (assumed)
     - -0.15
   * - Jitter of data and forwarded clock (assumed)
     - -0.15
   * - IDDRX2F setup or hold for a centred clock (assumed)
     - -0.32
   * - Margin
     - 0.43

Static skew of whole bits does not enter the table. The receiver aligns each
lane on the idle pattern: lane 0 takes a bit offset from 4 to 11, and every
other lane searches the eight offsets from four below to three above lane
0's, so the lanes may differ by up to four bits (10 ns). The word boundary is
found on the same pattern. Only the fraction of a bit left after this
alignment counts, and it must fit the skew rows above, because there is no
delay line to centre each lane. If the skew drifts by a whole bit after lock,
every word fails its check, and 64 failed words in a row drop the link and
realign it.

HyperRAM
~~~~~~~~

Both HyperRAMs are budgeted in `HyperRAM timing budget`_, with the clock
skew between the two sides.

USB FIFO bridge
~~~~~~~~~~~~~~~

The bridge chip (an FT600/FT601-class part in its 245 synchronous mode)
drives usb_clk at 100 MHz, and every pin is timed from that clock's edge at
the chip. Every bridge pin is registered in its own I/O cell: DATA, TXE# and
RXF# in input registers, DATA, BE, WR#, RD#, OE# and SIWU# in output
registers, and the driver of each DATA and BE pad in its own tristate
register. The BE inputs are never used and have no register. usb_reset_n
follows the usb domain reset and is not timed against usb_clk.

usb_clk enters on D13 (PCLKT1_0) and reaches the upper-right PLL on its
dedicated path. CLKOP goes through a DCCA onto the global network, and CLKFB
is taken after the DCCA, so the loop puts the edge at every register of that
net in line with the edge at CLKI. Between the clock pin and the I/O
registers this leaves the pin's input buffer, the route to CLKI, the skew of
the global network between the feedback tap and the top banks, and the PLL's
phase error.

.. list-table:: Assumed chip and board figures, ns
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - Min
     - Max
   * - Chip clock to output (DATA, TXE#, RXF#)
     - 1.0
     - 7.0
   * - Chip input setup (DATA, BE, WR#, RD#, OE#)
     - 1.0
     -
   * - Chip input hold
     - 0.0
     -
   * - Board, each trace, clock and signals matched
     - 0.5
     - 0.5

Two more figures are assumed besides the ECP5 figures above:

- the input buffers of the clock pin and of a data pin differ by at most
  0.2 ns, because both are LVCMOS33 inputs of the top banks,
- the PLL's phase error is at most 0.2 ns either way, as for the HyperRAM
  CK enables.

.. list-table:: Bridge clock and I/O cells, routed delays in ns (fixture bridge_pins)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - nextpnr
   * - usb_clk pin to PLL CLKI
     - 0.25
   * - CLKOP to the DCCA
     - 0.15
   * - DCCA to the bridge's I/O logic, and to CLKFB
     - 0.00, 0.00
   * - Pad to input register
     - 0.05
   * - Output register to pad, tristate register to pad
     - 0.10, 0.05
   * - I/O register setup, hold, clock to output
     - 0.10, 0.00, 0.50

With the chip's edge at 0, the clock pin sees it at 0.5 ns and the I/O
registers at 0.5 + b + 0.25 ± 0.2 ns, where b is the clock pin's input
buffer. The DCCA lies on both the feedback path and the register path and
cancels, and nextpnr gives the global network no delay to either end. A word
that the chip launches on an edge reaches its input register 0.5 + t + b' +
0.05 ns after it, with t from 1.0 to 7.0 ns and b' within 0.2 ns of b, and
is taken on the next edge. Its setup is therefore 10 + 0.55 - 7.55 - 0.2 -
0.10 = 2.70 ns, and the next word arrives 10 + 1.55 ns after the edge
against the latest register edge at 10 + 0.95 ns, which leaves 1.55 - 0.95 -
0.2 = 0.40 ns of hold. An output leaves its register 0.5 ns after the
register's edge (1.05 to 2.25 ns after the chip's edge, with b from 0.5 to
1.3), passes 0.10 ns to the pad, the output buffer and the board, and
reaches the chip 3.15 to 5.65 ns after the edge. That gives 10 - 1.0 - 5.65 =
3.35 ns of setup and 3.15 ns of hold. ``pnr/io_figures.py`` works the same
sums from each run's SDF.

.. list-table:: Bridge margins, ns
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Pins
     - Setup, fabric flops
     - Hold, fabric flops
     - Setup
     - Hold
   * - DATA in
     - -7.81
     - 0.21
     - 2.70
     - 0.40
   * - TXE#, RXF#
     - -7.22, -6.61
     - 2.89, 2.79
     - 2.70
     - 0.40
   * - DATA, BE, WR#, RD#, OE#
     - -3.29
     - 6.38
     - 3.35
     - 3.15
   * - DATA and BE drivers
     -
     -
     - 3.40
     - 3.10

The fabric-flop columns are the twelfth round's (stereo seed 1), when every
register sat 40 to 100 tiles from its pad. Without the PLL the I/O registers
would see the clock 1.4 to 3.2 ns after the pin (the assumed insertion),
which gives the inputs 2.95 ns of setup and -1.65 ns of hold and the
outputs 1.9 ns of setup. A fixed input delay (DELAYG) would have to add 1.65
to 2.95 ns, a window of 1.3 ns that the delay line's own spread over
process, voltage and temperature (no figure found) is not known to fit, and
it would do nothing for the outputs. The PLL removes the insertion in both
directions, so it is used.

The module lets go of DATA one edge before OE# falls and drives it again one
edge after OE# rises. The pads let go at most 2.25 + 0.60 + 2.3 = 5.15 ns
after an edge (the buffer's disable time is taken as its output delay), and
OE# low reaches the chip at least 13.15 ns after that edge. OE# high reaches
the chip at most 5.65 ns after its edge and the pads drive again at least
13.15 ns after it, so the chip has 7.5 ns to let go (its figure is not among
the assumed ones).

The I/O registers cost the protocol a cycle each way. TXE# and RXF# reach
the bridge's logic a cycle after the edge, and WR# and RD# act a cycle after
that, so the module asserts WR# on one edge at most in every two and offers
each word until TXE# shows it taken, as `Interface <interface.rst>`__
describes. That carries 50 M words/s against the 27 M words/s that the output
needs. Commands are read one ahead so that the register bus keeps pace with
a host that sends a register write every 250 ns (flash_update_mono).

The routed delays come from ``pnr/tests/bridge_pins``, a fixture with the
bridge's clock pin, PLL site and DATA, BE, TXE#, RXF#, WR#, RD# and OE# pins
on their own sites, routed by the path_check step. nextpnr gives every top
I/O cell and the global network the same figures, so they hold for every pin
of the full design. ``pnr/pnr.sh`` runs ``pnr/io_figures.py`` on every routed
run. It fails the run if a DATA, BE, WR#, RD#, OE#, TXE# or RXF# pin has its
register in the fabric, and prints these sums from that run's SDF. The
fixture leaves RD# in the fabric, and the path_check step fails unless the
rules of ``pnr/pnr.sh`` reject it.

Mono seed 1 of commit 9512c57 met every clock, hold and crossing in 16
minutes, with usb_pll_clk at 101.60 MHz (eng_clk 75.08, hr_clk 107.53,
rx_a_clk 110.90 and rx_b_clk 111.06 MHz). Its I/O check found all 41 bridge
pins with their registers in their I/O cells and printed the margins of the
table above. The placer had estimated usb_pll_clk at 62.7 to 68.3 MHz in the
runs of commits c9b70a1 and 1a64503, whose routing kept 99 to 160 failing
endpoints and was stopped after 35 to 40 minutes. Those commits took the
next word from the crossing's block RAM to the DATA output registers in one
cycle, a path that 9512c57 splits with a register stage. The stereo image and
the other seeds have not been routed with the I/O registers. The I/O
buffers, the global network's skew and the PLL's phase error are assumed, and
no figure here has been measured on a board.

Configuration flash
~~~~~~~~~~~~~~~~~~~

An image update shifts the flash in SPI mode 0 at 25 MHz (usb_clk / 4). The
clock leaves through USRMCLK on the MCLK pin, and MOSI, CS# and MISO use
bank 8 pins with fabric flops. Each SCK phase lasts two usb cycles. MOSI and
CS# change on the usb edge that lowers SCK, and MISO is sampled on that same
edge, just before the flash shifts out its next bit, so every path has at
least a whole SCK phase.

nextpnr gives the route from the SCK flop to USRMCLK but no delay from
USRMCLK to the MCLK pin, which is assumed with its output buffer at 1.5 to
4.0 ns. The flash figures are those of a common 3.3 V SPI NOR part (assumed),
and the board adds 0.3 ns each way (assumed). Each path starts with its
flop's clock to output, 0.38 to 0.46 ns in nextpnr. MOSI and CS# are set
against SCK with the 20 ns phase plus the difference of the two paths, and
MISO has the 40 ns SCK period less SCK, tCLQV and its own path.

.. list-table:: Flash paths from the usb_clk edge to the flash pins, ns
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Delay
   * - SCK: flop, route to USRMCLK 3.68 to 4.54, USRMCLK and pin, board
     - 5.86 to 9.30
   * - MOSI: flop, route 2.91 to 3.60, output buffer, board
     - 4.59 to 6.66
   * - CS#: flop, route 2.78 to 3.46, output buffer, board
     - 4.46 to 6.52
   * - MISO back to its flop: board, input buffer, route 2.99 to 3.63
     - 3.79 to 5.23

.. list-table:: Flash margins at 25 MHz, ns
   :header-rows: 1
   :widths: 60 20 20

   * - Rule
     - Limit (assumed)
     - Margin
   * - MOSI setup to SCK rising (tDVCH)
     - 2.0
     - 17.2
   * - MOSI hold after SCK rising (tCHDX)
     - 3.0
     - 12.3
   * - MISO valid after SCK falling (tCLQV), to the next sampling edge
     - 7.0
     - 18.5
   * - MISO held after SCK falling (tCLQX), against the sampling flop
     - 0.0
     - 9.4
   * - CS# low to SCK rising (tSLCH)
     - 5.0
     - 14.3
   * - SCK rising to CS# high (tCHSH)
     - 5.0
     - 10.2
