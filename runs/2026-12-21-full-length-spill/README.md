# Full-length spill runs on commit 3724f4b

The mono and two-sided 50 ms spill cases were run again on the RTL of commit 3724f4b (the
held-group release in the merger, the slices after the hr to eng crossings, and the registered
register selects and crossing read sides of the sixth round). The two-sided case now runs on
for 120 ms after its burst instead of 100 ms. Both were generated with
`python3 tests/gen/gen_cases.py --long DIR --case NAME` (generator of commit 7bc2207) and run
with `TB_TIMEOUT=30000 bash tb/run_top.sh IMAGE DIR/NAME.txt BUILD` from a snapshot of the
commit.

| Case | Image | Traffic | Simulated |
|---|---|---|---|
| long_spill_40m_mono | mono | A at 40 Mev/s for 50 ms, then 25 Mev/s for 60 ms; the host holds TXE# 6 of every 10 us during the burst | 111 ms |
| long_spill_40m_40m_stereo | stereo | A and B at 40 Mev/s for 50 ms, then 25 Mev/s for 120 ms; the host holds TXE# 6 of every 10 us during the burst | 171 ms |

## Figures

| Figure | Derived | mono | 40/40 stereo, A and B |
|---|---|---|---|
| Peak ring occupancy, words | 750,000 | 841,615 | 861,917 and 861,932 |
| HyperRAM peak over 100 us, MB/s | 134 of 140 usable | 149.6 | 134.5 and 134.4 |
| HyperRAM written and read, MB | | 6.23, 6.33 | 9.90, 10.06 each |
| Backlog gone after the burst | 42 ms | 41.1 ms | 111.5 ms |
| Largest feature latency | | 20.6 ms | 26.1 ms |
| Words dropped | 0 | 0 | 0 and 0 |
| Checks passed, failed | | 22, 0 | 23, 0 |

```
mono:  CHECK PASS spill a: peak 841615 words (841615 seen), spilled 3598278, 0 at the end, drops 0, input-loss marks 0, ...
mono:  CHECK PASS model_group0 5256193 model words, 5256269 bridge words, 0 resets
40/40: CHECK PASS spill a: peak 861917 words (861917 seen), spilled 5158350, 0 at the end, drops 0, input-loss marks 0, ...
40/40: CHECK PASS hyperram_hra 0 errors, 155112 transactions, 9897216 bytes written, 10060154 bytes read, peak 134.5 MB/s in 100 us, 1 unwritten words read
40/40: CHECK PASS model_group0 3779989 model words, 3780065 bridge words, 0 resets
40/40: CHECK PASS model_group1 3785027 model words, 3785102 bridge words, 0 resets
```

The backlog time is read from the bridge output: each output marker's pin time less the time
it carries gives the group's lag, and the backlog is gone after the last marker whose lag
exceeds 200 us. In the two-sided case both groups fell below 200 us of lag 111.5 ms after the
burst, 8.7 ms before the input stopped, so the longer tail shows the drain complete. The
testbench's own drain figure is the ring's last emptying, which is again the end of the input
in both runs, so it is not a drain time.

The mono backlog is 12% above the derived 0.75 M words because the held host lets A pass about
24 Mev/s during the burst rather than the 25 Mev/s assumed. The mono HyperRAM peak is above the
140 MB/s usable because the controller's bursts take 82 and 83 cycles rather than the 91 of the
burst budget.

Commits after 3724f4b change the time base and the channels' registered copies of module time,
the toggle synchronizers and the floorplan only.
These runs were not repeated on them.
