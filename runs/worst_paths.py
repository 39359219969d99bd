#!/usr/bin/env python3
"""Worst setup and hold path per clock, mode and corner from a sign-off run's timing reports."""
import re
import sys
from pathlib import Path

CLOCKS = ("core_clk", "fabric_clk")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (.+?)$.*?^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)",
                  re.S | re.M)


def worst_paths(signoff_dir):
    paths = {}
    timing = Path(signoff_dir) / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir())
    if not modes:
        sys.exit(f"{timing}: no modes")
    for mode in modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"{report} is missing")
                found = PATH.findall(report.read_text())
                if not found:
                    sys.exit(f"{report}: no path read")
                for start, end, group, slack, _ in found:
                    key = (group.strip(), mode, corner.split("_")[0], check)
                    if group.strip() in CLOCKS and key not in paths:
                        paths[key] = (float(slack), start, end)
    return paths


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit("usage: worst_paths.py SIGNOFF_DIR [BEFORE_DIR BEFORE_NAME]")
    after = worst_paths(sys.argv[1])
    before = worst_paths(sys.argv[2]) if len(sys.argv) == 4 else {}
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - clock, mode, corner, check")
    if before:
        print(f"     - {sys.argv[3]} (ns)")
    print("     - slack (ns)")
    print("     - worst path (start, end)")
    for key in sorted(after):
        slack, start, end = after[key]
        print(f"   * - {', '.join(key)}")
        if before:
            print(f"     - {before[key][0]:+.3f}" if key in before else "     - not reported")
        print(f"     - {slack:+.3f}")
        print(f"     - ``{start}`` to ``{end}``")


if __name__ == "__main__":
    main()
