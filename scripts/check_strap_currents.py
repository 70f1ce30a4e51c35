#!/usr/bin/env python3
# Strap-end currents

import argparse
import csv
import math
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NUMBER = r"-?\d+(?:\.\d+)?"
STRAP_LINE = re.compile(rf"# strap (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")
STRAP_LAYER = "met5"
CUT_LAYER = "via4"

# The IR tool prints microns to four places against the feeds file's
# three, so 0.01 um is ample for matching a strap's centre line.
TOLERANCE = 0.01


class CheckError(Exception):
    pass


@dataclass
class Strap:
    net: str
    y: float
    width: float
    west: float
    east: float
    feeds: dict = field(default_factory=lambda: {"west": [], "east": []})


@dataclass
class End:
    net: str
    side: str
    strap: Strap
    x: float
    current: float = 0.0


def say(message):
    print(f"strap_currents: {message}", flush=True)


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def read_feeds(path):
    if not path.is_file():
        raise CheckError(f"feeds file {path} does not exist")
    text = path.read_text()

    # Parse the strap lines
    straps = []
    for line_number, line in enumerate(text.splitlines(), 1):
        if not re.match(r"#\s*strap\b", line):
            continue
        match = STRAP_LINE.fullmatch(line.rstrip())
        if not match:
            raise CheckError(f"{path} line {line_number} is not a valid strap line: {line.strip()}")
        net = match.group(1)
        y, width, west, east = (float(value) for value in match.groups()[1:])
        if width <= 0 or west >= east:
            raise CheckError(f"{path} line {line_number} gives an empty strap: {line.strip()}")
        if any(strap.net == net and abs(strap.y - y) <= TOLERANCE for strap in straps):
            raise CheckError(f"{path} line {line_number} repeats the {net} strap at y {y:.3f}")
        straps.append(Strap(net, y, width, west, east))
    if not straps:
        raise CheckError(f"{path} has no strap line")

    # Read the feed points
    try:
        table = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path} is not valid TOML: {error}")
    sources = table.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise CheckError(f"{path} has no [power.sources] table")
    points = {}
    for net, items in sources.items():
        if not isinstance(items, list) or not items:
            raise CheckError(f"{path}: the sources of {net} are not a list of points")
        for item in items:
            if not (isinstance(item, list) and len(item) == 3 and isinstance(item[0], str)
                    and number(item[1]) and number(item[2])):
                raise CheckError(f"{path}: {net} source {item!r} is not [layer, x, y]")
            points.setdefault(net, []).append((item[0], float(item[1]), float(item[2])))

    say(f"read {len(straps)} straps and {sum(len(items) for items in points.values())} "
        f"feed points of {', '.join(sorted(points))} from {path}")
    return straps, points


def assign_ends(straps, points):
    for net, items in sorted(points.items()):
        for layer, x, y in items:
            owners = []
            for strap in straps:
                if strap.net != net or abs(strap.y - y) > TOLERANCE:
                    continue
                if strap.west - TOLERANCE <= x <= strap.west + strap.width:
                    owners.append((strap, "west"))
                elif strap.east - strap.width <= x <= strap.east + TOLERANCE:
                    owners.append((strap, "east"))
                else:
                    raise CheckError(f"{net} feed point ({x:.3f}, {y:.3f}) lies on the strap at y {strap.y:.3f} "
                                     f"but not within {strap.width:.3f} um of either end")
            if not owners:
                raise CheckError(f"{net} feed point ({x:.3f}, {y:.3f}) is not at the end of any strap")
            if layer != STRAP_LAYER:
                raise CheckError(f"{net} feed point ({x:.3f}, {y:.3f}) is on {layer}, not {STRAP_LAYER}")
            strap, side = owners[0]
            strap.feeds[side].append(x)

    # Require one feed at each end
    ends = []
    for strap in straps:
        counts = {side: len(xs) for side, xs in strap.feeds.items()}
        if counts != {"west": 1, "east": 1}:
            raise CheckError(f"{strap.net} strap at y {strap.y:.3f} has {counts['west']} west and {counts['east']} east "
                             f"feed points, not one at each end")
        for side in ("west", "east"):
            ends.append(End(strap.net, side, strap, strap.feeds[side][0]))
    return ends


def read_currents(path):
    if not path.is_file():
        raise CheckError(f"current file {path} does not exist")
    nodes = {}
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path} does not start with the header {','.join(HEADER)}")
        for row in reader:
            try:
                if len(row) != 7:
                    raise ValueError
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except ValueError:
                raise CheckError(f"{path} line {reader.line_num} cannot be parsed: {','.join(row)}")
            if not math.isfinite(current):
                raise CheckError(f"{path} line {reader.line_num} has current {row[6]}")
            rows += 1

            # Sum magnitudes at each node
            # All current at a source node flows the same way, into the grid
            # on VDD and out of it on VSS, because the source holds the supply
            # voltage. The sum of magnitudes is then the source's current
            # whatever sign the tool writes.
            for layer, x, y in (first, second):
                layer_nodes = nodes.setdefault(layer, {})
                layer_nodes[(x, y)] = layer_nodes.get((x, y), 0.0) + abs(current)
    if rows == 0:
        raise CheckError(f"{path} has no segment")
    say(f"read {rows} segments and {sum(len(layer) for layer in nodes.values())} nodes from {path}")
    return nodes


def find_end_currents(ends, points, ir_dir):
    for net in sorted(points):
        nodes = read_currents(ir_dir / f"{net}.current.csv").get(STRAP_LAYER, {})
        for end in (end for end in ends if end.net == net):

            # Take the outermost node on the strap's centre line
            # The IR tool widens each feed point into a source at the
            # strap's end and puts its node inside it (3.2 um from the west
            # edge and 8.1 um from the east edge on 6.4 um straps), so the
            # end's node is the strap's outermost met5 node. It must lie
            # within two strap widths of the edge.
            line = [(position, current) for position, current in nodes.items()
                    if abs(position[1] - end.strap.y) <= TOLERANCE
                    and end.strap.west - TOLERANCE <= position[0] <= end.strap.east + TOLERANCE]
            if not line:
                raise CheckError(f"{net} strap at y {end.strap.y:.3f} has no {STRAP_LAYER} node in {net}.current.csv")
            if end.side == "west":
                node = min(line, key=lambda item: item[0][0])
                distance = node[0][0] - end.strap.west
            else:
                node = max(line, key=lambda item: item[0][0])
                distance = end.strap.east - node[0][0]
            if distance > 2 * end.strap.width:
                raise CheckError(f"{net} {end.side} end of the strap at y {end.strap.y:.3f} has its outermost "
                                 f"{STRAP_LAYER} node {distance:.3f} um from the edge, farther than two strap widths")
            candidates = [node]
            end.current = candidates[0][1] * 1000.0


def read_tlef(path):
    if not path.is_file():
        raise CheckError(f"technology LEF {path} does not exist")
    text = re.sub(r"#[^\n]*", "", path.read_text())
    layers = {match.group(1): match.group(2) for match in
              re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S)}

    def value(layer, pattern, name):
        if layer not in layers:
            raise CheckError(f"{path} has no LAYER {layer}")
        found = re.findall(rf"^\s*{pattern}\s*;", layers[layer], re.M)
        if not found:
            raise CheckError(f"{path} has no {name} for LAYER {layer}")
        if len(found) > 1:
            raise CheckError(f"{path} gives {name} {len(found)} times for LAYER {layer}")
        values = found[0] if isinstance(found[0], tuple) else (found[0],)
        return max(float(item) for item in values)

    # Take the larger overhang if the two differ, which can only lower the cut count
    rules = {
        "strap_density": value(STRAP_LAYER, r"DCCURRENTDENSITY\s+AVERAGE\s+(\d+\.?\d*)", "DCCURRENTDENSITY AVERAGE"),
        "cut_rating": value(CUT_LAYER, r"DCCURRENTDENSITY\s+AVERAGE\s+(\d+\.?\d*)", "DCCURRENTDENSITY AVERAGE"),
        "cut": value(CUT_LAYER, r"WIDTH\s+(\d+\.?\d*)", "WIDTH"),
        "spacing": value(CUT_LAYER, r"SPACING\s+(\d+\.?\d*)", "SPACING"),
        "enclosure": value(CUT_LAYER, r"ENCLOSURE\s+ABOVE\s+(\d+\.?\d*)\s+(\d+\.?\d*)", "ENCLOSURE ABOVE"),
    }
    if rules["cut_rating"] <= 0 or rules["cut"] <= 0:
        raise CheckError(f"{path} gives {CUT_LAYER} a zero rating or width")
    say(f"{STRAP_LAYER} {rules['strap_density']:g} mA/um; {CUT_LAYER} {rules['cut_rating']:g} mA a cut, "
        f"cut {rules['cut']:g} um, spacing {rules['spacing']:g} um, {STRAP_LAYER} enclosure {rules['enclosure']:g} um "
        f"(from {path})")
    return rules


def cuts_across(width, rules):
    room = width - 2 * rules["enclosure"] - rules["cut"]
    if room < -1e-9:
        return 0

    # Round before the floor so that an exact fit is not lost to float error
    return math.floor(round(room / (rules["cut"] + rules["spacing"]), 9)) + 1


def main():
    parser = argparse.ArgumentParser(description="Check the current at each strap end against the met5 and via4 ratings.")
    parser.add_argument("--feeds", type=Path, required=True)
    parser.add_argument("--ir", type=Path, required=True)
    parser.add_argument("--tlef", type=Path, required=True)
    parser.add_argument("--ring-cuts", type=int, default=3)
    parser.add_argument("--table", type=Path)
    arguments = parser.parse_args()

    try:
        # Remove an old table first so that a failed run cannot leave it behind
        if arguments.table and arguments.table.exists():
            arguments.table.unlink()

        if arguments.ring_cuts < 1:
            raise CheckError(f"--ring-cuts must be at least 1, not {arguments.ring_cuts}")
        rules = read_tlef(arguments.tlef)
        straps, points = read_feeds(arguments.feeds)
        ends = assign_ends(straps, points)
        find_end_currents(ends, points, arguments.ir)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        say(f"FAIL {error}")
        return 1

    # Rate each end
    rows = []
    over = []
    for end in sorted(ends, key=lambda end: (end.net, end.strap.y, end.side != "west")):
        width = end.strap.width
        strap_rating = rules["strap_density"] * width
        via_rating = arguments.ring_cuts * cuts_across(width, rules) * rules["cut_rating"]
        cuts = math.ceil(round(end.current / rules["cut_rating"], 9))
        flags = [name for name, rating in (("strap", strap_rating), ("via4", via_rating)) if end.current > rating]
        if flags:
            over.append((end, flags, strap_rating, via_rating))
        rows.append((end, cuts, strap_rating, via_rating, flags))

    # Print the table
    print(f"{'net':<5} {'side':<5} {'y_um':>10} {'width_um':>9} {'current_ma':>11} {'via4_cuts':>9}  rating")
    for end, cuts, strap_rating, via_rating, flags in rows:
        verdict = "over " + " and ".join(flags) if flags else "within"
        print(f"{end.net:<5} {end.side:<5} {end.strap.y:>10.3f} {end.strap.width:>9.3f} {end.current:>11.3f} {cuts:>9}  {verdict}")

    if arguments.table:
        arguments.table.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "side", "y_um", "width_um", "current_ma", "via4_cuts"])
            for end, cuts, *_ in rows:
                writer.writerow([end.net, end.side, f"{end.strap.y:.3f}", f"{end.strap.width:.3f}", f"{end.current:.3f}", cuts])
        say(f"wrote {len(rows)} ends to {arguments.table}")

    # Summarize each net
    for net in sorted(points):
        net_rows = [row for row in rows if row[0].net == net]
        total = sum(row[0].current for row in net_rows)
        end, cuts, strap_rating, via_rating, _ = max(net_rows, key=lambda row: row[0].current)
        across = cuts_across(end.strap.width, rules)
        say(f"{net} {len(net_rows) // 2} straps, {len(net_rows)} ends, {total:.3f} mA in all")
        say(f"{net} largest end {end.current:.3f} mA ({end.side} end of the strap at y {end.strap.y:.3f}, {cuts} via4 cuts); "
            f"strap {strap_rating:.3f} mA ({rules['strap_density']:g} mA/um x {end.strap.width:.3f} um); "
            f"via4 array {via_rating:.3f} mA ({arguments.ring_cuts} x {across} cuts x {rules['cut_rating']:g} mA)")

    if over:
        named = "; ".join(f"{end.net} {end.side} end at y {end.strap.y:.3f} carries {end.current:.3f} mA, over "
                          + " and ".join(f"{name} {rating:.3f} mA" for name, rating in
                                         (("strap", strap_rating), ("via4", via_rating)) if name in flags)
                          for end, flags, strap_rating, via_rating in over)
        say(f"FAIL {len(over)} of {len(rows)} ends over their rating: {named}")
        return 1
    largest = max(rows, key=lambda row: row[0].current)[0]
    say(f"PASS every one of {len(rows)} ends within its strap and via4 ratings, "
        f"largest {largest.current:.3f} mA ({largest.net} {largest.side} end at y {largest.strap.y:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
