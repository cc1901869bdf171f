#!/usr/bin/env python3
"""Release 1.6 case checks"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import pdaf_model as model  # noqa: E402

FILES = ("sizes.hex", "beats.hex", "commits.hex", "estimates.hex")
DIGITS = {"sizes.hex": 8, "beats.hex": 42, "commits.hex": 64, "estimates.hex": 17}
MALFORMED = 1 << 29
CONFIDENCE = 0xFF << 16
KINDS = ("length", "no_tlast", "tuser")


def stop(message):
    print("eco cases: FAIL, %s" % message)
    sys.exit(1)


def read_values(path):
    """Hex lines of a case file, held to the generator's format."""
    if not os.path.isfile(path):
        stop("%s is missing" % path)
    digits = DIGITS[os.path.basename(path)]
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.fullmatch(r"[0-9a-f]{%d}\n" % digits, line):
                stop("%s line %d is not %d hex digits: %r" % (path, number, digits, line))
            values.append(int(line, 16))
    if not values:
        stop("%s is empty" % path)
    return values


def read_text(path):
    if not os.path.isfile(path):
        stop("%s is missing" % path)
    with open(path) as handle:
        return handle.read()


def hex_text(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def case_groups(folder):
    """Groups of a case with the range of their words."""
    beats = [(w & ((1 << 160) - 1), (w >> 160) & 1, (w >> 161) & 1)
             for w in read_values(os.path.join(folder, "beats.hex"))]
    groups, unfinished = model.split_groups(beats)
    if unfinished is not None:
        stop("%s ends inside a group" % folder)
    first = 0
    for group in groups:
        group.words = range(first, first + 8 * model.window_count(len(group.columns)))
        first = group.words.stop
    return groups


def without_confidence(word):
    """A released word as release 1.6 gives it."""
    return word & ~CONFIDENCE if word & MALFORMED else word


def bench_cases(bench):
    with open(bench) as handle:
        return set(re.findall(r'"(top_[a-z_]+)"', handle.read()))


def compare(options):
    """Each top case of release 1.6 against release 1.5's."""
    names = {n for n in os.listdir(options.released) if n.startswith("top_")}
    loaded = bench_cases(options.bench)
    if not loaded:
        stop("no case named in %s" % options.bench)
    for name in sorted(loaded - names):
        stop("%s loads %s, which %s lacks" % (options.bench, name, options.released))
    print("eco cases: %d top cases in %s, %d of them loaded by %s"
          % (len(names), options.released, len(loaded), options.bench))

    equal, changed, differences = [], [], []
    for name in sorted(names):
        released = os.path.join(options.released, name)
        folder = os.path.join(options.changed, name)
        if not os.path.isdir(folder):
            differences.append("%s is missing from %s" % (name, options.changed))
            print("eco cases: %-15s FAIL, missing" % name)
            continue

        # Every file byte-equal, but for the confidence of malformed words
        faults = []
        words = read_values(os.path.join(released, "estimates.hex"))
        for file in FILES:
            text = read_text(os.path.join(released, file))
            expected = hex_text([without_confidence(w) for w in words], 17) if file == "estimates.hex" else text
            if hex_text(read_values(os.path.join(released, file)), DIGITS[file]) != text:
                stop("%s/%s is not in the generator's format" % (released, file))
            got = read_text(os.path.join(folder, file))
            if got != expected:
                lines = [n for n, (a, b) in enumerate(zip(got.splitlines(), expected.splitlines()), 1) if a != b]
                where = "line %d" % lines[0] if lines else "%d lines against %d" % (
                    len(got.splitlines()), len(expected.splitlines()))
                faults.append("%s differs at %s" % (file, where))

        malformed = [w for w in words if w & MALFORMED]
        lifted = [w for w in malformed if w & CONFIDENCE]
        if faults:
            differences += ["%s: %s" % (name, fault) for fault in faults]
            print("eco cases: %-15s FAIL, %s" % (name, ", ".join(faults)))
        elif not lifted:
            equal.append(name)
            print("eco cases: %-15s byte-equal" % name)
        else:
            groups = [g for g in case_groups(released) if g.malformed and g.words]
            changed.append(name)
            print("eco cases: %-15s changed in the confidence of %d malformed words of %d groups "
                  "(%d of them above 0 in release 1.5), every other byte equal"
                  % (name, len(malformed), len(groups), len(lifted)))

    if differences:
        stop("%d difference%s: %s" % (len(differences), "s"[:len(differences) > 1], "; ".join(differences)))
    if not changed:
        stop("no case holds a malformed word with confidence above 0 in release 1.5")
    if "top_workload" not in equal:
        stop("top_workload is not byte-equal")
    print("eco cases: PASS, %d cases byte-equal (%s), %d changed only at malformed words (%s)"
          % (len(equal), " ".join(equal), len(changed), " ".join(changed)))


def kinds(options):
    """A word-emitting malformed group of each kind, with confidence to lose."""
    groups = case_groups(options.released)
    released = read_values(os.path.join(options.released, "estimates.hex"))
    words = read_values(os.path.join(options.changed, "estimates.hex"))
    name = os.path.basename(os.path.normpath(options.changed))
    if len(words) != len(released) or len(words) != groups[-1].words.stop:
        stop("%s: %d words, release 1.5 has %d and its groups %d"
             % (name, len(words), len(released), groups[-1].words.stop))

    missing = []
    for kind in KINDS:
        found = [(index, g) for index, g in enumerate(groups) if kind in g.reasons and g.words]
        for index, group in found:
            lifted = sum(1 for n in group.words if released[n] & CONFIDENCE)
            unmarked = sum(1 for n in group.words if not words[n] & MALFORMED)
            left = sum(1 for n in group.words if words[n] & CONFIDENCE)
            print("eco cases: %s group %d (%s), %d beats, %d words, %d with confidence above 0 in release 1.5"
                  % (name, index, ", ".join(sorted(group.reasons)), len(group.columns), len(group.words), lifted))
            if unmarked or left:
                stop("%s group %d: %d words without the malformed flag, %d with confidence above 0"
                     % (name, index, unmarked, left))
        if not any(sum(1 for n in g.words if released[n] & CONFIDENCE) for _, g in found):
            missing.append(kind)
    if missing:
        stop("%s: no malformed group that emits words with confidence above 0 in release 1.5, of kind %s"
             % (name, " ".join(missing)))
    print("eco cases: PASS, %s holds malformed groups of every kind that emits words (%s)" % (name, " ".join(KINDS)))


def verdict(options):
    """The bench's end, and whether its errors are malformed words with confidence."""
    with open(options.log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    ends = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR at ")]
    checked = next((line for line in lines if line.endswith(" words checked") or " words checked," in line), "")
    if not ends:
        print("eco bench: FAIL, no verdict of the bench in %s" % options.log)
        sys.exit(2)
    if ends == ["BENCH PASS"] and lines[-1] == "BENCH PASS" and not errors:
        print("eco bench: PASS, %s" % checked)
        return

    groups = case_groups(options.case) if options.case else []
    pattern = re.compile(r"ERROR at .*: (top_[a-z_]+) word (\d+) \(group (\d+)\): ([01]) ([01]) ([0-9a-f]{16}), "
                         r"expected ([01]) ([01]) ([0-9a-f]{16})$")
    lost = []
    for line in errors:
        match = pattern.match(line)
        if not match:
            break
        got = int(match[4] + match[5], 2) << 64 | int(match[6], 16)
        wanted = int(match[7] + match[8], 2) << 64 | int(match[9], 16)
        if (got ^ wanted) & ~CONFIDENCE or not got & MALFORMED or not got & CONFIDENCE or wanted & CONFIDENCE:
            break
        lost.append(match)
    if not errors or len(lost) < len(errors):
        other = errors[len(lost)] if errors else lines[-1]
        print("eco bench: FAIL for another reason: %s" % other)
        sys.exit(1)

    first = lost[0]
    group = int(first[3])
    named = options.case and first[1] == os.path.basename(os.path.normpath(options.case)) and group < len(groups)
    reasons = ", ".join(sorted(groups[group].reasons)) if named else "kind not read"
    print("eco bench: FAIL, %s word %s (group %s, %s) is malformed with confidence %d, expected 0; "
          "all %d errors shown are of this kind"
          % (first[1], first[2], group, reasons, (int(first[6], 16) >> 16) & 0xFF, len(lost)))
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help=compare.__doc__)
    command.add_argument("released")
    command.add_argument("changed")
    command.add_argument("--bench", required=True)
    command = commands.add_parser("kinds", help=kinds.__doc__)
    command.add_argument("released")
    command.add_argument("changed")
    command = commands.add_parser("verdict", help=verdict.__doc__)
    command.add_argument("log")
    command.add_argument("--case", help="the case whose groups name the errors")
    options = parser.parse_args()
    {"compare": compare, "kinds": kinds, "verdict": verdict}[options.command](options)


if __name__ == "__main__":
    main()
