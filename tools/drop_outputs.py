"""Copy a flat gate netlist with the named output ports turned into wires."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", header, count=1)
        text_body = text[header_end:]
        text_body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                                   lambda match: "wire%s %s;" % (match.group(1) or "", port), text_body, count=1)
        if not count:
            sys.exit("drop_outputs: no output %s in %s" % (port, source))
        text = header + text_body
        header_end = len(header)
    header = re.sub(r",\s*$", "", header.rstrip())
    text = header + text[header_end:]
    open(target, "w").write(text)
    print("drop_outputs: %s without %s" % (target, " ".join(ports)))


main()
