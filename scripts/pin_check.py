#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Bank plan: VCCIO and the port groups that each bank holds
BANKS = {
    7: (2.5, ("sen_a_",)),
    2: (2.5, ("sen_b_",)),
    6: (1.8, ("hra_", "osc_")),
    3: (1.8, ("hrb_",)),
    0: (3.3, ("usb_",)),
    1: (3.3, ("usb_", "led", "programn")),
    8: (3.3, ("flash_",)),
}
GROUPS = sorted({group for _, groups in BANKS.values() for group in groups})
VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS33": 3.3, "SSTL18_I": 1.8}
LVDS_BANKS = {2, 3, 6, 7}

# Every pin of a HyperRAM lies in one DQS group, with RWDS on the group's DQS pin
HYPERRAMS = ("hra_", "hrb_")
DQS_GROUP = re.compile(r"^([LRTB])DQ(S|SN)?(\d+)$")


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
    dqs_groups = {device: {} for device in HYPERRAMS}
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
        group = next((prefix for prefix in GROUPS if name.startswith(prefix)), None)
        if group is None:
            faults.append(f"{name}: no bank planned for this port")
        elif bank not in BANKS or group not in BANKS[bank][1]:
            planned = sorted(number for number, (_, groups) in BANKS.items() if group in groups)
            faults.append(f"{name}: {site} is in bank {bank}, expected {planned}")
        voltage = VCCIO[standard]
        if bank in BANKS and BANKS[bank][0] != voltage:
            faults.append(f"{name}: {standard} needs {voltage} V but bank {bank} is planned at {BANKS[bank][0]} V")
        if group in HYPERRAMS:
            dqs = DQS_GROUP.match(info.get("dqs", ""))
            if not dqs:
                faults.append(f"{name}: {site} is in no DQS group")
            else:
                dqs_groups[group].setdefault(f"{dqs.group(1)}DQ{dqs.group(3)}", []).append(name)
                if name == group + "rwds" and dqs.group(2) != "S":
                    faults.append(f"{name}: {site} is not the DQS pin of its group")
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
    for device, groups in dqs_groups.items():
        if len(groups) > 1:
            split = "; ".join(f"{group}: {', '.join(users)}" for group, users in sorted(groups.items()))
            faults.append(f"{device}*: pins in {len(groups)} DQS groups ({split})")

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
