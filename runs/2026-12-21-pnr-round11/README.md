# Eleventh place and route: HyperRAM B on bank 3

Commit c9d64d9, which moves HyperRAM B to bank 3 (DQS group 77 on the right, the mirror of
HyperRAM A) and gives channel B, its controller and its CK-enable flops regions in the lower
right. The netlists are the eighth round's (RTL of commit 64a69c3), so none of the tenth round's
named RTL fixes is in, and channel B reaches the time base, the link monitor and the hr register
slave in the lower left without a register stage. Stereo seeds 1 to 4 and mono seeds 1 and 2 ran
side by side (`pnr/pnr.sh`, static placer, router2) while the RTL fixes were being written.

| Clock | Target MHz | Mono 1 | Mono 2 | Stereo 1 | Stereo 2 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 84.65 | 76.74 | none | 78.96 | 89.51 | 86.37 |
| hr_clk | 100 | 91.33 (fail) | 92.58 (fail) | none | 96.29 (fail) | 96.04 (fail) | 90.79 (fail) |
| rx_a_clk | 100 | 96.06 (fail) | 115.58 | none | 106.66 | 98.64 (fail) | 96.83 (fail) |
| rx_b_clk | 100 | 116.73 | 117.10 | none | 93.48 (fail) | 97.75 (fail) | 89.44 (fail) |
| usb_clk | 100 | 128.44 | 141.44 | none | 134.34 | 130.24 | 139.84 |
| hr_clk90 | 100 | 496.77 | 358.17 | none | 450.45 | 409.50 | 329.38 |
| Hold and crossings | | pass | pass | none | pass | pass | pass |

Stereo seed 1 entered strict legalisation about 11 minutes after it started and was still there
28 minutes later, when it was stopped. That is a failing result.

![stereo placement, seed 2](placement-stereo.png)

## Causes

- hr_clk: the spill ring's flags behind the controller's done and read valid (11.01 ns in stereo
  seed 4, 61 steps), now in both corners, the paths the tenth round named.
- rx_b_clk: inside the receiver B, from its registered register offset through the read
  select (11.18 and 10.70 ns), and rx_a_clk on the crossing's write side, from the write pointer
  to the slice that feeds it (10.33 ns), as in the tenth round.
- usb_clk passes, but the bridge's data inputs reach fabric flops through 10.62 ns from the pads,
  which nextpnr reports without a constraint.
- The CK-enable transfer passed the quarter period on both sides.

Stereo seed 1 stopped in strict legalisation as it had in the tenth round, and again only with
the CK-enable regions present. Each region held the controller's ck_en flop and the PHY's
ck_en_90 flop on hr_clk90. A flop can share a slice only with flops of the same clock, reset and
enable, and the static placer's legaliser moves the flop it is placing but never the other flop
of a slice, so a small, dense region with no slice free of other control sets gives it nowhere
to go.

## Fixes that followed

The twelfth round carries the RTL fixes of the tenth round's record (registered ring flags,
precomputed read-valid flags, registered read-side time, a registered full flag on the crossings'
write side), a register stage for channel B about midway, and CK-enable copies registered on
hr_clk beside the pads, so that the CK regions hold no hr_clk90 flop.
