#!/usr/bin/env python3
"""Write the part of a SPEF file that covers a given list of nets.

The header, name map and ports are copied whole; of the *D_NET sections only those of the listed
nets are kept. The ECO rounds read such a subset back after a repair, so that nets whose pins did
not change get their extracted parasitics again in place of the estimate that the repair gave
them when it resized one of their cells.

Usage: spef_subset.py INPUT.spef NETS.txt OUTPUT.spef
NETS.txt holds one net name a line. Names are compared without their escapes, since the SPEF
escapes the dots of flattened names that the database leaves bare.
The script fails when a listed net has no section in the input.
"""

import sys


def unescape(name):
    """A name without the backslashes that escape its special characters"""
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_subset.py INPUT.spef NETS.txt OUTPUT.spef")
    source, net_file, target = argv[1:]
    with open(net_file, encoding="utf-8") as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}
    names = {}
    found = set()
    kept = 0
    with open(source, encoding="utf-8") as spef, open(target, "w", encoding="utf-8") as out:
        section = "header"
        keep = True
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "name_map"
            elif line.startswith("*D_NET"):
                section = "net"
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_subset: cannot read the line: {line.rstrip()}")
                name = names.get(fields[1], unescape(fields[1]))
                keep = name in wanted
                if keep:
                    found.add(name)
                    kept += 1
            elif section == "name_map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1].strip())
                else:
                    section = "header"
            if section != "net" or keep:
                out.write(line)
    missing = wanted - found
    if missing:
        sys.exit(f"spef_subset: {len(missing)} listed nets have no section in {source}, "
                 f"for instance {sorted(missing)[:5]}")
    print(f"spef_subset: {kept} of the listed {len(wanted)} nets written to {target}")


if __name__ == "__main__":
    main(sys.argv)
