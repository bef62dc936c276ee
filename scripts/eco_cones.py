#!/usr/bin/env python3
"""Fan-in cones of an ECO's registers in a flat gate-level netlist, as a Tcl patch description.

Reads the netlist synthesized from the patched RTL and the names of the registers whose next
state the patch changes (eco/changed_registers.txt, one glob pattern a line), and finds the
registers that the patch adds itself as those of the new netlist that the layout lacks (the
layout's register names, one a line, are given). From each such register's D pin it walks back
through combinational cells to the cone's leaves: register outputs, input ports, macro outputs
and kept kit cells that the layout still has. Tie cells join the cone. The Tcl file lists

  eco_cells     {name master {pin net ...}} for each cone cell
  eco_registers {name master new d_net qn_net} for each changed or added register
  eco_leaves    {net kind instance pin} for each net that the cone reads from the layout

with the new netlist's net names; the layout script maps leaves onto the database and gives every
other net a name of its own.
"""
import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "rdata_out", "H", "L"}
REGISTER_PREFIXES = ("DFF", "SDF")
LEAF_PREFIXES = ("ICG", "fakeregfile", "DLL", "DHL")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("changed", help="file of register name patterns whose next state changes")
parser.add_argument("layout_registers", help="file of the layout's register names, one a line")
parser.add_argument("tcl_out")
parser.add_argument("--summary", help="text file for the counts")
parser.add_argument("--layout-cells", help="file of the layout's cell names, one a line: a kept kit cell "
                    "that the layout no longer has (an inverter pair that the flow took out) joins the cone")
args = parser.parse_args()

text = open(args.netlist).read()
header_end = text.index(";")
inputs = set()
for match in re.finditer(r"\binput\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w]*)\s*;", text):
    if match.group(1):
        high, low = int(match.group(2)), int(match.group(3))
        for bit in range(min(high, low), max(high, low) + 1):
            inputs.add(f"{match.group(4)}[{bit}]")
    else:
        inputs.add(match.group(4))

name_pattern = r"(\\\S+|[A-Za-z_][\w$]*)"
instance_re = re.compile(r"^\s*([A-Za-z_][\w]*)\s+" + name_pattern + r"\s*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")

cells = {}
driver = {}
for match in instance_re.finditer(text, header_end):
    master, name, body = match.group(1), match.group(2), match.group(3)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\").strip()
    pins = {}
    for pin_match in pin_re.finditer(body):
        net = pin_match.group(2).strip().lstrip("\\").strip()
        pins[pin_match.group(1)] = net
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)

if not cells:
    sys.exit("FAIL eco cones: no cells read from " + args.netlist)

registers = {name for name, (master, _) in cells.items() if master.startswith(REGISTER_PREFIXES)}
layout_registers = {line.strip() for line in open(args.layout_registers) if line.strip()}
layout_cells = None
if args.layout_cells:
    layout_cells = {line.strip() for line in open(args.layout_cells) if line.strip()}
    if not layout_cells:
        sys.exit("FAIL eco cones: no cells read from " + args.layout_cells)
patterns = [line.split("#")[0].strip() for line in open(args.changed)]
patterns = [pattern for pattern in patterns if pattern]

added = sorted(registers - layout_registers)
changed = sorted(name for name in registers & layout_registers
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
unmatched = [pattern for pattern in patterns
             if not any(fnmatch.fnmatchcase(name, pattern) for name in registers & layout_registers)]
if unmatched:
    sys.exit("FAIL eco cones: changed register patterns that match no register: " + " ".join(unmatched))
missing = sorted(layout_registers - registers)
if missing:
    sys.exit(f"FAIL eco cones: {len(missing)} registers of the layout are not in the new netlist, "
             f"such as {missing[0]}; the patch would remove them, which this script does not do")

cone_cells = {}
leaves = {}
def walk(net):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in leaves or net in ("1'b0", "1'b1"):
            if net in ("1'b0", "1'b1"):
                sys.exit(f"FAIL eco cones: a constant {net} feeds the cone; expected tie cells")
            continue
        if net not in driver:
            if net in inputs:
                leaves[net] = ("port", net, "")
                continue
            sys.exit(f"FAIL eco cones: net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if master.startswith(REGISTER_PREFIXES):
            leaves[net] = ("register", name, pin)
            continue
        if master.startswith(LEAF_PREFIXES) or (name not in cone_cells and not name.startswith("_")
                                                and "._" not in name and not master.startswith("TIE")
                                                and (layout_cells is None or name in layout_cells)):
            # kit cells kept by name from the RTL (clamps, synchronizer stages) are leaves
            leaves[net] = ("cell", name, pin)
            continue
        if name in cone_cells:
            continue
        cone_cells[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)

for name in added + changed:
    master, pins = cells[name]
    if "D" not in pins:
        sys.exit(f"FAIL eco cones: register {name} has no D pin")
    walk(pins["D"])

def tcl_word(value):
    return "{" + value + "}"

with open(args.tcl_out, "w") as out:
    out.write(f"# Generated by scripts/eco_cones.py from {args.netlist}; do not edit\n")
    out.write("set eco_cells {\n")
    for name, (master, pins) in sorted(cone_cells.items()):
        pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        out.write(f"    {{{tcl_word(name)} {master} {{{pin_list}}}}}\n")
    out.write("}\nset eco_registers {\n")
    for name in added + changed:
        master, pins = cells[name]
        new = 1 if name in added else 0
        out.write(f"    {{{tcl_word(name)} {master} {new} {tcl_word(pins['D'])} {tcl_word(pins.get('QN', ''))}}}\n")
    out.write("}\nset eco_leaves {\n")
    for net, (kind, instance, pin) in sorted(leaves.items()):
        out.write(f"    {{{tcl_word(net)} {kind} {tcl_word(instance)} {tcl_word(pin)}}}\n")
    out.write("}\n")

summary = (f"eco cones: {len(added)} registers added, {len(changed)} changed, "
           f"{len(cone_cells)} cone cells, {len(leaves)} leaf nets "
           f"({sum(1 for leaf in leaves.values() if leaf[0] == 'register')} register outputs, "
           f"{sum(1 for leaf in leaves.values() if leaf[0] == 'port')} ports, "
           f"{sum(1 for leaf in leaves.values() if leaf[0] == 'cell')} kept cells)")
print(summary)
if args.summary:
    with open(args.summary, "w") as out:
        out.write(summary + "\n")
        out.write(f"cone_cells {len(cone_cells)}\nregisters_added {len(added)}\nregisters_changed {len(changed)}\n")
