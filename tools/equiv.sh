#!/bin/bash
# =============================================================================
# equiv.sh : eqcheck proof of a netlist against the RTL or a netlist
# =============================================================================

set -euo pipefail

netlist=$1
out=$2
shift 2
top=astragal_jrx

# With JRX_GOLDEN set, the golden is that netlist (the register polarity
# step's) and registers are paired one to one, because layout keeps the
# instance of every register. Otherwise the golden is written from the RTL
# and registers are matched freely.
golden=${JRX_GOLDEN:-}

# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in
# its working folder, so it runs in the real folder with its inputs below it.
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")
netlist=$(realpath "$netlist")

libs=()
for lib in $JRX_LIBS; do
  libs+=(--lib "$lib")
done
sources=()
for source in "$@"; do
  sources+=("$JRX_ROOT/$source")
done

# -----------------------------------------------------------------------------
# Reference and netlists without the scan outputs
# -----------------------------------------------------------------------------
gatesyn ref --top "$top" -G TRIGGER_STAGES="$TRIGGER_STAGES" "${libs[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# The chains are stitched to scan_out in the layout and the RTL ties it low, so
# the output becomes an inner wire of each netlist's copy.
without_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"\boutput(\s*\[15:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text[header_end:])
if header == text[:header_end] or body == text[header_end:]:
    sys.exit("equiv.sh: scan_out not found in the netlist")
open(sys.argv[2], "w").write(header + body)
EOF
}

without_scan_out "$netlist" "$work/in/net.v"
if [ -n "$golden" ]; then
  without_scan_out "$(realpath "$golden")" "$work/in/golden.v"
else
  cp -r "$JRX_STAGES" "$work/in/stages"
fi

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# Undriven nets and x in the RTL let either value pass, so they are listed
# with the proof. Crossings and glitches are left to the sign-off checks.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

quoted() {
  local item list=""
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}

if [ -n "$golden" ]; then
  claim="registers paired with $golden"
  cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted $JRX_LIBS)
registers: paired
clock: $(quoted $JRX_CLOCKS)
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
report_json: 'report.json'
budget_wall_s: 1800
threads: $JRX_THREADS
EOF
else
  claim="$golden_x x in the RTL"
  cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted $JRX_LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $JRX_CLOCKS)
hints: ['in/stages']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
report_json: 'report.json'
budget_wall_s: 1800
threads: $JRX_THREADS
EOF
fi

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.log" 2>&1 || status=$?
grep -h "Verdict" "$work/eqcheck.log" || tail -n 20 "$work/eqcheck.log"
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status, log $out/eqcheck.log)"
  exit 1
fi
echo "equivalence: PASS ($claim)"
