#!/usr/bin/env python3
"""Standard cells of a routed netlist by group, port buffer, threshold voltage and hold need."""

import argparse
import collections
import hashlib
import re
import sys

from power_breakdown import (CLOCK_BUFFER_PREFIXES, CLOCK_PORTS, OUTPUT_PINS, PORT_PREFIXES, REPAIR_PREFIXES,
                             assign_units, read_netlist, table)

GROUPS = ("spare cells", "hold cells", "port buffers", "repair buffers", "clock tree", "scan flip-flops",
          "clock gates", "lockup latches", "logic")
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = ("R", "L", "SL")
MODE_ORDER = ("func", "shift", "capture")
CORNER_ORDER = ("SS", "TT", "FF")
MARGINS = (0.0, 5.0, 10.0)
MEMORY_OUTPUTS = {"rd_data"}                   # the memories' read port, a bus


def fail(message):
    print(f"cell_census: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
def read_sizes(paths):
    """Area in um2 of every macro in the cell LEFs."""
    sizes = {}
    for path in paths:
        macro = None
        found = 0
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["END"] and macro and words[1:] == [macro]:
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                try:
                    sizes[macro] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    fail(f"{path}: cannot read '{line.strip()}' of {macro}")
                found += 1
        if not found:
            fail(f"{path}: no macro sizes")
    return sizes


def check_statements(path):
    """Every statement of the module body must be a declaration or a cell, so that nothing is
    dropped without notice. Returns the instance count and the ports by direction."""
    text = open(path).read()
    start = text.find("module ")
    header_end = text.find(");", start)
    if start < 0 or header_end < 0:
        fail(f"{path}: no module header")
    statement = re.compile(r"\s+|(input|output|inout|wire)\b([^;]*);|endmodule\b|"
                           r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    ports = {"input": set(), "output": set()}
    count = 0
    position = header_end + 2
    while position < len(text):
        match = statement.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path} line {line}: cannot parse '{text[position:position + 60].splitlines()[0]}'")
        if match.group(1) in ports:
            ports[match.group(1)].add(match.group(2).split()[-1].lstrip("\\"))
        elif match.group(3):
            count += 1
        position = match.end()
    return count, ports


def read_layout(path, sizes):
    try:
        count, ports = check_statements(path)
        instances = read_netlist(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if count != len(instances):
        fail(f"{path}: {count} cell statements but {len(instances)} instances read (repeated names?)")
    cells = {}
    left_out = collections.Counter()
    for name, (master, pins) in instances.items():
        if master.startswith("ram_"):
            left_out["memories"] += 1
        elif master.startswith(LEFT_OUT):
            left_out["taps, fillers and decaps"] += 1
        elif master not in sizes:
            fail(f"{path}: no LEF size for {master} ({name})")
        else:
            cells[name] = master
    digest = hashlib.md5(open(path, "rb").read()).hexdigest()
    driver, loads = connect(instances)
    return {"path": path, "md5": digest, "instances": instances, "cells": cells, "ports": ports,
            "left_out": left_out, "driver": driver, "loads": loads}


def read_needs(paths, layout):
    """Slack and delay of each hold and delay cell by mode and corner."""
    needs = collections.defaultdict(dict)
    views = set()
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["cell", "master", "mode", "corner", "slack_ps", "delay_ps"]:
                fail(f"{path}: unexpected header {header}")
            rows = 0
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path} line {number}: {len(fields)} fields")
                cell, master, mode, corner, slack, delay = fields
                if layout["cells"].get(cell) != master:
                    fail(f"{path} line {number}: {cell} ({master}) is not in {layout['path']}")
                if (mode, corner) in needs[cell]:
                    fail(f"{path} line {number}: {cell} repeated for {mode} {corner}")
                try:
                    slack = None if slack == "untimed" else float(slack)
                    delay = float(delay) if delay else None
                except ValueError:
                    fail(f"{path} line {number}: slack '{fields[4]}' or delay '{fields[5]}'")
                needs[cell][(mode, corner)] = None if slack is None or delay is None else slack - delay
                views.add((mode, corner))
                rows += 1
        if not rows:
            fail(f"{path}: no cells")
    return needs, views


# GROUPS
def group_of(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith(PORT_PREFIXES):
        return "port buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if name.startswith(CLOCK_BUFFER_PREFIXES):
        return "clock tree"
    if master.startswith("SDF"):
        return "scan flip-flops"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("scan_lockup"):
        return "lockup latches"
    return "logic"


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not match or match.group(1) not in FLAVOURS:
        fail(f"cannot tell the threshold voltage of {master}")
    return match.group(1)


def bus_of(net):
    return re.sub(r"\[\d+\]$", "", net)


# HOLD CHAINS
def is_register(master):
    return master.startswith(("SDF", "DFF", "DLL", "ICG", "ram_"))


def passes_through(name):
    return name.startswith(("hold",) + PORT_PREFIXES)


def sink_name(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))


def connect(instances):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, connection in pins.items():
            for net in connection.strip("{}").split(","):
                net = net.strip().lstrip("\\").strip()
                if pin in OUTPUT_PINS or pin in MEMORY_OUTPUTS:
                    driver[net] = name
                elif net:
                    loads[net].append((name, pin))
    return driver, loads


def port_ahead(layout, net):
    """The input port behind a net, through port buffers and hold cells."""
    instances, driver = layout["instances"], layout["driver"]
    while net in driver and passes_through(driver[net]):
        net = instances[driver[net]][1].get("A")
    if net in driver:
        return None
    if bus_of(net) in layout["ports"]["input"]:
        return bus_of(net)
    return f"undriven {net}"


def chain_end(layout, name):
    """The register pins, logic and output port at the end of a chain of hold cells and port buffers."""
    instances, loads = layout["instances"], layout["loads"]
    registers = collections.defaultdict(set)
    logic = False
    port = None
    stack = [name]
    seen = {name}
    while stack:
        current = stack.pop()
        for pin, net in instances[current][1].items():
            if pin not in OUTPUT_PINS:
                continue
            if bus_of(net) in layout["ports"]["output"]:
                port = bus_of(net)
            elif not loads[net]:
                registers["unconnected"].add("-")
            for load, load_pin in loads[net]:
                if passes_through(load) and set(instances[load][1]) == {"A", "Y"}:
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
                elif is_register(instances[load][0]):
                    registers[sink_name(load)].add(load_pin)
                else:
                    logic = True
    return registers, logic, port


def trace_holds(layout):
    chains = {}
    for name in layout["cells"]:
        if not name.startswith("hold"):
            continue
        registers, logic, port_behind = chain_end(layout, name)
        if port_behind:
            sink, pin = f"port {port_behind}", "-"
        elif len(registers) == 1:
            sink, pins = next(iter(registers.items()))
            pin = ", ".join(sorted(pins))
        elif registers:
            banks = sorted(registers)
            sink = f"{banks[0]} and {len(banks) - 1} more"
            pin = ", ".join(sorted(set().union(*registers.values())))
        else:
            sink, pin = "logic", "-"
        if logic and sink != "logic":
            pin += " and logic"
        ahead = port_ahead(layout, layout["instances"][name][1].get("A"))
        if ahead and port_behind:
            port_group = f"{ahead} to {port_behind}"
        else:
            port_group = ahead or port_behind or "none"
        chains[name] = (sink, pin, port_group)
    return chains


def port_of_buffer(layout, name):
    port = port_ahead(layout, layout["instances"][name][1].get("A"))
    if not port:
        port = chain_end(layout, name)[2]
    return port or "none"


# HOLD NEEDS
def view_key(view):
    mode, corner = view
    return (MODE_ORDER.index(mode) if mode in MODE_ORDER else len(MODE_ORDER), mode,
            CORNER_ORDER.index(corner) if corner in CORNER_ORDER else len(CORNER_ORDER), corner)


def classify(entries, views, margin):
    """'needed' with the binding views, 'free', or 'unknown' when some view is untimed or missing."""
    timed = {view: value for view, value in entries.items() if value is not None}
    if timed:
        least = min(timed.values())
        if least < margin:
            # Shift and capture often give the same figure, so a tie names every view in it.
            return "needed", sorted((v for v in timed if timed[v] - least < 0.005), key=view_key)
    if len(timed) < len(views):
        return "unknown", None
    return "free", None


def beside_another(layout, name, subjects):
    """Whether a hold or delay cell drives, or is driven by, another one, so that the two share a slack."""
    pins = layout["instances"][name][1]
    if layout["driver"].get(pins.get("A")) in subjects:
        return True
    return any(load in subjects for load, _ in layout["loads"][pins.get("Y")])


# REPORT
def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def merged(headers, per_layout, labels, order=None):
    """One table with a block of columns per layout, rows over all layouts."""
    keys = []
    for rows in per_layout:
        keys += [key for key in rows if key not in keys]
    if order:
        keys.sort(key=order)
    width = len(headers[1])
    rows = []
    for key in keys:
        row = list(key) if isinstance(key, tuple) else [key]
        for values in per_layout:
            row += values.get(key, ["0"] * width)
        rows.append(row)
    columns = list(headers[0])
    for label in labels:
        columns += [f"{label} {heading}" for heading in headers[1]]
    return table(columns, rows)


def by_size(per_layout):
    def key(row):
        return (-max(float(rows.get(row, ["0"])[0].replace(",", "")) for rows in per_layout), row)
    return key


def section(title, body, note=""):
    text = f"\n{title}\n{'-' * len(title)}\n\n{body}"
    if note:
        text += f"\n{note}\n"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--needs", action="append", default=[])
    parser.add_argument("--compare")
    parser.add_argument("--compare-label")
    parser.add_argument("--compare-needs", action="append", default=[])
    args = parser.parse_args()
    if bool(args.compare) != bool(args.compare_label):
        fail("--compare and --compare-label go together")
    if args.compare_needs and not args.compare:
        fail("--compare-needs without --compare")
    if args.compare and bool(args.needs) != bool(args.compare_needs):
        fail("give the needs of both layouts or of neither")

    sizes = read_sizes(args.lef)
    layouts = [(args.label, args.netlist, args.needs)]
    if args.compare:
        layouts.append((args.compare_label, args.compare, args.compare_needs))
    labels = [label for label, _, _ in layouts]
    out = []
    loaded = []
    for label, path, needs_paths in layouts:
        layout = read_layout(path, sizes)
        layout["groups"] = {name: group_of(name, master) for name, master in layout["cells"].items()}
        layout["chains"] = trace_holds(layout)
        if needs_paths:
            layout["needs"], layout["views"] = read_needs(needs_paths, layout)
        loaded.append(layout)
        out.append(f"{label}: {path} (md5 {layout['md5']}), {len(layout['cells'])} standard cells")

    # by group
    group_rows = []
    for layout in loaded:
        cells = collections.Counter(layout["groups"].values())
        um2 = collections.Counter()
        for name, group in layout["groups"].items():
            um2[group] += sizes[layout["cells"][name]]
        total = sum(um2.values())
        rows = {group: [number(cells[group]), area(um2[group]), f"{100 * um2[group] / total:.2f}%"]
                for group in GROUPS}
        rows["total"] = [number(len(layout["cells"])), area(total), "100.00%"]
        group_rows.append(rows)
    left_out = "; ".join(
        f"{label}: " + (", ".join(f"{count} {kind}" for kind, count in sorted(layout["left_out"].items()))
                        or "none")
        for label, layout in zip(labels, loaded))
    out.append(section("Cells by group", merged((["group"], ["cells", "um2", "share"]), group_rows, labels),
                       "Memories, taps, fillers and decaps are not standard cells and are left out of every "
                       f"table ({left_out})."))

    # boundary cells
    boundary_rows = []
    for layout in loaded:
        instances = layout["instances"]
        counts = collections.Counter()
        um2 = collections.Counter()
        for name, master in layout["cells"].items():
            group = layout["groups"][name]
            kinds = []
            if group == "spare cells":
                kinds.append("spare flip-flops" if master.startswith("SDF") else "spare cells, other")
            if group == "logic" and master.startswith("DFF"):
                kinds.append("flip-flops without scan, in logic")
            if group == "port buffers" and name.startswith("port_buffer"):
                kinds.append("port_buffer cells")
                if instances[name][1].get("A") in CLOCK_PORTS:
                    kinds.append("port_buffer cells on clock ports")
            if group == "port buffers" and master.startswith(("HB", "DLY")):
                kinds.append("port buffers sized as delay cells")
            if group == "clock tree" and not name.startswith("clkbuf"):
                kinds.append("clock tree cells not named clkbuf")
            for kind in kinds:
                counts[kind] += 1
                um2[kind] += sizes[master]
        boundary_rows.append({kind: [number(counts[kind]), area(um2[kind])] for kind in counts})
    out.append(section("Cells at the group boundaries",
                       merged((["cells"], ["cells", "um2"]), boundary_rows, labels, order=lambda k: k)))

    # port buffers
    port_rows = []
    for layout in loaded:
        counts = collections.Counter()
        um2 = collections.Counter()
        for name, master in layout["cells"].items():
            if layout["groups"][name] != "port buffers":
                continue
            key = (master, port_of_buffer(layout, name))
            counts[key] += 1
            um2[key] += sizes[master]
        port_rows.append({key: [number(counts[key]), area(um2[key])] for key in counts})
    masters = [collections.Counter() for _ in loaded]
    for rows, layout in zip(masters, loaded):
        for name, master in layout["cells"].items():
            if layout["groups"][name] == "port buffers":
                rows[master] += 1
    master_rows = [{master: [number(count), area(count * sizes[master])] for master, count in rows.items()}
                   for rows in masters]
    out.append(section("Port buffers by master",
                       merged((["master"], ["cells", "um2"]), master_rows, labels, order=by_size(master_rows))))
    out.append(section("Port buffers by master and port",
                       merged((["master", "port"], ["cells", "um2"]), port_rows, labels,
                              order=lambda key: (key[0], by_size(port_rows)(key))),
                       "A port buffer's port is found through the hold cells and port buffers between them."))

    # threshold voltage
    vt_rows = []
    for layout in loaded:
        counts = collections.defaultdict(collections.Counter)
        for name, master in layout["cells"].items():
            flavour = flavour_of(master)
            counts[layout["groups"][name]][flavour] += 1
            counts["total"][flavour] += 1
        rows = {}
        for group in GROUPS + ("total",):
            cells = sum(counts[group].values())
            share = f"{100 * counts[group]['SL'] / cells:.2f}%" if cells else "-"
            rows[group] = [number(counts[group][f]) for f in FLAVOURS] + [share]
        vt_rows.append(rows)
    out.append(section("Threshold voltage by group",
                       merged((["group"], ["R", "L", "SL", "SLVT"]), vt_rows, labels),
                       "The SLVT column is the share of the group's own cells, and its total the share of "
                       "every standard cell."))

    # SLVT cells by unit
    unit_rows = []
    for layout in loaded:
        units = assign_units(layout["instances"])
        counts = collections.Counter()
        for name, master in layout["cells"].items():
            if flavour_of(master) == "SL":
                counts[(layout["groups"][name], units[name])] += 1
        unit_rows.append({key: [number(count)] for key, count in counts.items()})
    out.append(section("SLVT cells by group and unit",
                       merged((["group", "unit"], ["SLVT cells"]), unit_rows, labels,
                              order=lambda key: (GROUPS.index(key[0]), by_size(unit_rows)(key))),
                       "An unnamed cell is counted in the unit of the registers that it drives."))

    # SLVT cells by master
    master_rows = []
    for layout in loaded:
        counts = collections.Counter((layout["groups"][name], master) for name, master in layout["cells"].items()
                                     if flavour_of(master) == "SL")
        master_rows.append({key: [number(count)] for key, count in counts.items()})
    out.append(section("SLVT cells by group and master",
                       merged((["group", "master"], ["SLVT cells"]), master_rows, labels,
                              order=lambda key: (GROUPS.index(key[0]), by_size(master_rows)(key)))))

    # hold cells by sink, port group and master
    timed = all("needs" in layout for layout in loaded)
    if timed:
        views = loaded[0]["views"]
        for layout in loaded[1:]:
            if layout["views"] != views:
                fail("the layouts' needs cover different modes and corners")
        views = sorted(views, key=view_key)
    columns = ["cells", "um2"] + (["needed", "needed at 10 ps"] if timed else [])
    for title, headers, key_of in (
            ("Hold cells by sink", ["sink", "pins"], lambda layout, name: layout["chains"][name][:2]),
            ("Hold cells by port group", ["port group"], lambda layout, name: layout["chains"][name][2]),
            ("Hold cells by master", ["master"], lambda layout, name: layout["cells"][name])):
        rows_by_layout = []
        for layout in loaded:
            counts = collections.defaultdict(lambda: [0, 0.0, 0, 0])
            for name in layout["chains"]:
                entry = counts[key_of(layout, name)]
                entry[0] += 1
                entry[1] += sizes[layout["cells"][name]]
                if timed:
                    entries = layout["needs"].get(name, {})
                    entry[2] += classify(entries, views, 0.0)[0] == "needed"
                    entry[3] += classify(entries, views, 10.0)[0] == "needed"
            rows_by_layout.append({key: [number(entry[0]), area(entry[1])] + [number(n) for n in entry[2:len(columns)]]
                                   for key, entry in counts.items()})
        out.append(section(title, merged((headers, columns), rows_by_layout, labels, order=by_size(rows_by_layout))))
    if timed:
        out.append("\nA hold cell is needed where its slack less its own delay is under the margin (0 ps, or "
                   "10 ps) in some mode and corner.\n")

    # hold needs
    fixed = ["needed in no mode and corner", "untimed or missing, else not needed"]

    def binding_order(key):
        if key in fixed:
            return (1, fixed.index(key))
        return (0, view_key(tuple(key.split(" = ")[0].split())))

    if timed:
        binding_rows = []
        view_rows = []
        margin_rows = []
        for layout in loaded:
            subjects = {name for name, group in layout["groups"].items() if group == "hold cells"}
            subjects |= set(layout["needs"])
            binding = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
            per_view = collections.defaultdict(lambda: [0, 0])
            margins = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
            for name in subjects:
                master = layout["cells"][name]
                column = 0 if layout["groups"][name] == "hold cells" else 2
                entries = layout["needs"].get(name, {})
                state, tied = classify(entries, views, 0.0)
                key = " = ".join(" ".join(v) for v in tied) if state == "needed" else {
                    "free": "needed in no mode and corner", "unknown": "untimed or missing, else not needed"}[state]
                binding[key][column] += 1
                binding[key][column + 1] += sizes[master]
                if column == 0:
                    for view in views:
                        value = entries.get(view)
                        per_view[" ".join(view)][0] += value is not None and value < 0
                        per_view[" ".join(view)][1] += value is not None and value < 10
                for margin in MARGINS:
                    state, _ = classify(entries, views, margin)
                    rows = [(state, "")]
                    if state == "free" and beside_another(layout, name, subjects):
                        rows.append(("free", "beside"))
                    for row in rows:
                        margins[(margin,) + row][column] += 1
                        margins[(margin,) + row][column + 1] += sizes[master]
            binding_rows.append({key: [number(binding[key][0]), area(binding[key][1]), number(binding[key][2]),
                                       area(binding[key][3])] for key in set(binding) | set(fixed)})
            view_rows.append({key: [number(count) for count in counts] for key, counts in per_view.items()})
            rows = {}
            for margin in MARGINS:
                for state, extra, label in (("free", "", "needed nowhere"),
                                            ("free", "beside", "of which beside another"),
                                            ("unknown", "", "untimed or missing")):
                    entry = margins[(margin, state, extra)]
                    rows[(f"{margin:.0f} ps", label)] = [number(entry[0]), area(entry[1]), number(entry[2]),
                                                         area(entry[3])]
            margin_rows.append(rows)
        headers = ["hold cells", "hold um2", "delay port buffers", "port um2"]
        out.append(section("Hold cells needed in each mode and corner",
                           merged((["view"], ["needed", "needed at 10 ps"]), view_rows, labels,
                                  order=lambda key: view_key(tuple(key.split()))),
                           "A hold cell is counted in every view where its slack less its own delay is under "
                           "the margin."))
        out.append(section("Hold need by binding mode and corner",
                           merged((["binding view"], headers), binding_rows, labels, order=binding_order),
                           f"Views read: {', '.join(' '.join(v) for v in views)}. A cell is needed in a view "
                           "where its slack less its own delay is under 0 ps, and binds in the view with the "
                           "least, or in every view that ties for it. An untimed view, or one missing from the "
                           "tables, never counts as a pass."))
        out.append(section("Hold cells needed nowhere, by margin",
                           merged((["margin", "cells"], headers), margin_rows, labels),
                           "\"Needed nowhere\" is slack less delay at least the margin in every view, for the "
                           "cell alone. A cell beside another hold or delay cell shares its slack with it, so "
                           "the two may not both go. \"Untimed or missing\" cells pass the margin where timed "
                           "but lack a figure in some view."))
    print("\n".join(out))


if __name__ == "__main__":
    main()
