# Per-unit baseline before the mask and rate limit

Synthesis of commit 21177c9 in the release run of that commit (`make release`, steps
`synth_mono` and `synth_stereo`), read with `scripts/utilization.py`. The dispatcher and the
output unit (merger, bridge and register bus) may each grow by at most a tenth of these LUT4
counts in each image when the region-of-interest mask and the per-map rate limit are added, and
must stay within the RAM column of the unit table (dispatcher 4, output unit 10).
`synth/growth_baseline.tsv` holds the two bounded rows of each image, written by
`scripts/growth_check.py --record 21177c9` from the same reports, and the CI step `growth_check`
compares every synthesis with it.

| Unit | Mono LUT4 | Mono EBR | Stereo LUT4 | Stereo EBR |
|---|---|---|---|---|
| Lane engine: 25 lanes with state banks | 36,772 | 100 | 36,772 | 100 |
| Kernel store, double-buffered, and window addressing | 9,436 | 0 | 9,436 | 0 |
| Event dispatcher with order and hazard control | 3,150 | 0 | 4,123 | 0 |
| Sensor link receiver, pooling and timestamps | 3,102 | 2 | 3,102 | 2 |
| HyperRAM controller and spill queue | 5,324 | 14 | 5,324 | 14 |
| Output merger, bridge and register bus | 2,835 | 6 | 3,495 | 7 |
| Link monitor, status and reboot control | 782 | 0 | 782 | 0 |
| Clocks and top-level glue | 44 | 0 | 44 | 0 |
| Total | 61,445 | 122 | 63,078 | 123 |

Allowed growth, a tenth of the baseline rounded down:

| Unit | Mono | Stereo |
|---|---|---|
| Dispatcher | 315 (to 3,465) | 412 (to 4,535) |
| Output unit | 283 (to 3,118) | 349 (to 3,844) |

The dispatcher row includes the two broadcast hubs and the module-time crossing, and the output
unit the output FIFO and the register bus, as `scripts/utilization.py` groups them. No mask or
limit RTL exists yet; the specification and the bit-exact and issue models follow the mask and
limit, and the RTL is still to be written.
