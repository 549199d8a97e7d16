Operation
=========

In normal operation every sensor path runs on its own. A receiver locks on
its link, the shell stamps and queues the events, the dispatcher issues them
to the group that owns the channel, and the output path sends the group's
features with the group's markers.

Images
------

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Image
     - Groups
     - Output order
   * - mono
     - Group 0 is all four engines in lock step, fed by the channel that
       R_SOURCE selects. The other channel is read at full rate and
       discarded, with its time tracked.
     - Entries in issue order.
   * - stereo
     - Group 0 is engines 0 and 1 on channel A, group 1 is engines 2 and 3
       on channel B.
     - Merged by (time, group), with the release rule below.

Stereo merge
------------

The merger compares the heads of the two fire-mask FIFOs, never issue-side
time. A head's time is the group's retired time, because markers pass
through the lanes as empty-mask entries in issue order. Entries are merged
whole, and an entry's feature words leave together. The merger picks the next
entry by these rules, in priority order.

1. In lead mode for group g, send g's head if there is one, else the other
   group's head. Lead mode ends when the other group's head (time, group) is
   not lower than the last (time, group) sent from g.
2. With both heads present, send the lower (time, group). Ties go to group 0.
3. With one head present, wait for the other group.

A group enters lead mode by one of two rules, whose exact cycles are given
in the `specification <specification.rst>`__ (Output merger).

- Wait rule. Its head has waited more than the merge window
  (R_MERGE_WINDOW x 75 cycles, 50 us after reset), counting only cycles in
  which the output FIFO accepts words. This releases a group whose partner
  has gone quiet.
- Lag rule. The other group's head goes before its own by (time, group),
  is more than the merge window behind module time, and the other group's
  channel is in spill mode. This releases a group held behind a backlog.

Lead mode is held by one group at a time, so a group that enters it ends it
for the other. It cannot end before the lead group has sent an entry.

A group held behind a backlog never has a head that waits long, because
each of its heads leaves as soon as the lagging group passes its time, and
its own input backs up behind a full fire-mask FIFO. Its head then stays
within a marker interval of the lagging group's head, so only the lagging
group's age against module time shows that the merge is behind. The spill
flag shows that the lagging group's own input caused it. The rule does not
ask whether the held group's channel spills as well, because a group held
for a few hundred microseconds spills too and would then never be released.

Order is kept while the host is slow. The wait count stands still while the
output FIFO is full, and a host hold ages both heads but puts neither
channel in spill mode unless it outlasts the bypass queue, whose spill
watermark of 3,072 words is 118 us of input at the sustained rate. A longer
hold can start the lag rule, and the group released then sends ahead of the
other, with the late flag on the other group's words that follow out of
order. Without a release, a group behind a 0.75 M-word backlog would hold
the other group's features for about 42 ms against the 200 us limit.

The late flag is set on a feature word exactly when its entry's
(time, group) is lower than the largest (time, group) of any entry sent
before it. Late words are the one exception to time order. Because the
release depends on cycle timing, bit-exactness is claimed per group with the
late flag masked, and the merge is checked by these properties:

- each group's words keep their order,
- words without the late flag are in (time, group) order,
- the late flag is set exactly when a word leaves out of that order.

Mono source switch
------------------

A write to R_SOURCE takes effect after the next marker word of the old
source has been issued. A full-time word does not start the switch. Then:

1. the dispatcher pulses the new channel's read side, which inserts
   FT_SOURCE_START(read_time) before its next queued word,
2. the dispatcher discards the new channel's words up to a full-time word,
3. it discards events until a marker or full-time word with time at or after
   engine time, and starts issuing from that word.

Engine time therefore never decreases. Without the inserted word a healthy
new source, which sends no full-time words of its own, would never be
started. Discarded words are counted in R_DISCARDS_x. With a backlog on the
new source, its queued words older than engine time are discarded, because
the inserted word carries the queue position's time.

Link loss and relock
--------------------

The link monitor runs in ``hr_clk``. It declares a link down after 10 us
without activity from the receiver, or after 64 failed words in a row. It
then:

- sets the link's sticky bit and sends an OW_STATUS word through the bridge's
  priority path,
- holds that rx domain in reset,
- writes FT_LINK_DOWN(t) into the channel to mark the position, and lets the
  channel's markers carry on every 4 us,
- counts the event in R_LINK_DOWNS_x.

After 100 us of steady clock the monitor releases the hold. The receiver
aligns on idle words and locks, the monitor reports the link up with a status
word and FT_LINK_UP(t), and no reconfiguration is needed. The other sensor
path runs on throughout. The budget is derived in
`Rates and buffers <rates.rst>`__.

HyperRAM capture
----------------

Each controller trains its read capture before it reports ready, and checks
it every 1 ms while the ring is in use. R_HR_TRAIN_x shows the state (bits
27:24), whether the capture is trained (bit 7), the failed checks (bits
23:16) and the sweeps that found no passing tap (bits 31:28). The host
normally sees these cases:

- Start-up takes about 150 us for RESET# and the device, and 44 us for the
  first sweep. Until then the channel runs in bypass.
- A check that fails during a spill centres the capture again around the
  working tap. The channel's output pauses once its buffers are empty, for at
  most 40 us, and no word is lost.
- A sweep that finds no passing tap leaves the controller in state 8, which
  is the capture-failed status. It retries every 1 ms. At start-up the channel
  stays in bypass meanwhile and drops words only when its bypass queue is
  full. After a failed check the ring goes on taking words in time order
  while its output is held, and drops and counts words only once it is full.

A failed-check count that keeps rising points to tCKD drift faster than the
check period covers, and state 8 that persists points to a board or device
fault. The sizes and the bound are derived in
`Rates and buffers <rates.rst>`__ (HyperRAM capture).

Resets
------

Every clock domain has its own active-high reset, asserted asynchronously and
released synchronously, lasting at least 16 cycles of its own clock. A reset
comes from power-on (PLL lock), from R_SOFT_RESET, or for an rx domain from
the link monitor's hold.

No port accepts a transfer while the logic behind it is in reset:

- a crossing FIFO is emptied by a reset of either side, and refuses writes
  and shows no data while either side is in reset,
- a register access into a domain in reset gets OW_REG_ERROR with code 1,
- the bridge asserts neither WR# nor RD# while usb is in reset,
- the engines ignore operations while they clear their banks, and the
  dispatcher issues none.

A register access that reaches the crossing within two target cycles and two
usb cycles of the target's release (about 50 ns) can still get code 1, since
the release crosses through a synchronizer. Later accesses are served
normally. A command taken in the first usb cycle after a usb reset is served.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - Reset alone
     - Afterwards
   * - rx_a, rx_b
     - The receiver drops alignment, lock and its counters, and the rx FIFO
       is emptied. The link monitor takes the loss of lock as a link fault,
       so it reports the link down, writes FT_LINK_DOWN(t) into the channel
       and holds the rx domain in reset for at least 100 us.
     - The receiver locks on idle words when the hold ends, and the monitor
       reports the link up with a status word and FT_LINK_UP(t). The
       channel's markers carry on throughout, so engine time keeps moving.
   * - hr
     - Module time runs on, because only power-up (PLL lock) resets it. The
       rx FIFOs, stamping stages, bypass queues, rings with their staging
       and prefetch buffers, and channel crossings are emptied and their
       words lost. A HyperRAM burst in flight is abandoned, and each
       controller starts again from RESET#, so its ring takes words again
       about 150 us later, after training. The link monitor restarts and
       holds both rx domains in reset for at least 100 us. The hr counters
       and R_RING_LIMIT_x restart.
     - Each channel's first word is FT_POST_RESET(t). It is at or after
       engine time, so the time rules of the
       `specification <specification.rst>`__ (Time advance and jumps) apply
       as to any other full-time word. No link-down is reported for the
       hold. Each link reports up with a status word and FT_LINK_UP(t) when
       it relocks.
   * - eng
     - The dispatcher, engines and merger restart. The channel crossings,
       fire-mask FIFOs and output FIFO are emptied, so features in flight
       are lost. The bypass queues and rings keep their words. Kernel sets,
       R_SOURCE, the merge window and the swap arm return to their reset
       values. Each engine reloads its generator seeds and clears its banks
       in 768 cycles, after one cycle in its local reset stage, so
       clear_busy is high for 769 cycles after the reset ends.
     - Each read side sends FT_POST_RESET(read_time) before its next queued
       word. The dispatcher sets engine time directly from it, because every
       bank is already clear. The host loads its kernels again.
   * - usb
     - The bridge, register master, usb registers and the usb side of the
       status path restart. The eng to usb crossing and the bridge are
       emptied, so words in flight are lost. A command in
       progress gets no response. R_SCRATCH reads 0, and R_STATUS reads 0
       until the next change of link state.
     - The engines back up into their credits while the crossing is
       refused, then resume. Each group's stream is whole again from its
       next OW_MARKER.

The post-reset time after an eng reset comes from the read side, not from
module time. Module time at the release is newer than every word still in
the bypass queue, so engine time would jump ahead of the words queued behind
it. read_time is the time of the queue position, so the next words continue
from it.

Power-on holds every domain until the PLL locks, and each rx domain also
until the link monitor has seen 100 us of steady clock on its link.

Words lost to a reset
~~~~~~~~~~~~~~~~~~~~~

A reset loses the input words held in the stages that it empties, and the
words that arrive while it, or the link hold that follows it, lasts. No
other input word is lost. The table gives the events lost, as the top-level
testbench judges them. It charges every lost event to the first reset whose
rule covers it and reports the count per reset. An event that the
dispatcher took before the reset asserted is never covered.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - Events lost
   * - rx_a, rx_b
     - Events of that sensor whose last bit reached the pins less than
       0.3 us before the reset asserted, which are still in the receiver,
       the rx slice or the rx FIFO, and every later event of that sensor up
       to the link-up that ends the hold.
   * - hr
     - Events of both sensors that the dispatcher had not taken when the
       reset asserted, wherever they waited from the pins to the channel
       crossing (the ring included), and every later event up to each
       link's next link-up.
   * - eng
     - Events that were in the channel crossing when the reset asserted,
       at most 1,024 words per channel. Events behind them wait in the
       bypass queue or the ring and are kept. The testbench cannot see
       which queue holds a word, so it accepts the loss of any event sent
       before the assertion and not yet taken, up to that depth.
   * - usb
     - None.

Output words are lost as well. An eng reset loses the entries and words in
the dispatcher, engines, fire-mask FIFOs and output FIFO, and a usb reset
those in the output FIFO and the bridge. The testbench compares each
group's stream again from its first OW_MARKER after the reset and reports
the model words skipped.

Image update and reboot
-----------------------

The configuration flash holds a golden image and a primary image, assembled
into one multiboot file. The host writes a new primary image through
R_FLASH_CTRL and R_FLASH_DATA, one byte per access, and reads it back the
same way. Writing the magic value to R_REBOOT drives programn_n low for
1,024 usb cycles, and the board loops that pin to PROGRAMN (a board
assumption). The device then loads the primary image and, if it fails to
load, falls back to the golden image. The reconfiguration and the fallback
are device behaviour that cannot be run here, and they are listed as
unchecked.

Unit sizes
----------

- The link monitor keeps per link a 10 us activity timer, a 64-word failure
  count, a 100 us relock timer and a down counter, plus the status crossing.
  The reboot and flash logic is a 10-bit pulse counter and an 8-bit shifter.
  Two block RAMs are budgeted and none is needed.
- The output path holds the fire-mask FIFOs and output FIFO sized in
  `Rates and buffers <rates.rst>`__, the merger with two 24-bit wait counts,
  the expander and the bridge with a two-word response buffer.
