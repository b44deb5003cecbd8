#!/usr/bin/env python3
"""Power of a routed layout by group, unit, clock gate and register bank.

Reads the sign-off's instance power table and pin activity, the routed netlist, and a VCD of
the workload on the RTL, and writes the tables of the power breakdown as reStructuredText.
"""

import argparse
import collections
import re
import sys

CLOCK_BUFFER_PREFIXES = ("clkbuf", "clock_delay", "memory_clock", "clock_branch")
PORT_PREFIXES = ("input", "output", "port_buffer")
REPAIR_PREFIXES = ("rebuffer", "remap", "load_slew", "split")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_ROOTS = {"u_clk_core_mux": "clk_core", "u_clk_lnk_mux": "clk_lnk", "u_clk_fab_mux": "clk_fab"}
CLOCK_PORTS = set(CLOCK_ROOTS.values())


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                power = float(fields[5])
            except ValueError:
                fail(f"{path} line {number}: power '{fields[5]}'")
            table[fields[0]] = (fields[1], power)
    if not table:
        fail(f"{path}: no instances")
    return table


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path} line {number}: unparsed")
            name = match.group(1).replace("\\", "")
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: unparsed")
    return activity


def read_netlist(path):
    """Instances with their master and pin-to-net map."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in cell.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "endmodule"):
            continue
        name = name.lstrip("\\")
        instances[name] = (master, {p: n.strip().lstrip("\\").strip() for p, n in pin.findall(pins)})
    if len(instances) < 1000:
        fail(f"{path}: only {len(instances)} instances read")
    return instances


# CLOCK STRUCTURE
def is_clock_buffer(name):
    return name.startswith(CLOCK_BUFFER_PREFIXES)


def clock_sources(instances):
    """The gate or root above each clock pin of a register, through the tree's buffers."""
    driver = {}
    for name, (master, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS and net:
                driver[net] = name

    def source(net):
        seen = 0
        while net in driver and seen < 64:
            name = driver[net]
            master, pins = instances[name]
            if master.startswith("ICG"):
                return name.rsplit(".u_icg", 1)[0]
            for root, clock in CLOCK_ROOTS.items():
                if name.startswith(root):
                    return clock
            # the clock mux, flattened into a logic cell behind the clock's port buffer
            for pin_name, input_net in pins.items():
                if pin_name in OUTPUT_PINS or input_net not in driver:
                    continue
                port = instances[driver[input_net]][1].get("A")
                if port in CLOCK_PORTS:
                    return port
            if not (is_clock_buffer(name) or name.startswith(("hold", "port_buffer", "input"))):
                return f"other:{name}"
            net = pins.get("A")
            seen += 1
        return f"net:{net}"

    sources = {}
    for name, (master, pins) in instances.items():
        if "CLK" in pins and not master.startswith("ICG"):
            sources[name] = source(pins["CLK"])
        elif is_clock_buffer(name) and "A" in pins:
            sources[name] = source(pins["A"])
        elif master.startswith("ICG"):
            sources[name.rsplit(".u_icg", 1)[0] + "/gate"] = source(pins["CLK"])
    return sources


def root_of(gate, sources):
    while gate not in CLOCK_ROOTS.values():
        gate = sources.get(gate + "/gate", "")
        if not gate or gate.startswith(("other:", "net:")):
            return gate
    return gate


# GROUPS
def group_of(name, master):
    if master.startswith("ram_"):
        return "memories"
    if master.startswith("SDFH"):
        return "scan flip-flops"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("scan_lockup"):
        return "lockup latches"
    if is_clock_buffer(name):
        return "clock tree buffers"
    if name.startswith(PORT_PREFIXES):
        return "port buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if name.startswith("hold"):
        return "hold cells"
    if master.startswith(("DECAP", "FILLER", "TAPCELL")) or name.startswith(("spare_", "PHY_", "TAP_")):
        return "fill, taps and spares"
    return "logic"


def unit_of(name):
    match = re.match(r"(u_[a-z_]+?)(?:\.|$)", name)
    if match:
        return match.group(1)
    return None


def assign_units(instances):
    """Named cells by their name; unnamed ones by the registers and units that they drive."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name not in OUTPUT_PINS:
                loads[net].append(name)
    units = {}
    for name in instances:
        unit = unit_of(name)
        if unit:
            units[name] = unit
    for name, (master, pins) in instances.items():
        if name in units:
            continue
        frontier = [net for pin_name, net in pins.items() if pin_name in OUTPUT_PINS]
        seen = set()
        found = collections.Counter()
        for _ in range(12):
            following = []
            for net in frontier:
                for load in loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in units:
                        found[units[load]] += 1
                    else:
                        following += [n for p, n in instances[load][1].items() if p in OUTPUT_PINS]
            if found or not following:
                break
            frontier = following
        units[name] = found.most_common(1)[0][0] if found else "top level"
    return units


# REGISTER BANKS ON THE WORKLOAD
def bank_name(instance):
    base = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", base)


def vcd_keep_shares(path, banks, top_scope):
    """For each bank, the share of its clock's rising edges at which its value is unchanged."""
    wanted = {}       # vcd path -> bank
    for bank, clock in banks.items():
        wanted[f"{top_scope}.{bank}"] = (bank, clock)
    codes = collections.defaultdict(list)
    clock_codes = {}
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, reference = words[3], words[4]
                full = ".".join(scope + [reference])
                if full in wanted:
                    codes[code].append(wanted[full])
                if ".".join(scope) == top_scope and reference in CLOCK_ROOTS.values():
                    clock_codes[code] = reference
            elif words[0] == "$enddefinitions":
                break
        missing = set(wanted) - {f"{top_scope}.{b}" for entries in codes.values() for b, _ in entries}
        if missing:
            fail(f"{len(missing)} banks not in the VCD, such as {sorted(missing)[:3]}")
        value = {}
        clock_value = {}
        last = {}
        changes = collections.Counter()
        edges = collections.Counter()
        block = []

        def settle(block):
            rising = {clock_codes[c] for c, v in block if c in clock_codes and v == "1"
                      and clock_value.get(c) == "0"}
            for clock in rising:
                edges[clock] += 1
            if rising:
                for code, entries in codes.items():
                    for bank, clock in entries:
                        if clock in rising:
                            current = value.get(code)
                            if bank in last and last[bank] != current:
                                changes[bank] += 1
                            last[bank] = current
            for code, val in block:
                if code in clock_codes:
                    clock_value[code] = val
                if code in codes:
                    value[code] = val

        for line in handle:
            if line.startswith("#"):
                settle(block)
                block = []
            elif line[0] in "01xzXZ":
                block.append((line[1:].strip(), line[0]))
            elif line[0] in "bBrR":
                bits, code = line[1:].split()
                block.append((code, bits))
        settle(block)
    if not edges:
        fail("no clock edges in the VCD")
    shares = {}
    for bank, clock in banks.items():
        shares[bank] = 1.0 - changes[bank] / max(1, edges[clock] - 1)
    return shares, edges


# REPORT
def table(headers, rows):
    columns = list(zip(*([headers] + [[str(c) for c in row] for row in rows])))
    widths = [max(len(c) for c in column) for column in columns]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="chipkill_slice_tb.dut")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    instances = read_netlist(args.netlist)
    missing = [name for name in power if name not in instances and not power[name][0].startswith(
        ("DECAP", "FILLER", "TAPCELL"))]
    if missing:
        fail(f"{len(missing)} powered instances not in the netlist, such as {missing[:3]}")
    sources = clock_sources(instances)
    units = assign_units(instances)
    total = sum(p for _, p in power.values())

    # by group
    groups = collections.defaultdict(lambda: [0.0, 0])
    for name, (master, value) in power.items():
        group = groups[group_of(name, master)]
        group[0] += value
        group[1] += 1
    out = [f"Total: {total * 1e3:.3f} mW\n"]
    out.append("By group\n--------\n\n" + table(["group", "mW", "cells"], [
        (g, f"{v[0] * 1e3:.3f}", v[1]) for g, v in sorted(groups.items(), key=lambda i: -i[1][0])]))

    # by unit, with the flops apart
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, (master, value) in power.items():
        group = group_of(name, master)
        if group in ("fill, taps and spares", "memories"):
            continue
        unit = units.get(name, "top level")
        entry = by_unit[unit]
        if group == "scan flip-flops":
            entry[0] += value
            entry[3] += 1
        elif group in ("clock tree buffers", "clock gates"):
            entry[1] += value
        else:
            entry[2] += value
    out.append("\nBy unit\n-------\n\n" + table(["unit", "flip-flops mW", "flip-flops", "clock mW", "other mW",
                                                 "total mW"], [
        (u, f"{v[0] * 1e3:.3f}", v[3], f"{v[1] * 1e3:.3f}", f"{v[2] * 1e3:.3f}", f"{sum(v[:3]) * 1e3:.3f}")
        for u, v in sorted(by_unit.items(), key=lambda i: -sum(i[1][:3]))]))

    # clock gates
    flops = {name: sources[name] for name, (master, _) in instances.items()
             if master.startswith("SDFH") and name in sources and not name.startswith("spare_")}
    gate_rows = []
    gates = sorted({name.rsplit(".u_icg", 1)[0] for name, (m, _) in instances.items() if m.startswith("ICG")})
    for gate in gates:
        behind = [f for f, s in flops.items() if s == gate]
        buffers = [b for b, s in sources.items() if s == gate and is_clock_buffer(b) and b in power]
        enable = activity.get(f"{gate}.u_icg.ENA")
        clock_in = activity.get(f"{gate}.u_icg.CLK")
        clock_out = activity.get(f"{gate}.u_icg.GCLK")
        if None in (enable, clock_in, clock_out):
            fail(f"no activity for the pins of {gate}")
        passed = clock_out[0] / clock_in[0] if clock_in[0] else 0.0
        gate_rows.append((gate, f"{enable[1]:.3f}", f"{passed:.3f}", len(behind),
                          f"{sum(power[f][1] for f in behind) * 1e3:.3f}", len(buffers),
                          f"{sum(power[b][1] for b in buffers) * 1e3:.3f}"))
    out.append("\nClock gates\n-----------\n\n" + table(
        ["gate", "enable duty", "edges passed", "flip-flops", "flip-flops mW", "buffers", "buffers mW"],
        gate_rows))

    # edges
    root_toggles = {clock: activity[clock][0] for clock in CLOCK_ROOTS.values()}
    gated = [f for f, s in flops.items() if s in gates]
    unknown = [f for f, s in flops.items() if s not in gates and s not in root_toggles]
    if unknown:
        fail(f"{len(unknown)} flip-flops with no clock source found, such as {unknown[:3]}")
    delivered = offered = 0.0
    for flop, source in flops.items():
        root = root_of(source, sources) if source in gates else source
        clock = activity.get(f"{flop}.CLK")
        if clock is None:
            fail(f"no activity for {flop}.CLK")
        delivered += clock[0]
        offered += root_toggles[root]
    out.append(f"\nFlip-flops: {len(flops)}, behind a gate {len(gated)} ({100.0 * len(gated) / len(flops):.1f}%); "
               f"clock edges stopped by the gates: {100.0 * (1 - delivered / offered):.1f}%\n")

    # register banks
    banks = collections.defaultdict(list)
    for flop in flops:
        banks[bank_name(flop)].append(flop)
    bank_clocks = {}
    bank_gates = {}
    for bank, members in banks.items():
        found = {flops[f] for f in members}
        roots = {root_of(g, sources) if g in gates else g for g in found}
        if len(roots) != 1:
            fail(f"bank {bank} spans clocks {roots}")
        bank_clocks[bank] = roots.pop()
        bank_gates[bank] = ", ".join(sorted(g.split(".")[-1] if g in gates else "none" for g in found))
    shares, edges = vcd_keep_shares(args.vcd, bank_clocks, args.scope)
    ranked = sorted(banks.items(), key=lambda i: -sum(power[f][1] for f in i[1]))

    def bank_row(bank, members):
        mw = sum(power[f][1] for f in members) * 1e3
        passed = sum(activity[f"{f}.CLK"][0] for f in members) / (root_toggles[bank_clocks[bank]] * len(members))
        return (bank, bank_clocks[bank], bank_gates[bank], len(members), f"{mw:.3f}", f"{passed:.3f}",
                f"{shares[bank]:.3f}")

    headers = ["bank", "clock", "gate", "flip-flops", "mW", "edges passed", "keeps its value"]
    out.append("\nLargest register banks\n----------------------\n\nEdges in the workload: "
               + ", ".join(f"{c} {n}" for c, n in sorted(edges.items())) + "\n\n"
               + table(headers, [bank_row(b, m) for b, m in ranked[:args.top]]))
    out.append("\nBanks behind no gate\n--------------------\n\n" + table(
        headers, [bank_row(b, m) for b, m in ranked if bank_gates[b] == "none"]))
    print("\n".join(out))


if __name__ == "__main__":
    main()
