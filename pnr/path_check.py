#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import time
from collections import defaultdict

# NAMING
# Leaf names of the first flop of every synchronizer in rtl/common after
# flattening (chain in sync_bit, toggle_sync, reg_cdc and reset_sync, meta in
# gray_time_sync, rd_gray_meta and wr_gray_meta in cdc_fifo).
SYNC_NAMES = ("sync", "meta", "gray", "_s1", "stage", "chain")

# Registers loaded from data that the source holds stable behind a
# synchronized toggle (reg_cdc and status_path). They are bounded like any
# crossing but need no synchronizer of their own.
HELD_NAMES = ("t_write", "t_addr", "t_wdata", "m_rdata", "m_error", "state_up", "state_downs", "down_seen")

# Held registers that yosys names after the output port they drive (status_path's state_up,
# state_downs and down_seen become status and sticky), given by their full path
HELD_PATHS = ("u_core.u_status.status", "u_core.u_status.sticky")

# CELL CLASSES
CLOCK_PORTS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
    "DQSBUFM": ("SCLK",),
}
CLOCK_BUFFERS = {
    "DCCA": ("CLKI",),
    "DCSC": ("CLK0", "CLK1"),
    "ECLKSYNCB": ("ECLKI",),
    "TRELLIS_ECLKBUF": ("A",),
    "ECLKBRIDGECS": ("CLK0", "CLK1"),
}
CLOCK_SOURCES = {"EHXPLLL": "PLL output", "CLKDIVF": "divider output", "TRELLIS_IO": "input pin", "OSCG": "oscillator"}

LPF_KEYWORDS = {
    "BANK", "BLOCK", "CLOCK_TO_OUT", "COMMERCIAL", "DEFINE", "FREQUENCY", "INPUT_SETUP", "IOBUF", "LOCATE",
    "MAXDELAY", "MULTICYCLE", "PERIOD", "PROHIBIT", "REGION", "SYSCONFIG", "UGROUP", "USE", "USERCODE", "VOLTAGE",
}

INF = math.inf


class CheckError(Exception):
    pass


# CLOCK CONSTRAINTS
def read_clocks(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read clocks: {error}")
    lines = [re.split(r"#|//", line)[0] for line in text.splitlines()]
    periods = {}

    def add(name, value, unit, where):
        unit = (unit or "MHZ").upper()
        scale = {"MHZ": 1e3, "KHZ": 1e6, "HZ": 1e9}
        if unit == "NS":
            period = float(value)
        elif unit in scale:
            period = scale[unit] / float(value)
        else:
            raise CheckError(f"{path}:{where}: unknown unit {unit}")
        if name in periods and abs(periods[name] - period) > 1e-6:
            raise CheckError(f"{path}:{where}: clock {name} given twice with different periods")
        periods[name] = period

    joined = "\n".join(lines)
    if ";" in joined:
        statements = joined.split(";")
        if statements[-1].strip():
            raise CheckError(f"{path}: text after the last ';' is not a statement: {statements[-1].strip()[:60]}")
        for number, statement in enumerate(statements[:-1], 1):
            words = statement.split()
            if not words:
                continue
            if words[0].upper() not in LPF_KEYWORDS:
                raise CheckError(f"{path}: statement {number} not understood: {' '.join(words)[:80]}")
            if words[0].upper() in ("FREQUENCY", "PERIOD"):
                match = re.fullmatch(r'(FREQUENCY|PERIOD)\s+(NET|PORT)\s+"?([^"\s]+)"?\s+([0-9.]+)\s*([A-Za-z]+)?',
                                     " ".join(words), re.IGNORECASE)
                if not match:
                    raise CheckError(f"{path}: clock statement {number} not understood: {' '.join(words)[:80]}")
                unit = match.group(5) or ("NS" if match.group(1).upper() == "PERIOD" else "MHZ")
                add(match.group(3), match.group(4), unit, f"statement {number}")
    else:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"\s*(\S+)\s+([0-9.]+)\s*([A-Za-z]+)?\s*", line)
            if not match:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            add(match.group(1), match.group(2), match.group(3), number)
    if not periods:
        raise CheckError(f"{path}: no clock frequencies found")
    return periods


# ROUTED NETLIST
def read_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read routed netlist: {error}")
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise CheckError(f"routed netlist has {len(tops)} top modules, expected one")
    top = tops[0]
    net_of_bit = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net["bits"]:
            net_of_bit.setdefault(bit, name)
    port_of_bit = {}
    for name, port in top.get("ports", {}).items():
        for bit in port["bits"]:
            port_of_bit[bit] = name
    cells = top.get("cells", {})
    if not cells:
        raise CheckError("routed netlist has no cells")
    unplaced = [name for name, cell in cells.items() if "NEXTPNR_BEL" not in cell.get("attributes", {})]
    if unplaced:
        raise CheckError(f"routed netlist has {len(unplaced)} unplaced cells, e.g. {unplaced[0]}")
    return cells, net_of_bit, port_of_bit


# SDF
TRIPLE = r"\(\s*(-?[0-9.eE+-]*)(?::(-?[0-9.eE+-]*):(-?[0-9.eE+-]*))?\s*\)"
RE_INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"(?:\s*" + TRIPLE + r")?\s*\)$")
RE_IOPATH = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+" + TRIPLE + r"(?:\s*" + TRIPLE + r")?\s*\)$")
RE_SETUPHOLD = re.compile(r"\(SETUPHOLD\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                          + TRIPLE + r"\s*" + TRIPLE + r"\s*\)$")
RE_UNESCAPE = re.compile(r"\\(.)")
SDF_HEADERS = ("(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(VERSION", "(DATE", "(PROCESS", "(VOLTAGE",
               "(TEMPERATURE")
SDF_OPENERS = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(INCREMENT", "(TIMINGCHECK"}


def unescape(name):
    return RE_UNESCAPE.sub(r"\1", name)


def split_pin(token, divider):
    position = len(token)
    while True:
        position = token.rfind(divider, 0, position)
        if position < 0:
            raise CheckError(f"SDF pin {token} has no '{divider}' divider")
        escapes = len(token[:position]) - len(token[:position].rstrip("\\"))
        if escapes % 2 == 0:
            return unescape(token[:position]), unescape(token[position + 1:])


def triple_range(groups, where):
    values = []
    for group in groups:
        if group is None or group == "":
            continue
        values.append(float(group))
    if not values:
        raise CheckError(f"{where}: empty delay")
    return min(values), max(values)


def edge_port(token):
    if token.startswith("("):
        return token[1:-1].split()[1]
    return token


def read_sdf(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read SDF: {error}")
    divider = "/"
    scale = None
    driver_of = {}                           # (cell, port) -> ((cell, port), min, max)
    iopaths = defaultdict(list)              # cell -> [(from, to, min, max)]
    checks = defaultdict(dict)               # cell -> {port: (clock port, hold ps, setup ps)}
    cell_type = {}
    cell = None
    pending_type = None
    closed = False
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            where = f"{path}:{number}"
            if closed:
                raise CheckError(f"{where}: text after the end of the delay file")
            if line.startswith(("(INTERCONNECT", "(IOPATH", "(SETUPHOLD")) and scale is None:
                raise CheckError(f"{where}: delays before the TIMESCALE line")
            if line.startswith("(INTERCONNECT"):
                match = RE_INTERCONNECT.match(line)
                if not match:
                    raise CheckError(f"{where}: INTERCONNECT not understood")
                source = split_pin(match.group(1), divider)
                sink = split_pin(match.group(2), divider)
                low, high = triple_range(match.groups()[2:], where)
                if sink in driver_of:
                    raise CheckError(f"{where}: pin {sink[0]}/{sink[1]} has two drivers")
                driver_of[sink] = (source, low * scale, high * scale)
            elif line.startswith("(IOPATH"):
                match = RE_IOPATH.match(line)
                if not match or cell is None:
                    raise CheckError(f"{where}: IOPATH not understood")
                low, high = triple_range(match.groups()[2:], where)
                iopaths[cell].append((edge_port(match.group(1)), match.group(2), low * scale, high * scale))
            elif line.startswith("(SETUPHOLD"):
                match = RE_SETUPHOLD.match(line)
                if not match or cell is None:
                    raise CheckError(f"{where}: SETUPHOLD not understood")
                port = edge_port(match.group(1))
                clock = match.group(3)
                # nextpnr writes the setup triple first and the hold triple
                # second. For the ECP5 this matches its timing database, where
                # SLOGICB M0 has setup 0 and hold 215:241:268 ps, the same
                # figures as the second triple on every TRELLIS_FF M pin.
                setup = triple_range(match.groups()[3:6], where)[1] * scale
                hold = triple_range(match.groups()[6:9], where)[1] * scale
                previous = checks[cell].get(port)
                if previous and previous[0] != clock:
                    raise CheckError(f"{where}: pin {cell}/{port} checked against two clocks")
                if previous:
                    hold = max(hold, previous[1])
                    setup = max(setup, previous[2])
                checks[cell][port] = (clock, hold, setup)
            elif line.startswith("(CELLTYPE"):
                match = re.fullmatch(r'\(CELLTYPE\s+"([^"]*)"\s*\)', line)
                if not match:
                    raise CheckError(f"{where}: CELLTYPE not understood")
                pending_type = match.group(1)
            elif line.startswith("(INSTANCE"):
                match = re.fullmatch(r"\(INSTANCE\s*(\S*)\s*\)", line)
                if not match:
                    raise CheckError(f"{where}: INSTANCE not understood")
                cell = unescape(match.group(1)) if match.group(1) else None
                if cell is not None:
                    cell_type[cell] = pending_type
            elif line.startswith("(TIMESCALE"):
                match = re.fullmatch(r"\(TIMESCALE\s+(1|10|100)\s*(ps|ns)\s*\)", line)
                if not match:
                    raise CheckError(f"{where}: TIMESCALE not understood")
                scale = int(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)
            elif line.startswith("(DIVIDER"):
                match = re.fullmatch(r"\(DIVIDER\s+([./])\s*\)", line)
                if not match:
                    raise CheckError(f"{where}: DIVIDER not understood")
                divider = match.group(1)
            elif line.startswith(("(PERIOD", "(WIDTH")):
                continue
            elif line.startswith(SDF_HEADERS) or line in SDF_OPENERS:
                continue
            elif re.fullmatch(r"\)+", line):
                continue
            else:
                raise CheckError(f"{where}: line not understood: {line[:80]}")
    if scale is None or not driver_of:
        raise CheckError(f"{path}: no TIMESCALE or no INTERCONNECT delays")
    return driver_of, iopaths, checks, cell_type


# CONSISTENCY
def cross_check(cells, driver_of, cell_type, net_of_bit):
    missing_cells = [name for name in cells if name not in cell_type]
    if missing_cells:
        raise CheckError(f"{len(missing_cells)} cells of the routed netlist are not in the SDF, e.g. {missing_cells[0]}")
    wrong_type = [name for name, cell in cells.items() if cell_type[name] != cell["type"]]
    if wrong_type:
        raise CheckError(f"cell {wrong_type[0]} has another type in the SDF, so the files are not from one run")
    driven = set()
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                driven.update(cell["connections"].get(port, []))
    missing = 0
    example = None
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            bits = cell["connections"].get(port, [])
            if bits and bits[0] in driven and (name, port) not in driver_of:
                missing += 1
                example = example or f"{name}/{port} on {net_of_bit.get(bits[0], bits[0])}"
    if missing:
        raise CheckError(f"{missing} routed connections have no INTERCONNECT delay, e.g. {example}")


# CLOCK DOMAINS
def trace_clocks(cells, driver_of, iopaths, checks, cell_type, net_of_bit, port_of_bit, periods):
    clock_ports = defaultdict(set)
    for cell, ports in checks.items():
        for clock, _, _ in ports.values():
            clock_ports[cell].add(clock)
    for cell, paths in iopaths.items():
        known = CLOCK_PORTS.get(cell_type[cell], ())
        for source, _, _, _ in paths:
            if source in known:
                clock_ports[cell].add(source)

    sources = {}

    def source_of(pin, seen):
        if pin in seen:
            raise CheckError(f"clock loop through {pin[0]}")
        seen.add(pin)
        entry = driver_of.get(pin)
        if entry is None:
            return None
        (driver, port), low, high = entry
        kind = cell_type.get(driver)
        buffered = cells[driver]["connections"].get(port, []) if kind in CLOCK_BUFFERS else []
        if buffered and net_of_bit.get(buffered[0]) in periods:
            return net_of_bit[buffered[0]], f"{kind} output", low, high
        if kind in CLOCK_BUFFERS:
            inputs = [source_of((driver, name), seen) for name in CLOCK_BUFFERS[kind]
                      if (driver, name) in driver_of]
            inputs = [found for found in inputs if found]
            names = {found[0] for found in inputs}
            if len(names) != 1:
                raise CheckError(f"clock buffer {driver} ({kind}) has {len(names)} clock sources: {sorted(names)}")
            through = [delay for start, to, *delay in iopaths.get(driver, []) if to == port]
            buffer_low = min((delay[0] for delay in through), default=0.0)
            buffer_high = max((delay[1] for delay in through), default=0.0)
            name, origin, source_low, source_high = inputs[0]
            return name, origin, source_low + buffer_low + low, source_high + buffer_high + high
        bits = cells[driver]["connections"].get(port, [])
        net = net_of_bit.get(bits[0]) if bits else None
        candidates = []
        if net:
            candidates += [net, net.replace("$TRELLIS_IO_IN", "")]
        if kind == "TRELLIS_IO":
            pad = cells[driver]["connections"].get("B", [])
            if pad and pad[0] in port_of_bit:
                candidates.insert(0, port_of_bit[pad[0]])
        matches = [name for name in dict.fromkeys(candidates) if name in periods]
        if not matches:
            raise CheckError(f"clock source {net} (driven by {driver}, {kind}) has no frequency among "
                             f"{sorted(periods)}")
        return matches[0], CLOCK_SOURCES.get(kind, f"{kind} output"), low, high

    domain_of = {}                           # (cell, clock port) -> domain
    insertion = {}                           # (cell, clock port) -> (min, max) ps
    for cell, ports in clock_ports.items():
        for port in ports:
            found = source_of((cell, port), set())
            if found is None:
                continue
            name, origin, low, high = found
            domain_of[(cell, port)] = name
            insertion[(cell, port)] = (low, high)
            sources.setdefault(name, origin)
    return clock_ports, domain_of, insertion, sources


# TIMING GRAPH
def build_graph(cells, driver_of, iopaths, clock_ports, cell_type):
    index = {}
    pins = []

    def node(pin):
        number = index.get(pin)
        if number is None:
            number = index[pin] = len(pins)
            pins.append(pin)
        return number

    successors = defaultdict(list)
    for sink, (source, low, high) in driver_of.items():
        successors[node(source)].append((node(sink), low, high))

    launches = []                            # (cell, clock port, output node, min, max, memory)
    for cell, paths in iopaths.items():
        clocks = clock_ports.get(cell, set())
        for source, sink, low, high in paths:
            if source in clocks:
                launches.append((cell, source, node((cell, sink)), low, high, False))
            else:
                successors[node((cell, source))].append((node((cell, sink)), low, high))

    # nextpnr gives no write-clock-to-output arc for LUT RAM, so the read of a
    # dual-clock queue would drop out of the crossing list. Launch it from WCK
    # with zero delay, which leaves the RAM's own access time out of the figure.
    for cell, clocks in clock_ports.items():
        if cell_type[cell] == "TRELLIS_COMB" and "WCK" in clocks and cells[cell].get("parameters", {}).get("MODE") == "DPRAM":
            if cells[cell]["connections"].get("F"):
                launches.append((cell, "WCK", node((cell, "F")), 0.0, 0.0, True))

    # Kahn order, which leaves the pins of a combinational loop unordered
    count = len(pins)
    incoming = [0] * count
    for targets in successors.values():
        for target, _, _ in targets:
            incoming[target] += 1
    order = [number for number in range(count) if incoming[number] == 0]
    position = 0
    while position < len(order):
        for target, _, _ in successors.get(order[position], ()):
            incoming[target] -= 1
            if incoming[target] == 0:
                order.append(target)
        position += 1
    if len(order) != count:
        looped = [pins[number] for number in range(count) if incoming[number]]
        raise CheckError(f"combinational loop through {len(looped)} pins, e.g. {looped[0][0]}/{looped[0][1]}")
    return index, pins, successors, launches, order


# NAMES
RE_CELL_SUFFIX = re.compile(r"(_(TRELLIS_FF|TRELLIS_COMB|DP16KD|MULT18X18D|ALU54B|IOLOGIC|SIOLOGIC)\w*|\$\S*)$")


def register_name(cell):
    return re.sub(r"\[\d+\]$", "", RE_CELL_SUFFIX.sub("", cell))


def leaf(name):
    return re.sub(r"\[\d+\]$", "", name).rsplit(".", 1)[-1]


def output_net(cells, net_of_bit, cell):
    for port, direction in cells[cell].get("port_directions", {}).items():
        bits = cells[cell]["connections"].get(port, [])
        if direction == "output" and bits and port in ("Q", "F", "Z"):
            return net_of_bit.get(bits[0], "")
    return ""


def named(names, cells, net_of_bit, cell):
    # yosys names a cell after an input net when its output net has no public
    # name (clear_TRELLIS_FF_LSR). Such a name says nothing about the register.
    candidates = []
    if not re.search(r"_TRELLIS_FF_(?!Q(_\d+)?$)", cell):
        candidates.append(leaf(register_name(cell)))
    net = output_net(cells, net_of_bit, cell)
    if "_TRELLIS_" not in net:
        candidates.append(leaf(net))
    return any(word in candidate for candidate in candidates for word in names)


# REPORT FUNCTIONS
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def ns(value):
    return f"{value / 1000:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Hold and clock-crossing check on routed nextpnr-ecp5 output.")
    parser.add_argument("--routed", required=True, help="routed netlist (nextpnr --write)")
    parser.add_argument("--sdf", required=True, help="routed delays (nextpnr --sdf)")
    parser.add_argument("--clocks", required=True, help="LPF or lines of '<clock> <MHz>'")
    parser.add_argument("--related", nargs=3, action="append", default=[], metavar=("CLOCK", "SHIFTED", "DEGREES"),
                        help="time SHIFTED as CLOCK shifted by DEGREES of its period, synchronously, instead of "
                             "as a crossing")
    parser.add_argument("--phase-error", type=float, metavar="NS",
                        help="PLL output phase error taken off every related-clock limit, required with --related")
    parser.add_argument("--transfer", action="append", default=[], metavar="INSTANCE",
                        help="instance whose cells must capture a related-clock path, reported on its own")
    parser.add_argument("--paths", type=int, default=5, help="hold paths to print")
    args = parser.parse_args()
    started = time.time()

    periods = {name: period * 1000.0 for name, period in read_clocks(args.clocks).items()}
    cells, net_of_bit, port_of_bit = read_netlist(args.routed)
    driver_of, iopaths, checks, cell_type = read_sdf(args.sdf)
    cross_check(cells, driver_of, cell_type, net_of_bit)

    # RELATED CLOCK LIMITS
    # The shift comes from the LPF period and the phase in degrees, so a changed
    # frequency moves the limit with it. The limit is the time from the launch
    # edge to the next capture edge, less the PLL phase error.
    if (args.related or args.transfer) and args.phase_error is None:
        raise CheckError("--related and --transfer need --phase-error")
    if args.transfer and not args.related:
        raise CheckError("--transfer names a related-clock path, but no --related clocks are given")
    if args.phase_error is not None and not 0 <= args.phase_error < 10:
        raise CheckError(f"phase error {args.phase_error} ns is not a plausible figure")
    related = {}
    for base, shifted, degrees in args.related:
        for name in (base, shifted):
            if name not in periods:
                raise CheckError(f"related clock {name} has no frequency")
        if abs(periods[base] - periods[shifted]) > 1e-3:
            raise CheckError(f"related clocks {base} and {shifted} differ in period")
        try:
            degrees = float(degrees)
        except ValueError:
            raise CheckError(f"related clock shift {degrees} is not a number of degrees")
        if not 0 < degrees < 360:
            raise CheckError(f"related clock shift {degrees} degrees is not between 0 and 360")
        period = periods[base]
        for pair, edge in (((base, shifted), degrees), ((shifted, base), 360 - degrees)):
            related[pair] = {"degrees": edge, "shift": period * edge / 360, "error": args.phase_error * 1000.0,
                             "limit": period * edge / 360 - args.phase_error * 1000.0}

    clock_ports, domain_of, insertion, sources = trace_clocks(
        cells, driver_of, iopaths, checks, cell_type, net_of_bit, port_of_bit, periods)
    index, pins, successors, launches, order = build_graph(cells, driver_of, iopaths, clock_ports, cell_type)

    # ENDPOINTS
    endpoints = []                           # (node, cell, port, domain, hold, capture clock delay, reset)
    unclocked = set()
    for cell, ports in checks.items():
        for port, (clock, hold, _) in ports.items():
            domain = domain_of.get((cell, clock))
            if domain is None:
                unclocked.add(cell)
                continue
            pin = index.get((cell, port))
            if pin is None:
                continue
            reset = (port == "LSR" and cell_type[cell] == "TRELLIS_FF"
                     and cells[cell].get("parameters", {}).get("SRMODE") == "ASYNC")
            endpoints.append((pin, cell, port, domain, hold, insertion[(cell, clock)], reset))

    latest_clock = defaultdict(float)       # slowest launch clock delay per domain
    by_domain = defaultdict(list)
    for launch in launches:
        domain = domain_of.get((launch[0], launch[1]))
        if domain is None:
            unclocked.add(launch[0])
            continue
        by_domain[domain].append(launch)
        latest_clock[domain] = max(latest_clock[domain], insertion[(launch[0], launch[1])][1])

    # PROPAGATION
    count = len(pins)
    hold_results = []                        # worst few per domain, with their paths
    hold_count = 0
    hold_failing = 0
    worst_hold = {}
    related_results = []
    crossings = []
    for domain in sorted(by_domain):
        early = [INF] * count                # with launch clock insertion, for hold
        data_min = [INF] * count
        data_max = [-INF] * count
        from_early = [-1] * count
        from_late = [-1] * count
        logic = [False] * count              # reached from a launch other than LUT RAM
        for cell, clock, pin, low, high, memory in by_domain[domain]:
            if not memory:
                early[pin] = min(early[pin], insertion[(cell, clock)][0] + low)
            data_min[pin] = min(data_min[pin], low)
            data_max[pin] = max(data_max[pin], high)
            logic[pin] = logic[pin] or not memory
        for number in order:
            if data_max[number] == -INF:
                continue
            targets = successors.get(number)
            if not targets:
                continue
            arrival_early = early[number]
            arrival_min = data_min[number]
            arrival_max = data_max[number]
            reached_logic = logic[number]
            for target, low, high in targets:
                if arrival_early + low < early[target]:
                    early[target] = arrival_early + low
                    from_early[target] = number
                if arrival_min + low < data_min[target]:
                    data_min[target] = arrival_min + low
                if arrival_max + high > data_max[target]:
                    data_max[target] = arrival_max + high
                    from_late[target] = number
                if reached_logic:
                    logic[target] = True

        def trace(number, links):
            steps = [number]
            while links[steps[-1]] >= 0:
                steps.append(links[steps[-1]])
            return steps[::-1]

        own = []
        latest_crossing = {}
        for pin, cell, port, capture, hold, (capture_low, capture_high), reset in endpoints:
            if data_max[pin] == -INF:
                continue
            if capture == domain:
                # The zero-delay LUT RAM launch would give a false hold figure
                if early[pin] == INF:
                    continue
                slack = early[pin] - capture_low - hold
                if slack < worst_hold.get(domain, INF):
                    worst_hold[domain] = slack
                if slack < 0:
                    hold_failing += 1
                own.append((slack, pin, cell, port, early[pin] - capture_low, hold))
            elif (domain, capture) in related and not reset:
                # An asynchronous reset from the related clock is listed with the other reset
                # paths below, where it must enter a reset synchronizer
                if not logic[pin]:
                    continue
                pair = related[(domain, capture)]
                setup = checks[cell][port][2]
                skew = capture_high - latest_clock[domain]
                setup_slack = pair["limit"] + skew - setup - data_max[pin]
                hold_slack = early[pin] - capture_low - (pair["shift"] - periods[domain]) - hold - pair["error"]
                start = pins[trace(pin, from_late)[0]][0]
                related_results.append({"source": domain, "target": capture, "cell": cell, "port": port,
                                        "start": start, "routed": data_max[pin], "setup": setup, "skew": skew,
                                        "limit": pair["limit"], "setup_slack": setup_slack,
                                        "hold_slack": hold_slack})
            else:
                crossing = {"source": domain, "target": capture, "cell": cell, "port": port, "reset": reset,
                            "max": data_max[pin], "min": data_min[pin], "logic": logic[pin], "start": None}
                crossings.append(crossing)
                key = (capture, register_name(cell), reset)
                if key not in latest_crossing or crossing["max"] > latest_crossing[key][0]["max"]:
                    latest_crossing[key] = (crossing, pin)
        for crossing, pin in latest_crossing.values():
            crossing["start"] = pins[trace(pin, from_late)[0]][0]
        own.sort(key=lambda entry: entry[0])
        hold_count += len(own)
        for slack, pin, cell, port, arrival, hold in own[:args.paths]:
            path = [pins[step] for step in trace(pin, from_early)]
            hold_results.append((slack, domain, path, cell, port, arrival, hold))

    failures = []
    out = []

    # DOMAINS
    sequential = defaultdict(lambda: defaultdict(set))
    for (cell, port), domain in domain_of.items():
        sequential[domain][cell_type[cell]].add(cell)
    rows = []
    skewed = []
    for domain in sorted(sequential):
        kinds = ", ".join(f"{kind} {len(members)}" for kind, members in sorted(sequential[domain].items()))
        delays = [insertion[key][0] for key, name in domain_of.items() if name == domain]
        skew = max(delays) - min(delays)
        if skew > 0:
            skewed.append(domain)
        rows.append((domain, f"{periods[domain] / 1000:.3f}", sources[domain], ns(min(delays)), ns(skew), kinds))
    out.append("Clock domains")
    out.append(table(("domain", "period ns", "source", "clock delay ns", "skew ns", "sequential cells"), rows))
    out.append("Clock delays come from the SDF at the fast corner. nextpnr gives 0 ps along the global network, "
               "so a clock routed there is ideal, with zero skew.")
    if skewed:
        out.append(f"Clocks with skew, included in hold: {', '.join(skewed)}.")
    if unclocked:
        out.append(f"Sequential cells without a traced clock, not checked: {len(unclocked)}, "
                   f"e.g. {sorted(unclocked)[0]}")
    out.append("")

    # HOLD
    rows = []
    for domain in sorted(sequential):
        slack = worst_hold.get(domain)
        state = "no paths" if slack is None else ("met" if slack >= 0 else "FAILED")
        rows.append((domain, "-" if slack is None else ns(slack), state))
        if slack is not None and slack < 0:
            failures.append(f"hold fails in {domain} by {ns(-slack)} ns")
    out.append("Hold, fast-corner data against the largest hold figure of each check")
    out.append(table(("domain", "worst slack ns", "hold"), rows))
    out.append(f"{hold_count} same-domain endpoints checked, {hold_failing} failing")
    out.append("")
    worst = sorted(hold_results, key=lambda entry: entry[0])[:args.paths]
    rows = [(ns(slack), domain, path[0][0], f"{cell}/{port}", ns(arrival), ns(hold), len(path))
            for slack, domain, path, cell, port, arrival, hold in worst]
    out.append(f"Worst {len(rows)} hold paths")
    out.append(table(("slack ns", "domain", "from", "to", "arrival ns", "hold ns", "pins"), rows))
    out.append("")

    # RELATED CLOCKS
    # Each named transfer is reported on its own and must be found. Paths that
    # no name covers are grouped by register and checked the same way.
    transfers = defaultdict(list)
    for result in related_results:
        # A transfer is named by the instance that holds its launch or its capture flop
        owners = [name for name in args.transfer
                  if result["cell"].startswith(name + ".") or result["start"].startswith(name + ".")]
        transfers[owners[0] if owners else register_name(result["cell"])].append(result)
    related_rows = []
    if args.related:
        out.append("Related clocks, timed synchronously")
        for (base, shifted), pair in sorted(related.items()):
            out.append(f"{base} to {shifted}: {pair['degrees']:g} degrees of {ns(periods[base])} ns is "
                       f"{ns(pair['shift'])} ns, less {args.phase_error:.3f} ns PLL phase error, limit "
                       f"{ns(pair['limit'])} ns")
        out.append("The routed delay runs from the launch clock pin to the capture pin at the slow corner. The slack "
                   "is the limit less the routed delay and setup, with the capture clock delay less the launch "
                   "clock delay added.")
        rows = []
        for name in list(args.transfer) + sorted(set(transfers) - set(args.transfer)):
            members = transfers.get(name)
            if not members:
                rows.append((name, "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "NOT FOUND"))
                failures.append(f"related transfer {name}: no related-clock path ends in it")
                continue
            worst = min(members, key=lambda result: result["setup_slack"])
            hold_slack = min(result["hold_slack"] for result in members)
            state = "met" if worst["setup_slack"] >= 0 and hold_slack >= 0 else "OVER LIMIT"
            rows.append((name, worst["source"], worst["target"], worst["start"], f"{worst['cell']}/{worst['port']}",
                         len(members), ns(worst["routed"]), ns(worst["setup"]), ns(worst["limit"]),
                         ns(worst["setup_slack"]), ns(hold_slack), state))
            related_rows.append((worst["source"], worst["target"], name, len(members), worst["routed"],
                                 worst["limit"], state))
            if state != "met":
                failures.append(f"related transfer {name} {worst['source']} -> {worst['target']}: routed "
                                f"{ns(worst['routed'])} ns against a limit of {ns(worst['limit'])} ns, setup slack "
                                f"{ns(worst['setup_slack'])} ns, hold slack {ns(hold_slack)} ns")
        if not related_results:
            failures.append("related clocks: no path between them was found")
        out.append(table(("transfer", "from", "to", "launch", "capture", "endpoints", "routed ns", "setup ns",
                          "limit ns", "setup slack ns", "hold slack ns", "result"), rows))
        out.append("")

    # CROSSINGS
    users = defaultdict(list)
    for sink, (source, _, _) in driver_of.items():
        users[source].append(sink)
    groups = defaultdict(list)
    for crossing in crossings:
        groups[(crossing["source"], crossing["target"], register_name(crossing["cell"]), crossing["reset"])].append(crossing)
    data_rows = []
    reset_rows = []
    pair_worst = {}                          # (from, to) -> [destinations, worst, bound, worst register, verdicts]
    unsynchronized = []
    for (source, target, register, reset), members in sorted(groups.items()):
        bound = min(periods[source], periods[target])
        worst_path = max(members, key=lambda crossing: (crossing["max"], crossing["start"] is not None))
        latest = worst_path["max"]
        spread = max(crossing["max"] for crossing in members) - min(crossing["min"] for crossing in members)
        if reset:
            chained = all(named(SYNC_NAMES, cells, net_of_bit, crossing["cell"])
                          or reset_chain_stage(crossing["cell"], driver_of, cell_type) for crossing in members)
            form = "reset synchronizer" if chained else "UNSYNCHRONIZED"
            if form == "UNSYNCHRONIZED":
                unsynchronized.append(f"reset {source} -> {target} {register}")
            reset_rows.append((source, target, register, len(members), ns(latest), worst_path["start"], form))
            continue
        if not any(crossing["logic"] for crossing in members):
            form = "memory read"
        elif all(named(SYNC_NAMES, cells, net_of_bit, crossing["cell"]) for crossing in members):
            form = "synchronizer"
            for crossing in members:
                loads = first_stage_loads(crossing["cell"], users, domain_of, cell_type, target)
                if loads:
                    form = "FEEDS LOGIC"
                    unsynchronized.append(f"{source} -> {target} {crossing['cell']}: first stage drives {loads}")
                    break
        elif all(named(HELD_NAMES, cells, net_of_bit, crossing["cell"])
                 or register_name(crossing["cell"]) in HELD_PATHS for crossing in members):
            form = "held data"
        else:
            form = "UNSYNCHRONIZED"
            unsynchronized.append(f"{source} -> {target} {register} ({len(members)} endpoints)")
        verdict = ["FAILED"] if form in ("UNSYNCHRONIZED", "FEEDS LOGIC") else []
        if latest >= bound:
            verdict.append("OVER BOUND")
            failures.append(f"crossing {source} -> {target} {register}: {ns(latest)} ns against {ns(bound)} ns")
        if form == "synchronizer" and spread >= periods[target]:
            verdict.append("SKEWED")
            failures.append(f"crossing {source} -> {target} {register}: spread {ns(spread)} ns against "
                            f"{ns(periods[target])} ns")
        data_rows.append((source, target, register, len(members), ns(latest), ns(bound), ns(spread),
                          worst_path["start"], form, " ".join(verdict) or "ok"))
        pair = pair_worst.setdefault((source, target), [0, -INF, bound, "", []])
        pair[0] += 1
        if latest > pair[1]:
            pair[1], pair[3] = latest, register
        pair[2] = min(pair[2], bound)
        pair[4] += verdict
    for entry in unsynchronized:
        failures.append(f"unsynchronized crossing {entry}")

    out.append("Clock crossings, data path from the launch clock pin, slow corner")
    out.append("The bound is the shorter of the two periods. A memory read starts at the LUT RAM output, because "
               "the SDF has no write-clock arc for it.")
    out.append(table(("from", "to", "destination", "endpoints", "worst ns", "bound ns", "spread ns", "worst start",
                      "form", "result"), data_rows))
    out.append("")
    out.append("Reset paths, asynchronous assertion into another domain")
    if reset_rows:
        out.append(table(("from", "to", "destination", "endpoints", "worst ns", "worst start", "form"), reset_rows))
    else:
        out.append("none")
    out.append("")
    # CROSSING TABLE
    # One row per clock pair and one per related transfer, ready to paste
    # into a list-table.
    out.append("Worst routed delay per clock pair, as list-table rows")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    paste = [("From, to", "Destinations", "Worst routed ns", "Bound ns", "Result")]
    for (source, target), (count, worst, bound, register, verdict) in sorted(pair_worst.items()):
        paste.append((f"{source} to {target}", str(count), ns(worst), ns(bound), " ".join(sorted(set(verdict))) or "met"))
    for source, target, name, count, worst, limit, state in related_rows:
        paste.append((f"{source} to {target} ({name})", str(count), ns(worst), f"{ns(limit)} (related)", state))
    for row in paste:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")

    # TOTALS
    out.append(f"Totals: {len(domain_of)} clocked pins in {len(sequential)} domains, {len(endpoints)} checked pins, "
               f"{hold_count} hold endpoints, {hold_failing} failing, {len(crossings)} crossing endpoints in "
               f"{len(data_rows)} data groups and {len(reset_rows)} reset groups, "
               f"{len(unsynchronized)} unsynchronized, {len(failures)} failures, "
               f"{time.time() - started:.1f} s")
    if failures:
        out.append("Result: FAILED")
        out.extend(f"  {failure}" for failure in failures)
    else:
        out.append("Result: passed")
    print("\n".join(out))
    return 1 if failures else 0


def reset_chain_stage(cell, driver_of, cell_type):
    # Later stages of a reset synchronizer take their data straight from an
    # earlier stage that the same reset net clears.
    reset = driver_of.get((cell, "LSR"))
    for port in ("M", "DI"):
        entry = driver_of.get((cell, port))
        if entry is None or reset is None:
            continue
        (source, pin), _, _ = entry
        if cell_type.get(source) == "TRELLIS_FF" and pin == "Q":
            previous = driver_of.get((source, "LSR"))
            if previous is not None and previous[0] == reset[0]:
                return True
    return False


def first_stage_loads(cell, users, domain_of, cell_type, domain):
    # Every load of a first stage must be the data input of a flop in the same domain.
    loads = []
    for user, pin in users.get((cell, "Q"), ()):
        if cell_type[user] == "TRELLIS_FF" and pin in ("M", "DI") and domain_of.get((user, "CLK")) == domain:
            continue
        loads.append(f"{user}/{pin}")
    return ", ".join(loads[:3])


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"path_check: error: {error}", file=sys.stderr)
        print("Result: FAILED, check could not run", file=sys.stderr)
        sys.exit(2)
