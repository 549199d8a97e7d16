Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each row
below is a fault shown with its failing case. Rows R1 to R12 are from the
review of the plan, rows S1 to S4 from a second review of the rules that the
first one changed, rows M1 and M2 from the Murphi model of the lane
pipeline and dispatcher, and rows C1 to C4 from a review of the spill
arbitration and reset changes made while the ring was built, given only the
requirements and the change. Rows H1 to H3 come from the review of a later
change of the pins and floorplan, given in its own section below.

A cover marked "in CI" runs in ``make test``, either as a case of
``tests/cases/`` in the top-level testbench or as a unit testbench. The CI
cases are short frames of about 0.5 to 1 ms. A cover marked "make model"
runs outside CI, and a full-length run is a ``make release`` step whose
record is in ``runs/``. The other CI cases (edge, corner and dense in both images,
registers_mono, reset_rx_a_stereo, reset_rx_b_stereo and reset_usb_mono)
cover normal operation, the stall rule and each reset alone rather than a
row of the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - Sensor A ends a 50 ms burst with 0.75 M words queued and its cable is
       pulled. The in-stream link-down word reaches the bridge after about
       10.7 ms, against the 1 ms limit.
     - high
     - Sticky status bit and an OW_STATUS word over their own crossing into
       the bridge's priority path. The in-stream word stays as a position
       mark.
     - link_drop_mono and link_drop_stereo in CI (top-level testbench),
       which checks for a status word within 1 ms of each link loss.
       spill_link_drop_stereo in CI pulls the link during a ring backlog
       (status word after 10.6 us, 116 us ahead of the in-stream mark, with
       2,771 words queued) while the other group keeps producing features.
   * - R2
     - Group B issues a 99 us event and then a 101 us marker. The merger,
       reading issue-side time, sends A's 100 us event first, and B's event
       follows out of order without the late flag.
     - high
     - Markers pass through the lanes as empty-mask entries, and the merger
       compares fire-mask FIFO heads only.
     - make model (fire entries in issue order). sustained_25m_stereo,
       edge_stereo and corner_stereo in CI (top-level testbench).
   * - R3
     - During a one-sided 40 Mev/s burst, which words carry the late flag
       depends on HyperRAM and TXE# timing, so two runs of one stamped stream
       differ at the bridge.
     - high
     - Bit-exactness per group with the late flag masked. The merge is
       checked by its order and late-flag properties.
     - burst_40m_stereo and backpressure_stereo in CI (top-level
       testbench), and the merger's unit testbench in CI.
   * - R4
     - The host stops reading for 1 s, the queue drops markers for most of
       it, and the 13-bit markers leave engine time 102 wraps of 8.192 ms
       low. A potential of 1,000 then returns as about 840 instead of rest.
     - high
     - Input-loss, link-up and post-reset words carry the full 32-bit time.
       Jumps are stepped 15 ticks at a time with a scrub pass at each.
     - Full-time words in link_drop_mono, link_drop_stereo and
       reset_hr_stereo in CI (top-level testbench). Time steps in make
       model and the dispatcher's unit testbench in CI.
       spill_ring_full_stereo in CI stops the host until a ring cut to 16
       bursts is full, then checks the dropped-word count, the input-loss
       word and engine time against module time, with every group's output
       equal to the model.
   * - R5
     - Mono runs A at stamp 36 and switches to B, whose first item is
       10 us older at stamp 35. Every neuron updated in tick 36 then reads
       dt = 127 and is taken as at rest.
     - high
     - The switch takes effect at a marker, and the new source is discarded
       up to a full-time word at or after engine time.
     - source_switch_mono in CI (top-level testbench).
   * - R6
     - HyperRAM capture through DQSBUFM needs a 100 MHz edge clock and a
       50 MHz capture clock that the plan lacked, and one PLL cannot feed
       edge clocks on both the left and right sides.
     - high
     - Capture by IDDRX1F on hr_clk with DELAYF training, because DLL lock
       at 100 MHz cannot be confirmed here. No edge clock is used, so each
       HyperRAM can sit on its own side. The fix first also put both
       HyperRAMs in bank 6 with a lower-left PLL. HyperRAM B has since
       moved to bank 3 (rows H1 to H3).
     - The HyperRAM timing budget in `Rates and buffers <rates.rst>`__ with
       the real I/O cells and assumed device figures, the placed and routed
       runs of both images with the controllers (``runs/``), and the spill
       unit testbench in CI, whose device model drifts tCKD over 1.0 to
       5.5 ns so that training is exercised. In CI, icarus_capture fails
       training on an unknown capture, and tb_spill_closed_eye_stereo
       (top-level testbench) closes B's eye from power-up and checks the
       bypass with its drops counted and the retry after 1 ms.
   * - R7
     - After a burst, A's backlog is 18.75 ms behind, but a feature word has
       13 time bits. Dated from B's markers, an A event at T - 18.75 ms
       decodes as T - 2.37 ms.
     - medium
     - Output markers carry the group bit, and each feature is dated from
       its own group's markers.
     - Every stereo case in CI (top-level testbench), which dates each
       feature from its group's markers. The 50 ms one-sided spill run
       (``runs/``) dates every feature of A from A's markers while A runs up
       to 9.03 ms behind the latest marker and B leads, with 1,403,482 of
       A's words flagged late.
   * - R8
     - Map 0's tick changes from 2,048 us to 16 us at a swap. A neuron at
       800 written 1 us earlier reads dt = 60 and decays to about 4.
     - medium
     - A swap that changes a map's tick clears that map in one pass, and
       OW_SWAP names the cleared maps.
     - swap_tick_change_mono, swap_tick_change_stereo and
       swap_same_tick_stereo in CI (top-level testbench). make model.
   * - R9
     - The plan put two link words in each word-clock pair of cycles,
       100 M words/s or 3.2 Gb/s, on a link of 1.6 Gb/s.
     - medium
     - One 32-bit word per two word-clock cycles, 50 M words/s, at most 40 M
       of them events.
     - burst_40m_mono and burst_40m_stereo in CI (top-level testbench), at
       the full word rate with drifting clocks. framing_stereo for check
       errors and relock.
   * - R10
     - Engines in EBR rows 22 and 46 take 100 of 104 sites and leave 4 upper
       sites for the 22 block RAMs of the receivers, dispatcher and merger.
     - medium
     - Engines 2 and 3 move to DSP row 58 and EBR row 70. Row 46 serves the
       shell and row 82 the spill queues.
     - Floorplan script in ``make pnr``, and the release step site_report
       (``pnr/site_report.py``) on the routed seed 1 run of each image. Run by
       hand on those two runs of the release run of cc8ad58, it shows the
       engines in 50 of the 52 sites in DSP rows 10 and 58 and EBR rows 22 and
       70. Row 46 holds 8 block RAMs in mono and 9 in stereo (merger, output
       FIFO and the two hr to eng FIFOs), and row 82 holds 14 (both spill rings
       and the two rx to hr FIFOs).
   * - R11
     - Polarity select, two 5:1 rotations on 200 bits and window addressing
       come to about 1,900 LUTs per engine against 1,200.
     - medium
     - No change to the structure. The estimate is carried as our own and
       the measured figure is reported beside it.
     - Synthesis utilization of both images in CI. The kernel stores come
       to 9,396 LUT4 against 4,800, and the LUT target is missed.
   * - R12
     - Read-side markers add about 2 MB/s, so the worst HyperRAM load is
       134 MB/s (96%) of 140, not 132 MB/s.
     - medium
     - Corrected. Burst size and arbitration are derived from the assumed
       device figures.
     - The three 50 ms spill runs at 40 Mev/s of the release run of cc8ad58
       (``runs/2026-12-21-release-cc8ad58``): peak occupancy 0.84 to 0.86 M
       words with the host held, HyperRAM load up to 150.5 MB/s in a 100 us
       window, and the mono backlog gone 40.76 ms after the burst against the
       derived 42 ms (``scripts/drain_time.py``, run by hand in that run and
       since a release step). The peak is the whole bus of the controller as
       built, whose bursts are shorter than budgeted. Averaged over the burst
       the load is 129.3 to 130.1 MB/s with the host held and 147.4 MB/s with
       the host free on a one-sided burst (`Rates and buffers <rates.rst>`__,
       Burst size and HyperRAM load).
   * - S1
     - Sensor A drains a 0.75 M-word backlog while B is healthy. A's heads
       are always older, so B's features wait about 42 ms behind them
       against the 200 us limit.
     - high
     - A head that waits longer than the merge window while the output
       moves puts its group in lead mode. Waits are not counted under host
       backpressure. A gradual lag makes no single head wait long, so the
       first release also counted the cycles in which a head older than the
       window waited for a group with no head. That count is replaced by the
       lag rule of row D1.
     - The merger's unit testbench in CI (release within the window,
       recovery after a host hold without late flags, backpressure without
       late flags). backpressure_stereo in CI (top-level testbench). The
       gradual lag is covered under row D1.
   * - S2
     - After an hour without input at a 16 us tick, stepping the jump 15
       ticks at a time takes 15 M scrub passes, about 154 s of engine time.
     - medium
     - A map that jumps 96 ticks or more is cleared in one pass at the new
       time instead.
     - The dispatcher's unit testbench in CI (big maps). make model (time
       words of 11 units).
   * - S3
     - After an eng-only reset the first word is queued data. Module time as
       the new engine time would be newer than the queued words, which would
       then move engine time backwards.
     - high
     - The read side sends FT_POST_RESET with the time of its queue
       position, and the dispatcher sets engine time from it.
     - reset_eng_mono in CI (top-level testbench).
   * - S4
     - At a mono switch to a healthy source, that source sends no full-time
       word of its own, so the switch never completes.
     - high
     - The new source's read side inserts FT_SOURCE_START with its queue
       position's time.
     - source_switch_mono in CI (top-level testbench).
   * - M1
     - The plan's stamp bound, 95 + 16 + 15 = 126, did not say which terms
       are exact. At the model's size, with rest one tick later than the
       rule allows, a lane write differs from the sequential model.
     - medium
     - The rule is (rest - 1) + (walk period - 1) + largest step < 128, so
       95 + 15 + 15 = 125 with a margin of two ticks. It is stated with the
       scrub rules.
     - make model, at reduced size with the same rule.
   * - M2
     - A word is decided two cycles after it is taken, but the register bus
       and the take tap are seen in the same cycle. A swap arm written
       between two takes on the tap would apply to the word before it in
       the RTL and to the word after it in the model.
     - medium
     - Register writes land between words, never in the word in hand. The
       dispatcher serves requests two cycles late, in step with its word
       pipeline.
     - make model. swap_same_tick_stereo, swap_tick_change_mono,
       swap_tick_change_stereo and source_switch_mono in CI (top-level
       testbench), whose model input places each write among the takes.
   * - C1
     - A capture check fails during a 41 M words/s spill. The re-training
       sweep then holds the bus for 44 us, staging fills in 1.6 us, and about
       1,740 words are dropped.
     - high
     - The sweep, first a local one of 33 reads around the working tap,
       takes ring writes between its reads and starts a read only when no
       write is presented. A due write waits at most one read (34 cycles).
       Reads stay held until the tap is centred again.
     - unit_spill_retrain in CI, the spill unit testbench with a forced
       check failure during a 41 M words/s backlog, passes. No word is lost,
       the local re-centring sweep takes 26.4 to 26.7 us, and reads are held
       for 26.4 to 28.6 us against the 40 us bound derived in
       `Rates and buffers <rates.rst>`__ (HyperRAM capture).
   * - C2
     - The controller takes the hr reset three cycles after the ring. It
       runs on for those cycles, and a reset shorter than three cycles would
       let the ring enter spill mode on a ready that then drops for 150 us.
     - medium
     - No change. A soft reset is held at least 17 hr cycles by the reset
       controller, so the controller is in reset before the ring leaves it,
       and its last three cycles only reach a ring that ignores them.
     - spill_reset_hr_mono in CI (hr reset during a ring backlog), and the
       spill unit testbench in CI (hr reset in mid-burst, access in the
       first cycle after).
   * - C3
     - If RESET# came from the delayed reset copy, a short soft reset would
       give a RESET# pulse under 200 ns, and a wait counted from the reset
       release would leave under 150 us after RESET# rises.
     - medium
     - No change. RESET# is driven by the controller, low for 2 us after
       its own reset ends, and the 150 us wait counts from RESET# rising.
     - The device model's tRP and tVCS rules in every top-level case and in
       the spill unit testbench. unit_hyperram in CI (the controller's own
       testbench) checks that RESET# is low for exactly 200 cycles and
       checks the guard taps.
   * - C4
     - The bound that let reads start only below 72 staged words never
       decided anything, because a write is already due at 64. The first
       full-length spill run dropped 152 words in 17 episodes, one at each
       capture check.
     - low
     - The bound is removed. The cause was a read held for a check that kept
       a due write off the bus for a second check slice and a whole read
       burst. A read the controller has not taken now gives way to a due
       write, and a check waits two cycles after a burst ends.
     - The 50 ms spill runs (``runs/``), and a 4 ms scratch case that
       dropped 25 words before the fix and none after.

HyperRAM B on bank 3
--------------------

The tenth place-and-route round showed the lower left crowded with both
channels, both HyperRAM controllers and engine 2. Stereo hr_clk reached at
best 97.4 of 100 MHz there, and the static placer's strict legalisation of
the stereo image sometimes did not finish. HyperRAM B therefore moves to
bank 3, the mirror of bank 6, and channel B with its ring and controller
moves to the lower right beside engine 3.

The change was reviewed in the same way, given only the requirements and the
changed plan. The review checked bank 3's pins (48 bonded, in three DQS
groups of 16 like bank 6), VCCIO per bank, the sides that the sensors,
HyperRAMs and bridge need, global clock reach to both edges, the PLL input,
and the EBR and DSP row counts. It found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - H1
     - In the reviewed plan the ck_en flop on hr_clk fed a flop on hr_clk90
       ahead of the CK output cell, with a quarter period to do it. nextpnr-ecp5
       0.11.1 leaves a path between two outputs of one PLL unconstrained. In
       a small test with one PLL at 0 and 90 degrees it reported 7.52 ns
       from the 0 degree to the 90 degree clock and passed. A late enable
       starts CK a cycle after CS# and the first command byte, so the device
       decodes a wrong command. The change adds a second such transfer, on
       the right side, which channel B now shares with engine 3.
     - high
     - Each PHY registers ck_en again on hr_clk in two flops (ck_en_p and
       ck_en_n) inside a small region beside its CK pads (CK_REGIONS of
       ``pnr/floorplan.py``), and the ODDRX1F cells on hr_clk90 take them a
       quarter period later, so the quarter-period path ends at the ODDR's
       input register. ``pnr/path_check.py`` times it per controller
       (``--transfer u_hr_phy_a`` and ``u_hr_phy_b``) against 2.5 ns less
       the assumed 0.2 ns PLL phase error, 2.3 ns, and fails a run above it.
       The crossing table of the `Hand-off <hand_off.rst>`__ lists both.
     - The related-clock report of ``pnr/path_check.py`` in every
       place-and-route run, for both controllers. The twelfth round
       (``runs/2026-12-21-pnr-round12``) measured 1.07 to 2.01 ns routed,
       worst slack 0.19 ns. Planted fault F41 in the flow settings deletes
       the ``--transfer`` line of ``pnr/pnr.sh``, and CI step path_check
       catches it.
   * - H2
     - Mono runs on sensor A while B's link has been up since power-on, and
       the host selects B. If the dispatcher waits for a full-time word from
       B, none comes until B's link drops, and B is discarded indefinitely.
     - high
     - None needed in the change. The built design inserts FT_SOURCE_START
       with the queue position's full time on the new channel when the
       switch is taken (row S4).
     - source_switch_mono in CI (CI step tb_source_switch_mono, top-level
       testbench), rerun with the new pins.
   * - H3
     - One unregistered hop from the lower-left corner to the right edge
       cost 9.6 ns of routing in the review's test, nearly a whole hr_clk
       period. Module time, the hr register slave and the status path now
       reach channel B and controller B on the right.
     - medium
     - Channel B reaches these units through one register stage (snn_core
       gen_channel[1].gen_reach). Channel B's whole hr path (sensor B's
       half of the link monitor and its rx_b synchronizers, rx crossing read
       side, channel, eng crossing write side, controller's reset copy)
       takes hr_rst through it too, after the later rounds timed hr_rst's
       one hop to controller B's copy, channel B's ring, B's rx crossing and
       the monitor's B half at 9.28 to 10.23 ns. The stage is left to the
       placer, because a region for it held every run of the twelfth round
       in strict legalisation.
     - The hr_clk figure and the failing-path list of the place-and-route
       rounds, in both images. In the twelfth round, the first with the
       stage, the worst hr_clk path of every run lay between a controller
       and its ring, never through the stage. In the release runs of commits
       7763dbd and cc8ad58 no failing path runs through it either, and the
       hr register slave reads channel B's registers in a registered group
       of their own.

Lead behind a backlog
---------------------

After the first release the stereo merger's release rule was changed,
because in the one-sided spill run group 1's markers were held up to 335 us
while group 0's lag grew. The changed plan was reviewed in the same way,
given only the requirements and the change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - D1
     - Stereo, A at 40 Mev/s for 50 ms and B at 25 Mev/s. The plan led a
       group whose head was a window newer than the other group's head.
       The merger sends the older head, so B's 512-entry fire-mask FIFO
       fills in about 20 us, B's input backs up behind it, and B's head
       stays within a marker interval (4 us) of A's. The gap never reaches
       50 us, A always has a head, and B's latency follows A's lag, about
       19 ms at the end of the burst against 200 us. A lead after a head
       has waited the window fails the same way, because B's head waits
       only until A's head passes its time, a few microseconds.
     - high
     - A group leads when the other group's head goes before its own in
       (time, group) order, is more than the window behind module time,
       and the other group's channel is in spill mode (the spill flag
       through a two-flop synchronizer into eng_clk). Equal times count,
       because the held group's head mostly has the same microsecond as the
       other's. Times compare in full 32-bit width. The
       leader's own spill mode is not asked, because B spills once it has
       been held a few hundred microseconds. The held count of row S1 is
       removed. B's bound is 185.8 us (`Rates and buffers <rates.rst>`__,
       Sustained group beside a backlog).
     - The merger's unit testbench in CI (unit_output), which checks the
       cycle in which lead is entered. tb_lead_stereo in CI, with A above
       the spill watermark and B firing from the start, every group-1
       feature and marker within 200 us. The release step
       long_spill_40m_25m_stereo, the full-length one-sided spill run with
       B firing from the start, with the same latency check.

Region mask and rate limit
--------------------------

The region-of-interest mask and the per-map rate limit were added after the
first release. The plan of the change was reviewed in the same way, given
only the requirements and the change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - D2
     - Mono, bank 0 active with every tile in. The host writes a new mask to
       bank 1 and arms a swap. The dispatcher exchanges the banks at the swap
       time, but the merger only when the swap entry leaves the fire-mask
       FIFO, tens of microseconds later or much later while the host holds
       TXE# high. A mask written meanwhile goes into bank 0, which the merger
       still reads, so features of events issued before the swap are masked
       by a half-written mask while the model uses the old one. N and k have
       the same exposure.
     - high
     - The group's swap stays pending until the merger has applied it
       (swap_taken), and mask and R_LIMIT_m writes to that group meanwhile
       are refused with ERR_SWAP_PENDING. R_SWAP_ARM bits 3:2 show the
       merger's part.
     - tb_roi_swap_pending_mono and tb_roi_swap_pending_stereo in CI: the
       host holds the output, a mask write and an R_LIMIT_m write land
       between the two swaps and must be answered with code 4, and the
       output and the drop counters equal the model. The dispatcher's unit
       testbench checks the refusal up to the cycle of swap_taken.
   * - D3
     - A tenth of the output unit's 2,718 LUT4 is 271. Per-map pass and drop
       counters, compares with N and window tests in flops need about 440
       LUT4 before the mask lookup, the host write path and the readback.
     - high
     - The merger passes at most one feature per cycle, so the pass counts,
       windows and both drop counts of all maps sit in one distributed RAM
       with one incrementer, compare and window test, and are read back
       through it. The new logic was synthesized alone in both images
       before it joined the rest.
     - growth_check in CI, against the baseline of 21177c9 in
       ``synth/growth_baseline.tsv``, with growth_check_bad_input showing
       that it fails on a grown unit.
   * - D4
     - A per-bank flag cannot restore the masks after an eng reset, because
       after the first partial host write the other tiles of that map read
       their values from before the reset. A clear of the mask RAMs takes
       longer than the 768-cycle state clear that releases the dispatcher,
       so with tile (39, 29) out before the reset an event at (159, 119) in
       the first cycle after the release is dropped by the RTL and issued by
       the model.
     - high
     - An eng reset clears every mask copy on both ports (1,024 cycles), the
       dispatcher takes no channel word until both clears have finished,
       and mask writes during the clear are refused with ERR_IN_RESET.
     - tb_roi_reset_clear_mono and tb_roi_reset_clear_stereo in CI: tile
       (39, 29) out, an eng reset, an event at (159, 119) among the first
       taken after the clear, and a mask write during the clear answered
       with code 1.
   * - D5
     - Tile column 1 out and column 0 in for every map. An event at x = 4
       lies in column 1 and is dropped, but its window covers x = 2 to 6, so
       neurons 2 and 3 inside the region lose it. The plan said they still
       received it. Because the drop needs every map of the group, a map's
       edge features also depend on the other maps' masks.
     - minor
     - The specification states the behaviour (the test is on the event's
       own tile) and the model follows it. Each dispatcher channel has its
       own copy of the mask, because a shared copy would leave no free port
       for host writes while a stereo backlog drains.
     - tb_roi_inner_edge_mono and tb_roi_inner_edge_stereo in CI, with
       events on both sides of an inner mask edge, compared with the model.
