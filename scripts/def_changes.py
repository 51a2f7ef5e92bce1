#!/usr/bin/env python3
"""Cells and nets that changed between a start DEF and a final DEF."""
import argparse
import re
import sys

FILL = re.compile(r"sg13g2_fill_|sg13g2_decap_")


def sections(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                parts = text.split()
                if parts[0] != "-":
                    raise SystemExit(f"def_changes: unparsed {section} statement in {path}: {text[:80]}")
                if section == "COMPONENTS":
                    placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    components[parts[1]] = (parts[2], placement.groups()[1:] if placement else None)
                else:
                    routed = text.find("+ ROUTED")
                    nets[parts[1]] = text[routed:] if routed >= 0 else ""
    if not components or not nets:
        raise SystemExit(f"def_changes: {path} has no COMPONENTS or NETS section")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the cells that the change adds")
    parser.add_argument("--added", type=int, help="number of cells that the change must add")
    args = parser.parse_args()

    print(f"def_changes: reading {args.start}", flush=True)
    start_cells, start_nets = sections(args.start)
    print(f"def_changes: reading {args.final}", flush=True)
    final_cells, final_nets = sections(args.final)

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    start_logic = logic(start_cells)
    final_logic = logic(final_cells)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    moved = sorted(name for name in set(start_logic) & set(final_logic) if start_logic[name] != final_logic[name])
    foreign = [name for name in added if not name.startswith(args.prefix)]
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    rerouted = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name])

    print(f"def_changes: cells added {len(added)} ({len(added) - len(foreign)} named {args.prefix}*), "
          f"removed {len(removed)}, moved or changed {len(moved)}, fill left out")
    print(f"def_changes: nets new {len(new_nets)}, gone {len(gone_nets)}, routed again {len(rerouted)}")
    for name in rerouted[:10]:
        print(f"def_changes:   routed again {name}")
    if args.added is not None and len(added) != args.added:
        print(f"def_changes: FAIL, {len(added)} cells added where {args.added} were expected")
        return 1
    problems = foreign + removed + moved
    if problems:
        print(f"def_changes: FAIL, {len(problems)} cells other than {args.prefix}* changed, such as {problems[:5]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
