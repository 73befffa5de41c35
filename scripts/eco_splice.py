#!/usr/bin/env python3
"""Functional ECO netlist: splice a unit's new register cones into the layout's netlist."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
NET = re.compile(r"\\\S+\s|[^\s,{}()]+")
REGISTER = re.compile(r"^sky130_fd_sc_hd__s?df[a-z]*_\d+$")
SCAN_REGISTER = re.compile(r"^sky130_fd_sc_hd__sdf[a-z]*_\d+$")
BUFFER = re.compile(r"__(bufbuf|bufinv|buf|inv|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkbuf|clkinv|clkinvlp|clkdlybuf[a-z0-9]*)_\d+$")
LOCAL_CONTROLS = ("CLK", "RESET_B", "SET_B", "SCE")


def fail(message):
    print(f"eco_splice: FAIL: {message}")
    sys.exit(1)


def clean(name):
    """Net or instance name without the escape and the closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else f"\\{name} "


def read_pins(body):
    """Pin connections of an instance; a bus pin's bits go by NAME[BIT], highest bit first in the text."""
    pins = {}
    buses = False
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            break
        pin = match.group(1)
        start = match.end()
        depth = 1
        end = start
        while depth:
            if end >= len(body):
                fail(f"cannot read the connection of pin {pin}")
            if body[end] == "\\":
                end = body.index(" ", end) if " " in body[end:] else len(body)
                continue
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        text = body[start:end - 1].strip()
        position = end
        if not text:
            continue
        if text.startswith("{"):
            buses = True
            nets = [clean(net) for net in NET.findall(text[1:-1])]
            for index, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        else:
            pins[pin] = clean(text)
    return pins, buses


class Netlist:
    """Flat gate-level netlist: header, wires and instances with their pins."""

    def __init__(self, path):
        text = open(path).read()
        match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
        if not match:
            fail(f"{path} holds no module")
        self.name = match.group(1)
        self.port_list = match.group(2)
        self.ports = {}
        self.instances = {}
        self.raw = {}
        self.order = []
        for statement in re.split(r";\s*\n", match.group(3)):
            statement = statement.strip()
            if not statement or statement.startswith("//") or statement.startswith("/*"):
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                declaration = re.fullmatch(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                if not declaration:
                    fail(f"{path}: cannot read '{statement}'")
                direction, _, high, low, name = declaration.groups()
                self.ports[clean(name)] = (direction, None if high is None else (int(high), int(low)))
                continue
            if keyword == "wire":
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not handled: '{statement}'")
            instance = INSTANCE.match(statement + ";")
            if not instance:
                fail(f"{path}: cannot read '{statement[:120]}'")
            master, name, body = instance.groups()
            pins, buses = read_pins(body)
            name = clean(name)
            if name in self.instances:
                fail(f"{path}: instance {name} twice")
            self.instances[name] = [master, pins]
            if buses:
                self.raw[name] = body
            self.order.append(name)

    def port_bits(self):
        bits = {}
        for name, (direction, width) in self.ports.items():
            if width is None:
                bits[name] = direction
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    bits[f"{name}[{bit}]"] = direction
        return bits


def read_outputs(lef_paths):
    """Output pins of every cell, from the LEF views."""
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    if not outputs:
        fail("no output pins in the LEF views")
    return outputs


def drivers_and_loads(netlist, outputs):
    drivers = {}
    loads = defaultdict(list)
    for name in netlist.order:
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--unit", required=True, help="instance prefix of the changed unit, such as u_estimator.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True, help="spliced netlist")
    parser.add_argument("--report", required=True, help="lists of kept, removed and added registers and the chain edits")
    parser.add_argument("--chains", required=True, help="chain list of the release layout, for each chain's clock")
    arguments = parser.parse_args()
    unit = arguments.unit
    outputs = read_outputs(arguments.lef)

    # Read both netlists
    print(f"eco_splice: reading {arguments.layout} and {arguments.new}")
    layout = Netlist(arguments.layout)
    new = Netlist(arguments.new)
    if layout.port_bits().keys() - {"VPWR", "VGND"} != new.port_bits().keys() - {"VPWR", "VGND"}:
        fail("the ports of the two netlists differ")
    for master, _ in list(layout.instances.values()) + list(new.instances.values()):
        if master not in outputs:
            fail(f"no LEF view of {master}")
    layout_drivers, layout_loads = drivers_and_loads(layout, outputs)
    new_drivers, new_loads = drivers_and_loads(new, outputs)
    port_bits = new.port_bits()

    # Registers of the unit
    def unit_registers(netlist):
        return {name for name, (master, _) in netlist.instances.items()
                if name.startswith(unit) and REGISTER.match(master)}

    new_registers = unit_registers(new)
    old_registers = unit_registers(layout)
    if not new_registers:
        fail(f"the new netlist has no registers under {unit}")
    kept = sorted(new_registers & old_registers)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    print(f"eco_splice: {unit} registers: {len(kept)} kept, {len(added)} added, {len(removed)} removed")

    # Collect the fan-in cones of the unit's registers
    # A cone ends at a register, a macro or a port outside the unit's registers.
    cone = set()
    boundary = set()
    pending = [net for name in new_registers for pin, net in new.instances[name][1].items()
               if pin not in outputs[new.instances[name][0]] and pin not in LOCAL_CONTROLS]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_bits:
            boundary.add(net)
            continue
        if net not in new_drivers:
            fail(f"net {net} of the new netlist has no driver")
        name, _ = new_drivers[net]
        master, pins = new.instances[name]
        if name in cone:
            continue
        if REGISTER.match(master):
            if name not in new_registers:
                boundary.add(net)
            continue
        if master.startswith("sky130_sram"):
            boundary.add(net)
            continue
        cone.add(name)
        pending.extend(net for pin, net in pins.items() if pin not in outputs[master])
    print(f"eco_splice: {len(cone)} gates in the cones, {len(boundary)} nets at their border")

    # Map border nets to the layout
    # A border net is a port, or the output of a register or macro that the layout holds under the same name.
    net_map = {}
    for net in sorted(boundary):
        if net in port_bits:
            net_map[net] = net
            continue
        name, pin = new_drivers[net]
        if name not in layout.instances:
            fail(f"border net {net} comes from {name}, which the layout lacks")
        layout_net = layout.instances[name][1].get(pin)
        if layout_net is None:
            fail(f"{name}/{pin} is open in the layout")
        net_map[net] = layout_net

    # Name the new nets and gates
    prefix = unit + "eco1_"
    for name in cone:
        for pin, net in new.instances[name][1].items():
            if pin in outputs[new.instances[name][0]]:
                net_map[net] = prefix + clean(net).replace(".", "_")
    for name in kept:
        for pin, net in new.instances[name][1].items():
            if pin in outputs[new.instances[name][0]]:
                layout_net = layout.instances[name][1].get(pin)
                net_map[net] = layout_net if layout_net else prefix + clean(net).replace(".", "_")
    for name in added:
        for pin, net in new.instances[name][1].items():
            if pin in outputs[new.instances[name][0]]:
                net_map[net] = prefix + clean(net).replace(".", "_")

    # Take local controls from the unit's old registers
    # Clock, reset and scan enable come through the layout's own trees, so each new register takes those of
    # an old register of the unit with the same pins.
    control_source = {}
    for name in sorted(old_registers):
        for pin in LOCAL_CONTROLS:
            net = layout.instances[name][1].get(pin)
            if net and pin not in control_source:
                control_source[pin] = net
    for pin in ("CLK", "SCE"):
        if pin not in control_source:
            fail(f"no old register of {unit} has {pin} connected")

    # Each added register takes the clock net of a removed one in turn, so that no leaf of the clock tree
    # loses all its sinks and its driver with them. The layout stage joins every register to its nearest
    # leaf afterwards.
    clock_pool = [layout.instances[name][1]["CLK"] for name in removed if layout.instances[name][1].get("CLK")]
    clock_turn = {name: index for index, name in enumerate(added)}

    def control_net(register, pin):
        if register in layout.instances and layout.instances[register][1].get(pin):
            return layout.instances[register][1][pin]
        if pin == "CLK" and clock_pool and register in clock_turn:
            return clock_pool[clock_turn[register] % len(clock_pool)]
        if pin not in control_source:
            fail(f"no old register of {unit} gives {pin} for {register}")
        return control_source[pin]

    # Trace the scan chains
    # Each chain runs from its scan_in port through scan inputs, lockup latches and the buffers and
    # inverter pairs of repair to the gate at its scan_out port.
    def chain_step(net, inverted, depth=0):
        for name, pin in layout_loads.get(net, []):
            master = layout.instances[name][0]
            kind = None
            if pin == "SCD" and SCAN_REGISTER.match(master):
                kind = "register"
            elif pin == "D" and "__dlx" in master:
                kind = "latch"
            elif pin == "A" and name.startswith("scan_out_gate_"):
                kind = "end"
            if kind:
                if inverted:
                    fail(f"chain reaches {name} inverted")
                return kind, name
        if depth > 16:
            return None
        for name, pin in layout_loads.get(net, []):
            master = layout.instances[name][0]
            match = BUFFER.search(master)
            if pin != "A" or not match:
                continue
            pins = layout.instances[name][1]
            inverting = match.group(1) in ("bufinv", "inv", "clkinv", "clkinvlp")
            output = pins.get("Y" if inverting else "X")
            if output:
                found = chain_step(output, inverted ^ inverting, depth + 1)
                if found:
                    return found
        return None

    chains = {}
    for index in range(64):
        port = f"scan_in[{index}]"
        if port not in port_bits:
            break
        members = []
        net = port
        while True:
            step = chain_step(net, False)
            if step is None:
                fail(f"chain {index} breaks after {len(members)} registers at net {net}")
            kind, name = step
            if kind == "end":
                chains[index] = (members, name)
                break
            if kind == "register":
                members.append(name)
            net = layout.instances[name][1]["Q"]
    if not chains:
        fail("the layout has no scan chains")
    print(f"eco_splice: {len(chains)} scan chains, " + ", ".join(str(len(chain[0])) for chain in chains.values())
          + " registers")
    removed_set = set(removed)

    # Build the spliced netlist
    result = {}
    order = []
    for name in layout.order:
        if name in removed_set:
            continue
        master, pins = layout.instances[name]
        result[name] = [master, dict(pins)]
        order.append(name)

    # Give the kept registers their new data inputs
    def scan_twin(master):
        twin = master.replace("sky130_fd_sc_hd__df", "sky130_fd_sc_hd__sdf")
        if twin not in outputs:
            fail(f"{master} has no scan twin")
        return twin

    for name in kept:
        master, pins = new.instances[name]
        layout_master, layout_pins = result[name]
        # Keep the layout's drive strength where the function stays
        target = layout_master
        if re.sub(r"_\d+$", "", scan_twin(master)) != re.sub(r"_\d+$", "", layout_master):
            target = scan_twin(master)
            print(f"eco_splice: {name} becomes {target} (was {layout_master})")
        merged = dict(layout_pins)
        for pin, net in pins.items():
            if pin in outputs[master] or pin in LOCAL_CONTROLS:
                continue
            merged[pin] = net_map[net]
        for pin in list(merged):
            if pin not in pins and pin not in ("SCD", "SCE"):
                del merged[pin]
        result[name] = [target, merged]

    # Add the new gates
    for name in sorted(cone):
        master, pins = new.instances[name]
        new_name = prefix + clean(name)[len(unit):].replace(".", "_") if name.startswith(unit) else prefix + clean(name).replace(".", "_")
        if new_name in result:
            fail(f"gate name {new_name} is taken")
        result[new_name] = [master, {pin: net_map[net] for pin, net in pins.items()}]
        order.append(new_name)

    # Add the new registers
    for name in added:
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if pin in LOCAL_CONTROLS:
                connections[pin] = control_net(name, pin)
            else:
                connections[pin] = net_map[net]
        connections["SCE"] = control_source["SCE"]
        if "Q" not in connections:
            fail(f"{name} has no Q")
        result[name] = [scan_twin(master), connections]
        order.append(name)

    # Stitch the chains again
    # The removed registers leave their chains, and the new ones join the chains of their clock, so that
    # those end up with equal lengths. A chain that lost registers takes its share where its first removed
    # register was, and any other at its end. Every link that changed runs straight from the previous
    # register's output to the next scan input.
    chain_clocks = {}
    for line in open(arguments.chains):
        words = line.split()
        if len(words) == 4 and words[0] == "chain":
            chain_clocks[int(words[1])] = words[2]
    if set(chain_clocks) != set(chains):
        fail(f"{arguments.chains} lists chains {sorted(chain_clocks)}, the layout has {sorted(chains)}")
    lost = {index: sum(name in removed_set for name in members) for index, (members, _) in chains.items()}
    unit_clocks = {chain_clocks[index] for index in chains if lost[index]}
    if added and len(unit_clocks) != 1:
        fail(f"the unit's registers sit on chains of clocks {sorted(unit_clocks)}, not one")
    crossing = sorted(index for index in chains if chain_clocks[index] in unit_clocks)
    remaining = {index: len(chains[index][0]) - lost[index] for index in crossing}
    total = sum(remaining.values()) + len(added)
    shares = {}
    given = 0
    for position, index in enumerate(sorted(crossing, key=lambda index: remaining[index])):
        target = total * (position + 1) // len(crossing) - total * position // len(crossing)
        count = max(0, min(len(added) - given, target - remaining[index]))
        shares[index] = added[given:given + count]
        given += count
    if given != len(added):
        shares[crossing[-1]] += added[given:]
    for index, (members, end_gate) in sorted(chains.items()):
        share = shares.get(index, [])
        new_members = []
        inserted = False
        for name in members:
            if name in removed_set:
                if not inserted:
                    new_members.extend(share)
                    inserted = True
                continue
            new_members.append(name)
        if not inserted:
            new_members.extend(share)
        previous = f"scan_in[{index}]"
        original_previous = {name: (members[position - 1] if position else None)
                             for position, name in enumerate(members)}
        for position, name in enumerate(new_members):
            before_name = new_members[position - 1] if position else None
            if name in original_previous and original_previous[name] == before_name:
                previous = result[name][1]["Q"]
                continue
            result[name][1]["SCD"] = previous if before_name is None else result[before_name][1]["Q"]
            previous = result[name][1]["Q"]
        if not new_members or members[-1:] != new_members[-1:]:
            result[end_gate][1]["A"] = previous
        print(f"eco_splice: chain {index}: {len(members)} registers, {len(new_members)} after the change")

    # Sweep gates that drive nothing
    # Repair buffers, hold buffers and antenna diodes of the old cones go with them. The clock tree stays.
    while True:
        driven = defaultdict(int)
        for name in order:
            if name not in result:
                continue
            master, pins = result[name]
            for pin, net in pins.items():
                if pin not in outputs[master]:
                    driven[net] += 1
        for bit, direction in port_bits.items():
            if direction == "output":
                driven[bit] += 1
        live = set(bit for bit, direction in port_bits.items() if direction == "input")
        for name in order:
            if name in result:
                live.update(net for pin, net in result[name][1].items() if pin in outputs[result[name][0]])
        dead = []
        for name in order:
            if name not in result:
                continue
            master, pins = result[name]
            if REGISTER.match(master) or master.startswith("sky130_sram") or name.startswith(("clk", "clock", "scan_out_gate")):
                continue
            outs = [net for pin, net in pins.items() if pin in outputs[master]]
            if master.startswith("sky130_fd_sc_hd__diode"):
                net = pins.get("DIODE")
                if net is None or net not in live or driven.get(net, 0) <= 1:
                    dead.append(name)
                continue
            if outs and all(driven.get(net, 0) == 0 for net in outs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del result[name]
    swept = [name for name in layout.order if name not in result and name not in removed_set]
    print(f"eco_splice: {len(swept)} layout gates swept as dead")

    # Write the spliced netlist
    nets = set()
    for master, pins in result.values():
        nets.update(pins.values())
    nets -= set(port_bits)
    with open(arguments.output, "w") as out:
        out.write(f"// Spliced by scripts/eco_splice.py from {arguments.layout} and {arguments.new}\n")
        out.write(f"module {layout.name} ({layout.port_list});\n")
        for name, (direction, width) in layout.ports.items():
            range_text = "" if width is None else f"[{width[0]}:{width[1]}] "
            out.write(f"  {direction} {range_text}{escape(name)};\n")
        for net in sorted(nets):
            if re.fullmatch(r".*\[\d+\]", net) and net.split("[")[0] in layout.ports:
                continue
            out.write(f"  wire {escape(net)};\n")
        for name in order:
            if name not in result:
                continue
            master, pins = result[name]
            if name in layout.raw and pins == layout.instances[name][1]:
                out.write(f"  {master} {escape(name)} ({layout.raw[name].strip()});\n")
                continue
            if any("[" in pin for pin in pins):
                fail(f"{name} has bus pins that changed")
            body = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
            out.write(f"  {master} {escape(name)} ({body});\n")
        out.write("endmodule\n")

    # Report the changes
    with open(arguments.report, "w") as report:
        for title, names in (("kept", kept), ("added", added), ("removed", removed), ("swept", swept),
                             ("gates", sorted(prefix + clean(name)[len(unit):].replace(".", "_") if name.startswith(unit)
                                              else prefix + clean(name).replace(".", "_") for name in cone))):
            report.write(f"{title} {len(names)}\n")
            for name in names:
                report.write(f"  {name}\n")
    print(f"eco_splice: {len(kept)} registers kept, {len(added)} added, {len(removed)} removed, "
          f"{len(cone)} gates added, {len(swept)} gates swept; netlist in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
