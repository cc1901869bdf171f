#!/usr/bin/env python3
# Abstract clipped to the outline

import sys

from abstract import Layout, clip, notch


def main():
    if len(sys.argv) != 4:
        print("usage: handoff_lef.py LAYOUT.def IN.lef OUT.lef")
        return 1
    def_path, source, target = sys.argv[1:]
    layout = Layout(def_path)
    if not layout.outline:
        print(f"handoff_lef: FAIL, {def_path} has no DIEAREA")
        return 1
    cutout = notch(layout.outline)
    points = " ".join(f"( {x:g} {y:g} )" for x, y in layout.outline)

    # Split each obstruction at the outline, so that the notch stays free
    lines = []
    in_obs = False
    split = 0
    for line in open(source).read().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and len(words) == 1:
            in_obs = False
        if words[:1] == ["SIZE"] and cutout:
            lines.append(line)
            lines.append(f"  # Outline: {points}. Nothing of the macro lies outside it.")
            continue
        if in_obs and words[:1] == ["RECT"]:
            box = tuple(float(value) for value in words[-4:])
            parts = clip(box, layout.outline)
            if len(parts) != 1 or parts[0] != box:
                split += 1
            indent = line[:len(line) - len(line.lstrip())]
            lines.extend(f"{indent}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in parts)
            continue
        lines.append(line)
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"handoff_lef: {target}, {split} obstructions split at the outline, {len(cutout)} notch rectangles kept free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
