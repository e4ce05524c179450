#!/usr/bin/env python3
"""Hold buffers of one layout by stage and class, with their cell area and their power at TT on
the workload.

Inputs: the final database's table from hold_census.tcl (name, cell, area, class), the names of
the hold buffers in each stage's database before it, in stage order (a buffer belongs to the first
stage whose database holds it), and sign-off's power/instances.tsv of a run on the same layout.

Writes a text table and a CSV file of the same figures. Exits 1 when an input is missing or has a
line that it cannot read, when a hold buffer of the final table is missing from the power table
or from the last stage, or when a name appears twice.
"""
import argparse
import csv
import sys
from pathlib import Path

CLASSES = ["scan", "logic", "input", "output", "macro"]
CLASS_NAMES = {
    "scan": "scan shift (Q to SI)",
    "logic": "functional, register to register",
    "input": "input ports",
    "output": "output ports",
    "macro": "macro and partition pins",
}


def fail(message):
    print(f"hold_census: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    p = Path(path)
    if not p.is_file():
        fail(f"no file {path}")
    return p.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--final", required=True, help="table of the final database")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="names of the hold buffers in a stage's database, in stage order")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--out", required=True, help="text table; a .csv beside it")
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        if "=" not in entry:
            fail(f"--stage {entry} is not NAME=FILE")
        name, path = entry.split("=", 1)
        names = [line.strip() for line in read_lines(path) if line.strip()]
        if len(names) != len(set(names)):
            fail(f"{path} names a buffer twice")
        stages.append((name, set(names)))
    if not stages:
        fail("no stage given")

    final = {}
    for number, line in enumerate(read_lines(args.final), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{args.final}:{number}: not four fields: {line!r}")
        name, cell, area, kind = fields
        if kind not in CLASSES:
            fail(f"{args.final}:{number}: unknown class {kind!r}")
        try:
            area = float(area)
        except ValueError:
            fail(f"{args.final}:{number}: area {area!r} is not a number")
        if name in final:
            fail(f"{args.final}:{number}: {name} twice")
        final[name] = (cell, area, kind)

    power = {}
    lines = read_lines(args.power)
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        fail(f"{args.power} has no header with instance, cell and total_w")
    total_column = lines[0].split("\t").index("total_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) <= total_column:
            fail(f"{args.power}:{number}: short line")
        try:
            power[fields[0]] = (fields[1], float(fields[total_column]))
        except ValueError:
            fail(f"{args.power}:{number}: power {fields[total_column]!r} is not a number")

    rows = {}
    for name, (cell, area, kind) in final.items():
        stage = next((stage for stage, names in stages if name in names), None)
        if stage is None:
            fail(f"{name} is in the final table but in no stage's list")
        if name not in power:
            fail(f"{name} has no line in {args.power}: the power run is not of this layout")
        if power[name][0] != cell:
            fail(f"{name} is {cell} here and {power[name][0]} in {args.power}: not the same layout")
        row = rows.setdefault((stage, kind), [0, 0.0, 0.0, {}])
        row[0] += 1
        row[1] += area
        row[2] += power[name][1]
        row[3][cell] = row[3].get(cell, 0) + 1
    if not final:
        print("hold_census: no hold buffers in the final table")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    header = f"{'stage':<14} {'class':<34} {'count':>7} {'area um2':>10} {'power uW':>10}  cells"
    text = [f"hold buffers of {args.design}, by the stage that added them and the path they repair",
            f"power at TT on sign-off's workload ({args.power})", "", header, "-" * len(header)]
    records = []
    totals = {kind: [0, 0.0, 0.0] for kind in CLASSES}
    for stage, _ in stages:
        for kind in CLASSES:
            count, area, watts, cells = rows.get((stage, kind), [0, 0.0, 0.0, {}])
            mix = ", ".join(f"{cell.split('_ASAP7')[0]}{'/' + cell.split('_')[-1] if '_ASAP7' in cell else ''} {n}"
                            for cell, n in sorted(cells.items(), key=lambda item: -item[1]))
            text.append(f"{stage:<14} {CLASS_NAMES[kind]:<34} {count:>7} {area:>10.2f} {watts * 1e6:>10.1f}  {mix}")
            records.append([args.design, stage, kind, count, f"{area:.3f}", f"{watts * 1e6:.2f}"])
            totals[kind][0] += count
            totals[kind][1] += area
            totals[kind][2] += watts
    text.append("-" * len(header))
    for kind in CLASSES:
        count, area, watts = totals[kind]
        text.append(f"{'all stages':<14} {CLASS_NAMES[kind]:<34} {count:>7} {area:>10.2f} {watts * 1e6:>10.1f}")
        records.append([args.design, "all", kind, count, f"{area:.3f}", f"{watts * 1e6:.2f}"])
    count = sum(t[0] for t in totals.values())
    area = sum(t[1] for t in totals.values())
    watts = sum(t[2] for t in totals.values())
    text.append(f"{'all stages':<14} {'every class':<34} {count:>7} {area:>10.2f} {watts * 1e6:>10.1f}")
    records.append([args.design, "all", "all", count, f"{area:.3f}", f"{watts * 1e6:.2f}"])
    out.write_text("\n".join(text) + "\n")
    with open(out.with_suffix(".csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "stage", "class", "count", "area_um2", "power_uw"])
        writer.writerows(records)
    print("\n".join(text))


if __name__ == "__main__":
    main()
