# Hand-off read-back

import argparse
import csv
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

SRAM_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
                "fast_1p32V_m40C": "fast_1p32V_m55C"}
DESIGNS = {"hsr_top": "hsr_top", "hsr_slice": "hsr_slice", "sensor_rx_phy": "sensor_rx_phy"}
TABLE_COLUMNS = ["instance", "port", "direction", "bits", "timed_bits", "worst_bit", "outside_ns", "outside_pct",
                 "outside_budget_ns", "inside_ns", "inside_pct", "inside_budget_ns", "slack_ns", "verdict"]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
TIME_LIMIT = 900

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--only", default="", help="read this view alone and skip the listing check")
parser.add_argument("--listing", action="store_true", help="check the listing alone")
arguments = parser.parse_args()

timer = shlex.split(os.environ["HANDOFF_TIMER"])
netlist_reader = shlex.split(os.environ["HANDOFF_NETLIST_READER"])
viewer = shlex.split(os.environ["HANDOFF_VIEWER"])
threads = os.environ.get("HANDOFF_THREADS", "4")
platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
srams = {"hsr_top": os.environ["HANDOFF_TOP_SRAMS"].split(), "hsr_slice": os.environ["HANDOFF_SLICE_SRAMS"].split()}
here = os.path.dirname(os.path.abspath(__file__))
flow = os.path.join(here, "..", "flow", "handoff")


def progress(text):
    print(f"readback: {text}", flush=True)


with open(os.path.join(arguments.root, "manifest.csv")) as stream:
    rows = list(csv.DictReader(stream))
views = {row["view"]: row for row in rows}
log_dir = os.path.join(arguments.work, "readback")
os.makedirs(log_dir, exist_ok=True)


def find(kind, level, corner=""):
    found = [row["view"] for row in rows if row["kind"] == kind and row["level"] == level
             and (not corner or row["corner"] == corner)]
    if len(found) != 1:
        raise SystemExit(f"readback: {len(found)} {kind} views of {level} {corner} in the manifest, expected 1")
    return os.path.join(arguments.root, found[0])


def libraries(level, corner):
    paths = [f"{platform_dir}/lib/sg13g2_stdcell_{corner}.lib"]
    paths += [f"{sram_dir}/lib/{name}_{SRAM_CORNERS[corner]}.lib" for name in srams[level]]
    if level == "hsr_top":
        paths += [find("liberty", "sensor_rx_phy", corner), find("liberty", "hsr_slice", corner)]
    return paths


def run(view, command, environment, markers=None, strict=True):
    """Run one reader, and return its log lines or the reason it failed"""
    log_path = os.path.join(log_dir, view.replace("/", "_") + ".log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return None, f"no answer after {TIME_LIMIT} s, log in {log_path}"
    except OSError as error:
        return None, f"{command[0]} did not start: {error}"
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    failures = [line for line in lines if re.search(r"readback: FAIL|netlist: FAIL", line)]
    if failures:
        return None, failures[0].split("FAIL, ", 1)[-1]
    if code != 0:
        errors = [line for line in lines if re.search(r"error", line, re.I)]
        last = errors[:1] or [line for line in lines if line.strip()][-1:] or ["no output"]
        return None, f"exit code {code}, {last[0].strip()}, log in {log_path}"
    if not any(re.match(r"(readback|netlist): done", line) for line in lines):
        return None, f"no end of reading in {log_path}"
    if markers:
        start, end = (f"readback: {markers} start", f"readback: {markers} end")
        if start not in lines or end not in lines:
            return None, f"the {markers} markers are missing from {log_path}"
        inside = lines[lines.index(start) + 1:lines.index(end)]
        complaints = [line for line in inside if re.search(r"\[(WARNING|ERROR)|^Error|^Warning", line)]
        if complaints and strict:
            return None, f"{len(complaints)} complaints while reading, first: {complaints[0]}"
        lines += [f"readback: warning {line}" for line in complaints]
    return lines, ""


def figure(lines, name):
    for line in lines:
        match = re.match(rf"(?:readback|netlist): {name} (\S+)", line)
        if match:
            return match.group(1)
    return ""


def standalone(path):
    """The SDC must hold its numbers and need nothing of an installed tool"""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if re.match(r"(source|package|proc|namespace|set\s+\w+\s)", text) \
                    or re.search(r"at_mean_arrival|mean_clock_arrival|\[expr|/opt/|(?:^|\s)\$\{?\w", text):
                return f"line {number} is not a plain constraint: {text[:80]}"
    return ""


def read_view(row):
    view, kind, level, corner = row["view"], row["kind"], row["level"], row["corner"]
    path = os.path.join(arguments.root, view)
    base = {"THREADS": threads, "OUT": log_dir}
    if kind == "liberty":
        # A warning on a Liberty file is shown but does not fail it, because the PHY's own view
        # gives its generated clock pin no arcs
        lines, reason = run(view, timer + [f"{flow}/read_liberty.tcl"],
                            {**base, "LIBERTY": path, "CELL": DESIGNS[level]}, "liberty", strict=False)
        return lines, reason, ("ports", figure(lines or [], "ports"))
    if kind == "sdc":
        reason = standalone(path)
        if reason:
            return None, reason, None
        lines, reason = run(view, timer + [f"{flow}/read_constraints.tcl"],
                            {**base, "LIBS": " ".join(libraries(level, "slow_1p08V_125C")),
                             "NETLIST": find("verilog", level), "TOP": DESIGNS[level], "SDC": path}, "sdc")
        return lines, reason, None
    if kind == "spef":
        lines, reason = run(view, timer + [f"{flow}/read_parasitics.tcl"],
                            {**base, "LIBS": " ".join(libraries(level, corner)),
                             "NETLIST": find("verilog", level), "TOP": DESIGNS[level], "SPEF": path}, "spef")
        return lines, reason, None
    if kind == "verilog":
        scan = level in ("hsr_top", "hsr_slice")
        libs = libraries(level, "slow_1p08V_125C") if scan else []
        lines, reason = run(view, netlist_reader,
                            {"NETLIST_LIBS": " ".join(libs), "NETLIST_FILE": path, "NETLIST_TOP": DESIGNS[level],
                             "NETLIST_SCAN": "1" if scan else "0", "NETLIST_THREADS": threads})
        return lines, reason, ("ports", figure(lines or [], "ports"))
    if kind in ("lef", "gds"):
        expect = "hsr_slice=4 sensor_rx_phy=1" if level == "hsr_top" and kind == "gds" else ""
        black_boxes = "sensor_rx_phy" if expect else ""
        command = viewer + ["-zz", "-r", f"{here}/handoff_layout.py", "-rd", f"view={path}", "-rd", f"kind={kind}",
                            "-rd", f"design={DESIGNS[level]}", "-rd", f"expect={expect}",
                            "-rd", f"black_boxes={black_boxes}"]
        lines, reason = run(view, command, {})
        figures = ("size", figure(lines or [], "size"))
        if kind == "lef":
            figures = figures + ("ports", figure(lines or [], "ports"))
        return lines, reason, figures
    if kind == "table":
        return read_table(path)
    return None, f"no reader for kind {kind}", None


def read_table(path):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames != TABLE_COLUMNS:
                return None, f"columns {reader.fieldnames}", None
            table = list(reader)
    except (OSError, csv.Error) as error:
        return None, str(error), None
    ports = {}
    for number, item in enumerate(table, 2):
        if item["verdict"] not in ("PASS", "OVER", "no path") or item["instance"] not in SLICES:
            return None, f"line {number} is not a port row", None
        if item["verdict"] != "no path":
            try:
                [float(item[name]) for name in ("outside_ns", "inside_ns", "slack_ns")]
            except ValueError:
                return None, f"line {number} has a share that is not a number", None
        ports.setdefault(item["instance"], set()).add(item["port"])
    if sorted(ports) != SLICES or len({frozenset(value) for value in ports.values()}) != 1:
        return None, "the four slices do not list the same ports", None
    verdicts = [item["verdict"] for item in table]
    note = ", ".join(f"{verdicts.count(name)} {name}" for name in ("PASS", "OVER", "no path"))
    return [f"readback: rows {len(table)}, {note}"], "", None


def listing():
    """Every file of the hand-off is listed once, and matches its checksum"""
    present = set()
    for folder, _, names in os.walk(arguments.root):
        for name in names:
            present.add(os.path.relpath(os.path.join(folder, name), arguments.root))
    present -= {"manifest.csv", "manifest.rst"}
    missing = sorted(set(views) - present)
    unlisted = sorted(present - set(views))
    faults = [f"{name} is listed but missing" for name in missing] + [f"{name} is not listed" for name in unlisted]
    for view in sorted(set(views) & present):
        hasher = hashlib.sha256()
        with open(os.path.join(arguments.root, view), "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
        if hasher.hexdigest() != views[view]["sha256"]:
            faults.append(f"{view} differs from its checksum in the manifest")
    return faults


failed = []
results = []
if not arguments.only:
    faults = listing()
    for fault in faults:
        progress(f"FAIL listing, {fault}")
    if faults:
        failed.append("listing")
    else:
        progress(f"listing: {len(views)} views, all present and unchanged")
if arguments.listing:
    sys.exit(1 if failed else 0)

if arguments.only and arguments.only not in views:
    progress(f"FAIL, {arguments.only} is not in the manifest")
    sys.exit(1)
chosen = [views[arguments.only]] if arguments.only else rows
readers = {"timer": timer[0], "layout viewer": viewer[0], "synthesis reader": netlist_reader[0], "csv reader": "python"}
figures = {}
for row in chosen:
    started = time.monotonic()
    lines, reason, found = read_view(row)
    seconds = time.monotonic() - started
    reader = f"{row['reader']} ({readers[row['reader']]})"
    if lines is None:
        failed.append(row["view"])
        progress(f"FAIL {row['view']} by {reader}, {reason}")
        results.append([row["view"], row["kind"], reader, "FAIL", f"{seconds:.1f}", reason])
        continue
    note = "; ".join(line.split(": ", 1)[1] for line in lines
                     if re.match(r"(readback|netlist): (?!done|FAIL|liberty |sdc |spef )", line))
    progress(f"PASS {row['view']} by {reader} in {seconds:.1f} s ({note})")
    results.append([row["view"], row["kind"], reader, "PASS", f"{seconds:.1f}", note])
    if found:
        for name, value in zip(found[::2], found[1::2]):
            figures.setdefault((row["level"], name), {})[row["view"]] = value

# Compare the ports and sizes that the views of each level give
if not arguments.only:
    for (level, name), values in sorted(figures.items()):
        if len(values) == 1:
            view, value = next(iter(values.items()))
            progress(f"{level}: {name} {value}, given by {view} alone")
        elif len(set(values.values())) != 1 or "" in values.values():
            failed.append(f"{level} {name}")
            progress(f"FAIL {level}: the views disagree on {name}: "
                     + ", ".join(f"{view} {value or 'none'}" for view, value in sorted(values.items())))
        else:
            progress(f"{level}: {len(values)} views agree on {name} {next(iter(values.values()))}")

summary = os.path.join(log_dir, "summary.csv" if not arguments.only else "summary_only.csv")
with open(summary, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["view", "kind", "reader", "result", "seconds", "note"])
    writer.writerows(results)
if failed:
    progress(f"FAIL, {len(failed)} of {len(chosen) + (0 if arguments.only else 1)} checks failed: {', '.join(failed)}")
    sys.exit(1)
progress(f"PASS, {len(chosen)} views read back, summary in {summary}")
