Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each row
below is a fault shown with its failing case. Rows R1 to R12 are from the
review of the plan, and rows S1 to S4 from a second review of the rules that
the first one changed. A cover marked planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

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
     - tests/cases/link_drop.txt after tests/cases/burst.txt (planned)
   * - R2
     - Group B issues a 99 us event and then a 101 us marker. The merger,
       reading issue-side time, sends A's 100 us event first, and B's event
       follows out of order without the late flag.
     - high
     - Markers pass through the lanes as empty-mask entries, and the merger
       compares fire-mask FIFO heads only.
     - Lane pipeline model in ``make model``, stereo
       tests/cases/sustained.txt (planned)
   * - R3
     - During a one-sided 40 Mev/s burst, which words carry the late flag
       depends on HyperRAM and TXE# timing, so two runs of one stamped stream
       differ at the bridge.
     - high
     - Bit-exactness per group with the late flag masked. The merge is
       checked by its order and late-flag properties.
     - Stereo tests/cases/burst.txt and tests/cases/backpressure.txt
       (planned)
   * - R4
     - The host stops reading for 1 s, the queue drops markers for most of
       it, and the 13-bit markers leave engine time 102 wraps of 8.192 ms
       low. A potential of 1,000 then returns as about 840 instead of rest.
     - high
     - Input-loss, link-up and post-reset words carry the full 32-bit time.
       Jumps are stepped 15 ticks at a time with a scrub pass at each.
     - tests/cases/backpressure.txt, time jump in the lane pipeline model
       (planned)
   * - R5
     - Mono runs A at stamp 36 and switches to B, whose first item is
       10 us older at stamp 35. Every neuron updated in tick 36 then reads
       dt = 127 and is taken as at rest.
     - high
     - The switch takes effect at a marker, and the new source is discarded
       up to a full-time word at or after engine time.
     - tests/cases/mono_switch.txt (planned)
   * - R6
     - HyperRAM capture through DQSBUFM needs a 100 MHz edge clock and a
       50 MHz capture clock that the plan lacked, and one PLL cannot feed
       edge clocks on both the left and right sides.
     - high
     - Both HyperRAMs in bank 6 with a lower-left PLL. Capture by IDDRX1F on
       hr_clk with DELAYF training, because DLL lock at 100 MHz cannot be
       confirmed here.
     - Placed and routed run with the real I/O cells, HyperRAM read budget
       (planned, controller not built)
   * - R7
     - After a burst, A's backlog is 18.75 ms behind, but a feature word has
       13 time bits. Dated from B's markers, an A event at T - 18.75 ms
       decodes as T - 2.37 ms.
     - medium
     - Output markers carry the group bit, and each feature is dated from
       its own group's markers.
     - Stereo tests/cases/burst.txt, full time of every feature (planned)
   * - R8
     - Map 0's tick changes from 2,048 us to 16 us at a swap. A neuron at
       800 written 1 us earlier reads dt = 60 and decays to about 4.
     - medium
     - A swap that changes a map's tick clears that map in one pass, and
       OW_SWAP names the cleared maps.
     - tests/cases/swap_tick_change.txt and tests/cases/swap_same_tick.txt
       (planned)
   * - R9
     - The plan put two link words in each word-clock pair of cycles,
       100 M words/s or 3.2 Gb/s, on a link of 1.6 Gb/s.
     - medium
     - One 32-bit word per two word-clock cycles, 50 M words/s, at most 40 M
       of them events.
     - tests/cases/burst.txt at the full word rate with drifting clocks
       (planned)
   * - R10
     - Engines in EBR rows 22 and 46 take 100 of 104 sites and leave 4 upper
       sites for the 22 block RAMs of the receivers, dispatcher and merger.
     - medium
     - Engines 2 and 3 move to DSP row 58 and EBR row 70. Row 46 serves the
       shell and row 82 the spill queues.
     - Floorplan script and the placed run's site report (planned)
   * - R11
     - Polarity select, two 5:1 rotations on 200 bits and window addressing
       come to about 1,900 LUTs per engine against 1,200.
     - medium
     - No change to the structure. The estimate is carried as our own and
       the measured figure is reported beside it.
     - Per-unit synthesis utilization (planned)
   * - R12
     - Read-side markers add about 2 MB/s, so the worst HyperRAM load is
       134 MB/s (96%) of 140, not 132 MB/s.
     - medium
     - Corrected. Burst size and arbitration are derived from the assumed
       device figures.
     - Full-length 50 ms burst run with occupancy and drain time (planned,
       spill path not built)
   * - S1
     - Sensor A drains a 0.75 M-word backlog while B is healthy. A's heads
       are always older, so B's features wait about 42 ms behind them
       against the 200 us limit.
     - high
     - A head that waits longer than the merge window while the output
       moves puts its group in lead mode. Waits are not counted under host
       backpressure.
     - Stereo tests/cases/burst.txt and tests/cases/backpressure.txt
       (planned)
   * - S2
     - After an hour without input at a 16 us tick, stepping the jump 15
       ticks at a time takes 15 M scrub passes, about 154 s of engine time.
     - medium
     - A map that jumps 96 ticks or more is cleared in one pass at the new
       time instead.
     - tests/cases/backpressure.txt, tests/cases/soft_resets.txt (planned)
   * - S3
     - After an eng-only reset the first word is queued data. Module time as
       the new engine time would be newer than the queued words, which would
       then move engine time backwards.
     - high
     - The read side sends FT_POST_RESET with the time of its queue
       position, and the dispatcher sets engine time from it.
     - tests/cases/soft_resets.txt, eng reset with words queued (planned)
   * - S4
     - At a mono switch to a healthy source, that source sends no full-time
       word of its own, so the switch never completes.
     - high
     - The new source's read side inserts FT_SOURCE_START with its queue
       position's time.
     - tests/cases/mono_switch.txt (planned)
