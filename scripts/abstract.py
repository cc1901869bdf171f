# Abstract and layout readers

import re

ORIENT = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


class Layout:
    """Outline and pins of a DEF, in microns."""

    def __init__(self, path):
        self.outline = []
        self.pins = {}
        units = 1000.0
        name = None
        in_pins = False
        with open(path) as text:
            for line in text:
                if not in_pins:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                        self.outline = list(zip(numbers[0::2], numbers[1::2]))
                    elif line.startswith("PINS "):
                        in_pins = True
                    continue
                if line.startswith("END PINS"):
                    break
                words = line.split()
                if words[:1] == ["-"]:
                    name = words[1]
                    self.pins[name] = {"shapes": [], "use": "SIGNAL", "pending": []}
                if "USE" in words:
                    self.pins[name]["use"] = words[words.index("USE") + 1]
                for match in re.finditer(r"LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    layer = match.group(1)
                    box = [float(value) / units for value in match.groups()[1:]]
                    self.pins[name]["pending"].append((layer, box))
                for match in re.finditer(r"(?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line):
                    x, y = float(match.group(1)) / units, float(match.group(2)) / units
                    a, b, c, d = ORIENT[match.group(3)]
                    for layer, (x1, y1, x2, y2) in self.pins[name]["pending"]:
                        corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
                        xs, ys = zip(*corners)
                        self.pins[name]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    self.pins[name]["pending"] = []
        if len(self.outline) == 2:
            (x1, y1), (x2, y2) = self.outline
            self.outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    def box(self):
        xs, ys = zip(*self.outline)
        return min(xs), min(ys), max(xs), max(ys)


class Abstract:
    """Size, pins and obstructions of one macro in a LEF."""

    def __init__(self, path, macro):
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []
        self.lines = open(path).read().splitlines()
        inside = False
        pin = None
        obs = False
        layer = None
        for line in self.lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            if words[0] == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                self.origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                self.pins[pin] = {"shapes": [], "use": "SIGNAL"}
            elif words[0] == "USE" and pin:
                self.pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if obs:
                    self.obstructions.append((layer, box))
                elif pin:
                    self.pins[pin]["shapes"].append((layer, box))
        if self.size is None:
            raise ValueError(f"{path}: no macro {macro} with a SIZE")


def bands(outline):
    """The outline as horizontal bands, each (y1, y2, [(x1, x2), ...]) inside."""
    ys = sorted({y for _, y in outline})
    edges = [(outline[index], outline[(index + 1) % len(outline)]) for index in range(len(outline))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    found = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y1, y2 in vertical if y1 < middle < y2)
        found.append((low, high, list(zip(crossings[0::2], crossings[1::2]))))
    return found


def notch(outline):
    """Rectangles of the bounding box that lie outside the outline."""
    xs, ys = zip(*outline)
    left, right = min(xs), max(xs)
    found = []
    for low, high, spans in bands(outline):
        last = left
        for x1, x2 in spans:
            if x1 > last:
                found.append((last, low, x1, high))
            last = x2
        if last < right:
            found.append((last, low, right, high))
    return found


def overlap(a, b):
    """Area shared by two boxes."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def clip(box, outline):
    """The parts of a box inside the outline."""
    found = []
    for low, high, spans in bands(outline):
        for x1, x2 in spans:
            part = (max(box[0], x1), max(box[1], low), min(box[2], x2), min(box[3], high))
            if part[0] < part[2] and part[1] < part[3]:
                found.append(part)
    return found


def edge(box, outline):
    """The outline edge nearest a shape, as (side, position), and its distance."""
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    best = None
    for index in range(len(outline)):
        (x1, y1), (x2, y2) = outline[index], outline[(index + 1) % len(outline)]
        if x1 == x2:
            low, high = sorted((y1, y2))
            gap = abs(centre[0] - x1) + max(0.0, low - centre[1], centre[1] - high)
            key = ("x", round(x1, 3))
        else:
            low, high = sorted((x1, x2))
            gap = abs(centre[1] - y1) + max(0.0, low - centre[0], centre[0] - high)
            key = ("y", round(y1, 3))
        if best is None or gap < best[1]:
            best = (key, gap)
    return best
