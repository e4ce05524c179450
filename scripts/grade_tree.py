#!/usr/bin/env python3
"""Sets the fabric period of a speed grade in a copy of the source tree (make grade-1g12-src).

The grade's constraints are the release's, by mode, with the fabric period changed and every
exception and its reason kept: the period and the bounds that equal one fabric period, and the
partition's link budgets derived for the grade. The top's flow takes the grade's settings. The
testbench's period, the mutant script's and the design descriptions' follow. Each edit must find
exactly the text it replaces, so a change of the release's files that this script does not know
stops it instead of leaving a 943 ps line in the grade.

Usage: grade_tree.py TREE PERIOD_PS
"""
import pathlib
import sys

RELEASE_PS = 943

# the partition's link budgets in ps, release and grade, by period (doc/flow.rst, section Budgets)
LINK_BUDGETS = {
    893: {
        ("input", "[get_ports {li_valid li_phase* li_data*}]"): (350, 330),
        ("output", "[get_ports li_ready]"): (400, 380),
    },
}


# the top's flow settings of the grade, release and grade (doc/plan.rst, section Speed grade 1.12 GHz)
FLOW_SETTINGS = {
    893: [
        ("set area_per_period {}\n", "set area_per_period 20\n"),
    ],
}

# each level's SLVT budget in percent of its cells, release and grade (scripts/check_targets.mk)
SLVT_BUDGETS = {
    893: {
        "TARGETS_SLICE_SLVT_BUDGET": (10, 12),
        "TARGETS_TOP_SLVT_BUDGET": (16, 20),
    },
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade_tree.py TREE PERIOD_PS")
    tree = pathlib.Path(sys.argv[1])
    period = int(sys.argv[2])
    if not 500 <= period < RELEASE_PS:
        sys.exit(f"grade_tree: a period of {period} ps is not a faster grade of {RELEASE_PS} ps")
    ns_old = f"{RELEASE_PS / 1000:.3f}"
    ns_new = f"{period / 1000:.3f}"
    # file, text, replacement, count
    edits = [
        ("constraints/port_slice/func.sdc", f"set period {RELEASE_PS}\n", f"set period {period}\n", 1),
    ]
    # the partition's link budgets of the grade, derived in doc/flow.rst (section Budgets)
    budgets = LINK_BUDGETS.get(period)
    if budgets is None:
        sys.exit(f"grade_tree: no link budgets for {period} ps")
    for (kind, ports), (release, grade) in budgets.items():
        edits.append(("constraints/port_slice/func.sdc", f"set_{kind}_delay {{*}}$outside -max {release} {ports}",
                      f"set_{kind}_delay {{*}}$outside -max {grade} {ports}", 1))
    settings = FLOW_SETTINGS.get(period)
    if settings is None:
        sys.exit(f"grade_tree: no flow settings for {period} ps")
    for release, grade in settings:
        edits.append(("flow/artery_xbar/settings.tcl", release, grade, 1))
    # each level's SLVT budget of the grade (doc/plan.rst, section Speed grade 1.12 GHz)
    budgets = SLVT_BUDGETS.get(period)
    if budgets is None:
        sys.exit(f"grade_tree: no SLVT budgets for {period} ps")
    for name, (release, grade) in budgets.items():
        edits.append(("scripts/check_targets.mk", f"{name} ?= {release}\n", f"{name} ?= {grade}\n", 1))
    # The flat timing check's bad input clocks the top this much faster than the fabric. At 800 ps
    # the grade's base kept its allocator reserve (+196.3 ps at 893 ps in run g10), so the case
    # runs 193 ps under the grade's period as it runs 143 ps under the release's.
    edits.append(("scripts/flat_timing.mk", "FLAT_CASE_PERIOD ?= 800\n", f"FLAT_CASE_PERIOD ?= {period - 193}\n", 1))
    edits += [
        ("constraints/artery_xbar/func.sdc", f"create_clock -name clk -period {RELEASE_PS} ",
         f"create_clock -name clk -period {period} ", 1),
        ("constraints/artery_xbar/func.sdc", f"set_max_delay {RELEASE_PS} -ignore_clock_latency",
         f"set_max_delay {period} -ignore_clock_latency", 3),
        ("eco/constraints.patch", f" set_max_delay {RELEASE_PS} -ignore_clock_latency",
         f" set_max_delay {period} -ignore_clock_latency", 1),
        ("tb/tb.mk", f"TB_PERIOD_NS := {ns_old}\n", f"TB_PERIOD_NS := {ns_new}\n", 1),
        ("scripts/eco_settle_mutants.sh", f"period_ns={ns_old}\n", f"period_ns={ns_new}\n", 1),
        ("designs/port_slice.json", f": {ns_old}", f": {ns_new}", 2),
        ("designs/artery_xbar.json", f": {ns_old}", f": {ns_new}", 2),
        ("designs/artery_xbar_eco.json", f": {ns_old}", f": {ns_new}", 2),
    ]
    for name, old, new, count in edits:
        path = tree / name
        text = path.read_text()
        found = text.count(old)
        if found != count:
            sys.exit(f"grade_tree: {name}: expected {count} of {old.strip()!r}, found {found}")
        path.write_text(text.replace(old, new))
    # nothing of the release's period may be left in the constraints
    for path in sorted((tree / "constraints").rglob("*.sdc")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if str(RELEASE_PS) in line and not line.lstrip().startswith("#"):
                sys.exit(f"grade_tree: {path.relative_to(tree)}:{number} still holds {RELEASE_PS}: {line.strip()}")
    print(f"grade_tree: fabric period {period} ps in {tree}")


if __name__ == "__main__":
    main()
