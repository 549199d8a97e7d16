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

- one cycle on the marker and five idle cycles while the tick jumps are
  worked out,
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
need 52 M words/s. After a burst, a channel that drains while the other runs
at 26 M words/s gets at most 49 M words/s. In the mono image the discarded
channel takes its cycles the same way.

Hazard rate
~~~~~~~~~~~

The stall rule's cost on dense neighbour bursts is predicted by the issue
model in ``model/issue_sim.cpp``, run by ``build/model/snn_figures``. Each
scene has bursts of 10 x 10 sensor pixels (5 x 5 after pooling) for 4 ms,
taken as a backlog at 75 MHz with 16 us ticks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Input
     - Image
     - Stall cycles per event
     - Backlog rate, Mev/s
   * - 40 Mev/s bursts
     - mono, stereo
     - 0
     - 68.2
   * - 25 Mev/s dense bursts
     - mono, stereo
     - 0
     - 64.7
   * - 40 Mev/s burst on scrub block 0
     - mono, stereo
     - 0.0002 (32 stalls)
     - 68.2

Markers and scrubs, not stalls, set the rate, which is 68.2 Mev/s per group
in the model. The model issues a marker in one cycle. The RTL adds the five
idle cycles above, which brings the 40 Mev/s figure to the 61 Mev/s derived
there. The same idle cycles keep operations of two stamp vectors apart
whenever issue runs freely, so in the RTL stalls follow only a held issue.
The RTL's own stall counts (R_STALLS_x) on these patterns need the
full-length runs, which have not been run yet.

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

The HyperRAM ring controller and the spill path beyond the on-chip bypass
queue are specified here but not yet built. Until they are, a full bypass
queue drops words and counts them.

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
- a HyperRAM request in flight when either side is reset completes, and its
  answer is discarded.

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

Arbitration
~~~~~~~~~~~

Writes have priority. A write burst is due when a staging half holds 64 words.
A read burst goes when no write is due, the ring holds a burst and the
prefetch buffer has room for one. The staging and prefetch buffers hold two
bursts each, so one half fills while the other is on the bus. A write waits
at most one read burst (0.91 us), in which 37 words arrive at 41 M words/s,
fewer than the 64 of the free half.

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

HyperRAM capture
~~~~~~~~~~~~~~~~

Read data is captured by IDDRX1F cells on hr_clk, with a DELAYF on every DQ
and RWDS input trained on a known pattern. We do not use the DQS path
(DQSBUFM with a 100 MHz edge clock and a 50 MHz capture clock), because it
needs the DDR DLL locked at 100 MHz and that cannot be confirmed here. The
capture clock is hr_clk itself, so no derived clock is added.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Read timing item
     - ns
   * - Bit time at 100 MHz DDR
     - 5.0
   * - IDDRX1F setup and hold window (assumed)
     - 0.9
   * - DQ skew, device and board (assumed)
     - 0.6
   * - PLL jitter and duty cycle error (assumed)
     - 0.4
   * - Left for drift between trainings
     - 3.1 (±1.55)

The round trip from CK out to data in spans more than one bit, so training
picks the capture edge and the cycle of the first word as well as the delay.
The delay must sweep at least half a bit (2.5 ns, about 100 taps at an assumed
25 ps). Training repeats every millisecond (assumed adequate for thermal
drift) and costs one read burst, 0.1% of the bus. CK is driven from
hr_clk90, so its edges sit in the middle of the write data.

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
path. The 50 us line is the release bound that holds while the other group
drains a backlog. Time jumps after input loss (up to 72 us) and drains after
a burst are outside the sustained case.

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
