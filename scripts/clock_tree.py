#!/usr/bin/env python3
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((\s*\..*?)\);[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|\w+\s*)(?:\[\d+\])?)?\s*\)")
BUFFER = re.compile(r"^BUF\w*_ASAP7_75t_(L|R|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_PORT = "clk"


class TreeError(Exception):
    pass


def plain(net):
    """One spelling of a net or instance: an escaped name loses its closing
    space, and a bit select is kept apart by one space."""
    net = net.strip()
    if not net.startswith("\\"):
        return net
    name, _, select = net.partition(" ")
    return f"{name} {select.strip()}" if select.strip() else name


def find_tree(text):
    """Return the clock tree buffers as {instance: (input net, output net)} and
    each tree net's root as {tree net: root net}.

    A tree buffer is a buffer whose input is the clock port, a clock gate's
    output or another tree buffer's output. Its root is the first of those
    that is not a tree net, so the root is clk above the gates.
    """
    buffers = {}
    roots = {CLOCK_PORT}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        if GATE.match(cell):
            if "GCLK" not in pins:
                raise TreeError(f"clock gate {plain(name)} has no GCLK net")
            roots.add(pins["GCLK"])
        elif BUFFER.match(cell):
            if "A" not in pins or "Y" not in pins:
                raise TreeError(f"buffer {plain(name)} has no A or no Y net")
            buffers[plain(name)] = (pins["A"], pins["Y"])

    tree = {}
    found = True
    while found:
        found = False
        for source, target in buffers.values():
            if target not in tree and (source in roots or source in tree):
                tree[target] = tree.get(source, source)
                found = True
    return {name: nets for name, nets in buffers.items() if nets[1] in tree}, tree


if __name__ == "__main__":
    buffers, tree = find_tree(Path(sys.argv[1]).read_text())
    above = sum(1 for source, target in buffers.values() if tree[target] == CLOCK_PORT)
    print(f"{len(buffers)} clock tree buffers, {above} of them above the clock gates, {len(set(tree.values()))} roots")
