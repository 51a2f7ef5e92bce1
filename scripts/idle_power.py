#!/usr/bin/env python3
"""Idle against full-load standard-cell power"""

import argparse
import json
import re
import sys
from pathlib import Path

PIXEL_PERIOD_NS = 10.0
FULL_FIRST_FRAME = 9
FULL_FRAMES = 2
IDLE_DELAY_NS = 10000.0
IDLE_TAIL_NS = 1000.0
IDLE_MIN_NS = 5000.0
# Release 1.1 holds idle power to 10%, under the specification's 15%. The full-load ceiling
# and the clock gate count are each release's own, given on the command line.
LIMIT_PCT = 10.0
REQUIRED_PCT = 15.0
ANNOTATION_FLOOR_PCT = 95.0


class PowerError(Exception):
    pass


def figures(log_path):
    text = Path(log_path).read_text()
    found = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M)}
    frames = re.search(r"^\[\s*([\d.]+) us\] (\d+) frames at the sensor rate", text, re.M)
    for name in ("frame_cycles", "idle_start_ns", "idle_end_ns"):
        if name not in found:
            raise PowerError(f"{log_path} prints no FIGURE {name}")
    if not frames:
        raise PowerError(f"{log_path} has no note of the steady frames")
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise PowerError(f"{log_path} did not pass")
    found["frames_start_ns"] = float(frames.group(1)) * 1000.0
    found["steady_frames"] = int(frames.group(2))
    return found


def windows(marks):
    period = marks["frame_cycles"] * PIXEL_PERIOD_NS
    full_from = marks["frames_start_ns"] + (FULL_FIRST_FRAME - 1) * period
    full_to = full_from + FULL_FRAMES * period
    idle_from = marks["idle_start_ns"] + IDLE_DELAY_NS
    idle_to = marks["idle_end_ns"] - IDLE_TAIL_NS
    if FULL_FIRST_FRAME - 1 + FULL_FRAMES > marks["steady_frames"]:
        raise PowerError("the full-load window runs past the steady frames")
    if idle_to - idle_from < IDLE_MIN_NS:
        raise PowerError(f"idle window of {idle_to - idle_from:.0f} ns, under {IDLE_MIN_NS:.0f} ns")
    return {"full": [round(full_from), round(full_to)], "idle": [round(idle_from), round(idle_to)]}


# Window placement from the RTL run
def command_windows(args):
    marks = figures(args.log)
    spans = windows(marks)
    Path(args.out).write_text(json.dumps({"marks": marks, "windows": spans}, indent=2) + "\n")
    print(f"power: full-load window {spans['full'][0]} to {spans['full'][1]} ns (frames {FULL_FIRST_FRAME} and "
          f"{FULL_FIRST_FRAME + 1}), idle window {spans['idle'][0]} to {spans['idle'][1]} ns")
    print(" ".join(f"+{name}_{edge}_ns={spans[name][index]}" for name in ("full", "idle")
                   for index, edge in enumerate(("from", "to"))))


# Enable, gated clock and clock input of every clock gate cell
def clock_gates(netlists):
    gates = []
    for prefix, path in netlists:
        text = Path(path).read_text()
        for cell in re.finditer(r"sg13g2_\w*lgcp_\d+\s+(\S+)\s*\(([^;]*);", text):
            pins = dict(re.findall(r"\.(GATE|GCLK|CLK)\(\s*\\?([^\s()]+)\s*\)", cell.group(2)))
            if "GATE" in pins and "GCLK" in pins:
                gates.append((prefix + pins["GATE"], prefix + pins["GCLK"], prefix + pins.get("CLK", "")))
    return gates


# Split the dump into one file for each window, with times from zero
def command_split(args):
    setup = json.loads(Path(args.windows).read_text())
    marks = figures(args.log)
    gate_log = Path(args.log).read_text()
    spans = setup["windows"]

    # Hold the gate-level run to the windows placed from the RTL run
    for name, (start, end) in spans.items():
        if not re.search(rf"^POWER window {name} {start} {end}$", gate_log, re.M):
            raise PowerError(f"the gate-level run did not dump the {name} window {start} to {end} ns")
    if not (marks["frames_start_ns"] <= spans["full"][0] and spans["full"][1] <= marks["idle_start_ns"]):
        raise PowerError("the full-load window is not inside the steady frames of the gate-level run")
    if not (marks["idle_start_ns"] <= spans["idle"][0] and spans["idle"][1] <= marks["idle_end_ns"]):
        raise PowerError("the idle window is not inside the idle stretch of the gate-level run")
    print(f"power: gate-level run idle stretch {marks['idle_start_ns']} to {marks['idle_end_ns']} ns, "
          f"frame {marks['frame_cycles']} pixel clocks")

    netlists = [("", args.top_netlist)] + [(f"u_slice{index}.", args.slice_netlist) for index in range(4)]
    gates = clock_gates(netlists)
    if len(gates) != args.gates:
        raise PowerError(f"{len(gates)} clock gates found in the netlists, expected {args.gates}")
    enables = list(dict.fromkeys(net for gate in gates for net in gate if net))

    header = []
    ids = {}
    scope = []
    vcd = open(args.vcd)
    for line in vcd:
        header.append(line)
        words = line.split()
        if words[:1] == ["$scope"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope.pop()
        elif words[:1] == ["$var"]:
            name = words[4].lstrip("\\")
            ids.setdefault(".".join(scope[2:] + [name]), words[3])
        elif words[:1] == ["$enddefinitions"]:
            break
    enable_ids = {}
    for net in enables:
        if net not in ids:
            raise PowerError(f"clock gate net {net} is not in the dump")
        enable_ids.setdefault(ids[net], []).append(net)

    order = ["full", "idle"]
    outputs = {name: Path(args.out) / f"{name}.vcd" for name in order}
    changes = {name: 0 for name in order}
    opened = []
    enable_values = {}
    enable_toggles = {net: 0 for net in enables}
    block = None
    time = 0
    offset = 0
    writer = None
    for line in vcd:
        if line.startswith("#"):
            time = int(line[1:])
            if writer:
                writer.write(f"#{time - offset}\n")
            continue
        words = line.split()
        if not words:
            continue

        # Each $dumpvars or $dumpon opens the next window with the values at its start
        if words[0] in ("$dumpvars", "$dumpon"):
            if len(opened) == len(order):
                raise PowerError("the dump holds more than two windows")
            current = order[len(opened)]
            opened.append(current)
            offset = time
            writer = open(outputs[current], "w")
            writer.writelines(header)
            writer.write("#0\n$dumpvars\n")
            block = "start"
            continue
        if words[0] == "$dumpoff":
            if writer is None:
                raise PowerError(f"$dumpoff at {time} outside a window")
            writer.close()
            writer = None
            block = "off"
            continue
        if words[0] == "$end":
            if block == "start":
                writer.write("$end\n")
            block = None
            continue
        if block == "off" or writer is None:
            continue

        writer.write(line)
        if block is None:
            changes[current] += 1
        code = line[1:].strip() if line[0] in "01xzXZ" else words[-1]
        if current == "idle" and code in enable_ids:
            for net in enable_ids[code]:
                if block is None and enable_values.get(net) != line[0]:
                    enable_toggles[net] += 1
                enable_values[net] = line[0]
    vcd.close()
    if writer:
        writer.close()
        raise PowerError(f"the {current} window has no end")

    for name in order:
        if name not in opened:
            raise PowerError(f"the dump has no {name} window")
        print(f"power: {name} window {spans[name][0]} to {spans[name][1]} ns, {changes[name]} value changes, "
              f"{outputs[name]}")
        if changes[name] == 0:
            raise PowerError(f"the {name} window holds no value change")

    # Every clock gate must stay shut through the idle window, its enable low and its clock still. A
    # gate whose own clock input stays still, below another gate, may hold its enable high, since no
    # edge reaches it.
    open_gates = []
    for enable, clock, source in gates:
        stopped_above = bool(source) and enable_toggles[source] == 0
        print(f"power: idle gate {enable} = {enable_values.get(enable)}, {enable_toggles[enable]} changes, "
              f"clock {clock} = {enable_values.get(clock)}, {enable_toggles[clock]} changes"
              + (f", its clock input {source} still" if stopped_above else ""))
        if enable_toggles[enable] or enable_toggles[clock] or (enable_values.get(enable) != "0" and not stopped_above):
            open_gates.append(enable)
    if open_gates:
        raise PowerError(f"{len(open_gates)} clock gates are open in the idle window: {', '.join(open_gates)}")


def parse_power(path):
    text = Path(path).read_text()
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                rows[words[0]] = [float(word) for word in words[1:5]]
            except ValueError:
                raise PowerError(f"{path}: can't read '{line.strip()}'")
    if "Total" not in rows:
        raise PowerError(f"{path}: no Total row")
    return rows


def parse_instances(path, count=None):
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and re.match(r"^[-+\d.eE]+$", words[0]):
            try:
                rows.append([float(word) for word in words[:4]] + [words[4]])
            except ValueError:
                raise PowerError(f"{path}: can't read '{line.strip()}'")
    if count is not None and len(rows) != count:
        raise PowerError(f"{path}: {len(rows)} macro rows, expected {count}")
    return rows


# Sort a cell into its level, its kind and, for a flop, its unit
def share_of(instance):
    level, _, leaf = instance.rpartition("/")
    level = "slices" if level else "top"
    if leaf.startswith(("clkbuf", "clkload")) or leaf.endswith(("_gate.u_cell", "_clock_mux.u_cell")):
        return level, "clock tree and gates", ""
    if "$_" in leaf:
        parts = re.sub(r"\\?\[\d+\\?\]", "", leaf.split("$")[0]).split(".")
        unit = ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0]
        return level, "flops", unit if level == "top" else ""
    return level, "other cells", ""


def parse_annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif words:
            raise PowerError(f"{path}: can't read '{line.strip()}'")
    if "unannotated" not in counts or "vcd" not in counts:
        raise PowerError(f"{path}: no vcd or unannotated count")
    total = sum(counts.values())
    return total - counts["unannotated"], total


# Standard-cell power of both windows and their ratio
def command_judge(args):
    folder = Path(args.reports)
    if args.full_ceiling is None and not args.report_only:
        raise PowerError("no full-load ceiling given, set --full-ceiling")
    figures_out = {}
    for name in ("full", "idle"):
        for suffix in ("power", "macros", "annotation", "instances"):
            if not (folder / f"{name}_{suffix}.rpt").is_file():
                raise PowerError(f"{folder / f'{name}_{suffix}.rpt'} is missing")
        annotated, total = parse_annotation(folder / f"{name}_annotation.rpt")
        fraction = 100.0 * annotated / total
        print(f"power: {name} window annotates {annotated} of {total} pins ({fraction:.2f}%)")
        if fraction < ANNOTATION_FLOOR_PCT:
            raise PowerError(f"{name} window annotates {fraction:.2f}% of pins, under {ANNOTATION_FLOOR_PCT}%")
        groups = parse_power(folder / f"{name}_power.rpt")
        macros = parse_instances(folder / f"{name}_macros.rpt", args.macros)
        macro = [sum(row[index] for row in macros) for index in range(4)]
        cells = [groups["Total"][index] - macro[index] for index in range(4)]
        if cells[3] <= 0.0:
            raise PowerError(f"{name} window: standard-cell power {cells[3]} W")

        # Check the instance rows against the group total, then sum them by share
        shares = {}
        macro_names = {row[4] for row in macros}
        instances = parse_instances(folder / f"{name}_instances.rpt")
        summed = sum(row[3] for row in instances)
        if abs(summed - groups["Total"][3]) > 1e-3 * groups["Total"][3]:
            raise PowerError(f"{name} window: instances sum to {summed} W, groups to {groups['Total'][3]} W")
        for row in instances:
            if row[4] not in macro_names:
                share = shares.setdefault(" / ".join(share_of(row[4])).rstrip(" /"), [0.0, 0.0, 0.0, 0.0])
                for index in range(4):
                    share[index] += row[index]
        figures_out[name] = {"cells": cells, "macros": macro, "groups": groups, "shares": shares}

    print()
    print(f"{'Window':<8} {'Internal mW':>12} {'Switching mW':>13} {'Leakage mW':>11} {'Cells mW':>10} "
          f"{'Macros mW':>10}")
    for name in ("full", "idle"):
        cells = figures_out[name]["cells"]
        print(f"{name:<8} {cells[0] * 1e3:12.4f} {cells[1] * 1e3:13.4f} {cells[2] * 1e3:11.4f} "
              f"{cells[3] * 1e3:10.4f} {figures_out[name]['macros'][3] * 1e3:10.4f}")
    print()
    print("Standard-cell power by share, largest idle first")
    print(f"{'Share':<34} {'Idle mW':>9} {'Leakage mW':>11} {'Full mW':>9}")
    idle_shares = figures_out["idle"]["shares"]
    for share in sorted(idle_shares, key=lambda key: -idle_shares[key][3])[:args.shares]:
        full = figures_out["full"]["shares"].get(share, [0.0] * 4)
        print(f"{share:<34} {idle_shares[share][3] * 1e3:9.4f} {idle_shares[share][2] * 1e3:11.4f} "
              f"{full[3] * 1e3:9.4f}")
    for name in ("full", "idle"):
        groups = figures_out[name]["groups"]
        print(f"{name} window groups in mW: "
              + ", ".join(f"{group} {groups[group][3] * 1e3:.4f}" for group in groups if group != "Total"))
    ratio = 100.0 * figures_out["idle"]["cells"][3] / figures_out["full"]["cells"][3]
    print()
    Path(folder / "figures.json").write_text(json.dumps(figures_out, indent=2) + "\n")
    if args.report_only:
        state = "within" if ratio <= LIMIT_PCT else "OVER"
        print(f"IDLE POWER REPORTED at {args.corner}: idle {ratio:.2f}% of full-load standard-cell power, "
              f"{state} the {LIMIT_PCT:.0f}% limit, which is judged at the typical corner "
              f"(the specification's {REQUIRED_PCT:.0f}%)")
        return
    full_mw = figures_out["full"]["cells"][3] * 1e3
    over_ceiling = full_mw > args.full_ceiling
    print(f"power: full-load standard-cell power {full_mw:.2f} mW, "
          f"{'OVER' if over_ceiling else 'within'} the ceiling of {args.full_ceiling:.2f} mW")
    verdict = "PASS" if ratio <= LIMIT_PCT and not over_ceiling else "FAIL"
    print(f"IDLE POWER {verdict} idle {ratio:.2f}% of full-load standard-cell power at {args.corner} "
          f"(limit {LIMIT_PCT:.0f}%, the specification's {REQUIRED_PCT:.0f}%)")
    if verdict != "PASS":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    place = commands.add_parser("windows")
    place.add_argument("--log", required=True)
    place.add_argument("--out", required=True)
    split = commands.add_parser("split")
    split.add_argument("--windows", required=True)
    split.add_argument("--log", required=True)
    split.add_argument("--vcd", required=True)
    split.add_argument("--top-netlist", required=True)
    split.add_argument("--slice-netlist", required=True)
    split.add_argument("--out", required=True)
    split.add_argument("--gates", type=int, required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--reports", required=True)
    judge.add_argument("--macros", type=int, default=25)
    judge.add_argument("--shares", type=int, default=14)
    judge.add_argument("--corner", default="typ_1p20V_25C")
    judge.add_argument("--report-only", action="store_true")
    judge.add_argument("--full-ceiling", type=float)
    args = parser.parse_args()
    try:
        for name in ("log", "windows", "vcd", "top_netlist", "slice_netlist"):
            path = getattr(args, name, None)
            if path and not Path(path).is_file():
                raise PowerError(f"{path} is missing")
        {"windows": command_windows, "split": command_split, "judge": command_judge}[args.command](args)
    except (PowerError, OSError) as error:
        print(f"IDLE POWER ERROR {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
