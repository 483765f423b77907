#!/usr/bin/env python3
"""Where a level's power goes, from a sign-off power run: by unit, by kind of
cell, and the register banks that are clocked in cycles where they keep their
value. Usage: power_read.py LEVEL RUN_FOLDER NETLIST PERIOD_NS, or
power_read.py --engine LANE_REPORT ARRAY_REPORT TOP_REPORT for the engine's
sum of four lanes, the array and the top's own cells"""
import collections
import json
import csv
import re
import sys

# UNITS
# First matching pattern of an instance's hierarchical name, by level
UNITS = {
    "sce_lane": [
        (r"u_probe\.u_fence\.", "fence"),
        (r"u_(gather\.u_tap|result\.u_drain|probe\.u_response|sequencer\.u_request)\.", "port"),
        (r"u_probe\.", "probe engine"),
        (r"u_sequencer\.", "sequencer"),
        (r"u_gather\.", "gather"),
        (r"u_result\.", "result"),
        (r"u_writer\.", "writer"),
        (r"u_[kf][01]\.", "SRAM"),
    ],
    "sce_mac": [
        (r"u_(weights\.u_beat_port|issue\.u_tap_port)\.", "input"),
        (r"u_weights\.g_bank\[[01]\]\.u_bank\.", "SRAM"),
        (r"u_weights\.", "weights"),
        (r"u_issue\.", "issue"),
        (r"u_array\.g_.*u_set\.|u_array\..*u_set\.", "accumulators"),
        (r"u_array\.", "rows"),
        (r"u_requant\.", "requantizer"),
    ],
    "sce_top": [
        (r"u_load_port\.", "load port"),
        (r"u_(loader|lane_write|weight_port)\.", "loader"),
        (r"u_(xbar|mac_arb)\.", "crossbar"),
        (r"u_pool\.", "pool"),
        (r"u_drain\.", "drain"),
        (r"u_(csr|status)\.", "register file and status"),
        (r"u_(core|control)_reset\.", "resets"),
        (r"u_lane[0-3]$|u_mac$", "partitions"),
    ],
}


def unit_of(level, name):
    for pattern, unit in UNITS[level]:
        if re.match(pattern, name):
            return unit
    return None


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf") or name.endswith("_clock_buffer") or name.startswith("delay_stage"):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(TAP|FILLER|DECAP|TIE)", cell):
        return "fill and ties"
    return "logic"


# NETLIST
# Instances and their nets, so that unnamed logic is charged to the unit of
# the named cells that it feeds
def read_netlist(path):
    text = open(path).read()
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if not net:
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out"):
                drives[name].append(net)
            else:
                loads[net].append(name)
    return drives, loads


def engine(lane, array, top):
    figures = [json.load(open(path))["figures"]["power_mw"] for path in (lane, array, top)]
    total = 4 * figures[0] + figures[1] + figures[2]
    print(f"engine {total:.2f} mW: four lanes 4 x {figures[0]:.2f}, array {figures[1]:.2f}, top's own cells {figures[2]:.2f}")


def main():
    if sys.argv[1] == "--engine":
        engine(*sys.argv[2:5])
        return
    level, run, netlist, period_ns = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    cycles_per_second = 1e9 / period_ns
    rows = list(csv.DictReader(open(f"{run}/power/instances.tsv"), delimiter="\t"))
    report = json.load(open(f"{run}/report.json"))
    figures = report["figures"]
    activity = {}
    for line in open(f"{run}/activity/activity.tcl"):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    drives, loads = read_netlist(netlist)

    power = {}
    cells = {}
    for row in rows:
        power[row["instance"]] = float(row["total_w"]) * 1e3
        cells[row["instance"]] = row["cell"]

    # Units of named cells, then of unnamed logic by its fan-out
    units = {name: unit_of(level, name) for name in power}
    unresolved = [name for name, unit in units.items() if unit is None and kind_of(name, cells[name]) in ("logic", "hold buffers")]
    for name in unresolved:
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        for _ in range(12):
            further = []
            for inst in frontier:
                for net in drives.get(inst, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if units.get(load):
                            found[units[load]] += 1
                        else:
                            further.append(load)
            if found or not further:
                break
            frontier = further[:2000]
        units[name] = found.most_common(1)[0][0] if found else None

    total = sum(power.values())
    print(f"{level}: sign-off power {figures['power_mw']:.2f} mW, cells {total:.2f} mW, "
          f"macro figures {figures['power_mw'] - total:.2f} mW")
    for key in ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"):
        print(f"  {key:14s} {figures[key + '_power_mw']:8.3f} mW")

    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, value in power.items():
        kind = kind_of(name, cells[name])
        unit = units.get(name) or ("clock tree" if kind == "clock buffers" else "level's own registers and pins")
        by_unit[unit][kind] += value
    kinds = ["SRAM macros", "flops", "clock gates", "clock buffers", "logic", "hold buffers"]
    print(f"\n  {'unit':26s} " + " ".join(f"{k:>13s}" for k in kinds) + f" {'total':>8s}")
    for unit, counter in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"  {unit:26s} " + " ".join(f"{counter[k]:13.3f}" for k in kinds) + f" {sum(counter.values()):8.3f}")
    column = collections.Counter()
    for counter in by_unit.values():
        column.update(counter)
    print(f"  {'all':26s} " + " ".join(f"{column[k]:13.3f}" for k in kinds) + f" {sum(column.values()):8.3f}")

    # SRAM clock pins
    print("\n  SRAM enables (share of cycles) and power")
    for name in sorted(power):
        if cells[name].startswith("fakeram"):
            enable = activity.get(f"{name}.ce_in", (0.0, 0.0))
            print(f"  {name:40s} enabled {enable[1] * 100:5.1f}%  {power[name]:6.3f} mW")

    # REGISTER BANKS
    # A bank is a register name without its bit index. A bit changes in at most
    # (QN transitions per cycle) of the cycles, so the bank changes in at least
    # the largest and at most the sum of its bits' rates.
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, value in power.items():
        if kind_of(name, cells[name]) != "flops":
            continue
        bank = re.sub(r"(\[\d+\])*\$_.*$", "", name)
        bank = re.sub(r"\[\d+\]$", "", bank)
        toggles = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0] / cycles_per_second
        entry = banks[bank]
        entry[0] += 1
        entry[1] += value
        entry[2] = max(entry[2], toggles)
        entry[3] += toggles
    flop_total = sum(entry[1] for entry in banks.values())
    print(f"\n  register banks by power ({len(banks)} banks, {flop_total:.3f} mW of flops)")
    print(f"  {'bank':52s} {'flops':>5s} {'mW':>7s} {'share':>6s} {'change >=':>9s} {'<=':>6s}")
    for bank, (count, value, largest, summed) in sorted(banks.items(), key=lambda item: -item[1][1])[:40]:
        print(f"  {bank:52s} {count:5d} {value:7.3f} {value / flop_total * 100:5.1f}% "
              f"{largest * 100:8.1f}% {min(summed, 1.0) * 100:5.1f}%")


if __name__ == "__main__":
    main()
