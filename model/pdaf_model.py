"""Konstanz-PDAF reference model"""

import numpy as np

NSHIFT = 40
MAXWIN = 256
ROWS = 8

NOISE_DEFAULT = 64
TEXTURE_MIN_DEFAULT = 64
EDGE_SHIFT_DEFAULT = 4
SMOOTH_H_DEFAULT = 3
SMOOTH_V_DEFAULT = 3


# Derived sizes follow NSHIFT at call time, so a generator can change it
def half_range():
    return NSHIFT // 2


def first_window():
    return -(-half_range() // 8)


def cmax():
    return 8 * (MAXWIN + 1 + first_window())


def cmin():
    return 8 * (first_window() + 2)


def window_count(columns):
    return max(0, (columns - 16) // 8 - first_window() + 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Tile: window costs and texture
def window_sums(left, right):
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    columns = len(left)
    h = half_range()
    count = window_count(columns)
    if count == 0:
        return np.zeros((0, NSHIFT), np.int64), np.zeros(0, np.int64), np.zeros(0, bool)

    # Clamp taps before the row start to column 0
    x = np.arange(columns)
    left_tap = left[np.maximum(x - h, 0)]
    left_prev = left[np.maximum(x - h - 1, 0)]
    right_taps = right[np.maximum(x[:, None] - np.arange(NSHIFT)[None, :], 0)]
    difference = np.abs(left_tap[:, None] - right_taps)
    texture = np.abs(left_tap - left_prev)

    # Sum each 16-beat window
    difference_sum = np.vstack([np.zeros((1, NSHIFT), np.int64), np.cumsum(difference, axis=0)])
    texture_sum = np.concatenate([[0], np.cumsum(texture)])
    windows = np.arange(first_window(), first_window() + count)
    costs = difference_sum[8 * windows + 16] - difference_sum[8 * windows]
    tex = texture_sum[8 * windows + 16] - texture_sum[8 * windows]
    partial = 8 * windows - (NSHIFT - 1) < 0
    return costs, tex, partial


# Tile: estimate of one window
def estimate_fields(costs, tex, partial, noise=NOISE_DEFAULT, texture_min=TEXTURE_MIN_DEFAULT):
    costs = [int(c) for c in costs]
    tex = int(tex)
    dmin = min(range(NSHIFT), key=lambda d: (costs[d], d))
    range_edge = dmin == 0 or dmin == NSHIFT - 1
    low_texture = tex < texture_min

    if range_edge:
        offset = 0
        conf_raw = 0
    else:
        a, b, c = costs[dmin - 1], costs[dmin], costs[dmin + 1]
        num = a - c
        sharp = a + c - 2 * b
        den = 2 * sharp
        assert sharp >= 1 and abs(num) <= sharp
        quotient = (128 * abs(num)) // den
        offset = ((quotient + 1) >> 1) * (1 if num >= 0 else -1)
        conf_raw = min(255, (256 * sharp) // (sharp + b + noise))

    # Confidence 0 for low-texture and partial windows
    conf = 0 if low_texture or partial else conf_raw
    return {
        "depth": 64 * (half_range() - dmin) - offset,
        "conf": conf,
        "conf_raw": conf_raw,
        "texture_class": tex.bit_length(),
        "range_edge": int(range_edge),
        "low_texture": int(low_texture),
        "partial": int(bool(partial)),
        "dmin": dmin,
        "offset": offset,
        "tex": tex,
    }


def pack_estimate(fields):
    return ((fields["depth"] & 0xFFF)
            | fields["conf"] << 12
            | fields["texture_class"] << 20
            | fields["range_edge"] << 24
            | fields["low_texture"] << 25
            | fields["partial"] << 26)


def unpack_estimate(word):
    return {
        "depth": signed(word, 12),
        "conf": (word >> 12) & 0xFF,
        "texture_class": (word >> 20) & 0xF,
        "range_edge": (word >> 24) & 1,
        "low_texture": (word >> 25) & 1,
        "partial": (word >> 26) & 1,
    }


def tile_row_fields(left, right, noise=NOISE_DEFAULT, texture_min=TEXTURE_MIN_DEFAULT):
    costs, tex, partial = window_sums(left, right)
    return [estimate_fields(costs[k], tex[k], partial[k], noise, texture_min) for k in range(len(tex))]


def tile_row(left, right, noise=NOISE_DEFAULT, texture_min=TEXTURE_MIN_DEFAULT):
    return [pack_estimate(f) for f in tile_row_fields(left, right, noise, texture_min)]


# Filter passes
def edge_class(a, b, smooth, edge_shift):
    return max(0, smooth - min(7, abs(a - b) >> edge_shift))


def update(state, sample, e):
    sn, sc = state
    xn, xc = sample
    sn = sn - (sn >> e) + (xn >> e)
    sc = sc - (sc >> e) + (xc >> e)
    assert -(1 << 26) <= sn < (1 << 26) and 0 <= sc <= 32767
    return sn, sc


def weighted_sample(depth, conf):
    return conf * depth * 128, conf * 128


def normalize(sn, sc):
    if sc == 0:
        return 0, 1
    magnitude = (2 * abs(sn) + sc) // (2 * sc)
    depth = magnitude if sn >= 0 else -magnitude
    return max(-32768, min(32767, depth)), 0


# Top: group splitting
class Group:
    def __init__(self, start, frame_start):
        self.start = start
        self.frame_start = frame_start
        self.columns = []
        self.malformed = False
        self.reasons = set()


def split_groups(beats):
    """Split (tdata, tlast, tuser) beats into groups by the input stage's rules."""
    groups = []
    current = None
    discarding = False
    limit = cmax()

    def close(group):
        if len(group.columns) % 8:
            group.malformed = True
            group.reasons.add("length")
        if len(group.columns) < cmin():
            group.malformed = True
            group.reasons.add("short")
        groups.append(group)

    for index, (tdata, tlast, tuser) in enumerate(beats):
        # Skip the tail of an overlong group
        if discarding:
            if not tuser:
                if tlast:
                    discarding = False
                continue
            discarding = False

        # End a group before a late TUSER
        if tuser and current is not None:
            current.malformed = True
            current.reasons.add("tuser")
            close(current)
            current = None

        if current is None:
            current = Group(index, bool(tuser))
        current.columns.append(tdata)

        if tlast:
            close(current)
            current = None
        elif len(current.columns) == limit:
            current.malformed = True
            current.reasons.add("no_tlast")
            close(current)
            current = None
            discarding = True

    return groups, current


def row_samples(columns, row):
    left = [(c >> (20 * row)) & 0x3FF for c in columns]
    right = [(c >> (20 * row + 10)) & 0x3FF for c in columns]
    return left, right


def default_set():
    return {
        "edge_shift": EDGE_SHIFT_DEFAULT,
        "smooth_h": SMOOTH_H_DEFAULT,
        "smooth_v": SMOOTH_V_DEFAULT,
        "noise": [NOISE_DEFAULT] * ROWS,
        "texture_min": [TEXTURE_MIN_DEFAULT] * ROWS,
    }


def new_trace():
    return {"forward": [0] * 8, "back": [0] * 8, "vertical": [0] * 8, "zero_weight": 0,
            "vertical_restart": 0, "groups": []}


# Top: whole block
def top_run(beats, commits=(), trace=None):
    """Return the output words (tdata, tlast, tuser) for a beat stream and its commits."""
    groups, unfinished = split_groups(beats)
    assert unfinished is None, "stream ends inside a group"
    commit_at = {c["beat"]: c for c in commits}
    starts = {g.start for g in groups}
    for beat in commit_at:
        assert beat in starts, "commit at beat %d is not a group start" % beat

    sets = [default_set(), default_set()]
    current_set = 0
    group_index = 0
    previous = None
    outputs = []

    for group in groups:
        # Apply a commit into the set the previous group did not use
        if group.start in commit_at:
            current_set ^= 1
            values = commit_at[group.start]
            sets[current_set] = {key: values[key] for key in default_set()}
        params = sets[current_set]

        if group.frame_start:
            group_index = 0
            previous = None

        count = window_count(len(group.columns))
        if trace is not None:
            trace["groups"].append({"start": group.start, "beats": len(group.columns), "windows": count,
                                    "malformed": group.malformed, "reasons": sorted(group.reasons),
                                    "set": current_set,
                                    "index": group_index if count else None})
        if count == 0:
            continue

        # Tile estimates of every row
        raw = []
        for row in range(ROWS):
            left, right = row_samples(group.columns, row)
            fields = tile_row_fields(left, right, params["noise"][row], params["texture_min"][row])
            assert len(fields) == count
            raw.append(fields)

        # Forward pass
        forward = [[None] * count for _ in range(ROWS)]
        horizontal = [[0] * count for _ in range(ROWS)]
        for row in range(ROWS):
            state = (0, 0)
            for k in range(count):
                e = 0
                if k:
                    e = edge_class(raw[row][k - 1]["depth"], raw[row][k]["depth"],
                                   params["smooth_h"], params["edge_shift"])
                horizontal[row][k] = e
                if trace is not None:
                    trace["forward"][e] += 1
                state = update(state, weighted_sample(raw[row][k]["depth"], raw[row][k]["conf"]), e)
                forward[row][k] = state

        # Back pass
        back = [[None] * count for _ in range(ROWS)]
        for row in range(ROWS):
            state = (0, 0)
            for k in range(count - 1, -1, -1):
                e = 0 if k == count - 1 else horizontal[row][k + 1]
                if trace is not None:
                    trace["back"][e] += 1
                state = update(state, forward[row][k], e)
                back[row][k] = state

        # Vertical pass and output words
        row7 = {}
        for k in range(count - 1, -1, -1):
            fresh = previous is None or k >= previous["count"]
            for row in range(ROWS):
                if row == 0:
                    if fresh:
                        state, e = (0, 0), 0
                    else:
                        state, depth_above = previous["row7"][k]
                        e = edge_class(depth_above, raw[0][k]["depth"], params["smooth_v"], params["edge_shift"])
                else:
                    e = edge_class(raw[row - 1][k]["depth"], raw[row][k]["depth"],
                                   params["smooth_v"], params["edge_shift"])
                if trace is not None:
                    trace["vertical"][e] += 1
                state = update(state, back[row][k], e)

                depth_out, zero_weight = normalize(*state)
                fields = raw[row][k]
                word = ((depth_out & 0xFFFF)
                        | (0 if group.malformed else state[1] >> 7) << 16
                        | fields["range_edge"] << 24
                        | fields["low_texture"] << 25
                        | fields["partial"] << 26
                        | zero_weight << 27
                        | int(fresh) << 28
                        | int(group.malformed) << 29
                        | current_set << 30
                        | k << 32
                        | row << 40
                        | fields["texture_class"] << 43
                        | (group_index & 0xFFFF) << 48)
                last = k == 0 and row == 7
                first = group_index == 0 and k == count - 1 and row == 0
                outputs.append((word, int(last), int(first)))
                if trace is not None:
                    trace["zero_weight"] += zero_weight
                    trace["vertical_restart"] += int(fresh)
            row7[k] = (state, raw[7][k]["depth"])

        previous = {"count": count, "row7": row7}
        group_index += 1

    return outputs


def unpack_output(word):
    return {
        "depth": signed(word, 16),
        "conf": (word >> 16) & 0xFF,
        "range_edge": (word >> 24) & 1,
        "low_texture": (word >> 25) & 1,
        "partial": (word >> 26) & 1,
        "zero_weight": (word >> 27) & 1,
        "vertical_restart": (word >> 28) & 1,
        "malformed": (word >> 29) & 1,
        "set": (word >> 30) & 1,
        "window": (word >> 32) & 0xFF,
        "row": (word >> 40) & 7,
        "texture_class": (word >> 43) & 0xF,
        "group": (word >> 48) & 0xFFFF,
    }
