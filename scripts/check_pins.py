#!/usr/bin/env python3
"""Check the block's pins in a LEF abstract and a DEF against the pin table of the notes."""
import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
# positions are compared to a nanometre
GRID_UM = 0.001


class Unreadable(Exception):
    pass


def expand(item):
    match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", item)
    if match:
        name, low, high = match.group(1), int(match.group(2)), int(match.group(3))
        if low > high:
            raise Unreadable(f"bus range {item} runs downwards")
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]
    if re.fullmatch(r"\w+(\[\d+\])?", item):
        return [item]
    raise Unreadable(f"cannot read the pin '{item}'")


def read_notes(path):
    """The table under the heading Pins: {edge: (layer, pitch_um, first_um, [pins])}."""
    lines = open(path).read().split("\n")
    try:
        start = next(i for i in range(len(lines) - 1)
                     if lines[i].strip() == "Pins" and re.fullmatch(r"-{4,}", lines[i + 1].strip()))
    except StopIteration:
        raise Unreadable(f"{path} has no section Pins")
    borders = [i for i in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip())]
    if len(borders) < 3:
        raise Unreadable(f"{path}: no pin table in the section Pins")
    first, header, last = borders[:3]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[first])]
    titles = [lines[first + 1][a:b if n < len(spans) - 1 else None].strip() for n, (a, b) in enumerate(spans)]
    if len(spans) != 5 or [t.split()[0] for t in titles] != ["Edge", "Layer", "Pitch", "First", "Order"]:
        raise Unreadable(f"{path}:{first + 2}: the pin table's columns are not Edge, Layer, Pitch, First, Order")
    rows = []
    for number in range(header + 1, last):
        line = lines[number]
        if not line.strip():
            continue
        cells = [line[a:b if n < len(spans) - 1 else None].strip() for n, (a, b) in enumerate(spans)]
        if cells[0]:
            rows.append([number + 1] + cells)
        elif rows and not cells[1] and not cells[2] and not cells[3]:
            rows[-1][5] += " " + cells[4]
        else:
            raise Unreadable(f"{path}:{number + 1}: cannot read the table line")
    table = {}
    for number, edge, layer, pitch, first, order in rows:
        if edge not in EDGES or edge in table:
            raise Unreadable(f"{path}:{number}: '{edge}' is not one of the four edges, or is repeated")
        try:
            pitch_um = float(pitch)
        except ValueError:
            raise Unreadable(f"{path}:{number}: the pitch '{pitch}' is not a number")
        try:
            first_um = float(first.replace(",", ""))
        except ValueError:
            raise Unreadable(f"{path}:{number}: the first pin's place '{first}' is not a number")
        pins = [pin for item in order.split(",") for pin in expand(item.strip())]
        table[edge] = (layer, pitch_um, first_um, pins)
    if set(table) != set(EDGES):
        raise Unreadable(f"{path}: the pin table lacks {', '.join(e for e in EDGES if e not in table)}")
    return table


def read_lef(path):
    """Die size, {pin: (use, [(layer, rect)])} and the obstructed layers of the one macro."""
    size = None
    pins = {}
    obstructed = set()
    pin = None
    use = None
    section = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            if len(words) < 5 or words[2] != "BY":
                raise Unreadable(f"{path}:{number}: cannot read SIZE")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and section is None:
            pin, use = words[1], "SIGNAL"
            pins[pin] = (use, [])
        elif keyword == "USE" and pin is not None and section is None:
            use = words[1]
            pins[pin] = (use, pins[pin][1])
        elif keyword in ("PORT", "OBS"):
            section = keyword
            layer = None
        elif keyword == "LAYER" and section is not None:
            layer = words[1]
            if section == "OBS":
                obstructed.add(layer)
        elif keyword == "RECT" and section is not None:
            if layer is None or len(words) < 6:
                raise Unreadable(f"{path}:{number}: cannot read the rectangle")
            rect = tuple(float(word) for word in words[1:5])
            if section == "PORT":
                pins[pin][1].append((layer, rect))
        elif keyword == "END":
            if section is not None:
                section = None
            elif pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
        elif section is not None:
            raise Unreadable(f"{path}:{number}: cannot read '{raw.strip()}' in {section}")
    if size is None or not pins:
        raise Unreadable(f"{path}: no macro with a size and pins")
    return (0.0, 0.0) + size, pins, obstructed


def transform(orient, x, y):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y)}
    if orient not in turns:
        raise Unreadable(f"pin orientation {orient} is not handled")
    return turns[orient]


def read_def(path):
    """Die area and {pin: (use, [(layer, rect)])} in microns."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise Unreadable(f"{path}: cannot read the pin entry '{entry.strip()[:60]}'")
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not shapes or not place:
            raise Unreadable(f"{path}: pin {name.group(1)} has no shape or no placement")
        x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        rects = []
        for layer, *corners in shapes:
            a = transform(orient, int(corners[0]), int(corners[1]))
            b = transform(orient, int(corners[2]), int(corners[3]))
            rects.append((layer, ((x0 + min(a[0], b[0])) / scale, (y0 + min(a[1], b[1])) / scale,
                                  (x0 + max(a[0], b[0])) / scale, (y0 + max(a[1], b[1])) / scale)))
        pins[name.group(1)] = (use.group(1) if use else "SIGNAL", rects)
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS announces {section.group(1)} pins, {len(pins)} were read")
    return die, pins


def on_edge(die, rect):
    near = lambda a, b: abs(a - b) < GRID_UM / 2
    sides = [edge for edge, touches in (
        ("west", near(rect[0], die[0])), ("east", near(rect[2], die[2])),
        ("south", near(rect[1], die[1])), ("north", near(rect[3], die[3]))) if touches]
    return sides[0] if len(sides) == 1 else None


def compare(kind, path, die, pins, table):
    """FAIL lines for the signal pins of one file."""
    failures = []
    wanted = {pin: edge for edge, (_, _, _, names) in table.items() for pin in names}
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(wanted) - set(signals)):
        failures.append(f"{kind}: {name} is missing")
    for name in sorted(set(signals) - set(wanted)):
        failures.append(f"{kind}: {name} is not in the pin table")

    found = {edge: [] for edge in EDGES}
    for name, shapes in signals.items():
        if len(shapes) != 1:
            failures.append(f"{kind}: {name} has {len(shapes)} shapes, one is expected")
            continue
        layer, rect = shapes[0]
        edge = on_edge(die, rect)
        if edge is None:
            failures.append(f"{kind}: {name} does not lie on exactly one die edge")
            continue
        if name in wanted and edge != wanted[name]:
            failures.append(f"{kind}: {name} is on the {edge} edge, the notes give {wanted[name]}")
        if layer != table[edge][0]:
            failures.append(f"{kind}: {name} is on {layer}, the notes give {table[edge][0]} on the {edge} edge")
        along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        found[edge].append((along, name))

    for edge in EDGES:
        layer, pitch, first_um, names = table[edge]
        # west and east run from north to south, north and south from west to east
        placed = sorted(found[edge], reverse=edge in ("west", "east"))
        order = [name for _, name in placed if wanted.get(name) == edge]
        expected = [name for name in names if name in order]
        for position, (have, want) in enumerate(zip(order, expected), 1):
            if have != want:
                failures.append(f"{kind} {edge}: position {position} is {have}, the notes give {want}")
        for (first, name_a), (second, name_b) in zip(placed, placed[1:]):
            if abs(abs(second - first) - pitch) > GRID_UM:
                failures.append(f"{kind} {edge}: {name_b} is {abs(second - first):.3f} um from {name_a}, "
                                f"the notes give a pitch of {pitch} um")
        if placed and abs(placed[0][0] - first_um) > GRID_UM:
            failures.append(f"{kind} {edge}: the first pin, {placed[0][1]}, is at {placed[0][0]:.3f} um, "
                            f"the notes give {first_um:.3f} um")
        if placed:
            middle = (die[1] + die[3]) / 2 if edge in ("west", "east") else (die[0] + die[2]) / 2
            offset = (placed[0][0] + placed[-1][0]) / 2 - middle
            if abs(offset) > pitch + GRID_UM:
                failures.append(f"{kind} {edge}: the pins are centred {offset:.3f} um off the edge's middle")
    return failures


def supplies(kind, pins):
    failures = []
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name][0] != use:
            failures.append(f"{kind}: no {name} pin with USE {use}")
        elif not any(layer == SUPPLY_LAYER for layer, _ in pins[name][1]):
            failures.append(f"{kind}: {name} has no shape on {SUPPLY_LAYER}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()
    if not args.lef and not args.def_file:
        parser.error("give --lef, --def or both")

    failures = []
    try:
        table = read_notes(args.notes)
        dies = []
        if args.lef:
            die, pins, obstructed = read_lef(args.lef)
            dies.append(die)
            lef_failures = compare("lef", args.lef, die, pins, table) + supplies("lef", pins)
            # The chip routes across the block on TopMetal2.
            if CHIP_LAYER in obstructed:
                lef_failures.append(f"lef: {CHIP_LAYER} is obstructed, so the chip cannot route over the block")
            if any(layer == CHIP_LAYER for _, shapes in pins.values() for layer, _ in shapes):
                lef_failures.append(f"lef: a pin has a shape on {CHIP_LAYER}, which the chip keeps for itself")
            failures += lef_failures
            if not lef_failures:
                print(f"PASS lef {args.lef}: {len(pins) - len(SUPPLIES)} signal pins as in {args.notes}, "
                      f"{CHIP_LAYER} free")
        if args.def_file:
            die, pins = read_def(args.def_file)
            dies.append(die)
            def_failures = compare("def", args.def_file, die, pins, table) + supplies("def", pins)
            failures += def_failures
            if not def_failures:
                print(f"PASS def {args.def_file}: {len(pins) - len(SUPPLIES)} signal pins as in {args.notes}")
        if len(dies) == 2 and any(abs(a - b) > GRID_UM for a, b in zip(*dies)):
            failures.append(f"the LEF outline {dies[0]} differs from the DEF die area {dies[1]}")
    except (Unreadable, OSError) as error:
        failures.append(f"cannot check: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
