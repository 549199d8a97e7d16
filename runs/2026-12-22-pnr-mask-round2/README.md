# Place and route of commit f12106c, the second round with the region mask

Commit f12106c registers the dispatcher's flag for an R_SOURCE write in the request pipeline a
cycle ahead, for the mono eng_clk misses of the release run of c653abf
(`runs/2026-12-22-release-c653abf`). We ran `pnr/pnr.sh` on mono seeds 1 to 3 and stereo seed 1
from a working build of the commit, 06:40 to 07:05, beside a CI run. It is not a release run:
stereo seeds 2 to 4 and mono seed 4 were not run.

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Stereo 1 |
|---|---|---|---|---|---|
| eng_clk | 75 | 79.80 | 76.28 | 74.07 (fail) | 74.49 (fail) |
| hr_clk | 100 | 109.55 | 105.13 | 108.67 | 103.52 |
| rx_a_clk | 100 | 127.47 | 130.31 | 107.65 | 106.66 |
| rx_b_clk | 100 | 118.32 | 114.90 | 110.80 | 125.71 |
| usb_pll_clk | 100 | 117.03 | 105.02 | 106.47 | 102.49 |
| Hold and crossings | | pass | pass | pass | pass |

Against c653abf, mono seeds 1 and 2 now meet every clock (eng_clk 74.01 and 74.13 MHz before), so
mono would meet the release rule on these seeds. Mono seed 3 and stereo seed 1 miss eng_clk, and
stereo seed 1 met in the release run of c653abf (75.53 MHz). Every bridge pin sits in its I/O cell
in all four runs. After packing, mono uses 67,227 LUT4 and stereo 69,390.

Both misses are the dispatcher's word decode into its compares, with single routes of 3.1 to
4.1 ns inside the dispatcher's region:

```
stereo seed 1: taken_word -> decoded_time (marker unwrap and full-time select) -> swap compare flop, 13.43 ns, routes 3.12, 4.12, 1.11, 1.03 ns
mono seed 3:   taken_channel -> decoded_time -> source switch compare, 13.50 ns, routes 3.11, 2.33, 1.55 ns
```

The region mask added two mask copies, the read-modify-write and the distributed counter RAMs to
the dispatcher, whose region (columns 30 to 96, rows 38 to 52) was not grown, so the decode's
nets detour around the new logic. Not tried yet: growing the dispatcher's region as the
floorplan allows for the mask (the hubs and lanes stay where they are), and forming the swap and
switch compares for each decode outcome beside the decode so that it only selects.

![mono placement, seed 1](placement-mono.png)
