#!/usr/bin/env python3
"""Sums a global route's overflow, or counts a detailed route's violations, by floorplan region of the top."""
import argparse
import collections
import re
import sys

VIOLATION = re.compile(
    r"violation type: ([^\n]+)\n(?:\s*srcs:.*\n)?\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
ENTRY = re.compile(
    r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def region(x, y, box):
    if x < box["west_left"]:
        return "SRAM column"
    if x < box["array_left"]:
        return "west strip"
    if x > box["east_right"]:
        return "register file column"
    if x > box["array_right"]:
        return "east strip"
    if y < box["array_bottom"]:
        return "south strip"
    if y > box["array_top"]:
        return "north strip"
    column = int((x - box["array_left"]) // box["column_pitch"])
    inside_x = (x - box["array_left"]) % box["column_pitch"] <= box["tile_width"]
    inside_y = (y - box["array_bottom"]) % box["row_pitch"] <= box["tile_height"]
    return f"over tile column {column}" if inside_x and inside_y else "channel"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--box", required=True,
                        help="west_left,array_left,array_right,east_right,array_bottom,array_top,"
                             "column_pitch,row_pitch,tile_width,tile_height in um")
    args = parser.parse_args()
    keys = ["west_left", "array_left", "array_right", "east_right", "array_bottom", "array_top",
            "column_pitch", "row_pitch", "tile_width", "tile_height"]
    values = [float(value) for value in args.box.split(",")]
    if len(values) != len(keys):
        sys.exit(f"--box needs {len(keys)} values")
    box = dict(zip(keys, values))
    text = open(args.report).read()
    totals = collections.Counter()
    if "congestion" in text.split("\n", 1)[0]:
        entries = ENTRY.findall(text)
        for direction, _, _, overflow, x0, y0, x1, y1 in entries:
            x = (float(x0) + float(x1)) / 2
            y = (float(y0) + float(y1)) / 2
            totals[(region(x, y, box), direction.lower())] += int(overflow)
    else:
        entries = VIOLATION.findall(text)
        for _, x0, y0, x1, y1, layer in entries:
            x = (float(x0) + float(x1)) / 2
            y = (float(y0) + float(y1)) / 2
            totals[(region(x, y, box), layer)] += 1
    if text.count("violation type:") != len(entries):
        sys.exit(f"read {len(entries)} of {text.count('violation type:')} entries")
    for (name, direction), overflow in totals.most_common():
        print(f"{name:22s} {direction:10s} {overflow:6d}")
    print(f"{'total':33s} {sum(totals.values()):6d}")


if __name__ == "__main__":
    main()
