#!/usr/bin/env bash
# Rebuilds both levels and the urgent-port revision to GDS, runs sign-off on each level and
# revision and the project's own checks, keeps going after a failure, and prints one summary line.
# Steps that need nothing from each other run side by side: the partition's sign-off beside the
# top's layout and the revision's change, then the sign-off of both top revisions. SIGNOFF_STEPS
# names steps to run one after another instead.
set -uo pipefail
cd "$(dirname "$0")/.."

# SIGNOFF_GRADE=1g12 runs the same steps for the 1.12 GHz grade (make signoff-1g12): its copy of
# the tree, built by the copy's own make in build/1g12/build, and its sign-off configurations
# signoff/*_1g12.toml. Empty, the release at 943 ps.
grade=${SIGNOFF_GRADE:-}
case $grade in
  '')
    mk=(make)
    build=build
    config=""
    out=build/signoff_steps ;;
  1g12)
    mk=(make --no-print-directory -C build/1g12/src BUILD="$PWD/build/1g12/build")
    build=$PWD/build/1g12/build
    config=_1g12
    out=build/1g12/signoff_steps ;;
  *)
    echo "SIGNOFF_GRADE is empty or 1g12, not ${grade}"
    exit 2 ;;
esac
mkdir -p "$out"
rm -f "$out"/*.status
source scripts/steps.sh
# threads of sign-off: the partition's run shares the cores with the top's layout (8 threads),
# and the two top runs share them with each other
slice_jobs=${SIGNOFF_SLICE_JOBS:-6}
top_jobs=${SIGNOFF_JOBS:-7}
# SIGNOFF_RELEASE=1 applies the release bars to the three sign-off runs, for a release. A
# release compares the figures with runs/signoff.csv, which an earlier run wrote (--record).
release=(--record)
case ${SIGNOFF_RELEASE:-0} in
  0) ;;
  1) release=(--release) ;;
  *) echo "SIGNOFF_RELEASE is 0 or 1, not ${SIGNOFF_RELEASE}"; exit 2 ;;
esac

ECO_SIGNOFF=$build/signoff/artery_xbar_eco

run_step() {
  local step_name=$1
  case $step_name in
    grade_src)
      # the grade's copy of the tree, with its period and budgets (scripts/grade_tree.py)
      step "$step_name" make grade-${grade}-src ;;
    slice_layout)
      step "$step_name" "${mk[@]}" gds ;;
    slice_signoff)
      step "$step_name" signoff_verdict "$out/$step_name" PASS signoff/port_slice$config.toml -j "$slice_jobs" "${release[@]}" \
        --out "$build/signoff/port_slice" ;;
    top_layout)
      step "$step_name" "${mk[@]}" top-gds abstract ;;
    eco_layout)
      # the urgent-port revision: the scripted change of the routed top, its GDS and its proof
      step "$step_name" "${mk[@]}" eco-gds eco-equiv-layout ;;
    top_signoff)
      step "$step_name" signoff_verdict "$out/$step_name" PASS signoff/artery_xbar$config.toml -j "$top_jobs" "${release[@]}" \
        --out "$build/signoff/artery_xbar" ;;
    eco_signoff)
      step "$step_name" signoff_verdict "$out/$step_name" PASS signoff/artery_xbar${config}_eco.toml -j "$top_jobs" "${release[@]}" \
        --out "$ECO_SIGNOFF" ;;
    flat_timing)
      step "$step_name" "${mk[@]}" flat-timing ;;
    eco_flat_timing)
      # the revision spends the allocator's reserve, so none is asked of it
      step "$step_name" "${mk[@]}" flat-timing FLAT="$build/eco_flat" FLAT_CONSTRAINTS="$build/eco/src/constraints/artery_xbar" \
        FLAT_ALLOCATOR_RESERVE=0 \
        FLAT_TOP_NETLIST=$ECO_SIGNOFF/layout/final.v FLAT_TOP_SPEF_SS=$ECO_SIGNOFF/parasitics/SS.spef \
        FLAT_TOP_SPEF_FF=$ECO_SIGNOFF/parasitics/FF.spef ;;
    targets)
      step "$step_name" "${mk[@]}" check-targets \
        TARGETS_SLICE_LIMITS=signoff/port_slice$config.limits.toml TARGETS_TOP_LIMITS=signoff/artery_xbar$config.limits.toml ;;
    eco_targets)
      step "$step_name" "${mk[@]}" check-targets TARGETS="$build/eco_targets" TARGETS_TOP_RUN=$ECO_SIGNOFF TARGETS_REVISION_RUN=$ECO_SIGNOFF \
        TARGETS_SLICE_LIMITS=signoff/port_slice$config.limits.toml TARGETS_TOP_LIMITS=signoff/artery_xbar$config.limits.toml ;;
    scan_shift)
      # the chains of the routed netlists, hold buffers included
      step "$step_name" "${mk[@]}" scan-shift-slice scan-shift-top \
        SCAN_SLICE_NETLIST="$build/port_slice/port_slice.final.v" SCAN_TOP_NETLIST="$build/artery_xbar/artery_xbar.final.v" ;;
    eco_scan_shift)
      # the revision's chains, with its new flops stitched in
      step "$step_name" "${mk[@]}" scan-shift-top SCAN_SHIFT="$build/eco_scanshift" \
        SCAN_SLICE_NETLIST="$build/port_slice/port_slice.final.v" SCAN_TOP_NETLIST="$build/artery_xbar_eco/artery_xbar.final.v" \
        SCAN_TOP_REPORT="$build/artery_xbar_eco/reports/scan_chains.rpt" ;;
    hold_census)
      # hold buffers of both levels by stage and class, with their power on sign-off's workload
      step "$step_name" "${mk[@]}" hold-census hold-census-case ;;
    hold_correlation)
      # each level's last hold repair read by the flow against sign-off's hold at FF
      step "$step_name" "${mk[@]}" hold-correlation hold-correlation-case ;;
    xcheck)
      step "$step_name" "${mk[@]}" xcheck ;;
    eco_xcheck)
      step "$step_name" "${mk[@]}" eco-xcheck ;;
    eco_mutants)
      # the two-cycle paths from URGENT: the revision's bench against mutants of urgent_settle,
      # the proof, and the cases of both
      step "$step_name" "${mk[@]}" eco-urgent-checks ;;
    allocator_loop)
      # the allocator loop's table from the trial netlist to the revision (runs/allocator_loop.rst)
      step "$step_name" "${mk[@]}" allocator-loop ;;
    own_cases)
      # the chain report is rewritten in the clock tree stage, so the scan case breaks the routed netlist
      step "$step_name" "${mk[@]}" check-floorplan-case scan-shift-case xcheck-case flat-timing-case check-targets-case \
        region-lookup-equiv region-lookup-equiv-case ott-lists ott-lists-case bench-mutants-case \
        reset-crossing reset-crossing-case SCAN_SLICE_NETLIST="$build/port_slice/port_slice.final.v" ;;
    handoff)
      step "$step_name" "${mk[@]}" handoff handoff-urgent ;;
    *)
      echo "unknown step $step_name"
      echo FAIL >"$out/$step_name.status" ;;
  esac
}

# counts a step that ran in a background lane
absorb() {
  if [ "$(cat "$out/$1.status" 2>/dev/null)" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

# each argument is a lane of steps joined by '+', run in order; the lanes run side by side
together() {
  local lane name pids=()
  for lane in "$@"; do
    ( for name in ${lane//+/ }; do run_step "$name"; done ) &
    pids+=($!)
  done
  wait "${pids[@]}"
  for lane in "$@"; do
    for name in ${lane//+/ }; do absorb "$name"; done
  done
}

if [ -n "${SIGNOFF_STEPS:-}" ]; then
  for name in $SIGNOFF_STEPS; do together "$name"; done
else
  if [ -n "$grade" ]; then
    together grade_src
  fi
  together slice_layout
  together slice_signoff top_layout+eco_layout
  together top_signoff eco_signoff
  for name in flat_timing eco_flat_timing allocator_loop targets eco_targets hold_census hold_correlation scan_shift eco_scan_shift xcheck \
      eco_xcheck eco_mutants own_cases handoff; do
    together "$name"
  done
fi

summary
