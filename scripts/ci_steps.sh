#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and prints one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# the function checks need no layout, so they run beside the flow: the top's, and the urgent-port
# revision's on its patched copy of the tree
steps=${CI_STEPS:-function_top function_eco function_slice bench place_slice equiv_slice early_slice early_top floorplan scan_shift xcheck region_lookup ott_lists bench_mutants reset_crossing hold_census grade_early}
background_names=()
background_pids=()
background_starts=()
if [[ " $steps " == *" function_top "* ]]; then
  steps=${steps//function_top/}
  echo "=== function_top (in the background)"
  background_names+=(function_top)
  background_starts+=($SECONDS)
  signoff_verdict "$out/function_top" "PASS|OPEN|PARTIAL" signoff/artery_xbar.toml \
    --only lock,design,bench,mutants,coverage --out "$out/signoff_function_top" -j 4 >"$out/function_top.log" 2>&1 &
  background_pids+=($!)
fi
if [[ " $steps " == *" function_eco "* ]]; then
  steps=${steps//function_eco/}
  echo "=== function_eco (in the background)"
  background_names+=(function_eco)
  background_starts+=($SECONDS)
  { make eco-src && signoff_verdict "$out/function_eco" "PASS|OPEN|PARTIAL" signoff/artery_xbar_eco.toml \
    --only lock,design,bench --out "$out/signoff_function_eco" -j 2; } >"$out/function_eco.log" 2>&1 &
  background_pids+=($!)
fi

for step_name in $steps; do
  case $step_name in
    function_slice)
      step "$step_name" signoff_verdict "$out/$step_name" "PASS|OPEN|PARTIAL" signoff/port_slice.toml \
        --only lock,design,bench --out "$out/signoff_function_slice" ;;
    bench)
      # every testbench run, the reset and restart sweeps among them, which sign-off's bench leaves out
      step "$step_name" make bench ;;
    place_slice)
      step "$step_name" make place-slice-checked ;;
    equiv_slice)
      step "$step_name" make equiv-slice ;;
    early_slice)
      step "$step_name" make early-slice ;;
    early_top)
      # CI routes no partition, so the top's constraints are judged against the placed one's views
      step "$step_name" make early-top ABSTRACT_SOURCE="$PWD/build/port_slice/6_place.odb" ;;
    floorplan)
      step "$step_name" make check-floorplan ;;
    scan_shift)
      step "$step_name" make scan-shift-slice scan-shift-case ;;
    xcheck)
      step "$step_name" make xcheck xcheck-case ;;
    region_lookup)
      step "$step_name" make region-lookup-equiv region-lookup-equiv-case ;;
    ott_lists)
      # the unit bench of the manager-side table's order lists, and the mutants that it must reject
      step "$step_name" make ott-lists ott-lists-case ;;
    bench_mutants)
      # the testbench, built on a mutant copy of the RTL, must fail each listed run
      step "$step_name" make bench-mutants-case ;;
    reset_crossing)
      # the case first, so that the check is seen to list its bad copy whatever it finds in the RTL
      step "$step_name" make reset-crossing-case reset-crossing ;;
    hold_census)
      # bad inputs of the hold census and correlation; both need routed stages and sign-off's runs
      step "$step_name" make hold-census-case hold-correlation-case ;;
    grade_early)
      # the 1.12 GHz grade: its copy of the tree, its placed partition and synthesized top, and
      # sign-off's lock and early checks of both levels (signoff/*_1g12.toml)
      step "$step_name" make grade-1g12-early-placed ;;
    *)
      echo "unknown step $step_name"
      failed=$((failed + 1)) ;;
  esac
done

for index in "${!background_pids[@]}"; do
  name=${background_names[$index]}
  if wait "${background_pids[$index]}"; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - background_starts[index])) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - background_starts[index])) s)"
    tail -n 30 "$out/$name.log"
  fi
done

summary
