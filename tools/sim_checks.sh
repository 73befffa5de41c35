#!/bin/bash
# Four-state simulation runs
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: tools/sim_checks.sh rtl|netlist WORK_FOLDER TOP SOURCE... [+PLUSARG...]" >&2
    exit 2
fi
kind=$1
work=$2
top=$3
shift 3
sim=${SIM:-poppy}
threads=4
seed=1
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Check the simulator
if ! command -v "$sim" > /dev/null; then
    echo "sim_checks: simulator $sim not found" >&2
    exit 2
fi

# Pick the cell models
# The kit's functional models run without delays. Timing checks stay off, because the netlist has no SDF.
options=(sim --threads "$threads" --seed "$seed" --cache "$work/cache" --top "$top" --timescale 1ns/1ps)
options+=(-DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v")
case $kind in
    rtl) ;;
    netlist) options+=(-nospecify +no_notifier) ;;
    *) echo "sim_checks: unknown kind $kind" >&2; exit 2 ;;
esac

# Run in four states from X
mkdir -p "$work"
echo "sim_checks: $sim ${options[*]} $*"
exec "$sim" "${options[@]}" "$@"
