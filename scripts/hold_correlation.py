#!/usr/bin/env python3
"""Hold slack at FF as the layout flow read it against sign-off's, endpoint by endpoint.

The flow's table is a report_checks end table (scripts/hold_correlation.tcl); sign-off's is
timing/func/FF/sta.tsv of a run on the same layout. The optimism of an endpoint is the flow's
slack less sign-off's. For each class of endpoint (scan inputs, output ports, the rest) the
summary gives the largest optimism among the endpoints that sign-off reads within NEAR ps of
zero, which is what a repair's own hold margin must cover, and the spread over all of them.

Exits 1 when a file is missing, when sign-off's table has no hold slack, or when fewer than
90% of sign-off's hold endpoints are found in the flow's table.
"""
import argparse
import re
import sys
from pathlib import Path

END_LINE = re.compile(r"^(\S+)\s+(?:\([^)]*\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)\s*$")


def fail(message):
    print(f"hold_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    p = Path(path)
    if not p.is_file():
        fail(f"no file {path}")
    return p.read_text().splitlines()


def quantile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's end table at FF")
    parser.add_argument("--signoff", required=True, help="sign-off's timing/func/FF/sta.tsv")
    parser.add_argument("--near", type=float, default=15.0, help="ps of sign-off slack counted as near")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow = {}
    for line in read(args.flow):
        match = END_LINE.match(line)
        if match:
            flow[match.group(1)] = float(match.group(2))

    signoff = {}
    for line in read(args.signoff):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) > 5 and fields[1] == "min":
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                fail(f"{args.signoff}: slack {fields[4]!r} is not a number")
            if fields[5] not in signoff or slack < signoff[fields[5]]:
                signoff[fields[5]] = slack
    if not signoff:
        fail(f"{args.signoff} has no hold slack")

    found = [end for end in signoff if end in flow]
    if len(found) < 0.9 * len(signoff):
        fail(f"only {len(found)} of sign-off's {len(signoff)} hold endpoints are in {args.flow}")

    classes = {"scan inputs (SI)": [], "output ports": [], "other endpoints": []}
    for end in found:
        if end.endswith("/SI"):
            kind = "scan inputs (SI)"
        elif "/" not in end:
            kind = "output ports"
        else:
            kind = "other endpoints"
        classes[kind].append((flow[end] - signoff[end], flow[end], signoff[end], end))

    lines = [f"hold slack at FF, flow ({args.flow}) against sign-off ({args.signoff})",
             f"optimism = flow less sign-off, in ps; near = sign-off within {args.near:g} ps", "",
             f"{'endpoints':<18} {'count':>6} {'near':>6} {'near max':>9} {'max':>7} {'p99':>7} {'median':>7}  worst near endpoint"]
    for kind, rows in classes.items():
        if not rows:
            lines.append(f"{kind:<18} {0:>6}")
            continue
        rows.sort()
        values = [row[0] for row in rows]
        near = [row for row in rows if row[2] < args.near]
        worst = max(near) if near else None
        near_max = f"{worst[0]:.1f}" if worst else "-"
        lines.append(f"{kind:<18} {len(rows):>6} {len(near):>6} {near_max:>9} {values[-1]:>7.1f} "
                     f"{quantile(values, 0.99):>7.1f} {quantile(values, 0.5):>7.1f}  "
                     + (f"{worst[3]} (flow {worst[1]:.1f}, sign-off {worst[2]:.1f})" if worst else ""))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
