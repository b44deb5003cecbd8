#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ram_)")


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


def bits(width, name):
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip()[1:-1].split(":"))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        for kind, width, name in PORT.findall(text):
            (self.inputs if kind == "input" else self.outputs).update(bits(width, name))
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    nets = [word.strip() for word in net.strip("{} ").split(",")]
                    for index, bit_net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = bit_net.lstrip("\\")
                else:
                    pins[pin] = net.lstrip("\\")
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                direction = directions.get((cell, pin))
                if direction is None:
                    sys.exit(f"{path}: no direction for {cell}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        return {name for name, (cell, _) in self.cells.items() if SEQUENTIAL.match(cell)}


def port_driver_cell(netlist, port):
    """The cell behind an output port, looking through one port buffer."""
    driver = netlist.driver.get(port)
    if driver is None:
        return None, None
    cell, pins = netlist.cells[driver[0]]
    if cell.startswith("BUF"):
        source = netlist.driver.get(pins["A"])
        return driver[0], source
    return driver[0], driver


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eco_cone.py RELEASED_NETLIST PATCHED_NETLIST OUTPUT LEF...")
    released_path, patched_path, output_path = sys.argv[1:4]
    directions = read_directions(sys.argv[4:])
    released = Netlist(released_path, directions)
    patched = Netlist(patched_path, directions)
    if patched.inputs != released.inputs or patched.outputs != released.outputs:
        sys.exit("the patched netlist has other ports than the released one")

    # CHANGED REGISTERS AND OUTPUTS
    # Registers keep their names across synthesis runs, and gates and nets do not. The changed
    # registers are those that the released netlist lacks, and the changed outputs are those
    # that a tie cell drove before. A patch that changes the logic of a released register is
    # beyond this script, and structure cannot show one, since two synthesis runs give the
    # same register different gates and even different inputs. The equivalence checks of the
    # ECO database against the patched RTL then fail.
    old_registers = released.registers()
    new_registers = sorted(patched.registers() - old_registers)
    gone = sorted(old_registers - patched.registers())
    if gone:
        sys.exit(f"the patch removes registers, which this script does not handle: {gone[:5]}")
    changed_outputs = []
    for port in sorted(released.outputs):
        _, old_source = port_driver_cell(released, port)
        buffer, new_source = port_driver_cell(patched, port)
        old_tied = old_source is not None and released.cells[old_source[0]][0].startswith("TIE")
        new_tied = new_source is not None and patched.cells[new_source[0]][0].startswith("TIE")
        if old_tied and not new_tied:
            # The database keeps its port buffer, which takes the net ahead of the patched
            # netlist's own port buffer, or the port's net where it has none.
            if buffer is not None and patched.cells[buffer][0].startswith("BUF"):
                changed_outputs.append((port, patched.cells[buffer][1]["A"]))
            else:
                changed_outputs.append((port, port))
    if not new_registers and not changed_outputs:
        sys.exit("the netlists differ in no register and no tied output")

    # CONE
    # Gates are copied back to registers and input ports of the released design. A clock pin
    # keeps its clock, named by the released registers on the same clock net.
    copied = {}
    boundary = {}
    clocks = {}
    pending = [net for port, net in changed_outputs]
    for register in new_registers:
        cell, pins = patched.cells[register]
        copied[register] = (cell, pins)
        for pin, net in pins.items():
            if directions[(cell, pin)] != "OUTPUT":
                if pin == "CLK":
                    clocks[net] = sorted(name for name, pin_name in patched.loads.get(net, [])
                                         if pin_name == "CLK" and name in old_registers)
                    if not clocks[net]:
                        sys.exit(f"the clock of {register} reaches no released register")
                else:
                    pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in clocks:
            continue
        seen.add(net)
        if net in patched.inputs:
            boundary[net] = ("port", net)
            continue
        if net not in patched.driver:
            sys.exit(f"net {net} has no driver")
        name, pin = patched.driver[net]
        cell, pins = patched.cells[name]
        if name in old_registers:
            boundary[net] = ("register", f"{name} {pin}")
            continue
        if name in copied:
            continue
        if SEQUENTIAL.match(cell):
            sys.exit(f"{name} is a new register outside the changed set")
        copied[name] = (cell, pins)
        for other_pin, other_net in pins.items():
            if directions[(cell, other_pin)] != "OUTPUT":
                pending.append(other_net)

    # OUTPUT
    # One record a line: cell NAME MASTER, pin NAME PIN NET, boundary NET KIND REFERENCE,
    # clock NET REGISTER..., output PORT NET, register NAME.
    with open(output_path, "w") as out:
        out.write(f"# generated by scripts/eco_cone.py from {released_path} and {patched_path}\n")
        for register in new_registers:
            out.write(f"register {{{register}}}\n")
        for port, net in changed_outputs:
            out.write(f"output {{{port}}} {{{net}}}\n")
        for name in sorted(copied):
            cell, pins = copied[name]
            out.write(f"cell {{{name}}} {cell}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"pin {{{name}}} {pin} {{{net}}}\n")
        for net in sorted(boundary):
            kind, reference = boundary[net]
            words = " ".join(f"{{{word}}}" for word in reference.split(" "))
            out.write(f"boundary {{{net}}} {kind} {words}\n")
        for net in sorted(clocks):
            out.write(f"clock {{{net}}} " + " ".join(f"{{{name}}}" for name in clocks[net]) + "\n")
    gates = len(copied) - len(new_registers)
    print(f"eco cone: {len(new_registers)} registers, {len(changed_outputs)} outputs, {gates} gates, "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
