#!/usr/bin/env python3
"""Splices the routed changed nets of a spare-cell ECO into the DEF of its netlist step.

usage: splice_routes.py EDIT_DEF ROUTE_DEF NETS_LIST TOP_LAYER OUTPUT_DEF

EDIT_DEF holds every net as the start layout had it, except the changed nets, which have no
wires. ROUTE_DEF is the scratch session's DEF, in which only the changed nets are regular nets
with wires. Each changed net's entry in EDIT_DEF is replaced by its routed entry, which must
join the same pins, use no metal above TOP_LAYER and no via that EDIT_DEF does not define.
"""
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no NETS section")
    return match


def entries(body, path):
    found = {}
    for entry in re.findall(r"^    - .*?;\n(?=    - |\Z)", body, re.M | re.S):
        name = entry.split()[1]
        found[name] = entry
    if not found:
        sys.exit(f"{path}: no net in the NETS section")
    return found


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    edit_path, route_path, list_path, top_layer, output_path = sys.argv[1:]
    edit = open(edit_path).read()
    route = open(route_path).read()
    changed = [line.strip() for line in open(list_path) if line.strip() and not line.startswith("#")]
    if not changed:
        sys.exit(f"{list_path}: no changed net")

    top_level = int(top_layer.lstrip("M"))
    defined_vias = set(re.findall(r"^    - (\S+)", (re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", edit, re.M | re.S)
                                                     or re.match("()", "")).group(1), re.M))
    tech_vias = {f"VIA{level}{level + 1}" for level in range(1, 9)}

    edit_match = nets_section(edit, edit_path)
    edit_entries = entries(edit_match.group(2), edit_path)
    route_entries = entries(nets_section(route, route_path).group(2), route_path)

    spliced = {}
    for name in changed:
        key = name if name in edit_entries else name.replace("[", "\\[").replace("]", "\\]")
        if key not in edit_entries:
            sys.exit(f"{edit_path}: no net {name}")
        if key not in route_entries:
            sys.exit(f"{route_path}: no routed net {name}")
        old, new = edit_entries[key], route_entries[key]
        if "ROUTED" in old:
            sys.exit(f"{edit_path}: the changed net {name} still has wires")
        if pins(old) != pins(new):
            sys.exit(f"{name}: the routed net joins other pins than the netlist step's")
        if len(pins(new)) > 1 and "ROUTED" not in new:
            sys.exit(f"{name}: not routed")
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", new):
            if int(layer[1:]) > top_level:
                sys.exit(f"{name}: a wire on {layer}, above {top_layer}")
        for via in re.findall(r"\) (\S+)(?= |\n)", new):
            if via.startswith(("VIA", "via")) or via in defined_vias:
                level = re.match(r"VIA(\d)(\d)$", via)
                if level and int(level.group(2)) > top_level:
                    sys.exit(f"{name}: via {via} reaches above {top_layer}")
                if via not in tech_vias and via not in defined_vias:
                    sys.exit(f"{name}: via {via} is not defined in {edit_path}")
        spliced[key] = new

    body = edit_match.group(2)
    for key, new in spliced.items():
        body = body.replace(edit_entries[key], new, 1)
    output = edit[:edit_match.start(2)] + body + edit[edit_match.end(2):]
    with open(output_path, "w") as handle:
        handle.write(output)
    print(f"splice: {len(spliced)} routed nets into {output_path}")


if __name__ == "__main__":
    main()
