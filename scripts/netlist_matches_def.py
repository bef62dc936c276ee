#!/usr/bin/env python3
"""Check that a flat netlist holds exactly the cells of a DEF, fill, tap and decap cells aside.

The hand-off netlists leave out fill, decap and tap cells (flow/view_netlist.tcl), so those
masters are left out of the DEF's components here too. Names are compared without their
escapes. Prints PASS or FAIL with the counts and the first names that differ.

usage: netlist_matches_def.py NETLIST.v LAYOUT.def
"""
import fnmatch
import re
import sys

LEFT_OUT = ("FILLER*", "DECAP*", "TAPCELL*")


def netlist_cells(path):
    cells = {}
    for statement in open(path).read().split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def def_cells(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match and not any(fnmatch.fnmatch(match.group(2), p) for p in LEFT_OUT):
                cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, layout = netlist_cells(sys.argv[1]), def_cells(sys.argv[2])
    if not netlist or not layout:
        print(f"FAIL netlist_def: {len(netlist)} cells read from {sys.argv[1]}, "
              f"{len(layout)} from {sys.argv[2]}")
        sys.exit(1)
    missing = sorted(set(layout) - set(netlist))
    extra = sorted(set(netlist) - set(layout))
    masters = sorted(name for name in set(layout) & set(netlist) if layout[name] != netlist[name])
    if missing or extra or masters:
        print(f"FAIL netlist_def: {sys.argv[1]} differs from {sys.argv[2]}: {len(missing)} cells "
              f"missing {missing[:3]}, {len(extra)} not in the layout {extra[:3]}, "
              f"{len(masters)} of another master {masters[:3]}")
        sys.exit(1)
    print(f"PASS netlist_def: the {len(netlist)} cells of {sys.argv[1]} are those of {sys.argv[2]}")


if __name__ == "__main__":
    main()
