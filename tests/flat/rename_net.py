#!/usr/bin/env python3
# =============================================================================
# rename_net.py: a SPEF copy with one driven net renamed
# =============================================================================

"""Copies a SPEF and renames, in its name map, the first net that has one
driver, some loads and no port, so that read_spef finds no such net. Prints
the net's driver as INSTANCE/PIN, the name that an annotation report gives."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()

    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and re.match(r"\*\d+ ", line):
            index, name = line.split()
            names[index] = name
        elif in_map and line.startswith("*"):
            break

    # The first net, in file order, with plain names and exactly one driver
    chosen = None
    connections = []
    for line in lines:
        if line.startswith("*D_NET"):
            net = line.split()[1]
            connections = []
        elif line.startswith("*P ") or line.startswith("*I "):
            connections.append(line.split()[:3])
        elif line.startswith("*CAP") and connections is not None:
            drivers = [pin for kind, pin, direction in connections if kind == "*I" and direction == "O"]
            ports = [pin for kind, pin, direction in connections if kind == "*P"]
            loads = len(connections) - len(drivers) - len(ports)
            if len(drivers) == 1 and loads and not ports and re.fullmatch(r"\w+", names.get(net, "")):
                instance, _, pin = drivers[0].partition(":")
                if re.fullmatch(r"\w+", names.get(instance, instance)):
                    chosen = net
                    driver = f"{names.get(instance, instance)}/{pin}"
                    break
            connections = None
    if chosen is None:
        sys.exit(f"error: no net with one driver and plain names in {source}")

    renamed = f"{chosen} {names[chosen]}_renamed\n"
    with open(target, "w") as handle:
        for line in lines:
            if line.startswith(f"{chosen} "):
                handle.write(renamed)
            else:
                handle.write(line)
    print(driver)


if __name__ == "__main__":
    main()
