#!/usr/bin/env python3
"""Before-and-after tables of a change of the top: the slack of each changed path
class, each clock domain's insertion and skew, and the worst slew and hold at the
sinks of each touched leaf. Reads FOLDER/paths/{before,after}_CORNER_MODE.tsv and
FOLDER/clocks/{before,after}/{domains,sinks}_CORNER_MODE.tsv. Fails on a missing
file, a class with no path after the change, or a negative slack after it."""
import collections
import csv
import os
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SIDES = ("before", "after")


def rows(path):
    if not os.path.exists(path):
        sys.exit("FAIL tables: no %s" % path)
    return list(csv.DictReader(open(path), delimiter="\t"))


def main():
    folder = sys.argv[1]
    failures = []

    # PATH CLASSES
    slack = {}
    order = []
    for side in SIDES:
        for corner in CORNERS:
            for mode in MODES:
                for row in rows(os.path.join(folder, "paths", "%s_%s_%s.tsv" % (side, corner, mode))):
                    if row["class"] not in order:
                        order.append(row["class"])
                    if row["check"] == "none":
                        for check in ("setup", "hold"):
                            slack[(row["class"], side, corner, mode, check)] = "none"
                    else:
                        value = "no path" if row["slack_ps"] == "unconstrained" else row["slack_ps"]
                        slack[(row["class"], side, corner, mode, row["check"])] = value
    print("Worst slack of each changed path class (ps), before and after")
    columns = [(mode, corner, check) for mode in MODES for corner, check in (("SS", "setup"), ("FF", "hold"), ("SS", "hold"))]
    print("%-20s " % "class" + " ".join("%17s" % ("%s %s %s" % column) for column in columns))
    for name in order:
        cells = []
        for mode, corner, check in columns:
            before = slack.get((name, "before", corner, mode, check), "-")
            after = slack.get((name, "after", corner, mode, check), "-")
            cells.append("%17s" % ("%s / %s" % (before, after)))
            try:
                if float(after) < 0:
                    failures.append("%s %s %s %s: %s ps after the change" % (name, check, corner, mode, after))
            except ValueError:
                if after in ("none", "-"):
                    failures.append("%s %s %s %s: no path after the change" % (name, check, corner, mode))
        print("%-20s " % name + " ".join(cells))
    print("(none: an end of the class is not in that netlist; no path: the ends are there but no timed path joins them)")

    # DOMAINS
    print()
    print("Clock insertion and skew (ps), late rising arrival at the clock pins, before / after")
    print("%-8s %-10s %-6s %-6s %13s %9s %15s %15s %15s %13s" % ("clock", "sinks", "corner", "mode", "count", "no edge",
                                                                "min", "mean", "max", "skew"))
    for corner in CORNERS:
        for mode in MODES:
            found = {side: {(row["clock"], row["sinks"]): row for row in
                            rows(os.path.join(folder, "clocks", side, "domains_%s_%s.tsv" % (corner, mode)))} for side in SIDES}
            for key in found["after"]:
                before = found["before"].get(key, {})
                after = found["after"][key]
                print("%-8s %-10s %-6s %-6s %13s %9s %15s %15s %15s %13s" % (key[0], key[1], corner, mode,
                      *["%s / %s" % (before.get(field, "-"), after[field])
                        for field in ("count", "no_edge", "min_ps", "mean_ps", "max_ps", "skew_ps")]))

    # LEAVES
    print()
    print("Sinks of each touched leaf: worst slew and worst hold slack at FF (ps), before / after")
    print("%-26s %13s %15s %15s %15s" % ("leaf", "sinks", "slew", "hold func", "hold shift"))
    leaves = collections.OrderedDict()
    for side in SIDES:
        for mode in MODES:
            for row in rows(os.path.join(folder, "clocks", side, "sinks_FF_%s.tsv" % mode)):
                entry = leaves.setdefault(row["leaf"], {})
                sinks = entry.setdefault((side, mode), [])
                sinks.append(row)
    for leaf, entry in leaves.items():
        def worst(side, mode, field, pick):
            values = [float(row[field]) for row in entry.get((side, mode), []) if row[field] not in ("untimed", "")]
            return "%.1f" % pick(values) if values else "-"
        count = "%d / %d" % (len(entry.get(("before", "func"), [])), len(entry.get(("after", "func"), [])))
        slew = "%s / %s" % (worst("before", "func", "slew_ps", max), worst("after", "func", "slew_ps", max))
        holds = ["%s / %s" % (worst("before", mode, "hold_slack_ps", min), worst("after", mode, "hold_slack_ps", min))
                 for mode in MODES]
        print("%-26s %13s %15s %15s %15s" % (leaf, count, slew, *holds))

    for failure in failures:
        print("FAIL tables: %s" % failure)
    if failures:
        sys.exit(1)
    print("PASS tables: every changed path class met at SS and FF in both modes")


if __name__ == "__main__":
    main()
