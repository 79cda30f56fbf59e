#!/usr/bin/env python3
"""Move load pins between cells in an extracted SPEF, for timing an ECO before it is routed.

A delay buffer that the ECO puts ahead of a cell's input pin takes that pin's place on the
routed net, beside the cell. Renaming the pin's node in the net's parasitics keeps the wire
delay and slew that the pin saw, where the new pin would otherwise sit on the driver.

Usage: spef_rename.py IN.spef RENAMES.tsv OUT.spef
RENAMES.tsv has one move a line: net, old cell, old pin, new cell, new pin, tab-separated,
with names as the database gives them. Every move must find its net and its node, or the
script stops with an error.
"""

import sys


def plain(name):
    """Return a name without SPEF escapes."""
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, renames_file, target = argv[1:]
    moves = []
    with open(renames_file) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"spef_rename: {renames_file}:{number}: {len(fields)} fields, not 5")
            moves.append(fields)

    # The name map, from plain names to indices
    index = {}
    with open(source) as file:
        in_map = False
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                        or line.startswith("*GROUND_NETS"):
                    break
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    index[plain(parts[1])] = parts[0]
    if not index:
        sys.exit(f"spef_rename: no name map in {source}")

    # The node tokens to replace in each net's section
    by_net = {}
    for net, old_cell, old_pin, new_cell, new_pin in moves:
        for name in (net, old_cell):
            if plain(name) not in index:
                sys.exit(f"spef_rename: {name} is not in the name map of {source}")
        old = f"{index[plain(old_cell)]}:{old_pin}"
        new = f"{new_cell}:{new_pin}"
        by_net.setdefault(index[plain(net)], {})[old] = new

    applied = set()
    with open(source) as file, open(target, "w") as out:
        current = None
        for line in file:
            if line.startswith("*D_NET "):
                current = by_net.get(line.split()[1])
                net_token = line.split()[1]
            elif line.startswith("*END"):
                current = None
            elif current is not None:
                tokens = line.split()
                if any(token in current for token in tokens):
                    for position, token in enumerate(tokens):
                        if token in current:
                            applied.add((net_token, token))
                            tokens[position] = current[token]
                    line = " ".join(tokens) + "\n"
            out.write(line)

    missing = [(net, old) for net, nodes in by_net.items() for old in nodes if (net, old) not in applied]
    if missing:
        sys.exit(f"spef_rename: {len(missing)} nodes not found, first {missing[0]}")
    print(f"spef_rename: {len(moves)} pins moved in {len(by_net)} nets")


if __name__ == "__main__":
    main(sys.argv)
