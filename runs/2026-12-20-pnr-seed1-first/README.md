# First full place and route, seed 1, both images

Both images were placed and routed once on LFE5U-85F-7 CABGA554 with the real pins, the
floorplan script and seed 1 (`pnr/pnr.sh <image> 1 <out>`, static placer, router2, no
allow-fail option). The netlists came from `synth/synth.sh` on the working tree shortly before
commit 6094060, so the engine RTL may differ in detail from that commit. Place and route took
about 32 minutes per image, of which the annealing refinement took 14.5 and router2 3.3.

## Results

| Clock | Target MHz | Mono MHz | Stereo MHz |
|---|---|---|---|
| eng_clk | 75 | 73.27 (fail) | 56.18 (fail) |
| hr_clk | 100 | 96.11 (fail) | 96.88 (fail) |
| rx_a_clk | 100 | 100.31 | 93.23 (fail) |
| rx_b_clk | 100 | 96.06 (fail) | 109.89 |
| usb_clk | 100 | 136.57 | 129.28 |
| hr_clk90 | 100 | 317.46 | 385.51 |

| Resource | Mono | Stereo | Device |
|---|---|---|---|
| LUT4 (TRELLIS_COMB) | 61,043 | 62,704 | 83,640 |
| FF | 52,459 | 54,244 | 83,640 |
| DP16KD | 118 | 119 | 208 |
| MULT18X18D | 100 | 100 | 156 |
| I/O | 93 | 93 | 259 |

`pnr/path_check.py` on the routed netlists: hold met in every domain (worst slack 0.228 ns,
eng_clk, merger output word into the output FIFO RAM), every crossing synchronized and well
inside its bound, but two failures, fixed below.

```
Result: FAILED
  related clocks hr_clk to hr_clk90: setup slack -2.367 ns, hold slack 10.873 ns
  unsynchronized crossing hr_clk -> usb_clk u_core.u_status.status (4 endpoints)
```

![mono placement](placement-mono.png)

Engines 0 to 3 take their fixed quadrants (red, orange, blue, purple) with every lane's
multiplier and block RAM in the fixed columns of DSP rows 10 and 58 and RAM rows 22 and 70.
The dispatcher (green) and merger (pink) sit in the middle band, the receivers (cyan) at the
left and right edges.

## Causes and fixes

- eng_clk, mono: the worst path was the engine reset net, 12.8 ns of routing from the reset
  controller to a lane flop across the chip. Each engine now registers its reset once, and every
  lane once more, all from the engine's reset input, so the core reset drives a few flops per
  engine. clear_busy lasts one cycle longer (769 cycles).
- eng_clk, stereo: the kernel shadow write bus ran 14.0 ns from the dispatcher to engine 0's
  kernel store. The writes now pass through the pair hubs with the operations.
- hr_clk: the rx FIFO's block RAM output (5.05 ns clock to output) fed four levels of stamping
  logic. A registered slice now sits between the FIFO and the stamping stage.
- rx_a_clk: the FIFO's full flag (Gray compare on a carry chain) fed the receiver's word logic.
  A registered slice now sits between the receiver and the FIFO.
- rx_b_clk: the register crossing's target registers sit near the bridge, and the route to the
  receiver's register decode took 7.5 ns. One register stage now sits in each far domain (rx_a,
  rx_b, hr).
- hr_clk to hr_clk90: the HyperRAM clock cells took their reset straight from hr_clk with a
  quarter period to spare. They now use a reset synchronized in hr_clk90.
- The status crossing is a held-data handshake whose registers yosys names after the output
  ports; path_check now lists those two registers by path.

Not checked in this run: other seeds, the HyperRAM capture timing (no controller yet), and the
external interface budgets beyond the FREQUENCY constraints.
