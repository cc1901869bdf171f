#!/usr/bin/env python3
"""Pin map of the top from its final DEF"""

import argparse
import difflib
import re
import sys
import textwrap

DEFAULT_DEF = "build/pdaf_top/5_final.def"
DEFAULT_OUT = "doc/pin_map.rst"
# A pin farther than this from every edge of the outline is an error (um)
EDGE_TOLERANCE = 1.0
ORDER_WIDTH = 56

# Port groups; a port that matches none forms a group under its own bus name
GROUPS = [
    ("clocks", r"clk_core|clk_ring"),
    ("resets", r"rst_core_n|rst_ring_n"),
    ("mode pins", r"scan_en|test_mode"),
    ("s_axis_pix_*", r"s_axis_pix_\w+(\[\d+\])?"),
    ("m_axis_est_*", r"m_axis_est_\w+(\[\d+\])?"),
    ("ring_in_*", r"ring_in_\w+(\[\d+\])?"),
    ("ring_out_*", r"ring_out_\w+(\[\d+\])?"),
    ("scan_core_in", r"scan_core_in(\[\d+\])?"),
    ("scan_core_out", r"scan_core_out(\[\d+\])?"),
    ("scan_ring_in", r"scan_ring_in"),
    ("scan_ring_out", r"scan_ring_out"),
]

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinMapError(Exception):
    pass


def read_def(path):
    """Units, die outline and pins, read up to the end of the PINS section."""
    try:
        handle = open(path)
    except OSError as error:
        raise PinMapError(f"cannot read the DEF: {error}")
    units = None
    outline = None
    statements = []
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            elif line.startswith("PINS "):
                count = int(line.split()[1])
                statement = ""
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        statements.append(statement.strip())
                        statement = ""
                else:
                    raise PinMapError("the PINS section has no end")
                if statement.strip():
                    raise PinMapError(f"unfinished pin statement: {statement.strip()[:80]}")
                if len(statements) != count:
                    raise PinMapError(f"the PINS section announces {count} pins and holds {len(statements)}")
                break
    if units is None:
        raise PinMapError("no UNITS DISTANCE MICRONS line")
    if not outline:
        raise PinMapError("no DIEAREA line")
    if not statements:
        raise PinMapError("no PINS section, or an empty one")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    outline = [(x / units, y / units) for x, y in outline]
    return outline, [parse_pin(statement, units) for statement in statements]


def parse_pin(statement, units):
    """Name, layer and box in um of one pin statement."""
    name = re.match(r"- (\S+) ", statement)
    layer = re.search(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not (name and layer and place):
        raise PinMapError(f"cannot read the pin statement: {statement[:100]}")
    if statement.count("+ PORT") > 1 or statement.count("+ LAYER") > 1:
        raise PinMapError(f"pin {name.group(1)} has more than one shape, which this map does not describe")
    orientation = place.group(4)
    if orientation not in ORIENTATIONS:
        raise PinMapError(f"pin {name.group(1)} has the unknown orientation {orientation}")

    # Turn the shape about the pin's origin, then move it to the place
    turn = ORIENTATIONS[orientation]
    x1, y1, x2, y2 = (int(value) for value in layer.group(2, 3, 4, 5))
    corners = [turn(x1, y1), turn(x2, y2)]
    origin_x, origin_y = int(place.group(2)), int(place.group(3))
    xs = [origin_x + x for x, _ in corners]
    ys = [origin_y + y for _, y in corners]
    box = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    return {"name": name.group(1).replace("\\", ""), "layer": layer.group(1), "box": box}


def edges_of(outline):
    """Each edge of the outline with its name, axis, place and extent."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    low_x = min(x for x, _ in outline)
    high_x = max(x for x, _ in outline)
    low_y = min(y for _, y in outline)
    high_y = max(y for _, y in outline)
    edges = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 != x2 and y1 != y2:
            raise PinMapError("the outline has an edge that is neither horizontal nor vertical")
        if x1 == x2 and y1 == y2:
            continue

        # Point the outward normal away from the die, whichever way the outline runs
        dx, dy = x2 - x1, y2 - y1
        normal = (dy, -dx) if area > 0 else (-dy, dx)
        facing = {(1, 0): "east", (-1, 0): "west", (0, 1): "north", (0, -1): "south"}[
            (int(normal[0] > 0) - int(normal[0] < 0), int(normal[1] > 0) - int(normal[1] < 0))]
        on_box = (x1 == x2 and x1 in (low_x, high_x)) or (y1 == y2 and y1 in (low_y, high_y))
        if on_box:
            name = f"{facing.capitalize()} edge"
        else:
            opposite = {"east": "west", "west": "east", "north": "south", "south": "north"}[facing]
            name = f"Notch {opposite} edge"
        if x1 == x2:
            edges.append({"name": name, "axis": "y", "at": x1, "low": min(y1, y2), "high": max(y1, y2)})
        else:
            edges.append({"name": name, "axis": "x", "at": y1, "low": min(x1, x2), "high": max(x1, x2)})
    return edges


def place_on_edge(pin, edges):
    """The nearest edge of a pin, its position along it and its inset."""
    x1, y1, x2, y2 = pin["box"]
    best = None
    for edge in edges:
        if edge["axis"] == "y":
            across = min(abs(x1 - edge["at"]), abs(x2 - edge["at"]))
            along = max(0.0, edge["low"] - y2, y1 - edge["high"])
            position = (y1 + y2) / 2
        else:
            across = min(abs(y1 - edge["at"]), abs(y2 - edge["at"]))
            along = max(0.0, edge["low"] - x2, x1 - edge["high"])
            position = (x1 + x2) / 2
        distance = max(across, along)
        if best is None or distance < best[0]:
            best = (distance, edge, position, across)
    if best[0] > EDGE_TOLERANCE:
        raise PinMapError(f"pin {pin['name']} lies {best[0]:.3f} um from the nearest edge of the outline")
    return best[1], best[2], best[3]


def group_of(name):
    for label, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            return label
    return re.sub(r"\[\d+\]$", "", name)


def compress(names, prefix):
    """Names in order, with runs of consecutive bits of one bus as a range."""
    items = []
    for name in names:
        short = name[len(prefix):] if prefix and name.startswith(prefix) else name
        short = short or name
        bit = re.fullmatch(r"(.*)\[(\d+)\]", short)
        items.append((bit.group(1), int(bit.group(2))) if bit else (short, None))
    words = []
    index = 0
    while index < len(items):
        bus, first = items[index]
        end = index
        if first is not None:
            step = None
            while end + 1 < len(items) and items[end + 1][0] == bus and items[end + 1][1] is not None:
                difference = items[end + 1][1] - items[end][1]
                if abs(difference) != 1 or (step is not None and difference != step):
                    break
                step = difference
                end += 1
        if end > index:
            words.append(f"{bus}[{first}:{items[end][1]}]")
        elif first is not None:
            words.append(f"{bus}[{first}]")
        else:
            words.append(bus)
        index = end + 1
    return words


def pitch_text(positions):
    if len(positions) < 2:
        return "n/a"
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    low, high = min(steps), max(steps)
    if high - low < 0.0015:
        return f"{low:.3f}"
    if high <= 1.5 * low:
        return f"{low:.3f} to {high:.3f}"
    return f"at least {low:.3f}"


def wrap(words, width):
    lines = [""]
    for word in words:
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def table(header, rows):
    """A simple reStructuredText table; the last column may run over several lines."""
    widths = [len(title) for title in header]
    for row in rows:
        for column, cell in enumerate(row[:-1]):
            widths[column] = max(widths[column], len(cell))
        widths[-1] = max([widths[-1]] + [len(line) for line in row[-1]])
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        for number, text in enumerate(row[-1]):
            cells = row[:-1] if number == 0 else [""] * (len(row) - 1)
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells + [text], widths)).rstrip())
    lines.append(rule)
    return lines


def render(outline, pins):
    edges = edges_of(outline)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    inner = [(x, y) for x, y in outline if 0 < x < width and 0 < y < height]

    # Sort every pin onto its edge and into its group
    placed = {}
    insets = {}
    for pin in pins:
        edge, position, inset = place_on_edge(pin, edges)
        key = (edge["name"], group_of(pin["name"]))
        placed.setdefault(key, []).append((position, pin["name"], pin["layer"]))
        insets.setdefault(edge["name"], []).append(inset)

    lines = [
        ".. Generated by scripts/pin_map.py from the final DEF of pdaf_top; make pin-map writes it again.",
        "",
    ]
    shape = f"The die is {width:.3f} x {height:.3f} um"
    if len(inner) == 1:
        shape += f", with the notch from x {inner[0][0]:.3f} um and y {inner[0][1]:.3f} um"
    lines += textwrap.wrap(
        f"{shape}. Positions are the centres of the pin shapes in um, along the edge from west to east or from "
        "south to north. Order lists the ports in the same direction without the group's prefix, and "
        "``a[i:j]`` stands for bits i to j of bus a in turn.", 78) + [""]
    empty = [edge["name"].lower() for edge in edges if edge["name"] not in insets]
    if empty:
        listed = empty[0] if len(empty) == 1 else ", the ".join(empty[:-1]) + " or the " + empty[-1]
        lines += textwrap.wrap(f"No pin stands on the {listed}.", 78) + [""]

    for edge in edges:
        if edge["name"] not in insets:
            continue
        low, high = min(insets[edge["name"]]), max(insets[edge["name"]])
        where = f"x = {edge['at']:.3f} um" if edge["axis"] == "y" else f"y = {edge['at']:.3f} um"
        if high < 0.0005:
            inset = "its pins end on it"
        elif high - low < 0.0005:
            inset = f"its pins stand {low:.3f} um back from it"
        else:
            inset = f"its pins stand {low:.3f} to {high:.3f} um back from it"
        lines += [edge["name"], "~" * len(edge["name"]), "", f"The edge runs at {where}, and {inset}.", ""]
        rows = []
        keys = [key for key in placed if key[0] == edge["name"]]
        keys.sort(key=lambda key: min(position for position, _, _ in placed[key]))
        for key in keys:
            members = sorted(placed[key])
            positions = [position for position, _, _ in members]
            names = [name for _, name, _ in members]
            layers = sorted({layer for _, _, layer in members})
            prefix = key[1][:-1] if key[1].endswith("*") else key[1] if " " not in key[1] else ""
            rows.append([key[1], str(len(members)), ", ".join(layers), f"{positions[0]:.3f}", f"{positions[-1]:.3f}",
                         pitch_text(positions), wrap(compress(names, prefix), ORDER_WIDTH)])
        lines += table(["Group", "Ports", "Layer", "First", "Last", "Pitch", "Order"], rows)
        lines.append("")
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the top's pin map from its final DEF.")
    parser.add_argument("--def", dest="def_file", default=DEFAULT_DEF, help=f"final DEF (default {DEFAULT_DEF})")
    parser.add_argument("--out", default=DEFAULT_OUT, help=f"pin map (default {DEFAULT_OUT})")
    parser.add_argument("--check", action="store_true", help="compare the pin map with the DEF, write nothing")
    options = parser.parse_args()

    # Read the outline and pins, and lay them out as tables
    try:
        outline, pins = read_def(options.def_file)
        print(f"pin map: {len(pins)} pins read from {options.def_file}")
        text = render(outline, pins)
    except PinMapError as error:
        print(f"pin map: FAIL {options.def_file}: {error}")
        return 1

    if not options.check:
        with open(options.out, "w") as handle:
            handle.write(text)
        print(f"pin map: wrote {options.out}")
        return 0

    # Compare with the committed map
    try:
        with open(options.out) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"pin map: FAIL cannot read the committed map: {error}")
        return 1
    if committed != text:
        difference = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), options.out,
                                               f"from {options.def_file}", lineterm="", n=0))
        for line in difference[:24]:
            print(f"  {line}")
        if len(difference) > 24:
            print(f"  ... {len(difference) - 24} more lines")
        print(f"pin map: FAIL {options.out} differs from the pins of {options.def_file}; "
              "write it again with make pin-map if the layout is meant to change")
        return 1
    print(f"pin map: {options.out} matches {options.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
