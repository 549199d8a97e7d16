# Tenth place and route, seeds 1 to 4

Commit 4824dc1, both images, seeds 1 to 4 side by side (`pnr/pnr.sh <image> <seed> <out>`,
static placer, router2, no allow-fail option), from the eighth round's netlists, which the
floorplan changes do not touch. The RTL is that of commit 64a69c3.

The eighth round's stereo runs did not finish legalisation with the PHYs' fabric cells in the
controllers' regions. A ninth round (commit d2e8682) fixed the two ck_en flops of each channel
to sites beside the CK pads from the pre-place script instead. All four mono runs of it stopped
in the annealer on an assertion in the ECP5 arch (`slot == nullptr`, arch.h:585), and the round
was abandoned. This round gives each pair of ck_en flops a region of 4 by 7 tiles beside its CK
pads. Two stereo runs without those regions (seeds 1 and 2) ran alongside as a control.

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Mono 4 | Stereo 2 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 86.14 | 81.35 | 85.39 | 90.74 | 90.88 | 84.40 | 80.50 |
| hr_clk | 100 | 96.48 (fail) | 104.20 | 100.86 | 107.03 | 97.39 (fail) | 88.98 (fail) | 95.06 (fail) |
| rx_a_clk | 100 | 114.09 | 125.83 | 105.86 | 110.23 | 99.61 (fail) | 92.40 (fail) | 110.23 |
| rx_b_clk | 100 | 109.25 | 106.42 | 114.55 | 116.05 | 105.50 | 105.63 | 108.00 |
| usb_clk | 100 | 150.24 | 124.75 | 114.16 | 127.11 | 127.32 | 124.97 | 133.56 |
| hr_clk90 | 100 | 420.70 | 410.51 | 480.77 | 359.71 | 349.41 | 393.24 | 322.27 |

Stereo seed 1 was still in the static placer's strict legalisation 35 minutes after it started
that step, when this record was written, and has no figures. Mono seeds 2, 3 and 4 meet every
clock, with hold met and every crossing bounded. In stereo, hold is met and every crossing
passes `pnr/path_check.py`, including hr_clk to hr_clk90, which the control runs without the
ck_en regions fail:

```
mono 2:   Totals: 55422 clocked pins in 6 domains, 91137 checked pins, 90525 hold endpoints, 0 failing, 419 crossing endpoints in 69 data groups and 8 reset groups, 0 unsynchronized, 0 failures, 33.3 s
stereo 4: Totals: 57586 clocked pins in 6 domains, 96270 checked pins, 95618 hold endpoints, 0 failing, 451 crossing endpoints in 70 data groups and 8 reset groups, 0 unsynchronized, 0 failures, 27.4 s
control, stereo 1: related clocks hr_clk to hr_clk90: setup slack -0.423 ns, hold slack 9.023 ns
control, stereo 2: related clocks hr_clk to hr_clk90: setup slack -0.558 ns, hold slack 9.254 ns
```

The control runs reached hr_clk 97.07 and 99.54 MHz. After packing, stereo uses 67,720 LUT4
(81%), 57,246 FF and 123 DP16KD, and mono 65,527 LUT4 (78%).

![stereo placement, seed 4](placement-stereo.png)

## Causes

The remaining hr_clk paths are logic inside the channels and controllers, which share the lower
left with engine 2:

- mono seed 1 and stereo seed 3: the spill ring's next-cycle counts (staging, prefetch and ring
  flags from adders and compares in series) into its word_available and empty flags, 10.36 and
  11.24 ns,
- stereo seed 4: the controller's read data valid into the ring's empty flag through the
  prefetch count, 10.52 ns,
- stereo seed 2: the channel read side's time tracking from the crossing's write pointer,
  10.27 ns.

rx_a_clk fails in stereo seeds 2 and 3 on the rx crossing's write side: from its write pointer
through the full compare (a carry chain) into the ready of the slice that feeds it, to the
slice's data registers, 10.04 and 10.82 ns.

A fix would keep the ring's zero and burst-level flags as registered flags updated with each
count instead of comparing next-cycle sums. It was not made, and these figures stand as the
best of the rounds for stereo.
