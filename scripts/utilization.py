#!/usr/bin/env python3
import argparse
import re
import sys

# Instance path prefix, unit row of the estimate table
UNITS = [
    ("u_core.u_engine*.u_kernel", "Kernel store, double-buffered, and window addressing"),
    ("u_core.u_engine", "Lane engine: 25 lanes with state banks"),
    ("u_core.u_dispatcher", "Event dispatcher with order and hazard control"),
    ("u_core.u_hub_", "Event dispatcher with order and hazard control"),
    ("u_core.u_link_rx_", "Sensor link receiver, pooling and timestamps"),
    ("u_core.gen_rx_cross", "Sensor link receiver, pooling and timestamps"),
    ("u_core.u_time", "Sensor link receiver, pooling and timestamps"),
    ("u_rx_phy_", "Sensor link receiver, pooling and timestamps"),
    ("u_core.gen_channel", "HyperRAM controller and spill queue"),
    ("u_hr_phy_", "HyperRAM controller and spill queue"),
    ("u_core.u_merger", "Output merger, bridge and register bus"),
    ("u_core.u_out_fifo", "Output merger, bridge and register bus"),
    ("u_core.u_bridge", "Output merger, bridge and register bus"),
    ("u_core.u_reg_master", "Output merger, bridge and register bus"),
    ("u_core.u_usb_regs", "Output merger, bridge and register bus"),
    ("u_core.u_monitor", "Link monitor, status and reboot control"),
    ("u_core.u_status", "Link monitor, status and reboot control"),
    ("u_core.u_resets", "Link monitor, status and reboot control"),
    ("u_core.u_hr_regs", "Link monitor, status and reboot control"),
    ("u_core.u_eng_rst_sync", "Link monitor, status and reboot control"),
    ("u_core.u_time_sync", "Event dispatcher with order and hazard control"),
    ("u_clock", "Clocks and top-level glue"),
    ("u_core", "Clocks and top-level glue"),
    ("", "Clocks and top-level glue"),
]

ESTIMATE = {
    "Lane engine: 25 lanes with state banks": (26000, 100, 100),
    "Kernel store, double-buffered, and window addressing": (4800, 8, 0),
    "Event dispatcher with order and hazard control": (2500, 4, 0),
    "Sensor link receiver, pooling and timestamps": (3600, 8, 0),
    "HyperRAM controller and spill queue": (3400, 8, 0),
    "Output merger, bridge and register bus": (3000, 10, 0),
    "Link monitor, status and reboot control": (1200, 2, 0),
    "Clocks and top-level glue": (0, 0, 0),
}

# LUT4 equivalents of the mapped cells
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2, "PFUMX": 0, "L6MUX21": 0}


def unit_of(path):
    for prefix, unit in UNITS:
        pattern = re.escape(prefix).replace(r"\*", r"\d")
        if re.match(pattern, path):
            return unit
    return None


def unit_totals(stat, top="snn_top"):
    """LUT4, FF, EBR and MULT18 totals per unit row of the estimate table."""
    modules = {}
    current = None
    for line in open(stat):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            current = None if name == "design hierarchy" else name
            if current:
                modules[current] = {}
            continue
        cell = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if current and cell and not line.strip().endswith(("wires", "bits", "ports", "cells")):
            modules[current][cell.group(2)] = int(cell.group(1))
    if top not in modules:
        sys.exit(f"utilization: no section for {top} in {stat}")

    totals = {unit: [0, 0, 0, 0] for unit in ESTIMATE}
    for name, cells in modules.items():
        path = name.split("$", 1)[1] if "$" in name else ""
        path = path[len(top) + 1:] if path.startswith(top + ".") else path
        unit = unit_of(path)
        if unit is None:
            sys.exit(f"utilization: instance {name} belongs to no unit")
        luts = sum(count * LUT_WEIGHT.get(kind, 0) for kind, count in cells.items())
        row = totals[unit]
        row[0] += luts
        row[1] += cells.get("TRELLIS_FF", 0)
        row[2] += cells.get("DP16KD", 0)
        row[3] += cells.get("MULT18X18D", 0)

    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="yosys stat output of the hierarchical netlist")
    parser.add_argument("--top", default="snn_top")
    args = parser.parse_args()

    totals = unit_totals(args.stat, args.top)

    print(f"{'unit':55s} {'LUT4':>7s} {'est.':>7s} {'FF':>7s} {'EBR':>4s} {'est.':>4s} {'MULT':>4s} {'est.':>4s}")
    grand = [0, 0, 0, 0]
    for unit, (lut_estimate, ebr_estimate, mult_estimate) in ESTIMATE.items():
        luts, ffs, ebrs, mults = totals[unit]
        grand = [a + b for a, b in zip(grand, totals[unit])]
        print(f"{unit:55s} {luts:7d} {lut_estimate:7d} {ffs:7d} {ebrs:4d} {ebr_estimate:4d} {mults:4d} {mult_estimate:4d}")
    print(f"{'Total':55s} {grand[0]:7d} {44500:7d} {grand[1]:7d} {grand[2]:4d} {140:4d} {grand[3]:4d} {100:4d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
