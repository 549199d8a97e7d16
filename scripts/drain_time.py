#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The bridge output is split into groups by the stream comparator's own reader, which skips
# register data and files each marker under its own group bit.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb"))
from compare_streams import bridge_groups, is_marker  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bridge_out")
    parser.add_argument("case")
    parser.add_argument("--limit-us", type=float, default=200.0)
    args = parser.parse_args()

    burst_end_ns = None
    try:
        for line in open(args.case):
            match = re.match(r"#\s*burst_end_ns:\s*(\d+)", line)
            if match:
                burst_end_ns = int(match.group(1))
    except OSError as error:
        sys.exit(f"drain_time: cannot read the case: {error}")
    if burst_end_ns is None:
        sys.exit(f"{args.case}: no '# burst_end_ns' line")

    try:
        stretches, _, problems = bridge_groups(args.bridge_out, stereo=True)
    except OSError as error:
        sys.exit(f"drain_time: cannot read the bridge output: {error}")
    if problems:
        sys.exit(f"{args.bridge_out}: {problems[0]}")
    markers = {group: [(t_ns, word & 0x3FFFFFF) for stretch in stretches for _, word, t_ns in stretch[group]
                       if is_marker(word)] for group in (0, 1)}
    if not markers[0] and not markers[1]:
        sys.exit(f"{args.bridge_out}: no OW_MARKER word")

    # LAGS
    # Bridge times count from simulation start and marker times from the end of reset, so each
    # lag is taken against the group's smallest, the latency of an unloaded path (about 1 us).
    # Markers of every stretch between resets are taken together.
    for group, entries in markers.items():
        if not entries:
            continue
        if entries[-1][0] < burst_end_ns:
            sys.exit(f"{args.bridge_out}: group {group} has no marker after the burst, the output ends at "
                     f"{entries[-1][0] / 1e6:.2f} ms")
        lags = [(t_ns / 1000.0 - time_us, t_ns) for t_ns, time_us in entries]
        base = min(lag for lag, _ in lags)
        worst = max(lag - base for lag, _ in lags)
        over = [t_ns for lag, t_ns in lags if lag - base > args.limit_us and t_ns >= burst_end_ns]
        if over:
            print(f"group {group}: {len(entries)} markers, worst lag {worst / 1000:.2f} ms, last marker over "
                  f"{args.limit_us:g} us at {over[-1] / 1e6:.2f} ms, {(over[-1] - burst_end_ns) / 1e6:.2f} ms after the burst")
        else:
            print(f"group {group}: {len(entries)} markers, worst lag {worst / 1000:.2f} ms, "
                  f"none over {args.limit_us:g} us after the burst")


if __name__ == "__main__":
    main()
