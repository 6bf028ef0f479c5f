#!/usr/bin/env python3
"""Bad case for the equivalence of the final netlist: one cell of a gate netlist given another function.

Usage: swap_cell.py NETLIST.v OUT.v OLD_CELL NEW_CELL

The first instance of OLD_CELL in the file whose name does not start with 'spare' (the spare
cells drive nothing) becomes NEW_CELL, which must have the same pins. The rest of the netlist
is copied unchanged, and the instance's name is printed.
"""
import re
import sys


def main():
    source, target, old, new = sys.argv[1:5]
    text = open(source).read()
    for match in re.finditer(rf"^(\s*){re.escape(old)}(\s+)(\S+)(\s*\()", text, re.M):
        name = match.group(3)
        if name.lstrip("\\").startswith("spare"):
            continue
        start, end = match.span()
        text = text[:start] + f"{match.group(1)}{new}{match.group(2)}{name}{match.group(4)}" + text[end:]
        with open(target, "w") as out:
            out.write(text)
        print(f"swap_cell.py: {name} is now {new} in {target}")
        return 0
    sys.exit(f"swap_cell.py: no instance of {old} outside the spares in {source}")


if __name__ == "__main__":
    sys.exit(main())
