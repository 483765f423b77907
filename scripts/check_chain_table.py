#!/usr/bin/env python3
import argparse
import re
import sys

POLARITIES = ("true", "inverted")
ADORNMENT = re.compile(r"([=\-`:'\"~^_*+#<>.])\1+\s*$")
BORDER = re.compile(r"=+( +=+)+\s*$")
SHIFT = re.compile(r"(PASS|FAIL) scan_shift (\S+) chain (\d+): (\d+) flops, (\d+) inversions, "
                   r"(?:expected )?out after (\d+) cycles (true|inverted)")
SUMMARY = re.compile(r"(PASS|FAIL) scan_shift (\S+): (.*)")


class CheckError(Exception):
    pass


def flops_text(count):
    return f"{count:,}"


def chain_list(chains):
    return ("chain " if len(chains) == 1 else "chains ") + ", ".join(map(str, chains))


# NOTES TABLE
def section_lines(lines, title):
    """Line numbers of the body of the section with this title, up to the next title."""
    wanted = " ".join(title.split()).lower()
    titles = []
    for number in range(1, len(lines)):
        above = lines[number - 1].rstrip()
        if ADORNMENT.match(lines[number]) and above and not above[0].isspace() \
                and not ADORNMENT.match(above) and len(lines[number].rstrip()) >= len(above):
            titles.append((number - 1, " ".join(above.split()).lower()))
    found = [index for index, (_, name) in enumerate(titles) if name == wanted]
    if not found:
        raise CheckError(f"no section '{title}' in the notes")
    if len(found) > 1:
        raise CheckError(f"{len(found)} sections are titled '{title}'")
    start = titles[found[0]][0] + 2
    end = titles[found[0] + 1][0] if found[0] + 1 < len(titles) else len(lines)
    return range(start, end)


def simple_tables(lines, body):
    """Each simple table in the body as (first border, header rows, body rows), a row as (line number, cells)."""
    tables = []
    number = body.start
    while number < body.stop:
        if not BORDER.match(lines[number].strip()):
            number += 1
            continue
        first = number
        border = lines[first].rstrip()
        closes = [other for other in range(first + 1, body.stop) if lines[other].rstrip() == border]
        if not closes:
            raise CheckError(f"line {first + 1}: a table without its closing border")
        middle = closes[0]
        after = lines[middle + 1].strip() if middle + 1 < len(lines) else ""
        if after and len(closes) > 1:
            last = closes[1]
            header, rows = range(first + 1, middle), range(middle + 1, last)
        else:
            last = middle
            header, rows = range(0), range(first + 1, middle)
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
        tables.append((first, [table_row(lines, other, spans) for other in header if lines[other].strip()],
                       [table_row(lines, other, spans) for other in rows if lines[other].strip()]))
        number = last + 1
    return tables


def table_row(lines, number, spans):
    line = lines[number].rstrip()
    if line[:spans[0][0]].strip():
        raise CheckError(f"line {number + 1}: text left of the table")
    cells = []
    for column, (begin, end) in enumerate(spans):
        if column + 1 < len(spans):
            if line[end:spans[column + 1][0]].strip():
                raise CheckError(f"line {number + 1}: text between the table's columns")
            cells.append(line[begin:end].strip())
        else:
            cells.append(line[begin:].strip())
    return number, cells


def read_table(lines, title):
    """Chain number to (flops, polarity, line number) from the section's chain table."""
    body = section_lines(lines, title)
    chain_tables = []
    for first, header, rows in simple_tables(lines, body):
        titles = [cells for _, cells in header]
        if len(titles) == 1 and len(titles[0]) == 3 and titles[0][0].lower().startswith("top chains") \
                and titles[0][1].lower() == "flops" and titles[0][2].lower().startswith("polarity"):
            chain_tables.append((first, rows))
    if not chain_tables:
        raise CheckError(f"section '{title}' has no chain table (Top chains, Flops, Polarity)")
    if len(chain_tables) > 1:
        places = ", ".join(str(first + 1) for first, _ in chain_tables)
        raise CheckError(f"section '{title}' has {len(chain_tables)} chain tables (lines {places})")

    table = {}
    for number, cells in chain_tables[0][1]:
        if len(cells) != 3:
            raise CheckError(f"line {number + 1}: row '{lines[number].strip()}' does not have three columns")
        chains, flops, polarity = cells
        listed = re.fullmatch(r"(\d+(?:\s*,\s*\d+)*)(?:\s*\(.*\))?", chains)
        count = re.fullmatch(r"\d{1,3}(?:,\d{3})*|\d+", flops)
        if not listed or not count or polarity not in POLARITIES:
            raise CheckError(f"line {number + 1}: row '{lines[number].strip()}' does not read as "
                             "chains, flops and polarity")
        for chain in (int(value) for value in listed.group(1).split(",")):
            if chain in table:
                raise CheckError(f"line {number + 1}: chain {chain} is listed twice")
            table[chain] = (int(flops.replace(",", "")), polarity, number)
    if not table:
        raise CheckError(f"the chain table of section '{title}' has no rows")
    return table


def change_length(lines, table, chain):
    """A copy of the notes with the chain's length in the table raised by one."""
    if chain not in table:
        raise CheckError(f"the table lists no chain {chain}")
    flops, _, number = table[chain]
    line = lines[number]
    old = re.search(r"(?<=\s)" + re.escape(flops_text(flops)) + r"(?=\s+(?:true|inverted)\s*$)", line)
    if not old:
        raise CheckError(f"line {number + 1}: the length {flops_text(flops)} is not found to change")
    new = flops_text(flops + 1).ljust(len(old.group(0)))
    changed = list(lines)
    changed[number] = line[:old.start()] + new + line[old.end():]
    return changed, [other for other, entry in table.items() if entry[2] == number]


# SCAN CHECK OUTPUT
def read_scan(path, level):
    """Chain number to (flops, polarity) from the chains that the scan check shifted."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"the scan check's output does not read: {error}")
    chains = {}
    failed = {}
    summary = None
    for line in text.splitlines():
        shift = SHIFT.match(line)
        if shift and shift.group(2) == level:
            chain = int(shift.group(3))
            if shift.group(1) == "PASS":
                chains[chain] = (int(shift.group(4)), shift.group(7))
            else:
                failed[chain] = line
            continue
        total = SUMMARY.match(line)
        if total and total.group(2) == level:
            summary = line
    if summary is None:
        raise CheckError(f"{path} has no scan shift result for {level}")
    if failed or not summary.startswith("PASS"):
        raise CheckError(f"the scan check of {level} failed: " + (next(iter(failed.values()), summary)))
    if not chains:
        raise CheckError(f"{path} gives no chain of {level}")
    return chains


def compare(name, table, scan):
    """Prints a line per chain and returns the chains that differ."""
    failed = []
    for chain in sorted(set(table) | set(scan)):
        if chain not in table:
            print(f"FAIL chain_table {name} chain {chain}: not in the notes' table, the scan check gives "
                  f"{flops_text(scan[chain][0])} flops {scan[chain][1]}")
            failed.append(chain)
            continue
        flops, polarity, _ = table[chain]
        if chain not in scan:
            print(f"FAIL chain_table {name} chain {chain}: the scan check has no such chain")
            failed.append(chain)
            continue
        problems = []
        if flops != scan[chain][0]:
            problems.append(f"length {flops_text(flops)} in the notes, {flops_text(scan[chain][0])} by the scan check")
        if polarity != scan[chain][1]:
            problems.append(f"{polarity} in the notes, {scan[chain][1]} by the scan check")
        if problems:
            print(f"FAIL chain_table {name} chain {chain}: " + "; ".join(problems))
            failed.append(chain)
        else:
            print(f"PASS chain_table {name} chain {chain}: {flops_text(flops)} flops, {polarity} at the port")
    chains = len(set(table) | set(scan))
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} chain_table {name}: {chains - len(failed)} of {chains} chains as the scan check gives them")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the line, as the result lines name it")
    parser.add_argument("--notes", required=True)
    parser.add_argument("--section", required=True, help="title of the section that holds the line's table")
    parser.add_argument("--scan-log", required=True, help="output of the scan check of the line's top")
    parser.add_argument("--level", default="sce_top")
    parser.add_argument("--change-chain", type=int, help="check a copy with this chain's length raised by one, "
                        "which must fail on that row's chains alone")
    parser.add_argument("--copy", help="where the changed copy is written")
    args = parser.parse_args()

    try:
        with open(args.notes) as handle:
            lines = handle.read().splitlines(keepends=True)
        table = read_table(lines, args.section)
        scan = read_scan(args.scan_log, args.level)
    except (CheckError, OSError) as error:
        print(f"FAIL chain_table {args.name}: {error}")
        return 1

    if args.change_chain is None:
        return 1 if compare(args.name, table, scan) else 0

    # Self-test on a copy
    name = f"{args.name} selftest"
    try:
        if not args.copy:
            raise CheckError("--change-chain needs --copy")
        changed, row = change_length(lines, table, args.change_chain)
        with open(args.copy, "w") as handle:
            handle.writelines(changed)
        changed_table = read_table(changed, args.section)
    except (CheckError, OSError) as error:
        print(f"FAIL chain_table {name}: {error}")
        return 1
    failed = compare(f"{args.name} (copy)", changed_table, scan)
    expected = sorted(row) if all(table[chain][:2] == scan.get(chain) for chain in row) else None
    if expected and failed == expected:
        print(f"PASS chain_table {name}: the copy with chain {args.change_chain} at "
              f"{flops_text(table[args.change_chain][0] + 1)} flops fails on {chain_list(expected)} alone")
        return 0
    print(f"FAIL chain_table {name}: the copy with chain {args.change_chain} one flop longer should fail on "
          f"{chain_list(sorted(row))} alone, it fails on {chain_list(failed) if failed else 'none'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
