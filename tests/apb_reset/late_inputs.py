#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"late_inputs: {message}")


def port_bits(module, name):
    if name not in module["ports"]:
        fail(f"no port {name}")
    return module["ports"][name]["bits"]


def is_flop(cell):
    return cell["type"].startswith("$_") and "DFF" in cell["type"] and "Q" in cell["connections"]


def output_drivers(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    drivers.setdefault(bit, []).append((name, pin))
    return drivers


def only_driver(module, drivers, bit, what):
    found = drivers.get(bit, [])
    if len(found) != 1:
        fail(f"{what} has {len(found)} drivers")
    return found[0]


def output_flop(module, drivers, port):
    bits = port_bits(module, port)
    if len(bits) != 1:
        fail(f"{port} is not one bit")
    name, pin = only_driver(module, drivers, bits[0], port)
    cell = module["cells"][name]
    if not is_flop(cell) or pin != "Q":
        fail(f"{port} is driven by {cell['type']} pin {pin}, not by a flip-flop")
    if "D" not in cell["connections"]:
        fail(f"the flip-flop of {port} has no D input")
    return [(name, "D")]


def prdata_enable(module, drivers):
    flops = []
    for bit in port_bits(module, "apb_prdata"):
        name, pin = only_driver(module, drivers, bit, "apb_prdata")
        cell = module["cells"][name]
        if not is_flop(cell) or pin != "Q":
            fail(f"apb_prdata is driven by {cell['type']} pin {pin}, not by a flip-flop")
        flops.append(name)

    clocks = {tuple(module["cells"][name]["connections"]["C"]) for name in flops}
    if len(clocks) != 1:
        fail(f"the apb_prdata flip-flops have {len(clocks)} clocks")
    clock = clocks.pop()[0]

    # a gated clock moves the gate's enable, an enable flip-flop its own E input
    clock_driver = drivers.get(clock, [])
    if len(clock_driver) == 1 and clock_driver[0][1] == "GCLK":
        return [(clock_driver[0][0], "GATE")]
    enables = {tuple(module["cells"][name]["connections"].get("E", [])) for name in flops}
    if len(enables) == 1 and len(next(iter(enables))) == 1:
        return [(name, "E") for name in flops]
    fail("apb_prdata is loaded neither through a clock gate nor through one enable")


def retarget(lines, cell, pin, net):
    header = re.compile(r"^\s*\S+\s+\\?" + re.escape(cell) + r"\s*\(\s*$")
    connection = re.compile(r"^(\s*\." + re.escape(pin) + r"\()(.*)(\),?)$")
    starts = [index for index, line in enumerate(lines) if header.match(line)]
    if len(starts) != 1:
        fail(f"instance {cell} found {len(starts)} times in the netlist")
    index = starts[0] + 1
    while not lines[index].strip().startswith(");"):
        match = connection.match(lines[index])
        if match:
            lines[index] = match.group(1) + net + match.group(3)
            return match.group(2)
        index += 1
    fail(f"instance {cell} has no connection on {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="stronsay_bft")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        module = json.load(handle)["modules"][args.top]
    drivers = output_drivers(module)
    points = {
        "pslverr": output_flop(module, drivers, "apb_pslverr"),
        "pready": output_flop(module, drivers, "apb_pready"),
        "prdata": prdata_enable(module, drivers),
    }

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith("module ")]
    ends = [index for index, line in enumerate(lines) if line.strip() == "endmodule"]
    if len(starts) != 1 or len(ends) != 1:
        fail(f"expected one module in the netlist, found {len(starts)}")
    header_end = next(index for index in range(starts[0], ends[0]) if lines[index].rstrip().endswith(");"))

    # every moved input of one point comes from the same net
    declared = []
    added = []
    for point, pins in points.items():
        net = f"late_{point}_q"
        sources = {retarget(lines, cell, pin, net) for cell, pin in pins}
        if len(sources) != 1:
            fail(f"the {point} inputs come from {len(sources)} nets")
        declared.append(f"  wire {net};")
        added += [
            f"  late_wire late_{point} (",
            f"    .d({sources.pop()}),",
            f"    .q({net})",
            "  );",
        ]
        for cell, pin in pins:
            print(f"late_inputs: {point} moves {pin} of {cell} ({module['cells'][cell]['type']})")

    lines[ends[0]:ends[0]] = added
    lines[header_end + 1:header_end + 1] = declared
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(lines))


if __name__ == "__main__":
    main()
