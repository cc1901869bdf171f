#!/usr/bin/env python3
"""Cases that only the testbench's reset runs use"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdaf_model as model  # noqa: E402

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
    outputs = model.top_run(stream)
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "sizes.hex"), [len(stream), len(outputs), 0], 8)
    write_hex(os.path.join(folder, "beats.hex"), [d | l << 160 | u << 161 for d, l, u in stream], 42)
    write_hex(os.path.join(folder, "commits.hex"), [0], 64)
    write_hex(os.path.join(folder, "estimates.hex"), [d | l << 64 | u << 65 for d, l, u in outputs], 17)
    print("%-16s %6d beats %6d words" % (name, len(stream), len(outputs)))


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


def main():
    print("NSHIFT %d" % model.NSHIFT)
    top_restart()


if __name__ == "__main__":
    main()
