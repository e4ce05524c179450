#!/usr/bin/env bash
# The urgent-port revision's bench against mutants of urgent_settle, on which the two-cycle paths
# from URGENT rest. The project's bench build binds tb/urgent_load_monitor.sv into the design, so the
# runs hold the override off in the cycle after each recorded load of URGENT. Arguments: the patched source tree, a work folder, then mutant patches (-p1 on
# the tree). A copy with no patch must pass the runs below; each mutant must fail at least one of
# them on a grant against the model (a MISMATCH line). Prints a line per copy and exits 1 when the
# copy with no patch fails, a mutant survives, or a copy can't be patched, built or run to a verdict.
set -uo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 SOURCE_TREE WORK_FOLDER MUTANT.patch..."
  exit 2
fi
src=$1
work=$2
shift 2
runs=("+test=urgent_settle_cycle" "+test=urgent_mix +seed=1")
period_ns=0.943
status=0

# one copy: name, patch (empty for the copy with no patch); prints its verdict, returns 0 pass,
# 1 a run failed on a grant, 2 anything else
run_copy() {
  local name=$1 patch=$2 dir=$work/$1 k=0 failed=0 first="" args log
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -R "$src" "$dir/src"
  if [ -n "$patch" ] && ! patch -p1 -d "$dir/src" --forward --batch --fuzz=0 < "$patch" > "$dir/patch.log" 2>&1; then
    echo "$name: the patch does not apply (see $dir/patch.log)"
    return 2
  fi
  if ! make --no-print-directory -C "$dir/src" BUILD="$dir/build" bench-build > "$dir/build.log" 2>&1; then
    echo "$name: the bench does not build (see $dir/build.log)"
    return 2
  fi
  for args in "${runs[@]}"; do
    log=$dir/run$k.log
    k=$((k + 1))
    timeout 300 "$dir/build/tb/verilator/Vartery_xbar_tb" $args +period_ns=$period_ns +verilator+quiet > "$log" 2>&1
    if grep -v '^- ' "$log" | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
      continue
    elif grep -q 'BENCH FAIL' "$log" && grep -q '^MISMATCH' "$log"; then
      failed=1
      [ -n "$first" ] || first="$args: $(grep -m1 '^MISMATCH' "$log")"
    else
      echo "$name: $args ended with neither a pass nor a grant against the model (see $log)"
      return 2
    fi
  done
  # the runs must have judged the writes at the load cycles that the bound monitor records
  if ! grep -q 'URGENT load cycles from the configuration bus' "$dir"/run*.log; then
    echo "$name: no run judged the writes at the recorded load cycles (the load monitor is not bound)"
    return 2
  fi
  if [ $failed -eq 1 ]; then
    echo "$name: caught, $first"
    return 1
  fi
  echo "$name: passes ${runs[*]}"
  return 0
}

# the copies are built and run side by side, each in a folder of its own
mkdir -p "$work"
names=(unmutated)
( run_copy unmutated "" > "$work/unmutated.verdict"; echo $? > "$work/unmutated.code" ) &
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  names+=("$name")
  ( run_copy "$name" "$patch" > "$work/$name.verdict"; echo $? > "$work/$name.code" ) &
done
wait
for name in "${names[@]}"; do
  cat "$work/$name.verdict" 2>/dev/null
  code=$(cat "$work/$name.code" 2>/dev/null || echo 2)
  if [ "$name" = unmutated ]; then
    [ "$code" = 0 ] || status=1
  else
    case $code in
      1) ;;
      0) echo "$name: survived"; status=1 ;;
      *) status=1 ;;
    esac
  fi
done
if [ $status -eq 0 ]; then
  echo "urgent_settle mutants: all $# caught"
else
  echo "urgent_settle mutants: FAIL"
fi
exit $status
