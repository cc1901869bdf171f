#!/usr/bin/env python3
"""Test vector generator"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdaf_model as model  # noqa: E402

CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
SUMMARY = []


# Sample sources
def smooth_texture(rng, length, width=4.0, amplitude=220.0, level=512.0):
    noise = rng.normal(0.0, 1.0, length + 64)
    taps = np.exp(-0.5 * (np.arange(-12, 13) / width) ** 2)
    texture = np.convolve(noise, taps / taps.sum(), "same")[32:32 + length]
    return level + amplitude * texture / max(texture.std(), 1e-9)


def sample(texture, positions):
    grid = np.arange(len(texture))
    return np.clip(np.round(np.interp(positions, grid, texture)), 0, 1023).astype(int)


def shifted_pair(rng, columns, shift, noise=1.5, **texture_options):
    """Left and right samples of a row whose right image is displaced by shift columns."""
    margin = 64
    texture = smooth_texture(rng, columns + 2 * margin, **texture_options)
    x = np.arange(columns) + margin
    shift = np.broadcast_to(np.asarray(shift, dtype=float), (columns,))
    left = sample(texture, x)
    right = sample(texture, x - shift)
    if noise:
        left = np.clip(left + np.round(rng.normal(0, noise, columns)), 0, 1023).astype(int)
        right = np.clip(right + np.round(rng.normal(0, noise, columns)), 0, 1023).astype(int)
    return left, right


# Hex files
def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def case_folder(name):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        if old.endswith(".hex"):
            os.remove(os.path.join(folder, old))
    return folder


# Tile cases
def write_tile_case(name, rows, note):
    """rows: list of (left, right, config) with config (noise, texture_min) or None."""
    beats, configs, estimates = [], [], []
    cleared = 0
    noise, texture_min = model.NOISE_DEFAULT, model.TEXTURE_MIN_DEFAULT
    for left, right, config in rows:
        if config is not None:
            noise, texture_min = config
            configs.append((texture_min << 16) | noise)
        for column, (l, r) in enumerate(zip(left, right)):
            word = int(l) | int(r) << 10
            if column == 0:
                word |= 1 << 20
                if config is not None:
                    word |= 1 << 21
            beats.append(word)
        fields = model.tile_row_fields(left, right, noise, texture_min)
        estimates += [model.pack_estimate(f) for f in fields]
        cleared += sum(1 for f in fields if f["partial"] and not f["low_texture"] and f["conf_raw"])

    folder = case_folder(name)
    write_hex(os.path.join(folder, "sizes.hex"), [len(beats), len(estimates), len(configs)], 8)
    write_hex(os.path.join(folder, "beats.hex"), beats, 8)
    write_hex(os.path.join(folder, "configs.hex"), configs or [0x00400040], 8)
    write_hex(os.path.join(folder, "estimates.hex"), estimates, 8)
    SUMMARY.append((name, len(beats), len(estimates), len(configs), note))
    print("%-16s %6d beats %6d estimates %3d configurations" % (name, len(beats), len(estimates), len(configs)))

    # Partial windows that the confidence rule clears
    print("  %d partial windows with raw confidence above 0" % cleared)
    if not cleared:
        sys.exit("%s: no partial window has a raw confidence above 0" % name)
    return estimates


def tile_random():
    rng = np.random.default_rng(101)
    shortest = model.cmin()
    lengths = [shortest, model.cmax(), shortest + 8, 264]
    lengths += list(8 * rng.integers(shortest // 8, model.cmax() // 8 + 1, 10))
    rows = []
    for length in lengths:
        rows.append((rng.integers(0, 1024, length), rng.integers(0, 1024, length), None))
    write_tile_case("tile_random", rows, "uniform random samples, random row lengths, default parameters")


def tile_shifted():
    rng = np.random.default_rng(102)
    h = model.half_range()
    shifts = np.linspace(-(h - 0.5), h - 0.05, 48) + rng.uniform(-0.2, 0.2, 48)
    shifts = np.clip(shifts, -(h - 0.5), h)
    rows = []
    for shift in shifts:
        left, right = shifted_pair(rng, 200, shift)
        rows.append((left, right, None))
    estimates = write_tile_case("tile_shifted", rows,
                                "smooth textures displaced by known fractional shifts with sample noise")

    # Check the depth against the applied shift
    errors = []
    position = 0
    for (left, right, _), shift in zip(rows, shifts):
        count = model.window_count(len(left))
        for k in range(count):
            fields = model.unpack_estimate(estimates[position + k])
            interior = not fields["range_edge"] and not fields["partial"]
            if interior and -(h - 1.5) <= shift <= h - 1:
                errors.append(fields["depth"] - 64 * shift)
        position += count
    errors = np.abs(np.array(errors))
    print("  depth against shift: %d windows, mean error %.1f, worst %.1f (1/64 shift)"
          % (len(errors), errors.mean(), errors.max()))
    if errors.max() > 24 or errors.mean() > 6:
        sys.exit("tile_shifted: depth does not follow the applied shift")


def tile_edges():
    rng = np.random.default_rng(103)
    h = model.half_range()
    rows = []

    # Flat rows with zero texture
    rows.append((np.full(64, 500), np.full(64, 500), None))
    rows.append((np.full(48, 0), np.full(48, 1023), None))
    rows.append((np.full(40, 1023), np.full(40, 1023), None))

    # Shifts beyond both ends of the range
    for shift in (h + 3, h + 0.6, -(h + 4), -(h - 0.4)):
        left, right = shifted_pair(rng, 160, shift)
        rows.append((left, right, None))

    # Period-8 pattern, so costs tie every eight shifts
    pattern = rng.integers(0, 1024, 8)
    left = np.tile(pattern, 16)
    right = np.roll(left, 12)
    rows.append((left, right, None))
    right = np.roll(left, 3)
    rows.append((left, right, None))

    # Ramp displaced by half a column, so two neighbouring costs tie
    ramp = 100 + 2 * np.arange(96)
    rows.append((ramp, ramp - 1, None))
    rows.append((ramp, ramp + 1, None))
    rows.append((ramp[::-1], ramp[::-1] - 1, None))

    # Ramps with integer shifts across the range
    for shift in (-(h - 1), -5, 0, 7, h - 1):
        rows.append((ramp * 3 // 2, ramp * 3 // 2 - 3 * shift, None))

    # Extreme samples
    binary = 1023 * rng.integers(0, 2, 96)
    rows.append((binary, binary, None))
    rows.append((binary, 1023 - binary, None))
    alternate = 1023 * (np.arange(64) % 2)
    rows.append((alternate, np.roll(alternate, 1), None))
    rows.append((np.full(56, 1023), np.full(56, 0), None))
    left = rng.choice([0, 1023], 80)
    rows.append((left, np.roll(left, 5), None))

    # Single small steps for the low texture classes
    for step in (1, 2, 3, 5, 12, 29):
        left = np.full(72, 600)
        left[30:] += step
        rows.append((left, left.copy(), None))

    # Textured start, so partial windows see clamped taps
    for shift in (-(h - 2), h - 2):
        left, right = shifted_pair(rng, 48, shift, noise=0, amplitude=400)
        rows.append((left, right, None))

    write_tile_case("tile_edges", rows,
                    "flat rows, shifts beyond the range, cost ties, ramps, samples 0 and 1023, partial windows")


def tile_config():
    rng = np.random.default_rng(104)
    rows = []
    ramp = 300 + 3 * np.arange(120)
    left, right = shifted_pair(rng, 136, 2.3)
    rows.append((left, right, None))

    # Limits of both parameters
    for config in ((0, 0), (4095, 16383), (0, 16383), (4095, 0), (0, 64)):
        rows.append((ramp, ramp - 6, config))
        left, right = shifted_pair(rng, 136, rng.uniform(-12, 12))
        rows.append((left, right, None))

    # Texture exactly at the threshold
    left, right = shifted_pair(rng, 64, 1.0, noise=0, amplitude=30)
    tex = model.window_sums(left, right)[1]
    rows.append((left, right, (64, int(tex[2]))))
    rows.append((left, right, (64, int(tex[2]) + 1)))

    # Short row that applies a set, then rows that keep it
    rows.append((rng.integers(0, 1024, 20), rng.integers(0, 1024, 20), (1000, 200)))
    for shift in (-6.4, 4.1):
        left, right = shifted_pair(rng, 104, shift, noise=8)
        rows.append((left, right, None))

    # Back to the defaults, then back to back applies
    rows.append((ramp, ramp + 3, (64, 64)))
    left, right = shifted_pair(rng, 96, -3.3, noise=20, amplitude=60)
    rows.append((left, right, (2048, 1500)))
    rows.append((left, right, (1, 1)))
    rows.append((left, right, (0, 8191)))
    write_tile_case("tile_config", rows, "parameter changes by cfg_apply, NOISE 0 and 4095, TEXTURE_MIN 0 and 16383")


def tile_rows():
    rng = np.random.default_rng(105)
    rows = []

    # Lengths that are not multiples of 8, and rows too short for a window
    shortest = model.cmin()
    for length in (shortest + 1, 1, shortest + 7, shortest - 1, 7, shortest + 15, 100, 16, 263, shortest,
                   1001, 2, shortest + 23):
        shift = rng.uniform(-10, 10)
        left, right = shifted_pair(rng, length, shift)
        rows.append((left, right, None))

    # Back-to-back rows whose content differs sharply at the row start
    for _ in range(6):
        rows.append((np.full(shortest + 8, 1023), np.full(shortest + 8, 0), None))
        left, right = shifted_pair(rng, 72, rng.uniform(-14, 14), amplitude=300)
        rows.append((left, right, None))
        rows.append((rng.integers(0, 1024, shortest + 4), rng.integers(0, 1024, shortest + 4), None))
        rows.append((np.zeros(shortest + 2, int), np.full(shortest + 2, 1023), None))
    write_tile_case("tile_rows", rows, "row lengths off the multiple of 8, short rows, back-to-back rows")


README_HEAD = """Test cases
==========

The files in this folder are generated by ``model/make_cases.py`` from the
reference model ``model/pdaf_model.py``. Do not edit them by hand. To
regenerate them, run::

    python3 model/make_cases.py

The generator uses fixed seeds, so the files only change when the model or
the generator changes. The cases below were generated at ``NSHIFT = {nshift}``
(``--nshift`` selects another value, and ``--output`` another folder).

The generator stops with an error when a case loses the property it was built
for. It checks the depth of ``tile_shifted`` against the applied shifts, the
steady run and the zero weights of ``top_weights``, every edge class in each
pass of ``top_edges``, and the margins of every flowing commit. It also checks
the window count of every group in ``top_lengths`` and ``top_one_window``, and
the rule that each group of ``top_malformed`` breaks, so that these cases keep
their purpose at another ``NSHIFT``. Every tile case must hold partial windows
whose raw confidence is above 0, so that the confidence rule for partial
windows is exercised, and at least 16 one-window groups of
``top_one_window`` must take weight from the vertical state.

Every file holds one value a line in lowercase hexadecimal without a prefix,
ready for ``$readmemh``. Each case has a ``sizes.hex`` whose three lines give
the number of beats, of expected words and of configurations or commits.

Tile cases
----------

A tile case ``tile_<name>`` drives one ``pdaf_tile``.

=================  ======  ==================================================
File               Digits  Content of a line
=================  ======  ==================================================
``beats.hex``      8       one beat: bits 9:0 left sample, 19:10 right
                           sample, 20 ``row_first``, 21 ``cfg_apply``
``configs.hex``    8       one configuration, in the order the
                           ``cfg_apply`` beats use them: bits 11:0
                           ``NOISE``, 29:16 ``TEXTURE_MIN``
``estimates.hex``  8       expected ``est_data`` of each emitted window, in
                           order
=================  ======  ==================================================

A window with ``partial`` set has a confidence of 0 in ``est_data``, as a
range-edge or low-texture window has. Its depth, texture class and flags are
those of any other window. Rows before the first ``cfg_apply`` use the
defaults. A case without configurations holds the single line ``00400040``
and a count of 0.

Top cases
---------

A top case ``top_<name>`` drives ``pdaf_top``.

=================  ======  ==================================================
File               Digits  Content of a line
=================  ======  ==================================================
``beats.hex``      42      one beat: bits 159:0 ``TDATA``, 160 ``TLAST``,
                           161 ``TUSER``
``commits.hex``    64      one commit, see below
``estimates.hex``  17      expected output word: bits 63:0 ``TDATA``,
                           64 ``TLAST``, 65 ``TUSER``
=================  ======  ==================================================

A commit line holds:

=====================  ========================================================
Bits                   Field
=====================  ========================================================
31:0                   index in ``beats.hex`` of the first beat of the group
                       from which the new values apply
35:32                  ``EDGE_SHIFT``
38:36                  ``SMOOTH_H``
41:39                  ``SMOOTH_V``
42                     1 to commit while the stream flows, 0 to commit with
                       the input paused and the output drained
47:43                  zero
48+26i+11 : 48+26i     ``NOISE`` of tile i
60+26i+13 : 60+26i     ``TEXTURE_MIN`` of tile i
=====================  ========================================================

A case without commits holds one line of zeros and a count of 0. Every
commit is placed at the first beat of a group that emits windows. For a
commit with bit 42 set, the group before that beat is at least 1000 beats
long, and every group that uses the set being overwritten has left the block
by the commit's group, provided the output is kept ready. Send such a commit
once the first beat of the group before it has been accepted. The commit then
has the whole of that group to pass the ring, and it must be applied at the
group named in the line. The expected words do not depend on stalls, so any
pattern of ``TVALID`` and ``TREADY`` can be used where no flowing commit is
pending.

A partial window carries no weight, so every word of a group whose windows
are all partial has ``zero_weight`` set where the vertical pass starts fresh.

Cases
-----
"""


def write_readme():
    lines = [README_HEAD.format(nshift=model.NSHIFT)]
    lines.append("====================  ======  ======  =====  ==============================================")
    lines.append("Case                  Beats   Words   Sets   Content")
    lines.append("====================  ======  ======  =====  ==============================================")
    for name, beats, words, sets, note in SUMMARY:
        text = note
        first = True
        while text:
            cut = len(text) if len(text) <= 46 else text.rfind(" ", 0, 47)
            piece, text = text[:cut], text[cut:].strip()
            if first:
                lines.append("%-20s  %6d  %6d  %5d  %s" % ("``%s``" % name, beats, words, sets, piece))
                first = False
            else:
                lines.append("%s%s" % (" " * 45, piece))
    lines.append("====================  ======  ======  =====  ==============================================")
    lines.append("")
    lines.append("The column Sets counts configurations in a tile case and commits in a top case.")
    lines.append("")
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


# Top cases
def scene_pair(rng, columns, shift, envelope=1.0, noise=1.5, amplitude=220.0, width=4.0):
    """Samples of one image row with a per-column shift and texture envelope."""
    margin = 64
    grid = np.arange(columns + 2 * margin)
    texture = smooth_texture(rng, len(grid), width=width, amplitude=1.0, level=0.0)
    envelope = np.broadcast_to(np.asarray(envelope, dtype=float), (columns,))
    envelope = np.concatenate([np.full(margin, envelope[0]), envelope, np.full(margin, envelope[-1])])
    texture = 512 + amplitude * envelope * texture
    x = np.arange(columns) + margin
    shift = np.broadcast_to(np.asarray(shift, dtype=float), (columns,))
    left = sample(texture, x)
    right = sample(texture, x - shift)
    if noise:
        left = np.clip(left + np.round(rng.normal(0, noise, columns)), 0, 1023).astype(int)
        right = np.clip(right + np.round(rng.normal(0, noise, columns)), 0, 1023).astype(int)
    return left, right


def pack_group(rows, tuser=True, tlast=True):
    """Beats of one group from eight (left, right) rows."""
    columns = len(rows[0][0])
    words = [0] * columns
    for index, (left, right) in enumerate(rows):
        for x in range(columns):
            words[x] |= (int(left[x]) | int(right[x]) << 10) << (20 * index)
    return [(w, int(tlast and x == columns - 1), int(tuser and x == 0)) for x, w in enumerate(words)]


def stepped_shift(rng, columns, low=-12.0, high=12.0, steps=4):
    edges = np.sort(rng.integers(16, max(17, columns - 16), steps))
    values = rng.uniform(low, high, steps + 1)
    return values[np.searchsorted(edges, np.arange(columns), side="right")]


def textured_group(rng, columns, tuser=False, tlast=True, low=-12.0, high=12.0):
    rows = [scene_pair(rng, columns, stepped_shift(rng, columns, low, high)) for _ in range(model.ROWS)]
    return pack_group(rows, tuser, tlast)


def make_commit(beat, edge_shift, smooth_h, smooth_v, noise, texture_min, flowing=False):
    return {"beat": beat, "edge_shift": edge_shift, "smooth_h": smooth_h, "smooth_v": smooth_v,
            "noise": list(noise), "texture_min": list(texture_min), "flowing": flowing}


def pack_commit(commit):
    word = (commit["beat"] | commit["edge_shift"] << 32 | commit["smooth_h"] << 36
            | commit["smooth_v"] << 39 | int(commit["flowing"]) << 42)
    for tile in range(model.ROWS):
        word |= commit["noise"][tile] << (48 + 26 * tile)
        word |= commit["texture_min"][tile] << (60 + 26 * tile)
    return word


def check_flowing_commits(commits, groups):
    """Hold each flowing commit to the conditions under which its group is certain."""
    for commit in commits:
        if not commit["flowing"]:
            continue
        position = next(i for i, g in enumerate(groups) if g["start"] == commit["beat"])
        before = groups[position - 1]
        if before["beats"] < 1000:
            sys.exit("commit at beat %d follows a group of only %d beats" % (commit["beat"], before["beats"]))
        overwritten = 1 - before["set"]
        users = [g for g in groups[:position] if g["set"] == overwritten and g["windows"]]
        if users:
            last = users[-1]
            idle = commit["beat"] - last["start"] - last["beats"]
            if idle < 8 * last["windows"] + 200:
                sys.exit("commit at beat %d may find its set still in use" % commit["beat"])


def write_top_case(name, stream, commits, note):
    trace = model.new_trace()
    outputs = model.top_run(stream, commits, trace)
    check_flowing_commits(commits, trace["groups"])

    folder = case_folder(name)
    write_hex(os.path.join(folder, "sizes.hex"), [len(stream), len(outputs), len(commits)], 8)
    write_hex(os.path.join(folder, "beats.hex"), [d | l << 160 | u << 161 for d, l, u in stream], 42)
    write_hex(os.path.join(folder, "commits.hex"), [pack_commit(c) for c in commits] or [0], 64)
    write_hex(os.path.join(folder, "estimates.hex"), [d | l << 64 | u << 65 for d, l, u in outputs], 17)
    SUMMARY.append((name, len(stream), len(outputs), len(commits), note))

    # Words of each group
    position = 0
    for group in trace["groups"]:
        group["words"] = [word for word, _, _ in outputs[position:position + 8 * group["windows"]]]
        position += 8 * group["windows"]

    kept = [g for g in trace["groups"] if g["windows"]]
    print("%-16s %6d beats %6d words %3d commits, %d groups with windows, %d dropped"
          % (name, len(stream), len(outputs), len(commits), len(kept), len(trace["groups"]) - len(kept)))
    print("  classes forward %s back %s vertical %s" % (trace["forward"], trace["back"], trace["vertical"]))
    print("  zero weight %d, vertical restart %d, malformed groups %d"
          % (trace["zero_weight"], trace["vertical_restart"], sum(g["malformed"] for g in kept)))
    return trace


def check_windows(name, trace, expected):
    """Hold a case to the window count of each group it was built for, dropped groups as 0."""
    counts = [g["windows"] for g in trace["groups"]]
    if counts != expected:
        sys.exit("%s: groups give %s windows, built for %s" % (name, counts, expected))


def scene_frame(rng, columns, image_rows, objects, background=(-2.0, 2.0), envelopes=()):
    """Rows of one frame: a sloped background with rectangular objects at other shifts."""
    x = np.arange(columns)
    rows = []
    for y in range(image_rows):
        shift = background[0] + (background[1] - background[0]) * x / columns + 0.4 * np.sin(y / 5.0)
        for top, bottom, first, last, value in objects:
            if top <= y <= bottom:
                shift = np.where((x >= first) & (x <= last), value, shift)
        envelope = np.ones(columns)
        for top, bottom, first, last, value in envelopes:
            if top <= y <= bottom:
                envelope[first:last + 1] = value
        rows.append(scene_pair(rng, columns, shift, envelope))
    return rows


def top_workload():
    rng = np.random.default_rng(201)
    columns = model.cmax()
    objects = [(3, 20, 300, 700, 7.3), (10, 31, 1100, 1500, -5.6), (0, 12, 1700, 1900, 12.1),
               (22, 31, 200, 350, -11.4), (14, 17, 820, 980, 3.2)]
    envelopes = [(0, 5, 0, 250, 0.03), (26, 31, 1800, columns - 1, 0.0), (8, 11, 1000, 1090, 0.1)]
    image = scene_frame(rng, columns, 32, objects, envelopes=envelopes)
    stream = []
    for group in range(4):
        stream += pack_group(image[8 * group:8 * group + 8], tuser=group == 0)
    write_top_case("top_workload", stream, [],
                   "four full-width groups of a scene with objects at several depths, default parameters")


def top_lengths():
    rng = np.random.default_rng(202)
    # A group two windows short of a full bank, then one dropped as short
    shortest = model.cmin()
    lengths = [model.cmax() - 16, 24]
    windows = [model.MAXWIN - 2, 0]

    # A full group, then 60-window groups that wrap the circular buffer
    middle = 8 * (60 + 1 + model.first_window())
    lengths += [model.cmax(), middle, middle, middle]
    windows += [model.MAXWIN, 60, 60, 60]

    # One- and two-window groups
    lengths += [shortest, shortest + 8, shortest, shortest + 8, shortest]
    windows += [1, 2, 1, 2, 1]

    stream = []
    for index, length in enumerate(lengths):
        stream += textured_group(rng, length, tuser=index == 0)
    trace = write_top_case("top_lengths", stream, [],
                           "groups of %d, 24, %d, three of %d, then %d and %d beats in one frame"
                           % (model.cmax() - 16, model.cmax(), middle, shortest, shortest + 8))
    check_windows("top_lengths", trace, windows)


def top_malformed():
    rng = np.random.default_rng(203)
    stream = textured_group(rng, 264, tuser=True)

    # Length off the multiple of 8, and a group too short for a window
    stream += textured_group(rng, 300)
    stream += textured_group(rng, 20)

    # No TLAST by the last beat of a full-width group
    long_group = textured_group(rng, model.cmax() + 29, tlast=False)
    long_group[-1] = (long_group[-1][0], 1, 0)
    stream += long_group
    stream += textured_group(rng, 96)

    # TUSER in mid-group, then TUSER and TLAST on one beat
    cut = textured_group(rng, 200)
    cut[144] = (cut[144][0], 0, 1)
    stream += cut
    stream += textured_group(rng, 1, tuser=True)
    stream += textured_group(rng, 64)
    stream += textured_group(rng, model.cmin() + 8)
    stream += textured_group(rng, model.cmin() + 1)
    trace = write_top_case("top_malformed", stream, [],
                           "length 300, 20 beats, no TLAST by beat %d, TUSER in mid-group, "
                           "TUSER with TLAST, length %d" % (model.cmax(), model.cmin() + 1))

    # The rule each group was built to break
    reasons = [(g["windows"] > 0, g["reasons"]) for g in trace["groups"]]
    expected = [(True, []), (True, ["length"]), (False, ["length", "short"]), (True, ["no_tlast"]),
                (True, []), (True, ["tuser"]), (True, []), (False, ["length", "short"]), (True, []), (True, []),
                (True, ["length"])]
    if reasons != expected:
        sys.exit("top_malformed: groups give %s, built for %s" % (reasons, expected))
    if trace["groups"][3]["windows"] != model.MAXWIN:
        sys.exit("top_malformed: the group without TLAST does not fill a bank")


def top_one_window():
    rng = np.random.default_rng(204)
    shortest = model.cmin()
    whole = (model.NSHIFT + 6) // 8 - model.first_window()
    windows = [whole + 1 if index % 8 == 1 else 1 for index in range(40)]

    # Keep one shift for all rows of a group and move it slowly from group to
    # group. Only a longer group's last window has weight, and the vertical
    # pass must carry it through the one-window groups behind it.
    stream = []
    for index, count in enumerate(windows):
        length = 8 * (count + 1 + model.first_window())
        shift = 2.0 * np.sin(index / 5.0)
        rows = [scene_pair(rng, length, shift + rng.uniform(-0.1, 0.1)) for _ in range(model.ROWS)]
        stream += pack_group(rows, tuser=index == 0)
    trace = write_top_case("top_one_window", stream, [],
                           "forty groups of %d beats in one frame, the second and every eighth after it "
                           "of %d" % (shortest, 8 * (windows[1] + 1 + model.first_window())))
    check_windows("top_one_window", trace, windows)

    # Weight in the vertical state of the one-window groups
    carried = 0
    for group in trace["groups"][2:]:
        if group["windows"] == 1:
            carried += not any(model.unpack_output(word)["zero_weight"] for word in group["words"])
    print("  %d one-window groups carry weight in the vertical state" % carried)
    if carried < 16:
        sys.exit("top_one_window: too few one-window groups carry weight")


def top_vertical():
    rng = np.random.default_rng(205)
    objects = [(2, 13, 100, 400, 4.2), (9, 30, 600, 900, -3.1)]
    stream = []
    for frame, lengths in enumerate(([model.cmin(), 1040, 264], [520, 1040])):
        columns = max(lengths)
        image = scene_frame(rng, columns, 8 * len(lengths), objects, background=(-1.0, 1.0))
        for group, length in enumerate(lengths):
            rows = [(left[:length], right[:length]) for left, right in image[8 * group:8 * group + 8]]
            stream += pack_group(rows, tuser=group == 0)
    write_top_case("top_vertical", stream, [],
                   "a frame of %d, 1040 and 264 beats, then a frame of 520 and 1040 beats" % model.cmin())


# Every window of this period-24 pattern has depth 31 and confidence 4 at NOISE 4082
STEADY_LEFT = [499, 447, 489, 483, 522, 351, 379, 369, 528, 446, 487, 443,
               604, 475, 495, 504, 513, 544, 522, 537, 621, 382, 551, 524]
STEADY_RIGHT = [512, 496, 493, 468, 487, 489, 436, 479, 493, 490, 512, 481,
                474, 473, 481, 525, 435, 518, 521, 533, 536, 528, 528, 532]
STEADY_NOISE = 4082
STEADY_ROWS = ((160, None), (480, None), (0, None), (160, 1200))


def check_steady(rows):
    """Every window that sees only the pattern must give depth 31 and confidence 4."""
    steady = 0
    for (left, right), (first, last) in zip(rows, STEADY_ROWS):
        last = len(left) if last is None else last
        for k, fields in enumerate(model.tile_row_fields(left, right, STEADY_NOISE, 64)):
            w = k + model.first_window()
            if fields["partial"] or 8 * w - (model.NSHIFT - 1) < first or 8 * w + 15 >= last:
                continue
            steady += 1
            if (fields["depth"], fields["conf"]) != (31, 4):
                sys.exit("top_weights: window %d gives depth %d and confidence %d, not 31 and 4"
                         % (k, fields["depth"], fields["conf"]))
    print("  %d steady windows of depth 31 and confidence 4" % steady)
    if steady < 600:
        sys.exit("top_weights: too few steady windows")


def top_weights():
    rng = np.random.default_rng(206)
    columns = model.cmax()

    # Rotate the pattern so that every window sees the phases it has at NSHIFT 40
    rotation = model.half_range() - 20
    pattern_left = np.resize(np.roll(STEADY_LEFT, -rotation), columns)
    pattern_right = np.resize(np.roll(STEADY_RIGHT, -rotation), columns)
    flat = np.full(columns, 512)

    # Steady run after flat windows, from the start, and between flat regions
    rows = []
    for first, last in STEADY_ROWS:
        left, right = flat.copy(), flat.copy()
        left[first:last] = pattern_left[first:last]
        right[first:last] = pattern_right[first:last]
        rows.append((left, right))
    check_steady(rows)

    # Low texture, a row that never passes the texture test, and sparse texture
    rows.append(scene_pair(rng, columns, stepped_shift(rng, columns, -3, 3), amplitude=3.0))
    rows.append(scene_pair(rng, columns, 1.5))
    envelope = (np.arange(columns) // 200 % 2).astype(float)
    rows.append(scene_pair(rng, columns, stepped_shift(rng, columns, -8, 8), envelope))
    rows.append(scene_pair(rng, columns, -2.5, amplitude=12.0))
    stream = pack_group(rows, tuser=True)

    # Flat columns across all rows, with far depths around them
    length = 1040
    envelope = np.ones(length)
    envelope[400:640] = 0.0
    rows = [scene_pair(rng, length, -9.0 + r, envelope, noise=0) for r in range(model.ROWS)]
    second = len(stream)
    stream += pack_group(rows, tuser=False)

    # Texture around the threshold in every row
    third = len(stream)
    rows = [scene_pair(rng, 264, rng.uniform(-6, 6), amplitude=rng.uniform(1.0, 6.0)) for _ in range(model.ROWS)]
    stream += pack_group(rows, tuser=False)

    commits = [
        make_commit(0, 15, 7, 7, [STEADY_NOISE] * 4 + [64, 64, 2000, 0], [64] * 4 + [200, 16383, 64, 300]),
        make_commit(second, 4, 3, 2, [64] * 8, [64] * 8),
        make_commit(third, 1, 7, 7, [0, 64, 500, 4095, 64, 64, 1, 64], [64, 80, 100, 120, 150, 40, 60, 0]),
    ]
    trace = write_top_case("top_weights", stream, commits,
                           "steady confidence 4 and depth 31 at SMOOTH_H 7, flat and low-texture regions, "
                           "zero weights")
    if not trace["zero_weight"]:
        sys.exit("top_weights: no zero-weight output")


def top_commit():
    rng = np.random.default_rng(207)
    lengths = [64, 264, 64, 1040, 264, 64, 1040, 264, 64]
    starts = list(np.cumsum([0] + lengths[:-1]))
    stream = []
    for index, length in enumerate(lengths):
        stream += textured_group(rng, length, tuser=index == 0)
    commits = [
        make_commit(int(starts[1]), 2, 5, 1, [0, 100, 200, 400, 800, 1600, 3200, 4095],
                    [0, 16383, 50, 100, 150, 200, 250, 300]),
        make_commit(int(starts[4]), 6, 2, 6, [4095, 3000, 2000, 1000, 500, 250, 125, 1],
                    [400, 300, 200, 100, 0, 1, 2, 3], flowing=True),
        make_commit(int(starts[7]), 0, 7, 4, [7, 77, 777, 1777, 2777, 3777, 70, 700],
                    [16383, 1000, 10, 90, 900, 9000, 64, 65], flowing=True),
    ]
    write_top_case("top_commit", stream, commits,
                   "three commits of all nine nodes, two of them while the stream flows")


def top_edges():
    rng = np.random.default_rng(208)
    columns = 1040
    x = np.arange(columns)
    stream = []
    for group in range(2):
        base = stepped_shift(rng, columns, -6, 6, steps=24)
        base += np.repeat(rng.choice([0.0, 0.1, 0.2, 0.45, 0.7], columns // 40 + 1), 40)[:columns]
        slope = np.repeat(rng.choice([0.0, 0.1, 0.2, 0.35, 0.55, 0.8, 1.5], columns // 64 + 1), 64)[:columns]
        rows = [scene_pair(rng, columns, base + slope * (r - 3.5) + 0.3 * group, noise=0.5) for r in range(model.ROWS)]
        stream += pack_group(rows, tuser=group == 0)
    commits = [make_commit(0, 3, 7, 7, [64] * 8, [64] * 8)]
    trace = write_top_case("top_edges", stream, commits,
                           "depth steps of many sizes along and across rows at SMOOTH_H and SMOOTH_V 7")
    for name in ("forward", "back", "vertical"):
        if 0 in trace[name]:
            sys.exit("top_edges: the %s pass misses an edge class" % name)


def main():
    global CASES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nshift", type=int, default=model.NSHIFT)
    parser.add_argument("--only", help="generate only cases whose name starts with this")
    parser.add_argument("--output", default=CASES, help="folder for the cases")
    options = parser.parse_args()
    if options.nshift % 2 or not 24 <= options.nshift <= 40:
        parser.error("NSHIFT must be even, 24 to 40")
    model.NSHIFT = options.nshift
    CASES = options.output
    print("NSHIFT %d, CMIN %d, CMAX %d" % (model.NSHIFT, model.cmin(), model.cmax()))

    for generate in (tile_random, tile_shifted, tile_edges, tile_config, tile_rows, top_workload, top_lengths,
                     top_malformed, top_one_window, top_vertical, top_weights, top_commit, top_edges):
        if options.only and not generate.__name__.startswith(options.only):
            continue
        generate()

    if not options.only:
        write_readme()
        print("wrote README.rst")


if __name__ == "__main__":
    main()
