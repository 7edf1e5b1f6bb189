#!/usr/bin/env python3
# Broken RTL copies for the four-state run

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Each fault names a file, the text to replace and its replacement
FAULTS = {
    "map-gate": (
        "rtl/map_slice.sv",
        "assign enable = |entry_touch[LAST:8*group] || clk_reset || recovery;",
        "assign enable = |entry_touch[LAST:8*group] || recovery;",
    ),
    "counter-gate": (
        "rtl/event_counters.sv",
        "assign enable = step != 4'd0 || clk_reset;",
        "assign enable = step != 4'd0;",
    ),
    "lost-reset": (
        "rtl/axi_regs.sv",
        "    if (axi_reset || !aresetn) begin\n      axi_bvalid <= 1'b0;\n",
        "    if (axi_reset || !aresetn) begin\n",
    ),
    "initial-value": (
        "rtl/axi_regs.sv",
        "  logic [4:0]  reserve_written;\n",
        "  logic [4:0]  reserve_written = 5'd4;\n",
    ),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: xcheck_broken.py {{{'|'.join(FAULTS)}}} OUTPUT_DIRECTORY")
    fault, target = sys.argv[1:]
    broken_file, old, new = FAULTS[fault]
    files = json.load(open(os.path.join(ROOT, "design.json")))["files"]
    if broken_file not in files:
        sys.exit(f"xcheck_broken: {broken_file} is not a design file")

    # Copy the RTL with the fault in one file
    os.makedirs(target, exist_ok=True)
    for name in files:
        text = open(os.path.join(ROOT, name)).read()
        if name == broken_file:
            if text.count(old) != 1:
                sys.exit(f"xcheck_broken: {name} holds the text for {fault} {text.count(old)} times")
            text = text.replace(old, new)
        with open(os.path.join(target, os.path.basename(name)), "w") as handle:
            handle.write(text)
    print(f"xcheck_broken: {fault} in {broken_file}, RTL written to {target}")


if __name__ == "__main__":
    main()
