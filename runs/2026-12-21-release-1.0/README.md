# Release 1.0 run

`make release` on a clean checkout of commit 08a4ace with an empty build folder and an empty
HOME, started at 07:27 and finished at 08:59 (92 minutes, 15 steps at a time), while a CI run of
commit f51e39a and then of 127082e shared the machine for its first hour. Its step summary
(`build/release_summary.md`):

| Step | Result | Minutes |
|---|---|---|
| synth_mono, synth_stereo | pass | 8.8, 9.6 |
| pnr_mono_seed1 to 4 | pass (verdict recorded) | 56.5, 53.5, 48.3, 57.5 |
| pnr_stereo_seed1 to 4 | pass (verdict recorded) | 62.4, 57.3, 69.2, 68.2 |
| pnr_table | fail: stereo not met | 0.0 |
| long_sustained_25m_mono, _stereo | pass | 6.6, 6.6 |
| long_rate_dense_mono, _stereo | pass | 6.9, 7.1 |
| long_rate_backpressure_mono, _stereo | fail, listed known misses | 6.9, 6.9 |
| long_dense_mono | pass | 4.6 |
| long_dense_stereo | fail: stale expectation, rerun below | 5.7 |
| long_burst_40m_stereo | pass | 24.4 |
| long_spill_40m_mono | pass | 55.0 |
| long_spill_40m_25m_stereo | fail: testbench check lookup, rerun below | 55.5 |
| long_spill_40m_40m_stereo | pass | 83.9 |
| coverage | pass, 98.2% of 1,258 lines | 42.3 |
| netlist_mono, netlist_stereo | pass | 79.9, 80.9 |
| multiboot_mono, multiboot_stereo | pass | 0.8, 0.4 |

The run ended `26 passed, 3 failed` with two known misses.

## Place and route

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Mono 4 | Stereo 1 | Stereo 2 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 83.30 | 72.70 (fail) | 87.34 | 89.64 | 79.21 | 73.30 (fail) | none | 82.22 |
| hr_clk | 100 | 101.05 | 108.25 | 104.85 | 106.27 | 94.74 (fail) | 89.06 (fail) | none | 99.04 (fail) |
| rx_a_clk | 100 | 133.23 | 122.80 | 120.22 | 138.26 | 122.84 | 125.09 | none | 110.88 |
| rx_b_clk | 100 | 118.12 | 108.60 | 113.92 | 121.61 | 120.25 | 113.97 | none | 112.92 |
| usb_clk | 100 | 109.40 | 141.94 | 123.58 | 131.04 | 111.78 | 135.74 | none | 130.60 |
| hr_clk90 | 100 | 883.39 | 619.96 | 566.89 | 726.74 | 881.06 | 736.92 | none | 881.06 |
| Hold and crossings | | pass | pass | pass | pass | pass | pass | none | pass |

```
mono: seed 1 meets every clock, hold and crossing, other seeds that do: 3, 4: met
stereo: seed 1 does not meet them all, other seeds that do: none: NOT MET
stereo 1: u_hr_phy_a  hr_clk  hr_clk90  u_hr_phy_a.ck_en_n_TRELLIS_FF_Q  hra_ck_n$tr_io$IOL/TXDATA0  2  1.481  0.100  2.300  0.719  8.134  met
stereo 1: u_hr_phy_b  hr_clk  hr_clk90  u_hr_phy_b.ck_en_n_TRELLIS_FF_Q  hrb_ck_n$tr_io$IOL/TXDATA0  2  1.224  0.100  2.300  0.976  8.242  met
```

Stereo seed 3 entered the static placer's strict legalisation at 07:53 and was still there at
08:45, when it was stopped by hand. The other seven runs finished placing and routing in 48 to
68 minutes in all. Its step's own limit (150 minutes) would have run to 10:06. It is a failing
result. After packing, mono seed 1 uses 66,266 LUT4, 55,459 FF and 122 DP16KD, and stereo seed 1
68,395 LUT4, 57,621 FF and 123 DP16KD.

![stereo placement, seed 1](placement-stereo.png)

The receiver regions removed the twelfth round's stereo rx_b_clk miss (now 112.9 to 120.3 MHz),
and the registered settle flag and the ring's preformed sums took the controller-to-ring ready
path out of the worst hr_clk path of every finished stereo run. What limits stereo hr_clk now:

- seed 1 (10.56 ns): controller A's sweep bookkeeping, from the window length's adder through
  the tap-found flag into the enables of the run registers, with routes of 2.1 and 2.5 ns between
  neighbouring tiles of the lower-left corner;
- seed 2 (11.23 ns): controller A's training compare into the candidate flags' enable, with routes
  of 4.3 and 3.6 ns in the same corner;
- seed 4 (10.10 ns): the hr reset from the reset controller at (8, 35) to controller B's local
  reset copy at (104, 93), 9.64 ns in one route.

eng_clk misses in mono seed 2 and stereo seed 2 on dispatcher paths (13.6 and 13.8 ns) that end in
a 3 to 4 ns route into a high-fanout enable or a register read-back. Not fixed in this release.
The sweep logic changes once per 34-cycle step and can be staged, and controller B's reset copy
can take a midway stage as channel B's other shared signals do.

## Full-length runs

| Case | Result | Figures |
|---|---|---|
| long_sustained_25m_mono | 22 passed, 0 failed | latency at most 1.2 us against 200 us |
| long_sustained_25m_stereo | 23 passed, 0 failed | latency at most 1.7 us |
| long_rate_dense_mono | pass | 104 windows of 100 us at 25 M/s or more (10.4 ms), peak 30.29 M/s, latency at most 1.4 us, issue counters equal to the model |
| long_rate_dense_stereo | pass | 10.4 ms at 25 M/s or more, peak 30.26 M/s, latency at most 4.7 us, issue counters equal |
| long_rate_backpressure_mono | known miss | R_IDLE_A 479,350 against the model's 439,809 |
| long_rate_backpressure_stereo | known miss | R_IDLE_A 484,316 against 431,346, R_IDLE_B 484,832 against 431,113 |
| long_dense_mono | 22 passed, 0 failed | no spill |
| long_dense_stereo | rerun passes | both rings in use, peaks 26,762 and 27,088 words, no drop |
| long_burst_40m_stereo | 23 passed, 0 failed | latency at most 4.3 us |
| long_spill_40m_mono | 22 passed, 0 failed | peak 842,724 words, HyperRAM 130.1 MB/s averaged over the burst, 149.6 MB/s peak in 100 us, backlog gone 40.74 ms after the burst |
| long_spill_40m_40m_stereo | 23 passed, 0 failed | peaks 860,850 and 860,871 words, 129.4 MB/s averaged on each HyperRAM, 134.2 MB/s peak, backlog gone 110.88 ms after the burst |
| long_spill_40m_25m_stereo | 23 passed, 0 failed, repeated on commit 1b2d2a2 | A's peak 369,779 words, HyperRAM A 147.4 MB/s averaged over the burst and 150.5 MB/s peak, A's backlog gone 23.74 ms after the burst, B's latency at most 51.0 us against 200 us, 1,403,482 of A's words flagged late |

The averages over the burst come from `scripts/hyperram_load.py` on the runs' HyperRAM traces.
The backlog figures are the last marker more than 200 us behind module time at the bridge,
read from each run's bridge output with a scratch script that is not in the repository.

```
hra: burst average 130.1 MB/s (writes 81.5, reads 48.6), peak 149.6 MB/s in 100 us; whole run 6206848 bytes written, 6309964 read, equal to the model's 6206848, 6309964 and 149.6 MB/s
CHECK PASS line_coverage 98.2% of 1258 RTL lines (1235 hit), minimum 90%
```

## Failures that were not the design's

- long_dense_stereo failed its spill check: the case expected neither ring to be used, although
  both sensors near 40 Mev/s exceed the stereo take rate, so the rings must take the backlog. The
  case now expects both rings (commit 2a669e4), and the rerun on that commit passes, 23 passed,
  0 failed, with the same RTL.
- long_spill_40m_25m_stereo reported "comparator produced no model_group0 result" next to the
  comparator's own `CHECK PASS model_group0 2152002 model words, 2152078 bridge words`. The lookup
  piped the check lines into `grep -q` under pipefail, and once the lines passed the pipe buffer
  grep's early exit failed the pipe. Commit 1b2d2a2 looks the checks up in a loop; the run was
  repeated on that commit (above). Every other check of the release run passed, B's latency at
  most 51.0 us against 200 us.

Not run here: a second stereo seed 3 attempt, and the Murphi models (`make model`, outside the
release).
