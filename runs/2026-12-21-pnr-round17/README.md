# Seventeenth place-and-route round (commit 11c4748) and rip-up routing

`make release` on a clean clone of commit 11c4748, stopped once its eight place-and-route steps
and the table had run (15:10 to 15:45), because neither image met the seed rule. The commit
reads the hr register slave in two registered groups, one per channel side, and registers the
controller's next run length ahead of each sweep step. These were the limits of stereo seed 3
and mono seed 1 in the release run of b180577.

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Mono 4 | Stereo 1 | Stereo 2 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 72.87 (fail) | 80.13 | 87.63 | 86.44 | 75.05 | 77.97 | 83.72 | 86.48 |
| hr_clk | 100 | 99.55 (fail) | 99.01 (fail) | 100.81 | 108.86 | 93.98 (fail) | 98.52 (fail) | 96.62 (fail) | 97.74 (fail) |
| hr_clk90 | 100 | 516.26 | 619.58 | 630.12 | 607.53 | 621.12 | 788.64 | 726.74 | 662.69 |
| rx_a_clk | 100 | 115.13 | 126.01 | 124.60 | 124.07 | 123.20 | 133.35 | 130.29 | 134.41 |
| rx_b_clk | 100 | 108.93 | 81.29 (fail) | 133.71 | 132.24 | 127.24 | 124.02 | 130.99 | 124.81 |
| usb_clk | 100 | 136.95 | 127.99 | 114.32 | 126.12 | 137.36 | 141.96 | 137.16 | 133.87 |
| Hold and crossings | | pass | pass | pass | pass | pass | pass | pass | pass |

```
mono: seed 1 does not meet them all, other seeds that do: 3, 4: NOT MET
stereo: seed 1 does not meet them all, other seeds that do: none: NOT MET
```

![stereo placement, seed 1](placement-stereo.png)
![mono placement, seed 1](placement-mono.png)

The two named paths are gone, and the worst paths moved again, this time into most units: the
dispatcher on eng_clk (mono seed 1, 13.72 ns with 11.16 ns of routing), rx_b_rst to the reset of the
register crossing's rx_b side on the left (mono seed 2, one route of 11.49 ns), and on hr_clk the
controllers' status and request-ready logic in every stereo run. Most of each path is routing,
and several single routes run between neighbouring tiles at a cost a long route would have:

```
routing  3.97  4.43 Net u_core.train_status[24] (117,88) -> (117,87)
routing  7.00  7.46 Net u_core.gen_channel[1].u_hyperram.fall_byte[1] (121,91) -> (120,76)
```

The release run of b180577 showed the same, with 6.13 ns from (4, 29) to (4, 30) in receiver A.
Such a route is a detour that the placement does not explain. nextpnr 0.11.1 has a timing-driven
rip-up in its routers, marked experimental and off by default (`--tmg-ripup`), which also rips up
and reroutes the nets of failing paths. We routed the four stereo placements of this commit
again with it. Each run read the same
netlist with the same seed and placer, so the placement was the same, as the placer's estimates
show (hr_clk 90.58, 93.07, 88.31 and 91.17 MHz before routing, in both).

| Stereo, commit 11c4748 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| hr_clk without rip-up | 93.98 | 98.52 | 96.62 | 97.74 |
| hr_clk with rip-up | 104.66 | 106.52 | 100.20 | 98.00 (fail) |
| eng_clk with rip-up | 79.63 | 84.74 | 77.44 | 85.78 |
| usb_clk with rip-up | 119.55 | 141.68 | 132.94 | 137.25 |
| Route minutes with rip-up | 28 | 28 | 30 | 26 |

Seeds 1 to 3 then meet every clock, and all four pass hold and the crossing check (0 failures
in 451 crossing endpoints each). The rip-up was added to `pnr/pnr.sh` (commit 7763dbd). The mono
placements were not rerouted.

We also tried the heap placer, which keeps cells inside their regions while it places. Both
stereo runs stopped in the analytical placer with a dispatcher flop that had no legal site
after 10,001 attempts, so the dispatcher's region is full when regions are kept. The static
placer places without regions and then moves cells into them, and its strict legalisation adds
about 130,000 to the wirelength in stereo (496,365 after legalisation, seed 1 of b180577) and
about 94,000 in mono. The floorplan was not changed for this.
