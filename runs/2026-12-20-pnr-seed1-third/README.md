# Third place and route, seed 1, both images

Same flow on the RTL of commit b795b36, which registers the bypass queue's room test and the
receiver's relock request after the second round. Both images were placed and routed with seed
1 (`pnr/pnr.sh <image> 1 <out>`, static placer, router2, no allow-fail option); mono took 25
minutes and stereo 29.

| Clock | Target MHz | Mono, 1st | Mono, 2nd | Mono, 3rd | Stereo, 1st | Stereo, 2nd | Stereo, 3rd |
|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 73.27 | 77.43 | 76.49 | 56.18 | 62.14 | 60.21 (fail) |
| hr_clk | 100 | 96.11 | 90.11 | 96.59 (fail) | 96.88 | 82.26 | 86.43 (fail) |
| rx_a_clk | 100 | 100.31 | 110.05 | 111.02 | 93.23 | 92.68 | 112.02 |
| rx_b_clk | 100 | 96.06 | 96.10 | 88.27 (fail) | 109.89 | 103.61 | 110.61 |
| usb_clk | 100 | 136.57 | 128.44 | 136.11 | 129.28 | 127.37 | 110.88 |
| hr_clk90 | 100 | 317.46 | 309.60 | 279.02 | 385.51 | 412.20 | 376.22 |

`pnr/path_check.py` passes on both: hold met in every domain (worst slack 0.363 ns, hr_clk,
mono), and all 385 crossing endpoints in 68 groups enter a synchronizer, a memory read or held
data within their bounds.

```
mono:   Totals: 53199 clocked pins in 6 domains, 85978 checked pins, 85443 hold endpoints, 0 failing, 385 crossing endpoints in 68 data groups and 8 reset groups, 0 unsynchronized, 0 failures, 40.4 s
stereo: Totals: 54984 clocked pins in 6 domains, 90372 checked pins, 89829 hold endpoints, 0 failing, 385 crossing endpoints in 68 data groups and 8 reset groups, 0 unsynchronized, 0 failures, 44.2 s
```

![mono placement](placement-mono.png)

## What limits each clock now

This is the third round of well-founded fixes, so closure stays an open known issue with these
best figures and limits:

| Clock | Best | Worst path in the third round |
|---|---|---|
| eng_clk, mono | 77.43 MHz, met (second round) | kernel shadow write from the lower hub to engine 2's threshold, 13.07 ns |
| eng_clk, stereo | 62.14 MHz | output FIFO full flag into the merger's fire-FIFO read, 16.61 ns |
| hr_clk | 96.88 MHz (stereo, first round) | eng crossing full flag through the channel's read side into the bypass queue, 11.57 ns, and the bypass queue's ready into the rx slice, 10.35 ns |
| rx_b_clk, mono | 96.10 MHz (second round) | register decode from the register stage into the alignment search, 11.33 ns |

Commit fc3c7b2, after this round, registers the whole register request inside the receiver,
which removes the rx path; it has not been placed yet. The remaining fixes are handshake slices
on the channel's read side (inside the channel, so that a word held across an eng reset still
follows the post-reset word), a registered head order and lead decision in the stereo merger,
and a second register stage on the shadow writes. Not run: other seeds.
