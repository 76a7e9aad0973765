#!/usr/bin/env bash
# ============================================================================
# bad_expect.sh : show the bench failing on a corrupted expect file
# ============================================================================

set -euo pipefail

usage() {
  cat <<'EOF'
usage: tests/bench/bad_expect.sh [-f FILELIST] [-d CASEDIR] [-p PLUSARGS] CASE [RECORD [BIT]]
  Copies the case to build/bench/bad/, inverts bit BIT (default 0) of expected
  record RECORD (default 0) and runs the bench on the copy. Exits 0 only when
  the bench reports that record as differing.
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

run_options=()
case_root=tests/cases
while getopts "f:d:p:h" option; do
  case $option in
    f) run_options+=(-f "$OPTARG") ;;
    p) run_options+=(-p "$OPTARG") ;;
    d) case_root=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[[ $# -ge 1 ]] || usage

name=$1
record=${2:-0}
bit=${3:-0}

# ============================================================================
# Corrupted copy
# ============================================================================

bad_root=build/bench/bad
rm -rf "${bad_root:?}/$name"
mkdir -p "$bad_root"
cp -r "$case_root/$name" "$bad_root/$name"

python3 - "$bad_root/$name/expect.hex" "$record" "$bit" <<'EOF'
import sys

path, record, bit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
lines = open(path).read().splitlines()
index = -1
for number, line in enumerate(lines):
    word = line.split("//")[0].strip()
    if not word:
        continue
    index += 1
    if index != record:
        continue
    value = int(word, 16)
    kind = (value >> 60) & 0xF
    if bit > 64 or (kind == 3 and 23 <= bit <= 34):
        sys.exit(f"bit {bit} of record {record} is not compared by the bench")
    lines[number] = "%020x" % (value ^ (1 << bit))
    print(f"record {record}: {word} -> {lines[number]}")
    break
else:
    sys.exit(f"{path} has no record {record}")
open(path, "w").write("\n".join(lines) + "\n")
EOF

# ============================================================================
# Run on the copy
# ============================================================================

log_dir=$bad_root/logs
if tests/bench/run.sh "${run_options[@]}" -d "$bad_root" -o "$log_dir" "$name"; then
  echo "bad_expect.sh: the bench passed a corrupted expect file" >&2
  exit 1
fi
if ! grep -q "BENCH FAIL cycle [0-9]*: record $record differs" "$log_dir/$name.log"; then
  echo "bad_expect.sh: the bench failed, but not on record $record" >&2
  exit 1
fi
echo "bad_expect.sh: the bench failed on record $record as it should"
