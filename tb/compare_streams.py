#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

OW_MARKER, OW_SWAP, OW_READ_DATA, OW_WRITE_ACK, OW_REG_ERROR, OW_STATUS, OW_MARK = range(7)
LATE_BIT = 1 << 13
SHOWN = 5


def report(name, ok, detail):
    print("CHECK %s %s %s" % ("PASS" if ok else "FAIL", name, detail))
    return ok


RESETS = ("usb_reset", "eng_reset")


def bridge_groups(path, stereo):
    """Split the bridge words into per-group sub-streams of (line, word, pin time) entries, one
    set of sub-streams for each stretch between resets that empty the output FIFO."""
    stretches = [{0: [], 1: []}]
    names = [None]
    problems = []
    expect_data = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) == 2 and fields[1] in RESETS and fields[0].isdigit():
                stretches.append({0: [], 1: []})
                names.append("%s at %s ns" % (fields[1].replace("_", " "), fields[0]))
                continue
            if len(fields) != 2 or not re.fullmatch(r"\d+", fields[0]) \
                    or not re.fullmatch(r"[0-9a-fA-F]{8}", fields[1]):
                problems.append("bridge output line %d not understood: %r" % (number, line))
                continue
            groups = stretches[-1]
            word = int(fields[1], 16)
            t_ns = int(fields[0])
            if expect_data:
                expect_data = False
                continue
            if word >> 31:
                map_index = (word >> 29) & 3
                group = map_index >> 1 if stereo else 0
                groups[group].append((number, word & ~LATE_BIT, t_ns))
                continue
            kind = (word >> 27) & 0xF
            if kind == OW_READ_DATA:
                expect_data = True
            elif kind in (OW_MARKER, OW_SWAP, OW_MARK):
                groups[(word >> 26) & 1].append((number, word, t_ns))
            elif kind not in (OW_WRITE_ACK, OW_REG_ERROR, OW_STATUS):
                problems.append("bridge output line %d has unknown control type %d" % (number, kind))
    return stretches, names, problems


def model_groups(path):
    """Per-group model words, and for each the index of its line in the model output."""
    groups = {0: [], 1: []}
    lines = {0: [], 1: []}
    problems = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] != "G" or fields[1] not in ("0", "1"):
                problems.append("model output line %d not understood: %r" % (number, line))
                continue
            groups[int(fields[1])].append(int(fields[2], 16))
            lines[int(fields[1])].append(number - 1)
    return groups, lines, problems


def read_numbers(path, width):
    """Lines of width decimal integers."""
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != width or not all(field.isdigit() for field in fields):
                raise ValueError("%s line %d not understood: %r" % (path, number, line))
            rows.append([int(field) for field in fields])
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, -(-int(fraction * 1000) * len(ordered) // 1000) - 1)]


def compare_at(expected, start, seen):
    """Compare seen words with expected[start:]; return the mismatches. Bridge words beyond
    the end of the model stream are not compared."""
    mismatches = []
    for index, (line, word, _) in enumerate(seen):
        position = start + index
        if position >= len(expected):
            break
        if word != expected[position]:
            mismatches.append("word %d (bridge line %d): model %08x, bridge %08x"
                              % (position, line, expected[position], word))
            if len(mismatches) >= SHOWN:
                break
    return mismatches


def is_marker(word):
    return not word >> 31 and (word >> 27) & 0xF == OW_MARKER


def rejoin(expected, start, seen):
    """Match a stretch that follows a reset against the model stream from start on.

    Words still in flight when the reset hit may continue the stream, and after them the
    stream may skip the words that the reset emptied out. The stretch is resynchronized at
    its first OW_MARKER after the skip, and the words from the skip to that marker must be the
    model words just before it. Returns (gap, resume, mismatches): seen[:gap] continues at
    start, seen[gap:] equals expected[resume:]."""
    continued = 0
    while (continued < len(seen) and start + continued < len(expected)
           and seen[continued][1] == expected[start + continued]):
        continued += 1
    if continued == len(seen):
        return continued, start + continued, []

    markers = [index for index, (_, word, _) in enumerate(seen) if is_marker(word)]
    for gap in range(continued, -1, -1):
        first = next((index for index in markers if index >= gap), None)
        if first is None:
            continue
        for position in range(start + first, len(expected)):
            if expected[position] != seen[first][1]:
                continue
            resume = position - (first - gap)
            if compare_at(expected, resume, seen[gap:]) == []:
                return gap, resume, []

    if not markers:
        return None, None, ["no OW_MARKER in %d words after the reset" % len(seen)]
    return None, None, ["no model position from word %d matches the %d words after the reset, "
                        "first OW_MARKER %08x at bridge line %d, stream continued for %d words"
                        % (start, len(seen), seen[markers[0]][1], seen[markers[0]][0], continued)]


def latency_report(stereo, model, pairs, origin, send_times, limit_us, limit_groups):
    """Latency of every compared feature word, from the last bit of the link word of the event
    that produced it to its bridge pin time."""
    latencies = {0: [], 1: []}
    unattributed = 0
    for group, group_pairs in pairs.items():
        for position, pin_ns in group_pairs:
            if not model[0][group][position] >> 31:
                continue
            send_ns = send_times.get(origin[model[1][group][position]])
            if send_ns is None:
                unattributed += 1
            else:
                latencies[group].append((pin_ns - send_ns) / 1000.0)
    every = latencies[0] + latencies[1]
    if not every:
        # Only a case with a limit needs features to measure
        return report("latency", limit_us is None and unattributed == 0,
                      "no feature word to measure, %d unattributed, %s"
                      % (unattributed, "no limit in this case" if limit_us is None else "limit %d us" % limit_us))
    parts = ["%d features, max %.1f us, 99.9th percentile %.1f us"
             % (len(every), max(every), percentile(every, 0.999))]
    for group in ((0, 1) if stereo else (0,)):
        if latencies[group]:
            parts.append("group %d max %.1f us, 99.9th percentile %.1f us"
                         % (group, max(latencies[group]), percentile(latencies[group], 0.999)))
    ok = unattributed == 0
    if unattributed:
        parts.append("%d without a sent event" % unattributed)
    if limit_us is None:
        parts.append("no limit in this case")
    else:
        checked = [value for group in limit_groups for value in latencies[group]]
        over = sum(1 for value in checked if value > limit_us)
        ok &= bool(checked) and over == 0
        parts.append("limit %d us on group %s: %d of %d over"
                     % (limit_us, " and ".join(str(group) for group in limit_groups), over, len(checked)))
    return report("latency", ok, ", ".join(parts))


def marker_report(stereo, model, pairs, trace_path, limit_us, limit_groups):
    """Latency of every compared OW_MARKER word, from the time that module time first showed
    the marker's time to its bridge pin time."""
    try:
        trace = read_numbers(trace_path, 2)
    except (OSError, ValueError) as error:
        return report("marker_latency", False, str(error))
    if not trace:
        return report("marker_latency", False, "%s is empty" % trace_path)
    trace_ns = [t_ns for t_ns, _ in trace]
    shown = {}
    for t_ns, now_us in trace:
        shown.setdefault(now_us, []).append(t_ns)

    latencies = {0: [], 1: []}
    unmeasured = {0: 0, 1: 0}
    for group, group_pairs in pairs.items():
        for position, pin_ns in group_pairs:
            word = model[group][position]
            if not is_marker(word):
                continue
            # The word holds time[25:0]. The full time is the latest one at or before the pin
            # time of the marker with those low bits.
            index = bisect.bisect_right(trace_ns, pin_ns) - 1
            if index < 0:
                unmeasured[group] += 1
                continue
            now_us = trace[index][1]
            time_us = (now_us - ((now_us - (word & 0x3FFFFFF)) & 0x3FFFFFF)) & 0xFFFFFFFF
            reached = [t_ns for t_ns in shown.get(time_us, []) if t_ns <= pin_ns]
            if not reached:
                unmeasured[group] += 1
                continue
            latencies[group].append((pin_ns - reached[-1]) / 1000.0)

    parts = []
    for group in ((0, 1) if stereo else (0,)):
        if latencies[group]:
            parts.append("group %d %d markers, max %.1f us, 99.9th percentile %.1f us"
                         % (group, len(latencies[group]), max(latencies[group]),
                            percentile(latencies[group], 0.999)))
        else:
            parts.append("group %d no marker" % group)
        if unmeasured[group]:
            parts.append("group %d %d markers outside the time trace" % (group, unmeasured[group]))
    if limit_us is None:
        parts.append("no limit in this case")
        return report("marker_latency", True, ", ".join(parts))
    checked = [value for group in limit_groups for value in latencies[group]]
    missing = sum(unmeasured[group] for group in limit_groups)
    over = sum(1 for value in checked if value > limit_us)
    parts.append("limit %d us on group %s: %d of %d over"
                 % (limit_us, " and ".join(str(group) for group in limit_groups), over, len(checked)))
    return report("marker_latency", bool(checked) and over == 0 and missing == 0, ", ".join(parts))


DROP_COUNTERS = [(0x2012, "R_IN_DROPS_A"), (0x2013, "R_IN_DROPS_B")] \
    + [(0x2018 + m, "R_MASK_DROPS_%d" % m) for m in range(4)] \
    + [(0x201C + m, "R_LIMIT_DROPS_%d" % m) for m in range(4)]


def read_counter_file(path):
    """Address to value, or to the reason that there is none, from lines of <aaaa> <value>."""
    values = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) == 2 and re.fullmatch(r"[0-9a-f]{4}", fields[0]) \
                    and re.fullmatch(r"[0-9a-f]{8}", fields[1]):
                values[int(fields[0], 16)] = int(fields[1], 16)
            elif len(fields) in (2, 3) and re.fullmatch(r"[0-9a-f]{4}", fields[0]) \
                    and fields[1] in ("error", "unanswered"):
                values[int(fields[0], 16)] = " ".join(fields[1:])
            else:
                raise ValueError("%s line %d not understood: %r" % (path, number, line))
    return values


def counter_report(model_path, read_path):
    """Each drop counter read at the end of the run against the model's count."""
    try:
        model = read_counter_file(model_path)
        read = read_counter_file(read_path)
    except (OSError, ValueError) as error:
        return report("drop_counters", False, str(error))
    parts = []
    failed = 0
    for address, name in DROP_COUNTERS:
        expected, seen = model.get(address), read.get(address)
        if isinstance(expected, int) and isinstance(seen, int) and expected == seen:
            parts.append("%s %d" % (name, seen))
            continue
        failed += 1
        parts.append("%s read %s, model %s" % (name, "none" if seen is None else seen,
                                                "none" if expected is None else expected))
    return report("drop_counters", failed == 0, "%d of %d differ or unread: %s"
                  % (failed, len(DROP_COUNTERS), ", ".join(parts)))


def main():
    parser = argparse.ArgumentParser(
        description="Compare each group's bridge sub-stream with the model output and measure latency.")
    parser.add_argument("--image", choices=("mono", "stereo"), required=True)
    parser.add_argument("--model-out", required=True)
    parser.add_argument("--bridge-out", required=True)
    parser.add_argument("--origin", required=True, help="model input line of each model output line")
    parser.add_argument("--send-times", required=True, help="model input line and last-bit time of each event")
    parser.add_argument("--time-trace", required=True, help="simulation time and module time at each change")
    parser.add_argument("--latency-limit-us", type=int)
    parser.add_argument("--latency-groups", type=int, nargs="+", choices=(0, 1))
    parser.add_argument("--model-counters", help="drop counters of the model at the end of its input")
    parser.add_argument("--read-counters", help="drop counters read from the module at the end of the run")
    args = parser.parse_args()
    if bool(args.model_counters) != bool(args.read_counters):
        parser.error("--model-counters and --read-counters go together")
    stereo = args.image == "stereo"

    try:
        stretches, names, bridge_problems = bridge_groups(args.bridge_out, stereo)
        model, model_lines, model_problems = model_groups(args.model_out)
        origin = [row[0] for row in read_numbers(args.origin, 1)]
        send_times = {line: t_ns for line, t_ns in read_numbers(args.send_times, 2)}
    except (OSError, ValueError) as error:
        report("model_compare", False, str(error))
        report("latency", False, str(error))
        report("marker_latency", False, str(error))
        if args.model_counters:
            report("drop_counters", False, str(error))
        return 1
    if len(origin) != sum(len(words) for words in model.values()):
        model_problems.append("origin file has %d lines for %d model words"
                              % (len(origin), sum(len(words) for words in model.values())))

    ok = report("model_files", not bridge_problems and not model_problems,
                "; ".join((bridge_problems + model_problems)[:SHOWN]) or "both files parsed")

    # The model input stops at the case end while the bridge keeps draining, so the model
    # output must be a prefix of the bridge sub-stream. A usb or eng reset empties the output
    # FIFO, so after each reset the stream may skip model words once, and the skipped words
    # are reported as lost.
    pairs = {0: [], 1: []}
    for group in ((0, 1) if stereo else (0,)):
        expected = model[group]
        position = 0
        mismatches = []
        lost = []
        for number, stretch in enumerate(stretches):
            seen = stretch[group]
            if number == 0:
                mismatches = compare_at(expected, 0, seen)
                placed = [(index, entry) for index, entry in enumerate(seen)]
            else:
                gap, resume, mismatches = rejoin(expected, position, seen)
                placed = []
                if not mismatches:
                    skipped = resume - (position + gap)
                    if skipped:
                        lost.append("%d words (model %d to %d) after the %s"
                                    % (skipped, position + gap, resume - 1, names[number]))
                    placed = [(position + index if index < gap else resume + index - gap, entry)
                              for index, entry in enumerate(seen)]
                    position = resume - gap
            pairs[group] += [(where, entry[2]) for where, entry in placed
                             if where < len(expected) and expected[where] == entry[1]]
            if mismatches:
                if number:
                    mismatches = ["after the %s: %s" % (names[number], text) for text in mismatches]
                break
            position += len(seen)
        if not mismatches and position < len(expected):
            mismatches.append("word %d: model %08x, bridge stream ended" % (position, expected[position]))
        seen_total = sum(len(stretch[group]) for stretch in stretches)
        detail = "%d model words, %d bridge words, %d resets" % (len(expected), seen_total, len(stretches) - 1)
        if lost:
            detail += ", lost " + ", ".join(lost)
        if mismatches:
            detail += ", first mismatches: " + "; ".join(mismatches)
        elif not expected:
            detail += ", model output empty"
        ok &= report("model_group%d" % group, not mismatches and len(expected) > 0, detail)
    if not stereo and model[1]:
        ok &= report("model_group1", False, "mono model output has %d group 1 words" % len(model[1]))

    limit_groups = args.latency_groups or ([0, 1] if stereo else [0])
    if not model_problems:
        ok &= latency_report(stereo, (model, model_lines), pairs, origin, send_times,
                             args.latency_limit_us, limit_groups)
        ok &= marker_report(stereo, model, pairs, args.time_trace, args.latency_limit_us, limit_groups)
    else:
        ok &= report("latency", False, "model files not usable")
        ok &= report("marker_latency", False, "model files not usable")
    if args.model_counters:
        ok &= counter_report(args.model_counters, args.read_counters)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
