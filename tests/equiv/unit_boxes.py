#!/usr/bin/env python3
import json
import os
import sys


def fail(message):
    print(f"unit_boxes: {message}", file=sys.stderr)
    sys.exit(1)


def qualified_outputs(path):
    outputs = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "output":
            outputs[(fields[1], fields[2])] = fields[3]
    return outputs


def main():
    netlist = json.load(open(sys.argv[1]))
    side = sys.argv[3]
    qualified = qualified_outputs(sys.argv[4])
    boxes = set(os.environ.get("EQUIV_BOXES", "").split())
    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    module = netlist["modules"][tops[0]]
    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]
    next_bit = 1 + max(bit for info in netnames.values() for bit in info["bits"] if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        next_bit += count
        return list(range(next_bit - count, next_bit))

    def add_port(name, direction, bits):
        if name in ports:
            fail(f"port {name} exists already")
        ports[name] = {"direction": direction, "bits": bits}
        netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    # BOXES TO PORTS
    # A box input becomes an output of the top, compared on both sides. A box output becomes an
    # input of the top, one value shared by both sides, because the unit proof shows that the two
    # units give the same outputs for the same inputs.
    instances = []
    for name in sorted(name for name, cell in cells.items() if cell["type"] in boxes):
        cell = cells.pop(name)
        label = name.lstrip("\\")
        parameters = " ".join(f"{key}={int(value, 2) if value and not set(value) - set('01') else value}"
                              for key, value in sorted(cell["parameters"].items()))
        instances.append(f"{label} {cell['type']} {parameters}".strip())
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            direction = directions.get(port)
            if direction == "input":
                # Every unit proof reads the gates with test_mode low, so the units' test pins
                # are not compared here. Several units of release 1.0 have none.
                if port != "test_mode":
                    add_port(f"{label}.{port}", "output", bits)
            elif direction == "output" and (cell["type"], port) not in qualified:
                add_port(f"{label}.{port}", "input", bits)
            elif direction != "output":
                fail(f"{label}.{port} has no direction")

        # QUALIFIED OUTPUTS
        # The unit proof compares such an output only while its valid is high. Each side gets a
        # value of its own while the valid is low. Both sides carry both inputs, so that they match.
        for port, bits in cell["connections"].items():
            valid = qualified.get((cell["type"], port))
            if valid is None:
                continue
            shared = new_bits(len(bits))
            own = {other: new_bits(len(bits)) for other in ("gold", "gate")}
            add_port(f"{label}.{port}", "input", shared)
            for other in ("gold", "gate"):
                add_port(f"{label}.{port}.{other}_while_invalid", "input", own[other])
            width = format(len(bits), "032b")
            cells[f"$unit_boxes$qualify${label}.{port}"] = {
                "hide_name": 1, "type": "$mux", "attributes": {},
                "parameters": {"WIDTH": width},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": own[side], "B": shared, "S": cell["connections"][valid], "Y": bits}}

    if boxes and not instances:
        fail(f"no box among the cells of {tops[0]}")
    json.dump(netlist, open(sys.argv[2], "w"))

    # BOX LIST
    # Both sides must list the same instances with the same parameters, or the shared outputs
    # would stand for two different units.
    with open(sys.argv[5], "w") as listing:
        listing.writelines(line + "\n" for line in instances)
    print(f"unit_boxes: {len(instances)} instances as boxes, {len(ports)} ports")


if __name__ == "__main__":
    main()
