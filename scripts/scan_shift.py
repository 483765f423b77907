#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

KIT_LIBS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
            "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
            "SEQ_{vt}_TT_nldm_220123.lib"]
VTS = ["LVT", "RVT", "SLVT"]
SRAM_MODELS = ["fakeram_256x64.v", "fakeram7_64x256.sv"]
SCAN_TESTS = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
TESTBENCH = os.path.join(SCAN_TESTS, "scan_shift_tb.sv")
EXCLUSIONS = os.path.join(SCAN_TESTS, "scan_exclusions.txt")
EXTRA_CYCLES = 256


class CheckError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD and the flow write: port and wire
# declarations, cell instances with named connections, and plain assigns.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.buses = {}          # name -> (msb, lsb), ports and wires
        self.instances = []      # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []        # (left bits, right bits)

    def expand(self, tokens):
        """Bit nets of one connection expression, most significant first."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if re.match(r"\d+'", token):
                base = token.split("'")[1][0].lower()
                width = int(token.split("'")[0])
                digits = token.split("'")[1][1:].replace("_", "")
                if base == "b":
                    value = digits.rjust(width, "0")[-width:]
                else:
                    value = bin(int(digits, 16 if base == "h" else 8 if base == "o" else 10))[2:]
                    value = value.rjust(width, "0")[-width:]
                bits.extend("1'b" + digit for digit in value)
                index += 1
                continue
            name = token[1:] if token.startswith("\\") else token
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                close = tokens.index("]", index)
                select = "".join(tokens[index + 2:close])
                if ":" in select:
                    msb, lsb = (int(value) for value in select.split(":"))
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    bits.append(f"{name}[{int(select)}]")
                index = close + 1
                continue
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(name)
            index += 1
        return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} is missing")
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        statement = []
        module = None
        for token in tokens:
            if token == "endmodule":
                module = None
                statement = []
                continue
            statement.append(token)
            if token != ";":
                continue
            head = statement[0]
            statement, words = [], statement
            if head == "module":
                module = Module(words[1])
                modules[module.name] = module
            elif module is None:
                raise CheckError(f"{path}: text outside a module near '{' '.join(words[:6])}'")
            elif head in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = words[1:-1]
                if names and names[0] == "[":
                    close = names.index("]")
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[close + 1:]
                for name in names:
                    if name == ",":
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    if msb is not None:
                        module.buses[name] = (msb, lsb)
                    if head != "wire":
                        module.ports[name] = (head, msb, lsb)
            elif head == "assign":
                equal = words.index("=")
                module.assigns.append((words[1:equal], words[equal + 1:-1]))
            else:
                cell, name = words[0], words[1]
                name = name[1:] if name.startswith("\\") else name
                connections = {}
                index = 2
                while index < len(words):
                    if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                        pin = words[index + 1]
                        depth = 0
                        close = index + 2
                        while True:
                            if words[close] == "(":
                                depth += 1
                            elif words[close] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            close += 1
                        connections[pin] = words[index + 3:close]
                        index = close + 1
                    else:
                        index += 1
                module.instances.append((cell, name, connections))
        if module is not None:
            raise CheckError(f"{path}: module {module.name} has no endmodule")
    for module in modules.values():
        module.instances = [(cell, name, {pin: module.expand(expr) for pin, expr in pins.items()})
                            for cell, name, pins in module.instances]
        module.assigns = [(module.expand(left), module.expand(right)) for left, right in module.assigns]
    return modules


# CHAIN TRACE
def is_buffer(cell):
    return re.match(r"(BUFx|HB\d|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INVx|CKINV)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


class Nets:
    """Pins on each net of one module, with nets joined by assigns taken as one."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.parent[self.find(a)] = self.find(b)
        self.pins = defaultdict(list)
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    self.pins[self.find(net)].append((cell, instance, pin, width - 1 - position, pins))
        self.ports = set()
        for port, (_, msb, lsb) in module.ports.items():
            if msb is None:
                self.ports.add(self.find(port))
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.ports.add(self.find(f"{port}[{bit}]"))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net


def trace_module(modules, name, cache):
    """Length, inversion count and flops of every chain of module name, by chain index."""
    if name in cache:
        return cache[name]
    module = modules[name]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise CheckError(f"module {name} has no scan_in and scan_out ports")
    nets = Nets(module)
    find = nets.find
    loads = nets.pins

    msb, lsb = module.ports["scan_out"][1:]
    out_nets = {}
    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
        out_nets[find(f"scan_out[{bit}]")] = bit

    def sinks(start):
        """Chain elements reached from a net through buffers and inverters."""
        found = []
        frontier = [(find(start), 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in out_nets:
                found.append(("out", out_nets[net], parity))
            for cell, instance, pin, bit, pins in loads[net]:
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", (instance, pins), parity))
                elif cell in modules and pin == "scan_in":
                    found.append(("block", (cell, instance, bit, pins), parity))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A" and "Y" in pins:
                    frontier.append((find(pins["Y"][0]), parity + (1 if is_inverter(cell) else 0)))
        return found

    msb, lsb = module.ports["scan_in"][1:]
    chains = {}
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        first = last = None
        visited = set()
        while True:
            found = sinks(net)
            if len(found) != 1:
                where = f"after {last}" if last else f"at {net}"
                what = "no chain element" if not found else f"{len(found)} chain elements"
                raise CheckError(f"{name} chain {chain}: {what} {where}")
            kind, element, parity = found[0]
            inversions += parity
            if kind == "out":
                if element != chain:
                    raise CheckError(f"{name} chain {chain} ends at scan_out[{element}]")
                break
            if kind == "flop":
                instance, pins = element
                if instance in visited:
                    raise CheckError(f"{name} chain {chain} loops at {instance}")
                visited.add(instance)
                length += 1
                inversions += 1
                net = pins["QN"][0]
            else:
                cell, instance, bit, pins = element
                inner = trace_module(modules, cell, cache)
                length += inner[bit]["length"]
                inversions += inner[bit]["inversions"]
                out_bits = pins["scan_out"]
                net = out_bits[len(out_bits) - 1 - bit]
            first = first or instance
            last = instance
        chains[chain] = {"length": length, "inversions": inversions, "first": first, "last": last,
                         "flops": visited}
    cache[name] = chains
    return chains


# CELL MODELS
def cell_types(modules, top):
    used = set()
    pending = [top]
    while pending:
        module = modules[pending.pop()]
        for cell, _, _ in module.instances:
            if cell in modules:
                pending.append(cell)
            else:
                used.add(cell)
    return used


def write_models(build, used):
    """Kit cells from their Liberty, with the clock gate and physical cells written here."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libs = [os.path.join(lib_dir, "asap7sc7p5t_" + name.format(vt=vt)) for vt in VTS for name in KIT_LIBS]
    for lib in libs:
        if not os.path.isfile(lib):
            raise CheckError(f"kit Liberty {lib} is missing")
    cells = os.path.join(build, "cells.v")
    if not os.path.isfile(cells):
        script = os.path.join(build, "cells.ys")
        with open(script, "w") as handle:
            for lib in libs:
                handle.write(f"read_liberty -ignore_miss_func {lib}\n")
            handle.write(f"write_verilog -noattr {cells}.part\n")
        result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError("yosys could not read the kit's Liberty: " + result.stderr.strip()[-300:])
        os.replace(cells + ".part", cells)
    with open(cells) as handle:
        modeled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), flags=re.M))

    sram_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
    srams = {os.path.splitext(name)[0]: os.path.join(sram_dir, name) for name in SRAM_MODELS}
    sources = [cells]
    extra = []
    for cell in sorted(used - modeled):
        if cell in srams:
            if not os.path.isfile(srams[cell]):
                raise CheckError(f"kit model {srams[cell]} is missing")
            sources.append(srams[cell])
        elif re.match(r"ICGx", cell):
            # Liberty gives the gate as a state table, which read_liberty leaves out
            extra.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg open;\n"
                         "  always @(*) if (!CLK) open = ENA | SE;\n"
                         "  assign GCLK = CLK & open;\n"
                         "endmodule\n")
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            raise CheckError(f"no model for cell {cell}")
    gates = os.path.join(build, "extra_cells.v")
    with open(gates, "w") as handle:
        handle.write("".join(extra))
    return sources + [gates]


# SIMULATION
def simulate(build, level, modules, netlists, models, chains, seed, threads):
    top = modules[level]
    count = max(chains) + 1
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    defines = [f"-DSCAN_DUT={level}", f"-DSCAN_CHAINS={count}", f"-DSCAN_CYCLES={cycles}"]
    for port in ("axi_clk", "test_mode"):
        if port in top.ports:
            defines.append(f"-DSCAN_HAS_{port.upper()}")
    obj = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "--x-assign", "unique", "--x-initial", "unique",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", obj,
               "--build-jobs", str(threads), "-j", str(threads)] + defines + models + netlists + [TESTBENCH]
    log = os.path.join(build, "build.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"the simulation does not build (see {log})")

    trace = os.path.join(build, "shift.txt")
    if os.path.exists(trace):
        os.remove(trace)
    run_log = os.path.join(build, "run.log")
    with open(run_log, "w") as handle:
        result = subprocess.run([os.path.join(obj, "Vscan_shift_tb"), f"+trace={trace}",
                                 f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(trace):
        raise CheckError(f"the simulation did not finish (see {run_log})")
    shifted = {}
    with open(trace) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] in ("in", "out"):
                shifted[(fields[0], int(fields[1]))] = fields[2]
    return shifted, cycles


def measure(sent, received):
    """Cycles from scan_in to scan_out, and whether the bits arrive inverted."""
    flipped = sent.translate(str.maketrans("01", "10"))
    matches = []
    for delay in range(0, len(sent) - EXTRA_CYCLES // 2):
        tail = received[delay:]
        if tail == sent[:len(tail)]:
            matches.append((delay, 0))
        if tail == flipped[:len(tail)]:
            matches.append((delay, 1))
    return matches


def report_shift(level, chains, planned, shifted, cycles):
    failed = 0
    for chain, traced in sorted(chains.items()):
        sent = shifted.get(("in", chain))
        received = shifted.get(("out", chain))
        if not sent or not received or len(sent) != cycles or len(received) != cycles:
            print(f"FAIL scan_shift {level} chain {chain}: no shift record")
            failed += 1
            continue
        expected = (traced["length"], traced["inversions"] % 2)
        matches = measure(sent, received)
        problems = []
        if matches != [expected]:
            seen = ", ".join(f"{delay} cycles{' inverted' if inverted else ''}" for delay, inverted in matches)
            problems.append(f"came out after {seen or 'no delay that fits'}")
        if chain in planned and planned[chain] != traced["length"]:
            problems.append(f"the stitcher lists {planned[chain]} flops")
        polarity = "inverted" if expected[1] else "true"
        traced_text = f"{traced['length']} flops, {traced['inversions']} inversions"
        if problems:
            failed += 1
            print(f"FAIL scan_shift {level} chain {chain}: {traced_text}, expected out after "
                  f"{expected[0]} cycles {polarity}; " + "; ".join(problems))
        else:
            print(f"PASS scan_shift {level} chain {chain}: {traced_text}, out after {expected[0]} cycles {polarity}")
    total = sum(chain["length"] for chain in chains.values())
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} scan_shift {level}: {len(chains) - failed} of {len(chains)} chains shift, {total} flops")
    return 1 if failed else 0


# SCAN COVERAGE
# Flops are the kit's edge-triggered cells, scan or plain (DFF*, SDF*, ASYNC_DFF*).
# Latches (DHL, DLL) and clock gates (ICG) are not counted.
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)")
CONDITIONS = ("-", "unused")


def read_exclusions(path, level):
    if not os.path.isfile(path):
        raise CheckError(f"exclusion list {path} is missing")
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split(None, 3)
            if len(fields) < 4 or fields[2] not in CONDITIONS:
                raise CheckError(f"{path} line {number} is not 'level pattern condition reason'")
            if fields[0] == level:
                entries.append({"pattern": fields[1], "condition": fields[2], "reason": fields[3], "count": 0})
    return entries


def is_unused(nets, instance, pins):
    """D held by a tie cell or a constant, and nothing on any output."""
    if len(pins.get("D", [])) != 1:
        return False
    data = nets.find(pins["D"][0])
    constant = data in (nets.find("1'b0"), nets.find("1'b1"))
    tied = any(re.match(r"TIE(HI|LO)", cell) and pin in ("H", "L") for cell, _, pin, _, _ in nets.pins[data])
    if not (constant or tied):
        return False
    for pin in ("Q", "QN"):
        for bit in pins.get(pin, []):
            net = nets.find(bit)
            if net in nets.ports or any(other != instance for _, other, _, _, _ in nets.pins[net]):
                return False
    return True


def report_coverage(level, module, chains, entries):
    nets = Nets(module)
    on_chains = set().union(*(chain["flops"] for chain in chains.values()))
    flops = 0
    missing = []
    for cell, instance, pins in module.instances:
        if not FLOP.match(cell):
            continue
        flops += 1
        if instance in on_chains:
            continue
        for entry in entries:
            if fnmatch.fnmatchcase(instance, entry["pattern"]) and \
                    (entry["condition"] == "-" or is_unused(nets, instance, pins)):
                entry["count"] += 1
                break
        else:
            missing.append(f"{instance} ({cell})")

    # Counts by reason, and a warning for an entry that excludes nothing
    reasons = {}
    for entry in entries:
        reasons[entry["reason"]] = reasons.get(entry["reason"], 0) + entry["count"]
        if entry["count"] == 0:
            print(f"WARN scan_cover {level}: exclusion {entry['pattern']} ({entry['reason']}) excludes no flop")
    excluded = sum(reasons.values())
    counts = f"{flops} flops, {len(on_chains)} on chains, {excluded} excluded"
    if reasons:
        counts += " (" + ", ".join(f"{reason} {count}" for reason, count in reasons.items()) + ")"
    if missing:
        print(f"FAIL scan_cover {level}: {counts}; {len(missing)} flop{'s' if len(missing) > 1 else ''} on no chain: " + ", ".join(missing))
        return 1
    print(f"PASS scan_cover {level}: {counts}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="level netlist first, then its blocks'")
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", help="the stitcher's chain list, for its flop counts")
    parser.add_argument("--exclusions", default=EXCLUSIONS, help="flops that may stay off the chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    chains = None
    try:
        modules = read_netlists(args.netlist)
        if args.level not in modules:
            raise CheckError(f"no module {args.level} in {args.netlist[0]}")
        chains = trace_module(modules, args.level, {})

        # The stitcher's own flop counts, where the level writes them
        planned = {}
        if args.report:
            if not os.path.isfile(args.report):
                raise CheckError(f"chain list {args.report} is missing")
            with open(args.report) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) >= 3 and fields[0].isdigit():
                        planned[int(fields[0])] = planned.get(int(fields[0]), 0) + 1

        models = write_models(args.build, cell_types(modules, args.level))
        shifted, cycles = simulate(args.build, args.level, modules, args.netlist, models, chains,
                                   args.seed, args.threads)
        failed = report_shift(args.level, chains, planned, shifted, cycles)
    except CheckError as error:
        print(f"FAIL scan_shift {args.level}: {error}")
        failed = 1

    # Coverage needs the traced chains, but not the simulation
    if chains is None:
        print(f"FAIL scan_cover {args.level}: no chains traced")
        return 1
    try:
        entries = read_exclusions(args.exclusions, args.level)
        failed += report_coverage(args.level, modules[args.level], chains, entries)
    except CheckError as error:
        print(f"FAIL scan_cover {args.level}: {error}")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
