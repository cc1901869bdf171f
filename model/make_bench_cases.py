#!/usr/bin/env python3
"""Cases that only the testbench's own runs use: the stream after a reset
and a queue of short groups"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdaf_model as model  # noqa: E402
import make_cases  # noqa: E402

CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_stream(name):
    words = read_hex(os.path.join(CASES, name, "beats.hex"))
    return [(w & ((1 << 160) - 1), (w >> 160) & 1, (w >> 161) & 1) for w in words]


def write_case(name, stream):
    trace = model.new_trace()
    outputs = model.top_run(stream, (), trace)
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "sizes.hex"), [len(stream), len(outputs), 0], 8)
    write_hex(os.path.join(folder, "beats.hex"), [d | l << 160 | u << 161 for d, l, u in stream], 42)
    write_hex(os.path.join(folder, "commits.hex"), [0], 64)
    write_hex(os.path.join(folder, "estimates.hex"), [d | l << 64 | u << 65 for d, l, u in outputs], 17)
    print("%-16s %6d beats %6d words" % (name, len(stream), len(outputs)))
    return trace


def top_restart():
    """The stream that the bench sends after a core reset in mid-frame: the
    first two groups of top_vertical without TUSER, so the first of them
    starts a frame only because of the reset, then its second frame."""
    stream = read_stream("top_vertical")
    groups, _ = model.split_groups(stream)
    if len(groups) != 5:
        sys.exit("top_vertical: %d groups, expected 5" % len(groups))
    restart = stream[groups[0].start:groups[2].start] + stream[groups[3].start:]
    restart[0] = (restart[0][0], restart[0][1], 0)
    write_case("top_restart", restart)


def group_length(windows):
    return 8 * (windows + 1 + model.first_window())


def check_windows(name, trace, expected):
    counts = [g["windows"] for g in trace["groups"]]
    if counts != expected:
        sys.exit("%s: groups give %s windows, built for %s" % (name, counts, expected))


def top_queue():
    """A hundred groups in one frame. Behind a held output they fill the back
    pass's queue and wrap it. Groups 30 to 75, which land in its middle
    entries, have one window each, and groups 5, 15 and 25 have five, so the
    entries' window fields take other values too. Groups 76 and later have
    five windows, so the group that fills the queue has beats after its
    first window."""
    rng = np.random.default_rng(301)
    windows = [5 if index % 10 == 5 and index < 30 or index >= 76 else 1 for index in range(100)]
    stream = []
    for index, count in enumerate(windows):
        stream += make_cases.textured_group(rng, group_length(count), tuser=index == 0, low=-4.0, high=4.0)
    trace = write_case("top_queue", stream)
    check_windows("top_queue", trace, windows)


def main():
    print("NSHIFT %d" % model.NSHIFT)
    top_restart()
    top_queue()


if __name__ == "__main__":
    main()
