#!/usr/bin/env python3
"""Splice the wiring of rerouted nets from the ECO router's DEF into the edited DEF."""
import argparse
import re
import sys

CHECKED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRING_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
LAYER_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def fail(message):
    print(f"FAIL def_splice: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    with open(path, encoding="utf-8", newline="") as handle:
        return handle.readlines()


def sections(lines):
    """Each section's header index, end index and entries as {name: (first, last + 1)}."""
    found = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) >= 2 and words[0] in CHECKED_SECTIONS + ("VIAS",) and words[-1] == ";" \
                and lines[index].startswith(words[0]):
            name = words[0]
            header = index
            entries = {}
            order = []
            current = None
            index += 1
            while not lines[index].startswith(f"END {name}"):
                if index + 1 == len(lines):
                    fail(f"the {name} section has no end")
                if lines[index].lstrip().startswith("- "):
                    current = lines[index].split()[1]
                    if plain(current) in entries:
                        fail(f"{name} holds {current} twice")
                    entries[plain(current)] = [index, index + 1]
                    order.append(plain(current))
                elif current is not None:
                    entries[plain(current)][1] = index + 1
                index += 1
            found[name] = {"header": header, "end": index, "entries": entries, "order": order}
        index += 1
    for name in CHECKED_SECTIONS:
        if name not in found:
            fail(f"no {name} section")
    return found


def entry_text(lines, section, name):
    first, last = section["entries"][name]
    return lines[first:last]


def connections(text):
    head = WIRING_START.split(" ".join(text))[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wiring_layers(text, via_layers):
    """Layers that an entry's wiring touches, its vias counted by all their layers."""
    joined = " ".join(text)
    match = WIRING_START.search(joined)
    if match is None:
        return set()
    words = joined[match.start():].replace("(", " ").replace(")", " ").split()
    layers = set()
    for position, word in enumerate(words):
        if word in LAYER_KEYWORDS and position + 1 < len(words):
            layers.add(words[position + 1])
        elif word in via_layers:
            layers.update(via_layers[word])
    return layers


def lef_layers_and_vias(path):
    """Routing and cut layers from bottom to top, and the LEF's vias with their layers."""
    order = []
    vias = {}
    layer = None
    via = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer is not None:
            if words[1] in ("ROUTING", "CUT"):
                order.append(layer)
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif words[0] == "LAYER" and via is not None:
            vias[via].add(words[1])
        elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
            via = None
    return order, vias


def def_vias(lines, section):
    vias = {}
    for name in section["order"]:
        text = " ".join(entry_text(lines, section, name))
        layers = set(re.findall(r"\+\s*RECT\s+(\S+)", text))
        named = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if named:
            layers.update(named.groups())
        vias[name] = layers
    return vias


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--edited", required=True, help="DEF with the edited connections")
parser.add_argument("--routed", required=True, help="DEF written by the ECO routing session")
parser.add_argument("--nets", required=True, help="file of the rerouted nets, one a line")
parser.add_argument("--max-layer", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

edited = read_lines(args.edited)
routed = read_lines(args.routed)
edited_sections = sections(edited)
routed_sections = sections(routed)
with open(args.nets, encoding="utf-8") as handle:
    route_nets = list(dict.fromkeys(plain(line.strip()) for line in handle if line.strip()))
if not route_nets:
    fail(f"{args.nets} lists no net")

layer_order, lef_vias = lef_layers_and_vias(args.tech_lef)
if args.max_layer not in layer_order:
    fail(f"{args.max_layer} is not a routing layer of {args.tech_lef}")
allowed = set(layer_order[: layer_order.index(args.max_layer) + 1])
edited_vias = def_vias(edited, edited_sections["VIAS"]) if "VIAS" in edited_sections else {}
routed_vias = def_vias(routed, routed_sections["VIAS"]) if "VIAS" in routed_sections else {}
via_layers = {**lef_vias, **edited_vias, **routed_vias}

# The router must have moved no cell, pin or supply wire
for name in ("COMPONENTS", "PINS"):
    first = edited_sections[name]
    second = routed_sections[name]
    if edited[first["header"]:first["end"]] != routed[second["header"]:second["end"]]:
        fail(f"the {name} section of {args.routed} differs from {args.edited}")
for name in edited_sections["SPECIALNETS"]["order"]:
    if name not in routed_sections["SPECIALNETS"]["entries"]:
        fail(f"special net {name} is missing in {args.routed}")
    if entry_text(edited, edited_sections["SPECIALNETS"], name) != \
            entry_text(routed, routed_sections["SPECIALNETS"], name):
        fail(f"special net {name} differs between {args.edited} and {args.routed}")

# Nothing but the listed nets may carry regular wiring in the routed DEF
listed = set(route_nets)
for name in routed_sections["NETS"]["order"]:
    if name not in listed and WIRING_START.search(" ".join(entry_text(routed, routed_sections["NETS"], name))):
        fail(f"net {name} was routed in {args.routed}, but is not listed in {args.nets}")

# Each rerouted net: present in both, same pins, wired within the layers
replacements = {}
added_vias = []
for name in route_nets:
    for path, found in ((args.edited, edited_sections), (args.routed, routed_sections)):
        if name not in found["NETS"]["entries"]:
            fail(f"net {name} is missing in the NETS section of {path}")
    old = entry_text(edited, edited_sections["NETS"], name)
    new = entry_text(routed, routed_sections["NETS"], name)
    if connections(old) != connections(new):
        fail(f"net {name} has other pins in {args.routed} than in {args.edited}")
    if wiring_layers(old, via_layers) - allowed:
        fail(f"net {name} has wiring above {args.max_layer} in {args.edited}, which the splice would remove")
    if len(connections(new)) > 1 and not WIRING_START.search(" ".join(new)):
        fail(f"net {name} has no wiring in {args.routed}")
    above = wiring_layers(new, via_layers) - allowed
    if above:
        fail(f"net {name} uses {' '.join(sorted(above))} above {args.max_layer} in {args.routed}")
    words = " ".join(new).replace("(", " ").replace(")", " ").split()
    for word in words:
        if word in routed_vias and word not in lef_vias and word not in added_vias:
            if word not in edited_vias:
                added_vias.append(word)
            elif entry_text(edited, edited_sections["VIAS"], word) != \
                    entry_text(routed, routed_sections["VIAS"], word):
                fail(f"via {word} is defined differently in {args.edited} and {args.routed}")
    replacements[edited_sections["NETS"]["entries"][name][0]] = (name, new)

# Edited DEF line for line, with the rerouted nets' entries and any new via taken over
output = []
index = 0
vias_section = edited_sections.get("VIAS")
while index < len(edited):
    if vias_section and added_vias and index == vias_section["header"]:
        count = int(edited[index].split()[1]) + len(added_vias)
        output.append(f"VIAS {count} ;\n")
    elif vias_section and added_vias and index == vias_section["end"]:
        for via in added_vias:
            output.extend(entry_text(routed, routed_sections["VIAS"], via))
        output.append(edited[index])
    elif index in replacements:
        name, text = replacements[index]
        output.extend(text)
        index = edited_sections["NETS"]["entries"][name][1]
        continue
    else:
        output.append(edited[index])
    index += 1
if added_vias and not vias_section:
    fail(f"the rerouted nets use vias that {args.edited} does not define: {' '.join(added_vias)}")

# The result may differ from the edited DEF only in the rerouted nets
result_sections = sections(output)
for section in CHECKED_SECTIONS:
    before = edited_sections[section]
    after = result_sections[section]
    if before["order"] != after["order"] or edited[before["header"]] != output[after["header"]]:
        fail(f"the {section} section changed its entries")
    for name in before["order"]:
        if section == "NETS" and name in listed:
            continue
        if entry_text(edited, before, name) != entry_text(output, after, name):
            fail(f"{section} entry {name} changed")

with open(args.out, "w", encoding="utf-8", newline="") as handle:
    handle.writelines(output)
print(f"def_splice: {len(route_nets)} nets spliced into {args.out}"
      + (f", vias added: {' '.join(added_vias)}" if added_vias else ""))
