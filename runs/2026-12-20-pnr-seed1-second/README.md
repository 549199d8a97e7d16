# Second place and route, seed 1, both images

Same flow as the first run (`pnr/pnr.sh <image> 1 <out>`, static placer, router2, no allow-fail
option) on the RTL of commit 7d81657, which cut the long routes found in the first run: local
engine and lane resets, shadow writes through the pair hubs, register slices on both sides of the
rx FIFOs, register stages at the far register targets and a hr_clk90 reset for the HyperRAM clock
cells. Place and route took 26 minutes for mono and 34 for stereo (router2 239 s and 472 s).

| Clock | Target MHz | Mono, first | Mono, second | Stereo, first | Stereo, second |
|---|---|---|---|---|---|
| eng_clk | 75 | 73.27 | 77.43 | 56.18 | 62.14 (fail) |
| hr_clk | 100 | 96.11 | 90.11 (fail) | 96.88 | 82.26 (fail) |
| rx_a_clk | 100 | 100.31 | 110.05 | 93.23 | 92.68 (fail) |
| rx_b_clk | 100 | 96.06 | 96.10 (fail) | 109.89 | 103.61 |
| usb_clk | 100 | 136.57 | 128.44 | 129.28 | 127.37 |
| hr_clk90 | 100 | 317.46 | 309.60 | 385.51 | 412.20 |

Utilization after packing: mono 61,279 LUT4, 52,929 FF; stereo 62,811 LUT4, 54,712 FF; both
100 MULT18X18D, 118 and 119 DP16KD, 93 I/O.

`pnr/path_check.py` at commit f01cc8e passes on both routed netlists: hold met in every domain
(worst slack 0.394 ns), 385 crossing endpoints in 68 groups, each into a synchronizer, a memory
read or held data and inside its bound, and the HyperRAM clock cells' reset enters its own
synchronizer.

```
Totals: 54980 clocked pins in 6 domains, 90364 checked pins, 89821 hold endpoints, 0 failing, 385 crossing endpoints in 68 data groups and 8 reset groups, 0 unsynchronized, 0 failures, 36.0 s
Result: passed
```

![stereo placement](placement-stereo.png)

## Causes and fixes

Mono eng_clk now meets 75 MHz, so the reset tree and the hub register did their job. What is
left is all handshake depth and register decode:

- hr_clk, mono: the bypass queue's level compare fed the input handshake through the room test
  for full-time groups. Fixed in b795b36 (room judged from last cycle's fill).
- hr_clk, stereo: the eng crossing FIFO's full flag runs through the channel's output handshake
  into the bypass queue's read side, 12.2 ns. Next fix: a register slice between the channel and
  the crossing, as on the rx side, but inside the channel's read side, because a word held
  there across an eng reset must still follow the post-reset word.
- rx_b_clk, mono, and rx_a_clk, stereo: the receiver's register decode (six LUT levels) into the
  alignment search and the read data. The relock request is registered in b795b36, and the
  whole request is registered inside the receiver after that commit, so the decode starts from
  flops placed with the counters.
- eng_clk, stereo: the stereo merger's head selection, lead mode and late flag form one
  16.1 ns path, with several 3 ns routes across the wide merger region. Next fix: register the
  head order and the lead decision a cycle ahead, and narrow the merger region.

Not checked in this run: other seeds and the HyperRAM capture timing (no controller yet).
