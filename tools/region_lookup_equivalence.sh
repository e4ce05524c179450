#!/bin/bash
# usage: tools/region_lookup_equivalence.sh REGION_TABLE [WORK_DIR]
# Proves the region table REGION_TABLE (rtl/top/region_table.v, whose lookup compares by trees)
# equivalent to the release 1.0.1 form in tests/cases/region_lookup/region_table_chain.v, whose
# lookup compares by chains: same registers, same outputs in every cycle. Only exit 0 passes:
# eqcheck ends with 1 on a difference and with 2 when it finds no answer.
set -e
candidate=$1
work=${2:-build/tests_equivalence/region_lookup}
threads=4
golden=tests/cases/region_lookup/region_table_chain.v
if [ ! -f "$golden" ] || [ ! -f "$candidate" ]; then
    echo "region lookup equivalence: run from the repository's root with a region table" >&2
    exit 1
fi

# eqcheck refuses paths through symbolic links (build/ is one) and inputs in its working folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.log "$work"/*.json
mkdir -p "$work/in/golden" "$work/in/candidate"
cp "$golden" rtl/lib/clock_gate.v "$work/in/golden/"
cp "$candidate" "$work/in/candidate/region_table.v"
cp rtl/lib/clock_gate.v "$work/in/candidate/"

lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
if [ ! -d "$lib_dir" ]; then
    echo "region lookup equivalence: no cell libraries in $lib_dir" >&2
    exit 1
fi
libs=""
for group in INVBUF SIMPLE AO OA; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz | head -1)"
done
libs="$libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
lib_options=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# the chain form as a reference of its RTL
reference() {
    design=$1
    top=$2
    gatesyn ref --top "$top" $lib_options -I rtl --threads $threads --findings "$work/in/${design}_findings.txt" \
        -o "$work/in/${design}_ref.v" "$work/in/$design"/*.v > "$work/${design}_ref.log" 2>&1 \
        || { tail -20 "$work/${design}_ref.log"; exit 1; }
    if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/${design}_findings.txt"; then
        echo "region lookup equivalence: the reference of the $design has unknowns, see ${design}_findings.txt" >&2
        exit 1
    fi
}
reference golden region_table_chain
# the candidate as a netlist, with the inner stages that guide the check
gatesyn --top region_table $lib_options -I rtl --threads $threads --same-polarity --stages "$work/in/candidate_stages" \
    -o "$work/in/candidate_net.v" "$work/in/candidate"/*.v > "$work/candidate_synth.log" 2>&1 \
    || { tail -20 "$work/candidate_synth.log"; exit 1; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden_ref.v', 'in/golden_ref.v.boxes']
  - ['in/candidate_net.v', 'in/golden_ref.v.boxes']
verilog_design1_top: 'region_table_chain'
verilog_design2_top: 'region_table'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/candidate_stages']
clock: ['clk']
threads: $threads
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
JOB
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep 'Verdict' "$work/run.log" | tail -1 || true
case $status in
0) echo "region lookup equivalence: $candidate equals the chain form" ;;
1) echo "region lookup equivalence: $candidate differs from the chain form" >&2; exit 1 ;;
2) echo "region lookup equivalence: no answer, which is no pass" >&2; exit 1 ;;
*) echo "region lookup equivalence: eqcheck ended with $status" >&2; exit 1 ;;
esac
