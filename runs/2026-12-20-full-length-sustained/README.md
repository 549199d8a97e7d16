# Full-length runs at the sustained rate and with dense bursts

Three long cases from `python3 tests/gen/gen_cases.py --long DIR` ran on the top-level
testbench (`TB_TIMEOUT=7000 bash tb/run_top.sh <image> DIR/<case>.txt <build>`) against the
RTL of commit 5155519, with bit-level LVDS heads at plus and minus 150 ppm, the bridge host and
the bit-exact model.

| Case | Image | Input | Result |
|---|---|---|---|
| long_sustained_25m_stereo | stereo | 25 Mev/s on each sensor for 10 ms, 500,000 events | 12 passed, 0 failed |
| long_sustained_25m_mono | mono | 25 Mev/s on each sensor for 10 ms, 500,000 events | 12 passed, 0 failed |
| long_dense_stereo | stereo | dense neighbour bursts near 40 Mev/s on both sensors for 5 ms, 394,306 events | 8 passed, 4 failed |

In both sustained runs every event reached the dispatcher in order, each within 50 us of being
sent, and each group's output matched the model word for word:

```
CHECK PASS tap_order_a sent 250000, at tap 250000, lost in drop/reset windows 0, unexplained 0, counted drops 0
CHECK PASS stamp_bound_a 250000 matched events (250000 of 250000 sent outside windows), 0 outside [send, send + 50 us]
CHECK PASS stream_legal 21043 words, 492 features, 20327 markers, 0 unknown control words
```

The dense run loses about 14% of each sensor's events. On sensor A, 27,502 of the 27,522
missing events are counted drops of the bypass queue, and the other 20 show as out of order,
which the testbench's greedy matcher can report when a paced scene repeats a word:

```
CHECK FAIL tap_order_a sent 197080, at tap 169578, lost in drop/reset windows 0, unexplained 27522, counted drops 27502
```

Cause: the dispatcher takes one channel word per cycle across both channels, so with both
sensors near 40 Mev/s the input (about 80 Mw/s with markers) exceeds the 75 Mw/s take rate,
and the HyperRAM ring that would absorb the backlog is not built. The failing checks stay in
the release list. Not run: the 50 ms burst at 40 Mev/s (it needs the ring), and any measure of
the 200 us input-to-feature latency, which the testbench does not check yet.
