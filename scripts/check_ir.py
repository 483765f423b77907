#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LIMIT_PCT = 2.5


class CheckError(Exception):
    pass


def drops(path):
    """Drop in percent of the supply for each net of one run's report."""
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"{path} does not read: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise CheckError(f"{path} has no ir check (was the run limited with --only?)")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check ended as {check.get('status')}: "
                         + "; ".join(check.get("notes", []))[:200])

    # Per net from the items, else from figures named after the net
    by_net = {}
    for item in check.get("items", []):
        name = str(item.get("name", ""))
        value = item.get("value")
        if not isinstance(value, (int, float)):
            found = re.search(r"(-?\d+(?:\.\d+)?)\s*%", str(item.get("text", "")))
            value = float(found.group(1)) if found else None
        if value is not None and name:
            by_net[name.split("/")[-1]] = float(value)
    figures = check.get("figures", {})
    for key, figure in figures.items():
        found = re.fullmatch(r"ir_drop_(?:pct_)?(\w+?)(?:_pct)?", key)
        if found and found.group(1) not in ("pct", "mv") and not key.endswith("_mv"):
            by_net.setdefault(found.group(1), float(figure["value"] if isinstance(figure, dict) else figure))
    worst = figures.get("ir_drop_pct")
    worst = worst["value"] if isinstance(worst, dict) else worst
    if not by_net:
        if worst is None:
            raise CheckError(f"{path} gives no ir_drop_pct")
        by_net["*"] = float(worst)
    return by_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--block", action="append", required=True, help="a partition's report.json")
    args = parser.parse_args()
    try:
        top = drops(args.top)
        blocks = {path: drops(path) for path in args.block}
    except CheckError as error:
        print(f"FAIL ir: {error}")
        return 1

    failed = 0
    nets = sorted(set(top) | {net for block in blocks.values() for net in block} - {"*"}) or ["*"]
    for net in nets:
        if net in top:
            top_drop = top[net]
        elif "*" in top:
            top_drop = top["*"]
        else:
            print(f"FAIL ir {net}: the top's report has no figure for it")
            failed += 1
            continue
        worst = None
        for path, block in blocks.items():
            drop = block.get(net, block.get("*"))
            if drop is None:
                print(f"FAIL ir {net}: {path} has no figure for it")
                failed += 1
                worst = None
                break
            if worst is None or drop > worst[0]:
                worst = (drop, os.path.basename(os.path.dirname(path)))
        if worst is None:
            continue
        # A partition's drop counts from its own supply pins, so the levels add
        total = top_drop + worst[0]
        ok = total <= LIMIT_PCT
        failed += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} ir {net}: {total:.2f}% (top {top_drop:.2f} + {worst[1]} {worst[0]:.2f}), "
              f"at most {LIMIT_PCT}%")
    if "*" in top or any("*" in block for block in blocks.values()):
        print("NOTE ir: a report gives only its worst net, which stands for every rail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
