#!/bin/bash
# Layout netlist against the RTL
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: tools/eqcheck.sh NETLIST_OR_ODB WORK_FOLDER STAGES_FOLDER SRAM_LIBERTY RTL_FILE..." >&2
    exit 2
fi
layout=$(realpath -e "$1")
stages=$(realpath -e "$3")
sram_liberty=$(realpath -e "$4")
mkdir -p "$2"
work=$(realpath -e "$2")
shift 4
sources=()
for file in "$@"; do
    sources+=("$(realpath -e "$file")")
done
cell_liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
threads=8
budget_seconds=1800
synth=${SYNTH:-gatesyn}
pnr=${PNR:-laypnr -no_init -no_splash -threads $threads -exit}
equiv=${EQUIV:-eqcheck}

# Clear the work folder
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# folder with every input one folder below.
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"
cd "$work"
echo "eqcheck: working in $work"

# Copy libraries and synthesis stages
cp "$cell_liberty" in/cells.lib
cp "$sram_liberty" in/sram.lib
cp -r "$stages" in/stages

# Write the layout netlist
case $layout in
    *.odb)
        echo "eqcheck: writing the netlist of $layout"
        printf 'read_db %s\nwrite_verilog in/layout.v\n' "$layout" > in/write_netlist.tcl
        $pnr in/write_netlist.tcl > in/write_netlist.log 2>&1
        ;;
    *)
        cp "$layout" in/layout.v
        ;;
esac

# Remove the scan outputs
# The RTL ties scan_out low and the stitched chains drive it, so the port is compared in neither design.
echo "eqcheck: removing scan_out from the netlist copy"
python3 - in/layout.v in/netlist.v <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+xcor\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit("eqcheck: no module xcor in the netlist")
ports = [port.strip() for port in header[1].split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: the netlist has no port scan_out")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
declaration = re.compile(r"^\s*output\s*(\[[^\]]*\])?\s*scan_out\s*;", re.M)
if not declaration.search(text):
    sys.exit("eqcheck: the netlist does not declare scan_out as an output")
text = declaration.sub(lambda match: f"  wire {match[1] or ''} scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
EOF

# Write the reference
echo "eqcheck: writing the reference from ${#sources[@]} RTL files"
$synth ref --top xcor --lib in/cells.lib --lib in/sram.lib --remove-port scan_out \
    --findings in/findings.txt -o in/reference.v "${sources[@]}"

# Write the job
# Two asynchronous clocks need control_rule off, so glitches and crossings are left to the sign-off checks.
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'xcor'
verilog_design2_top: 'xcor'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_smp', 'clk_host']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget_seconds
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
echo "eqcheck: proving in/netlist.v against in/reference.v, $threads threads, at most $budget_seconds s"
status=0
$equiv --config job.yaml || status=$?
case $status in
    0) echo "eqcheck: PASS, the netlist equals the RTL" ;;
    1) echo "eqcheck: FAIL, the netlist differs from the RTL (report.json, eqcheck.log)" ;;
    *) echo "eqcheck: FAIL, no answer (exit $status, eqcheck.log)" ;;
esac
exit $status
