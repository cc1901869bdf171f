#!/usr/bin/env python3
# Abstract against layout

import sys

from abstract import Abstract, Layout, edge, notch, overlap

TOLERANCE = 0.0005


def main():
    if len(sys.argv) != 4:
        print("usage: check_abstract.py LAYOUT.def ABSTRACT.lef MACRO")
        return 1
    def_path, lef_path, macro = sys.argv[1:]
    failures = []

    # Read both views
    layout = Layout(def_path)
    if not layout.outline or not layout.pins:
        print(f"FAIL  {def_path} has no DIEAREA or no PINS")
        return 1
    abstract = Abstract(lef_path, macro)
    print(f"abstract: {macro}, {len(layout.pins)} pins in the layout, {len(abstract.pins)} in the abstract")

    # Compare the size with the die box
    x1, y1, x2, y2 = layout.box()
    size = (x2 - x1, y2 - y1)
    same = all(abs(a - b) <= TOLERANCE for a, b in zip(size, abstract.size)) and (x1, y1) == (0.0, 0.0)
    print(f"abstract: SIZE {abstract.size[0]:g} BY {abstract.size[1]:g}, die box {x1:g} {y1:g} {x2:g} {y2:g}")
    if not same or abstract.origin != (0.0, 0.0):
        failures.append(f"SIZE {abstract.size} and ORIGIN {abstract.origin} differ from the die box {size}")

    # Match every layout pin by layer and edge
    for name, pin in sorted(layout.pins.items()):
        if name not in abstract.pins:
            failures.append(f"pin {name} is missing from the abstract")
            continue
        shapes = abstract.pins[name]["shapes"]
        for layer, box in pin["shapes"]:
            side, _ = edge(box, layout.outline)
            matches = [shape for shape in shapes if shape[0] == layer and edge(shape[1], layout.outline)[0] == side]
            if not matches:
                found = ", ".join(f"{shape[0]} at edge {'{}={:g}'.format(*edge(shape[1], layout.outline)[0])}" for shape in shapes) or "no shape"
                failures.append(f"pin {name} is on {layer} at edge {side[0]}={side[1]:g} in the layout, "
                                f"the abstract has {found}")
    extra = sorted(set(abstract.pins) - set(layout.pins))
    extra_signals = [name for name in extra if abstract.pins[name]["use"] not in ("POWER", "GROUND")]
    if extra_signals:
        failures.append(f"signal pins absent from the layout: {' '.join(extra_signals[:10])}")
    if extra:
        print(f"abstract: supply pins of the abstract only: {' '.join(extra)}")

    # Keep the notch free of obstructions and pins
    cutout = notch(layout.outline)
    if cutout:
        for area in cutout:
            print(f"abstract: notch {area[0]:g} {area[1]:g} {area[2]:g} {area[3]:g}")
        blocked = sorted({layer for layer, box in abstract.obstructions if any(overlap(box, area) for area in cutout)})
        if blocked:
            failures.append(f"obstructions cover the notch on {len(blocked)} layers: {' '.join(blocked)}")
        for name, pin in abstract.pins.items():
            if any(overlap(box, area) for _, box in pin["shapes"] for area in cutout):
                failures.append(f"pin {name} has a shape in the notch")
    else:
        print("abstract: rectangular outline, no notch")
    if not abstract.obstructions:
        failures.append("the abstract has no obstructions")

    # Report the verdict
    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if len(failures) > 40:
        print(f"FAIL  and {len(failures) - 40} more")
    print(f"abstract: {macro} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
