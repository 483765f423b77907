#!/usr/bin/env python3
"""Compare the pins, outline and partition places of two layouts of one level."""
import argparse
import re
import sys


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL pins: {path}: {error}")


def lef_view(path, macro):
    text = read_text(path)
    match = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL pins: {path} holds no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin.group(1)] = sorted(shapes)
    return (size.groups() if size else None), pins


def def_view(path):
    text = read_text(path)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL pins: {path} has no PINS section")
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"\+\s*SPECIAL", entry):
            continue
        layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.findall(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        pins[name.group(1)] = sorted(layers) + place
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    blocks = {}
    for name, master, place in re.findall(r"-\s+(\S+)\s+(sce_lane|sce_mac)\s+\+\s*(?:PLACED|FIXED)\s+(\([^)]*\)\s+\S+)",
                                          components.group(1) if components else ""):
        blocks[name] = (master, " ".join(place.split()))
    return (die.group(1).split() if die else None), pins, blocks


def compare(label, old, new):
    missing = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    moved = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    for name in missing[:5]:
        print(f"  {label} {name}: only in the reference")
    for name in added[:5]:
        print(f"  {label} {name}: only in the new layout")
    for name in moved[:5]:
        print(f"  {label} {name}: {old[name]} against {new[name]}")
    return len(missing) + len(added) + len(moved)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, metavar=("REFERENCE", "NEW"), help="two abstracts of a partition")
    parser.add_argument("--macro", help="the partition's name in both abstracts")
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("REFERENCE", "NEW"), help="two DEFs of the top")
    args = parser.parse_args()
    if bool(args.lef) == bool(args.defs):
        sys.exit("FAIL pins: give either --lef and --macro or --def")
    if args.lef:
        if not args.macro:
            sys.exit("FAIL pins: --lef needs --macro")
        old_size, old_pins = lef_view(args.lef[0], args.macro)
        new_size, new_pins = lef_view(args.lef[1], args.macro)
        differences = compare("pin", old_pins, new_pins) + (old_size != new_size)
        if old_size != new_size:
            print(f"  size {old_size} against {new_size}")
        subject = f"{args.macro}: {len(new_pins)} pins, size {' x '.join(new_size or ['?'])} um"
    else:
        old_die, old_pins, old_blocks = def_view(args.defs[0])
        new_die, new_pins, new_blocks = def_view(args.defs[1])
        differences = compare("pin", old_pins, new_pins) + compare("partition", old_blocks, new_blocks) + (old_die != new_die)
        if old_die != new_die:
            print(f"  die {old_die} against {new_die}")
        if not old_blocks:
            sys.exit("FAIL pins: the reference DEF places no partition")
        subject = f"top: {len(new_pins)} pins, {len(new_blocks)} partitions"
    if not old_pins:
        sys.exit("FAIL pins: the reference has no pins")
    verdict = "PASS" if differences == 0 else "FAIL"
    print(f"{verdict} pins {subject}, {differences} differences from the reference")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
