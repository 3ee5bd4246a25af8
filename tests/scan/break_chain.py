#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_chain.py : netlist copies with a mis-ordered or cut chain
# -----------------------------------------------------------------------------

import argparse
import re
import sys


class Failure(Exception):
    pass


def chain_elements(path, number):
    elements = []
    chain = -1
    for line in open(path).read().splitlines():
        fields = line.split()
        if len(fields) != 2 or line.startswith("#"):
            continue
        if fields[0] == "chain":
            chain += 1
        elif chain == number:
            elements.append((fields[0], fields[1].replace("\\", "")))
    if not elements:
        raise Failure("%s has no chain %d" % (path, number))
    return elements


def statement_span(text, name):
    """Start and end of the instance statement of name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = r"\s%s\s*\(" % re.escape(name)
    else:
        pattern = r"\s\\%s\s+\(" % re.escape(name)
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise Failure("instance %s found %d times" % (name, len(matches)))
    return matches[0].start(), text.index(";", matches[0].end())


def scd_span(text, name):
    begin, end = statement_span(text, name)
    match = re.compile(r"\.SCD\(([^()]*)\)").search(text, begin, end)
    if not match:
        raise Failure("instance %s has no SCD connection" % name)
    return match.start(1), match.end(1)


def rewire(text, connections):
    """connections: instance name -> new SCD expression."""
    spans = sorted((scd_span(text, name), expression) for name, expression in connections.items())
    out = []
    position = 0
    for (begin, end), expression in spans:
        out.append(text[position:begin])
        out.append(expression)
        position = end
    out.append(text[position:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one scan chain fault")
    parser.add_argument("fault", choices=("misorder", "cut"))
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    elements = chain_elements(arguments.chains, arguments.chain)

    # four flops in a row, with no lockup latch among them, from the middle on
    middle = len(elements) // 2
    for start in range(middle, len(elements) - 3):
        window = elements[start:start + 4]
        if all(kind == "flop" for kind, _ in window):
            break
    else:
        raise Failure("no four neighbouring flops after the middle of chain %d" % arguments.chain)
    a, b, c, d = [name for _, name in window]

    # b and c trade places, a b c d becoming a c b d, so the length stays
    if arguments.fault == "misorder":
        def scd(name):
            begin, end = scd_span(text, name)
            return text[begin:end]
        text = rewire(text, {b: scd(d), c: scd(b), d: scd(c)})
        print("break_chain: chain %d: %s and %s trade places, between %s and %s" % (arguments.chain, b, c, a, d))
    else:
        text = rewire(text, {b: ""})
        print("break_chain: chain %d: SCD of %s left open" % (arguments.chain, b))
    with open(arguments.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print("break_chain: %s" % error, file=sys.stderr)
        sys.exit(1)
