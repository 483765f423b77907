#!/usr/bin/env python3
"""Setup at SS and hold at FF of each changed path class, release 2.1 against 2.2."""
import csv
import os
import sys

folder = sys.argv[1]
slack = {}
order = []
for side in ("r21", "r22"):
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        path = os.path.join(folder, "%s_%s.tsv" % (side, corner))
        if not os.path.exists(path):
            sys.exit("no %s" % path)
        for row in csv.DictReader(open(path), delimiter="\t"):
            if row["class"] not in order:
                order.append(row["class"])
            if row["check"] in (check, "none"):
                value = row["slack_ps"] if row["check"] == check else "none"
                slack[(row["class"], side, check)] = "no path" if value == "unconstrained" else value
print("%-20s %14s %14s %14s %14s" % ("path class", "setup 2.1 (ps)", "setup 2.2", "hold 2.1 (ps)", "hold 2.2"))
for name in order:
    print("%-20s %14s %14s %14s %14s" % (name, slack.get((name, "r21", "setup"), "-"), slack.get((name, "r22", "setup"), "-"),
                                         slack.get((name, "r21", "hold"), "-"), slack.get((name, "r22", "hold"), "-")))
