#!/usr/bin/env python3
"""Reference model self-test"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdaf_model as model  # noqa: E402

FAILURES = []


def check(name, got, expected):
    if got != expected:
        FAILURES.append(name)
        print("FAIL %s: got %r, expected %r" % (name, got, expected))


def costs_around(dmin, a, b, c, floor=5000):
    costs = [floor] * model.NSHIFT
    costs[dmin - 1], costs[dmin], costs[dmin + 1] = a, b, c
    return costs


def fields_of(costs, tex=1000, noise=64, texture_min=64):
    return model.estimate_fields(costs, tex, False, noise, texture_min)


def check_sizes():
    print("sizes derived from NSHIFT")
    h = model.half_range()
    check("NSHIFT, H, WMIN, CMIN, CMAX", (model.NSHIFT, h, model.first_window(), model.cmin(), model.cmax()),
          (40, 20, 3, 40, 2080))
    check("depth range", (64 * (h - model.NSHIFT + 1), 64 * h), (-1216, 1280))

    # Window counts around the shortest group, and at full width
    shortest = model.cmin()
    lengths = (shortest - 1, shortest, shortest + 1, shortest + 7, shortest + 8, 264, model.cmax(), model.cmax() + 7)
    expected = [0, 1, 1, 1, 2, 33 - 1 - model.first_window(), model.MAXWIN, model.MAXWIN]
    check("window counts", [model.window_count(c) for c in lengths], expected)
    check("windows of 264 and 2080 beats", [model.window_count(c) for c in (264, 2080)], [29, 256])
    partial = model.window_sums(np.arange(64), np.arange(64))[2]
    check("partial windows", [int(p) for p in partial], [1, 1, 0, 0])


def check_shifts():
    print("shifts on ramps and textures")
    h = model.half_range()
    ramp = 100 + 3 * np.arange(200)
    for shift in range(-(h - 2), h):
        fields = model.tile_row_fields(ramp, ramp - 3 * shift)
        depths = {f["depth"] for f in fields if not f["partial"]}
        check("ramp shift %d depth" % shift, depths, {64 * shift})

    rng = np.random.default_rng(7)
    grid = np.arange(400)
    texture = np.convolve(rng.normal(0, 1, 400), np.ones(7) / 7, "same")
    texture = 512 + 250 * texture / texture.std()
    worst = 0.0
    edges = total = 0
    for shift in np.linspace(-(h - 2), h - 1.5, 41):
        left = np.round(np.interp(grid[100:300], grid, texture)).astype(int)
        right = np.round(np.interp(grid[100:300] - shift, grid, texture)).astype(int)
        for f in model.tile_row_fields(left, right):
            total += 1
            edges += f["range_edge"]
            if not f["partial"] and not f["range_edge"]:
                worst = max(worst, abs(f["depth"] - 64 * shift))
    # Allow for the bias of a parabola fitted to absolute differences
    print("  worst depth error on textures: %.1f / 64 shift, %d of %d windows at a range edge"
          % (worst, edges, total))
    check("few false range edges", edges * 20 <= total, True)
    check("texture shift error within 3/8 shift", worst <= 24, True)


def check_tile_rounding():
    print("tile rounding, ties and limits")
    h = model.half_range()

    # Lowest index wins a cost tie
    costs = [900] * model.NSHIFT
    costs[5] = costs[9] = costs[20] = 100
    check("tie to lowest index", fields_of(costs)["dmin"], 5)

    # Offset ties go away from zero
    check("offset +0.5", fields_of(costs_around(10, 165, 100, 163))["offset"], 1)
    check("offset -0.5", fields_of(costs_around(10, 163, 100, 165))["offset"], -1)
    check("offset +1.5", fields_of(costs_around(10, 167, 100, 161))["offset"], 2)
    check("offset below +0.5", fields_of(costs_around(10, 166, 100, 164))["offset"], 0)
    check("offset at +32", fields_of(costs_around(10, 150, 100, 100))["offset"], 32)
    check("depth at +32", fields_of(costs_around(10, 150, 100, 100))["depth"], 64 * (h - 10) - 32)

    # Range edges
    low_end = fields_of([100] + [200] * (model.NSHIFT - 1))
    check("range edge at 0", (low_end["range_edge"], low_end["conf"], low_end["depth"]), (1, 0, 64 * h))
    high_end = fields_of([200] * (model.NSHIFT - 1) + [100], tex=3)
    check("range edge at the top", (high_end["range_edge"], high_end["conf"], high_end["low_texture"],
                                    high_end["depth"]), (1, 0, 1, 64 * (h - model.NSHIFT + 1)))

    # Partial windows keep every field but the confidence
    whole = fields_of(costs_around(10, 140, 100, 160))
    partial = model.estimate_fields(costs_around(10, 140, 100, 160), 1000, True)
    check("partial window confidence", (partial["conf"], partial["conf_raw"], partial["partial"]), (0, whole["conf"], 1))
    check("partial window fields", {k: v for k, v in partial.items() if k not in ("conf", "partial")},
          {k: v for k, v in whole.items() if k not in ("conf", "partial")})

    # Confidence limits
    check("confidence 256 saturates", fields_of(costs_around(10, 50, 0, 50), noise=0)["conf"], 255)
    check("confidence below 256", fields_of(costs_around(10, 50, 0, 50), noise=1)["conf"], 253)
    check("confidence NOISE 4095", fields_of(costs_around(10, 101, 100, 101), noise=4095)["conf"], 0)
    check("confidence floor", fields_of(costs_around(10, 140, 100, 160))["conf"], (256 * 100) // 264)

    # Texture test at its threshold
    check("texture equal to threshold", fields_of(costs_around(10, 140, 100, 160), tex=64)["low_texture"], 0)
    below = fields_of(costs_around(10, 140, 100, 160), tex=63)
    check("texture below threshold", (below["low_texture"], below["conf"]), (1, 0))
    check("texture minimum 0", fields_of(costs_around(10, 140, 100, 160), tex=0, texture_min=0)["low_texture"], 0)
    check("texture minimum 16383", fields_of(costs_around(10, 140, 100, 160), tex=16368,
                                             texture_min=16383)["low_texture"], 1)
    classes = [fields_of(costs_around(10, 140, 100, 160), tex=t)["texture_class"]
               for t in (0, 1, 2, 3, 8191, 8192, 16368)]
    check("texture classes", classes, [0, 1, 2, 2, 13, 14, 14])

    # Estimate layout
    word = model.pack_estimate(fields_of(costs_around(20, 140, 100, 160)))
    check("estimate word", model.unpack_estimate(word)["depth"], fields_of(costs_around(20, 140, 100, 160))["depth"])


def check_filter():
    print("filter update, edge class and normalizer")
    check("class limits", [model.edge_class(0, 7, 7, 0), model.edge_class(0, 8, 7, 0),
                           model.edge_class(-1216, 1280, 7, 15), model.edge_class(5, 5, 0, 4),
                           model.edge_class(0, 48, 3, 4)], [0, 0, 7, 0, 0])
    check("restart at class 0", model.update((12345, 678), (-1024, 256), 0), (-1024, 256))

    # Residue keeps a steady small input moving at class 7
    sample = model.weighted_sample(31, 4)
    state = (0, 0)
    integer_part = 0
    depths = set()
    reached = None
    for count in range(1, 2001):
        state = model.update(state, sample, 7)
        integer_part = integer_part - (integer_part >> 7) + ((sample[0] >> 7) >> 7)
        depths.add(model.normalize(*state)[0])
        if reached is None and state[0] == sample[0]:
            reached = count
    print("  SN equal to the input after %s updates, final state %r" % (reached, state))
    check("residue ends at depth 31", model.normalize(*state), (31, 0))
    check("residue depth stays near 31", min(depths) >= 27 and max(depths) == 31, True)
    check("residue reaches the input", reached is not None and reached <= 1000, True)
    check("steady state", state, (15872, 512))
    check("state without residue stays 0", integer_part, 0)

    # Normalizer rounding and saturation
    check("normalize +2.5", model.normalize(5, 2), (3, 0))
    check("normalize -2.5", model.normalize(-5, 2), (-3, 0))
    check("normalize +1.5", model.normalize(3, 2), (2, 0))
    check("normalize below +0.5", model.normalize(1, 3), (0, 0))
    check("normalize -0.5", model.normalize(-1, 2), (-1, 0))
    check("normalize zero weight", model.normalize(-5000, 0), (0, 1))
    check("normalize +32767.5 saturates", model.normalize(65535, 2), (32767, 0))
    check("normalize +32766.5", model.normalize(65533, 2), (32767, 0))
    check("normalize -32768.5 saturates", model.normalize(-65537, 2), (-32768, 0))
    check("normalize -32767.5", model.normalize(-65535, 2), (-32768, 0))
    check("normalize large", model.normalize(-(1 << 25), 1), (-32768, 0))


def beat(columns_value, last=False, first=False):
    return (columns_value, int(last), int(first))


def check_top():
    print("group rules and output order")
    rng = np.random.default_rng(9)

    def group(columns, tuser=True, tlast=True):
        words = [int(sum(int(v) << (10 * i) for i, v in enumerate(rng.integers(0, 1024, 16))))
                 for _ in range(columns)]
        return [(w, int(tlast and i == columns - 1), int(tuser and i == 0)) for i, w in enumerate(words)]

    shortest = model.cmin()
    out = model.top_run(group(shortest + 8))
    fields = [model.unpack_output(w) for w, _, _ in out]
    check("two-window group order", [(f["window"], f["row"]) for f in fields],
          [(k, r) for k in (1, 0) for r in range(8)])
    check("last and first flags", ([x[1] for x in out].count(1), out[-1][1], out[0][2]), (1, 1, 1))
    check("fresh vertical start", {f["vertical_restart"] for f in fields}, {1})

    # Short group dropped, late TUSER splits a group
    stream = group(shortest) + group(24, tuser=False) + group(shortest + 8, tuser=False) + group(1)
    stream += group(64, tuser=False)
    stream[-20] = (stream[-20][0], 0, 1)
    out = model.top_run(stream)
    seen = sorted({(f["group"], f["malformed"]) for f in (model.unpack_output(w) for w, _, _ in out)})
    check("groups after the rules", seen, [(0, 0), (0, 1), (1, 0)])

    # With every class 0 each output is its own raw estimate
    stream = group(64) + group(48, tuser=False)
    commit = dict(model.default_set(), beat=64, smooth_h=0, smooth_v=0)
    out = model.top_run(stream, [commit])
    columns = [w for w, _, _ in stream[64:]]
    raw = [model.tile_row_fields(*model.row_samples(columns, row)) for row in range(model.ROWS)]
    expected = []
    for k in range(len(raw[0]) - 1, -1, -1):
        for row in range(model.ROWS):
            f = raw[row][k]
            expected.append((f["depth"] if f["conf"] else 0, f["conf"], int(f["conf"] == 0), k, row, 1, 1))
    first = model.ROWS * model.window_count(64)
    got = [(f["depth"], f["conf"], f["zero_weight"], f["window"], f["row"], f["set"], f["group"])
           for f in (model.unpack_output(w) for w, _, _ in out[first:])]
    check("outputs equal raw estimates at class 0", got, expected)


def main():
    check_sizes()
    check_shifts()
    check_tile_rounding()
    check_filter()
    check_top()
    if FAILURES:
        print("%d checks failed" % len(FAILURES))
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
