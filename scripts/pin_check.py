#!/usr/bin/env python3
import argparse
import json
import re
import sys

BANK_OF_GROUP = {
    "sen_a_": {7}, "sen_b_": {2}, "hra_": {6}, "hrb_": {3}, "osc_": {6},
    "usb_": {0, 1}, "led": {0, 1}, "programn": {0, 1}, "flash_": {8},
}
VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS33": 3.3, "SSTL18_I": 1.8}
LVDS_BANKS = {2, 3, 6, 7}


def port_bits(netlist, top):
    bits = []
    for name, info in netlist["modules"][top]["ports"].items():
        width = len(info["bits"])
        if width == 1:
            bits.append((name, info["direction"]))
        else:
            offset = info.get("offset", 0)
            bits.extend((f"{name}[{offset + i}]", info["direction"]) for i in range(width))
    return bits


def parse_lpf(path):
    locate, iotype, extra = {}, {}, {}
    statement = re.compile(r"^\s*(LOCATE|IOBUF)\s+(COMP|PORT)\s+\"([^\"]+)\"\s*(.*);\s*$")
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = statement.match(text)
        if not match:
            if re.match(r"^(FREQUENCY|BLOCK|SYSCONFIG)\b", text):
                continue
            sys.exit(f"{path}:{number}: unparsed line: {text}")
        kind, _, name, rest = match.groups()
        if kind == "LOCATE":
            site = re.match(r"SITE\s+\"([A-Z]+[0-9]+)\"$", rest)
            if not site:
                sys.exit(f"{path}:{number}: bad LOCATE: {text}")
            if name in locate:
                sys.exit(f"{path}:{number}: {name} located twice")
            locate[name] = site.group(1)
        else:
            fields = dict(item.split("=", 1) for item in rest.split())
            if "IO_TYPE" not in fields:
                sys.exit(f"{path}:{number}: IOBUF without IO_TYPE: {text}")
            iotype[name] = fields["IO_TYPE"]
            extra[name] = fields
    return locate, iotype, extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="yosys JSON with the top module")
    parser.add_argument("--top", default="snn_top")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", required=True, help="Trellis iodb.json of the device")
    parser.add_argument("--package", default="CABGA554")
    args = parser.parse_args()

    netlist = json.load(open(args.netlist))
    iodb = json.load(open(args.iodb))
    package = iodb["packages"][args.package]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    locate, iotype, extra = parse_lpf(args.lpf)

    faults = []
    bits = port_bits(netlist, args.top)
    names = {name for name, _ in bits}
    used_sites = {}
    bank_voltage = {}
    for name, direction in bits:
        if name not in locate:
            faults.append(f"{name}: no LOCATE")
            continue
        if name not in iotype:
            faults.append(f"{name}: no IO_TYPE")
            continue
        site, standard = locate[name], iotype[name]
        if site not in package:
            faults.append(f"{name}: site {site} is not a {args.package} pin")
            continue
        pin = package[site]
        info = meta.get((pin["row"], pin["col"], pin["pio"]), {})
        bank = info.get("bank")
        if standard not in VCCIO:
            faults.append(f"{name}: unknown IO_TYPE {standard}")
            continue
        for prefix, banks in BANK_OF_GROUP.items():
            if name.startswith(prefix) and bank not in banks:
                faults.append(f"{name}: {site} is in bank {bank}, expected {sorted(banks)}")
        voltage = VCCIO[standard]
        previous = bank_voltage.setdefault(bank, (voltage, name))
        if previous[0] != voltage:
            faults.append(f"{name}: {standard} needs {voltage} V but bank {bank} is {previous[0]} V for {previous[1]}")
        if standard == "LVDS":
            if bank not in LVDS_BANKS:
                faults.append(f"{name}: LVDS in bank {bank}")
            if pin["pio"] not in ("A", "C"):
                faults.append(f"{name}: LVDS true pin must be PIO A or C, {site} is {pin['pio']}")
            if extra[name].get("DIFFRESISTOR") != "100":
                faults.append(f"{name}: LVDS input without 100 ohm termination")
            partner = "B" if pin["pio"] == "A" else "D"
            for other, other_pin in package.items():
                if (other_pin["row"], other_pin["col"], other_pin["pio"]) == (pin["row"], pin["col"], partner):
                    used_sites.setdefault(other, []).append(name + " (complement)")
        used_sites.setdefault(site, []).append(name)
    for site, users in used_sites.items():
        if len(users) > 1:
            faults.append(f"site {site} used by {', '.join(users)}")
    for name in sorted(set(locate) - names):
        faults.append(f"{name}: LOCATE for a port that does not exist")

    for clock, function in (("sen_a_clk", "PCLKT7_0"), ("sen_b_clk", "PCLKT2_0"), ("osc_25m", "LLC_GPLL0T_IN")):
        if clock in locate and locate[clock] in package:
            pin = package[locate[clock]]
            found = meta.get((pin["row"], pin["col"], pin["pio"]), {}).get("function")
            if found != function:
                faults.append(f"{clock}: on {locate[clock]} ({found}), expected {function}")

    for fault in faults:
        print("pin check:", fault)
    print(f"pin check: {len(bits)} port bits, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
