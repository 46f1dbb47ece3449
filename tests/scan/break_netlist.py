#!/usr/bin/env python3
"""Broken copies of a netlist for the scan shift simulation's demo run.

swap: two flops of chain 1, a third and two thirds along it, trade their
scan inputs and outputs, so each sits at the other's place in the chain.
cut: the scan input of the flop half way along chain 5 is tied low.
"""

import re
import sys


def chain_flops(chains_path, chain):
    """Flops of one chain, in order, by their names in the netlist."""
    flops = []
    number = -1
    with open(chains_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "chain":
                number = int(fields[1])
            elif fields[0] == "flop" and number == chain:
                name = fields[1].replace("\\", "")
                if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                    name = "\\" + name + " "
                flops.append(name)
    return list(enumerate(flops, start=1))


def instance_span(text, name):
    match = re.search(r"\n\s*SDFH\w+ %s\s+\((.*?)\);" % re.escape(name.strip()), text, re.S)
    if match is None:
        sys.exit("no scan flop %s in the netlist" % name)
    return match


def pin(connections, name):
    match = re.search(r"\.%s\(([^()]*)\)" % name, connections)
    if match is None:
        sys.exit("no pin %s" % name)
    return match.group(1)


def main():
    mode, chains_path, source, target = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()

    if mode == "swap":
        flops = chain_flops(chains_path, 1)
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        spans = [instance_span(text, first[1]), instance_span(text, second[1])]
        pins = [{name: pin(span.group(1), name) for name in ("SI", "QN")} for span in spans]
        edits = []
        for index, span in enumerate(spans):
            other = pins[1 - index]
            connections = span.group(1)
            connections = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % other["SI"], connections)
            connections = re.sub(r"\.QN\([^()]*\)", ".QN(%s)" % other["QN"], connections)
            edits.append((span.start(1), span.end(1), connections))
        for start, end, connections in sorted(edits, reverse=True):
            text = text[:start] + connections + text[end:]
        print("swap: %s (flop %d) and %s (flop %d) of chain 1 trade places"
              % (first[1], first[0], second[1], second[0]))
    elif mode == "cut":
        flops = chain_flops(chains_path, 5)
        victim = flops[len(flops) // 2]
        span = instance_span(text, victim[1])
        connections = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", span.group(1))
        text = text[:span.start(1)] + connections + text[span.end(1):]
        print("cut: scan input of %s (flop %d of chain 5) tied low" % (victim[1], victim[0]))
    else:
        sys.exit("mode is swap or cut")

    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
