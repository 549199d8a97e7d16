#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PACKAGE = os.path.join(HERE, "..", "..", "rtl", "pkg", "snn_pkg.sv")
GENERATOR = "tests/gen/gen_cases.py"

WORD_NS = 20              # one link word per two rx_clk cycles
REG_GAP_NS = 250          # spacing of host register writes
START_NS = 2_000          # first host write, after power-on reset
DRAIN_NS = 200_000        # latency bound, added after the last record

# Both links come up at about 104 us of simulation time (100 us of steady clock, then lock on
# idle words), and the testbench tolerates losses until then. Traffic starts with a margin.
TRAFFIC_NS = 150_000      # first sensor event
BACKGROUND_MEV = 1.0      # rate on the channel that the mono image discards

# A reset of rx or hr holds the links for about 100 us, so reset cases run traffic well before
# the reset write and long enough after the relock.
RESET_LEAD_NS = 200_000   # traffic before the reset write
RESET_TAIL_NS = 450_000   # traffic after it

# The HyperRAM controllers are ready about 150 us after the hr reset ends, plus their first
# training, so spill traffic starts later than other traffic.
SPILL_NS = 250_000
LEAD_BURST_NS = 1_500_000  # A's burst in lead_stereo, well past the time A starts to spill
LATENCY_LIMIT_US = 200    # sustained-rate latency of every feature
TIME_WRAP_US = 1 << 32


# PACKAGE CONSTANTS

def read_package(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    constants = {}
    pattern = re.compile(
        r"localparam\s+(?:logic\s*\[(\d+):0\]\s*|int\s+)(\w+)\s*=\s*(?:(\d+)'h([0-9A-Fa-f_]+)|(\d+))\s*;")
    for match in pattern.finditer(text):
        name = match.group(2)
        if match.group(4) is not None:
            constants[name] = int(match.group(4).replace("_", ""), 16)
        else:
            constants[name] = int(match.group(5))
    needed = ["SENSOR_W", "SENSOR_H", "MAPS", "R_SOFT_RESET", "R_SCRATCH", "R_ID", "R_STATUS",
              "R_STATUS_CLEAR", "R_MERGE_WINDOW",
              "R_TIME", "R_LINK_STATE", "R_DROPS_A", "R_DROPS_B", "R_LINK_DOWNS_A",
              "R_SOURCE", "R_ENG_TIME_A", "R_ENG_TIME_B", "R_STALLS_A", "R_STALLS_B",
              "R_EVENTS_A", "R_EVENTS_B", "R_SWAP_TIME", "R_SWAP_ARM", "R_DISCARDS_A", "R_DISCARDS_B",
              "R_SCRUBS_A", "R_OPS_A", "R_KERNEL_BASE", "K_TAP0", "K_TAP1", "K_THRESHOLD",
              "K_TICK_SHIFT", "R_RX_ALIGN", "R_RX_CHECK_ERR", "R_RX_WORDS", "R_RX_EVENTS",
              "DOM_RX_A", "DOM_RX_B", "DOM_ENG", "DOM_HR", "DOM_USB", "R_RING_WORDS_A",
              "R_RING_PEAK_A", "R_RING_PEAK_B", "R_SPILLED_A", "R_RING_LIMIT_A", "R_RING_LIMIT_B",
              "R_HR_TRAIN_B", "R_LIMIT_BASE", "R_MASK_BASE", "MASK_WORDS"]
    missing = [name for name in needed if name not in constants]
    if missing:
        raise SystemExit("gen_cases: %s lacks %s" % (path, ", ".join(missing)))
    return constants


PKG = read_package()
RESET_BIT = {"rx_a": 0, "rx_b": 1, "hr": 2, "eng": 3, "usb": 4}


def rx_register(sensor, offset):
    domain = PKG["DOM_RX_A"] if sensor == 0 else PKG["DOM_RX_B"]
    return (domain << 12) | offset


# KERNELS

def edge_kernel():
    # Vertical edge: ON events build the centre column up, flanks pull it down
    column = {-2: -8, -1: 8, 0: 16, 1: 8, 2: -8}
    on = [column[i - 2] for i in range(5) for j in range(5)]
    off = [-w for w in on]
    return off, on


def corner_kernel():
    # Lower-right quadrant from the event adds, the rest subtracts a little
    on = []
    for i in range(5):
        for j in range(5):
            on.append(12 if (i >= 2 and j >= 2) else -4)
    off = [-w for w in on]
    return off, on


def kernel_writes(map_index, taps, threshold, tick_shift):
    base = PKG["R_KERNEL_BASE"] + 64 * map_index
    writes = []
    for polarity, offset in ((0, PKG["K_TAP0"]), (1, PKG["K_TAP1"])):
        for index, weight in enumerate(taps[polarity]):
            writes.append((base + offset + index, weight & 0xFF))
    writes.append((base + PKG["K_THRESHOLD"], threshold & 0x7FF))
    writes.append((base + PKG["K_TICK_SHIFT"], tick_shift))
    return writes


def load_all(stereo, threshold=128, tick_shift=4, corner_threshold=96, swap_time=0):
    writes = []
    for map_index in range(PKG["MAPS"]):
        if map_index % 2 == 0:
            writes += kernel_writes(map_index, edge_kernel(), threshold, tick_shift)
        else:
            writes += kernel_writes(map_index, corner_kernel(), corner_threshold, tick_shift)
    writes.append((PKG["R_SWAP_TIME"], swap_time))
    writes.append((PKG["R_SWAP_ARM"], 3 if stereo else 1))
    return writes


# CASE BUILDER

class Case:
    def __init__(self, name, image, seed, argv):
        self.name = name
        self.image = image
        self.random = random.Random(seed)
        self.argv = argv
        self.records = []
        self.order = 0
        self.header = {}
        self.notes = []       # header comments without a key, for the device models

    def add(self, t_ns, text):
        self.records.append((int(t_ns), self.order, text))
        self.order += 1

    def write(self, t_ns, address, data):
        self.add(t_ns, "W %d %04x %08x" % (t_ns, address & 0xFFFF, data & 0xFFFFFFFF))
        return t_ns + REG_GAP_NS

    def writes(self, t_ns, pairs):
        for address, data in pairs:
            t_ns = self.write(t_ns, address, data)
        return t_ns

    def read(self, t_ns, address):
        self.add(t_ns, "Q %d %04x" % (t_ns, address & 0xFFFF))
        return t_ns + REG_GAP_NS

    def event(self, t_ns, sensor, x, y, polarity):
        self.add(t_ns, "E %d %d %d %d %d" % (t_ns, sensor, x, y, polarity))

    def link(self, t_ns, kind, sensor, count=None):
        if count is None:
            self.add(t_ns, "%s %d %d" % (kind, t_ns, sensor))
        else:
            self.add(t_ns, "%s %d %d %d" % (kind, t_ns, sensor, count))

    def backpressure(self, t_ns, held):
        self.add(t_ns, "B %d %d" % (t_ns, 1 if held else 0))

    def toggle(self, t_ns, on):
        self.add(t_ns, "T %d %d" % (t_ns, 1 if on else 0))

    def expect(self, t_ns, address, value):
        self.add(t_ns, "C %d %04x %08x" % (t_ns, address & 0xFFFF, value & 0xFFFFFFFF))

    def start(self, swap_time=0):
        return self.writes(START_NS, load_all(self.image == "stereo", swap_time=swap_time))

    def text(self):
        self.records.sort()
        last = self.records[-1][0] if self.records else 0
        lines = ["# generated by %s %s" % (GENERATOR, " ".join(self.argv)),
                 "# image: %s" % self.image,
                 "# end_ns: %d" % (last + DRAIN_NS)]
        lines += ["# %s: %s" % (key, value) for key, value in sorted(self.header.items())]
        lines += ["# %s" % note for note in self.notes]
        lines += [text for _, _, text in self.records]
        return "\n".join(lines) + "\n"


# SCENES

def clamp(value, low, high):
    return max(low, min(high, value))


def poisson_times(rng, start_ns, stop_ns, rate_mev):
    mean_ns = 1000.0 / rate_mev
    t = float(start_ns)
    while True:
        t += rng.expovariate(1.0 / mean_ns)
        if t >= stop_ns:
            return
        yield int(t)


def edge_scene(case, sensor, start_ns, stop_ns, rate_mev, noise_mev, disparity=0, speed=0.3):
    # Vertical edge sweeping right at speed pixels per microsecond. A faster edge spreads its
    # events too thinly to reach threshold, so short cases would carry no features.
    rng = case.random
    width, height = PKG["SENSOR_W"], PKG["SENSOR_H"]
    for t in poisson_times(rng, start_ns, stop_ns, rate_mev):
        if rng.random() * rate_mev < noise_mev:
            case.event(t, sensor, rng.randrange(width), rng.randrange(height), rng.randrange(2))
            continue
        position = 20 + speed * (t - start_ns) / 1000.0 - disparity
        x = clamp(int(position) + rng.randrange(2), 0, width - 1)
        case.event(t, sensor, x, rng.randrange(height), 1)


def corner_scene(case, sensor, start_ns, stop_ns, rate_mev, noise_mev, disparity=0, speed=0.8):
    # Corner of a bright square moving down and to the right
    rng = case.random
    width, height = PKG["SENSOR_W"], PKG["SENSOR_H"]
    for t in poisson_times(rng, start_ns, stop_ns, rate_mev):
        if rng.random() * rate_mev < noise_mev:
            case.event(t, sensor, rng.randrange(width), rng.randrange(height), rng.randrange(2))
            continue
        travel = speed * (t - start_ns) / 1000.0
        corner_x = clamp(int(40 + travel - disparity), 1, width - 1)
        corner_y = clamp(int(30 + 0.75 * travel), 1, height - 1)
        if rng.random() < corner_x / float(corner_x + corner_y):
            x, y = rng.randrange(corner_x), corner_y
        else:
            x, y = corner_x, rng.randrange(corner_y)
        case.event(t, sensor, clamp(x, 0, width - 1), clamp(y, 0, height - 1), 1)


def dense_scene(case, sensor, start_ns, stop_ns, windows, per_window, tick_ns=16_000):
    # Many events inside a few 5x5 pooled windows, straddling tick boundaries
    rng = case.random
    width, height = PKG["SENSOR_W"], PKG["SENSOR_H"]
    centres = [(rng.randrange(8, width - 8), rng.randrange(8, height - 8)) for _ in range(windows)]
    boundary = (start_ns // tick_ns + 1) * tick_ns
    while boundary < stop_ns:
        burst_start = boundary - 2_000
        for centre_x, centre_y in centres:
            for _ in range(per_window):
                t = burst_start + rng.randrange(4_000)
                x = clamp(centre_x + rng.randrange(-4, 6), 0, width - 1)
                y = clamp(centre_y + rng.randrange(-4, 6), 0, height - 1)
                case.event(t, sensor, x, y, rng.randrange(2))
        boundary += tick_ns


def uniform_scene(case, sensor, start_ns, stop_ns, rate_mev):
    rng = case.random
    width, height = PKG["SENSOR_W"], PKG["SENSOR_H"]
    for t in poisson_times(rng, start_ns, stop_ns, rate_mev):
        case.event(t, sensor, rng.randrange(width), rng.randrange(height), rng.randrange(2))


def paced_scene(case, sensor, start_ns, stop_ns, rate_mev, mix_edge=True, speed=1.2, rows=None):
    # Evenly paced events at a fixed rate, half on a sweeping edge and half uniform. An edge
    # over fewer rows or moving slower puts more events on each neuron and fires more often.
    rng = case.random
    width, height = PKG["SENSOR_W"], PKG["SENSOR_H"]
    first_row, last_row = rows or (0, height)
    period = 1000.0 / rate_mev
    count = int((stop_ns - start_ns) / period)
    for index in range(count):
        t = int(start_ns + index * period)
        if mix_edge and index % 2 == 0:
            x = int(20 + speed * (t - start_ns) / 1000.0) % width
            case.event(t, sensor, x, rng.randrange(first_row, last_row), 1)
        else:
            case.event(t, sensor, rng.randrange(width), rng.randrange(height), rng.randrange(2))


# SHORT CASES

def sensors(image):
    return (0, 1) if image == "stereo" else (0,)


def background(case, start_ns, stop_ns, rate_mev=BACKGROUND_MEV):
    # The mono image still receives, stamps and discards the channel it does not select
    if case.image == "mono":
        uniform_scene(case, 1, start_ns, stop_ns, rate_mev)


def case_edge(case):
    begin = max(case.start(), TRAFFIC_NS)
    for sensor in sensors(case.image):
        edge_scene(case, sensor, begin, begin + 300_000, 8.0, 0.5, disparity=8 * sensor)
    background(case, begin, begin + 300_000)


def case_corner(case):
    begin = max(case.start(), TRAFFIC_NS)
    for sensor in sensors(case.image):
        corner_scene(case, sensor, begin, begin + 300_000, 8.0, 0.5, disparity=6 * sensor)
    background(case, begin, begin + 300_000)


def case_dense(case):
    begin = max(case.start(), TRAFFIC_NS)
    for sensor in sensors(case.image):
        dense_scene(case, sensor, begin, begin + 140_000, windows=3, per_window=120)
        uniform_scene(case, sensor, begin, begin + 140_000, 1.0)
    background(case, begin, begin + 140_000)


def case_sustained(case):
    # Both links at the full sustained rate, also in the mono image, where B is discarded. The
    # edge is slow and covers half the rows, so that most events reach features.
    begin = max(case.start(), TRAFFIC_NS)
    for sensor in (0, 1):
        paced_scene(case, sensor, begin, begin + 100_000, 25.0, speed=0.3, rows=(60, 120))
    case.header["latency_limit_us"] = LATENCY_LIMIT_US


def case_burst(case):
    begin = max(case.start(), TRAFFIC_NS)
    paced_scene(case, 0, begin, begin + 100_000, 40.0)
    edge_scene(case, 1, begin, begin + 200_000, 5.0, 0.5)


def case_framing(case):
    t = case.start()
    begin = max(t, TRAFFIC_NS)
    background(case, begin, begin + 200_000)
    for sensor in sensors(case.image):
        edge_scene(case, sensor, begin, begin + 200_000, 6.0, 0.5)
        case.link(begin + 30_000 + 1_000 * sensor, "F", sensor, 1)
        case.link(begin + 60_000 + 1_000 * sensor, "F", sensor, 5)
        # 64 bad words in a row lose lock, so this one forces a realignment
        case.link(begin + 100_000 + 1_000 * sensor, "F", sensor, 80)
    for sensor in sensors(case.image):
        case.read(begin + 190_000 + 1_000 * sensor, rx_register(sensor, PKG["R_RX_CHECK_ERR"]))


def case_link_drop(case):
    t = case.start()
    begin = max(t, TRAFFIC_NS)
    for sensor in sensors(case.image):
        edge_scene(case, sensor, begin, begin + 40_000, 6.0, 0.5)
    case.link(begin + 40_000, "D", 0)
    case.link(begin + 90_000, "U", 0)
    if case.image == "stereo":
        edge_scene(case, 1, begin + 40_000, begin + 300_000, 6.0, 0.5)
    background(case, begin, begin + 460_000)
    # Sensor A resumes after its relock tolerance so that the relocked link carries checked events
    edge_scene(case, 0, begin + 250_000, begin + 460_000, 6.0, 0.5)
    case.read(begin + 60_000, PKG["R_LINK_STATE"])
    case.read(begin + 60_250, PKG["R_STATUS"])
    case.read(begin + 240_000, PKG["R_LINK_STATE"])
    case.read(begin + 240_250, PKG["R_LINK_DOWNS_A"])


def case_swap(case, tick_change):
    t = case.start()
    begin = max(t, TRAFFIC_NS)
    for sensor in sensors(case.image):
        edge_scene(case, sensor, begin, begin + 260_000, 6.0, 0.5, disparity=8 * sensor)
    background(case, begin, begin + 260_000)
    # New shadow set written in mid-traffic, applied at a module time ahead of the writes
    t = begin + 60_000
    for map_index in range(PKG["MAPS"]):
        taps = corner_kernel() if map_index % 2 == 0 else edge_kernel()
        shift = 6 if (tick_change and map_index in (0, 2)) else 4
        t = case.writes(t, kernel_writes(map_index, taps, 112, shift))
    case.write(t, PKG["R_SWAP_TIME"], t // 1000 + 30)
    case.write(t + REG_GAP_NS, PKG["R_SWAP_ARM"], 3 if case.image == "stereo" else 1)


def case_reset(case, domain):
    # Traffic runs well before and after the testbench's loss window around the reset
    begin = max(case.start(), TRAFFIC_NS)
    at = begin + RESET_LEAD_NS
    stop = at + RESET_TAIL_NS
    for sensor in sensors(case.image):
        edge_scene(case, sensor, begin, stop, 8.0, 0.5, disparity=8 * sensor)
    background(case, begin, stop)
    if domain == "usb":
        case.write(at - 2 * REG_GAP_NS, PKG["R_SCRATCH"], 0x5A3C_96E1)
    case.write(at, PKG["R_SOFT_RESET"], 1 << RESET_BIT[domain])
    if domain == "usb":
        # Queued behind the reset write, so that it waits through the reset and is offered from
        # the first cycle after it. The reset clears R_SCRATCH.
        case.expect(at, PKG["R_SCRATCH"], 0)
        case.read(at, PKG["R_SCRATCH"])
    probe = {"rx_a": rx_register(0, PKG["R_RX_WORDS"]), "rx_b": rx_register(1, PKG["R_RX_WORDS"]),
             "hr": PKG["R_TIME"], "eng": PKG["R_ENG_TIME_A"], "usb": PKG["R_ID"]}[domain]
    # Reads right behind the reset land while it is held and just after it ends
    for step in range(1, 5):
        case.read(at + step * REG_GAP_NS, probe)
    if domain == "eng":
        # Engine reset returns kernels and the swap to their reset values
        case.writes(at + 5_000, load_all(case.image == "stereo"))
    case.read(at + 100_000, probe)


def case_source_switch(case):
    t = case.start()
    begin = max(t, TRAFFIC_NS)
    edge_scene(case, 0, begin, begin + 260_000, 6.0, 0.5)
    corner_scene(case, 1, begin, begin + 260_000, 6.0, 0.5)
    case.write(begin + 80_000, PKG["R_SOURCE"], 1)
    case.read(begin + 120_000, PKG["R_DISCARDS_B"])
    case.write(begin + 170_000, PKG["R_SOURCE"], 0)
    case.read(begin + 250_000, PKG["R_DISCARDS_A"])


def case_backpressure(case):
    t = case.start()
    begin = max(t, TRAFFIC_NS)
    for sensor in sensors(case.image):
        edge_scene(case, sensor, begin, begin + 240_000, 10.0, 0.5, disparity=8 * sensor)
    for index, hold_ns in enumerate((5_000, 30_000, 60_000)):
        at = begin + 20_000 + 70_000 * index
        case.backpressure(at, True)
        case.read(at + 1_000, PKG["R_STATUS"])
        case.backpressure(at + hold_ns, False)


def case_time_wrap(case):
    # Module time starts 400 us before its 32-bit wrap. The swap time must be ahead of the
    # start, because a swap time of 0 lies 2^31 us in the future.
    start_us = TIME_WRAP_US - 400
    case.header["time_start_us"] = start_us
    begin = max(case.start(swap_time=start_us + 60), TRAFFIC_NS)
    stop = begin + 500_000
    wrap_ns = 400_000
    for sensor in sensors(case.image):
        edge_scene(case, sensor, begin, stop, 6.0, 0.5, disparity=8 * sensor)
    # Events one microsecond apart on both groups at every microsecond boundary near the wrap
    rng = case.random
    for offset_us in range(-20, 20):
        t = wrap_ns + 1_000 * offset_us
        for sensor in (0, 1):
            case.event(t - 300 + 600 * sensor, sensor, rng.randrange(40, 280), rng.randrange(40, 200), 1)
    # Dense neighbour bursts on A stall its group across the wrap
    dense_scene(case, 0, wrap_ns - 30_000, wrap_ns + 30_000, windows=4, per_window=150)
    case.read(wrap_ns + 50_000, PKG["R_TIME"])


# SPILL CASES
# The host stops taking words, so output backs up into the engines and the channels, and the
# bypass queues spill into the rings. The backlog drains once the host takes words again.

def spill_traffic(case, burst_ns, hold_ns, quiet_rate=6.0, tail_ns=300_000):
    begin = max(case.start(), TRAFFIC_NS)
    burst_end = SPILL_NS + burst_ns
    hold_end = SPILL_NS + hold_ns
    stop = max(burst_end, hold_end) + tail_ns
    edge_scene(case, 0, begin, SPILL_NS, quiet_rate, 0.5)
    paced_scene(case, 0, SPILL_NS, burst_end, 40.0, speed=0.3, rows=(60, 120))
    edge_scene(case, 0, burst_end, stop, quiet_rate, 0.5)
    if case.image == "stereo":
        edge_scene(case, 1, begin, stop, quiet_rate, 0.5, disparity=8)
    background(case, begin, stop)
    case.backpressure(SPILL_NS + 10_000, True)
    case.backpressure(hold_end, False)
    return stop


def case_spill_burst(case):
    # The backlog outlasts the controller's first periodic training, 1 ms after it is ready. In
    # stereo the held output backs B up into its ring as well.
    spill_traffic(case, 1_200_000, 1_220_000)
    case.header["spill_channels"] = "0 1" if case.image == "stereo" else "0"


def case_spill_reset_hr(case):
    # The hr reset empties the ring while the host still holds the output
    spill_traffic(case, 200_000, 260_000, tail_ns=450_000)
    case.write(SPILL_NS + 200_000, PKG["R_SOFT_RESET"], 1 << RESET_BIT["hr"])
    for step in range(1, 5):
        case.read(SPILL_NS + 200_000 + step * REG_GAP_NS, PKG["R_RING_WORDS_A"])
    case.header["spill_channels"] = "0"


def case_spill_reset_eng(case):
    # The eng reset lands while the host holds the output, so both hr to eng crossings and their
    # write-side slices are full. The kernels return to zero and are loaded again after it.
    spill_traffic(case, 200_000, 260_000, tail_ns=450_000)
    at = SPILL_NS + 150_000
    case.write(at, PKG["R_SOFT_RESET"], 1 << RESET_BIT["eng"])
    for step in range(1, 5):
        case.read(at + step * REG_GAP_NS, PKG["R_ENG_TIME_A"])
    case.writes(at + 5_000, load_all(case.image == "stereo"))
    case.header["spill_channels"] = "0"


def case_spill_link_drop(case):
    # A's link is pulled while its backlog drains. B keeps running throughout.
    spill_traffic(case, 200_000, 220_000, tail_ns=700_000)
    drop = SPILL_NS + 225_000
    case.records = [record for record in case.records
                    if not (record[2].startswith("E ") and record[2].split()[2] == "0"
                            and drop <= record[0] < drop + 320_000)]
    case.link(drop, "D", 0)
    case.link(drop + 60_000, "U", 0)
    case.read(drop + 200_000, PKG["R_LINK_DOWNS_A"])
    case.header["spill_channels"] = "0"


def case_spill_ring_full(case):
    # A ring of 16 bursts fills while the host holds, so A drops words and marks the loss
    case.write(5_000 + 100 * REG_GAP_NS, PKG["R_RING_LIMIT_A"], 16)
    spill_traffic(case, 200_000, 500_000)
    case.header["spill_channels"] = "0"
    case.header["drop_channels"] = "0"


# HyperRAM B shows no eye from power-up until EYE_OPEN_NS. Its first sweep finds no passing tap
# and the retry comes 1 ms after that sweep, so B stays in bypass through the first hold and its
# full bypass queue drops words. A trains at once and spills in both holds. The eye opens
# during the wait, and after the retry B spills in the second hold.
EYE_OPEN_NS = 700_000
HOLDS_NS = (300_000, 1_400_000)


def case_spill_closed_eye(case):
    begin = max(case.start(), TRAFFIC_NS)
    hold_ns, burst_ns, tail_ns = 220_000, 200_000, 300_000
    stop = HOLDS_NS[-1] + hold_ns + tail_ns
    for sensor in (0, 1):
        quiet_from = begin
        for hold in HOLDS_NS:
            edge_scene(case, sensor, quiet_from, hold, 6.0, 0.5, disparity=8 * sensor)
            paced_scene(case, sensor, hold, hold + burst_ns, 40.0, speed=0.3, rows=(60, 120))
            quiet_from = hold + burst_ns
        edge_scene(case, sensor, quiet_from, stop, 6.0, 0.5, disparity=8 * sensor)
    for hold in HOLDS_NS:
        case.backpressure(hold + 10_000, True)
        case.backpressure(hold + hold_ns, False)
    case.read(HOLDS_NS[-1] - 50_000, PKG["R_DROPS_B"])
    case.read(HOLDS_NS[-1] - 50_000 + REG_GAP_NS, PKG["R_HR_TRAIN_B"])
    case.notes.append("eye of hrb closed until %d ns" % EYE_OPEN_NS)
    case.header["spill_channels"] = "0 1"
    case.header["drop_channels"] = "1"


def case_lead(case):
    # The one-sided spill run cut short. A at 40 Mev/s in a square gives 1.9 words per event,
    # more than the merger leaves it beside B, so A backs up past the watermark and spills. B
    # sends 25 Mev/s in its own square from the start and must keep its latency while A drains.
    begin = max(one_sided_kernels(case), SPILL_NS)
    square_scene(case, 0, begin, begin + LEAD_BURST_NS, 40.0)
    square_scene(case, 1, begin, begin + LEAD_BURST_NS + 500_000, 25.0)
    case.header["spill_channels"] = "0"
    case.header["latency_limit_us"] = LATENCY_LIMIT_US
    case.header["latency_groups"] = "1"


def case_registers(case):
    t = case.start()
    begin = max(t, TRAFFIC_NS)
    edge_scene(case, 0, begin, begin + 120_000, 4.0, 0.5)
    background(case, begin, begin + 120_000)
    t = begin + 10_000
    t = case.write(t, PKG["R_SCRATCH"], 0xA5C3_0F96)
    for address in (PKG["R_ID"], PKG["R_SCRATCH"], PKG["R_STATUS"], PKG["R_TIME"],
                    PKG["R_LINK_STATE"], PKG["R_DROPS_A"], PKG["R_DROPS_B"], PKG["R_SOURCE"],
                    PKG["R_ENG_TIME_A"], PKG["R_STALLS_A"], PKG["R_EVENTS_A"], PKG["R_SCRUBS_A"],
                    PKG["R_OPS_A"], PKG["R_SWAP_TIME"], PKG["R_KERNEL_BASE"] + PKG["K_THRESHOLD"],
                    rx_register(0, PKG["R_RX_ALIGN"]), rx_register(0, PKG["R_RX_EVENTS"]),
                    rx_register(1, PKG["R_RX_WORDS"])):
        t = case.read(t, address)
    # Unmapped addresses answer with an error word
    t = case.read(t, (PKG["DOM_ENG"] << 12) | 0x0FF0)
    t = case.read(t, 0x3000)
    case.read(t, (PKG["DOM_HR"] << 12) | 0x0FFF)


SHORT = [
    ("edge_mono", "mono", 101, case_edge),
    ("edge_stereo", "stereo", 102, case_edge),
    ("corner_mono", "mono", 103, case_corner),
    ("corner_stereo", "stereo", 104, case_corner),
    ("dense_mono", "mono", 105, case_dense),
    ("dense_stereo", "stereo", 106, case_dense),
    ("sustained_25m_mono", "mono", 107, case_sustained),
    ("sustained_25m_stereo", "stereo", 108, case_sustained),
    ("burst_40m_mono", "mono", 109, case_burst),
    ("burst_40m_stereo", "stereo", 110, case_burst),
    ("framing_stereo", "stereo", 111, case_framing),
    ("link_drop_stereo", "stereo", 112, case_link_drop),
    ("link_drop_mono", "mono", 113, case_link_drop),
    ("swap_same_tick_stereo", "stereo", 114, lambda case: case_swap(case, False)),
    ("swap_tick_change_mono", "mono", 115, lambda case: case_swap(case, True)),
    ("swap_tick_change_stereo", "stereo", 116, lambda case: case_swap(case, True)),
    ("reset_rx_a_stereo", "stereo", 117, lambda case: case_reset(case, "rx_a")),
    ("reset_rx_b_stereo", "stereo", 118, lambda case: case_reset(case, "rx_b")),
    ("reset_hr_stereo", "stereo", 119, lambda case: case_reset(case, "hr")),
    ("reset_eng_mono", "mono", 120, lambda case: case_reset(case, "eng")),
    ("reset_usb_mono", "mono", 121, lambda case: case_reset(case, "usb")),
    ("source_switch_mono", "mono", 122, case_source_switch),
    ("backpressure_stereo", "stereo", 123, case_backpressure),
    ("registers_mono", "mono", 124, case_registers),
    ("time_wrap_stereo", "stereo", 125, case_time_wrap),
    ("spill_burst_mono", "mono", 126, case_spill_burst),
    ("spill_burst_stereo", "stereo", 127, case_spill_burst),
    ("spill_reset_hr_mono", "mono", 128, case_spill_reset_hr),
    ("spill_reset_eng_stereo", "stereo", 134, case_spill_reset_eng),
    ("spill_link_drop_stereo", "stereo", 129, case_spill_link_drop),
    ("spill_ring_full_stereo", "stereo", 130, case_spill_ring_full),
    ("spill_closed_eye_stereo", "stereo", 132, case_spill_closed_eye),
    ("lead_stereo", "stereo", 133, case_lead),
]


# LONG CASES

def long_sustained(case):
    t = case.start()
    for sensor in (0, 1):
        paced_scene(case, sensor, max(t, TRAFFIC_NS), TRAFFIC_NS + 10_000_000, 25.0)
    case.header["latency_limit_us"] = LATENCY_LIMIT_US


def long_burst(case):
    t = case.start()
    begin = max(t, TRAFFIC_NS)
    paced_scene(case, 0, begin, begin + 50_000_000, 40.0)
    edge_scene(case, 1, begin, begin + 50_000_000, 5.0, 0.5)


def long_dense(case):
    # Both sensors near 40 Mev/s exceed the stereo take rate, so both rings take the backlog
    if case.image == "stereo":
        case.header["spill_channels"] = "0 1"
    t = case.start()
    for sensor in sensors(case.image):
        dense_scene(case, sensor, max(t, TRAFFIC_NS), TRAFFIC_NS + 5_000_000, windows=4, per_window=150)
        uniform_scene(case, sensor, max(t, TRAFFIC_NS), TRAFFIC_NS + 5_000_000, 2.0)
    background(case, max(t, TRAFFIC_NS), TRAFFIC_NS + 5_000_000)


def host_throttle(case, start_ns, stop_ns, held_ns, period_ns=10_000):
    # The host takes words only part of the time, less than a feature-rich 40 Mev/s burst
    # sends, so the engines back up into the channels as they would behind a slow host
    for t in range(start_ns, stop_ns, period_ns):
        case.backpressure(t, True)
        case.backpressure(t + held_ns, False)


def long_spill(case, rate_b):
    # A 50 ms burst at 40 Mev/s on A, and in stereo at rate_b on B, then the sustained rate with
    # the host taking every word. A backlog of about 0.85 M words drains in 41 ms on one channel.
    # With two such backlogs both groups keep falling behind for about 26 ms after the burst and
    # then recover slowly, which takes about 113 ms after it, so the input runs on for 120 ms.
    begin = max(case.start(), SPILL_NS)
    burst_end = begin + 50_000_000
    stop = burst_end + (120_000_000 if rate_b >= 40.0 else 60_000_000)
    background(case, TRAFFIC_NS, stop)
    paced_scene(case, 0, begin, burst_end, 40.0, speed=0.3, rows=(60, 120))
    paced_scene(case, 0, burst_end, stop, 25.0, speed=0.3, rows=(60, 120))
    if case.image == "stereo":
        paced_scene(case, 1, begin, burst_end, rate_b, speed=0.3, rows=(60, 120))
        paced_scene(case, 1, burst_end, stop, 25.0, speed=0.3, rows=(60, 120))
    host_throttle(case, begin, burst_end, 6_000)
    case.header["burst_end_ns"] = burst_end
    case.header["spill_channels"] = "0" if case.image == "mono" else "0 1"


SPILL_SQUARE = 10             # sensor pixels, 5 x 5 after pooling
SPILL_SQUARE_NS = 400_000     # time the square stays in one place


def square_scene(case, sensor, start_ns, stop_ns, rate_mev, share=1.0):
    # Evenly paced events, the given share inside a square that jumps every SPILL_SQUARE_NS and
    # the rest anywhere on the array
    rng = case.random
    width, height = PKG["SENSOR_W"], PKG["SENSOR_H"]
    period = 1000.0 / rate_mev
    corner = None
    moved = None
    for index in range(int((stop_ns - start_ns) / period)):
        t = int(start_ns + index * period)
        if moved is None or t - moved >= SPILL_SQUARE_NS:
            corner = (rng.randrange(width - SPILL_SQUARE), rng.randrange(height - SPILL_SQUARE))
            moved = t
        if rng.random() < share:
            x, y = corner[0] + rng.randrange(SPILL_SQUARE), corner[1] + rng.randrange(SPILL_SQUARE)
        else:
            x, y = rng.randrange(width), rng.randrange(height)
        case.event(t, sensor, x, y, rng.randrange(2))


def one_sided_kernels(case):
    maps = [(4, 104), (4, 104), (2, 200), (2, 200)]   # (weight, threshold)
    writes = []
    for map_index, (weight, threshold) in enumerate(maps):
        writes += kernel_writes(map_index, ([weight] * 25, [weight] * 25), threshold, 4)
    writes.append((PKG["R_SWAP_TIME"], 0))
    writes.append((PKG["R_SWAP_ARM"], 3))
    return case.writes(START_NS, writes)


def long_spill_one_sided(case):
    # A's path keeps up with 40 Mev/s, so A spills only after it has backed up past the
    # watermark. For the first 2 ms A's events fall in the square, where each gives 1.9 words,
    # and the merger, at one word per eng cycle for both groups, falls behind. Once A spills,
    # its ring reads cannot keep up with 41 M words/s of writes, so A's backlog grows for the
    # rest of the burst while the host takes every word. B sends 25 Mev/s in its own square
    # from the start, so its features and markers show any time that the merger holds it
    # behind A.
    begin = max(one_sided_kernels(case), SPILL_NS)
    trigger_end = begin + 2_000_000
    burst_end = begin + 50_000_000
    stop = burst_end + 60_000_000

    square_scene(case, 0, begin, trigger_end, 40.0)
    square_scene(case, 0, trigger_end, burst_end, 40.0, share=0.3)
    square_scene(case, 0, burst_end, stop, 25.0, share=0.3)
    square_scene(case, 1, begin, stop, 25.0)

    case.header["burst_end_ns"] = burst_end
    case.header["spill_channels"] = "0"
    case.header["latency_limit_us"] = LATENCY_LIMIT_US
    case.header["latency_groups"] = "1"


LONG = [
    ("long_spill_40m_mono", "mono", 206, lambda case: long_spill(case, 0.0)),
    ("long_spill_40m_25m_stereo", "stereo", 207, long_spill_one_sided),
    ("long_spill_40m_40m_stereo", "stereo", 208, lambda case: long_spill(case, 40.0)),
    ("long_sustained_25m_stereo", "stereo", 201, long_sustained),
    ("long_sustained_25m_mono", "mono", 202, long_sustained),
    ("long_burst_40m_stereo", "stereo", 203, long_burst),
    ("long_dense_stereo", "stereo", 204, long_dense),
    ("long_dense_mono", "mono", 205, long_dense),
]


# CASES FROM OTHER MODULES
# Each tests/gen/cases_*.py module adds SHORT and LONG entries whose function takes the case and
# this module, for the scenes and helpers above.

def extra_entries():
    import glob
    import importlib.util
    this = sys.modules[__name__]
    short, long_ = [], []
    for path in sorted(glob.glob(os.path.join(HERE, "cases_*.py"))):
        name = os.path.splitext(os.path.basename(path))[0]
        spec = importlib.util.spec_from_file_location(name, path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        for table, target in ((getattr(module, "SHORT", []), short), (getattr(module, "LONG", []), long_)):
            for name_, image, seed, body in table:
                target.append((name_, image, seed, lambda case, body=body: body(case, this)))
    return short, long_


def build(entry, long_mode):
    name, image, seed, body = entry
    argv = (["--long", "DIR"] if long_mode else []) + ["--case", name, "--seed", str(seed)]
    case = Case(name, image, seed, argv)
    body(case)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the sensor case files.")
    parser.add_argument("--out", help="folder for the short cases")
    parser.add_argument("--long", metavar="DIR", help="folder for the full-length cases")
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    parser.add_argument("--seed", type=int, help="seed override, with a single --case")
    parser.add_argument("--list", action="store_true", help="print the case names")
    args = parser.parse_args()

    extra_short, extra_long = extra_entries()
    table = LONG + extra_long if args.long else SHORT + extra_short
    if args.list:
        for entry in table:
            print(entry[0])
        return 0
    folder = args.long or args.out
    if not folder:
        parser.error("give --out DIR or --long DIR")

    chosen = table
    if args.case:
        names = {entry[0]: entry for entry in table}
        unknown = [name for name in args.case if name not in names]
        if unknown:
            parser.error("unknown case %s" % ", ".join(unknown))
        chosen = [names[name] for name in args.case]
    if args.seed is not None:
        if len(chosen) != 1:
            parser.error("--seed needs exactly one --case")
        chosen = [(chosen[0][0], chosen[0][1], args.seed, chosen[0][3])]

    os.makedirs(folder, exist_ok=True)
    for entry in chosen:
        case = build(entry, bool(args.long))
        path = os.path.join(folder, case.name + ".txt")
        with open(path, "w", newline="\n") as handle:
            handle.write(case.text())
        events = sum(1 for record in case.records if record[2].startswith("E "))
        print("%s: %d records, %d events" % (path, len(case.records), events))
    return 0


if __name__ == "__main__":
    sys.exit(main())
