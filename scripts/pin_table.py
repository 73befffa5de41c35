#!/usr/bin/env python3
# Pin table from a DEF

import os
import re
import sys

SIDE_ORDER = ["west", "east", "south", "north", "core"]
SUPPLY_USES = {"POWER", "GROUND"}


def report(message):
    print(f"pin_table: {message}", file=sys.stderr)


def fail(message):
    report(f"FAIL {message}")
    sys.exit(1)


# Rotate and flip a relative point
def transform(x, y, orient):
    return {
        "N": (x, y),
        "S": (-x, -y),
        "W": (-y, x),
        "E": (y, -x),
        "FN": (-x, y),
        "FS": (x, -y),
        "FW": (-y, -x),
        "FE": (y, x),
    }[orient]


def read_def(path):
    units = None
    die = None
    declared = None
    in_pins = False
    text = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("#"):
                continue
            if not in_pins:
                found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", stripped)
                if found:
                    units = int(found.group(1))
                if stripped.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)]
                    if len(points) < 2:
                        fail(f"{path}: DIEAREA has fewer than two points")
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                found = re.match(r"PINS\s+(\d+)\s*;", stripped)
                if found:
                    declared = int(found.group(1))
                    in_pins = True
                continue
            if re.match(r"END\s+PINS\b", stripped):
                break
            text.append(stripped)
        else:
            if in_pins:
                fail(f"{path}: PINS section has no END PINS")
    if declared is None:
        fail(f"{path} has no PINS section")
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if die is None:
        fail(f"{path} has no DIEAREA")
    statements = [item.strip() for item in " ".join(text).split(";") if item.strip()]
    return units, die, declared, statements


# Split one pin statement into its ports
def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or len(tokens) < 2:
        fail(f"unreadable pin statement: {statement[:60]}")
    pin = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def new_port():
        pin["ports"].append({"shapes": [], "place": None})
        return pin["ports"][-1]

    def read_points(start):
        points = []
        position = start
        while position < len(tokens) and tokens[position] == "(":
            x, y = tokens[position + 1], tokens[position + 2]
            points.append((int(x), int(y)))
            position += 4
        return points, position

    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = new_port()
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = read_points(index)
            if port is None:
                port = new_port()
            port["shapes"].append((layer, points))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            points, index = read_points(index)
            orient = tokens[index]
            index += 1
            if port is None:
                port = new_port()
            port["place"] = (points[0], orient)
    return pin


# Place each shape of a port on the die
def absolute_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        (origin_x, origin_y), orient = port["place"]
        for layer, points in port["shapes"]:
            moved = [transform(x, y, orient) for x, y in points]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def edges_touched(box, die):
    touched = []
    if box[0] <= die[0]:
        touched.append("west")
    if box[2] >= die[2]:
        touched.append("east")
    if box[1] <= die[1]:
        touched.append("south")
    if box[3] >= die[3]:
        touched.append("north")
    return touched


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py LAYOUT.def OUT.csv")
    def_path, csv_path = sys.argv[1:]

    # Read the pins
    report(f"reading {def_path}")
    try:
        units, die, declared, statements = read_def(def_path)
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    pins = [parse_pin(statement) for statement in statements]
    if len(pins) != declared:
        fail(f"{def_path} declares {declared} pins and holds {len(pins)}")
    if not pins:
        fail(f"{def_path} has an empty PINS section")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    report(f"{len(pins)} pins, die {width:.2f} x {height:.2f} um")

    # Sort the pins by side
    groups = {}
    misplaced = []
    for pin in pins:
        shapes = absolute_shapes(pin)
        if not shapes:
            misplaced.append(f"{pin['name']} has no placed shape")
            continue
        if pin["use"] in SUPPLY_USES:
            for layer, box in shapes:
                horizontal = box[2] - box[0] >= box[3] - box[1]
                along = "y" if horizontal else "x"
                centre = (box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2
                key = ("core", pin["name"])
                group = groups.setdefault(key, {"layers": set(), "along": set(), "centres": []})
                group["layers"].add(layer)
                group["along"].add(along)
                group["centres"].append(centre)
            continue
        xs = [value for _, box in shapes for value in (box[0], box[2])]
        ys = [value for _, box in shapes for value in (box[1], box[3])]
        outline = (min(xs), min(ys), max(xs), max(ys))
        sides = edges_touched(outline, die)
        centre_x = (outline[0] + outline[2]) / 2 / units
        centre_y = (outline[1] + outline[3]) / 2 / units
        if len(sides) != 1:
            where = "no side" if not sides else f"{len(sides)} sides ({', '.join(sides)})"
            misplaced.append(f"{pin['name']} at ({centre_x:.2f}, {centre_y:.2f}) um is on {where}")
            continue
        side = sides[0]
        along = "y" if side in ("west", "east") else "x"
        name = re.sub(r"\[\d+\]$", "", pin["name"])
        group = groups.setdefault((side, name), {"layers": set(), "along": set(), "centres": []})
        group["layers"].update(layer for layer, _ in shapes)
        group["along"].add(along)
        group["centres"].append((centre_y if along == "y" else centre_x) * units)
    for message in misplaced:
        report(f"FAIL {message}")
    if misplaced:
        fail(f"{len(misplaced)} of {len(pins)} pins are on no single side of the die")

    # Build the rows
    rows = []
    for (side, name), group in groups.items():
        if len(group["along"]) != 1:
            fail(f"{name} has straps in both directions")
        centres = sorted(group["centres"])
        rows.append((SIDE_ORDER.index(side), centres[0], side, name, "/".join(sorted(group["layers"])),
                     len(centres), group["along"].pop(), centres[0] / units, centres[-1] / units))
    rows.sort(key=lambda row: (row[0], row[1], row[3]))

    # Write the table
    temporary = csv_path + ".new"
    with open(temporary, "w") as table:
        table.write(f"# Generated by scripts/pin_table.py from {def_path}; do not edit\n")
        table.write("side,group,layer,count,along,from_um,to_um\n")
        for row in rows:
            side, name, layers, count, along, first, last = row[2:]
            table.write(f"{side},{name},{layers},{count},{along},{first:.2f},{last:.2f}\n")
    os.replace(temporary, csv_path)
    for side in SIDE_ORDER:
        count = sum(row[5] for row in rows if row[2] == side)
        noun = "strap" if side == "core" else "pin"
        report(f"{side}: {count} {noun}{'' if count == 1 else 's'}")
    report(f"wrote {len(rows)} groups to {csv_path}")


if __name__ == "__main__":
    main()
