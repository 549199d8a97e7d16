# One-sided 50 ms spill run with the held-group release

The case long_spill_40m_25m_stereo (A at 40 Mev/s for 50 ms, then 25 Mev/s; B at 5 Mev/s for
3.5 ms, then 25 Mev/s; the host never held) was run on the RTL of commit a2514b2, which adds the
merger's second count (a head older than the merge window that waits only because the other
group has no head, released when the other group's lag keeps growing). The case was generated
with `python3 tests/gen/gen_cases.py --long DIR --case long_spill_40m_25m_stereo` and run with
`TB_TIMEOUT=20000 bash tb/run_top.sh stereo DIR/long_spill_40m_25m_stereo.txt BUILD` (26.5
minutes of simulation).

The script file was rewritten by another change while this run was in its simulation, so the
wrapper stopped after the simulator's own checks. The model run and the stream comparison were
then run by hand with the commands of `tb/run_top.sh` at commit a2514b2, on the simulation's
output files:

```
snn_model --image stereo --in model_in.txt --out model_out.txt --origin model_origin.txt
python3 tb/compare_streams.py --image stereo --model-out model_out.txt --bridge-out bridge_out.txt \
  --origin model_origin.txt --send-times send_times.txt --latency-limit-us 200 --latency-groups 1
```

## Result

```
CHECK PASS late_flag 1403536 late feature words, 0 whose late flag disagrees with (time, group) order
CHECK PASS spill a: peak 369721 words (369721 seen), spilled 3573704, 0 at the end, drops 0, input-loss marks 0, ...; b: peak 0 words (0 seen), spilled 0, 0 at the end, drops 0, ...
CHECK PASS hyperram_hra 0 errors, 82832 transactions, 5278976 bytes written, 5367594 bytes read, peak 150.5 MB/s in 100 us, 2 unwritten words read
RESULT 16 passed, 0 failed
CHECK PASS model_group0 2151980 model words, 2152056 bridge words, 0 resets
CHECK PASS model_group1 1360656 model words, 1360731 bridge words, 0 resets
CHECK PASS latency 3292398 features, max 9019.1 us, 99.9th percentile 9016.3 us, group 0 max 9019.1 us, 99.9th percentile 9017.0 us, group 1 max 51.0 us, 99.9th percentile 49.6 us, limit 200 us on group 1: 0 of 1250537 over
```

| Figure | Commit a9c05be (before) | Commit a2514b2 |
|---|---|---|
| B's largest feature latency | 9.02 ms | 51.0 us |
| B's features over 200 us | 976,040 of 1,250,537 | 0 |
| B's peak ring occupancy | 232,960 words | 0 (B never spills) |
| A's peak ring occupancy | 369,720 words | 369,721 words |
| A's largest feature latency (backlog group, not limited) | 9.02 ms | 9.02 ms |
| Late feature words | 0 | 1,403,536, every flag consistent |
| Checks | 21 passed, 2 failed | 20 passed, 0 failed |

B's largest latency is about one merge window, so B was released once its heads had turned
stale and kept the lead while A drained. How often B entered lead mode was not logged. A's features leave behind B's and carry the late flag, which is the one exception to
time order. Each of A's features is dated from A's own markers (feature_dated, design review
R7), with A up to 9.02 ms behind the latest marker. Both groups' outputs equal the model word
for word with the late flag masked.

The mono and two-sided cases were not run on commit a2514b2.

## Rerun on commit d2e8682

The case was run again, through the whole wrapper, from a snapshot of commit d2e8682, whose RTL
is that of every later commit (`runs/2026-12-21-full-length-spill`):

```
CHECK PASS late_flag 1403482 late feature words, 0 whose late flag disagrees with (time, group) order
CHECK PASS latency 3292420 features, max 9027.7 us, 99.9th percentile 9023.7 us, group 0 max 9027.7 us, 99.9th percentile 9024.8 us, group 1 max 51.0 us, 99.9th percentile 49.5 us, limit 200 us on group 1: 0 of 1250537 over
23 passed, 0 failed
```
