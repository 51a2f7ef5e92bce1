#!/usr/bin/env python3
"""Saved power reports with the full-load window scaled"""

import argparse
import json
import sys
from pathlib import Path

REPORTS = [f"{window}_{kind}.rpt" for window in ("full", "idle") for kind in ("power", "macros", "annotation", "instances")]
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    sys.exit(f"scale_full: {message}")


def number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


# Scale the four power columns of every group and instance row
def scale_report(source, target, factor):
    rows = 0
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        if len(words) == 6 and words[0] in GROUPS and all(map(number, words[1:5])):
            values = " ".join(f"{float(word) * factor:e}" for word in words[1:5])
            line = f"{words[0]:<20} {values} {words[5]}\n"
            rows += 1
        elif len(words) == 5 and all(map(number, words[:4])):
            values = " ".join(f"{float(word) * factor:e}" for word in words[:4])
            line = f" {values} {words[4]}\n"
            rows += 1
        lines.append(line)
    if rows == 0:
        fail(f"{source} has no power rows")
    target.write_text("".join(lines))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the saved window reports")
    parser.add_argument("--figures", required=True, help="figures.json that the judge wrote for those reports")
    parser.add_argument("--above-mw", type=float, required=True, help="full-load figure to exceed by 1%%")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.reports)
    for name in REPORTS:
        if not (source / name).is_file():
            fail(f"{source / name} is missing")
    try:
        measured_mw = json.loads(Path(args.figures).read_text())["full"]["cells"][3] * 1e3
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"no full-load figure in {args.figures}: {error!r}")
    if measured_mw <= 0.0:
        fail(f"full-load figure {measured_mw} mW in {args.figures}")
    factor = 1.01 * args.above_mw / measured_mw

    # Link the idle window and the annotation, and write scaled copies of the rest
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in REPORTS:
        target = out / name
        target.unlink(missing_ok=True)
        if name.startswith("idle_") or name.endswith("_annotation.rpt"):
            target.symlink_to((source / name).resolve())
        else:
            rows = scale_report(source / name, target, factor)
            print(f"scale_full: {name}, {rows} rows scaled by {factor:.4f}")
    print(f"scale_full: full load {measured_mw:.2f} mW becomes {measured_mw * factor:.2f} mW, "
          f"1% above {args.above_mw:.2f} mW, in {out}")


if __name__ == "__main__":
    main()
