#!/usr/bin/env python3
"""Path ends of a timing dump grouped by path class."""

import argparse
import csv
import re
import sys


# Name the class of a path end
# Half-cycle reads start at an SRAM's read data, the offset add ends at the reference read address, and
# the full-cycle paths are named by the unit of their end.
def path_class(start, end):
    start_unit = re.split(r"[./]", start)[0]
    end_unit = re.split(r"[./]", end)[0]
    if "u_refstore" in start and "/dout1" in start:
        return "REF read, half cycle"
    if "u_gatestate" in start and "/dout1" in start:
        return "GS read, half cycle"
    if "u_refstore" in end and re.search(r"u_macro/(addr1|csb1)", end):
        if start.startswith("u_gatestate.state_"):
            return "gate-state register to REF read address"
        return "to REF read address, from " + start_unit
    if end.endswith("/GATE"):
        return "SRAM clock gate enable, " + end_unit
    if "/" not in start and "." not in start:
        return "input port " + re.sub(r"\[.*$", "", start)
    if "/" not in end and "." not in end:
        return "output port " + re.sub(r"\[.*$", "", end)
    if "u_macro/" in end:
        return "into SRAM, " + end_unit
    return "full cycle, " + end_unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="tab-separated ends written by scripts/grade_path_classes.tcl")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--check", default="setup")
    args = parser.parse_args()

    # Read the ends
    margin = 0.05 * args.period
    classes = {}
    rows = 0
    with open(args.dump) as dump:
        for row in csv.DictReader(dump, delimiter="\t"):
            rows += 1
            if row["check"] != args.check:
                continue
            slack = float(row["slack"])
            entry = classes.setdefault(path_class(row["start"], row["end"]), [slack, 0, 0, row])
            if slack < entry[0]:
                entry[0] = slack
                entry[3] = row
            entry[1] += slack < margin
            entry[2] += slack < 0
    if rows == 0:
        print(f"path_classes: {args.dump} holds no path end", file=sys.stderr)
        return 1

    # Print the table
    print(f"{'class':48} {'worst ns':>9} {'< 5%':>6} {'< 0':>6}  worst path")
    for name, (worst, under, missing, row) in sorted(classes.items(), key=lambda item: item[1][0]):
        print(f"{name:48} {worst:9.3f} {under:6d} {missing:6d}  {row['start']} -> {row['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
