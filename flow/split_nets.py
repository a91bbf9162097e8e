#!/usr/bin/env python3
"""Nets whose extracted wires leave their pins in more than one piece, from a SPEF file."""

import sys


def split_nets(path):
    names = {}
    split = []
    section = None
    net = None
    pins = []
    edges = []

    def finish():
        if net is None or len(pins) < 2:
            return
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for left, right in edges:
            parent[root(left)] = root(right)
        if len({root(pin) for pin in pins}) > 1:
            split.append(names.get(net, net))

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                finish()
                net, pins, edges, section = words[1], [], [], None
            elif keyword == "*CONN":
                section = "conn"
            elif keyword in ("*CAP", "*INDUCT"):
                section = "cap"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                finish()
                net, section = None, None
            elif section == "names" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "conn" and keyword in ("*I", "*P"):
                pins.append(words[1])
            elif section == "res":
                if len(words) < 4:
                    raise ValueError(f"unreadable resistor line: {line.strip()}")
                edges.append((words[1], words[2]))
    if not names:
        raise ValueError(f"{path} has no name map")
    return [name.replace("\\", "") for name in split]


def main():
    spef, out = sys.argv[1], sys.argv[2]
    nets = split_nets(spef)
    with open(out, "w") as handle:
        for name in nets:
            handle.write(name + "\n")
    print(f"{len(nets)} nets whose extracted wires leave their pins in more than one piece"
          + (": " + ", ".join(nets[:10]) if nets else ""))


if __name__ == "__main__":
    main()
