#!/usr/bin/env python3
"""Counts the wiring that differs between two routed DEFs, layer by layer.

usage: layer_changes.py BEFORE_DEF AFTER_DEF

Each net's routing is read as a set of wire segments (layer and end points, with the patches
that the router adds) and vias (name and place). A shape of a net that is in one DEF and not in
the other counts as removed or added on its layer; a via counts on its cut layer. Special nets
are compared the same way. For the run records of a metal-only ECO.
"""
import collections
import re
import sys

CUT = {f"VIA{level}{level + 1}": f"V{level}" for level in range(1, 9)}


def shapes(path):
    text = open(path).read()
    found = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}\n", text, re.M | re.S)
        if not match:
            sys.exit(f"{path}: no {section} section")
        for entry in re.findall(r"^    - .*?;\n(?=    - |\Z)", match.group(1), re.M | re.S):
            name = entry.split()[1]
            items = set()
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", entry)[1:]:
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                points = []
                x = y = None
                index = 1
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        x_word, y_word = words[index + 1], words[index + 2]
                        x = x if x_word == "*" else x_word
                        y = y if y_word == "*" else y_word
                        points.append((x, y))
                        index = words.index(")", index) + 1
                    elif word == "RECT":
                        items.add((layer, "rect", points[-1] if points else None, tuple(words[index + 2:index + 6])))
                        index += 7
                    elif re.match(r"^[A-Za-z_]\w*$", word) and word not in ("MASK", "SHAPE", "STRIPE", "FOLLOWPIN",
                                                                            "RING", "COREWIRE", "BLOCKRING", "IOWIRE",
                                                                            "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"):
                        items.add((CUT.get(word, word), "via", points[-1] if points else None))
                        index += 1
                    else:
                        index += 1
                if len(points) >= 2:
                    items.add((layer, "wire", tuple(points)))
            found[(section, name)] = items
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = shapes(sys.argv[1]), shapes(sys.argv[2])
    added = collections.Counter()
    removed = collections.Counter()
    nets = set()
    for key in set(before) | set(after):
        old, new = before.get(key, set()), after.get(key, set())
        if old != new:
            nets.add(key[1])
        for item in new - old:
            added[item[0]] += 1
        for item in old - new:
            removed[item[0]] += 1
    print(f"nets whose wiring differs: {len(nets)}")
    print(f"{'layer':8s} {'added':>8s} {'removed':>8s}")
    for layer in sorted(set(added) | set(removed), key=lambda name: (name[1:], name[0])):
        print(f"{layer:8s} {added[layer]:8d} {removed[layer]:8d}")


if __name__ == "__main__":
    main()
