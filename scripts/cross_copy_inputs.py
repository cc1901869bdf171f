#!/usr/bin/env python3
"""Bad input for the two-job equivalence proof (tools/equivalence.sh): a
copy of a netlist in which two register copies swap their data inputs.

cross_copy_inputs.py NETLIST OUT FIRST SECOND, where FIRST and SECOND are
the instance names of two flip-flops (without the leading backslash).
"""
import re
import sys


def main():
    source, target, first, second = sys.argv[1:5]
    text = open(source).read()
    found = {}
    for name in (first, second):
        pattern = re.compile(r"\\" + re.escape(name) + r" \s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"cross_copy_inputs: FAIL, no instance {name} in {source}")
        data = re.search(r"\.D\(([^)]*)\)", match.group(1))
        if not data:
            sys.exit(f"cross_copy_inputs: FAIL, instance {name} has no D pin")
        found[name] = (match, data)
    # Replace from the end of the file, so that the first offsets hold
    edits = []
    for name, other in ((first, second), (second, first)):
        match, data = found[name]
        start = match.start(1) + data.start(1)
        edits.append((start, start + len(data.group(1)), found[other][1].group(1)))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(target, "w").write(text)
    print(f"cross_copy_inputs: {first} reads {found[second][1].group(1)}, "
          f"{second} reads {found[first][1].group(1)}")


if __name__ == "__main__":
    main()
