#!/usr/bin/env python3
"""Worst paths of a timing report, with the clock group of each end."""

import argparse
import re
import sys


# Name the group of a clock pin
# SRAM read clocks (clk1) carry the schedule's offsets, and next-window registers hang from
# their own taps (clock_window_*), which the schedule would clock late.
def clock_group(pin, clock_lines, clock):
    if pin is None:
        return "port"
    if pin.endswith("/clk1"):
        if "u_refstore" in pin:
            return "REF"
        if "u_gatestate" in pin:
            return "GS"
    if pin.endswith("/clk0"):
        return "write clock"
    if clock == "clk_host":
        return "clk_host"
    if any("clock_window_" in line for line in clock_lines):
        return "WIN"
    return "flops"


# Find the clock pin of a path end
def clock_pin(instance, lines):
    for index, line in enumerate(lines):
        match = re.search(r"\s(\S+)/(\S+) \(", line)
        if match and match.group(1) == instance:
            return f"{instance}/{match.group(2)}", lines[:index]
    return None, lines


# Split a report into paths
def parse(path):
    text = open(path).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"worst_paths: no path in {path}")
    paths = []
    for block in blocks:
        start = block.split()[0]
        start_clock = re.search(r"clocked by (\S+)\)", block.split("Endpoint:")[0])
        end_match = re.search(r"Endpoint: (\S+)", block)
        end_clock = re.search(r"clock (\S+)\)", block.split("Path Group:")[0].split("Endpoint:")[1])
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end_match and group and slack):
            sys.exit(f"worst_paths: unparsed path from {start} in {path}")
        lines = block.splitlines()
        arrival = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        required = next(i for i, line in enumerate(lines) if "data required time" in line)
        end = end_match.group(1)
        start_is_port = "input port" in block.split("Endpoint:")[0]
        end_is_port = "output port" in block.split("Path Group:")[0]
        start_pin, start_lines = (None, []) if start_is_port else clock_pin(start, lines[:arrival])
        end_pin, end_lines = (None, []) if end_is_port else clock_pin(end, lines[arrival:required])
        paths.append({
            "start": start,
            "end": end,
            "group": group.group(1).strip(),
            "slack": float(slack.group(1)),
            "start_group": clock_group(start_pin, start_lines, start_clock.group(1) if start_clock else ""),
            "end_group": clock_group(end_pin, end_lines, end_clock.group(1) if end_clock else ""),
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    paths = sorted(parse(args.report), key=lambda path: path["slack"])[:args.count]
    widths = [max(len(p["start"]) for p in paths), max(len(p["end"]) for p in paths)]
    rule = f"{'=' * widths[0]} {'=' * 11} {'=' * widths[1]} {'=' * 11} {'=' * 12} {'=' * 9}"
    if args.title:
        print(args.title)
        print()
    print(rule)
    print(f"{'start':{widths[0]}} {'start clock':11} {'end':{widths[1]}} {'end clock':11} {'path group':12} {'slack, ns':9}")
    print(rule)
    for path in paths:
        print(f"{path['start']:{widths[0]}} {path['start_group']:11} {path['end']:{widths[1]}} "
              f"{path['end_group']:11} {path['group'][:12]:12} {path['slack']:9.3f}")
    print(rule)


if __name__ == "__main__":
    main()
