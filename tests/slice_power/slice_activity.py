#!/usr/bin/env python3
"""Slice register groups in the full-load window: load and change shares, and the saving of gating them.

table     reads the monitor's counts (slice_activity.sv) from release 1.4's RTL run and, where given,
          from release 1.5's, checks the window against the one placed by scripts/idle_power.py, and
          writes the share of cycles in which each group loads and changes, with the gate decision
          of release 1.5's rule.
estimate  spreads release 1.4's measured full-load power (the idle-power flow's instance report at
          the typical corner) over the groups, and estimates the saving of the gates.
"""

import argparse
import csv
import importlib.util
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SLICES = 4
RULE_MIN_FLOPS = 16
RULE_MAX_SHARE = 0.5
STAGES = 17
TARGET_MW = 141.1

# Composite rows (unions of the groups below them) and rows that only compare a narrower need
COMPOSITE = {"port.in_all_but_valid", "result.value_tag"}
INFO = {"port.in_lane_data.store_need", "port.in_col_fields.step_need"}

# Groups that release 1.5's RTL (eco/release_1_5) puts on gates of their own
RELEASE_15 = ({f"dividers.stage{stage:02d}" for stage in range(STAGES)}
              | {f"queue.{row}_row.entry_{entry}" for row in ("first", "second") for entry in range(4)}
              | {"result.value", "result.tag", "result.value_tag"})


class ActivityError(Exception):
    pass


def idle_power():
    """The idle-power flow's own window placement"""
    spec = importlib.util.spec_from_file_location("idle_power", ROOT / "scripts" / "idle_power.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def role(name):
    if name in INFO:
        return "info"
    if name in COMPOSITE or re.match(r"dividers\.stage\d\d$", name):
        return "composite"
    if re.match(r"dividers\.stage\d\d\.data$", name):
        return "subset"
    return "group"


def section(name):
    if name.startswith("divider"):
        return "dividers"
    return name.split(".")[0]


# Monitor log
def read_log(path, window):
    text = Path(path).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise ActivityError(f"{path}: the bench did not pass")
    if not re.search(r"^SLICE ACTIVITY DONE$", text, re.M):
        raise ActivityError(f"{path}: the monitor did not report")
    placed = re.search(r"^SLICE ACTIVITY window full (\d+) (\d+)$", text, re.M)
    if not placed or [int(placed.group(1)), int(placed.group(2))] != window:
        raise ActivityError(f"{path}: the monitor's window is not the placed full-load window {window}")
    cycles = {}
    groups = defaultdict(lambda: {"slices": {}})
    for slice_index, count, gated in re.findall(r"^SLICE ACTIVITY slice (\d) cycles (\d+) gated_edges (\d+)$", text, re.M):
        cycles[int(slice_index)] = (int(count), int(gated))
    pattern = (r"^SLICE ACTIVITY slice (\d) group (\S+) flops (\d+) kind (\w+) loads (\d+) changes (\d+) "
               r"toggles (\d+) load_changes (\d+) load_toggles (\d+)$")
    for match in re.finditer(pattern, text, re.M):
        slice_index, name, flops, kind = int(match.group(1)), match.group(2), int(match.group(3)), match.group(4)
        counts = dict(zip(("loads", "changes", "toggles", "load_changes", "load_toggles"),
                          (int(value) for value in match.groups()[4:])))
        group = groups[name]
        group.update(flops=flops, kind=kind)
        group["slices"][slice_index] = counts
    if sorted(cycles) != list(range(SLICES)):
        raise ActivityError(f"{path}: cycle counts for slices {sorted(cycles)}")
    span = (window[1] - window[0]) / 7.8125
    for slice_index, (count, gated) in cycles.items():
        if abs(count - span) > 1:
            raise ActivityError(f"{path}: slice {slice_index} counted {count} cycles, the window holds {span:.1f}")
    for name, group in groups.items():
        if sorted(group["slices"]) != list(range(SLICES)):
            raise ActivityError(f"{path}: group {name} lacks a slice")
        for key in ("loads", "changes", "toggles", "load_changes", "load_toggles"):
            group[key] = sum(group["slices"][index][key] for index in range(SLICES))
    return {"cycles": cycles, "groups": dict(groups)}


def shares(group, cycles):
    total = sum(count for count, _ in cycles.values())
    per_slice = [group["slices"][index]["loads"] / cycles[index][0] for index in range(SLICES)]
    return {
        "load": group["loads"] / total,
        "change": group["changes"] / total,
        "toggle": group["toggles"] / (group["flops"] * total) if group["flops"] else 0.0,
        "load_min": min(per_slice),
        "load_max": max(per_slice),
    }


def decision(name, group, share):
    kind = role(name)
    if kind == "info":
        return "comparison only"
    if kind == "subset":
        return "flops on the stage gate"
    if re.match(r"divider_[ab]\.stage\d\d$", name):
        return "gate (shared stage gate)"
    if re.match(r"dividers\.stage\d\d$", name):
        return "gate (divider stage)"
    if group["flops"] < RULE_MIN_FLOPS:
        return "keep (under 16 flops)"
    if share["load"] < RULE_MAX_SHARE:
        return "gate (rule)"
    return "keep (loads in half or more)"


def command_table(args):
    window = json.loads(Path(args.windows).read_text())["windows"]["full"]
    placer = idle_power()
    try:
        own = placer.windows(placer.figures(args.log))["full"]
    except placer.PowerError as error:
        raise ActivityError(f"the simulator's run: {error}")
    if own != window:
        raise ActivityError(f"the simulator's run places the full-load window at {own}, the RTL run at {window}")
    if args.released_windows:
        released = json.loads(Path(args.released_windows).read_text())["windows"]["full"]
        if released != window:
            raise ActivityError(f"the released measurement's full-load window is {released}, this run's {window}")
    before = read_log(args.log, window)
    after = read_log(args.gated_log, window) if args.gated_log else None

    rows = []
    for name, group in before["groups"].items():
        share = shares(group, before["cycles"])
        row = {"group": name, "role": role(name), "section": section(name), "flops": group["flops"],
               "kind": group["kind"], "loads": group["loads"], "changes": group["changes"],
               "toggles": group["toggles"], "load_changes": group["load_changes"],
               "load_toggles": group["load_toggles"], "load_share": share["load"],
               "change_share": share["change"], "toggle_rate": share["toggle"],
               "load_min": share["load_min"], "load_max": share["load_max"],
               "decision": decision(name, group, share),
               "release_1_5": "gated" if name in RELEASE_15 else ""}
        if row["decision"] == "gate (rule)" and name not in RELEASE_15:
            row["release_1_5"] = "NOT GATED"
        if after:
            gated = after["groups"].get(name)
            if gated is None:
                raise ActivityError(f"the release 1.5 run has no group {name}")
            row["gated_loads"] = gated["loads"]
            row["gated_changes"] = gated["changes"]
            row["gated_toggles"] = gated["toggles"]
            row["gated_change_share"] = shares(gated, after["cycles"])["change"]
        rows.append(row)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "activity.csv", "w", newline="") as sink:
        writer = csv.DictWriter(sink, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    summary = {"window": window, "cycles": before["cycles"], "rows": rows,
               "gated_cycles": after["cycles"] if after else None}
    (out / "activity.json").write_text(json.dumps(summary, indent=1) + "\n")

    # The table, the 4 slices together
    lines = [f"slice activity: full-load window {window[0]} to {window[1]} ns, "
             + ", ".join(f"slice {index} {count} cycles ({gated} gated clock edges)"
                         for index, (count, gated) in sorted(before["cycles"].items()))]
    header = f"{'Group':<34} {'Flops':>5} {'Load %':>7} {'Min-max %':>11} {'Change %':>9} {'Toggle':>7}"
    if after:
        header += f" {'1.5 chg %':>9}"
    header += "  Decision / release 1.5"
    lines.append(header)
    for row in rows:
        line = (f"{row['group']:<34} {row['flops']:5d} {100 * row['load_share']:7.2f} "
                f"{100 * row['load_min']:5.1f}-{100 * row['load_max']:<5.1f} {100 * row['change_share']:9.2f} "
                f"{row['toggle_rate']:7.4f}")
        if after:
            line += f" {100 * row['gated_change_share']:9.2f}"
        line += f"  {row['decision']}" + (f" / {row['release_1_5']}" if row["release_1_5"] else "")
        lines.append(line)
    total = sum(row["flops"] for row in rows if row["role"] == "group")
    lines.append(f"slice activity: {total} flops a slice in the groups (RTL widths)")
    if after:
        moved = [row["group"] for row in rows if row["gated_loads"] != row["loads"]]
        lines.append("slice activity: release 1.5's run loads every group in the same cycles" if not moved else
                     f"slice activity: WARNING release 1.5's run loads these groups in other cycles: {', '.join(moved)}")
    flagged = [row["group"] for row in rows if row["release_1_5"] == "NOT GATED"]
    lines.append("slice activity: groups of 16 or more flops loading in under half the cycles that release 1.5 "
                 f"does not gate: {', '.join(flagged) if flagged else 'none'}")
    (out / "activity.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# Netlist of the routed slice
OUTPUT_PINS = {"X", "Y", "Q", "GCLK"}


def read_netlist(path):
    text = Path(path).read_text()
    start = text.find("module hsr_slice")
    if start < 0:
        raise ActivityError(f"{path} holds no module hsr_slice")
    cells = []
    for statement in text[start:].split(";"):
        match = re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match:
            pins = {pin: net.strip().lstrip("\\") for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(3))}
            cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells


def cell_kind(cell_type, name):
    if cell_type.startswith("sg13g2_sdfrbpq") or cell_type.startswith("sg13g2_dfrbp"):
        return "flop"
    if cell_type.startswith("RM_"):
        return "macro"
    if name.startswith(("clkbuf", "clkload")) or name.endswith("_gate.u_cell"):
        return "clock"
    if re.search(r"fill|tie|antenna|decap", cell_type):
        return "none"
    return "logic"


# A flop's group, from its RTL register name: the same groups as the monitor's, and for a divider
# stage whether release 1.5 puts the flop on the stage gate
DELAY = {"first_a": "first", "first_b": "first", "read_taken": "read_taken_word_valid",
         "word_valid": "read_taken_word_valid", "pixel_a": "pixel", "pixel_b": "pixel"}
BANK = {"pixel_2": "stage2.bank_operands", "product_share_2": "stage2.bank_operands",
        "product_3": "stage3.products", "read_word": "stage3.read_words", "newer_enable": "forward.enables",
        "older_enable": "forward.enables", "newer_data": "forward.newer_data", "older_data": "forward.older_data"}
STAGE4_VALID = {"left_valid_a", "left_valid_b", "right_valid_a", "right_valid_b", "saturated"}


def flop_group(name):
    register = name.split("$")[0]
    bit = re.search(r"\[(\d+)\]$", register)
    base = re.sub(r"\[\d+\]$", "", register)
    match = re.match(r"u_divider_([ab])\.(?:prep_(\w+)|g_stage\[(\d+)\]\.(\w+))$", base)
    if match:
        field = match.group(2) or match.group(4)
        stage = int(match.group(3) or 0)
        kept = field == "valid" or (match.group(1) == "a" and field == "side" and bit and bit.group(1) == "16")
        return f"divider_{match.group(1)}.stage{stage:02d}", "kept" if kept else "data"
    if base.startswith("spare_"):
        return "spare", ""
    if base == "active_q":
        return "port.active_q", ""
    if base == "in_lane_valid":
        return "port.in_lane_valid", ""
    if base.startswith("in_lane_"):
        return "port.in_lane_fields", ""
    if base.startswith("in_frame_"):
        return "port.in_frame_fields", ""
    if base in ("in_col_valid", "in_col_drain"):
        return "port.in_col_valid_drain", ""
    if base.startswith("in_col_"):
        return "port.in_col_fields", ""
    if base.startswith("u_delay."):
        field = base[len("u_delay."):]
        return "delay." + DELAY.get(field, field), ""
    match = re.match(r"u_queue\.u_(first|second)_row\.(\w+)$", base)
    if match:
        field = match.group(2)
        return f"queue.{match.group(1)}_row." + (field if field.startswith("entry_") else "pointers"), ""
    if base == "u_queue.second_turn":
        return "queue.second_turn", ""
    if base.startswith("result_"):
        return "result." + base[len("result_"):], ""
    if base.startswith("u_accumulate."):
        field = base[len("u_accumulate."):]
        match = re.match(r"u_update_\w+\.(\w+)$", field)
        if match:
            return "accumulate." + BANK[match.group(1)], ""
        if field == "pass_init":
            return "accumulate.pass_init", ""
        match = re.match(r"(update|drain)_(\d)$", field)
        if match:
            return f"accumulate.stage{match.group(2)}.valid", ""
        if field in ("even_addr_4", "odd_addr_4"):
            return "accumulate.stage4.addresses", ""
        if field.startswith("match_"):
            return "accumulate.stage3.data", ""
        match = re.match(r"\w+_(\d)$", field)
        if match:
            return f"accumulate.stage{match.group(1)}.data", ""
        if field in STAGE4_VALID:
            return "accumulate.stage4.valid", ""
        return "accumulate.stage4.words_tags", ""
    raise ActivityError(f"no group for the flop {name}")


def read_instances(path):
    power = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[4].startswith("u_slice"):
            try:
                values = [float(word) for word in words[:4]]
            except ValueError:
                continue
            level, _, name = words[4].partition("/")
            power[(int(level[len("u_slice"):]), name.replace("\\", ""))] = values
    return power


def attribute(cells, power):
    """Flop and clock tree power (mW, 4 slices) by flop key, and each logic cell's one fan-in key"""
    def total(name):
        values = [power.get((index, name)) for index in range(SLICES)]
        if any(value is None for value in values):
            raise ActivityError(f"{name} is not in the instance report of every slice")
        return sum(value[3] for value in values) * 1e3

    kinds = {name: cell_kind(cell_type, name) for cell_type, name, _ in cells}
    keys = {}
    flops = defaultdict(lambda: {"count": 0, "power": 0.0})
    for cell_type, name, pins in cells:
        if kinds[name] == "flop":
            group, part = flop_group(name)
            key = f"{group}:{part}" if part else group
            keys[name] = key
            flops[key]["count"] += SLICES
            flops[key]["power"] += total(name)

    # Clock tree: each clock cell's power over the sinks below it
    drives = {}
    loads = defaultdict(list)
    for cell_type, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (kinds[name] == "macro" and re.match(r"[AB]?_?DOUT|Q", pin)):
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append((name, pin))
    clock = {name for name, kind in kinds.items() if kind == "clock"}
    below = {}

    def sinks(name):
        if name in below:
            return below[name]
        counted = Counter()
        for net in drives.get(name, []):
            for load, pin in loads[net]:
                if load in clock:
                    counted.update(sinks(load))
                elif kinds[load] == "flop":
                    counted[keys[load]] += 1
                elif kinds[load] == "macro":
                    counted["memories"] += 1
                elif kinds[load] != "none":
                    counted["other cells"] += 1
        below[name] = counted
        return counted

    tree = defaultdict(lambda: {"leaf": 0.0, "upper": 0.0})
    for name in clock:
        counted = sinks(name)
        size = sum(counted.values())
        if not size:
            continue
        leaf = not any(load in clock for net in drives.get(name, []) for load, _ in loads[net])
        spent = total(name)
        for key, count in counted.items():
            tree[key]["leaf" if leaf else "upper"] += spent * count / size
    clock_total = sum(total(name) for name in clock)

    # Logic whose whole fan-in is one flop key (a group's own data path), for its activity after a gate
    driver = {net: name for name, nets in drives.items() for net in nets}
    memo = {}

    def fan_in(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        for pin, net in pins_of[name].items():
            if pin in OUTPUT_PINS:
                continue
            source = driver.get(net)
            if source is None:
                found.add("port")
            elif kinds[source] == "flop":
                found.add(keys[source])
            elif kinds[source] == "logic":
                found |= fan_in(source)
            elif kinds[source] != "none":
                found.add(kinds[source])
        memo[name] = frozenset(found)
        return memo[name]

    pins_of = {name: pins for _, name, pins in cells}
    sys.setrecursionlimit(max(10000, 4 * len(cells)))
    cones = defaultdict(float)
    logic_total = 0.0
    for cell_type, name, pins in cells:
        if kinds[name] != "logic":
            continue
        spent = total(name)
        logic_total += spent
        found = fan_in(name)
        if len(found) == 1:
            cones[next(iter(found))] += spent
    return flops, tree, cones, clock_total, logic_total


def members(name):
    """The flop keys of a group named in the table"""
    match = re.match(r"dividers\.stage(\d\d)\.data$", name)
    if match:
        return [f"divider_{side}.stage{match.group(1)}:data" for side in "ab"]
    match = re.match(r"dividers\.stage(\d\d)$", name)
    if match:
        return [f"divider_{side}.stage{match.group(1)}:{part}" for side in "ab" for part in ("data", "kept")]
    match = re.match(r"divider_([ab])\.stage(\d\d)$", name)
    if match:
        return [f"{name}:{part}" for part in ("data", "kept")]
    if name == "result.value_tag":
        return ["result.value", "result.tag"]
    if name == "port.in_all_but_valid":
        return ["port.in_lane_fields", "port.in_frame_fields", "port.in_col_valid_drain", "port.in_col_fields"]
    return [name]


def fit(rows, flops):
    """Per-flop power against the toggles a flop and cycle: the intercept is the clock-pin part"""
    points = []
    for row in rows:
        if row["role"] != "group":
            continue
        count = sum(flops[key]["count"] for key in members(row["group"]) if key in flops)
        if count == 0 or count != SLICES * row["flops"]:
            continue
        spent = sum(flops[key]["power"] for key in members(row["group"]) if key in flops)
        points.append((row["toggle_rate"], spent / count, count))
    weight = sum(point[2] for point in points)
    mean_x = sum(x * w for x, _, w in points) / weight
    mean_y = sum(y * w for _, y, w in points) / weight
    slope = (sum(w * (x - mean_x) * (y - mean_y) for x, y, w in points)
             / sum(w * (x - mean_x) ** 2 for x, _, w in points))
    intercept = mean_y - slope * mean_x
    residual = sum(w * (y - intercept - slope * x) ** 2 for x, y, w in points)
    spread = sum(w * (y - mean_y) ** 2 for _, y, w in points)
    return intercept, slope, 1.0 - residual / spread, len(points)


def command_estimate(args):
    activity = json.loads(Path(args.activity).read_text())
    rows = {row["group"]: row for row in activity["rows"]}
    figures = json.loads(Path(args.figures).read_text())
    full_mw = figures["full"]["cells"][3] * 1e3
    slice_shares = {share: values[3] * 1e3 for share, values in figures["full"]["shares"].items()
                    if share.startswith("slices")}
    cells = read_netlist(args.netlist)
    power = read_instances(args.instances)
    flops, tree, cones, clock_total, logic_total = attribute(cells, power)
    flop_total = sum(value["power"] for key, value in flops.items() if key != "spare")
    checks = [("flops", flop_total, slice_shares.get("slices / flops", 0.0)),
              ("clock tree and gates", clock_total, slice_shares.get("slices / clock tree and gates", 0.0))]
    for share, ours, judged in checks:
        if abs(ours - judged) > 1e-3 * judged:
            raise ActivityError(f"slices' {share}: {ours:.4f} mW from the instances, {judged:.4f} mW in the judge's figures")
    intercept, slope, r2, points = fit(activity["rows"], flops)

    # The slice clock gate's own power, per slice, stands for one new gate (internal part on every
    # edge, the switching of its output net only when open)
    gate = [power[(index, "u_clock_gate.u_cell")] for index in range(SLICES)]
    gate_internal = sum(value[0] for value in gate) / SLICES * 1e3
    gate_switching = sum(value[1] for value in gate) / SLICES * 1e3

    def estimate(name):
        row = rows[name]
        keys = members(name)
        count = sum(flops[key]["count"] for key in keys if key in flops)
        flop_mw = sum(flops[key]["power"] for key in keys if key in flops)
        leaf = sum(tree[key]["leaf"] for key in keys)
        upper = sum(tree[key]["upper"] for key in keys)
        cone = sum(cones.get(key, 0.0) for key in keys)
        load = row["load_share"]
        data = min(flop_mw, slope * row["toggle_rate"] * count)
        if row.get("gated_toggles") is not None and (name in RELEASE_15 or name.endswith(".data")):
            ratio, source = row["gated_toggles"] / row["toggles"], "release 1.5 run"
        elif row["changes"] == row["load_changes"]:
            ratio, source = 1.0, "changes only on loads already"
        else:
            ratio = min(1.0, row["loads"] * row["flops"] / 2 / row["toggles"])
            source = "half the bits a load"
        gates = SLICES
        flop_after = (flop_mw - data) * load + data * ratio
        icg = gates * (gate_internal + gate_switching * load)
        after = flop_after + leaf * load + upper + icg + cone * ratio
        after_whole = flop_after + (leaf + upper) * load + icg + cone * ratio
        before = flop_mw + leaf + upper + cone
        return {"group": name, "flops": count, "load_share": load, "toggle_ratio": ratio, "ratio_source": source,
                "flop_mw": flop_mw, "flop_data_mw": data, "flop_after_mw": flop_after,
                "clock_leaf_mw": leaf, "clock_upper_mw": upper, "cone_mw": cone, "gate_mw": icg,
                "before_mw": before, "after_mw": after, "after_whole_mw": after_whole,
                "saving_mw": before - after, "saving_whole_mw": before - after_whole}

    release = [f"dividers.stage{stage:02d}.data" for stage in range(STAGES)]
    release += [f"queue.{row}_row.entry_{entry}" for row in ("first", "second") for entry in range(4)]
    release += ["result.value_tag"]
    flagged = [row["group"] for row in activity["rows"] if row["release_1_5"] == "NOT GATED"]
    plans = {"release 1.5 (eco/release_1_5)": release, "rule, with the groups release 1.5 leaves": release + flagged}

    lines = [f"slice activity: release 1.4 full load {full_mw:.2f} mW standard cells at the typical corner; slices "
             + ", ".join(f"{share.split(' / ')[1]} {value:.2f} mW" for share, value in sorted(slice_shares.items())),
             f"slice activity: flop power {intercept * 1e3:.3f} uW a flop at no toggle (clock pin) + "
             f"{slope * 1e3:.3f} uW per toggle a flop and cycle, fit over {points} groups, R2 {r2:.3f}",
             f"slice activity: a new clock gate taken as the slice gate's {gate_internal * 1e3:.2f} uW internal + "
             f"{gate_switching * 1e3:.2f} uW switching times its load share",
             f"{'Group':<34} {'Flops':>5} {'Load %':>7} {'Ratio':>6} {'Flops mW':>9} {'Leaf mW':>8} {'Upper mW':>9} "
             f"{'Cone mW':>8} {'Before':>7} {'After':>7} {'Saving':>7} {'Whole':>7}"]
    results = {}
    for plan, names in plans.items():
        lines.append(f"plan: {plan}")
        estimates = [estimate(name) for name in names]
        for item in estimates:
            lines.append(f"{item['group']:<34} {item['flops']:5d} {100 * item['load_share']:7.2f} "
                         f"{item['toggle_ratio']:6.3f} {item['flop_mw']:9.4f} {item['clock_leaf_mw']:8.4f} "
                         f"{item['clock_upper_mw']:9.4f} {item['cone_mw']:8.4f} {item['before_mw']:7.3f} "
                         f"{item['after_mw']:7.3f} {item['saving_mw']:7.3f} {item['saving_whole_mw']:7.3f}")
        saving = sum(item["saving_mw"] for item in estimates)
        whole = sum(item["saving_whole_mw"] for item in estimates)
        parts = {part: sum(item[part] for item in estimates) for part in
                 ("flop_mw", "flop_after_mw", "clock_leaf_mw", "clock_upper_mw", "cone_mw", "gate_mw", "before_mw")}
        lines.append(f"plan total: saving {saving:.2f} mW (up to {whole:.2f} mW with the whole attributed clock tree "
                     f"gated), full load {full_mw:.2f} -> {full_mw - saving:.2f} mW (-> {full_mw - whole:.2f}), "
                     f"target {TARGET_MW} mW: {'met' if full_mw - saving <= TARGET_MW else 'NOT met'}")
        lines.append("plan parts: " + ", ".join(f"{part} {value:.3f}" for part, value in parts.items()))
        # The slices' shares before and after, the same gates in each slice
        flop_share = slice_shares["slices / flops"]
        clock_share = slice_shares["slices / clock tree and gates"]
        other_share = slice_shares["slices / other cells"]
        flop_cut = parts["flop_mw"] - parts["flop_after_mw"]
        clock_cut = sum(item["clock_leaf_mw"] * (1 - item["load_share"]) - item["gate_mw"] for item in estimates)
        other_cut = sum(item["cone_mw"] * (1 - item["toggle_ratio"]) for item in estimates)
        by_share = {"slices / flops": (flop_share, flop_share - flop_cut),
                    "slices / clock tree and gates": (clock_share, clock_share - clock_cut),
                    "slices / other cells": (other_share, other_share - other_cut),
                    "slices": (flop_share + clock_share + other_share,
                               flop_share + clock_share + other_share - flop_cut - clock_cut - other_cut),
                    "top": (full_mw - flop_share - clock_share - other_share,
                            full_mw - flop_share - clock_share - other_share),
                    "all standard cells": (full_mw, full_mw - flop_cut - clock_cut - other_cut)}
        for share, (was, now) in by_share.items():
            lines.append(f"plan share: {share:<30} {was:8.2f} -> {now:8.2f} mW")
        results[plan] = {"groups": estimates, "saving_mw": saving, "saving_whole_mw": whole, "parts": parts,
                         "by_share": by_share,
                         "full_before_mw": full_mw, "full_after_mw": full_mw - saving,
                         "full_after_whole_mw": full_mw - whole}

    # Power of every group as measured, for the record
    lines.append("measured release 1.4 power by group (mW, 4 slices): flops, clock tree leaf, clock tree upper, "
                 "logic whose fan-in is the group alone")
    group_power = {}
    for row in activity["rows"]:
        if row["role"] == "info":
            continue
        keys = members(row["group"])
        entry = {"flops": sum(flops[key]["count"] for key in keys if key in flops),
                 "flop_mw": sum(flops[key]["power"] for key in keys if key in flops),
                 "clock_leaf_mw": sum(tree[key]["leaf"] for key in keys),
                 "clock_upper_mw": sum(tree[key]["upper"] for key in keys),
                 "cone_mw": sum(cones.get(key, 0.0) for key in keys)}
        group_power[row["group"]] = entry
        lines.append(f"{row['group']:<34} {entry['flops']:5d} {entry['flop_mw']:8.4f} {entry['clock_leaf_mw']:8.4f} "
                     f"{entry['clock_upper_mw']:8.4f} {entry['cone_mw']:8.4f}")
    other = {key: value for key, value in tree.items() if key in ("memories", "other cells", "spare")}
    lines.append("clock tree to other sinks (mW): " + ", ".join(f"{key} {value['leaf'] + value['upper']:.4f}"
                                                             for key, value in sorted(other.items())))
    lines.append(f"slices' logic cells {logic_total:.4f} mW, of which {sum(cones.values()):.4f} mW have one flop "
                 "group as their whole fan-in")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "estimate.json").write_text(json.dumps(
        {"fit": {"clock_pin_mw": intercept, "per_toggle_mw": slope, "r2": r2, "groups": points},
         "gate": {"internal_mw": gate_internal, "switching_mw": gate_switching},
         "slices": slice_shares, "full_mw": full_mw, "plans": results, "groups": group_power}, indent=1) + "\n")
    (out / "estimate.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("--log", required=True, help="release 1.4's RTL run with the monitor")
    table.add_argument("--gated-log", help="release 1.5's RTL run with the monitor")
    table.add_argument("--windows", required=True, help="windows.json from scripts/idle_power.py windows")
    table.add_argument("--released-windows", help="the released measurement's windows.json, to compare")
    table.add_argument("--out", required=True)
    estimate = commands.add_parser("estimate")
    estimate.add_argument("--activity", required=True)
    estimate.add_argument("--instances", required=True, help="full_instances.rpt of the released measurement")
    estimate.add_argument("--figures", required=True, help="figures.json of the released measurement")
    estimate.add_argument("--netlist", required=True, help="the routed slice netlist that the measurement read")
    estimate.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"table": command_table, "estimate": command_estimate}[args.command](args)
    except (ActivityError, OSError, KeyError) as error:
        print(f"SLICE ACTIVITY ERROR {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
