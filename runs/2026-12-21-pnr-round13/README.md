# Thirteenth place and route: the release run's named hr_clk fixes

The netlists are of commit 833d761: the controller's training compare registered before it
clears a candidate flag, each sweep step's outcome registered and applied to the run and best
window a cycle later, and controller B's reset copy taken through channel B's midway stage. The
floorplan is the release run's. Both images, seeds 1 to 4 side by side (`pnr/pnr.sh`, static
placer, router2), and two more stereo seed 3 runs with changed receiver regions.

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Mono 4 | Stereo 1 | Stereo 2 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 85.17 | 85.14 | 91.29 | 82.06 | 71.35 (fail) | 76.89 | 72.90 (fail) | 90.37 |
| hr_clk | 100 | 103.94 | 101.07 | 104.88 | 107.45 | 89.90 (fail) | 90.51 (fail) | 92.47 (fail) | 94.58 (fail) |
| hr_clk90 | 100 | 622.28 | 788.64 | 1107.42 | 726.74 | 788.64 | 728.33 | 658.76 | 635.73 |
| rx_a_clk | 100 | 131.53 | 135.24 | 128.35 | 128.22 | 132.96 | 123.12 | 121.57 | 131.72 |
| rx_b_clk | 100 | 126.12 | 128.82 | 135.12 | 120.31 | 123.18 | 119.88 | 118.91 | 119.88 |
| usb_clk | 100 | 123.40 | 123.17 | 126.52 | 136.69 | 107.96 | 130.19 | 140.86 | 135.39 |
| Hold and crossings | | pass | pass | pass | pass | pass | pass | pass | pass |
| Minutes | | 30 | 24 | 33 | 26 | 34 | 35 | 39 | 39 |

Mono meets every clock, hold and crossing on all four seeds. Stereo misses hr_clk on all four.
Every run, stereo seed 3 included, left strict legalisation in minutes. Both CK-enable transfers
routed within their limit (stereo seed 1: 1.43 ns for A, 1.22 ns for B, against 2.30 ns).

```
stereo 1: Totals: 58004 clocked pins in 6 domains, 96814 checked pins, 96160 hold endpoints, 0 failing, 451 crossing endpoints in 70 data groups and 8 reset groups, 0 unsynchronized, 0 failures
u_hr_phy_a  hr_clk  hr_clk90  u_hr_phy_a.ck_en_p_TRELLIS_FF_Q  hra_ck_p$tr_io$IOL/TXDATA0  2  1.432  0.100  2.300  0.768  8.348  met
```

![stereo placement, seed 1](placement-stereo.png)

## Causes

The three controller paths of the release run are gone from every run. What limits stereo
hr_clk now are single long routes between units in different places:

- seed 1 (11.12 ns): channel A's output word, from its registered ready through the insert and
  queue-head multiplexer, into the block RAM of the hr to eng crossing at (40, 46), placed with
  the dispatcher; 2.83 ns to the block RAM and a 4.20 ns hop between neighbouring tiles of the
  crowded lower left.
- seed 2 (11.05 ns) and seed 4 (10.57 ns): hr_rst from the reset controller at (2, 45) or
  (4, 32) in one route to channel B's ring at (92, 85) (10.23 ns) or to the read side of rx
  crossing B at (116, 93) (9.76 ns).
- seed 3 (10.81 ns): the link monitor's handling of sensor B's bad-word pulse, with flops at
  (117, 49) beside receiver B and its down counter at (51, 92), 5.45 ns in one route.
- stereo seed 3 with receiver regions ending at row 44 (10.38 ns): the slice on the hr side of
  rx crossing A, placed beside the receiver at (20 to 29, 44 to 52), and channel A's stamping at
  (35, 79), whose input ready depends on the slice's valid in the same cycle.

eng_clk misses on stereo seeds 1 and 3 (14.02 and 13.72 ns): dispatcher decode paths with a
7.53 ns hop between neighbouring tiles at (38, 47) to (36, 45), beside the block RAM row 46 that
the two hr to eng crossings share with the merger.

## Stereo seed 3 and strict legalisation

Stereo seed 3 of the release run (commit 08a4ace) never left strict legalisation. Its netlist
was built again and placed alone (`--no-route`, seed 3) with four floorplans:

| Floorplan | Strict legalisation of the logic cells |
|---|---|
| release floorplan | still in it after 36 minutes, when stopped |
| no receiver regions | left after about 15 s |
| receiver regions ending at row 44 | left after about 15 s |
| no channel regions | left after about 30 s |

Each run was polled every 15 s for the log line that ends legalisation.

The static placer's global placement does not see regions. Its legaliser searches outward from
each cell's unconstrained position, with a radius that grows, and takes over occupied sites once
the radius is past its rip-up radius. Receiver regions reaching to row 56 share their lower rows
with engines 2 and 3, whose regions also hold the channel paths and controllers, and removing
either the lower receiver rows or the channel regions was enough. With commit 833d761's netlist
the release floorplan legalised on all eight seeds, so the failure depends on the netlist and
seed; the receiver regions now end at row 44.

Two stereo seed 3 runs of commit 833d761 with changed receiver regions routed in full:

| Floorplan | eng_clk | hr_clk | rx_a_clk | rx_b_clk | usb_clk |
|---|---|---|---|---|---|
| no receiver regions | 83.36 | 100.36 | 122.67 | 88.75 (fail) | 131.87 |
| receiver regions ending at row 44 | 79.31 | 96.34 (fail) | 118.16 | 130.72 | 145.10 |

Without the regions rx_b_clk misses again, as in the twelfth round. Ending them at row 44 keeps
rx_b_clk with margin.

## Fixes that followed

- Channel B's whole hr path (the read side of its rx crossing, the channel and ring, the write
  side of its eng crossing, its controller's reset copy) takes hr_rst through one register in
  the midway stage; the stage's restart pulse is delayed a cycle with it.
- Each hr to eng crossing writes its block RAM from registers a cycle after the write is taken
  (cdc_fifo WRITE_STAGE), with the write pointer shown to the read side in that same cycle. A
  register slice between the channel and the crossing was tried first and failed every top-level
  case: a word held in the slice at an eng restart outlives the crossing's flush, while the
  channel sends the post-reset group afresh, so a cut group reached the dispatcher.
- The slice on the hr side of each rx crossing is placed with its channel.
- The receiver regions end at row 44.
- The link monitor and the eng_clk decode paths are left as they are.
