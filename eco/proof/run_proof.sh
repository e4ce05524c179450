#!/usr/bin/env bash
# Runs the proof of the two-cycle paths from URGENT on a patched source tree of the urgent-port
# revision. Arguments: the tree and a work folder. Prints the verdict line and exits 0 only on a
# proof (PASS); a counterexample, an error or no answer within the time-out fails.
set -uo pipefail
if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE_TREE WORK_FOLDER"
  exit 2
fi
src=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
command -v sby > /dev/null || { echo "urgent proof: sby not found"; exit 2; }
rm -rf "$work"
mkdir -p "$work"
cp "$here/urgent_multicycle.sby" "$here/urgent_multicycle_miter.sv" "$work/"
cp "$src/rtl/top/config_bus.v" "$src/rtl/top/class_arbiter.v" "$src/rtl/lib/sync_2ff.v" "$work/" || exit 2
python3 "$here/seen_copy.py" "$work/config_bus.v" "$work/config_bus_seen.v" || exit 2
cd "$work"
timeout 1800 sby -f urgent_multicycle.sby > sby.log 2>&1
code=$?
verdict=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' sby.log | tail -1)
grep -E 'Assert failed' sby.log | head -3
if [ $code -eq 0 ] && [ "$verdict" = "DONE (PASS, rc=0)" ]; then
  echo "urgent proof: PASS, the revision equals its copy with URGENT unknown for a cycle after each load"
  exit 0
fi
echo "urgent proof: FAIL (${verdict:-no verdict, exit $code}; see $work/sby.log)"
exit 1
