#!/usr/bin/env python3
"""Largest differences between two Liberty views of the chip.

    scripts/compare_views.py OLD.lib NEW.lib [--top N]

Every timing arc is keyed by its pin, related pin, timing type and table
(cell_rise, rise_transition, rise_constraint, ...), and its values are
compared element by element. Prints the largest absolute differences, and
exits with status 1 when an arc of one view is missing from the other or a
table's size differs, since then the views do not describe the same chip.
"""
import argparse
import re
import sys

TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|'
                   r'rise_constraint|fall_constraint)\(')


def arcs(path):
    result = {}
    pin = related = kind = None
    table = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*pin\("([^"]+)"\)', line)
            if match:
                pin, related, kind = match.group(1), "", ""
                continue
            if re.match(r'^\s*timing\(\)', line):
                related, kind = "", ""
                continue
            match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r'^\s*timing_type\s*:\s*(\S+);', line)
            if match:
                kind = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'^\s*values\("([^)]*)"\);', line)
            if match and table is not None:
                values = [float(v) for v in re.split(r'[",\s]+', match.group(1)) if v]
                key = (pin, related, kind, table)
                if key in result:
                    raise SystemExit(f"{path}: arc {key} appears twice")
                result[key] = values
                table = None
    if not result:
        raise SystemExit(f"{path}: no timing arc read")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()
    old, new = arcs(args.old), arcs(args.new)
    faults = 0
    for key in sorted(set(old) ^ set(new)):
        print(f"arc {key} is only in {'the old' if key in old else 'the new'} view")
        faults += 1
    rows = []
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            print(f"arc {key}: {len(old[key])} values against {len(new[key])}")
            faults += 1
            continue
        delta = max(abs(a - b) for a, b in zip(old[key], new[key]))
        rows.append((delta, key))
    rows.sort(reverse=True)
    print(f"{len(rows)} arcs compared; largest difference {rows[0][0]:.3f} ns" if rows else "no arc compared")
    for delta, (pin, related, kind, table) in rows[:args.top]:
        print(f"  {delta:.3f} ns  {pin} against {related or '-'} {kind} {table}")
    return 1 if faults or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
