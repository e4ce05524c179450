#!/usr/bin/env python3
"""Table of the allocator loop's setup slack from the trial netlist to the urgent-port revision
(runs/allocator_loop.rst), from the build that make signoff leaves and the sessions of
make allocator-loop. Every figure is the worst setup slack at SS over the allocator's register
data pins. A missing file or a line that does not parse fails the table.

Usage: allocator_loop.py OUT_TABLE name=FILE ...
  trial, routed_base, routed_eco   summaries of scripts/allocator_loop.tcl
  place                            the top's reports/place.endpoints
  flat_base, flat_eco              func_SS.log of make flat-timing on the base and the revision
  eco_report                       the revision's reports/eco.allocator
"""
import re
import sys

RESERVE = 80.0


def fail(message):
    print(f"allocator loop: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def summary(path):
    fields = read(path).split()
    if len(fields) != 3:
        fail(f"{path}: expected 'slack endpoints under', found {' '.join(fields)!r}")
    return float(fields[0]), int(fields[1]), int(fields[2])


def place(path):
    match = re.search(r"^allocator\s+(\d+) endpoints, worst\s+(-?[\d.]+) ps,\s+(\d+) under 80 ps$", read(path), re.M)
    if not match:
        fail(f"{path}: no allocator line")
    return float(match.group(2)), int(match.group(1)), int(match.group(3))


def flat(path):
    match = re.search(r"allocator: worst setup slack (-?[\d.]+) ps over (\d+) endpoints, (\d+) of them under "
                      r"the reserve of (\d+) ps", read(path))
    if not match:
        fail(f"{path}: no allocator line")
    under = int(match.group(3)) if float(match.group(4)) == RESERVE else None
    return float(match.group(1)), int(match.group(2)), under


def eco_report(path):
    match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", read(path), re.M)
    if not match:
        fail(f"{path}: no slack line")
    return float(match.group(1)), None, None


def main():
    if len(sys.argv) < 2:
        fail("usage: allocator_loop.py OUT_TABLE name=FILE ...")
    inputs = dict(argument.split("=", 1) for argument in sys.argv[2:])
    needed = ["trial", "place", "routed_base", "flat_base", "eco_report", "routed_eco", "flat_eco"]
    missing = [name for name in needed if name not in inputs]
    if missing:
        fail(f"inputs not given: {', '.join(missing)}")
    rows = [
        ("trial netlist: synthesis, ideal clocks, no wires", summary(inputs["trial"]), inputs["trial"]),
        ("base, placement: estimated wires, ideal clocks", place(inputs["place"]), inputs["place"]),
        ("base, routed: the flow's extraction, propagated clocks", summary(inputs["routed_base"]), inputs["routed_base"]),
        ("base, flat sign-off timing", flat(inputs["flat_base"]), inputs["flat_base"]),
        ("revision, the ECO script's report", eco_report(inputs["eco_report"]), inputs["eco_report"]),
        ("revision, routed: the flow's extraction", summary(inputs["routed_eco"]), inputs["routed_eco"]),
        ("revision, flat sign-off timing", flat(inputs["flat_eco"]), inputs["flat_eco"]),
    ]
    lines = [f"{'stage':<56} {'slack_ps':>9} {'endpoints':>9} {'under_80':>8}  source"]
    for name, (slack, endpoints, under), source in rows:
        lines.append(f"{name:<56} {slack:>+9.1f} {endpoints if endpoints is not None else '-':>9} "
                     f"{under if under is not None else '-':>8}  {source}")
    used_flow = rows[2][1][0] - rows[5][1][0]
    used_flat = rows[3][1][0] - rows[6][1][0]
    lines.append(f"the change used {used_flow:.1f} ps in the flow's extraction and {used_flat:.1f} ps in flat "
                 f"sign-off timing, against the {RESERVE:.0f} ps reserve")
    text = "\n".join(lines) + "\n"
    with open(sys.argv[1], "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
