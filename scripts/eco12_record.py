#!/usr/bin/env python3
"""Record of a functional change with new cells on a routed top.

Compares the changed DEF with its start: every added cell must be the change's
own (its registers, eco12_* gates, spare_* groups, or fill), every removed cell
fill, and no start cell or pin may change. Each net whose pins or wires changed
is listed with its reason: a new net, the pins that joined or left it, or, for a
net whose wire alone changed, the nearest added cell or new wire of a changed
net, which must lie within --neighbour-limit um of its moved wire. With --signoff-report, the counts must equal sign-off's
cells_added and nets_rerouted.
"""
import argparse
import collections
import json
import math
import re
import sys

from eco22_record import parse_net, sections, statements, via_layers, write_changed

FILL = re.compile(r"^(DECAP|FILLER)")


def components(body, units):
    """Each cell's master and place (um), from the COMPONENTS statements."""
    result = {}
    for name, chunk in statements(body).items():
        master = chunk.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", chunk)
        point = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        result[name] = (master, point, " ".join(chunk.split()))
    return result


def shape_points(shapes, units):
    """Ends of wires, vias and the anchors of patches, in um."""
    points = []
    for shape in shapes:
        if shape[0] == "wire":
            points.extend(shape[2])
        elif shape[0] == "via":
            points.append(shape[2])
        elif shape[0] == "rect":
            anchor = re.match(r"\( (-?\d+) (-?\d+) \)", shape[2])
            if anchor:
                points.append((int(anchor.group(1)), int(anchor.group(2))))
    return [(x / units, y / units) for x, y in points if x is not None and y is not None]


def wire_segments(shapes, units):
    return [((x1 / units, y1 / units), (x2 / units, y2 / units))
            for shape in shapes if shape[0] == "wire" and None not in (*shape[2][0], *shape[2][1])
            for (x1, y1), (x2, y2) in [shape[2]]]


def segment_distance(point, segment):
    (x1, y1), (x2, y2) = segment
    x = min(max(point[0], min(x1, x2)), max(x1, x2))
    y = min(max(point[1], min(y1, y2)), max(y1, y2))
    return math.dist(point, (x, y))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--registers", nargs="*", default=[], help="the change's new registers")
    parser.add_argument("--neighbour-limit", type=float, default=5.0)
    parser.add_argument("--signoff-report")
    parser.add_argument("--changed-def", help="DEF of the changed nets alone, for the picture")
    arguments = parser.parse_args()

    start, changed = sections(arguments.start), sections(arguments.changed)
    units = changed["units"]
    failures = []

    # CELLS
    old = components(start["COMPONENTS"], start["units"])
    new = components(changed["COMPONENTS"], units)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    differ = sorted(name for name in set(old) & set(new) if old[name][2] != new[name][2])
    own = [name for name in added if not FILL.match(new[name][0])]
    fill_added = len(added) - len(own)
    stray = [name for name in own if not (name.startswith("eco12_") or name.startswith("spare_")
                                          or name.replace("\\", "") in arguments.registers)]
    removed_logic = [name for name in removed if not FILL.match(old[name][0])]
    print("cells      %d in the start; %d added (%d of the change, %d fill), %d fill removed, %d changed"
          % (len(old), len(added), len(own), fill_added, len(removed), len(differ)))
    for name in stray[:10]:
        failures.append("added cell %s is not one of the change's" % name)
    for name in removed_logic[:10]:
        failures.append("start cell %s was removed" % name)
    for name in differ[:10]:
        failures.append("start cell %s changed: %s" % (name, new[name][2]))

    pins_old, pins_new = statements(start["PINS"]), statements(changed["PINS"])
    pin_changes = sorted(name for name in set(pins_old) | set(pins_new)
                         if pins_old.get(name, "").split() != pins_new.get(name, "").split())
    print("pins       %d in the start, %d changed" % (len(pins_old), len(pin_changes)))
    for name in pin_changes[:10]:
        failures.append("pin %s changed" % name)

    # NETS
    vias = via_layers(start["VIAS"])
    vias.update(via_layers(changed["VIAS"]))
    places = [(name, new[name][1]) for name in own if new[name][1]]
    old_nets, new_nets = statements(start["NETS"]), statements(changed["NETS"])
    rows = []
    kinds = collections.Counter()
    neighbours = {}
    new_wires = []
    for name in sorted(set(old_nets) | set(new_nets)):
        old_pins, old_shapes = parse_net(old_nets[name]) if name in old_nets else ((), collections.Counter())
        new_pins, new_shapes = parse_net(new_nets[name]) if name in new_nets else ((), collections.Counter())
        if old_pins == new_pins and old_shapes == new_shapes:
            continue
        layers = sorted({vias.get(shape[1], shape[1]) if shape[0] == "via" else shape[1]
                         for shape in (old_shapes - new_shapes) + (new_shapes - old_shapes)})
        if name not in old_nets:
            kind = "new"
            reason = "net of the change: " + " ".join("%s/%s" % pin for pin in new_pins[:3]) \
                + (" ..." if len(new_pins) > 3 else "")
        elif old_pins != new_pins:
            joined = sorted(set(new_pins) - set(old_pins))
            left = sorted(set(old_pins) - set(new_pins))
            kind = "pins"
            reason = " ".join(["+%s/%s" % pin for pin in joined[:3]] + ["-%s/%s" % pin for pin in left[:3]]) \
                + (" ..." if len(joined) > 3 or len(left) > 3 else "")
        else:
            kind = "wire"
            neighbours[name] = shape_points((new_shapes - old_shapes) + (old_shapes - new_shapes), units)
            reason = None
        if kind != "wire":
            new_wires.extend((name, segment) for segment in wire_segments(new_shapes - old_shapes, units))
        kinds[kind] += 1
        rows.append([name, kind, " ".join(layers), reason])

    # A neighbour's reason: the nearest added cell or new wire of a changed net
    for row in rows:
        if row[1] != "wire":
            continue
        moved = neighbours[row[0]]
        cell = min(((math.dist(point, place), cell) for point in moved for cell, place in places),
                   default=(math.inf, "-"))
        wire = min(((segment_distance(point, segment), net) for point in moved for net, segment in new_wires),
                   default=(math.inf, "-"))
        if cell[0] <= wire[0]:
            row[3] = "moved by the router beside added cell %s, %.2f um" % (cell[1], cell[0])
        else:
            row[3] = "moved by the router beside the new wire of %s, %.2f um" % (wire[1], wire[0])
        if min(cell[0], wire[0]) > arguments.neighbour_limit:
            failures.append("net %s was rerouted %.2f um from every added cell and new wire"
                            % (row[0], min(cell[0], wire[0])))
    print("nets       %d changed: %d new, %d with pins joined or cut, %d neighbours moved by the router"
          % (len(rows), kinds["new"], kinds["pins"], kinds["wire"]))

    if arguments.signoff_report:
        try:
            figures = json.load(open(arguments.signoff_report))["figures"]
        except (OSError, ValueError, KeyError) as error:
            failures.append("no figures in %s: %s" % (arguments.signoff_report, error))
            figures = {}
        for figure, count in (("cells_added", len(own)), ("nets_rerouted", len(rows))):
            if figure not in figures:
                failures.append("sign-off's report has no %s" % figure)
            elif figures[figure] != count:
                failures.append("sign-off's %s is %s, the record's %d" % (figure, figures[figure], count))
            else:
                print("sign-off   %s %d, equal to the record's" % (figure, count))

    print()
    print("%-44s %-5s %-22s %s" % ("net", "kind", "layers changed", "reason"))
    for row in rows:
        print("%-44s %-5s %-22s %s" % tuple(row))
    print()
    print("added cells")
    for name in own:
        master, point, _ = new[name]
        print("%-44s %-24s (%8.3f, %8.3f)" % (name, master, point[0], point[1]))

    if arguments.changed_def:
        write_changed(arguments.changed, arguments.changed_def, {row[0] for row in rows})
    for failure in failures:
        print("FAIL record: %s" % failure)
    if failures:
        sys.exit(1)
    print("PASS record: %d cells added, no start cell or pin changed, %d nets changed, each with its reason"
          % (len(own), len(rows)))


if __name__ == "__main__":
    main()
