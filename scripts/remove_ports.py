#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT PORT...")
    source, output, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    with open(source) as netlist:
        text = netlist.read()

    # PORT LIST
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {' '.join(sorted(missing))} in module {header.group(1)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {header.group(1)} (" + ",\n    ".join(kept) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    # DECLARATIONS
    # A removed output stays as a wire, so that the cells that drove it keep their net.
    for port in sorted(ports):
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, 1)
        if count != 1:
            sys.exit(f"{source}: {port} is not declared as an output")

    with open(output, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
