#!/usr/bin/env python3
"""Writes the top's clock delivery into the library comment of its Liberty views."""
import argparse
import sys

EMPTY = '  comment : "";'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--note", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    if '"' in args.note or "\\" in args.note:
        print("FAIL liberty note: the note holds a quote or a backslash")
        return 1
    line = f'  comment : "{args.note}";'
    failed = 0
    for path in args.views:
        with open(path) as handle:
            text = handle.read()
        if line in text:
            print(f"liberty note: {path} holds it already")
            continue
        if text.count(EMPTY) != 1:
            print(f"FAIL liberty note: {path} has {text.count(EMPTY)} empty library comments, not one")
            failed = 1
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(EMPTY, line, 1))
        print(f"liberty note: {path}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
