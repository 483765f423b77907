#!/usr/bin/env python3
import argparse
import re
import sys

PORT = "scan_en"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"(BUFx|HB\d)")
INVERTER = re.compile(r"INVx")
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
CONNECTIONS = re.compile(r"\s*(\.\w+\s*\([^()]*\)\s*,\s*)*\.\w+\s*\([^()]*\)\s*", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class NetlistError(Exception):
    pass


# NETLIST
# One module as the router writes it: declarations, plain assigns and cell
# instances with named connections. Anything else stops the check.
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    try:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    except OSError as error:
        raise NetlistError(error)
    module = re.fullmatch(r"\s*module\s+(\w+)\s*\([^()]*\)\s*;(.*)\bendmodule\s*", text, re.S)
    if not module:
        raise NetlistError(f"{path} is not one module with its endmodule")
    inputs = set()
    aliases = {}
    instances = []
    for statement in module.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            if words[0] == "input":
                names = re.sub(r"\[[^]]*\]", " ", statement).split(None, 1)[1]
                inputs.update(net_name(name) for name in names.split(","))
            continue
        if words[0] == "assign" and statement.count("=") == 1:
            left, right = statement.split("=")
            aliases[net_name(left.replace("assign", "", 1))] = net_name(right)
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance or not CONNECTIONS.fullmatch(instance.group(3)):
            raise NetlistError(f"{path}: cannot read '{' '.join(words)[:80]}'")
        cell, name, connections = instance.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        instances.append((cell, net_name(name), pins))
    return module.group(1), inputs, aliases, instances


# TRACE
# Walks back from a pin's net to the scan_en port through buffers and
# inverters only. The repair builds inverter pairs as buffers, so an even count
# of inverters passes and an odd one fails.
def trace(net, drivers, aliases):
    buffers = inverters = 0
    seen = set()
    while net != PORT:
        if net in seen:
            return False, f"on a loop at {net}"
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if re.match(r"\d*'", net):
            return False, f"tied to {net}"
        if len(drivers.get(net, [])) != 1:
            return False, f"on {net}, which has {len(drivers.get(net, []))} drivers"
        cell, instance, pins = drivers[net][0]
        if not (BUFFER.match(cell) or INVERTER.match(cell)) or "A" not in pins:
            return False, f"on {net}, from {instance} ({cell})"
        if INVERTER.match(cell):
            inverters += 1
            last_inverter = instance
        else:
            buffers += 1
        net = pins["A"]
    if inverters % 2:
        return False, f"inverted by {inverters} inverter(s), the last {last_inverter}"
    return True, f"{buffers} buffers" + (f", {inverters} inverters" if inverters else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final Verilog netlist of one level")
    args = parser.parse_args()

    try:
        level, inputs, aliases, instances = read_netlist(args.netlist)
        if PORT not in inputs:
            raise NetlistError(f"{level} has no input port {PORT}")
    except NetlistError as error:
        print(f"FAIL test enable {args.netlist}: {error}")
        return 1
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((cell, name, pins))

    # GATE GROUPS
    # An SRAM wrapper is the instance path above a kit SRAM named u_macro, and
    # its gates are the clock gate cells under that path. A partition's scan_en
    # pin stands for the gates inside it.
    wrappers = sorted(name[:-len(".u_macro")] for cell, name, _ in instances
                      if cell.startswith("fakeram") and name.endswith(".u_macro"))
    groups = {}
    for wrapper in wrappers:
        gates = [(name, pins.get("SE")) for cell, name, pins in instances
                 if cell.startswith("ICG") and name.startswith(wrapper + ".")]
        if gates:
            groups[wrapper] = gates
    ungated = [wrapper for wrapper in wrappers if wrapper not in groups]
    partitions = {name: [(f"{name}/{PORT}", pins[PORT])] for cell, name, pins in instances if PORT in pins}
    gate_count = sum(len(gates) for gates in groups.values())

    # CHECK
    passed = failed = 0
    for group, pins in sorted(groups.items()) + sorted(partitions.items()):
        paths = []
        problems = []
        for name, net in pins:
            on_port, path = trace(net, drivers, aliases) if net else (False, "unconnected")
            if on_port:
                paths.append(f"{name} on {PORT} ({path})")
            else:
                problems.append(f"{name} test enable {path}, not on {PORT}")
        if problems:
            failed += 1
            print(f"FAIL test enable {level} {group}: {'; '.join(problems)}")
        else:
            passed += 1
            print(f"PASS test enable {level} {group}: {'; '.join(paths)}")

    # EXPECTED GATES
    # A level with SRAMs holds the grade's gated banks, and a level without
    # them must at least pass scan_en on to its partitions.
    if wrappers and not groups:
        failed += 1
        print(f"FAIL test enable {level}: none of its {len(wrappers)} SRAM wrappers holds a clock gate")
    if not wrappers and not partitions:
        failed += 1
        print(f"FAIL test enable {level}: no SRAM wrapper and no partition {PORT} pin found")
    if ungated:
        print(f"{level}: SRAM wrappers without a clock gate: {', '.join(ungated)}")
    print(f"{level}: {gate_count} SRAM wrapper gates in {len(groups)} of {len(wrappers)} wrappers, "
          f"{len(partitions)} partition {PORT} pins, {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
