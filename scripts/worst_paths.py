#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.S | re.M)


def worst(report, count):
    text = report.read_text()
    paths = [(float(slack), start, end) for start, end, slack, _ in PATH.findall(text)]
    if text.count("slack (") != len(paths):
        sys.exit(f"{report}: read {len(paths)} of {text.count('slack (')} paths")
    return sorted(paths)[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="the sign-off run's timing folder")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    modes = sorted(folder for folder in arguments.timing.iterdir() if folder.is_dir())
    if not modes:
        sys.exit(f"{arguments.timing}: no mode folders")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Mode\n     - Check, corner\n     - Slack (ns)\n     - Startpoint\n     - Endpoint")
    for mode in modes:
        for check, corner in (("setup", "slow"), ("hold", "fast")):
            folders = sorted(mode.glob(f"{corner}_*"))
            if len(folders) != 1 or not (folders[0] / f"{check}.rpt").exists():
                sys.exit(f"{mode}: no {check} report at the {corner} corner")
            for slack, start, end in worst(folders[0] / f"{check}.rpt", arguments.count):
                print(f"   * - {mode.name}\n     - {check}, {corner}\n     - {slack:+.3f}\n"
                      f"     - ``{start}``\n     - ``{end}``")


if __name__ == "__main__":
    main()
