# Full-length spill runs, 50 ms at 40 Mev/s

The three spill cases were generated with `python3 tests/gen/gen_cases.py --long DIR --case NAME`
(generator of commit 7bc2207; the two-sided case now runs on for 120 ms after its burst instead
of 100 ms) and run with `TB_TIMEOUT=30000 bash tb/run_top.sh IMAGE DIR/NAME.txt BUILD` from a
snapshot of commit d2e8682, whose RTL is that of commit 64a69c3 and of every later commit. The
mono and two-sided cases were also run on commit 3724f4b, where they passed the same checks with
figures within 0.5% of these.

| Case | Image | Traffic | Simulated |
|---|---|---|---|
| long_spill_40m_mono | mono | A at 40 Mev/s for 50 ms, then 25 Mev/s for 60 ms; the host holds TXE# 6 of every 10 us during the burst | 111 ms |
| long_spill_40m_25m_stereo | stereo | A at 40 Mev/s for 50 ms, then 25 Mev/s; B at 5 Mev/s for 3.5 ms, then 25 Mev/s; the host is never held | 111 ms |
| long_spill_40m_40m_stereo | stereo | A and B at 40 Mev/s for 50 ms, then 25 Mev/s for 120 ms; the host holds TXE# 6 of every 10 us during the burst | 171 ms |

## Figures, commit d2e8682

| Figure | Derived | mono | 40/25 stereo, A | 40/25 stereo, B | 40/40 stereo, A and B |
|---|---|---|---|---|---|
| Peak ring occupancy, words | 750,000 | 841,896 | 369,779 | 0 | 862,699 and 862,717 |
| HyperRAM peak over 100 us, MB/s | 134 of 140 usable | 149.6 | 150.5 | 24.3 | 134.0 and 133.9 |
| HyperRAM written and read, MB | | 6.20, 6.31 | 5.27, 5.36 | | 9.88, 10.04 each |
| Backlog gone after the burst | 42 ms | 40.7 ms | | | 111.1 ms |
| Largest feature latency | | 20.6 ms | 9.03 ms (late flagged) | 51.0 us | 26.0 ms |
| Words dropped | 0 | 0 | 0 | 0 | 0 and 0 |
| Checks passed, failed | | 22, 0 | 23, 0 | | 23, 0 |

```
mono:  CHECK PASS spill a: peak 841896 words (841896 seen), spilled 3598278, 0 at the end, drops 0, input-loss marks 0, ...
mono:  CHECK PASS model_group0 5256215 model words, 5256291 bridge words, 0 resets
40/25: CHECK PASS latency 3292420 features, max 9027.7 us, ..., group 1 max 51.0 us, 99.9th percentile 49.5 us, limit 200 us on group 1: 0 of 1250537 over
40/25: CHECK PASS late_flag 1403482 late feature words, 0 whose late flag disagrees with (time, group) order
40/40: CHECK PASS spill a: peak 862699 words (862699 seen), spilled 5158350, 0 at the end, drops 0, input-loss marks 0, ...
40/40: CHECK PASS hyperram_hra 0 errors, 154806 transactions, 9877632 bytes written, 10040264 bytes read, peak 134.0 MB/s in 100 us, 1 unwritten words read
40/40: CHECK PASS model_group0 3779980 model words, 3780056 bridge words, 0 resets
40/40: CHECK PASS model_group1 3785027 model words, 3785102 bridge words, 0 resets
```

Every event reached the dispatcher in order with no loss, and every group's output equals the
model word for word (with the late flag masked in the one-sided case). The one-sided case is
described in `runs/2026-12-21-one-sided-spill-release`.

The backlog time is read from the bridge output: each output marker's pin time less the time
it carries gives the group's lag, and the backlog is gone after the last marker whose lag
exceeds 200 us. In the two-sided case both groups fell below 200 us of lag 111.1 ms after the
burst, 9.1 ms before the input stopped, so the longer tail shows the drain complete. The
testbench's own drain figure is the ring's last emptying, which is again the end of the input
in every run, so it is not a drain time.

The mono backlog is 12% above the derived 0.75 M words because the held host lets A pass about
24 Mev/s during the burst rather than the 25 Mev/s assumed. The HyperRAM peaks above the 140
MB/s usable come from the controller's bursts, which take 82 and 83 cycles rather than the 91
of the burst budget.
