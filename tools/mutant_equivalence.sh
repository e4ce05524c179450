#!/bin/bash
# usage: tools/mutant_equivalence.sh MUTANT [WORK_DIR]
# Only exit 0 passes: eqcheck ends with 1 on a difference and with 2 when it finds no answer.
set -e
mutant=$1
work=${2:-build/tests_equivalence/mutant_$mutant}
top=slice_request_packer
source=rtl/slice/slice_request_packer.v
threads=4
if [ ! -f "$source" ]; then
    echo "mutant equivalence: run from the repository's root" >&2
    exit 1
fi

# eqcheck refuses paths through symbolic links (build/ is one) and inputs in its working folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.log "$work"/*.json "$work/mutant.diff"
mkdir -p "$work/in/golden" "$work/in/mutant"
cp "$source" rtl/lib/clock_gate.v "$work/in/golden/"
cp rtl/lib/clock_gate.v "$work/in/mutant/"
mutated=$work/in/mutant/slice_request_packer.v

# the mutants, as sign-off's mutant check names them
case $mutant in
24)
    # take stuck at 1 as the condition of 'end else if (take) begin', in the logic of
    # write_control_valid alone, so that register moves to a block of its own
    perl -0pe '
        s/\n      write_control_valid <= 8\x27d0;//;
        s/\n        write_control_valid\[new_dest\] <= 1\x27b1;//;
        s/(\n  \/\/ phase sequencer)/\n  always \@(posedge clk) begin\n    if (reset)\n      write_control_valid <= 8\x27d0;\n    else if (1\x27b1) begin\n      if (issue_write)\n        write_control_valid[new_dest] <= 1\x27b1;\n    end\n  end\n$1/;
    ' "$source" > "$mutated"
    expected=11
    ;;
104)
    # 'new_incr & address_omit' stuck at 0 in 'issue_write & ~first_address', in the logic of first_dual
    perl -pe 's/^(  wire first_dual = issue_write & )~first_address( & )/$1~(~1\x27b0)$2/' "$source" > "$mutated"
    expected=2
    ;;
*)
    echo "mutant equivalence: no mutant $mutant in this script" >&2
    exit 1
    ;;
esac

# the edit must have hit, or the check would compare the original with itself
changed=$(diff "$source" "$mutated" | grep -c '^[<>]' || true)
if [ "$changed" -ne "$expected" ]; then
    echo "mutant equivalence: the edit of mutant $mutant changed $changed lines, not $expected" >&2
    exit 1
fi
diff "$source" "$mutated" > "$work/mutant.diff" || true

# slow-corner cells, rvt first
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
if [ ! -d "$lib_dir" ]; then
    echo "mutant equivalence: no cell libraries in $lib_dir" >&2
    exit 1
fi
libs=""
for group in INVBUF SIMPLE AO OA; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz | head -1)"
done
libs="$libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
lib_options=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# each design as a reference of its RTL and as a netlist
for design in golden mutant; do
    gatesyn ref --top $top $lib_options --threads $threads --findings "$work/in/${design}_findings.txt" \
        -o "$work/in/${design}_ref.v" "$work/in/$design/clock_gate.v" "$work/in/$design/slice_request_packer.v" \
        > "$work/${design}_ref.log" 2>&1 || { tail -20 "$work/${design}_ref.log"; exit 1; }
    if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/${design}_findings.txt"; then
        echo "mutant equivalence: the reference of the $design has unknowns, see ${design}_findings.txt" >&2
        exit 1
    fi
    gatesyn --top $top $lib_options --threads $threads --same-polarity --stages "$work/in/${design}_stages" \
        -o "$work/in/${design}_net.v" "$work/in/$design/clock_gate.v" "$work/in/$design/slice_request_packer.v" \
        > "$work/${design}_synth.log" 2>&1 || { tail -20 "$work/${design}_synth.log"; exit 1; }
done

# One check from the packer's synchronous reset. Registers that the reset leaves alone power up
# alike in both designs where they pair, which is what the original and its mutant share.
compare() {
    name=$1
    golden=$2
    candidate=$3
    shift 3
    {
        echo "input_paths:"
        echo "  - $golden"
        echo "  - $candidate"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [${lib_list%, }]"
        echo "mode: reset"
        echo "reset: {reset: 1}"
        echo "reset_cycles: 1"
        echo "unset_registers: coupled"
        echo "golden_x: free"
        echo "clock: ['clk']"
        echo "constants: {scan_en: 0}"
        echo "threads: $threads"
        echo "report_json: $name.json"
        echo "log_file: $name.eqcheck.log"
        printf '%s\n' "$@"
    } > "$work/$name.yaml"
    status=0
    (cd "$work" && eqcheck --config $name.yaml > $name.log 2>&1) || status=$?
    grep 'Verdict' "$work/$name.log" | tail -1
    case $status in
    0) ;;
    1) echo "mutant $mutant: $name not equivalent" >&2; exit 1 ;;
    2) echo "mutant $mutant: $name has no answer, which is no pass" >&2; exit 1 ;;
    *) echo "mutant $mutant: $name, eqcheck ended with $status" >&2; exit 1 ;;
    esac
}

# A direct check of the original RTL against the mutant's netlist found no relation between their
# registers in 35 minutes, so the proof goes through both netlists.
compare golden_rtl_netlist "['in/golden_ref.v', 'in/golden_ref.v.boxes']" "['in/golden_net.v', 'in/golden_ref.v.boxes']" \
    "coarse_cells: true" "hints: ['in/golden_stages']" "budget_wall_s: 600"
compare mutant_rtl_netlist "['in/mutant_ref.v', 'in/mutant_ref.v.boxes']" "['in/mutant_net.v', 'in/mutant_ref.v.boxes']" \
    "coarse_cells: true" "hints: ['in/mutant_stages']" "budget_wall_s: 600"
compare netlists "'in/golden_net.v'" "'in/mutant_net.v'" "budget_wall_s: 1800"
echo "mutant $mutant: equivalent to the original from reset"
