# Eighth place and route, seeds 1 to 4

Commit 64a69c3, both images, seeds 1 to 4 side by side (`pnr/pnr.sh <image> <seed> <out>`,
static placer, router2, no allow-fail option). A seventh round of commit 3724f4b was stopped
during placement once the sixth round's remaining causes were fixed, because this round
contains all of its changes. This round applies every fix that the sixth round named:

- the crossings' read sides block on a flop that the reset clears, so the hr reset net no longer
  reaches the block RAM's clock enable,
- hr_regs and the receivers decode the register offset into a registered one-hot select,
- the time base runs a cycle ahead and each channel registers its own copy of time and tick,
- the toggle synchronizers gate on a flop that the reset clears,
- the PHYs' fabric cells are placed in their controllers' regions.

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Mono 4 | Best mono, sixth round |
|---|---|---|---|---|---|---|
| eng_clk | 75 | 75.52 | 90.47 | 88.50 | 83.56 | 83.89 |
| hr_clk | 100 | 106.06 | 103.11 | 103.72 | 107.11 | 96.08 (fail) |
| rx_a_clk | 100 | 113.71 | 113.08 | 112.66 | 120.13 | 113.17 |
| rx_b_clk | 100 | 107.78 | 109.83 | 113.69 | 114.04 | 108.51 |
| usb_clk | 100 | 137.82 | 139.51 | 142.69 | 136.31 | 139.76 |
| hr_clk90 | 100 | 459.35 | 317.86 | 451.88 | 426.26 | 410.68 |

Mono meets every clock on all four seeds, with hold met and every crossing bounded:

```
mono 1: Totals: 55422 clocked pins in 6 domains, 91137 checked pins, 90525 hold endpoints, 0 failing, 419 crossing endpoints in 69 data groups and 8 reset groups, 0 unsynchronized, 0 failures, 44.7 s
mono 1: Result: passed
```

After packing, mono uses 65,527 LUT4 (78%), 55,084 FF and 122 DP16KD. eng_clk on seed 1 has
0.1 ns of slack.

![mono placement, seed 1](placement-mono.png)

## Stereo did not finish placement

All four stereo runs were still in the static placer's strict legalisation after 25 minutes and
were stopped, as in the fourth and fifth rounds. The sixth round's stereo runs, with the same
regions except the PHYs' cells, passed this step in under ten minutes. The PHYs' 67 fabric
cells each were added to the crowded lower left, where engine 2 and both channels share the
space. The next round removes the PHY regions again and fixes only the two ck_en flops of each
channel beside the CK pads, which is all the quarter-period path needs (commit d2e8682).
