#!/usr/bin/env python3
"""Clock arrivals and clock pin figures from the model logs and Liberty files of a views folder."""
import pathlib
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
CLOCKS = ["core_clk", "fabric_clk"]


def arrivals(log):
    found = {}
    pattern = re.compile(r"^(\w+) (flop|macro) clock pins (\d+): arrival ([\d.]+) to ([\d.]+) ns, mean ([\d.]+) ns$")
    for line in log.read_text().splitlines():
        match = pattern.match(line)
        if match:
            clock, kind, count, low, high, mean = match.groups()
            found[(clock, kind)] = (int(count), low, high, mean)
    return found


def pin_figures(lib, clock):
    text = lib.read_text()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise SystemExit(f"{lib}: no pin {clock}")
    body = text[start:text.find("pin(", start + 4)]
    capacitance = re.search(r"capacitance : ([\d.]+);", body)
    paths = {}
    for kind in ("min", "max"):
        match = re.search(kind + r"_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([\d.]+)\"\)", body)
        if not match:
            raise SystemExit(f"{lib}: no {kind}_clock_tree_path on {clock}")
        paths[kind] = float(match.group(1))
    if not capacitance:
        raise SystemExit(f"{lib}: no capacitance on {clock}")
    return float(capacitance.group(1)) * 1000.0, paths


def main():
    views = pathlib.Path(sys.argv[1])
    run = sys.argv[2]
    rows = []
    for corner, suffix in CORNERS:
        log = views / f"model_{suffix}.log"
        found = arrivals(log)
        for clock in CLOCKS:
            if (clock, "flop") not in found or (clock, "macro") not in found:
                raise SystemExit(f"{log}: no arrivals of {clock}")
            count, low, high, mean = found[(clock, "flop")]
            _, macro_low, macro_high, _ = found[(clock, "macro")]
            capacitance, paths = pin_figures(views / f"tenc_{suffix}.lib", clock)
            rows.append((clock, corner, f"{low} to {high}", mean, f"{macro_low} to {macro_high}",
                         f"{capacitance:.1f}", f"{paths['min']:.2f} / {paths['max']:.2f}"))
    rows.sort(key=lambda row: CLOCKS.index(row[0]))
    print(f".. list-table:: Clock arrival at the registers, from the clock pin ({run}, ns)")
    print("   :header-rows: 1")
    print()
    header = ("clock", "corner", "flops, earliest to latest", "flops, mean", "SRAM clock pins",
              "pin capacitance (fF)", "tree path arcs, min / max (rise)")
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
