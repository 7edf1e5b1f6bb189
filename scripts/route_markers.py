#!/usr/bin/env python3
"""Summarise a detailed router's marker report.

Usage: route_markers.py REPORT [--changed FILE] [--reguided FILE] [--new-cells FILE]

Counts the markers by type, by layer, by 5 um window and by the kind of net
that each names: a net whose wires the edit took off (changed), a net whose
guides the incremental global route changed without its pins changing
(reguided), a supply net, or any other net (untouched). Instance sources are
counted as new cells or old cells. A line that the script cannot read stops it.
"""

import argparse
import collections
import re
import sys

MARKER_TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^srcs:(.*)$")
BOX = re.compile(r"^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$")


def read_names(path, column=0):
    if not path:
        return set()
    with open(path) as handle:
        return {line.split()[column] for line in handle if line.strip()}


def read_markers(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = MARKER_TYPE.match(text)
            if match:
                current = {"type": match.group(1), "sources": []}
                markers.append(current)
                continue
            match = SOURCES.match(text)
            if match and current is not None:
                current["sources"] = match.group(1).split()
                continue
            match = BOX.match(text)
            if match and current is not None:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                current["box"] = (x0, y0, x1, y1)
                current["layer"] = match.group(5)
                continue
            sys.exit(f"route_markers: unread line {number} of {path}: {text}")
    for marker in markers:
        if "box" not in marker:
            sys.exit(f"route_markers: a marker of type {marker['type']} has no box")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--changed")
    parser.add_argument("--reguided")
    parser.add_argument("--new-cells")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()
    changed = read_names(args.changed)
    reguided = read_names(args.reguided)
    new_cells = read_names(args.new_cells)
    markers = read_markers(args.report)
    print(f"markers: {len(markers)}")
    by_type = collections.Counter(marker["type"] for marker in markers)
    print("by type: " + ", ".join(f"{name} {count}" for name, count in by_type.most_common()))
    by_layer = collections.Counter(marker["layer"] for marker in markers)
    print("by layer: " + ", ".join(f"{name} {count}" for name, count in by_layer.most_common()))
    kinds = collections.Counter()
    for marker in markers:
        for source in marker["sources"]:
            kind, _, name = source.partition(":")
            if kind == "net":
                if name in changed:
                    kinds["changed net"] += 1
                elif name in reguided:
                    kinds["reguided net"] += 1
                elif name in ("VDD", "VSS"):
                    kinds["supply net"] += 1
                else:
                    kinds["untouched net"] += 1
            elif kind == "inst":
                kinds["new cell" if name in new_cells else "old cell"] += 1
            else:
                kinds[kind or "unnamed"] += 1
    print("sources: " + ", ".join(f"{name} {count}" for name, count in kinds.most_common()))
    windows = collections.Counter()
    for marker in markers:
        x0, y0, x1, y1 = marker["box"]
        windows[(int((x0 + x1) / 10), int((y0 + y1) / 10))] += 1
    print("5 um windows with the most markers:")
    for (column, row), count in windows.most_common(args.top):
        print(f"  x {5 * column:5.0f} to {5 * column + 5:5.0f} um, y {5 * row:4.0f} to {5 * row + 5:4.0f} um: {count}")


if __name__ == "__main__":
    main()
