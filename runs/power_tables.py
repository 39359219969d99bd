#!/usr/bin/env python3
"""Writes the tables of doc/power.rst."""

import argparse
import collections
import json
import math
import re
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

RUNS = {}
DOCUMENT = Path(__file__).resolve().parent.parent / "doc" / "power.rst"
CORE_PERIOD_NS = 1000.0 / 115.0

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
BUFFER_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")
FLOP_CELL = "sg13g2_sdfrbpq_"
GATE_CELL = "sg13g2_slgcp_"
MACRO_CELL = "RM_IHPSG13_"
MACRO_CLOCK_PINS = {"A_CLK", "B_CLK"}
GROUP_FLOOR = 8
TOP_UNITS = [
    "u_spill_queue", "u_refill_even", "u_refill_odd", "u_refill_port", "u_packer",
    "u_prob_store", "u_ingest", "u_search (control)", "u_search lanes", "u_search.u_report",
    "g_encoder[0]", "g_encoder[1]", "g_encoder[2]", "g_encoder[3]",
    "g_count[0]", "g_count[1]", "g_count[2]", "g_count[3]",
    "u_ref_pipe", "u_output_arbiter", "u_header_port", "u_frame_ctrl",
    "u_core_reset", "u_fabric_reset",
]


# NETLIST

def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    buses = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s*(\S+);", body, re.M):
        buses[name] = (int(msb), int(lsb))
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    net_token = r"\\\S+\s|[^\s,{}()]+"
    for cell, name, connections in pattern.findall(body):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", connections, re.S):
            value = value.strip()
            if value.startswith("{"):
                nets = [n.strip() for n in re.findall(net_token, value[1:-1])]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            elif value:
                pins[pin] = value.strip()
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances, ports, buses


def is_output(cell, pin):
    if cell.startswith(MACRO_CELL):
        return "DOUT" in pin
    return pin in OUTPUT_PINS


def connectivity(instances):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


DUMP_PINS = """
read_db {database}
set out [open {table} w]
foreach inst [[ord::get_db_block] getInsts] {{
    foreach iterm [$inst getITerms] {{
        set net [$iterm getNet]
        if {{$net eq "NULL" || [$net getSigType] in {{POWER GROUND}}}} continue
        puts $out "[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }}
}}
close $out
"""


def database_pins(database):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder, "dump.tcl")
        table = Path(folder, "pins.tsv")
        script.write_text(DUMP_PINS.format(database=database, table=table))
        subprocess.run(["openroad", "-threads", "2", "-no_splash", "-exit", str(script)],
                       check=True, capture_output=True, timeout=900)
        pins = collections.defaultdict(dict)
        for line in table.read_text().splitlines():
            name, pin, net = line.split("\t")
            pins[name.replace("\\", "")][pin] = net.replace("\\", "")
    return pins


def check_tree_in_database(run, instances, cells, database):
    """The clock tree found in the netlist must have the same pins and nets in the final database."""
    pins = database_pins(database)
    differences = []
    for name in cells:
        for pin, net in instances[name][1].items():
            if pin.endswith("]"):
                continue
            if pins.get(name, {}).get(pin) != net.replace("\\", "").strip():
                differences.append(f"{name}.{pin}")
    if differences:
        sys.exit(f"{run}: {len(differences)} clock pins differ from the final database, for example {differences[0]}")


# UNITS

def named_unit(name):
    if re.fullmatch(r"_\d+_", name):
        return None
    head = name.split(".")[0]
    if head == "u_search":
        if name.startswith("u_search.g_lane"):
            return "u_search lanes"
        if name.startswith("u_search.u_report"):
            return "u_search.u_report"
        return "u_search (control)"
    if head in TOP_UNITS:
        return head
    return None


def clock_tree(instances, loads, clock_ports):
    """Level of every clock tree cell, the gate above it, and the gate above every sink."""
    level = {}
    clock_of = {}
    gate_above = {}
    sink_gate = {}
    sink_clock = {}
    frontier = [(port, 1, port, None) for port in clock_ports]
    while frontier:
        following = []
        for net, depth, clock, gate in frontier:
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if cell.startswith(FLOP_CELL) and pin == "CLK" or cell.startswith(MACRO_CELL) and pin in MACRO_CLOCK_PINS:
                    sink_gate[name] = gate
                    sink_clock[name] = clock
                    continue
                if cell.startswith(GATE_CELL) and pin != "CLK":
                    continue
                if name in level:
                    continue
                level[name] = depth
                clock_of[name] = clock
                gate_above[name] = gate
                below = name if cell.startswith(GATE_CELL) else gate
                for out_pin, out_net in pins.items():
                    if is_output(cell, out_pin):
                        following.append((out_net, depth + 1, clock, below))
        frontier = following
    return level, clock_of, gate_above, sink_gate, sink_clock


def attribute(instances, driver, loads, tree_cells):
    """Unit of every cell: its own name, else the nearest named sinks of its outputs, else of its inputs."""
    unit = {}
    for name, (cell, pins) in instances.items():
        if name in tree_cells:
            unit[name] = "clock tree"
        elif cell.startswith(MACRO_CELL):
            unit[name] = "SRAMs"
        else:
            unit[name] = named_unit(name)
    anchors = {}
    for name, (cell, pins) in instances.items():
        own = "SRAMs" if cell.startswith(MACRO_CELL) else unit[name]
        if own and own != "clock tree":
            anchors[name] = named_unit(name) or own
    rule = {}

    def spread(next_cells):
        frontier = [name for name in anchors]
        label = dict(anchors)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for neighbour in next_cells(name):
                    if neighbour not in label and neighbour not in tree_cells:
                        votes[neighbour][label[name]] += 1
            frontier = []
            for neighbour, counter in votes.items():
                label[neighbour] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
                frontier.append(neighbour)
        return label

    def fan_in(name):
        cell, pins = instances[name]
        for pin, net in pins.items():
            if not is_output(cell, pin) and net in driver:
                yield driver[net][0]

    def fan_out(name):
        cell, pins = instances[name]
        for pin, net in pins.items():
            if is_output(cell, pin):
                for load, _ in loads.get(net, []):
                    yield load

    # The search runs backward from the named sinks, so each cell gets the nearest unit that it feeds
    forward = spread(fan_in)
    backward = spread(fan_out)
    for name in instances:
        if unit[name] is None:
            if name in forward:
                unit[name] = forward[name]
                rule[name] = "fan-out"
            elif name in backward:
                unit[name] = backward[name]
                rule[name] = "fan-in"
            else:
                unit[name] = "unattributed"
                rule[name] = "none"
    return unit, rule


# HOLD MULTIPLEXERS

def through_buffers(instances, driver, net):
    while net in driver:
        name, _ = driver[net]
        cell, pins = instances[name]
        if not cell.startswith(BUFFER_CELLS):
            return net, name
        net = pins["A"]
    return net, None


def hold_select(instances, driver, flop):
    cell, pins = instances[flop]
    q_net = pins.get("Q")
    _, source = through_buffers(instances, driver, pins.get("D"))
    if source is None or not instances[source][0].startswith("sg13g2_mux2_"):
        return None
    mux_pins = instances[source][1]
    for hold_pin, polarity in (("A0", True), ("A1", False)):
        net, root = through_buffers(instances, driver, mux_pins[hold_pin])
        if root == flop or net == q_net:
            select_net, _ = through_buffers(instances, driver, mux_pins["S"])
            return source, select_net, polarity
    return None


def feeds_back(instances, driver, flop, depth=6):
    cell, pins = instances[flop]
    seen = set()
    frontier = [pins.get("D")]
    for _ in range(depth):
        following = []
        for net in frontier:
            if net not in driver:
                continue
            name, _ = driver[net]
            if name == flop:
                return True
            if name in seen:
                continue
            seen.add(name)
            source_cell, source_pins = instances[name]
            if source_cell.startswith((FLOP_CELL, MACRO_CELL)):
                continue
            following.extend(net for pin, net in source_pins.items() if not is_output(source_cell, pin))
        frontier = following
    return False


def register_name(flop):
    return re.sub(r"\[\d+\]\$_DFF.*$|\$_DFF.*$", "", flop)


# ANALYSIS

def analyse(run):
    design, build, signoff = RUNS[run]
    report = json.loads(Path(signoff, "report.json").read_text())
    power = read_power(Path(signoff, "power", "instances.tsv"))
    activity = read_activity(Path(signoff, "activity", "activity.tcl"))
    instances, ports, buses = read_netlist(Path(build, "final.v"))
    driver, loads = connectivity(instances)
    missing = [name for name in instances if name not in power]
    if missing:
        sys.exit(f"{run}: {len(missing)} netlist instances have no power figure, for example {missing[0]}")

    level, clock_of, gate_above, sink_gate, sink_clock = clock_tree(instances, loads, ["core_clk", "fabric_clk"])
    check_tree_in_database(run, instances, list(level) + list(sink_gate), Path(build, "final.odb"))
    unit, rule = attribute(instances, driver, loads, set(level))
    flops = [name for name, (cell, _) in instances.items() if cell.startswith(FLOP_CELL)]
    unclocked = [name for name in flops if name not in sink_gate]
    if unclocked:
        sys.exit(f"{run}: {len(unclocked)} flops not reached from a clock port, for example {unclocked[0]}")

    # Enable groups
    groups = {}
    changes = collections.defaultdict(list)
    other_feedback = []
    unresolved = collections.Counter()
    every_cycle = collections.Counter()
    hold_muxes = set()
    for flop in flops:
        found = hold_select(instances, driver, flop)
        if found is None:
            if feeds_back(instances, driver, flop):
                unresolved[unit[flop]] += 1
                # A change of Q marks a load, so the change rate is a lower bound of the enable
                toggle = activity.get(f"{flop}.Q")
                if toggle is None:
                    sys.exit(f"{run}: no activity on {flop}.Q")
                changes[unit[flop]].append(toggle[0] * CORE_PERIOD_NS * 1e-9)
                other_feedback.append((flop, toggle[0] * CORE_PERIOD_NS * 1e-9))
            else:
                every_cycle[unit[flop]] += 1
            continue
        mux, select_net, polarity = found
        hold_muxes.add(mux)
        key = activity.get(f"{mux}.S")
        if key is None:
            sys.exit(f"{run}: no activity on {mux}.S")
        fraction = key[1] if polarity else 1.0 - key[1]
        group = groups.setdefault(select_net, {"flops": [], "fractions": [], "muxes": []})
        group["flops"].append(flop)
        group["fractions"].append(fraction)
        group["muxes"].append(mux)
    group_rows = []
    for select_net, group in groups.items():
        members = group["flops"]
        units = collections.Counter(unit[name] for name in members)
        registers = collections.Counter(register_name(name) for name in members)
        gates = collections.Counter(sink_gate[name] for name in members)
        group_rows.append({
            "select": select_net,
            "unit": units.most_common(1)[0][0],
            "width": len(members),
            "registers": registers,
            "enable": statistics.mean(group["fractions"]),
            "gate": gates.most_common(1)[0][0],
            "flop_w": sum(power[name][4] for name in members),
            "mux_w": sum(power[name][4] for name in group["muxes"]),
        })
    group_rows.sort(key=lambda row: (TOP_UNITS.index(row["unit"]) if row["unit"] in TOP_UNITS else 99, -row["width"]))

    # Gates and the buffer on each gate output
    gate_drivers = {}
    gate_enable = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith(GATE_CELL):
            gate_drivers[name] = [load for load, _ in loads.get(pins["GCLK"], []) if load in level]
            gate_enable[name] = activity[f"{name}.GATE"][1]
    gate_w = statistics.median(power[name][4] for name in gate_drivers)
    # A gate whose enable never rises in the workload tells nothing of its buffer when open.
    drive_full_w = statistics.median(
        sum(power[load][4] for load in gate_drivers[name]) / gate_enable[name]
        for name in gate_drivers if gate_enable[name] > 0)

    # Per-flop clock pin power from flops that nearly never load
    holding = [power[name][4] for row in group_rows if row["enable"] < 0.01 and row["gate"] is None
               for name in groups[row["select"]]["flops"]]
    clock_pin_w = statistics.median(holding) if holding else None

    return {
        "run": run, "design": design, "report": report, "power": power, "activity": activity,
        "instances": instances, "unit": unit, "rule": rule, "level": level, "clock_of": clock_of,
        "gate_above": gate_above, "sink_gate": sink_gate, "sink_clock": sink_clock, "flops": flops,
        "groups": group_rows, "group_members": groups, "unresolved": unresolved,
        "every_cycle": every_cycle, "hold_muxes": hold_muxes, "clock_pin_w": clock_pin_w,
        "holding_count": len(holding), "gate_drivers": gate_drivers, "gate_enable": gate_enable,
        "gate_w": gate_w, "loads": loads, "drive_full_w": drive_full_w, "changes": changes,
        "other_feedback": other_feedback,
    }


# RTL CROSS-CHECK

ENABLE_FLOPS = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
PLAIN_FLOPS = {"$dff", "$adff", "$sdff", "$aldff", "$dffsr"}


def rtl_registers(path):
    """Register bits per unit in the flattened RTL after proc and opt_dff."""
    top = json.loads(Path(path).read_text())["modules"]["tenc"]
    bit_name = {}
    for name, net in top["netnames"].items():
        if net.get("hide_name"):
            continue
        name = name.lstrip("\\")
        if named_unit(name) is None:
            continue
        for bit in net["bits"]:
            bit_name.setdefault(bit, name)
    counts = collections.defaultdict(collections.Counter)
    for cell in top["cells"].values():
        kind = cell["type"]
        if kind not in ENABLE_FLOPS | PLAIN_FLOPS:
            continue
        for bit in cell["connections"]["Q"]:
            owner = named_unit(bit_name.get(bit, "_0_")) or "other"
            counts[owner]["enable" if kind in ENABLE_FLOPS else "plain"] += 1
    for memory, shape in top.get("memories", {}).items():
        written = any(cell["type"] == "$memwr_v2" and cell["parameters"]["MEMID"].lstrip("\\") == memory.lstrip("\\")
                      for cell in top["cells"].values())
        if written:
            owner = named_unit(memory.lstrip("\\")) or "other"
            counts[owner]["array"] += shape["width"] * shape["size"]
    return counts


def rtl_table(result, path):
    counts = rtl_registers(path)
    resolved = collections.Counter()
    for row in result["groups"]:
        resolved[row["unit"]] += row["width"]
    rows = []
    for name in TOP_UNITS + ["other"]:
        if name not in counts:
            continue
        held = resolved[name] + result["unresolved"][name]
        rows.append([name, counts[name]["enable"], counts[name]["array"], counts[name]["plain"],
                     held, result["every_cycle"][name]])
    return table(["Unit", "RTL enable bits", "RTL array bits", "RTL plain bits", "Netlist feedback",
                  "Netlist no feedback"], rows)


# TABLES

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def components_table(results):
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    rows = []
    for key in keys:
        rows.append([key] + [f"{result['report']['figures'][key]:.3f}" for result in results])
    return table(["Figure (mW)"] + [f"{r['design']} ({r['run']})" for r in results], rows)


def unit_table(results):
    names = TOP_UNITS + ["clock tree", "SRAMs", "unattributed"]
    sums = []
    for result in results:
        total = collections.defaultdict(float)
        flops = collections.Counter()
        for name, value in result["power"].items():
            if name in result["unit"]:
                total[result["unit"][name]] += value[4]
                if value[0].startswith(FLOP_CELL):
                    flops[result["unit"][name]] += 1
        sums.append((total, flops))
    rows = []
    for name in names:
        row = [name]
        for total, flops in sums:
            row += [flops[name], mw(total[name])]
        rows.append(row)
    row = ["total"]
    for total, flops in sums:
        row += [sum(flops.values()), mw(sum(total.values()))]
    rows.append(row)
    header = ["Unit"]
    for result in results:
        header += [f"Flops {result['run']}", f"mW {result['run']}"]
    return table(header, rows)


def attribution_table(result):
    counts = collections.Counter()
    watts = collections.defaultdict(float)
    for name, how in result["rule"].items():
        counts[how] += 1
        watts[how] += result["power"][name][4]
    rows = [[how, counts[how], mw(watts[how])] for how in ("fan-out", "fan-in", "none")]
    return table(["Rule", "Cells", "mW"], rows)


def groups_table(result):
    rows = []
    for row in result["groups"]:
        registers = ", ".join(f"{name.split('.', 1)[-1] if '.' in name else name} ({count})"
                              for name, count in row["registers"].most_common(3))
        if len(row["registers"]) > 3:
            registers += f", +{len(row['registers']) - 3}"
        gate = row["gate"].replace(".u_clock_gate.u_cell", "") if row["gate"] else "none"
        rows.append([row["unit"], row["width"], f"{row['enable']:.3f}", gate, mw(row["flop_w"]), registers])
    return table(["Unit", "Width", "Enable", "Gate", "Flop mW", "Registers (flops)"], rows)


def resolution_table(result):
    resolved = collections.Counter()
    for row in result["groups"]:
        resolved[row["unit"]] += row["width"]
    rows = []
    for name in TOP_UNITS + ["unattributed"]:
        if resolved[name] or result["unresolved"][name] or result["every_cycle"][name]:
            change = result["changes"].get(name)
            rows.append([name, resolved[name], result["unresolved"][name], result["every_cycle"][name],
                         f"{statistics.mean(change):.3f}" if change else "-"])
    rows.append(["total", sum(resolved.values()), sum(result["unresolved"].values()),
                 sum(result["every_cycle"].values()), ""])
    return table(["Unit", "Hold multiplexer", "Other feedback", "No feedback", "Q change, other"], rows)


def sram_table(result):
    rows = []
    for name, (cell, _) in sorted(result["instances"].items()):
        if not cell.startswith(MACRO_CELL):
            continue
        fractions = []
        for pin in ("A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN"):
            value = result["activity"].get(f"{name}.{pin}")
            fractions.append(f"{value[1]:.3f}" if value else "n/a")
        short = name.replace(".u_macro", "").replace(".u_count_unit.u_bank", "").replace(".u_queue", "")
        rows.append([short, cell.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", "")] + fractions
                    + [mw(result["power"][name][4])])
    return table(["Macro", "Type", "A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN", "mW"], rows)


def tree_level_table(result):
    watts = collections.defaultdict(float)
    counts = collections.Counter()
    for name, depth in result["level"].items():
        key = (result["clock_of"][name], depth)
        watts[key] += result["power"][name][4]
        counts[key] += 1
    rows = []
    for clock, depth in sorted(watts):
        cells = collections.Counter(
            result["instances"][name][0].replace("sg13g2_", "") for name, d in result["level"].items()
            if d == depth and result["clock_of"][name] == clock)
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(cells.items()))
        rows.append([clock, depth, counts[(clock, depth)], mw(watts[(clock, depth)]), kinds])
    return table(["Clock", "Level", "Cells", "mW", "Cells by type"], rows)


# Internal energy of a buffer falls about in proportion to its drive in the typical library (buf_8 0.040 pJ,
# buf_4 0.020 pJ per edge), so a leaf resized to buf_4 keeps this share of its internal power.
LEAF_TARGET_SHARE = {"sg13g2_buf_16": 0.25, "sg13g2_buf_8": 0.5}
LEAF_FANOUT_LIMIT = 8


def leaf_table(result):
    instances = result["instances"]
    rows = []
    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name in result["level"]:
        cell, pins = instances[name]
        sinks = 0
        for pin, net in pins.items():
            if is_output(cell, pin):
                sinks += sum(1 for load, _ in result["loads"].get(net, []) if load in result["sink_gate"])
        if not sinks:
            continue
        key = (result["clock_of"][name], cell)
        entry = totals[key]
        entry[0] += 1
        entry[1] += sinks
        entry[2] += result["power"][name][4]
        entry[3] += result["power"][name][1]
        if sinks <= LEAF_FANOUT_LIMIT and cell in LEAF_TARGET_SHARE:
            entry[4] += result["power"][name][1] * (1.0 - LEAF_TARGET_SHARE[cell])
    saving = 0.0
    for (clock, cell), (count, sinks, total, internal, cut) in sorted(totals.items()):
        rows.append([clock, cell.replace("sg13g2_", ""), count, f"{sinks / count:.1f}", mw(total), mw(internal), mw(cut)])
        saving += cut
    rows.append(["total", "", sum(entry[0] for entry in totals.values()), "",
                 mw(sum(entry[2] for entry in totals.values())), mw(sum(entry[3] for entry in totals.values())),
                 mw(saving)])
    return table(["Clock", "Leaf cell", "Cells", "Sinks per cell", "mW", "Internal mW", "Resize to buf_4 mW"], rows), saving


def gate_table(result):
    gates = [name for name, (cell, _) in result["instances"].items() if cell.startswith(GATE_CELL)]
    total_tree = sum(result["power"][name][4] for name in result["level"])
    total_flops = sum(result["power"][name][4] for name in result["flops"])
    rows = []
    for gate in sorted(gates):
        buffer_w = sum(result["power"][name][4] for name in result["gate_drivers"][gate])
        tree_w = sum(result["power"][name][4] for name, above in result["gate_above"].items() if above == gate)
        flops = [name for name in result["flops"] if result["sink_gate"][name] == gate]
        flop_w = sum(result["power"][name][4] for name in flops)
        enable = result["activity"].get(f"{gate}.GATE")
        rows.append([gate.replace(".u_clock_gate.u_cell", ""), f"{enable[1]:.3f}" if enable else "n/a",
                     uw(result["power"][gate][4]), uw(buffer_w), mw(tree_w), len(flops), mw(flop_w),
                     f"{100 * tree_w / total_tree:.1f}", f"{100 * flop_w / total_flops:.1f}"])
    return table(["Gate", "GATE high", "Gate uW", "Drive uW", "Subtree mW", "Flops", "Flops mW",
                  "Tree %", "Flop %"], rows)


# SAVINGS

CANDIDATES = {"u_spill_queue", "u_refill_even", "u_refill_odd", "u_refill_port", "u_packer", "u_prob_store",
              "u_ingest", "u_search.u_report", "u_output_arbiter", "u_header_port",
              "g_encoder[0]", "g_encoder[1]", "g_encoder[2]", "g_encoder[3]"}


def gating_candidates(result):
    chosen = []
    for row in result["groups"]:
        if row["unit"] not in CANDIDATES or row["width"] < GROUP_FLOOR:
            continue
        if any("sync" in name for name in row["registers"]):
            continue
        if row["gate"] is None:
            clocked = 1.0
            per_flop = min(result["clock_pin_w"], row["flop_w"] / row["width"])
        else:
            clocked = result["gate_enable"][row["gate"]]
            per_flop = result["clock_pin_w"]
        cost = result["gate_w"] + result["drive_full_w"] * row["enable"]
        saving = row["width"] * per_flop * max(0.0, clocked - row["enable"]) + row["mux_w"] - cost
        if saving > 0:
            chosen.append((row, saving, clocked))
    return chosen


def tree_share(result):
    """Clock tree power per register sink on the ungated core clock."""
    core_sinks = [name for name, clock in result["sink_clock"].items()
                  if clock == "core_clk" and result["sink_gate"][name] is None]
    ungated_tree = [name for name, clock in result["clock_of"].items()
                    if clock == "core_clk" and result["gate_above"][name] is None]
    leaves = {}
    for name in core_sinks:
        pins = result["instances"][name][1]
        clock_net = pins.get("CLK") or pins.get("A_CLK")
        leaves[clock_net] = True
    leaf_w = 0.0
    for name in ungated_tree:
        cell, pins = result["instances"][name]
        if any(is_output(cell, pin) and net in leaves for pin, net in pins.items()):
            leaf_w += result["power"][name][4]
    return leaf_w / len(core_sinks), len(core_sinks)


def savings_table(result):
    chosen = gating_candidates(result)
    leaf_per_sink, _ = tree_share(result)
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for row, saving, clocked in chosen:
        entry = by_unit[row["unit"]]
        entry[0] += 1
        entry[1] += row["width"]
        entry[2] += saving
        if row["gate"] is None:
            entry[3] += row["width"] * leaf_per_sink * (1.0 - row["enable"])
        entry[4] += row["flop_w"]
    rows = []
    for name in TOP_UNITS:
        if name in by_unit:
            groups, width, saving, leaf, flop_w = by_unit[name]
            rows.append([name, groups, width, mw(flop_w), mw(saving), mw(leaf)])
    totals = [sum(entry[index] for entry in by_unit.values()) for index in range(5)]
    rows.append(["total", totals[0], totals[1], mw(totals[4]), mw(totals[2]), mw(totals[3])])
    return table(["Unit", "Gates", "Flops", "Flop mW now", "Saving mW", "Leaf tree mW"], rows), totals


def other_feedback_bound(result):
    """Most that gating the flops held through other logic could give, with Q change taken as the enable."""
    bound = 0.0
    for flop, change in result["other_feedback"]:
        if result["unit"][flop] not in CANDIDATES:
            continue
        gate = result["sink_gate"][flop]
        clocked = result["gate_enable"][gate] if gate else 1.0
        per_flop = result["clock_pin_w"] if gate else min(result["clock_pin_w"], result["power"][flop][4])
        bound += per_flop * max(0.0, clocked - change)
    return bound


def summary(result):
    report = result["report"]["figures"]
    gated_flops = sum(1 for name in result["flops"] if result["sink_gate"][name])
    _, totals = savings_table(result)
    leaf_per_sink, core_sinks = tree_share(result)
    tree_w = sum(result["power"][name][4] for name in result["level"])
    flop_w = sum(result["power"][name][4] for name in result["flops"])
    balance_w = sum(result["power"][name][4] for name in result["level"]
                    if re.match(r"(route|clock)_balance|delaybuf", name))
    rows = [
        ["power_mw (report)", f"{report['power_mw']:.3f}"],
        ["clock tree cells", len(result["level"])],
        ["clock tree mW", mw(tree_w)],
        ["balance and delay buffers in the tree mW", mw(balance_w)],
        ["flops", len(result["flops"])],
        ["flops behind a 1.0 gate", gated_flops],
        ["flop mW", mw(flop_w)],
        ["hold multiplexers found", len(result["hold_muxes"])],
        ["median flop uW, enable below 0.01, ungated", f"{uw(result['clock_pin_w'])} ({result['holding_count']} flops)"],
        ["ungated core_clk sinks", core_sinks],
        ["leaf tree uW per ungated core_clk sink", uw(leaf_per_sink)],
        ["median 1.0 gate uW", uw(result["gate_w"])],
        ["median gate output buffer uW at enable 1", uw(result["drive_full_w"])],
        ["gates proposed (8 flops or more)", totals[0]],
        ["flops behind proposed gates", totals[1]],
        ["saving, clock pins and muxes less gates, mW", mw(totals[2])],
        ["further saving, leaf tree share, mW", mw(totals[3])],
        ["bound for flops held through other logic, mW", mw(other_feedback_bound(result))],
        ["leaf resizing to buf_4, mW", mw(leaf_table(result)[1])],
    ]
    return table(["Figure", result["run"]], rows)


BALANCE_CUT = 0.5


def goal_table(results):
    rows = []
    for result in results:
        report = result["report"]["figures"]["power_mw"]
        gating = savings_table(result)[1][2] * 1e3
        leaves = leaf_table(result)[1] * 1e3
        balance = BALANCE_CUT * sum(result["power"][name][4] for name in result["level"]
                                    if re.match(r"(route|clock)_balance|delaybuf", name)) * 1e3
        other = other_feedback_bound(result) * 1e3
        firm = gating + leaves + balance
        likely = firm + 0.5 * other
        goal = math.ceil((report - firm - 0.5 * (likely - firm)) * 2) / 2
        rows.append([result["run"], f"{report:.2f}", f"{gating:.2f}", f"{leaves:.2f}", f"{balance:.2f}",
                     f"{firm:.2f} ({100 * firm / report:.0f}%)", f"{other:.2f}",
                     f"{likely:.2f} ({100 * likely / report:.0f}%)", f"{goal:.1f} ({100 * (report - goal) / report:.0f}%)"])
    return table(["Run", "1.0 mW", "Gating mW", "Leaf resize mW", "Balance mW", "Firm mW", "Other bound mW",
                  "Likely mW", "Goal mW (cut)"], rows)


# DOCUMENT

def update(document, blocks):
    text = document.read_text()
    for name, body in blocks.items():
        pattern = re.compile(rf"(\.\. generated by runs/power_tables\.py: {re.escape(name)}\n).*?(\n\.\. end of generated table\n)", re.S)
        if not pattern.search(text):
            sys.exit(f"{document}: no place for table {name}")
        text = pattern.sub(lambda match: match.group(1) + "\n" + body + "\n" + match.group(2), text)
    document.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--print", action="store_true", help="print the tables instead of updating the document")
    parser.add_argument("--rtl", help="flattened RTL written by yosys as JSON, for the 1.0 analysis")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=DESIGN,BUILD,SIGNOFF",
                        help="where a run's final netlist and its sign-off folder are, once for each run")
    parser.add_argument("--after", nargs=2, metavar=("BASE", "DROP"),
                        help="runs of release 1.1, written beside release 1.0 instead of the 1.0 analysis")
    arguments = parser.parse_args()
    for given in arguments.run:
        name, paths = given.split("=", 1)
        RUNS[name] = tuple(paths.split(","))
    needed = ["route-11", "pr-05"] + (arguments.after or [])
    missing = [name for name in needed if name not in RUNS]
    if missing:
        sys.exit(f"no --run for {', '.join(missing)}")
    if not arguments.after:
        if not arguments.rtl:
            sys.exit("the 1.0 analysis needs --rtl")
        if not Path(arguments.rtl).is_file():
            sys.exit(f"{arguments.rtl}: flattened RTL not found")
    for name, (design, build, signoff) in RUNS.items():
        for path in (build, signoff):
            if not Path(path).is_dir():
                sys.exit(f"{name}: {path} not found")
    base = analyse("route-11")
    drop = analyse("pr-05")
    if arguments.after:
        base_after = analyse(arguments.after[0])
        drop_after = analyse(arguments.after[1])
        blocks = {
            "components 1.1": components_table([base, drop, base_after, drop_after]),
            "units 1.1": unit_table([base, base_after]),
            "units drop 1.1": unit_table([drop, drop_after]),
            "tree levels 1.1": tree_level_table(base_after),
            "leaves 1.1": leaf_table(base_after)[0],
            "gates 1.1": gate_table(base_after),
        }
    else:
        blocks = {
            "components": components_table([base, drop]),
            "units": unit_table([base, drop]),
            "attribution": attribution_table(base) + "\n\n" + attribution_table(drop),
            "summary base": summary(base),
            "summary drop": summary(drop),
            "resolution": resolution_table(base),
            "rtl": rtl_table(base, arguments.rtl),
            "groups": groups_table(base),
            "srams": sram_table(base),
            "srams drop": sram_table(drop),
            "tree levels": tree_level_table(base),
            "leaves": leaf_table(base)[0],
            "gates": gate_table(base),
            "savings": savings_table(base)[0],
            "savings drop": savings_table(drop)[0],
            "goal": goal_table([base, drop]),
        }
    if arguments.print:
        for name, body in blocks.items():
            print(f"--- {name}\n{body}\n")
    else:
        update(DOCUMENT, blocks)


if __name__ == "__main__":
    main()
