#!/usr/bin/env python3
"""Figures of sign-off reports side by side, for the run records.

    scripts/report_figures.py NAME=build/signoff/bield/report.json NAME=... 

Prints, for each report, the worst setup and hold slack of each mode (over
its corners), the cell area, the wire length, the router violations, the
power, and the pass counts of the checks drc, lvs, antenna, frozen and goals, and the
frozen check's cell and net counts. A
report that lacks a figure or a check prints it as 'missing'.
"""
import json
import sys

MODES = ["func", "mbist", "shift", "capture"]
CHECKS = ["drc", "lvs", "antenna", "frozen", "goals"]


def load(path):
    with open(path) as handle:
        return json.load(handle)


def worst(figures, kind, mode):
    values = [value for name, value in figures.items()
              if name.startswith(f"{kind}_slack_{mode}_") and name.endswith("_ns")]
    return f"{min(values):+.3f}" if values else "missing"


def fmt(value):
    if value is None:
        return "missing"
    return f"{value:.2f}" if isinstance(value, float) else str(value)


def check_summary(report, name):
    check = report.get("checks", {}).get(name)
    if check is None:
        return "missing"
    items = check.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    return f"{check.get('status')} {passed}/{len(items)}"


def frozen_figure(report, name):
    figures = report.get("checks", {}).get("frozen", {}).get("figures", {})
    return str(figures[name]["value"]) if name in figures else "missing"


def main(args):
    if not args:
        print(__doc__)
        return 2
    reports = []
    for arg in args:
        name, _, path = arg.partition("=")
        reports.append((name, load(path)))
    rows = []
    for mode in MODES:
        for kind in ("setup", "hold"):
            rows.append((f"{kind} {mode}", [worst(r["figures"], kind, mode) for _, r in reports]))
    for figure in ["cell_area_um2", "wire_length_um", "vias", "router_violations", "power_mw"]:
        rows.append((figure, [fmt(r["figures"].get(figure)) for _, r in reports]))
    for check in CHECKS:
        rows.append((check, [check_summary(r, check) for _, r in reports]))
    for figure in ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]:
        rows.append((figure, [frozen_figure(r, figure) for _, r in reports]))
    rows.append(("verdict", [r.get("verdict", "missing") for _, r in reports]))
    width = max(len(label) for label, _ in rows)
    print(" " * width + "  " + "  ".join(f"{name:>16}" for name, _ in reports))
    for label, values in rows:
        print(f"{label:<{width}}  " + "  ".join(f"{value:>16}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
