#!/usr/bin/env python3
"""Compare the port traces of release 2.2 with release 2.1's, run by run and cycle by cycle."""
import argparse
import os
import sys

# Tokens of one trace line after the cycle: a tag, two control bits or a hex bus
LAYOUT = [
    ("rst_n", "axi_rst_n"),
    "ld", ("ld_valid", "ld_ready"), ("ld_data", 24),
    "st", ("st_valid", "st_ready"), ("st_data", 24),
    "aw", ("s_axi_awvalid", "s_axi_awready"), ("s_axi_awaddr", 2),
    "w", ("s_axi_wvalid", "s_axi_wready"), ("s_axi_wdata", 8), ("s_axi_wstrb", 1),
    "b", ("s_axi_bvalid", "s_axi_bready"), ("s_axi_bresp", 1),
    "ar", ("s_axi_arvalid", "s_axi_arready"), ("s_axi_araddr", 2),
    "r", ("s_axi_rvalid", "s_axi_rready"), ("s_axi_rdata", 8), ("s_axi_rresp", 1),
    "irq", ("irq",),
]

BUSES = {item[0] for item in LAYOUT if len(item) == 2 and isinstance(item[1], int)}

ID_ADDRESS = 0x00
CTRL_ADDRESS = 0x04
REGISTERS = {0x00: "ID", 0x04: "CTRL", 0x08: "STATUS", 0x0C: "TILES"}
ID_RELEASE_21 = 0x5CE0_0100
ID_RELEASE_22 = 0x5CE0_0101


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


class TraceError(Exception):
    pass


def parse_line(text, number):
    words = text.split()
    if len(words) != 1 + len(LAYOUT):
        raise TraceError(f"line {number} has {len(words)} fields, not {1 + len(LAYOUT)}")
    if words[0] != str(number - 1):
        raise TraceError(f"line {number} holds cycle {words[0]}, not {number - 1}")
    pins = {}
    for item, word in zip(LAYOUT, words[1:]):
        if isinstance(item, str):
            if word != item:
                raise TraceError(f"line {number} has {word} where {item} belongs")
        elif len(item) == 2 and isinstance(item[1], int):
            name, digits = item
            if len(word) != digits or any(char not in "0123456789abcdef" for char in word):
                raise TraceError(f"line {number} has {name} {word}, not {digits} hex digits")
            pins[name] = int(word, 16)
        else:
            if len(word) != len(item) or any(char not in "01" for char in word):
                raise TraceError(f"line {number} has {word} for {' '.join(item)}")
            for name, char in zip(item, word):
                pins[name] = int(char)
    return pins


def read_trace(path):
    if not os.path.isfile(path):
        raise TraceError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise TraceError(f"{path} is empty")
    try:
        return lines, [parse_line(text, number) for number, text in enumerate(lines, 1)]
    except TraceError as error:
        raise TraceError(f"{path}: {error}") from None


def read_clears(path, cycles):
    if not os.path.isfile(path):
        raise TraceError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or lines[0] != "clear trace" or not lines[-1].startswith("cycles "):
        raise TraceError(f"{path} is not a whole clear trace")
    if lines[-1] != f"cycles {cycles}":
        raise TraceError(f"{path} ends with '{lines[-1]}', but its trace has {cycles} cycles")
    meetings = {}
    for text in lines[1:-1]:
        words = text.split()
        if (len(words) != 6 or not words[0].isdigit() or words[1] not in ("first", "second")
                or words[2] != "clear" or words[4] != "event"):
            raise TraceError(f"{path}: cannot read '{text}'")
        meetings[int(words[0])] = f"event {words[5]} meets clear {words[3]} at its {words[1]} edge"
    return meetings


def differing_pins(reference, trace):
    names = []
    for name, value in reference.items():
        change = value ^ trace[name]
        if not change:
            continue
        if name in BUSES:
            names += [f"{name}[{bit}]" for bit in range(change.bit_length()) if change >> bit & 1]
        else:
            names.append(name)
    return names


def compare_run(run, reference_dir, trace_dir, clears_dir):
    """Returns True when every difference is explained, and prints each one by cycle."""
    try:
        reference_lines, reference = read_trace(os.path.join(reference_dir, f"{run}.txt"))
        trace_lines, trace = read_trace(os.path.join(trace_dir, f"{run}.txt"))
        meetings = read_clears(os.path.join(clears_dir, f"{run}.clears"), len(trace)) if clears_dir else {}
    except TraceError as error:
        print(f"{run}: FAIL, {error}")
        return False

    # Each span holds consecutive cycles of one finding: first, last, explained, text
    spans = []

    def note(cycle, explained, text):
        if spans and spans[-1][1] == cycle - 1 and spans[-1][2:] == [explained, text]:
            spans[-1][1] = cycle
        else:
            spans.append([cycle, cycle, explained, text])

    # The read data is a register loaded at the address handshake and held, with no reset,
    # until the next read. A handshake shows on both lines of its axi_clk cycle, so the data
    # on a line is the one of the last handshake that ended on an earlier line.
    presented = None                        # address and last cycle of that handshake
    handshake = None
    for cycle, (pins_reference, pins_trace) in enumerate(zip(reference, trace)):
        address = (pins_reference["s_axi_araddr"]
                   if pins_reference["s_axi_arvalid"] and pins_reference["s_axi_arready"] else None)
        if handshake is not None and address != handshake[0]:
            presented = handshake
        handshake = (address, cycle) if address is not None else None

        pins = differing_pins(pins_reference, pins_trace)
        if cycle in meetings:
            note(cycle, True, meetings[cycle] + (f", {', '.join(pins)} differ" if pins else ", no pin differs"))
        elif not pins:
            continue
        elif (pins == ["s_axi_rdata[0]"] and presented is not None and presented[0] == ID_ADDRESS
              and pins_reference["s_axi_rdata"] == ID_RELEASE_21 and pins_trace["s_axi_rdata"] == ID_RELEASE_22):
            note(cycle, True, f"s_axi_rdata[0] of the ID read at cycle {presented[1]}, "
                              f"{ID_RELEASE_21:08x} in the reference and {ID_RELEASE_22:08x} in the trace")
        elif (pins == ["s_axi_rdata[3]"] and presented is not None and presented[0] == CTRL_ADDRESS
              and pins_reference["s_axi_rdata"] & 0x8 == 0):
            # A CTRL write with its unused bits at 1 sets PARITY_STOP, which reads back
            note(cycle, True, f"s_axi_rdata[3] of the CTRL read at cycle {presented[1]}, "
                              f"PARITY_STOP reads {pins_trace['s_axi_rdata'] >> 3 & 1}")
        else:
            read = ""
            if presented and any(name.startswith("s_axi_rdata") for name in pins):
                read = (f" (read data of {REGISTERS.get(presented[0], 'no register')} at {presented[0]:02x}, "
                        f"handshake at cycle {presented[1]})")
            elif any(name.startswith("s_axi_rdata") for name in pins):
                read = " (before the first read)"
            note(cycle, False, f"{', '.join(pins)}{read} differ")

    id_reads = [span for span in spans if span[2] and span[3].startswith("s_axi_rdata[0] of the ID read")]
    ctrl_reads = [span for span in spans if span[2] and span[3].startswith("s_axi_rdata[3] of the CTRL read")]
    unexplained = [span for span in spans if not span[2]]
    for first, last, explained, text in spans:
        cycles = f"cycle {first}" if first == last else f"cycles {first}-{last}"
        print(f"{run}: {cycles}: {text}" + ("" if explained else ", unexplained"))
        if not explained:
            print(f"  reference {reference_lines[first]}")
            print(f"  trace     {trace_lines[first]}")

    summary = (f"{count(sum(last - first + 1 for first, last, *_ in id_reads), 'cycle')} of ID bit 0 "
               f"in {count(len(id_reads), 'ID read')}, "
               f"{count(sum(last - first + 1 for first, last, *_ in ctrl_reads), 'cycle')} of CTRL bit 3 "
               f"in {count(len(ctrl_reads), 'CTRL read')}, {count(len(meetings), 'cycle')} of an event at a clear")
    failures = []
    if len(reference) != len(trace):
        failures.append(f"{len(reference)} cycles in the reference and {len(trace)} in the trace")
    if unexplained:
        failures.append(f"{count(sum(last - first + 1 for first, last, *_ in unexplained), 'cycle')} "
                        f"unexplained, the first at cycle {unexplained[0][0]}")
    if failures:
        print(f"{run}: FAIL, {'; '.join(failures)}; {summary}")
        return False
    print(f"{run}: PASS, {len(trace)} cycles; {summary}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clears", metavar="DIR", help="folder of the trace's run.clears files")
    parser.add_argument("reference", metavar="REFERENCE_DIR", help="folder of release 2.1's run.txt files")
    parser.add_argument("trace", metavar="TRACE_DIR", help="folder of release 2.2's run.txt files")
    parser.add_argument("runs", metavar="RUN", nargs="+")
    args = parser.parse_args()

    passed = sum(compare_run(run, args.reference, args.trace, args.clears) for run in args.runs)
    print(f"{passed} passed, {len(args.runs) - passed} failed")
    return 0 if passed == len(args.runs) else 1


if __name__ == "__main__":
    sys.exit(main())
