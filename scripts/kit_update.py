#!/usr/bin/env python3
# Kit update

import argparse
import fnmatch
import os
import re
import sys


class KitError(Exception):
    pass


def liberty_cells(text):
    return re.findall(r'(?m)^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)', text)


def routing_layers(tech_lef):
    with open(tech_lef) as handle:
        text = handle.read()
    layers = []
    for name, body in re.findall(r"(?ms)^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append(name)
    if not layers:
        raise KitError(f"{tech_lef} names no routing layer")
    return layers


# Mark the banned cells dont_use
# The cells stay in the files: the ECO times the frozen database, which
# still holds them, and sign-off reads the synthesised netlist, which holds
# clkbuf_1 and clkinv_1, through the same Liberty.
def update_liberty(path, output, banned):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    marked = 0
    updated = []
    for line in lines:
        updated.append(line)
        found = re.match(r'\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', line)
        if found and found.group(1) in banned:
            indent = re.match(r"\s*", line).group(0)
            updated.append(f"{indent}    dont_use : true;\n")
            marked += 1
    if marked != len(banned):
        raise KitError(f"{path}: marked {marked} of {len(banned)} banned cells")
    with open(output, "w") as handle:
        handle.writelines(updated)
    print(f"kit_update: {os.path.basename(output)}: {marked} cells marked dont_use")


# Scale the coupling and fringe columns of the target layers' tables
# OpenRCX numbers its layers from the lowest routing layer up, and RESOVER
# tables hold resistance only.
def update_rules(path, output, layers, targets, scale):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    count = re.search(r"(?m)^LayerCount\s+(\d+)", "".join(lines))
    if not count:
        raise KitError(f"{path}: no LayerCount, so its layers cannot be found")
    if int(count.group(1)) != len(layers):
        raise KitError(f"{path}: LayerCount {count.group(1)}, but the technology has {len(layers)} routing layers")
    indexes = {layers.index(name) + 1: name for name in targets}
    scaled = {index: 0 for index in indexes}
    layer = None
    resistance_only = False
    in_table = False
    updated = []
    for line in lines:
        words = line.split()
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            layer = int(header.group(1))
            resistance_only = header.group(2) == "RESOVER"
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and layer in indexes and not resistance_only and len(words) == 4:
            values = [float(word) for word in words]
            values[1] *= scale
            values[2] *= scale
            line = " ".join(f"{value:.6g}" for value in values) + "\n"
            scaled[layer] += 1
        updated.append(line)
    missing = [f"{indexes[index]} (Metal {index})" for index, rows in scaled.items() if rows == 0]
    if missing:
        raise KitError(f"{path}: cannot find capacitance tables for {', '.join(missing)}")
    with open(output, "w") as handle:
        handle.writelines(updated)
    rows = ", ".join(f"{indexes[index]} {rows}" for index, rows in sorted(scaled.items()))
    print(f"kit_update: {os.path.basename(output)}: rows scaled by {scale}: {rows}")


# Scale the layer capacitance that the flow estimates with
def update_layer_rc(path, output, targets, scale):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    found = set()
    updated = []
    pattern = re.compile(r"(set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)")
    for line in lines:
        match = pattern.search(line)
        if match and match.group(2) in targets:
            value = float(match.group(3)) * scale
            line = line[:match.start(3)] + f"{value:.6g}" + line[match.end(3):]
            found.add(match.group(2))
        updated.append(line)
    missing = [name for name in targets if name not in found]
    if missing:
        raise KitError(f"{path}: no set_layer_rc capacitance for {', '.join(missing)}")
    with open(output, "w") as handle:
        handle.writelines(updated)
    print(f"kit_update: {os.path.basename(output)}: capacitance of {' '.join(targets)} scaled by {scale}")


def main():
    parser = argparse.ArgumentParser(description="Apply the kit update to copies of the kit's files.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ban", nargs="+", required=True, help="cell name patterns")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rules", nargs="+", required=True, help="OpenRCX rules files")
    parser.add_argument("--layer-rc", required=True, help="the flow's set_layer_rc script")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--scale", type=float, required=True)
    options = parser.parse_args()

    try:
        # Find the banned cells in every corner
        cells = None
        for path in options.liberty:
            with open(path) as handle:
                names = set(liberty_cells(handle.read()))
            if not names:
                raise KitError(f"{path} holds no cell")
            cells = names if cells is None else cells & names
        banned = {}
        for pattern in options.ban:
            matched = sorted(name for name in cells if fnmatch.fnmatchcase(name, pattern))
            if not matched:
                raise KitError(f"pattern {pattern} matches no cell of the Liberty files")
            banned[pattern] = matched
            print(f"kit_update: {pattern}: {len(matched)} cells: {' '.join(matched)}")
        every = sorted({name for names in banned.values() for name in names})
        print(f"kit_update: {len(every)} banned cells")

        # Check the layers before anything is written
        layers = routing_layers(options.tech_lef)
        unknown = [name for name in options.layers if name not in layers]
        if unknown:
            raise KitError(f"layers {' '.join(unknown)} are not routing layers of {options.tech_lef}")

        # Write the updated copies
        for folder in ("lib", "rules"):
            os.makedirs(os.path.join(options.out, folder), exist_ok=True)
        for path in options.liberty:
            update_liberty(path, os.path.join(options.out, "lib", os.path.basename(path)), set(every))
        for path in options.rules:
            update_rules(path, os.path.join(options.out, "rules", os.path.basename(path)),
                         layers, options.layers, options.scale)
        update_layer_rc(options.layer_rc, os.path.join(options.out, os.path.basename(options.layer_rc)),
                        options.layers, options.scale)
        with open(os.path.join(options.out, "banned.txt"), "w") as handle:
            for pattern, matched in banned.items():
                handle.write(f"{pattern} {' '.join(matched)}\n")
    except (KitError, OSError) as error:
        print(f"kit_update: FAIL {error}")
        return 1
    print(f"kit_update: PASS wrote the updated kit in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
