#!/usr/bin/env python3
"""Copy the ECO's new wiring into the edited DEF, and compare the result with the base."""

import argparse
import re
import sys


def sections(path):
    """Return the lines of a DEF, and the COMPONENTS and NETS entries by name with their spans."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {"COMPONENTS": {}, "NETS": {}}
    section = None
    name = None
    for number, line in enumerate(lines):
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in entries and section is None:
            section = word
            continue
        if word == "END" and line.split()[1] == section:
            section = None
            continue
        if section is None:
            continue
        if word == "-":
            name = line.split()[1]
            entries[section][name] = [number, number + 1]
        elif name is not None:
            entries[section][name][1] = number + 1
    return lines, entries


def text(lines, span):
    return "".join(lines[span[0]:span[1]])


def fail(message):
    print(f"FAIL eco splice: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the release that the ECO edits")
    parser.add_argument("--edit", required=True, help="edited DEF, the changed nets without wires")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    base_lines, base = sections(args.base)
    edit_lines, edit = sections(args.edit)
    routed_lines, routed = sections(args.routed)

    # splice
    replacements = {}
    for name in changed:
        if name not in edit["NETS"] or name not in routed["NETS"]:
            fail(f"net {name} is missing from the edited or the routed DEF")
        wiring = text(routed_lines, routed["NETS"][name])
        if "+ ROUTED" not in wiring:
            fail(f"net {name} has no wiring in {args.routed}")
        replacements[edit["NETS"][name][0]] = (edit["NETS"][name][1], wiring)
    out = []
    number = 0
    while number < len(edit_lines):
        if number in replacements:
            end, wiring = replacements[number]
            out.append(wiring)
            number = end
        else:
            out.append(edit_lines[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)

    # comparison with the base
    final_lines, final = sections(args.out)
    report = []
    cells = {"added": [], "removed": [], "moved": [], "resized": []}
    for name, span in final["COMPONENTS"].items():
        if name not in base["COMPONENTS"]:
            cells["added"].append(name)
            continue
        now = text(final_lines, span).split()
        was = text(base_lines, base["COMPONENTS"][name]).split()
        if now[2] != was[2]:
            cells["resized"].append(name)
        elif now != was:
            cells["moved"].append(name)
    cells["removed"] = [name for name in base["COMPONENTS"] if name not in final["COMPONENTS"]]
    for kind, names in cells.items():
        report.append(f"cells {kind} {len(names)}")
        report.extend(f"  {name}" for name in names)
    rewired = []
    for name, span in final["NETS"].items():
        if name not in base["NETS"] or text(final_lines, span) != text(base_lines, base["NETS"][name]):
            rewired.append(name)
    gone = [name for name in base["NETS"] if name not in final["NETS"]]
    report.append(f"nets changed {len(rewired)}")
    report.extend(f"  {name}" for name in rewired)
    report.append(f"nets removed {len(gone)}")
    report.extend(f"  {name}" for name in gone)
    header = [re.sub(r"\s+", " ", line.strip()) for line in base_lines if line.startswith(("DIEAREA", "PINS"))]
    final_header = [re.sub(r"\s+", " ", line.strip()) for line in final_lines if line.startswith(("DIEAREA", "PINS"))]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")

    # only the changed nets may differ
    if any(cells.values()):
        fail("cells were added, removed, moved or resized (" +
             ", ".join(f"{kind} {len(names)}" for kind, names in cells.items()) + f"), see {args.report}")
    if sorted(rewired) != sorted(changed) or gone:
        fail(f"the nets that differ from the base are not the changed ones, see {args.report}")
    if header != final_header:
        fail("the die area or the pin count differs from the base")
    print(f"eco splice: {len(changed)} nets spliced into {args.out}, no cell changed, "
          f"no other net differs from {args.base}")


if __name__ == "__main__":
    main()
