#!/usr/bin/env python3
"""SRAM clock gates of a synthesized netlist."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+(?:\[\d+\])?)\s*\)")


def name(text):
    return text[1:] if text.startswith("\\") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the cells and their pins
    text = open(args.netlist).read()
    gates = {}
    macros = {}
    for master, instance, body in CELL.findall(text):
        pins = {pin: name(net) for pin, net in PIN.findall(body)}
        if master.startswith("sky130_fd_sc_hd__dlclkp_"):
            gates[pins["GCLK"]] = (name(instance), master, pins)
        elif master == args.macro:
            macros[name(instance)] = pins
    print(f"clock_gates: {len(macros)} macros and {len(gates)} latch clock gates in {args.netlist}")

    # Pair every macro clock pin with its gate
    rows = []
    for macro in sorted(macros):
        for port in ("0", "1"):
            net = macros[macro].get("clk" + port)
            if net not in gates:
                sys.exit(f"clock_gates: clk{port} of {macro} is driven by no latch clock gate")
            gate, master, pins = gates.pop(net)
            if pins.get("CLK") != "clk_smp":
                sys.exit(f"clock_gates: {gate} takes its clock from {pins.get('CLK')}, not clk_smp")
            rows.append((gate, master, macro, "clk" + port, "csb" + port))
    if gates:
        sys.exit("clock_gates: gates that drive no macro clock pin: " + " ".join(g[0] for g in gates.values()))

    # Write the table
    with open(args.output, "w") as out:
        out.write("gate,master,macro,clock_pin,select_pin\n")
        for row in rows:
            out.write(",".join(row) + "\n")
    print(f"clock_gates: {len(rows)} gated macro clock pins written to {args.output}")


if __name__ == "__main__":
    main()
