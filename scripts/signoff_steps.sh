#!/usr/bin/env bash
# rebuilds both levels to GDS, runs sign-off on each and the project's own checks, keeps going
# after a failure, and prints one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
mkdir -p "$out"
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-8}

steps=${SIGNOFF_STEPS:-slice_layout slice_signoff top_layout top_signoff flat_timing targets scan_shift xcheck own_cases handoff}
for step_name in $steps; do
  case $step_name in
    slice_layout)
      step "$step_name" make gds ;;
    slice_signoff)
      step "$step_name" signoff_verdict "$out/$step_name" PASS signoff/port_slice.toml -j "$jobs" --record --out build/signoff/port_slice ;;
    top_layout)
      step "$step_name" make top-gds abstract ;;
    top_signoff)
      step "$step_name" signoff_verdict "$out/$step_name" PASS signoff/artery_xbar.toml -j "$jobs" --record --out build/signoff/artery_xbar ;;
    flat_timing)
      step "$step_name" make flat-timing ;;
    targets)
      step "$step_name" make check-targets ;;
    scan_shift)
      # the chains of the routed netlists, hold buffers included
      step "$step_name" make scan-shift-slice scan-shift-top \
        SCAN_SLICE_NETLIST=build/port_slice/port_slice.final.v SCAN_TOP_NETLIST=build/artery_xbar/artery_xbar.final.v ;;
    xcheck)
      step "$step_name" make xcheck ;;
    own_cases)
      step "$step_name" make check-floorplan-case scan-shift-case xcheck-case flat-timing-case check-targets-case ;;
    handoff)
      step "$step_name" make handoff ;;
    *)
      echo "unknown step $step_name"
      failed=$((failed + 1)) ;;
  esac
done

summary
