#!/usr/bin/env python3
"""Bin a detailed router's violation report by rule, layer and region.

usage: drc_regions.py REPORT [--band Y0 Y1 ...] [--xstep UM] [--ystep UM]

REPORT is the router's report (5_route_drc.rpt or one written after a pass). Each
violation's box centre is counted in a grid of --xstep by --ystep microns, by rule and
layer, and in the named horizontal bands given as --band LOW HIGH pairs (for example the
strip above the slices' north edges). A line that the parser does not know, or a report
with no violation, is an error: the script then exits 1 rather than print a zero.
"""
import argparse
import collections
import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def parse(path):
    violations = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                continue
            if text.startswith("srcs:") or text.startswith("congestion information:") \
                    or text.startswith("comment:"):
                continue
            match = BOX.search(text)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            sys.exit(f"{path}:{number}: line not understood: {text[:80]}")
    if kind is not None:
        sys.exit(f"{path}: violation '{kind}' without a box at the end of the report")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--band", nargs=2, type=float, action="append", default=[],
                        metavar=("LOW", "HIGH"))
    parser.add_argument("--xstep", type=float, default=30.0)
    parser.add_argument("--ystep", type=float, default=15.0)
    args = parser.parse_args()

    violations = parse(args.report)
    if not violations:
        sys.exit(f"{args.report}: no violation read; a clean route has no report to bin")
    print(f"{len(violations)} violations in {args.report}")

    by_rule = collections.Counter((kind, layer) for kind, layer, _, _ in violations)
    print("\nby rule and layer (largest 20)")
    for (kind, layer), count in by_rule.most_common(20):
        print(f"  {count:7d}  {kind:28s} {layer}")

    for low, high in args.band:
        inside = [v for v in violations if low <= v[3] < high]
        share = 100.0 * len(inside) / len(violations)
        print(f"\nband y {low:g} to {high:g} um: {len(inside)} ({share:.1f}%)")
        for (kind, layer), count in collections.Counter(
                (k, l) for k, l, _, _ in inside).most_common(8):
            print(f"  {count:7d}  {kind:28s} {layer}")

    grid = collections.Counter(
        (int(x // args.xstep), int(y // args.ystep)) for _, _, x, y in violations)
    columns = max(c for c, _ in grid) + 1
    rows = max(r for _, r in grid) + 1
    print(f"\ngrid of {args.xstep:g} x {args.ystep:g} um, north at the top (x from 0 to the right)")
    print("  y from  " + "".join(f"{c * args.xstep:>7g}" for c in range(columns)))
    for r in reversed(range(rows)):
        print(f"  {r * args.ystep:6g}  " + "".join(f"{grid.get((c, r), 0):7d}" for c in range(columns)))


if __name__ == "__main__":
    main()
