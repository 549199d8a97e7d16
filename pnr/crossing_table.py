#!/usr/bin/env python3
import argparse
import os
import re
import sys

# ROWS
# Each row of the hand-off's crossing table, with the crossing report lines that belong to it
# (launch domain, capture domain, destination). Related rows are the CK-enable transfers.
# Receiver B's crossings into hr_clk get rows of their own, so that their bound is shown apart
# from receiver A's. Its two-flop and toggle synchronizers carry levels and toggles, which a
# longer route only delays, so they take no stage, and a row over its bound fails.
ROWS = [
    ("rx_a to hr, pooled events", r"(rx_a_clk hr_clk \S+u_rx_fifo\.wr_gray_meta|hr_clk rx_a_clk \S+u_rx_fifo\.rd_gray_meta)"),
    ("rx_b to hr, pooled events", r"(rx_b_clk hr_clk \S+u_rx_fifo\.wr_gray_meta|hr_clk rx_b_clk \S+u_rx_fifo\.rd_gray_meta)"),
    ("rx_a to hr, lock state and activity", r"rx_a_clk hr_clk \S+\.u_(locked|activity)_sync\.chain"),
    ("rx_b to hr, lock state and activity", r"rx_b_clk hr_clk \S+\.u_(locked|activity)_sync\.chain"),
    ("rx_a to hr, good and bad word pulses", r"rx_a_clk hr_clk \S+\.u_(good|bad)_sync\.chain"),
    ("rx_b to hr, good and bad word pulses", r"rx_b_clk hr_clk \S+\.u_(good|bad)_sync\.chain"),
    ("rx_b to hr, receiver B's reset left", r"rx_b_clk hr_clk \S+\.u_wr_running\.chain"),
    ("hr to eng, channel words", r"(hr_clk eng_clk \S+u_eng_fifo\.wr_gray_meta|eng_clk hr_clk \S+u_eng_fifo\.rd_gray_meta)"),
    ("hr to eng, module time", r"hr_clk eng_clk u_core\.u_time_sync\.meta"),
    ("hr to eng, channel spill flags", r"hr_clk eng_clk \S+\.u_spill_sync\.chain"),
    ("eng to hr, eng reset left and source start", r"eng_clk hr_clk \S+(u_eng_rst_sync|u_source_start_sync)\.chain"),
    ("eng to usb, output words", r"(eng_clk usb_pll_clk \S+u_out_fifo\.wr_gray_meta|usb_pll_clk eng_clk \S+u_out_fifo\.rd_gray_meta)"),
    ("hr to usb, link status", r"(hr_clk usb_pll_clk u_core\.u_status\.\S+|usb_pll_clk hr_clk u_core\.u_status\.\S+)"),
    ("usb to every domain, register transactions", r"\S+ \S+ \S+u_reg_cdc\.(req_chain|ack_chain|t_\w+|m_\w+)"),
    ("usb to every domain, soft reset", r"usb_pll_clk \S+ \S+\.u_soft\.chain"),
    ("hr to rx_a, rx_b, link monitor holds", r"reset hr_clk rx_[ab]_clk \S+"),
    ("hr to hr_clk90, controller reset copy", r"reset hr_clk hr_clk90 \S+"),
    ("hr to hr_clk90, CK enable A", r"related u_hr_phy_a"),
    ("hr to hr_clk90, CK enable B", r"related u_hr_phy_b"),
    ("each domain to its crossings, the other side's reset",
     r"(?!rx_b_clk hr_clk )\S+ \S+ \S+\.(u_wr_running\.chain|u_rd_open\.chain|up_chain)"),
]


# REPORT
# Every data line of the three tables is turned into a key and a delay. A line that fits no
# table's form, or a table that is missing, stops the script.
def read_paths(path):
    lines = open(path).read().split("\n")
    entries = []
    section = None
    seen = set()
    for line in lines:
        if line.startswith("Related clocks"):
            section = "related"
        elif line.startswith("Clock crossings"):
            section = "crossing"
        elif line.startswith("Reset paths"):
            section = "reset"
        elif line.startswith("Worst routed delay") or line.startswith("Totals:"):
            section = None
        if section is None:
            continue
        seen.add(section)
        fields = line.split()
        if not fields or not (fields[0].endswith("_clk") or fields[0].endswith("_clk90")
                              or fields[0].startswith("u_hr_phy_")):
            continue
        if section == "related" and fields[1] == "to":
            continue
        try:
            if section == "related" and len(fields) == 12:
                entries.append((f"related {fields[0]}", float(fields[6]), float(fields[8])))
            elif section == "crossing" and len(fields) in (10, 11):
                entries.append((f"{fields[0]} {fields[1]} {fields[2]}", float(fields[4]), float(fields[5])))
            elif section == "reset" and len(fields) in (7, 8):
                entries.append((f"reset {fields[0]} {fields[1]} {fields[2]}", float(fields[4]), 10.0))
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}: unparsed line in the {section} table: {line}")
    missing = {"related", "crossing", "reset"} - seen
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))} table")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--images", nargs="+", default=["mono", "stereo"])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    args = parser.parse_args()

    worst = {name: None for name, _ in ROWS}
    for image in args.images:
        for seed in args.seeds:
            path = os.path.join(args.build, image, f"pnr-seed{seed}", "paths.txt")
            try:
                entries = read_paths(path)
            except (OSError, ValueError) as error:
                print(f"crossing_table: cannot read {error}")
                return 1
            for key, delay, bound in entries:
                rows = [name for name, pattern in ROWS if re.fullmatch(pattern, key)]
                if len(rows) != 1:
                    print(f"crossing_table: {path}: '{key}' matches {len(rows)} rows")
                    return 1
                best = worst[rows[0]]
                if best is None or delay > best[0]:
                    worst[rows[0]] = (delay, bound, f"{image} seed {seed}")

    status = 0
    for name, _ in ROWS:
        if worst[name] is None:
            print(f"{name}: no path in the reports")
            status = 1
        else:
            delay, bound, run = worst[name]
            verdict = "" if delay < bound else ", OVER BOUND"
            print(f"{name}: {delay:.2f} of {bound:.2f} ns ({run}{verdict})")
            if verdict:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
