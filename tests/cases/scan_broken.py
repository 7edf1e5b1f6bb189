#!/usr/bin/env python3
# Netlist with a broken scan chain

import re
import sys

MODES = ("si-constant", "si-swap", "se-constant")


def connection(block, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", block)
    if match is None:
        sys.exit(f"scan_broken: no {pin} connection in {block[:80]}")
    return match


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MODES:
        sys.exit(f"usage: scan_broken.py {{{'|'.join(MODES)}}} NETLIST OUTPUT")
    mode, source, target = sys.argv[1:]
    text = open(source).read()

    # Find the scan flops
    flops = list(re.finditer(r"^ SDFH\w+ (\\\S+ |\S+) *\(.*?\);", text, re.M | re.S))
    if len(flops) < 3:
        sys.exit(f"scan_broken: {source} holds {len(flops)} scan flops")
    edits = []

    # Tie one scan input low
    if mode == "si-constant":
        flop = flops[len(flops) // 2]
        pin = connection(flop.group(0), "SI")
        edits.append((flop.start() + pin.start(1), flop.start() + pin.end(1), "1'b0"))
        names = [flop.group(1).strip()]

    # Swap the scan inputs of two flops
    if mode == "si-swap":
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        first_pin = connection(first.group(0), "SI")
        second_pin = connection(second.group(0), "SI")
        edits.append((first.start() + first_pin.start(1), first.start() + first_pin.end(1), second_pin.group(1)))
        edits.append((second.start() + second_pin.start(1), second.start() + second_pin.end(1), first_pin.group(1)))
        names = [first.group(1).strip(), second.group(1).strip()]

    # Tie one scan enable low, which leaves the chains whole for the trace
    if mode == "se-constant":
        flop = flops[len(flops) // 2]
        pin = connection(flop.group(0), "SE")
        edits.append((flop.start() + pin.start(1), flop.start() + pin.end(1), "1'b0"))
        names = [flop.group(1).strip()]

    # Write the copy
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"scan_broken: {mode} on {', '.join(names)}, written to {target}")


if __name__ == "__main__":
    main()
