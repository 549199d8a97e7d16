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


# BRIDGE BUDGET
# Figures that nextpnr does not give (assumed, from the chip's and the board's data and typical
# grade 7 ECP5 I/O at 3.3 V LVCMOS and 8 mA)
CHIP_CLOCK_TO_OUT = (1.0, 7.0)
CHIP_SETUP, CHIP_HOLD = 1.0, 0.0
BOARD = 0.5
INPUT_BUFFER = (0.5, 1.3)
OUTPUT_BUFFER = (1.0, 2.3)
BUFFER_MATCH = 0.2                                         # clock pin against a data pin, same bank
PLL_PHASE_ERROR = 0.2
PERIOD = 10.0
SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:pos|neg)edge (\S+)\) \(posedge CLK\) \((\d+):\d+:(\d+)\) \((\d+):\d+:(\d+)\)\)")
CLOCK_OUT = re.compile(r"\(IOPATH CLK INFF \((\d+):\d+:(\d+)\)")


def logic_figures(path, names):
    """Largest setup and hold of the data inputs and the clock-to-output range of the named I/O logic."""
    setup = hold = 0
    out_low, out_high = None, None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("(INSTANCE"):
                current = unescape(line.split()[1].rstrip(")"))
                continue
            if current not in names:
                continue
            match = SETUPHOLD.search(line)
            if match and match.group(1) in ("TXDATA0", "TSDATA0"):
                setup = max(setup, int(match.group(3)))
                hold = max(hold, int(match.group(5)))
            match = CLOCK_OUT.search(line)
            if match:
                low, high = int(match.group(1)), int(match.group(2))
                out_low = low if out_low is None else min(out_low, low)
                out_high = high if out_high is None else max(out_high, high)
    return setup / 1000, hold / 1000, out_low, out_high


def bridge_budget(cells, pads, out_of_pad, into_pad, clock_arcs, global_sinks, sdf):
    inputs = [p for p in pads if p.startswith(("usb_data", "usb_txe_n", "usb_rxf_n"))]
    outputs = [p for p in pads if p.startswith(("usb_data", "usb_be", "usb_wr_n", "usb_rd_n", "usb_oe_n"))]
    if not inputs or "usb_clk" not in pads:
        return
    logic = {pads[p] + "$IOL" for p in inputs + outputs}
    dcc = next((d for d, sinks in global_sinks.items() if any(s[0] in logic for s in sinks)), None)
    print("\nBRIDGE BUDGET (ns, from the chip's clock edge)")
    print(f"  assumed: chip clock to output {CHIP_CLOCK_TO_OUT[0]}..{CHIP_CLOCK_TO_OUT[1]}, setup {CHIP_SETUP}, "
          f"hold {CHIP_HOLD}, board {BOARD} each way, input buffer {INPUT_BUFFER[0]}..{INPUT_BUFFER[1]} "
          f"(clock and data pins within {BUFFER_MATCH}), output buffer {OUTPUT_BUFFER[0]}..{OUTPUT_BUFFER[1]}, "
          f"PLL phase error {PLL_PHASE_ERROR}")
    if dcc is None:
        print("  the bridge's I/O logic is not clocked from a global buffer")
        return
    to_logic = [s for s in global_sinks[dcc] if s[0] in logic]
    plls = {s[0] for s in global_sinks[dcc] if cells[s[0]]["type"] == "EHXPLLL"}
    feedback = [s for s in global_sinks[dcc] if s[0] in plls]
    to_pll = [a for a in clock_arcs if a[0] == pads["usb_clk"] and a[2] in plls and a[3] == "CLKI"]
    if not feedback or not to_pll:
        print("  usb_clk does not reach the bridge through a PLL fed back from its global buffer")
        return
    ps = lambda arcs, pick: pick(int(a[-2 if pick is min else -1]) for a in arcs) / 1000
    print(f"  clock pin to PLL CLKI {ps(to_pll, min):.2f}..{ps(to_pll, max):.2f}, "
          f"global buffer to the bridge I/O logic {ps(to_logic, min):.2f}..{ps(to_logic, max):.2f} "
          f"and to CLKFB {ps(feedback, min):.2f}..{ps(feedback, max):.2f}")
    # Edge at the I/O logic, with the clock pin's input buffer left out: it is added below
    clock_low = BOARD + ps(to_pll, min) + ps(to_logic, min) - ps(feedback, max) - PLL_PHASE_ERROR
    clock_high = BOARD + ps(to_pll, max) + ps(to_logic, max) - ps(feedback, min) + PLL_PHASE_ERROR
    setup, hold, out_low, out_high = logic_figures(sdf, logic)
    if out_low is None:
        print("  no clock to output of the bridge I/O logic in the SDF")
        return
    print(f"  I/O logic setup {setup:.2f}, hold {hold:.2f}, clock to output {out_low / 1000:.2f}..{out_high / 1000:.2f}")
    print(f"  {'pins':<28} {'routed':<12} {'setup':>7} {'hold':>7}")

    def group(name, ports, arcs_of, setup_of, hold_of):
        arcs = [a for p in ports for a in arcs_of(pads[p])]
        if not arcs:
            print(f"  {name:<28} no arcs")
            return
        low, high = ps(arcs, min), ps(arcs, max)
        print(f"  {name:<28} {low:.2f}..{high:.2f}  {setup_of(low, high):7.2f} {hold_of(low, high):7.2f}")

    # Inputs: the clock pin's buffer tracks the data pin's to within BUFFER_MATCH
    def input_setup(low, high):
        return PERIOD + clock_low - (BOARD + CHIP_CLOCK_TO_OUT[1] + high) - BUFFER_MATCH - setup

    def input_hold(low, high):
        return PERIOD + BOARD + CHIP_CLOCK_TO_OUT[0] + low - (PERIOD + clock_high) - BUFFER_MATCH - hold

    # Outputs: every delay at its own extreme
    def output_setup(low, high):
        return PERIOD - CHIP_SETUP - (clock_high + INPUT_BUFFER[1] + out_high / 1000 + high + OUTPUT_BUFFER[1] + BOARD)

    def output_hold(low, high):
        return clock_low + INPUT_BUFFER[0] + out_low / 1000 + low + OUTPUT_BUFFER[0] + BOARD - CHIP_HOLD

    def pad_in(pad):
        return [a for a in out_of_pad.get(pad, []) if a[1] == "PADDI"]

    def pad_out(pin):
        return lambda pad: [a for a in into_pad.get(pad, []) if a[1] == pin]

    group("DATA in", [p for p in inputs if p.startswith("usb_data")], pad_in, input_setup, input_hold)
    group("TXE#, RXF#", [p for p in inputs if not p.startswith("usb_data")], pad_in, input_setup, input_hold)
    group("DATA, BE out", [p for p in outputs if p.startswith(("usb_data", "usb_be"))], pad_out("IOLDO"),
          output_setup, output_hold)
    group("DATA, BE enable", [p for p in outputs if p.startswith(("usb_data", "usb_be"))], pad_out("IOLTO"),
          output_setup, output_hold)
    group("WR#, RD#, OE#", [p for p in outputs if p.startswith(("usb_wr", "usb_rd", "usb_oe"))], pad_out("IOLDO"),
          output_setup, output_hold)


def span(arcs):
    if not arcs:
        return "-"
    return f"{ns(min(int(a[-2]) for a in arcs))}..{ns(max(int(a[-1]) for a in arcs))}"


def main():
    parser = argparse.ArgumentParser(description="I/O figures of a routed run")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--require-ioreg", metavar="PREFIX[=REGS]", action="append", default=[],
                        help="ports starting with PREFIX must use an I/O register, or each of REGS "
                             "(a comma list of in, out, tristate)")
    parser.add_argument("--except", dest="exempt", action="append", default=[],
                        help="port exempt from --require-ioreg")
    args = parser.parse_args()

    rules = []
    for rule in args.require_ioreg:
        prefix, _, wanted = rule.partition("=")
        kinds = set(wanted.split(",")) if wanted else set()
        if not prefix or not kinds <= {"in", "out", "tristate"}:
            sys.exit(f"--require-ioreg {rule}: not understood")
        rules.append((prefix, kinds))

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
        for prefix, kinds in rules:
            if not port.startswith(prefix) or port in args.exempt:
                continue
            have = set(used.split("+"))
            lacking = sorted(kinds - have) if kinds else (["any"] if used == "none" else [])
            if lacking:
                missing.append(f"{port} ({', '.join(lacking)})")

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

    bridge_budget(cells, pads, out_of_pad, into_pad, clock_arcs, global_sinks, args.sdf)

    if rules:
        matched = [port for port in pads if any(port.startswith(prefix) for prefix, _ in rules)]
        unmatched = [prefix for prefix, _ in rules if not any(port.startswith(prefix) for port in pads)]
        if unmatched:
            print(f"\nFAIL: no port starts with {', '.join(unmatched)}")
            return 1
    if missing:
        print(f"\nFAIL: register left in the fabric on {', '.join(missing)}")
        return 1
    if rules:
        print(f"\nPASS: {len(matched)} required ports have their registers in their I/O cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
