#!/usr/bin/env python3
"""Sort the failing endpoints that timing_paths.tcl lists into path classes."""
import csv
import re
import sys

# CLASSES
# First match wins; each rule is (class, level, start pattern, end pattern).
RULES = [
    ("reset", "sce_lane", r"^rst_n$", r""),
    ("fence stage", "sce_lane", r"^req_in_", r""),
    ("fence stage", "sce_lane", r"", r"^u_probe\.(request_|u_fence)"),
    ("parity check", "sce_lane", r"", r"(read_failed|issue_failed|compare_failed|issue_checked|center_paired|spare_flag)"),
    ("SRAM reads", "sce_lane", r"^u_[kf][01]\.u_macro", r""),
    ("probe loop", "sce_lane", r"^u_probe\.", r"^(u_probe\.|u_[kf][01]\.u_macro)"),
    ("probe to result", "sce_lane", r"^u_probe\.", r"^u_result\."),
    ("other inputs", "sce_lane", r"^(req_out_ready|rsp_|cfg_|wr_|tap_ready|drain_ready)", r""),
    ("gather", "sce_lane", r"^u_gather\.", r""),
    ("sequencer", "sce_lane", r"^u_sequencer\.", r""),
    ("writer", "sce_lane", r"^u_writer\.", r""),
    ("SRAM reads", "sce_mac", r"u_macro", r""),
    ("array datapath", "sce_mac", r"^u_(array|requant|accumulator|issue|input|weights)\.", r""),
    ("st_ready", "sce_top", r"^st_ready$", r""),
    ("scratchpad inputs", "sce_top", r"^(ld_|st_)", r""),
    ("scratchpad outputs", "sce_top", r"", r"^(ld_|st_)"),
    ("AXI", "sce_top", r"^s_axi_", r""),
    ("AXI", "sce_top", r"", r"^(s_axi_|irq)"),
    ("crossings", "sce_top", r"^u_(lane[0-3]|mac)/", r""),
    ("crossings", "sce_top", r"", r"^u_(lane[0-3]|mac)/"),
    ("reset", "sce_top", r"^(rst_n|axi_rst_n)$", r""),
    ("pool to lane write", "sce_top", r"^u_pool\.", r"^u_lane_write\."),
    ("load path", "sce_top", r"^u_(load_port|loader)\.", r""),
]


def classify(level, start, end):
    for name, rule_level, start_pattern, end_pattern in RULES:
        if rule_level != level:
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: timing_classes.py LEVEL PATHS.tsv [...]")
    level = sys.argv[1]
    classes = {}
    for path in sys.argv[2:]:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows and not open(path).readline().startswith("check"):
            sys.exit(f"{path}: no header")
        for row in rows:
            name = classify(level, row["startpoint"], row["endpoint"])
            key = (row["check"], name)
            entry = classes.setdefault(key, [0, 0.0, row])
            entry[0] += 1
            if float(row["slack_ps"]) < entry[1]:
                entry[1] = float(row["slack_ps"])
                entry[2] = row
    print(f"{'check':6} {'class':16} {'ends':>5} {'worst ps':>9}  worst path")
    for (check, name), (count, worst, row) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{check:6} {name:16} {count:5d} {worst:9.1f}  {row['startpoint']} -> {row['endpoint']}")
    if not classes:
        print("no failing endpoint")


if __name__ == "__main__":
    main()
