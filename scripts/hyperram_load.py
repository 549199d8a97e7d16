#!/usr/bin/env python3
import argparse
import math
import re
import sys

DATA_EDGE = 30            # first data edge of a memory transaction (CK cycle 15)
EDGE_NS = 5.0             # one byte per CK edge at 100 MHz
WINDOW_NS = 100_000.0     # the device model's load window

RE_TRACE = re.compile(r"HRAM (\w+) TRACE ([0-9.]+) us: CA ([0-9a-fA-F]{12}), (\d+) edges$")
RE_CHECK = re.compile(r"CHECK \w+ hyperram_(\w+) \d+ errors, \d+ transactions, (\d+) bytes written, "
                      r"(\d+) bytes read, peak ([0-9.]+) MB/s in 100 us")


def fail(text):
    print(f"hyperram_load: {text}", file=sys.stderr)
    sys.exit(1)


def burst_window(case_path, burst_ns):
    try:
        with open(case_path) as handle:
            for line in handle:
                if not line.startswith("#"):
                    break
                match = re.fullmatch(r"# burst_end_ns: (\d+)\s*", line)
                if match:
                    end = int(match.group(1))
                    return end - burst_ns, end
    except OSError as error:
        fail(f"cannot read case: {error}")
    fail(f"{case_path} has no burst_end_ns header line")


def read_log(path):
    devices = {}
    totals = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read log: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if " TRACE " in line and line.startswith("HRAM "):
                match = RE_TRACE.fullmatch(line)
                if not match:
                    fail(f"{path}:{number}: trace line not understood: {line[:100]}")
                name, end_us, command, edges = match.groups()
                devices.setdefault(name, []).append((float(end_us) * 1000.0, int(command, 16), int(edges)))
            else:
                match = RE_CHECK.match(line)
                if match:
                    totals[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
    if not devices:
        fail(f"{path} has no HyperRAM trace lines (run with TB_PLUSARGS=+hram_trace)")
    return devices, totals


# LOAD OF ONE DEVICE
# Each data edge is placed back from the transaction's end, one per 5 ns, and counted in the
# same fixed 100 us windows as the device model.
def load(transactions, start_ns, end_ns):
    written = read = 0
    in_burst = [0, 0]
    windows = {}
    for end, command, edges in transactions:
        if command >> 46 & 1:
            continue                          # register space
        data = edges - DATA_EDGE
        if data <= 0:
            continue
        is_read = command >> 47 & 1
        if is_read:
            read += data
        else:
            written += data
        for index in range(data):
            time = end - (data - index) * EDGE_NS
            window = math.floor(time / WINDOW_NS)
            windows[window] = windows.get(window, 0) + 1
            if start_ns <= time < end_ns:
                in_burst[is_read] += 1
    peak = max(windows.values()) / (WINDOW_NS / 1000.0) if windows else 0.0
    return written, read, in_burst, peak


def main():
    parser = argparse.ArgumentParser(description="HyperRAM load over a case's burst, from a traced top-level run.")
    parser.add_argument("log", help="sim.log of a run made with TB_PLUSARGS=+hram_trace")
    parser.add_argument("case", help="the case file, for its burst_end_ns header")
    parser.add_argument("--burst-ms", type=float, default=50.0, help="burst length before burst_end_ns")
    args = parser.parse_args()

    start_ns, end_ns = burst_window(args.case, args.burst_ms * 1e6)
    devices, totals = read_log(args.log)
    seconds = (end_ns - start_ns) * 1e-9
    print(f"burst {start_ns / 1000:.0f} to {end_ns / 1000:.0f} us")

    failed = False
    for name in sorted(devices):
        written, read, in_burst, peak = load(devices[name], start_ns, end_ns)
        if name not in totals:
            fail(f"no CHECK line of hyperram_{name} to compare with")
        model_written, model_read, model_peak = totals[name]
        # A run can end inside a transaction, whose bytes the model has counted but which has no
        # trace line yet. A read clocks one word past its burst, so that is under 130 bytes.
        agree = (0 <= model_written - written < 128 and 0 <= model_read - read < 130
                 and abs(peak - model_peak) <= 0.2)
        failed |= not agree
        average = (in_burst[0] + in_burst[1]) / seconds / 1e6
        print(f"{name}: burst average {average:.1f} MB/s (writes {in_burst[0] / seconds / 1e6:.1f}, "
              f"reads {in_burst[1] / seconds / 1e6:.1f}), peak {peak:.1f} MB/s in 100 us; "
              f"whole run {written} bytes written, {read} read, "
              f"{'equal to' if agree else 'DIFFERENT FROM'} the model's {model_written}, {model_read} "
              f"and {model_peak:.1f} MB/s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
