#!/usr/bin/env python3
# Broken map copies for the equivalence proof

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MAP_FILES = ["rtl/register_map.sv", "rtl/map_slice.sv"]

# Each fault changes one slice of rtl/map_slice.sv
FAULTS = {
    "reset-id": (
        "register_id <= {2'(TAG % 4), 5'(TAG / 4)};",
        "register_id <= {2'(TAG % 4), 5'(TAG / 4 + (FIRST_TAG == 16 ? 1 : 0))};",
    ),
    "write-select": (
        "assign hit[port] = write_high_hit[port] && write_low_hit[port][entry];",
        "assign hit[port] = write_high_hit[port] && write_low_hit[port][FIRST_TAG == 32 ? entry ^ 1 : entry];",
    ),
    "gate-reset": (
        "assign enable = |entry_touch[LAST:8*group] || clk_reset || recovery;",
        "assign enable = |entry_touch[LAST:8*group] || (clk_reset && FIRST_TAG != 48) || recovery;",
    ),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: equiv_map_broken.py {{{'|'.join(FAULTS)}}} OUTPUT_DIRECTORY")
    fault, target = sys.argv[1:]
    old, new = FAULTS[fault]

    # Copy the map with the fault in its slice
    os.makedirs(target, exist_ok=True)
    for name in MAP_FILES:
        text = open(os.path.join(ROOT, name)).read()
        if name == "rtl/map_slice.sv":
            if text.count(old) != 1:
                sys.exit(f"equiv_map_broken: {name} holds the text for {fault} {text.count(old)} times")
            text = text.replace(old, new)
        with open(os.path.join(target, os.path.basename(name)), "w") as handle:
            handle.write(text)
    print(f"equiv_map_broken: {fault} in rtl/map_slice.sv, map written to {target}")


if __name__ == "__main__":
    main()
