#!/usr/bin/env python3
"""Worst port figures of a revision's flat block, by interface, for the integration notes."""
import re
import sys
from pathlib import Path

INTERFACES = [
    ("token input", r"tok_"),
    ("through bus", r"ref_(in|out)"),
    ("partition output", r"part_"),
    ("header report", r"hdr_"),
    ("spill", r"spill_"),
    ("refill", r"refill_"),
]
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def read_figures(path):
    figures = []
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("periods "):
        sys.exit(f"{path}: no periods line")
    for line in lines[1:]:
        parts = line.split()
        if len(parts) != 4 or parts[0] not in ("setup", "hold", "output", "output_min"):
            sys.exit(f"{path}: unparsed line: {line}")
        figures.append((parts[0], parts[1].strip("{}"), parts[2], float(parts[3])))
    return figures


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_figures.py VIEWS_FOLDER")
    check = Path(sys.argv[1]) / "check"
    corners = {}
    for corner, suffix in CORNERS.items():
        path = check / f"flat_{suffix}.txt"
        if not path.is_file():
            sys.exit(f"{path} is missing")
        corners[corner] = read_figures(path)

    # WORST FIGURES BY INTERFACE
    print("interface, setup slow, hold fast, clock to output slow, clock to output earliest fast")
    for name, _ in INTERFACES:
        row = {}
        for corner, kind, pick in (("slow", "setup", max), ("fast", "hold", max),
                                   ("slow", "output", max), ("fast", "output_min", min)):
            values = [value for k, port, _, value in corners[corner]
                      if k == kind and interface_of(port) == name]
            row[(corner, kind)] = f"{pick(values):.3f}" if values else "none"
        print(f"{name}, {row[('slow', 'setup')]}, {row[('fast', 'hold')]}, "
              f"{row[('slow', 'output')]}, {row[('fast', 'output_min')]}")

    # HOLD AT THE CLOCK PIN AND EARLIEST OUTPUTS
    unmatched = sorted({port for figures in corners.values() for _, port, _, _ in figures
                        if interface_of(port) is None})
    if unmatched:
        sys.exit(f"ports of no interface: {' '.join(unmatched[:5])}")
    for corner, figures in corners.items():
        hold = max(value for kind, _, _, value in figures if kind == "hold")
        latest = {(port, edge): value for kind, port, edge, value in figures if kind == "output"}
        earliest = {(port, edge): value for kind, port, edge, value in figures if kind == "output_min"}
        if set(latest) != set(earliest):
            sys.exit(f"{corner}: outputs with only one of the two delays")
        spread = max(latest[key] - earliest[key] for key in latest)
        print(f"{corner}: largest hold at the clock pin {hold:.3f} ns, "
              f"earliest output up to {1000 * spread:.0f} ps before the latest")


if __name__ == "__main__":
    main()
