#!/usr/bin/env python3
"""Backlog drain time of a spill run, from the bridge output of tb/run_top.sh (bridge_out.txt).

Each OW_MARKER word carries its group's time[25:0]. A marker's lag is the bridge time in us less
the marker time, taken relative to the smallest lag of its group in the run (the latency of an
unloaded path, about 1 us), because the testbench's bridge times count from simulation start and
module time from the end of reset. The word after each OW_READ_DATA is register data and is
skipped. The drain time of a group is the bridge time of its last marker whose lag exceeds the
limit (200 us, the specification's latency bound), less the end of the burst given in the case
file (# burst_end_ns); only markers from the end of the burst on count. A group with no such
marker is reported as such. Exits with an error on a malformed line or if no marker is found.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bridge_out")
    parser.add_argument("case")
    parser.add_argument("--limit-us", type=float, default=200.0)
    args = parser.parse_args()

    burst_end_ns = None
    for line in open(args.case):
        match = re.match(r"#\s*burst_end_ns:\s*(\d+)", line)
        if match:
            burst_end_ns = int(match.group(1))
    if burst_end_ns is None:
        sys.exit(f"{args.case}: no '# burst_end_ns' line")

    markers = {0: [], 1: []}
    data_next = False                  # the word after OW_READ_DATA is register data
    for number, line in enumerate(open(args.bridge_out), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{args.bridge_out}:{number}: expected 'time_ns word', got {line.strip()!r}")
        t_ns, word = int(fields[0]), int(fields[1], 16)
        if data_next:
            data_next = False
            continue
        if word >> 31 == 0:
            kind = (word >> 27) & 0xF
            if kind == 0:
                markers[(word >> 26) & 1].append((t_ns, word & 0x3FFFFFF))
            elif kind == 2:
                data_next = True
    if not markers[0] and not markers[1]:
        sys.exit(f"{args.bridge_out}: no OW_MARKER word")

    for group, entries in markers.items():
        if not entries:
            continue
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
