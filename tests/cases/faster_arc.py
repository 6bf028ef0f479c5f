#!/usr/bin/env python3
"""Bad case for scripts/check_liberty.tcl: a timing view with one output's clock-to-output made faster.

Usage: faster_arc.py VIEW.lib OUT.lib PIN SHIFT_NS

Every value of the cell_rise and cell_fall tables of the pin's rising_edge groups (its late and
its early arc) loses SHIFT_NS. The rest of the view is copied unchanged.
"""
import re
import sys


def main():
    source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    end = text.find("\n    pin(", start + 1)
    if start < 0 or end < 0:
        sys.exit(f"faster_arc.py: no pin {pin} in {source}")
    block = text[start:end]

    def faster(table):
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                        lambda number: f"{float(number.group(0)) - shift:.5f}", table.group(2))
        return table.group(1) + values + ");"

    def arc(group):
        body = group.group(0)
        if "timing_type : rising_edge;" not in body:
            return body
        return re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)\);", faster, body)

    changed = re.sub(r"timing\(\) \{.*?\n      \}\n", arc, block, flags=re.S)
    if changed == block:
        sys.exit(f"faster_arc.py: {pin} has no clock-to-output table")
    open(target, "w").write(text[:start] + changed + text[end:])


if __name__ == "__main__":
    main()
