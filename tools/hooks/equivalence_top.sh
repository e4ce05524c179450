#!/bin/sh
# usage: equivalence_top.sh TOP NETLIST SYNTH_DIR WORK_DIR THREADS "BLACKBOXES" "CLOCKS"
# The reference is the copy of the RTL that synthesis read, in SYNTH_DIR/sources, with the hardened
# partitions as black boxes compared at their pins. With more than one clock eqcheck needs control_rule off,
# which leaves glitches and crossings between the clocks to the crossing checks.
# Only exit 0 passes, because eqcheck ends with 2 when it finds no answer, which can hide a real fault.
set -e
top=$1
netlist=$2
synth=$3
work=$4
threads=$5
blackboxes=$6
clocks=$7
sources=$(find "$synth/sources" -name '*.v' | sort)
if [ -z "$sources" ]; then
    echo "equivalence: no RTL copy in $synth/sources" >&2
    exit 1
fi
if [ -z "$clocks" ]; then
    echo "equivalence: no clock given" >&2
    exit 1
fi

# eqcheck refuses paths through symbolic links (build/ is one) and inputs in its working folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)"
    done
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
views=$(readlink -f "$FLOW_VIEWS")
libs="$libs $views/fakeregfile_128x64.lib $views/fakeregfile_32x46.lib"

# reference from the RTL, and the netlist, both without the scan outputs that only the layout drives
ref_libs=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
box_options=$(for box in $blackboxes; do printf -- '--blackbox %s ' "$box"; done)
gatesyn ref --top "$top" $ref_libs $box_options -I "$synth/sources/rtl" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1
tclsh tools/hooks/drop_port.tcl "$netlist" scan_out "$work/in/net.v"
hints=stages
if [ -d "$synth/hints" ]; then
    hints=hints
fi
cp -r "$(readlink -f "$synth")/$hints" "$work/in/stages"

golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
control_rule=""
if [ $(echo $clocks | wc -w) -gt 1 ]; then
    control_rule="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
$control_rule
constants: {scan_en: 0, test_mode: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck ended with $status, which is no pass" >&2
    exit 1
fi
