#!/usr/bin/env bash
# ============================================================================
# run.sh : build the top-level bench and run its cases
# ============================================================================

set -euo pipefail

usage() {
  cat <<'EOF'
usage: tests/bench/run.sh [-f FILELIST] [-d CASEDIR] [-p PLUSARGS] [-o LOGDIR] [-b BUILDDIR] [CASE ...]
  -f FILELIST  design sources, one a line (default: "files" of design.json)
  -d CASEDIR   folder that holds the case folders (default: tests/cases)
  -p PLUSARGS  more plusargs for every run
  -o LOGDIR    where run logs go (default: build/bench/logs)
  -b BUILDDIR  where the bench is built (default: build/bench/obj)
  CASE         case names (default: every case in CASEDIR)
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

file_list=""
case_root=tests/cases
plusargs=""
log_dir=build/bench/logs
build_dir=build/bench/obj
while getopts "f:d:p:o:b:h" option; do
  case $option in
    f) file_list=$OPTARG ;;
    d) case_root=$OPTARG ;;
    p) plusargs=$OPTARG ;;
    o) log_dir=$OPTARG ;;
    b) build_dir=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))

# ============================================================================
# Design sources
# ============================================================================

mkdir -p "$build_dir" "$log_dir"

sources=()
includes=()
if [[ -n $file_list ]]; then
  mapfile -t sources < <(grep -v '^\s*\(#\|$\)' "$file_list")
else
  [[ -f design.json ]] || { echo "run.sh: design.json not found, give -f FILELIST" >&2; exit 1; }
  mapfile -t sources < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  mapfile -t includes < <(python3 -c 'import json; [print("-I" + d) for d in json.load(open("design.json")).get("inc") or []]')
fi
[[ ${#sources[@]} -gt 0 ]] || { echo "run.sh: no design source" >&2; exit 1; }

# The memory wrappers hold macros, whose models are kept apart, and the clock
# gate wrapper holds a kit cell, whose model is read as a library.
for model in models/*.v; do
  [[ -f $model ]] && sources+=("$model")
done
cell_library=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v \
  2> /dev/null | head -1 || true)
[[ -f $cell_library ]] || { echo "run.sh: the kit's sequential cell models were not found" >&2; exit 1; }

# ============================================================================
# Build
# ============================================================================

verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps \
  --top-module siaya_cot_tb -Mdir "$build_dir" \
  "${includes[@]}" tb/siaya_cot_tb.sv "${sources[@]}" -v "$cell_library" > "$build_dir/build.log" 2>&1 \
  || { tail -20 "$build_dir/build.log"; echo "run.sh: build failed" >&2; exit 1; }

# ============================================================================
# Runs
# ============================================================================

cases=("$@")
if [[ ${#cases[@]} -eq 0 ]]; then
  for folder in "$case_root"/*/; do
    [[ -f $folder/stim.hex ]] && cases+=("$(basename "$folder")")
  done
fi
[[ ${#cases[@]} -gt 0 ]] || { echo "run.sh: no case to run" >&2; exit 1; }

failed=0
printf '%-24s %-8s %9s\n' case verdict seconds
for name in "${cases[@]}"; do
  log=$log_dir/$name.log
  start=$(date +%s%N)
  status=0
  timeout 300 "$build_dir/Vsiaya_cot_tb" +test="$name" +case_dir="$case_root/$name" $plusargs \
    +period_ns=1.111 > "$log" 2>&1 || status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # Lines that begin with "- " are the simulator's own closing report.
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-24s %-8s %5d.%03d\n' "$name" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000))
  if [[ $verdict == FAIL ]]; then
    grep -v '^- ' "$log" | grep -m 3 -A 2 --no-group-separator 'BENCH FAIL' | sed 's/^/    /' || tail -3 "$log" | sed 's/^/    /'
  fi
done
exit $failed
