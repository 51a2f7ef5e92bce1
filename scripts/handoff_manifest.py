# Hand-off manifest

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
KINDS = {".gds": "gds", ".lef": "lef", ".lib": "liberty", ".v": "verilog", ".spef": "spef", ".sdc": "sdc", ".csv": "table"}
READERS = {"gds": "layout viewer", "lef": "layout viewer", "liberty": "timer", "verilog": "synthesis reader",
           "spef": "timer", "sdc": "timer", "table": "csv reader"}
LEVELS = {"hsr_top": "hsr_top", "hsr_slice": "hsr_slice", "phy": "sensor_rx_phy"}
COLUMNS = ["view", "kind", "level", "corner", "mode", "bytes", "sha256", "reader", "written_by", "from",
           "commit", "run", "written"]


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + (" dirty" if changes.strip() else "")


def describe(view):
    folder, name = os.path.split(view)
    stem, extension = os.path.splitext(name)
    if extension not in KINDS:
        raise SystemExit(f"manifest: {view} is of no known kind")
    kind = KINDS[extension]
    if folder == "budgets":
        level = "hsr_top with hsr_slice" if kind == "table" else "hsr_slice"
    elif folder in LEVELS:
        level = LEVELS[folder]
    else:
        raise SystemExit(f"manifest: {view} is in no known folder")
    corner = next((item for item in CORNERS if stem.endswith(item)), "")
    if kind == "spef" or kind == "liberty":
        if not corner:
            raise SystemExit(f"manifest: {view} names no corner")
    elif kind == "table":
        corner = "slow_1p08V_125C"
    mode = ""
    if kind == "sdc":
        match = re.search(r"_(func|shift|ports)$", stem)
        if not match:
            raise SystemExit(f"manifest: {view} names no mode")
        mode = "func" if match.group(1) == "ports" else match.group(1)
    elif kind == "table":
        mode = "func"
    return kind, level, corner, mode


def record(arguments):
    view = os.path.relpath(arguments.view, arguments.root)
    if not os.path.isfile(arguments.view):
        raise SystemExit(f"manifest: {arguments.view} was not written")
    inputs = []
    for path in arguments.inputs:
        written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        inputs.append(f"{path} ({written:%Y-%m-%d %H:%M UTC})")
    entry = {
        "written_by": arguments.written_by,
        "from": "; ".join(inputs),
        "commit": commit(),
        "run": arguments.run,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC"),
    }
    path = os.path.join(arguments.work, "records", view + ".json")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        json.dump(entry, stream, indent=1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write(arguments):
    rows = []
    for path in arguments.views:
        view = os.path.relpath(path, arguments.root)
        if not os.path.isfile(path):
            raise SystemExit(f"manifest: {view} is missing")
        record_path = os.path.join(arguments.work, "records", view + ".json")
        if not os.path.isfile(record_path):
            raise SystemExit(f"manifest: {view} has no record of the run that wrote it")
        with open(record_path) as stream:
            entry = json.load(stream)
        kind, level, corner, mode = describe(view)
        rows.append({"view": view, "kind": kind, "level": level, "corner": corner, "mode": mode,
                     "bytes": os.path.getsize(path), "sha256": digest(path), "reader": READERS[kind], **entry})
    if not rows:
        raise SystemExit(f"manifest: {arguments.root} holds no view")

    with open(os.path.join(arguments.root, "manifest.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    # Write the same list as a document
    commits = sorted({row["commit"] for row in rows})
    runs = sorted({row["run"] for row in rows})
    header = ["View", "Kind", "Level", "Corner", "Mode", "Bytes", "Written by"]
    table = [[row["view"], row["kind"], row["level"], row["corner"] or "-", row["mode"] or "-",
              f"{row['bytes']:,}", row["written_by"]] for row in rows]
    widths = [max(len(line[column]) for line in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Orographic-HSR hand-off views", "=============================", "",
             f"The views below were written from commit {', '.join(commits)} by {', '.join(runs)}.",
             "Each Liberty file of the two levels was written in a session of its own, with only its",
             "corner loaded. The PHY views are copies of those that its sheet generates.",
             "The layout does not record its commit, so ``manifest.csv`` gives for each view the",
             "layout files that it was taken from and the time at which they were written.", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in table]
    lines += [rule, ""]
    with open(os.path.join(arguments.root, "manifest.rst"), "w") as stream:
        stream.write("\n".join(lines))
    print(f"manifest: {len(rows)} views in {os.path.join(arguments.root, 'manifest.csv')}, commit {', '.join(commits)}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
record_parser = commands.add_parser("record")
record_parser.add_argument("--root", required=True)
record_parser.add_argument("--work", required=True)
record_parser.add_argument("--view", required=True)
record_parser.add_argument("--written-by", required=True)
record_parser.add_argument("--run", required=True)
record_parser.add_argument("inputs", nargs="*")
write_parser = commands.add_parser("write")
write_parser.add_argument("--root", required=True)
write_parser.add_argument("--work", required=True)
write_parser.add_argument("views", nargs="+")
arguments = parser.parse_args()
if arguments.command == "record":
    record(arguments)
else:
    write(arguments)
