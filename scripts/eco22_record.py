#!/usr/bin/env python3
"""Compares a metal-only change's DEF with its start: cells, pins and every net's wires."""
import collections
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit("FAIL %s: no %s section" % (path, name))
        found[name] = match.group(1)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("FAIL %s: no units" % path)
    found["units"] = int(units.group(1))
    return found


def statements(body):
    """Splits a section into its '- NAME ... ;' statements by name."""
    result = {}
    for chunk in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = chunk.split(None, 1)[0]
        if name in result:
            sys.exit("FAIL: %s appears twice" % name)
        result[name] = chunk
    return result


def via_layers(body):
    layers = {}
    for name, chunk in statements(body).items():
        cuts = re.findall(r"\b(V\d)\b", chunk)
        if not cuts:
            sys.exit("FAIL: via %s has no cut layer" % name)
        layers[name] = cuts[0]
    return layers


def parse_net(chunk):
    """Pins and shapes of a net: each wire segment or via as a normalized string."""
    head, _, rest = chunk.partition("+ ROUTED")
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+ USE")[0])))
    shapes = []
    if rest:
        rest = rest.rsplit(";", 1)[0]
        for part in re.split(r"\bNEW\b", rest):
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            tokens = [token for token in tokens if token not in ("TAPER",)]
            if not tokens:
                continue
            layer = tokens[0]
            if tokens[1:2] == ["RECT"] or "RECT" in tokens:
                shapes.append(("rect", layer, " ".join(tokens[1:])))
                continue
            points = []
            via = None
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    coordinates = tokens[index + 1:close]
                    previous = points[-1] if points else (None, None)
                    x = previous[0] if coordinates[0] == "*" else int(coordinates[0])
                    y = previous[1] if coordinates[1] == "*" else int(coordinates[1])
                    points.append((x, y))
                    index = close + 1
                elif tokens[index] in ("MASK", "STYLE", "VIRTUAL"):
                    index += 2
                else:
                    via = tokens[index]
                    index += 1
            if via:
                shapes.append(("via", via, points[-1]))
            if len(points) >= 2:
                for start, end in zip(points, points[1:]):
                    shapes.append(("wire", layer, tuple(sorted((start, end)))))
            elif not via:
                shapes.append(("point", layer, tuple(points)))
    return pins, collections.Counter(shapes)


def write_changed(path, out, names):
    """The changed DEF with only the changed nets, for a picture of the change."""
    text = open(path).read()
    head, rest = text.split("\nNETS ", 1)
    body, tail = rest.split("\nEND NETS", 1)
    kept = [chunk for chunk in re.split(r"^\s*- ", body.split("\n", 1)[1], flags=re.M)[1:]
            if chunk.split(None, 1)[0] in names]
    with open(out, "w") as handle:
        handle.write(head + "\nNETS %d ;\n" % len(kept))
        handle.write("".join("    - " + chunk for chunk in kept))
        handle.write("END NETS" + tail)


def main():
    arguments = sys.argv[1:]
    picture = None
    if arguments[:1] == ["--changed-def"]:
        picture, arguments = arguments[1], arguments[2:]
    if len(arguments) != 2:
        sys.exit("usage: eco22_record.py [--changed-def OUT.def] START.def CHANGED.def")
    start, changed = sections(arguments[0]), sections(arguments[1])
    failed = False
    vias = via_layers(start["VIAS"])
    vias.update(via_layers(changed["VIAS"]))

    for section in ("COMPONENTS", "PINS"):
        old, new = statements(start[section]), statements(changed[section])
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        differ = sorted(name for name in set(old) & set(new) if old[name].split() != new[name].split())
        print("%-10s %d in the start, %d added, %d removed, %d changed" % (
            section.lower(), len(old), len(added), len(removed), len(differ)))
        for name in (added + removed + differ)[:20]:
            print("  %s" % name)
        failed |= bool(added or removed or differ)

    old_nets, new_nets = statements(start["NETS"]), statements(changed["NETS"])
    units = changed["units"]
    masks = collections.Counter()
    rows = []
    for name in sorted(set(old_nets) | set(new_nets)):
        old_pins, old_shapes = parse_net(old_nets[name]) if name in old_nets else ((), collections.Counter())
        new_pins, new_shapes = parse_net(new_nets[name]) if name in new_nets else ((), collections.Counter())
        if old_pins == new_pins and old_shapes == new_shapes:
            continue
        layers = set()
        for shape in (old_shapes - new_shapes) + (new_shapes - old_shapes):
            layers.add(vias.get(shape[1], shape[1]) if shape[0] == "via" else shape[1])
        lengths = collections.Counter()
        for shape, count in new_shapes.items():
            if shape[0] == "wire":
                (x1, y1), (x2, y2) = shape[2]
                lengths[shape[1]] += count * (abs(x2 - x1) + abs(y2 - y1)) / units
        for layer in layers:
            masks[layer] += 1
        kind = "new" if name not in old_nets else ("pins" if old_pins != new_pins else "wires")
        rows.append((name, kind, len(new_pins), lengths, sorted(layers)))

    print("nets       %d changed" % len(rows))
    print("%-24s %-6s %5s %9s  %-34s %s" % ("net", "change", "pins", "wire um", "by layer (um)", "layers changed"))
    for name, kind, pins, lengths, layers in rows:
        by_layer = " ".join("%s:%.1f" % (layer, lengths[layer]) for layer in sorted(lengths))
        print("%-24s %-6s %5d %9.1f  %-34s %s" % (name, kind, pins, sum(lengths.values()), by_layer, " ".join(layers)))
    print("mask list  %s" % " ".join("%s(%d)" % (layer, masks[layer]) for layer in sorted(masks)))
    if picture:
        write_changed(arguments[1], picture, {row[0] for row in rows})
    if failed:
        print("FAIL: the change adds, removes or moves cells or pins")
        sys.exit(1)


if __name__ == "__main__":
    main()
