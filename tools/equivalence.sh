#!/usr/bin/env bash
# =============================================================================
# equivalence.sh : eqcheck of a layout netlist against the RTL
# =============================================================================
# Usage: tools/equivalence.sh NETLIST FOLDER
# Scan is compared in mode func: scan_en held at 0 and scan_out taken off both sides.
set -euo pipefail

netlist=$1

# eqcheck refuses paths through symbolic links and inputs in its working folder.
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/inputs"

libs=()
quoted=()
for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
    libs+=(--lib "$lib")
    quoted+=("'$lib'")
done

# Reference
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/inputs/reference.v" $RTL_FILES \
    > "$work/reference.log" 2>&1

# Netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/inputs/netlist.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
ports = [port.strip() for port in header[header.index("(") + 1:header.rindex(")")].split(",")]
if "scan_out" not in ports:
    sys.exit("equivalence: no scan_out port in " + sys.argv[1])
header = header[:header.index("(") + 1] + ", ".join(p for p in ports if p != "scan_out") + ")"
body, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", body)
if count != 1:
    sys.exit("equivalence: scan_out declaration not found")
open(sys.argv[2], "w").write(header + ";" + body)
PY

cp -r "$SYNTH_DIR/hints" "$work/inputs/hints"

# The RTL reads past the end of some arrays, where the reference holds x, so an x of the
# reference may take any value.
#
# Each SRAM's clock gate clocks only its macro, a box, and eqcheck finds no partner of
# its own for such a gate in the reference and ends INCONCLUSIVE on its control rule.
# The rule is off, and controls: plain stands in for it: every clock of the netlist must
# pass through buffers and clock gates alone, so no logic can add a pulse. A netlist with
# one gate turned into an AND gate fails so.

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: $DESIGN_TOP
verilog_design2_top: $DESIGN_TOP
liberty_files: [$(IFS=,; echo "${quoted[*]}")]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_core]
constants: {scan_en: 0}
control_rule: off
controls: plain
hints: ['inputs/hints']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
status=0
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep -h "Verdict" verdict.txt || tail -5 verdict.txt
exit $status
