#!/usr/bin/env python3
"""Spare cells of a layout."""

import argparse
import csv
import math
import re
import subprocess
import sys

TABLE_FIELDS = ["unit", "kind", "count", "clusters", "clocks", "patterns", "reach_um", "prefix"]
ACTIVE_LOW = {"RESET_B", "SET_B"}
REPEATER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"spare_cells: {message}")


# Read cell sizes, classes and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = ["", ""]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        fail("no cells in " + " ".join(paths))
    return masters


# Split a DEF section into statements
def section_statements(lines, start, end_marker):
    statements = []
    current = None
    for line in lines[start:]:
        if line.startswith(end_marker):
            if current is not None:
                statements.append(current)
            return statements
        text = line.strip()
        if text.startswith("- "):
            if current is not None:
                statements.append(current)
            current = text
        elif current is not None:
            current += " " + text
        elif text:
            statements.append(None)
    return None


# Read the components and nets of a DEF
def read_def(path):
    lines = open(path).read().split("\n")
    layout = {"units": None, "site": None, "components": {}, "nets": {}, "pin_net": {}, "problems": []}
    sections = {}
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["units"] = int(line.split()[3])
        row = re.match(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+", line)
        if row and layout["site"] is None:
            layout["site"] = int(row.group(1))
        for name in ("COMPONENTS", "NETS", "PINS"):
            if line.startswith(name + " "):
                sections[name] = (index, int(line.split()[1]))
    if layout["units"] is None:
        layout["problems"].append("no distance units")
    if layout["site"] is None:
        layout["problems"].append("no rows")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            layout["problems"].append(f"no {name} section")
    if layout["problems"]:
        return layout

    # Components
    start, declared = sections["COMPONENTS"]
    statements = section_statements(lines, start + 1, "END COMPONENTS")
    if statements is None:
        layout["problems"].append("COMPONENTS has no end")
        return layout
    for statement in statements:
        match = statement and re.match(
            r"- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)| \+ UNPLACED)?(?: \+ \S+.*)? ;$",
            statement)
        if not match:
            layout["problems"].append(f"component not read: {(statement or '')[:80]}")
            continue
        name, master, status, x, y, orient = match.groups()
        layout["components"][name] = (master, status or "UNPLACED", int(x or 0), int(y or 0), orient or "")
    if len(layout["components"]) != declared:
        layout["problems"].append(f"COMPONENTS declares {declared}, {len(layout['components'])} read")

    # Nets, their connections ahead of the first option
    start, declared = sections["NETS"]
    statements = section_statements(lines, start + 1, "END NETS")
    if statements is None:
        layout["problems"].append("NETS has no end")
        return layout
    for statement in statements:
        match = statement and re.match(r"- (\S+)(.*);$", statement)
        if not match:
            layout["problems"].append(f"net not read: {(statement or '')[:80]}")
            continue
        name, rest = match.groups()
        head = re.split(r"\s\+\s", rest, maxsplit=1)[0]
        terms = TERM.findall(head)
        layout["nets"][name] = terms
        for term in terms:
            layout["pin_net"][term] = name
    if len(layout["nets"]) != declared:
        layout["problems"].append(f"NETS declares {declared}, {len(layout['nets'])} read")
    return layout


# Read the scan chain list
def read_chains(path):
    members = {}
    problems = []
    header = None
    listed = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 4:
            if header and listed != header[2]:
                problems.append(f"chain {header[0]} lists {listed} of {header[2]} flops")
            header = (words[1], words[2], int(words[3]))
            listed = 0
        elif header and line.startswith("  ") and len(words) == 1:
            members[words[0]] = (header[0], header[1])
            listed += 1
        else:
            problems.append(f"line {number} not read: {line.strip()[:60]}")
    if header is None:
        problems.append("no chain")
    elif listed != header[2]:
        problems.append(f"chain {header[0]} lists {listed} of {header[2]} flops")
    return members, problems


# Read the expected spare table
def read_table(path):
    units = {}
    with open(path) as table:
        rows = [line for line in table if not line.startswith("#")]
    reader = csv.DictReader(rows)
    if reader.fieldnames != TABLE_FIELDS:
        fail(f"{path} has the columns {reader.fieldnames}, not {TABLE_FIELDS}")
    for row in reader:
        unit = units.setdefault(row["unit"], {
            "clusters": int(row["clusters"]), "clocks": row["clocks"].split(","), "patterns": row["patterns"].split(),
            "reach": float(row["reach_um"]), "prefix": row["prefix"], "kinds": {}})
        unit["kinds"][row["kind"]] = int(row["count"])
    if not units:
        fail(f"{path} lists no spare cells")
    return units


# Turn a Tcl string match pattern into a regular expression
def tcl_pattern(pattern):
    expression = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            expression += ".*"
        elif char == "?":
            expression += "."
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            expression += re.escape(pattern[index])
        elif char == "[":
            end = pattern.index("]", index)
            expression += "[" + pattern[index + 1:end] + "]"
            index = end
        else:
            expression += re.escape(char)
        index += 1
    return re.compile(expression + r"\Z", re.S)


# Name each spare's unit, cluster and kind
def find_spares(layout, units, masters):
    spares = {}
    strangers = []
    names = sorted(units, key=len, reverse=True)
    prefixes = {unit["prefix"] for unit in units.values()}
    for name, (master, status, x, y, orient) in layout["components"].items():
        if not any(name.startswith(prefix + "_") for prefix in prefixes):
            continue
        found = None
        for unit in names:
            match = re.fullmatch(re.escape(units[unit]["prefix"] + "_" + unit) + r"_(\d+)_(\S+)_(\d+)", name)
            if match and "sky130_fd_sc_hd__" + match.group(2) == master:
                found = (unit, int(match.group(1)), master)
                break
        if found is None:
            strangers.append(name)
            continue
        width, height = masters[master]["size"] if master in masters else (0.0, 0.0)
        units_per_micron = layout["units"]
        spares[name] = {"unit": found[0], "cluster": found[1], "master": master, "status": status,
                        "x": x / units_per_micron, "y": y / units_per_micron, "orient": orient,
                        "centre": (x / units_per_micron + width / 2, y / units_per_micron + height / 2)}
    return spares, strangers


# Read the spares that a change took
# Every field of the list that names a spare counts, whatever its column.
def read_used(path, spares):
    used = set()
    with open(path, newline="") as file:
        for row in csv.reader(line for line in file if not line.startswith("#")):
            used.update(field.strip() for field in row if field.strip() in spares)
    return used


# Find the driver of a net
def driver_of(layout, masters, net):
    for component, pin in layout["nets"].get(net, []):
        if component == "PIN":
            return ("PIN", pin)
        master = layout["components"].get(component, ("",))[0]
        if masters.get(master, {}).get("pins", {}).get(pin, [""])[0] == "OUTPUT":
            return (component, pin)
    return None


# Trace a pin back through repeaters to a port
def source_port(layout, masters, component, pin):
    for _ in range(64):
        net = layout["pin_net"].get((component, pin))
        if net is None:
            return None
        driver = driver_of(layout, masters, net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = layout["components"][driver[0]][0]
        inputs = [name for name, (direction, use) in masters[master]["pins"].items()
                  if direction == "INPUT" and use not in ("POWER", "GROUND")]
        if not re.search(r"__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\ds)_\d+$", master) or len(inputs) != 1:
            return None
        component, pin = driver[0], inputs[0]
    return None


# Find the clock port behind an SRAM clock gate
# A flop of a unit clocked at its pin shares the gated net of an SRAM clock pin, whose gate is clocked
# from a port.
def gated_port(layout, masters, component):
    net = layout["pin_net"].get((component, "CLK"))
    if net is None:
        return None
    driver = driver_of(layout, masters, net)
    if driver is None or driver[0] == "PIN":
        return None
    if not re.search(r"__s?dlclkp_\d+$", layout["components"][driver[0]][0]):
        return None
    if not any(load != "PIN" and pin in ("clk0", "clk1") for load, pin in layout["nets"][net]):
        return None
    return source_port(layout, masters, driver[0], "CLK")


# Follow a flop output along the chain to the next scan input
# Repair may put buffers, inverter pairs or a lockup latch on a link. Each end carries the number of
# inversions on its way.
def chain_ends(layout, masters, component, pin, inversions=0, depth=0):
    net = layout["pin_net"].get((component, pin))
    if net is None or depth > 16:
        return [("open", net, inversions)]
    ends = []
    for load, load_pin in layout["nets"][net]:
        if (load, load_pin) == (component, pin):
            continue
        if load == "PIN":
            ends.append(("port", load_pin, inversions))
            continue
        master = layout["components"][load][0]
        cell = masters.get(master, {"class": "", "pins": {}})
        if "ANTENNACELL" in cell["class"]:
            continue
        if load_pin == "SCD":
            ends.append(("scan", load, inversions))
        elif REPEATER.search(master) and load_pin == "A":
            ends.extend(chain_ends(layout, masters, load, "X", inversions, depth + 1))
        elif INVERTER.search(master) and load_pin == "A":
            ends.extend(chain_ends(layout, masters, load, "Y", inversions + 1, depth + 1))
        elif master.endswith("__dlxtn_1") and load_pin == "D":
            ends.extend(chain_ends(layout, masters, load, "Q", inversions, depth + 1))
        elif re.match(r"scan_out_gate_\d+$", load) and load_pin == "A":
            ends.append(("scan_out", load, inversions))
        else:
            ends.append(("logic", f"{load}/{load_pin}", inversions))
    return ends


# Find tie cells with a cell other than fill in the next site
def tie_neighbours(layout, masters, ties):
    rows = {}
    for name in ties:
        master, status, x, y, orient = layout["components"][name]
        rows.setdefault(y, []).append(name)
    site = layout["site"]
    neighbours = {y: [] for y in rows}
    for name, (master, status, x, y, orient) in layout["components"].items():
        if y in neighbours and master in masters and "SPACER" not in masters[master]["class"]:
            neighbours[y].append((x, x + round(masters[master]["size"][0] * layout["units"]), name))
    crowded = []
    for y, names in rows.items():
        for name in names:
            master, status, x, y, orient = layout["components"][name]
            end = x + round(masters[master]["size"][0] * layout["units"])
            if any(other != name and left < end + site and right > x - site for left, right, other in neighbours[y]):
                crowded.append(name)
    return crowded


# Print one checked item
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<40} {detail}")
        if not passed:
            self.failed += 1


def short(name):
    return name.replace("sky130_fd_sc_hd__", "")


def listed(names, count=5):
    names = sorted(names)
    return " ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check(arguments):
    report = Report()
    units = read_table(arguments.expected)
    masters = read_lef(arguments.lef)
    print(f"spare_cells: reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    report.item(not layout["problems"], "def.parse",
                f"{len(layout['components'])} components, {len(layout['nets'])} nets" if not layout["problems"]
                else "; ".join(layout["problems"][:3]))
    chains, chain_problems = read_chains(arguments.chains)
    report.item(not chain_problems, "chains.parse",
                f"{len(chains)} flops on chains" if not chain_problems else "; ".join(chain_problems[:3]))
    if layout["problems"]:
        print("spare_cells: FAIL, the layout could not be read")
        return 1
    spares, strangers = find_spares(layout, units, masters)
    print(f"spare_cells: {len(spares)} spare cells found")
    used = {}
    if arguments.used:
        taken = read_used(arguments.used, spares)
        used = {name: spares.pop(name) for name in sorted(taken)}
        print(f"spare_cells: {len(used)} spare cells taken by the change in {arguments.used}")
        report.item(bool(used), "used.list", f"{len(used)} spares named as taken" if used
                    else f"no spare of the layout is named in {arguments.used}")

    # Count by unit and kind
    # Spares that a change took are counted apart, so the table's count is those left plus those taken.
    counts = {}
    for spare in spares.values():
        counts[(spare["unit"], spare["master"])] = counts.get((spare["unit"], spare["master"]), 0) + 1
    taken = {}
    for spare in used.values():
        taken[(spare["unit"], spare["master"])] = taken.get((spare["unit"], spare["master"]), 0) + 1
    for unit, expected in units.items():
        for kind, count in expected["kinds"].items():
            found = counts.pop((unit, kind), 0)
            if used:
                took = taken.get((unit, kind), 0)
                report.item(found == count - took, f"count.{unit}.{short(kind)}", f"{found} left of {count}, {took} taken")
            else:
                report.item(found == count, f"count.{unit}.{short(kind)}", f"{found} of {count}")
    report.item(not counts and not strangers, "count.unexpected",
                "no other spare cells" if not counts and not strangers else
                listed(strangers + [f"{unit}.{short(kind)}:{count}" for (unit, kind), count in counts.items()]))
    if not spares:
        report.item(False, "spares", "no spare cells to check")
        print(f"spare_cells: FAIL, {report.failed} items missed")
        return 1

    # Clusters
    clusters = {}
    for name, spare in list(spares.items()) + list(used.items()):
        clusters.setdefault((spare["unit"], spare["cluster"]), []).append(name)
    for unit, expected in units.items():
        found = sorted(cluster for (owner, cluster) in clusters if owner == unit)
        report.item(found == list(range(expected["clusters"])), f"clusters.{unit}",
                    f"{len(found)} of {expected['clusters']} clusters")

    # Placement status
    loose = [name for name, spare in spares.items() if spare["status"] != "FIXED"]
    report.item(not loose, "fixed", f"{len(spares)} spares FIXED" if not loose else "not FIXED: " + listed(loose))

    # Ties of every input
    # Flops take the clock, the scan enable and the chain. Every other input is on a tie of its own
    # cluster, high for active-low sets and resets and low for the rest.
    ties = {}
    for name, spare in spares.items():
        if {"HI", "LO"} <= set(masters[spare["master"]]["pins"]):
            ties.setdefault((spare["unit"], spare["cluster"]), []).append(name)
    lone = sorted(f"{unit}.{cluster}" for unit, cluster in clusters if len(ties.get((unit, cluster), [])) != 1)
    report.item(not lone, "ties.cells", f"one tie cell in each of {len(clusters)} clusters" if not lone
                else "clusters without exactly one tie cell: " + listed(lone))
    untied = []
    inputs = 0
    flops = []
    for name, spare in spares.items():
        pins = masters[spare["master"]]["pins"]
        flop = "SCD" in pins
        if flop:
            flops.append(name)
        tie = ties.get((spare["unit"], spare["cluster"]), [None])[0]
        for pin, (direction, use) in pins.items():
            if direction != "INPUT" or use in ("POWER", "GROUND") or (flop and pin in ("CLK", "SCE", "SCD")):
                continue
            inputs += 1
            net = layout["pin_net"].get((name, pin))
            wanted = (tie, "HI" if pin in ACTIVE_LOW else "LO")
            if net is None or driver_of(layout, masters, net) != wanted:
                untied.append(f"{name}/{pin}")
    report.item(not untied, "ties", f"{inputs} inputs on their cluster's tie" if not untied
                else f"{len(untied)} inputs off their tie: " + listed(untied))

    # Free sites beside the tie cells
    # Only fill may stand in the site on either side of a tie cell.
    crowded = tie_neighbours(layout, masters, [names[0] for names in ties.values()])
    report.item(not crowded, "ties.padding", f"a free or filled site on both sides of {len(ties)} tie cells"
                if not crowded else "tie cells with a neighbour in the next site: " + listed(crowded))

    # Outputs
    # Only a flop output drives anything: the next link of its chain.
    driving = []
    for name, spare in spares.items():
        pins = masters[spare["master"]]["pins"]
        flop = "SCD" in pins
        for pin, (direction, use) in pins.items():
            if direction != "OUTPUT" or (flop and pin == "Q") or spare["master"].endswith("__conb_1"):
                continue
            net = layout["pin_net"].get((name, pin))
            if net is not None and len(layout["nets"][net]) > 1:
                driving.append(f"{name}/{pin}")
    report.item(not driving, "outputs", "every output other than a flop's is open" if not driving
                else "outputs that drive a net: " + listed(driving))
    report.item(bool(flops), "flops", f"{len(flops)} spare flops")
    off_chain = []
    for name in flops:
        ends = chain_ends(layout, masters, name, "Q")
        if not ends or any(kind not in ("scan", "scan_out") or inversions % 2 for kind, where, inversions in ends):
            off_chain.append(f"{name}:{','.join(kind for kind, where, inversions in ends) or 'nothing'}")
    report.item(not off_chain, "flops.q", f"{len(flops)} flop outputs reach the next scan input" if not off_chain
                else "outputs off the chain: " + listed(off_chain))

    # Clocks, chains and scan enable of the flops
    misclocked = []
    unchained = []
    unenabled = []
    for name in flops:
        clocks = units[spares[name]["unit"]]["clocks"]
        if clocks == ["pin"]:
            clock = gated_port(layout, masters, name)
            if clock is None:
                misclocked.append(f"{name}:not behind an SRAM clock gate")
        else:
            clock = source_port(layout, masters, name, "CLK")
            if clock not in clocks:
                misclocked.append(f"{name}:{clock}")
        if name not in chains or chains[name][1] != clock:
            unchained.append(f"{name}:{chains[name][1] if name in chains else 'none'}")
        if source_port(layout, masters, name, "SCE") != "scan_en":
            unenabled.append(name)
    report.item(not misclocked, "flops.clock", f"{len(flops)} flops clocked from their unit's clock ports"
                if not misclocked else "flops on another clock or none: " + listed(misclocked))
    report.item(not unchained, "flops.chain", f"{len(flops)} flops on a chain of their clock"
                if not unchained else "flops off their clock's chains: " + listed(unchained))
    report.item(not unenabled, "flops.scan_enable", f"{len(flops)} flops on scan_en"
                if not unenabled else "flops off scan_en: " + listed(unenabled))

    # Spares that the change took
    # Each must have left its cluster's tie on every input but a flop's clock and scan pins, and drive a
    # net. Taken flops stay on their chain.
    if used:
        tied = []
        idle = []
        for name, spare in used.items():
            pins = masters[spare["master"]]["pins"]
            flop = "SCD" in pins
            tie = ties.get((spare["unit"], spare["cluster"]), [None])[0]
            for pin, (direction, use) in pins.items():
                if use in ("POWER", "GROUND"):
                    continue
                net = layout["pin_net"].get((name, pin))
                if direction == "INPUT" and not (flop and pin in ("CLK", "SCE", "SCD")):
                    if net is None or (tie is not None and (driver_of(layout, masters, net) or (None,))[0] == tie):
                        tied.append(f"{name}/{pin}")
                elif direction == "OUTPUT" and (net is None or len(layout["nets"][net]) < 2 +
                                                (1 if flop and pin == "Q" else 0)):
                    idle.append(f"{name}/{pin}")
            if flop and (name not in chains or source_port(layout, masters, name, "SCE") != "scan_en"):
                idle.append(f"{name}:off its chain")
        report.item(not tied, "used.inputs", f"every input of {len(used)} taken spares off its tie" if not tied
                    else "taken spares' inputs still tied or open: " + listed(tied))
        report.item(not idle, "used.outputs", f"every output of {len(used)} taken spares drives logic" if not idle
                    else "taken spares that drive nothing or left their chain: " + listed(idle))
        print("spare_cells: spares left by cluster and kind")
        left = {}
        for spare in spares.values():
            key = (spare["unit"], spare["cluster"])
            left.setdefault(key, {})
            left[key][short(spare["master"])] = left[key].get(short(spare["master"]), 0) + 1
        for spare in used.values():
            key = (spare["unit"], spare["cluster"])
            left.setdefault(key, {})
            left[key].setdefault(short(spare["master"]), 0)
        for name in sorted(used):
            print(f"  taken  {name:<40} {short(used[name]['master'])}")
        for (unit, cluster) in sorted(key for key in left if any(spare["unit"] == key[0] and spare["cluster"] == key[1]
                                                                 for spare in used.values())):
            kinds = left[(unit, cluster)]
            print(f"  left   {unit}.{cluster:<4} " + " ".join(f"{kind}:{count}" for kind, count in sorted(kinds.items())))

    # Reach of each unit's cells
    # Every spare must lie within the reach of a cell of its unit. Pin patterns take the cell's box.
    regions = unit_regions(layout, masters, units)
    for unit, expected in units.items():
        members = [spare for spare in spares.values() if spare["unit"] == unit]
        points, boxes = regions[unit]
        if not members:
            continue
        if not points and not boxes:
            report.item(False, f"region.{unit}", "no cells of the unit in the layout")
            continue
        farthest = 0.0
        for spare in members:
            x, y = spare["centre"]
            distance = min([math.hypot(x - px, y - py) for px, py in points] +
                           [math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2)) for x1, y1, x2, y2 in boxes])
            farthest = max(farthest, distance)
        report.item(farthest <= expected["reach"], f"region.{unit}",
                    f"every spare within {farthest:.0f} um of the unit's cells, reach {expected['reach']:.0f} um")

    # Spares within reach of each unit
    # A fix inside one unit may take any spare within the reach of one of the unit's cells, whatever
    # cluster holds it. The table is for the plan and judges nothing.
    kinds = sorted({spare["master"] for spare in spares.values()})
    print("spare_cells: spares within reach of a cell of each unit, by kind")
    widths = {kind: len(short(kind)) for kind in kinds}
    print(f"  {'unit':<12}" + " ".join(f"{short(kind):>{widths[kind]}}" for kind in kinds))
    for unit, expected in units.items():
        points, boxes = regions[unit]
        reach = expected["reach"]
        bins = {}
        for px, py in points:
            bins.setdefault((int(px // reach), int(py // reach)), []).append((px, py))
        counts = dict.fromkeys(kinds, 0)
        for spare in spares.values():
            x, y = spare["centre"]
            near = any(math.hypot(x - px, y - py) <= reach
                       for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for px, py in bins.get((int(x // reach) + dx, int(y // reach) + dy), []))
            near = near or any(math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2)) <= reach
                               for x1, y1, x2, y2 in boxes)
            if near:
                counts[spare["master"]] += 1
        print(f"  {unit:<12}" + " ".join(f"{counts[kind]:>{widths[kind]}}" for kind in kinds))

    if report.failed:
        print(f"spare_cells: FAIL, {report.failed} items missed")
        return 1
    print(f"spare_cells: PASS, {len(spares)} spare cells in {len(clusters)} clusters")
    return 0


# Find the cells of each unit
# A cell belongs to the first unit whose pattern matches it, as in the placement script.
def unit_regions(layout, masters, units):
    regions = {unit: ([], []) for unit in units}
    cell_patterns = [(unit, [tcl_pattern(pattern) for pattern in expected["patterns"] if "/" not in pattern])
                     for unit, expected in units.items()]
    pin_patterns = [(unit, tcl_pattern(pattern.split("/")[0]))
                    for unit, expected in units.items() for pattern in expected["patterns"] if "/" in pattern]
    scale = layout["units"]
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master not in masters:
            continue
        width, height = masters[master]["size"]
        x, y = x / scale, y / scale
        for unit, pattern in pin_patterns:
            if pattern.match(name):
                regions[unit][1].append((x, y, x + width, y + height))
        if masters[master]["class"] != "CORE" or status != "PLACED":
            continue
        for unit, patterns in cell_patterns:
            if any(pattern.match(name) for pattern in patterns):
                regions[unit][0].append((x + width / 2, y + height / 2))
                break
    return regions


def hand_off(arguments):
    units = read_table(arguments.expected)
    masters = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    if layout["problems"]:
        fail(f"{arguments.def_file} not read: " + "; ".join(layout["problems"][:3]))
    spares, strangers = find_spares(layout, units, masters)
    if not spares:
        fail(f"{arguments.def_file} has no spare cells")
    if strangers:
        fail(f"cells named as spares that the table does not hold: {listed(strangers)}")
    used = read_used(arguments.used, spares) if arguments.used else None
    if used is not None and not used:
        fail(f"no spare of {arguments.def_file} is named in {arguments.used}")
    with open(arguments.output, "w", newline="") as output:
        output.write(f"# Generated by scripts/spare_cells.py from {arguments.def_file}; do not edit\n")
        writer = csv.writer(output)
        writer.writerow(["name", "kind", "x_um", "y_um", "orientation", "unit", "cluster", "inputs"] +
                        (["state"] if used is not None else []))
        order = list(units)
        for name in sorted(spares, key=lambda name: (order.index(spares[name]["unit"]), spares[name]["cluster"], name)):
            spare = spares[name]
            pins = masters[spare["master"]]["pins"]
            inputs = [f"{pin}={layout['pin_net'].get((name, pin), 'open')}" for pin, (direction, use) in sorted(pins.items())
                      if direction == "INPUT" and use not in ("POWER", "GROUND")]
            writer.writerow([name, spare["master"], f"{spare['x']:.3f}", f"{spare['y']:.3f}", spare["orient"],
                             spare["unit"], spare["cluster"], " ".join(inputs)] +
                            ([("taken" if name in used else "left")] if used is not None else []))
    print(f"spare_cells: {len(spares)} spare cells listed in {arguments.output}")
    return 0


# Write the expected table from the settings
def table(arguments):
    script = f"""source {arguments.settings}
foreach {{name count}} $spare_cells {{ puts [join [list cell $name $count] \\t] }}
foreach {{unit patterns clocks count}} $spare_units {{ puts [join [list unit $unit $count [join $clocks ,] [join $patterns " "]] \\t] }}
puts [join [list reach $spare_reach] \\t]
puts [join [list prefix $spare_prefix] \\t]
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        fail(f"tclsh could not read {arguments.settings}: {result.stderr.strip()}")
    cells = []
    units = []
    values = {}
    for line in result.stdout.splitlines():
        words = line.split("\t")
        if words[0] == "cell":
            cells.append((words[1], int(words[2])))
        elif words[0] == "unit":
            units.append((words[1], int(words[2]), words[3], words[4]))
        else:
            values[words[0]] = words[1]
    if not cells or not units or "reach" not in values or "prefix" not in values:
        fail(f"{arguments.settings} lacks spare_cells, spare_units, spare_reach or spare_prefix")
    with open(arguments.output, "w", newline="") as output:
        output.write(f"# Generated by scripts/spare_cells.py from {arguments.settings}; do not edit\n")
        writer = csv.writer(output)
        writer.writerow(TABLE_FIELDS)
        for unit, clusters, clocks, patterns in units:
            for cell, count in cells:
                writer.writerow([unit, cell, clusters * count, clusters, clocks, patterns, values["reach"], values["prefix"]])
    print(f"spare_cells: {len(units)} units of {len(cells)} kinds written to {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    checking = modes.add_parser("check", help="check the spare cells of a DEF against the expected table")
    checking.add_argument("def_file")
    checking.add_argument("--chains", required=True, help="scan chain list of the placement stage")
    checking.add_argument("--used", help="list whose fields name the spares that a change took")
    listing = modes.add_parser("list", help="write the hand-off list of spare cells")
    listing.add_argument("def_file")
    listing.add_argument("--output", required=True)
    listing.add_argument("--used", help="list whose fields name the spares that a change took")
    for mode in (checking, listing):
        mode.add_argument("--expected", required=True, help="expected table of spare cells")
        mode.add_argument("--lef", action="append", required=True, help="LEF file of cells or macros, once for each")
    writing = modes.add_parser("table", help="write the expected table from the flow settings")
    writing.add_argument("settings")
    writing.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        status = {"check": check, "list": hand_off, "table": table}[arguments.mode](arguments)
    except OSError as error:
        fail(f"FAIL, {error.filename} could not be read: {error.strerror}")
    sys.exit(status)


if __name__ == "__main__":
    main()
