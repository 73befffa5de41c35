#!/usr/bin/env python3
# Hand-off constraints read-back against sign-off

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

TOLERANCE_NS = 0.010


def report(message):
    print(f"handoff-sdc: {message}", flush=True)


def fail(message):
    report(f"FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read sign-off's figures
# The report must come from a run on this layout and these constraints, so its recorded inputs
# must hold the DEF being handed off and the source SDCs as they stand.
def signoff_figures(path, layout, sources):
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    with open(path) as handle:
        data = json.load(handle)
    inputs = data.get("inputs", {})
    layout_hash = sha256(layout)
    judged = [name for name, value in inputs.items() if name.endswith(".def") and value == layout_hash]
    if not judged:
        fail(f"{path} did not judge {layout}: its layout inputs are {[n for n in inputs if n.endswith('.def')]}")
    for source in sources:
        if inputs.get(source) != sha256(source):
            fail(f"{path} did not time {source} as it stands")
    report(f"sign-off figures from {path} (verdict {data.get('verdict')}, layout {judged[0]})")
    return data.get("figures", {})


# Check that an SDC stands alone
# Every command must be an SDC command with no Tcl variable, the clocks must be propagated, and
# every budget that counts from a mean arrival in the source must name its reference pin.
def stand_alone(path, source):
    problems = []
    with open(path) as handle:
        commands = [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    with open(source) as handle:
        source_text = handle.read()
    for command in commands:
        if not re.match(r"(set|create)_\w+\s", command) or "$" in re.sub(r"\{[^{}]*\}", "", command):
            problems.append(f"not a plain SDC command: {command[:80]}")
    if not any(command.startswith("set_propagated_clock ") for command in commands):
        problems.append("no set_propagated_clock")
    budgets = len(re.findall(r"^\s*set_(?:input|output)_delay\s.*\{\*\}\$", source_text, re.M))
    referenced = sum(1 for command in commands if re.match(r"set_(input|output)_delay\s.*-reference_pin\s", command))
    if referenced != budgets:
        problems.append(f"{referenced} budgets name a reference pin, {budgets} count from a mean arrival in {source}")
    for problem in problems:
        report(f"FAIL {os.path.basename(path)}: {problem}")
    if not problems:
        report(f"{os.path.basename(path)} stands alone, {referenced} of {budgets} budgets name their reference pin")
    return not problems


# Time one mode at one corner in a session of its own
def read_back(args, mode, corner):
    log = os.path.join(args.work, f"sdc_{mode}_{corner}.log")
    report(f"reading {mode} at {corner} back, log in {log}")
    env = dict(os.environ, HANDOFF_DIR=args.handoff, SDC_DIR=args.sdc_dir or args.handoff, CHECK_MODE=mode, CHECK_CORNER=corner,
               LIB_FILES=os.path.join(args.lib_dir, f"sky130_fd_sc_hd__{corner}.lib"),
               ADDITIONAL_LIBS=" ".join(args.extra_lib))
    command = [args.sta, "-no_init", "-threads", str(args.threads), "-exit", args.script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"{mode} at {corner}: the timer did not start: {error}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode:
        fail(f"{mode} at {corner}: the timer stopped with exit code {result.returncode}, see {log}")
    reading = text.split("Read-back: reading", 1)[-1].split("Read-back: constraints read", 1)
    if len(reading) != 2:
        fail(f"{mode} at {corner}: the constraints were not read, see {log}")
    warnings = [line for line in reading[0].splitlines() if re.match(r"(Warning|Error)", line)]
    if warnings:
        fail(f"{mode} at {corner}: reading the SDC gave {len(warnings)} messages, the first: {warnings[0]}")
    found = re.search(rf"^Read-back: {mode} {corner} setup (\S+) hold (\S+)$", text, re.M)
    if not found:
        fail(f"{mode} at {corner}: no slack in {log}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--sdc-dir")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--modes", nargs="+")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--extra-lib", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--script", default="scripts/read_handoff_sdc.tcl")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Take every source's mode unless the caller names some
    named = {}
    for source in args.source:
        found = re.fullmatch(r"xcor_(\w+)\.sdc", os.path.basename(source))
        if not found:
            fail(f"source {source} is not named xcor_MODE.sdc")
        if found.group(1) in named:
            fail(f"sources {named[found.group(1)]} and {source} give the same mode")
        named[found.group(1)] = source
    args.modes = args.modes or list(named)
    if not args.modes:
        fail("no mode to read back: give --source for each")
    report(f"modes {', '.join(args.modes)} at {', '.join(args.corners)}")

    figures = signoff_figures(args.report, args.layout, args.source)
    standing = True
    for mode in args.modes:
        if mode not in named:
            fail(f"no source SDC for mode {mode} among {args.source}")
        standing &= stand_alone(os.path.join(args.sdc_dir or args.handoff, f"xcor_{mode}.sdc"), named[mode])
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            setup, hold = read_back(args, mode, corner)
            keys = [f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns"]
            missing = [key for key in keys if key not in figures]
            if missing:
                fail(f"the sign-off report has no figure {missing[0]}")
            signoff_setup, signoff_hold = (float(figures[key]) for key in keys)
            rows.append((mode, corner, setup, signoff_setup, hold, signoff_hold))
            report(f"{mode} at {corner}: setup {setup:.4f} ns, hold {hold:.4f} ns")

    # Print the table
    width = max(6, *map(len, args.modes))
    header = f"{'mode':{width}} {'corner':13} {'setup':>9} {'sign-off':>9} {'diff ps':>8} {'hold':>9} {'sign-off':>9} {'diff ps':>8}"
    lines = [header]
    missed = 0
    for mode, corner, setup, signoff_setup, hold, signoff_hold in rows:
        setup_diff = setup - signoff_setup
        hold_diff = hold - signoff_hold
        off = abs(setup_diff) > TOLERANCE_NS or abs(hold_diff) > TOLERANCE_NS
        missed += off
        lines.append(f"{mode:{width}} {corner:13} {setup:9.4f} {signoff_setup:9.4f} {setup_diff * 1000:8.1f} "
                     f"{hold:9.4f} {signoff_hold:9.4f} {hold_diff * 1000:8.1f}{'  FAIL' if off else ''}")
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if missed:
        fail(f"{missed} of {len(rows)} rows differ from sign-off by more than {TOLERANCE_NS * 1000:.0f} ps")
    if not standing:
        fail("the slacks agree, but a constraint file does not stand alone")
    report(f"PASS, {len(rows)} rows within {TOLERANCE_NS * 1000:.0f} ps of sign-off")


if __name__ == "__main__":
    main()
