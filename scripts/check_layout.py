#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

TARGETS = {
    "sce_lane": {"utilization": 52.0, "plan_cells": 18000},
    "sce_mac": {"utilization": 55.0, "plan_cells": 24000},
    "sce_top": {"plan_cells": 11000, "aspect": (1.8, 2.2), "channel_um": 12.0},
}
UTILIZATION_TOLERANCE = 1.0
SLVT_MAX_PCT = 35.0
CEILING_FACTOR = 1.5
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


class CheckError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def read_lefs(paths):
    """Size in um and class of every macro and site."""
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path, "LEF")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, flags=re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            dimensions = (float(size.group(1)), float(size.group(2)))
            if kind == "SITE":
                sites[name] = dimensions
            else:
                kind_of = re.search(r"\bCLASS\s+(\w+)", body)
                masters[name] = (dimensions, kind_of.group(1) if kind_of else "CORE")
    if not masters:
        raise CheckError("the LEF files name no macros")
    return masters, sites


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not units or not die or not section or not re.search(r"^END DESIGN", text, flags=re.M):
        raise CheckError(f"{path} is not a whole DEF (units, die area, components or END DESIGN missing)")
    scale = float(units.group(1))
    rows = []
    for site, x, y, orient, count, height in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)", text, flags=re.M):
        rows.append((site, int(x) / scale, int(y) / scale, int(count), int(height)))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components.append((words[1], words[2], location))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path} lists {section.group(1)} components and holds {len(components)}")
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    return {"die": (x0, y0, x1, y1), "rows": rows, "components": components}


def count_netlist(path):
    """Kit cells of a netlist, less physical ones."""
    text = read_text(path, "netlist")
    cells = [cell for cell in re.findall(r"^\s*([A-Za-z0-9_]+)\s+\\?\S+\s*\(", text, flags=re.M)
             if KIT_CELL.search(cell) and not PHYSICAL.match(cell)]
    if not cells:
        raise CheckError(f"{path} holds no kit cells")
    return len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--floorplan-def", dest="floorplan_def",
                        help="the layout at the floorplan, from which the outline is sized")
    args = parser.parse_args()
    target = TARGETS[args.level]
    results = []

    def verdict(ok, item, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {args.level} {item}: {detail}")

    try:
        masters, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        try:
            ceiling = tomllib.loads(read_text(args.limits, "limits file"))["cells"] * CEILING_FACTOR
        except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
            raise CheckError(f"{args.limits} gives no cell ceiling ({error})")
        synthesized = count_netlist(args.synth)

        missing = sorted({master for _, master, _ in layout["components"] if master not in masters})
        if missing:
            raise CheckError(f"no LEF for {len(missing)} masters, such as {', '.join(missing[:3])}")
        logic = [master for _, master, _ in layout["components"]
                 if masters[master][1] == "CORE" and not PHYSICAL.match(master)]
        print(f"INFO {args.level}: {args.def_file}")

        # UTILIZATION
        # The outline is sized at the floorplan, from the synthesized cells with their scan
        # flops, the taps and the macros, so the target is held there; the clock tree and
        # timing repair add to it later, and that figure is reported beside it.
        if "utilization" in target:
            outline = read_def(args.floorplan_def) if args.floorplan_def else layout
            if not outline["rows"]:
                raise CheckError(f"{args.floorplan_def or args.def_file} has no rows")
            x_low = y_low = float("inf")
            x_high = y_high = float("-inf")
            for site, x, y, count, height in outline["rows"]:
                if site not in sites:
                    raise CheckError(f"no LEF for site {site}")
                width, row_height = sites[site]
                x_low, y_low = min(x_low, x), min(y_low, y)
                x_high, y_high = max(x_high, x + count * width), max(y_high, y + height * row_height)
            core = (x_high - x_low) * (y_high - y_low)
            def utilization_of(design):
                used = sum(masters[master][0][0] * masters[master][0][1] for _, master, _ in design["components"]
                           if not re.match(r"^(FILLER|DECAP)", master))
                return used, 100.0 * used / core
            used, utilization = utilization_of(outline)
            goal = target["utilization"]
            verdict(abs(utilization - goal) <= UTILIZATION_TOLERANCE, "utilization",
                    f"{utilization:.1f}% ({used:.1f} of {core:.1f} um2) at the floorplan, target {goal:.0f}% +/- "
                    f"{UTILIZATION_TOLERANCE:.0f}")
            if outline is not layout:
                print(f"INFO {args.level} utilization of {args.def_file}: {utilization_of(layout)[1]:.1f}%")

        # OUTLINE AND CHANNELS
        if "aspect" in target:
            x0, y0, x1, y1 = layout["die"]
            width, height = x1 - x0, y1 - y0
            low, high = target["aspect"]
            aspect = width / height
            verdict(low <= aspect <= high, "die", f"{width:.3f} x {height:.3f} um, aspect {aspect:.2f} "
                    f"with the {'south' if width >= height else 'west'} side long, target {low} to {high} "
                    "long side south")
            blocks = []
            for name, master, location in layout["components"]:
                if masters[master][1] == "BLOCK" and master.startswith("sce_"):
                    if location is None:
                        raise CheckError(f"partition {name} is not placed")
                    (size_x, size_y), _ = masters[master]
                    if location[2] in ("E", "W", "FE", "FW"):
                        size_x, size_y = size_y, size_x
                    blocks.append((location[0], location[0] + size_x, name))
            if len(blocks) < 2:
                raise CheckError(f"{len(blocks)} partitions found in the top")
            blocks.sort()
            gaps = [(right[0] - left[1], f"{left[2]}-{right[2]}") for left, right in zip(blocks, blocks[1:])]
            widest = max(gaps)
            verdict(widest[0] <= target["channel_um"], "channels",
                    ", ".join(f"{name} {gap:.3f}" for gap, name in gaps)
                    + f" um, at most {target['channel_um']:.0f}")

        # THRESHOLD VOLTAGES
        slvt = sum(1 for master in logic if master.endswith("_SL"))
        share = 100.0 * slvt / len(logic) if logic else 0.0
        verdict(bool(logic) and share <= SLVT_MAX_PCT, "slvt",
                f"{share:.1f}% ({slvt} of {len(logic)} cells), at most {SLVT_MAX_PCT:.0f}%")

        # CELL COUNTS
        plan = target["plan_cells"]
        for stage, count in (("synthesized", synthesized), ("layout", len(logic))):
            verdict(count <= ceiling, f"cells {stage}",
                    f"{count} against the plan's {plan} ({count - plan:+d}, {100.0 * (count - plan) / plan:+.1f}%), "
                    f"ceiling {ceiling:.0f}")
    except CheckError as error:
        print(f"FAIL {args.level} layout: {error}")
        return 1
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
