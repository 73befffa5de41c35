#!/usr/bin/env python3
"""SRAM clock gates of a synthesized netlist."""

import argparse
import fnmatch
import os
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
    parser.add_argument("--schedule", help="skew schedule to extend with the select registers of the read clocks")
    parser.add_argument("--schedule-output", help="extended schedule, with a register list for each new group")
    args = parser.parse_args()

    # Read the cells and their pins
    text = open(args.netlist).read()
    gates = {}
    macros = {}
    registers = {}
    for master, instance, body in CELL.findall(text):
        pins = {pin: name(net) for pin, net in PIN.findall(body)}
        if "Q" in pins and "CLK" in pins and "GATE" not in pins:
            registers[name(instance)] = (master, pins)
        if re.match(r"sky130_fd_sc_hd__s?dlclkp_", master):
            if "SCE" in pins and pins["SCE"] != "scan_en":
                sys.exit(f"clock_gates: {name(instance)} takes its test enable from {pins['SCE']}, not scan_en")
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

            # Find the port's select register on the gated clock
            wrapper = macro.rsplit(".", 1)[0]
            register = f"{wrapper}.select{port}_q$_DFF_P_"
            if register not in registers:
                sys.exit(f"clock_gates: no select register {register}")
            register_master, register_pins = registers.pop(register)
            if register_pins["CLK"] != net:
                sys.exit(f"clock_gates: {register} is not clocked by the gate {gate}")
            rows.append((gate, master, macro, "clk" + port, "csb" + port, register, register_master))
    # The core's own gates have a test enable and clock registers, not macros
    stray = [g[0] for g in gates.values() if g[1].startswith("sky130_fd_sc_hd__dlclkp_") or re.search(r"\.u_clk[01]_gate\.", g[0])]
    if stray:
        sys.exit("clock_gates: gates that drive no macro clock pin: " + " ".join(stray))

    # Write the table
    with open(args.output, "w") as out:
        out.write("gate,master,macro,clock_pin,select_pin,register,register_master\n")
        for row in rows:
            out.write(",".join(row) + "\n")
    print(f"clock_gates: {len(rows)} gated macro clock pins written to {args.output}")

    # Put the read clocks' select registers in their pins' groups
    # A register clocked by a read clock arrives with its pin, so the schedule lists it with the
    # pin's group, and the clock check holds it to that offset and leaves it out of the flop skew.
    if args.schedule:
        lines = open(args.schedule).read().strip().split("\n")
        extended = list(lines)
        folder = os.path.dirname(args.schedule_output)
        for line in lines[1:]:
            fields = line.split(",")
            group, pattern = fields[0], fields[1]
            if pattern.startswith("@"):
                continue
            members = [row[5] for row in rows if fnmatch.fnmatchcase(f"{row[2]}/{row[3]}", pattern)]
            if not members:
                sys.exit(f"clock_gates: no select register joins group {group}")
            listing = f"{group.lower()}_select_registers.txt"
            with open(os.path.join(folder, listing), "w") as out:
                out.write("\n".join(members) + "\n")
            extended.append(",".join([f"{group}_SELECT", "@" + listing] + fields[2:]))
            print(f"clock_gates: group {group}_SELECT holds {len(members)} select registers")
        with open(args.schedule_output, "w") as out:
            out.write("\n".join(extended) + "\n")


if __name__ == "__main__":
    main()
