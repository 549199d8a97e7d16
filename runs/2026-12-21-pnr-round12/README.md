# Twelfth place and route: the tenth round's RTL fixes, bank 3 and a midway stage

The netlists are of commit 6b9e81a: registered level flags in the spill ring, a precomputed
read-valid flag and registered read-side time in the channel, a registered full flag on the
crossings' write side, the shared register slave, channel B's midway register stage, and each
PHY's CK-enable copies registered on hr_clk beside its pads (no hr_clk90 fabric flop). Both
images, seeds 1 to 4 side by side (`pnr/pnr.sh`, static placer, router2).

The first attempt (floorplan of commit 6b9e81a) gave the midway stage a region in columns 55 to
70, rows 60 to 80. All eight runs entered strict legalisation within two minutes of each other
and none had left it 15 minutes later, so they were stopped. That region lies on the lanes of
engines 2 and 3, where nearly every slice already holds an eng_clk flop, and a flop can only
join a slice whose other flop shares its clock, reset and enable. The stage was left to the
placer and the CK-enable regions were widened to 8 by 10 tiles (commit 7893058), with the same
netlists. Every run then finished legalisation within about five minutes, stereo seed 1
included, for the first time since the CK-enable regions were added.

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Mono 4 | Stereo 1 | Stereo 2 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 86.47 | 85.84 | 88.25 | 78.21 | 76.06 | 87.47 | 73.29 (fail) | 79.40 |
| hr_clk | 100 | 101.00 | 97.44 (fail) | 91.82 (fail) | 104.08 | 95.42 (fail) | 94.51 (fail) | 89.07 (fail) | 99.68 (fail) |
| rx_a_clk | 100 | 120.19 | 120.16 | 128.87 | 127.68 | 111.37 | 114.48 | 111.22 | 124.69 |
| rx_b_clk | 100 | 102.42 | 105.37 | 111.47 | 112.76 | 86.78 (fail) | 86.32 (fail) | 84.78 (fail) | 88.25 (fail) |
| usb_clk | 100 | 139.76 | 132.45 | 136.09 | 141.02 | 134.26 | 122.91 | 122.64 | 136.18 |
| hr_clk90 | 100 | 728.33 | 788.64 | 736.92 | 625.78 | 856.90 | 892.86 | 616.90 | 881.06 |
| Hold and crossings | | pass | pass | pass | pass | pass | pass | pass | pass |
| Minutes | | 35 | 33 | 32 | 32 | 36 | 32 | 35 | 39 |

Mono meets every clock, hold and crossing on seeds 1 and 4, which is the release rule for that
image. Stereo does not. Both CK-enable transfers now run from an hr_clk flop beside the pads to
the ODDR cell's input on hr_clk90, with 1.07 to 2.01 ns routed against the 2.30 ns limit (slack
0.19 ns at worst, mono seed 3, controller A):

```
u_hr_phy_a  hr_clk  hr_clk90  u_hr_phy_a.ck_en_n_TRELLIS_FF_Q  hra_ck_n$tr_io$IOL/TXDATA0  2  2.010  0.100  2.300  0.190  8.656  met
stereo 1: Totals: 57959 clocked pins in 6 domains, 96781 checked pins, 96127 hold endpoints, 0 failing, 451 crossing endpoints in 70 data groups and 8 reset groups, 0 unsynchronized, 0 failures
```

![stereo placement, seed 1](placement-stereo.png)

## Causes

- hr_clk, every failing run: the controller's request ready into the ring. The controller forms
  `req_ready` from its state, the check flag and a carry-chain compare of the delay line's settle
  count, and the ring's withdraw of a read not yet taken feeds the carry-in of its 16-bit count of
  written bursts (10.26 to 11.23 ns, 17 to 55 steps). Stereo seed 3 shows the same path in
  channel A, 9.8 ns of it routing between the controller and the ring.
- rx_b_clk, stereo only: receiver B's register slave. Its registered offset was placed at column
  18, beside the register crossing on the left, while the counters it clears sit at column 113 to
  124, so the write decode crosses the device in one rx_b_clk period (11.58 and 11.79 ns, 3.70 ns
  in one hop).
- eng_clk, stereo seed 3 only: a dispatcher group's pop decision into the enable of its push
  register (13.64 ns, 4.88 ns in the enable's last hop).

## Fixes that followed

- The controller keeps `settle_near`, a flag registered with every change of the settle count,
  in place of the compare, and the ring forms both sums of its written-burst count ahead of the
  withdraw and lets the withdraw pick one. Neither changes a cycle at the ports.
- Each receiver gets a region beside its sensor's pins (columns 1 to 34 and 92 to 125, rows 14
  to 56), so receiver B's register slave stays with its counters.
- The eng_clk path is left as it is; it failed on one seed.
