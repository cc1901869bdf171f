#!/usr/bin/env python3
"""Test vector generator"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdaf_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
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
        estimates += model.tile_row(left, right, noise, texture_min)

    folder = case_folder(name)
    write_hex(os.path.join(folder, "sizes.hex"), [len(beats), len(estimates), len(configs)], 8)
    write_hex(os.path.join(folder, "beats.hex"), beats, 8)
    write_hex(os.path.join(folder, "configs.hex"), configs or [0x00400040], 8)
    write_hex(os.path.join(folder, "estimates.hex"), estimates, 8)
    SUMMARY.append((name, len(beats), len(estimates), len(configs), note))
    print("%-16s %6d beats %6d estimates %3d configurations" % (name, len(beats), len(estimates), len(configs)))
    return estimates


def tile_random():
    rng = np.random.default_rng(101)
    lengths = [32, model.cmax(), 40, 264] + list(8 * rng.integers(4, model.cmax() // 8 + 1, 10))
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
    for length in (33, 1, 39, 31, 7, 47, 100, 16, 263, 32, 1001, 2, 55):
        shift = rng.uniform(-10, 10)
        left, right = shifted_pair(rng, length, shift)
        rows.append((left, right, None))

    # Back-to-back rows whose content differs sharply at the row start
    for _ in range(6):
        rows.append((np.full(40, 1023), np.full(40, 0), None))
        left, right = shifted_pair(rng, 72, rng.uniform(-14, 14), amplitude=300)
        rows.append((left, right, None))
        rows.append((rng.integers(0, 1024, 36), rng.integers(0, 1024, 36), None))
        rows.append((np.zeros(34, int), np.full(34, 1023), None))
    write_tile_case("tile_rows", rows, "row lengths off the multiple of 8, short rows, back-to-back rows")


README_HEAD = """Test cases
==========

The files in this folder are generated by ``model/make_cases.py`` from the
reference model ``model/pdaf_model.py``. Do not edit them by hand. To
regenerate them, run::

    python3 model/make_cases.py

The generator uses fixed seeds, so the files only change when the model or
the generator changes. The cases below were generated at ``NSHIFT = {nshift}``
(``--nshift`` selects another value).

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

Rows before the first ``cfg_apply`` use the defaults. A case without
configurations holds the single line ``00400040`` and a count of 0.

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
long, and no group that uses the set being overwritten is still in the block
once that group has started. Send such a commit once the first beat of the
group before it has been accepted, so the commit has the whole of that group
to pass the ring and must be applied at the group named in the line. The expected words do not depend on stalls,
so any pattern of ``TVALID`` and ``TREADY`` can be used with every case.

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nshift", type=int, default=model.NSHIFT)
    parser.add_argument("--only", help="generate only cases whose name starts with this")
    options = parser.parse_args()
    if options.nshift % 2 or not 24 <= options.nshift <= 40:
        parser.error("NSHIFT must be even, 24 to 40")
    model.NSHIFT = options.nshift
    print("NSHIFT %d, CMIN %d, CMAX %d" % (model.NSHIFT, model.cmin(), model.cmax()))

    for generate in (tile_random, tile_shifted, tile_edges, tile_config, tile_rows):
        if options.only and not generate.__name__.startswith(options.only):
            continue
        generate()

    if not options.only:
        write_readme()
        print("wrote README.rst")


if __name__ == "__main__":
    main()
