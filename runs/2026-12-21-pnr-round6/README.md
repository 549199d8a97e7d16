# Sixth place and route, seeds 1 to 4

Commit 738fdef, both images, seeds 1 to 4 side by side (`pnr/pnr.sh <image> <seed> <out>`,
static placer, router2, no allow-fail option). The round applies the fixes that the fifth round
named and a new floorplan:

- the hr to eng crossings end in a two-word slice placed in the dispatcher's region,
- hr_regs registers its requests before the decode,
- the engine regions overlap in columns 55 to 70 and reach into the middle band (rows 41 to 44
  and 47 to 50), because the stereo image with edge-to-edge engine regions and the channel
  regions never finished the static placer's strict legalisation.

The floorplan was chosen from placement-only runs of the fifth round's stereo netlist
(`--no-route`, seed 1). With the committed floorplan, a widened channel region or a widened
dispatcher region, strict legalisation ran for 30 to 45 minutes without finishing and the runs
were stopped. The HeAP placer stopped with "Unable to find legal placement" for a dispatcher
cell and, with a wider dispatcher region, for a flip-flop of engine 2, whose region the channels
share. Three floorplans finished legalisation in under ten minutes. Their HPWL after
legalisation was 508,540 with the overlapping engine regions, 543,670 without an engine 2 region
and 594,039 with tall channel regions, so the first was taken.

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Stereo 1 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 83.89 | 80.52 | 83.72 | 75.55 | 78.28 | 79.80 |
| hr_clk | 100 | 96.08 (fail) | 81.61 (fail) | 87.74 (fail) | 87.00 (fail) | 81.79 (fail) | 91.44 (fail) |
| rx_a_clk | 100 | 107.91 | 112.74 | 113.17 | 107.68 | 115.51 | 111.96 |
| rx_b_clk | 100 | 104.70 | 103.89 | 108.51 | 112.68 | 99.32 (fail) | 98.04 (fail) |
| usb_clk | 100 | 134.90 | 113.01 | 139.76 | 124.86 | 106.92 | 132.45 |
| hr_clk90 | 100 | 347.46 | 333.56 | 410.68 | 226.30 | 257.20 | 249.88 |

eng_clk now meets 75 MHz in every run of both images, with the dispatcher's take decision ending
at the new slices. Hold is met everywhere. Every crossing passes `pnr/path_check.py` in mono.
In stereo the hr_clk to hr_clk90 check fails in all three runs:

```
stereo 1: related clocks hr_clk to hr_clk90: setup slack -0.494 ns, hold slack 9.706 ns
stereo 3: related clocks hr_clk to hr_clk90: setup slack -0.290 ns, hold slack 8.749 ns
stereo 4: related clocks hr_clk to hr_clk90: setup slack -0.165 ns, hold slack 8.739 ns
mono 2:   Totals: 55276 clocked pins in 6 domains, 90911 checked pins, 90310 hold endpoints, 0 failing, 419 crossing endpoints in 69 data groups and 8 reset groups, 0 unsynchronized, 0 failures, 55.8 s
```

After packing, stereo uses 67,780 LUT4 (81%), 57,100 FF and 123 DP16KD.

![stereo placement, seed 1](placement-stereo.png)

## Causes and fixes for the next round

- hr_clk, mono seeds 2 and 3 and stereo seeds 1 and 3: the hr reset flop in the reset
  controller drives the read side of the rx_b to hr crossing through 7.6 to 8.7 ns of routing,
  and the crossing used the reset in the logic that enables its block RAM read. The read side now
  blocks on a flop that the reset clears (commit 3724f4b).
- hr_clk, mono seed 1: hr_regs' offset decode and 16-way read multiplexer, whose sources are
  spread over the lower left (10.41 ns). The offset is now decoded into a registered one-hot
  select ahead of an AND-OR of the sources (commit 3724f4b).
- rx_b_clk, stereo seeds 3 and 4: the receiver's read multiplexer (10.07 ns), fixed the same way.
- hr_clk to hr_clk90, stereo: the PHYs' ck_en_90 flops were placed at (38, 85) and (28, 71), far
  from the controllers' ck_en flops at (3, 84) and (4, 90) and from the CK pins, because the
  PHYs' fabric cells had no region. They are placed in the controllers' regions next round.

## Not complete

The disk filled while these runs wrote their results. Mono seed 1 lost its report, SDF,
placement picture and crossing report (its figures above come from its log), mono seed 4 lost
its log and results, and stereo seed 2 was still routing when this record was written.
