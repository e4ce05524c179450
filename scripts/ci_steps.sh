#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and prints one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# the function checks need no layout, so they run beside the flow
steps=${CI_STEPS:-function_top function_slice place_slice equiv_slice early_slice early_top floorplan scan_shift xcheck}
background=""
if [[ " $steps " == *" function_top "* ]]; then
  steps=${steps//function_top/}
  echo "=== function_top (in the background)"
  background_start=$SECONDS
  signoff_verdict "$out/function_top" "PASS|OPEN|PARTIAL" signoff/artery_xbar.toml \
    --only lock,design,bench,mutants,coverage --out "$out/signoff_function_top" -j 4 >"$out/function_top.log" 2>&1 &
  background=$!
fi

for step_name in $steps; do
  case $step_name in
    function_slice)
      step "$step_name" signoff_verdict "$out/$step_name" "PASS|OPEN|PARTIAL" signoff/port_slice.toml \
        --only lock,design,bench --out "$out/signoff_function_slice" ;;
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
    *)
      echo "unknown step $step_name"
      failed=$((failed + 1)) ;;
  esac
done

if [ -n "$background" ]; then
  if wait "$background"; then
    passed=$((passed + 1))
    echo "ok   function_top ($((SECONDS - background_start)) s)"
  else
    failed=$((failed + 1))
    failures+=(function_top)
    echo "FAIL function_top ($((SECONDS - background_start)) s)"
    tail -n 30 "$out/function_top.log"
  fi
fi

summary
