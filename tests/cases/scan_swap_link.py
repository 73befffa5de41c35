#!/usr/bin/env python3
# Scan chain with a swapped link

import re
import sys

netlist_path, chains_path, target_path = sys.argv[1:4]
broken_chain = 3
first_position = 100
second_position = 400

# Read the members of the chain
members = []
current = None
with open(chains_path) as chains:
    for line in chains:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
        elif current == broken_chain:
            members.append(fields[0].replace("\\", ""))
first_flop = members[first_position]
second_flop = members[second_position]

# Find each flop's scan data net
text = open(netlist_path).read()


def scan_data(name):
    pattern = re.compile(r"\\" + re.escape(name) + r" +\((.*?)\);", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"scan_swap_link: {name} found {len(found)} times in {netlist_path}")
    pins = re.findall(r"\.SCD\(([^()]*)\)", found[0])
    if len(pins) != 1:
        sys.exit(f"scan_swap_link: {name} has no single SCD pin")
    return pattern, pins[0]


first_pattern, first_net = scan_data(first_flop)
second_pattern, second_net = scan_data(second_flop)

# Swap the two links
# Each flop then takes the other's predecessor, so the chain skips the flops between them.
def reconnect(pattern, net):
    global text
    match = pattern.search(text)
    body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net})", match.group(0))
    text = text[:match.start()] + body + text[match.end():]


reconnect(first_pattern, second_net)
reconnect(second_pattern, first_net)
with open(target_path, "w") as target:
    target.write(text)
print(f"scan_swap_link: chain {broken_chain}, SCD of {first_flop} ({first_net}) and "
      f"{second_flop} ({second_net}) swapped in {target_path}")
