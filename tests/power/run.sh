#!/usr/bin/env bash
# ============================================================================
# run.sh : count macro accesses in the workload run
# ============================================================================

set -euo pipefail

if [[ $# -gt 2 || ${1:-} == -h ]]; then
  echo "usage: tests/power/run.sh [TREE] [BUILDDIR]" >&2
  echo "  TREE      source tree to simulate (default: this repository)" >&2
  echo "  BUILDDIR  build and log folder (default: TREE/build/power)" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
tree=$(cd "${1:-$here/../..}" && pwd)
build=${2:-$tree/build/power}
mkdir -p "$build"
build=$(cd "$build" && pwd)

# ============================================================================
# Sources
# ============================================================================

[[ -f $tree/design.json && -x $tree/tests/bench/run.sh ]] \
  || { echo "run.sh: $tree holds no design.json or tests/bench/run.sh" >&2; exit 1; }

python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' \
  "$tree/design.json" > "$build/files.f"
echo "$here/cot_macro_monitor.sv" >> "$build/files.f"

# ============================================================================
# Workload run
# ============================================================================

counts=$build/counts.tsv
rm -f "$counts"
"$tree/tests/bench/run.sh" -f "$build/files.f" -b "$build/obj" -o "$build/logs" \
  -p "+macro_counts=$counts" workload \
  || { echo "run.sh: the workload bench failed, see $build/obj/build.log and $build/logs" >&2; exit 1; }

# ============================================================================
# Count table
# ============================================================================

instances=(
  u_softbit_store.u_buffer_a
  u_softbit_store.u_buffer_b
  u_map_engine.u_map
  u_map_engine.u_sfc
  u_polar_decoder.u_chan_bank
  "u_polar_decoder.gen_path_bank[0].u_path_bank"
  "u_polar_decoder.gen_path_bank[1].u_path_bank"
  "u_polar_decoder.gen_path_bank[2].u_path_bank"
  "u_polar_decoder.gen_path_bank[3].u_path_bank"
)

[[ -s $counts ]] || { echo "run.sh: the monitor wrote no $counts" >&2; exit 1; }
for name in "${instances[@]}"; do
  rows=$(awk -F'\t' -v name="$name" '$1 == name && NF == 8 {
    complete = 1
    for (field = 3; field <= 8; field++) if ($field !~ /^[0-9]+$/) complete = 0
    if (complete) print
  }' "$counts" | wc -l)
  [[ $rows -eq 1 ]] || { echo "run.sh: $counts has $rows complete rows for $name, not 1" >&2; exit 1; }
done
[[ $(wc -l < "$counts") -eq $((${#instances[@]} + 1)) ]] \
  || { echo "run.sh: $counts holds rows for other instances" >&2; exit 1; }

grep '^FIGURE cycles' "$build/logs/workload.log"
column -t -s $'\t' "$counts"
