#!/usr/bin/env python3
"""Netlist change of release 1.2: the start's routed netlist against a synthesis of the changed RTL.

Every net of the synthesis is matched, from the registers, ports and partition pins forward,
to a net of the start that computes the same function: a gate matches a start gate of the
same function whose inputs match, with buffers and inverter pairs of the start seen through.
The gates that the named registers' next states need and that match no start gate are new,
and each named register whose next state changed takes its new net. Writes the edits as Tcl
commands for the netlist stage and a summary on stdout.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def plain(name):
    return name.lstrip("\\").strip()


def function(master):
    if master.startswith("HB") or master.startswith("BUF"):
        return "BUF"
    found = re.match(r"^(.*?)x(?:p?\d+)f?_ASAP7", master)
    return found.group(1) if found else master


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index("module sce_top"):]
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.macros = {}
        for master, name, connections in CELL.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in PIN.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    parts = [plain(part) for part in net[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{index}]"] = part
                elif net:
                    pins[pin] = plain(net)
            name = plain(name)
            if master.endswith("ASAP7_75t_R") or master.endswith("ASAP7_75t_L") or master.endswith("ASAP7_75t_SL"):
                self.cells[name] = (master, pins)
            else:
                self.macros[name] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.macro_driver = {}
        for name, (master, pins) in self.macros.items():
            for pin, net in pins.items():
                if net not in self.driver and net not in self.inputs:
                    self.macro_driver[net] = (name, pin)

    def is_register(self, name):
        return function(self.cells[name][0]) in ("DFFHQN", "SDFH", "DFFHQ", "SDFL")


def pin_groups(pins):
    """A gate's inputs as groups of like pins (A1 A2 / B1 B2, or A B C), sorted so
    that groups of one size may swap."""
    groups = defaultdict(list)
    for pin, net in pins.items():
        groups[re.sub(r"\d+$", "", pin)].append(net)
    sized = defaultdict(list)
    letters = sorted(groups)
    if all(len(letter) == 1 and len(groups[letter]) == 1 for letter in letters) and len(letters) > 1:
        return (tuple(sorted(net for nets in groups.values() for net in nets)),)
    for letter in letters:
        sized[len(groups[letter])].append(tuple(sorted(groups[letter])))
    return tuple((size, tuple(sorted(sized[size]))) for size in sorted(sized))


ASYMMETRIC = {"FA", "MAJ", "MAJI"}


def key_of(master, inputs):
    if function(master) in ASYMMETRIC:
        return (function(master), tuple(sorted(inputs.items())))
    return (function(master), pin_groups(inputs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("target")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers whose next state the change alters, as shell patterns")
    args = parser.parse_args()
    start = Netlist(args.start)
    target = Netlist(args.target)

    # START: canonical nets through buffers, and gates by function and inputs
    def root(net):
        seen = 0
        while net in start.driver and seen < 64:
            name, pin = start.driver[net]
            master, pins = start.cells[name]
            if function(master) == "BUF":
                net = pins["A"]
            elif function(master) == "INV" and pins["A"] in start.driver \
                    and function(start.cells[start.driver[pins["A"]][0]][0]) == "INV":
                net = start.cells[start.driver[pins["A"]][0]][1]["A"]
            else:
                break
            seen += 1
        return net

    def gate_inputs(netlist, name):
        master, pins = netlist.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}

    index = {}
    for name, (master, pins) in start.cells.items():
        if start.is_register(name) or function(master) in ("BUF", "TIELO", "TIEHI", "ICG"):
            continue
        inputs = {pin: root(net) for pin, net in gate_inputs(start, name).items()}
        index.setdefault(key_of(master, inputs), []).append(name)

    # BOUNDARY: registers by name, ports, partition outputs, ties
    mapped = {}
    for net in target.inputs:
        if net in start.inputs:
            mapped[net] = ("start", root(net))
    macro_out = {(name, pin): net for net, (name, pin) in start.macro_driver.items()}
    for net, key in target.macro_driver.items():
        if key in macro_out:
            mapped[net] = ("start", macro_out[key])
    new_flops = []
    for name, (master, pins) in target.cells.items():
        if target.is_register(name):
            output = pins.get("QN") or pins.get("Q")
            if name in start.cells:
                start_pins = start.cells[name][1]
                if "QN" not in start_pins or "QN" not in pins:
                    sys.exit(f"register {name}: not a QN register on both sides")
                mapped[output] = ("start", root(start_pins["QN"]))
            else:
                new_flops.append(name)
                mapped[output] = ("new", f"{name}/QN")
        elif function(master) == "TIELO":
            ties = [net for net, (driver, pin) in start.driver.items() if function(start.cells[driver][0]) == "TIELO"]
            mapped[pins["L"]] = ("start", ties[0])

    # FORWARD: gates in order of their inputs
    used_start = {}
    for value in mapped.values():
        used_start[value] = True
    new_gates = []
    pending = [name for name, (master, pins) in target.cells.items()
               if not target.is_register(name) and function(master) not in ("TIELO", "TIEHI", "ICG")]
    changed = True
    while changed and pending:
        changed = False
        waiting = []
        for name in pending:
            master, pins = target.cells[name]
            inputs = gate_inputs(target, name)
            if not all(net in mapped for net in inputs.values()):
                waiting.append(name)
                continue
            changed = True
            outputs = {pin: net for pin, net in pins.items() if pin in OUTPUT_PINS}
            output = pins.get("Y")
            if function(master) == "BUF":
                mapped[output] = mapped[inputs["A"]]
                continue
            if function(master) == "INV" and inputs["A"] in target.driver:
                before = target.cells[target.driver[inputs["A"]][0]]
                if function(before[0]) == "INV" and before[1]["A"] in mapped:
                    mapped[output] = mapped[before[1]["A"]]
                    continue
            if all(mapped[net][0] == "start" for net in inputs.values()):
                key = key_of(master, {pin: mapped[net][1] for pin, net in inputs.items()})
                hits = [gate for gate in index.get(key, [])
                        if not any(("start", start.cells[gate][1].get(pin)) in used_start for pin in outputs)]
                if hits:
                    gate = sorted(hits)[0]
                    for pin, net in outputs.items():
                        mapped[net] = ("start", start.cells[gate][1][pin])
                        used_start[mapped[net]] = True
                    continue
            new_gates.append(name)
            for pin, net in outputs.items():
                mapped[net] = ("new", f"eco12_{name.strip('_')}/{pin}")
        pending = waiting
    if pending:
        sys.exit(f"{len(pending)} gates of the synthesis never had their inputs matched, first {pending[0]}")

    # SINKS: the named registers only; every other register, port and partition
    # input keeps its start logic
    cuts = []
    chosen = [name for name in target.cells if target.is_register(name)
              and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers)]
    cone = set()
    stack = [target.cells[name][1]["D"] for name in chosen]
    while stack:
        net = stack.pop()
        if net not in target.driver or mapped.get(net, ("", ""))[0] == "start":
            continue
        gate = target.driver[net][0]
        if gate in cone or target.is_register(gate):
            continue
        cone.add(gate)
        stack.extend(gate_inputs(target, gate).values())
    new_gates = [gate for gate in new_gates if gate in cone]
    for name in sorted(chosen):
        master, pins = target.cells[name]
        if name not in start.cells:
            continue
        want = mapped[pins["D"]]
        have = ("start", root(start.cells[name][1]["D"]))
        if want != have:
            cuts.append((name, "D", want))

    def source(value):
        kind, net = value
        if kind == "new":
            return "{new %s}" % net
        if net in start.driver:
            return "{pin {%s} %s}" % start.driver[net]
        if net in start.macro_driver:
            return "{pin {%s} %s}" % start.macro_driver[net]
        return "{port {%s}}" % net

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco12_compare.py from the start's netlist and the changed RTL's synthesis\n")
        for name in sorted(new_flops):
            master, pins = target.cells[name]
            out.write("eco_flop {%s}\n" % name)
        for name in new_gates:
            master, pins = target.cells[name]
            inputs = " ".join("%s %s" % (pin, source(mapped[net])) for pin, net in sorted(gate_inputs(target, name).items()))
            out.write("eco_gate eco12_%s %s {%s}\n" % (name.strip("_"), master, inputs))
        for name in sorted(new_flops):
            master, pins = target.cells[name]
            out.write("eco_connect {%s} D %s\n" % (name, source(mapped[pins["D"]])))
        for name, pin, value in cuts:
            out.write("eco_cut {%s} %s %s sink\n" % (name, pin, source(value)))
    print(f"new registers {len(new_flops)}: {' '.join(sorted(new_flops))}")
    print(f"new gates {len(new_gates)}")
    print(f"sinks changed {len(cuts)}: " + " ".join(f"{name}/{pin}" for name, pin, value in cuts))


if __name__ == "__main__":
    main()
