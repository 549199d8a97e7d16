#!/usr/bin/env python3
import argparse
import json
import sys

# Cell types that hold a pin in its I/O cell, with their data input and output pins
FLOP_PINS = {
    "IDDRX1F": (("D",), ()),
    "ODDRX1F": ((), ("Q",)),
}
for name in ("IFS1P3BX", "IFS1P3DX", "IFS1P3IX", "IFS1P3JX", "OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "OFS1P3JX"):
    FLOP_PINS[name] = (("D",), ("Q",))


def flop_pins(cell_type):
    if cell_type in FLOP_PINS:
        return FLOP_PINS[cell_type]
    if cell_type.startswith("$") and "dff" in cell_type.lower():
        return (("D",), ("Q",))
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that every pad port of a module is held in one flop.")
    parser.add_argument("netlist", help="yosys JSON after proc, flatten and opt_dff")
    parser.add_argument("--top", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="ports that carry a raw pad value")
    parser.add_argument("--outputs", nargs="+", required=True, help="ports that drive a pad or its enable")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL io_registers: cannot read %s from %s (%s)" % (args.top, args.netlist, error))
        return 1

    sinks, drivers = {}, {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                print("FAIL io_registers: cell %s (%s) gives no direction for pin %s" % (name, cell["type"], pin))
                return 1
            table = sinks if directions[pin] == "input" else drivers
            for index, bit in enumerate(bits):
                table.setdefault(bit, []).append((name, cell["type"], pin, index))

    ports = module["ports"]
    port_bits = {}
    for name, port in ports.items():
        for bit in port["bits"]:
            port_bits.setdefault(bit, []).append(name)

    faults = []
    checked = 0
    for port in args.inputs:
        if port not in ports or ports[port]["direction"] != "input":
            faults.append("input %s missing" % port)
            continue
        for index, bit in enumerate(ports[port]["bits"]):
            checked += 1
            loads = sinks.get(bit, [])
            others = [name for name in port_bits.get(bit, []) if name != port]
            pins = [flop_pins(load[1]) for load in loads]
            if others:
                faults.append("%s[%d] passes straight to %s" % (port, index, ", ".join(others)))
            elif len(loads) > 1:
                names = ", ".join("%s %s.%s" % (load[1], load[0], load[2]) for load in loads[:4])
                faults.append("%s[%d] reaches %d cells: %s" % (port, index, len(loads), names))
            elif loads and (pins[0] is None or loads[0][2] not in pins[0][0]):
                faults.append("%s[%d] reaches %s pin %s, not a flop's data input" % (port, index, loads[0][1], loads[0][2]))

    for port in args.outputs:
        if port not in ports or ports[port]["direction"] != "output":
            faults.append("output %s missing" % port)
            continue
        for index, bit in enumerate(ports[port]["bits"]):
            checked += 1
            if isinstance(bit, str):
                continue
            source = drivers.get(bit, [])
            if len(source) != 1:
                faults.append("%s[%d] has %d drivers" % (port, index, len(source)))
                continue
            pins = flop_pins(source[0][1])
            if pins is None or source[0][2] not in pins[1]:
                faults.append("%s[%d] comes from %s pin %s, not a flop" % (port, index, source[0][1], source[0][2]))
            elif sinks.get(bit):
                # An I/O cell's output flop drives only its pad
                faults.append("%s[%d] is also read by %d cells, first %s" % (port, index, len(sinks[bit]),
                                                                            sinks[bit][0][1]))

    for fault in faults[:40]:
        print("  " + fault)
    if len(faults) > 40:
        print("  ... %d more" % (len(faults) - 40))
    verdict = "PASS" if not faults and checked > 0 else "FAIL"
    print("%s io_registers %s: %d pad bits, %d not held in their own flop" % (verdict, args.top, checked, len(faults)))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
