#!/usr/bin/env python3
"""Maps ECO 2's gates (eco/eco2/gates.tsv) onto free spare cells of the routed layout.

Each gate takes the nearest unused spare of its cell in a group on its supply, measured from its
anchor instance. Writes the connections as a Tcl list for the layout's ECO step and the used
spares as a CSV.
"""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gates", required=True)
parser.add_argument("--netlist", required=True, help="routed netlist of the start layout")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start layout")
parser.add_argument("--tcl", required=True)
parser.add_argument("--csv", required=True)
parser.add_argument("--registers", required=True, help="spare flip-flop and RTL register, one pair a line")
args = parser.parse_args()

# Netlist: instance -> (cell, {pin: net}), net -> [(instance, pin)]
text = open(args.netlist).read()
body = text[text.index(");") + 2:]
cells, pins_of, members = {}, {}, {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
    cell, name, connections = match.groups()
    if cell in ("wire", "input", "output", "assign"):
        continue
    name = name.lstrip("\\")
    cells[name] = cell
    pins_of[name] = {}
    for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S):
        net = pin.group(2).strip().lstrip("\\").strip()
        pins_of[name][pin.group(1)] = net
        members.setdefault(net, []).append((name, pin.group(1)))

# Places from the DEF, in um
place = {}
in_components = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            place[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)

# Free spares by cell and supply: the groups in PD_SW stand under u_banks_sw
free = {}
supply_of = {}
for name in sorted(place):
    match = re.fullmatch(r"(u_banks_sw\.)?u_spares\.g\d+_(\w+?)\d", name)
    if not match or cells.get(name) is None:
        continue
    cell = cells[name].split("_ASAP7")[0]
    supply = "sw" if match.group(1) else "ao"
    supply_of[name] = "VDD_SW" if match.group(1) else "VDD"
    if cell != "TIELOx1":
        free.setdefault((cell, supply), []).append(name)

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])

def existing(reference):
    instance, pin = reference.rsplit("/", 1)
    net = pins_of.get(instance, {}).get(pin)
    if net is None:
        sys.exit(f"FAIL eco2 spares: no net on {reference} in the start netlist")
    return net

operations, used, registers = [], [], []
for line in open(args.gates):
    line = line.rstrip("\n")
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if fields[0] == "register":
        registers.append(fields[1:3])
        continue
    if fields[0] == "rewire":
        instance, pin = fields[1].rsplit("/", 1)
        existing(fields[1])
        operations.append(["rewire", instance, pin, fields[2]])
        continue
    gate, cell, anchor, supply = fields[:4]
    if anchor not in place:
        sys.exit(f"FAIL eco2 spares: anchor {anchor} of {gate} is not placed")
    candidates = free.get((cell, supply), [])
    if not candidates:
        sys.exit(f"FAIL eco2 spares: no free {cell} on {supply} for {gate}")
    spare = min(candidates, key=lambda name: (distance(place[name], place[anchor]), name))
    candidates.remove(spare)
    connections = []
    for item in fields[4:]:
        pin, net = item.split(":", 1)
        connections.append([pin, existing(net[1:]) if net.startswith("=") else net])
    operations.append(["connect", spare, gate] + [item for pair in connections for item in pair])
    used.append((gate, spare, cell))

with open(args.tcl, "w") as handle:
    handle.write("# Written by scripts/eco2_spares.py from eco/eco2/gates.tsv\n")
    handle.write("set eco2_operations {\n")
    for operation in operations:
        handle.write("    {" + " ".join("{" + item + "}" for item in operation) + "}\n")
    handle.write("}\n")

with open(args.csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["gate", "instance", "cell", "x_um", "y_um", "supply"])
    for gate, spare, cell in used:
        writer.writerow([gate, spare, cell, f"{place[spare][0]:.3f}", f"{place[spare][1]:.3f}", supply_of[spare]])
spare_of = {gate: spare for gate, spare, _ in used}
with open(args.registers, "w") as handle:
    for gate, register in registers:
        if gate not in spare_of:
            sys.exit(f"FAIL eco2 spares: register {register} names no gate {gate}")
        handle.write(f"{spare_of[gate]}\t{register}\n")

groups = sorted({re.search(r"g(\d+)_", spare).group(1) for _, spare, _ in used})
print(f"eco2 spares: {len(used)} spares in groups {' '.join(groups)}")
