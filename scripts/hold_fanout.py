#!/usr/bin/env python3
"""Where the hold cells on each port input stand against the input's fan-out."""

import collections
import re
import sys

from power_breakdown import OUTPUT_PINS, fail, read_netlist


def is_hold(instances, name):
    return name.startswith("hold") or instances[name][0].startswith("HB")


def output_net(instances, name):
    nets = [net for pin, net in instances[name][1].items() if pin in OUTPUT_PINS]
    if len(nets) != 1:
        fail(f"{name} has {len(nets)} outputs")
    return nets[0]


def main():
    if len(sys.argv) != 2:
        fail("usage: hold_fanout.py NETLIST")
    instances = read_netlist(sys.argv[1])
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append(name)

    # PORT INPUTS
    # Hold cells may stand between the port and its buffer, ahead of every load, or on the
    # buffer's output beside other loads, or in a chain that ends on one load.
    counts = collections.Counter()
    for name, (master, pins) in instances.items():
        if not name.startswith("input"):
            continue
        port = pins.get("A")
        ahead = 0
        while port in driver and is_hold(instances, driver[port]):
            port = instances[driver[port]][1]["A"]
            ahead += 1
        if port in driver:
            continue
        bus = re.sub(r"\[\d+\]$", "", port)
        net = output_net(instances, name)
        holds = [load for load in loads[net] if is_hold(instances, load)]
        others = [load for load in loads[net] if not is_hold(instances, load)]
        fanout = len(loads[net])
        if ahead:
            place = "ahead of the fan-out" if fanout > 1 else "ahead of one load"
        elif not holds:
            place = "no hold cell"
        elif others:
            place = "behind the fan-out"
        else:
            while len(loads[net]) == 1 and is_hold(instances, loads[net][0]):
                net = output_net(instances, loads[net][0])
            place = "ahead of one load" if len(loads[net]) == 1 else "ahead of the fan-out"
        counts[(bus, place)] += 1

    width = max(len(bus) for bus, _ in counts) + 2
    print(f"{'input':{width}}{'hold cells':24}nets")
    for (bus, place), count in sorted(counts.items()):
        print(f"{bus:{width}}{place:24}{count}")


if __name__ == "__main__":
    main()
