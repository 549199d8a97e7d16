#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

# SDF PATTERNS
ARC = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\)")
CELL = re.compile(r'\(CELLTYPE "([^"]+)"\)')
TIMING = re.compile(r"\((IOPATH \S+ \S+|SETUPHOLD \((?:pos|neg)edge \S+\) \(posedge \S+\)) \((\d+):\d+:(\d+)\)(?: \((\d+):\d+:(\d+)\))?")
CLOCK_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "USRMCLK", "DCCA"}
IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}


def unescape(name):
    return name.replace("\\", "")


def split_pin(text):
    cell, _, pin = unescape(text).rpartition("/")
    return cell, pin


def ns(ps):
    return f"{int(ps) / 1000:.2f}"


def load_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    bit_port = {}
    for port, info in top["ports"].items():
        for index, bit in enumerate(info["bits"]):
            bit_port[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"
    cells = top["cells"]
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            bits = cell["connections"].get("B", [])
            if bits and bits[0] in bit_port:
                pads[bit_port[bits[0]]] = name
    return cells, pads


def io_register_use(cells, pad):
    """Registers of a pad's I/O logic: in, out, tristate, or the DDR/delay mode."""
    pio = cells[pad]["parameters"]
    logic = cells.get(pad + "$IOL")
    if logic is None:
        return "", "none"
    params = logic["parameters"]
    mode = params.get("MODE", "").strip()
    used = []
    if "FF.INREGMODE" in params:
        used.append("in")
    if pio.get("DATAMUX_OREG", "").strip() == "IOLDO":
        used.append("out")
    if pio.get("TRIMUX_TSREG", "").strip() == "IOLTO":
        used.append("tristate")
    if mode not in ("IREG_OREG", "NONE", ""):
        used.append(mode)
    return logic["type"], "+".join(used) or "none"


def scan_sdf(path, pads, cell_types):
    pad_names = set(pads.values())
    logic_names = {p + "$IOL" for p in pad_names}
    clock_names = {n for n, t in cell_types.items() if t in CLOCK_CELLS}
    into_pad = defaultdict(list)                          # pad: (source, pin, min, max)
    out_of_pad = defaultdict(list)                        # pad: (sink, pin, min, max)
    clock_arcs = []
    global_sinks = defaultdict(list)                      # dcc: (sink, min, max)
    cell_timing = defaultdict(set)                        # cell type: timing lines
    current_type = None
    with open(path) as handle:
        for line in handle:
            match = ARC.search(line)
            if match:
                source, source_pin = split_pin(match.group(1))
                sink, sink_pin = split_pin(match.group(2))
                low, high = match.group(3), match.group(5)
                if sink in pad_names and sink_pin in ("I", "T", "IOLDO", "IOLTO"):
                    into_pad[sink].append((source, sink_pin, low, high))
                elif source in pad_names and source_pin == "O":
                    out_of_pad[source].append((sink, sink_pin, low, high))
                elif source in logic_names and sink not in pad_names and source_pin.startswith(("RXDATA", "INFF")):
                    out_of_pad[source[:-4]].append((sink, sink_pin, low, high))
                elif sink in logic_names and sink_pin in ("TXDATA0", "TXDATA1", "TSDATA0"):
                    into_pad[sink[:-4]].append((source, sink_pin, low, high))
                if source in clock_names and cell_types[source] == "DCCA":
                    global_sinks[source].append((sink, low, high))
                elif source in clock_names or sink in clock_names:
                    clock_arcs.append((source, source_pin, sink, sink_pin, low, high))
                continue
            match = CELL.search(line)
            if match:
                current_type = match.group(1)
                continue
            if current_type in IO_LOGIC | CLOCK_CELLS:
                match = TIMING.search(line)
                if match:
                    values = f"{ns(match.group(2))}..{ns(match.group(3))}"
                    if match.group(4) and match.group(1).startswith("SETUPHOLD"):
                        values += f" / {ns(match.group(4))}..{ns(match.group(5))}"
                    cell_timing[current_type].add(f"{match.group(1)}: {values}")
    return into_pad, out_of_pad, clock_arcs, global_sinks, cell_timing


REGISTER_PINS = {"TRELLIS_FF": ("DI", "M", "CE", "LSR"), "IOLOGIC": ("TXDATA0", "TXDATA1", "TSDATA0"),
                 "SIOLOGIC": ("TXDATA0", "TSDATA0"), "DP16KD": None}
COMB_PATH = re.compile(r"\(IOPATH (\S+) (\S+) \((\d+):\d+:(\d+)\)")


def fabric_paths(path, starts, cell_types, depth=6):
    """Shortest and longest delay from each start pad through LUTs to the first registers."""
    arrival = {(pad, "O"): {pad: (0, 0)} for pad in starts}  # (cell, pin): {pad: (min, max)}
    reached = defaultdict(lambda: [None, None, ""])        # pad: [min, max, register of max]
    for _ in range(depth):
        sources = {cell for cell, _ in arrival}
        at_inputs = defaultdict(dict)
        current = None
        outputs = {}
        with open(path) as handle:
            for line in handle:
                match = ARC.search(line)
                if match:
                    source, source_pin = split_pin(match.group(1))
                    if source not in sources or (source, source_pin) not in arrival:
                        continue
                    sink, sink_pin = split_pin(match.group(2))
                    low, high = int(match.group(3)), int(match.group(5))
                    kind = cell_types.get(sink, "")
                    for pad, (a, b) in arrival[(source, source_pin)].items():
                        a, b = a + low, b + high
                        pins = REGISTER_PINS.get(kind, ())
                        if kind in REGISTER_PINS and (pins is None or sink_pin in pins):
                            entry = reached[pad]
                            entry[0] = a if entry[0] is None else min(entry[0], a)
                            if entry[1] is None or b > entry[1]:
                                entry[1], entry[2] = b, sink
                        elif kind == "TRELLIS_COMB":
                            old = at_inputs[(sink, sink_pin)].get(pad)
                            at_inputs[(sink, sink_pin)][pad] = (a, b) if old is None else (min(old[0], a), max(old[1], b))
                    continue
                match = CELL.search(line)
                if match:
                    current = None
                    continue
                if line.lstrip().startswith("(INSTANCE"):
                    current = unescape(line.split()[1].rstrip(")"))
                    continue
                match = COMB_PATH.search(line)
                if match and current is not None and (current, match.group(1)) in at_inputs:
                    for pad, (a, b) in at_inputs[(current, match.group(1))].items():
                        key = (current, match.group(2))
                        old = outputs.setdefault(key, {}).get(pad)
                        a, b = a + int(match.group(3)), b + int(match.group(4))
                        outputs[key][pad] = (a, b) if old is None else (min(old[0], a), max(old[1], b))
        arrival = outputs
        if not arrival:
            break
    return reached


def span(arcs):
    if not arcs:
        return "-"
    return f"{ns(min(int(a[-2]) for a in arcs))}..{ns(max(int(a[-1]) for a in arcs))}"


def main():
    parser = argparse.ArgumentParser(description="I/O figures of a routed run")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--require-ioreg", metavar="PREFIX", action="append", default=[],
                        help="ports starting with PREFIX must use an I/O register")
    parser.add_argument("--except", dest="exempt", action="append", default=[],
                        help="port exempt from --require-ioreg")
    args = parser.parse_args()

    cells, pads = load_netlist(args.routed)
    if not pads:
        sys.exit("no pads found in the routed netlist")
    cell_types = {name: cell["type"] for name, cell in cells.items()}
    into_pad, out_of_pad, clock_arcs, global_sinks, cell_timing = scan_sdf(args.sdf, pads, cell_types)
    if not any(into_pad.values()) and not any(out_of_pad.values()):
        sys.exit("no pad arcs found in the SDF")

    print("PORTS (routed delays in ns, min..max over the arcs)")
    print(f"{'port':<16} {'I/O logic':<9} {'registers':<22} {'fabric to pad':<14} {'pad to fabric':<14} worst sink")
    missing = []
    for port in sorted(pads, key=lambda p: (re.sub(r"\[\d+\]", "", p), int((re.findall(r"\d+", p) or ["0"])[-1]))):
        pad = pads[port]
        logic_type, used = io_register_use(cells, pad)
        inward = out_of_pad.get(pad, [])
        worst = max(inward, key=lambda a: int(a[-1]))[0] if inward else ""
        print(f"{port:<16} {logic_type or '-':<9} {used:<22} {span(into_pad.get(pad, [])):<14} "
              f"{span(inward):<14} {worst[:60]}")
        if any(port.startswith(p) for p in args.require_ioreg) and port not in args.exempt and used == "none":
            missing.append(port)

    clock_pads = {pad for pad in pads.values()
                  if any(cell_types.get(a[0]) in CLOCK_CELLS for a in out_of_pad.get(pad, []))}
    fabric_inputs = [pad for port, pad in pads.items() if pad not in clock_pads and out_of_pad.get(pad)
                     and io_register_use(cells, pad)[1] == "none"]
    reached = fabric_paths(args.sdf, fabric_inputs, cell_types)
    print("\nFABRIC INPUTS, pad to the first registers through LUTs (ns)")
    names = {pad: port for port, pad in pads.items()}
    for pad in sorted(fabric_inputs, key=lambda p: names[p]):
        low, high, register = reached.get(pad, [None, None, ""])
        if low is None:
            print(f"  {names[pad]:<16} no register within five LUT levels")
        else:
            print(f"  {names[pad]:<16} {ns(low)}..{ns(high)}  longest to {register}")

    print("\nCLOCK ARCS (ns)")
    for source, source_pin, sink, sink_pin, low, high in sorted(set(clock_arcs)):
        if source.startswith("$PACKER"):
            continue
        print(f"  {source}/{source_pin} -> {sink}/{sink_pin}: {ns(low)}..{ns(high)}")
    for dcc, sinks in sorted(global_sinks.items()):
        left = [s for s in sinks if s[0].startswith(("hra_", "u_hr_phy_a."))]
        right = [s for s in sinks if s[0].startswith(("hrb_", "u_hr_phy_b."))]
        line = f"  {dcc}: {len(sinks)} sinks {span(sinks)}"
        if left or right:
            line += f", HyperRAM A I/O {span(left)}, HyperRAM B I/O {span(right)}"
        print(line)

    print("\nCELL DELAYS OF I/O LOGIC AND CLOCK CELLS (ns, min..max, setup / hold for checks)")
    for cell_type in sorted(set(cell_types.values()) & (IO_LOGIC | CLOCK_CELLS)):
        lines = sorted(cell_timing.get(cell_type, []))
        print(f"  {cell_type}: " + ("; ".join(lines) if lines else "no delay given"))
    print("  TRELLIS_IO: no delay given")

    print("\nUNCHECKED PAD PATHS (maxima from the log, last report)")
    with open(args.log) as handle:
        text = handle.read()
    routed = text.rsplit("Info: Routing", 1)[-1]
    for line in re.findall(r"Info: Max delay (.*<async>.*)", routed):
        print("  " + re.sub(r"\s+", " ", line))

    if missing:
        print(f"\nFAIL: no I/O register on {', '.join(missing)}")
        return 1
    if args.require_ioreg:
        print("\nPASS: every required port uses an I/O register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
