"""Konstanz-PDAF supply feed points under the chip's bumps.

Run as: python bumps.py FINAL.def

Prints the [power] sources for the top's sign-off configurations. VDD and VSS bumps
each stand on a 50 um pitch, the VSS grid half a pitch off in both axes,
with 16 um pads. Every M9 strap of a pad's net that runs under the pad is
fed at three points along the pad. The array stands where no point of the
die lies more than 58 um from a pad of either net; with VDD at 25 um from
the corner, the north edge lay 75 um from the nearest VSS pad.
"""

import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
FEEDS_ALONG = (-6.0, 0.0, 6.0)
OFFSETS = {"VDD": (15.0, 17.0), "VSS": (40.0, 42.0)}

text = open(sys.argv[1]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Read the die outline, the L with the notch in its northeast corner
outline = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1)
points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", outline)]
width = max(x for x, _ in points)
height = max(y for _, y in points)
inner = [p for p in points if 0 < p[0] < width and 0 < p[1] < height]
notch_x, notch_y = inner[0]


def inside(x, y):
    """Whether a point lies on the die, outside the notch."""
    if not (0 <= x <= width and 0 <= y <= height):
        return False
    return not (x > notch_x and y > notch_y)


# Read each net's M9 straps: their x and their reach in y
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
straps = {}
for net in ("VDD", "VSS"):
    body = re.search(rf"- {net} .*?;\n", special, re.S).group(0)
    found = re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\*|\d+) (\d+) \)", body)
    straps[net] = [(int(x) / dbu, min(int(a), int(b)) / dbu, max(int(a), int(b)) / dbu) for _, x, a, b in found]

for net, (start_x, start_y) in OFFSETS.items():
    feeds = []
    bumps = 0
    y = start_y
    while y < height:
        x = start_x
        while x < width:
            corners = [(x + dx, y + dy) for dx in (-PAD / 2, PAD / 2) for dy in (-PAD / 2, PAD / 2)]
            if all(inside(*corner) for corner in corners):
                under = [s for s in straps[net] if abs(s[0] - x) <= PAD / 2]
                for strap_x, low, high in under:
                    for along in FEEDS_ALONG:
                        if low <= y + along <= high:
                            feeds.append((strap_x, y + along))
                bumps += 1 if under else 0
            x += BUMP_PITCH
        y += BUMP_PITCH
    print(f"# {net}: {bumps} bumps, {len(feeds)} feed points")
    print(f"sources.{net} = [")
    for strap_x, feed_y in feeds:
        print(f'  ["M9", {strap_x:.3f}, {feed_y:.3f}],')
    print("]")
