#!/usr/bin/env python3
"""Compare the signal wiring of two routed DEF files of the block.

Reports how many signal nets of the first DEF (the frozen database) come
out of the second (the ECO) with the same pins and exactly the same wires,
and how many were changed. Wires are compared as sets of segments, vias and
patches, with the DEF's '*' shorthand written out, so that the order in
which the router wrote them does not count.

    report_rerouted_nets.py FROZEN.def ECO.def

It stops on a file without a NETS section or with no routed net.
"""
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    """Return {net: (pins, wires)} of the NETS section."""
    nets = {}
    inside = False
    name = None
    text = []

    def finish():
        if name is not None:
            nets[name] = parse_net(" ".join(text))

    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                finish()
                inside = False
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                finish()
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
    if not nets:
        raise SystemExit(f"rerouted: {path} has no NETS section or no net in it")
    return nets


def parse_net(text):
    """Split a net's statement into its pin list and its set of wires."""
    text = text.strip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    head, _, rest = text.partition(" + ")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    wires = Counter()
    routed = re.search(r"(?:^|\+ )(?:ROUTED|FIXED|COVER) (.*?)(?= \+ [A-Z]+ |$)", rest)
    if routed:
        for element in re.split(r"\s+NEW\s+", routed.group(1).strip()):
            wires[normalise(element)] += 1
    return pins, wires


def normalise(element):
    """Write out '*' coordinates of one wire element."""
    words = element.split()
    layer = words[0]
    points = []
    last = None
    for x, y in POINT.findall(element):
        if last is not None:
            x = last[0] if x == "*" else x
            y = last[1] if y == "*" else y
        last = (x, y)
        points.append(last)
    tail = POINT.sub("", " ".join(words[1:])).split()
    return (layer, tuple(points), tuple(tail))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    frozen = read_nets(sys.argv[1])
    eco = read_nets(sys.argv[2])
    routed = [name for name, (_, wires) in frozen.items() if wires]
    if not routed:
        raise SystemExit(f"rerouted: {sys.argv[1]} has no routed net")
    removed = [name for name in frozen if name not in eco]
    added = [name for name in eco if name not in frozen]
    same_pins = same_wires = pins_changed = pins_changed_same_wires = 0
    for name in frozen:
        if name not in eco:
            continue
        pins_a, wires_a = frozen[name]
        pins_b, wires_b = eco[name]
        if pins_a == pins_b:
            same_pins += 1
            if wires_a == wires_b:
                same_wires += 1
        else:
            pins_changed += 1
            if wires_a == wires_b:
                pins_changed_same_wires += 1
    kept = same_pins + pins_changed
    print(f"rerouted: {len(frozen)} nets in the frozen DEF, {len(eco)} in the ECO's; "
          f"{len(removed)} removed, {len(added)} added, {kept} in both")
    print(f"rerouted: {pins_changed} nets with changed pins, {pins_changed_same_wires} of them with the same wires")
    print(f"rerouted: {same_pins} nets with the same pins: {same_wires} with the same wires, "
          f"{same_pins - same_wires} with changed wires ({100.0 * (same_pins - same_wires) / same_pins:.2f}%)")


if __name__ == "__main__":
    main()
