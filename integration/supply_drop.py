#!/usr/bin/env python3
"""Static drop of the trial's supply wires at the strap ends, from the network that the trial writes."""

import argparse
import sys

import numpy


def fail(message):
    sys.exit(f"supply drop: {message}")


def solve(path, current):
    resistors, feeds, sinks = [], set(), {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "resistor" and len(fields) == 4:
                resistors.append((fields[1], fields[2], float(fields[3])))
            elif fields[0] == "feed" and len(fields) == 2:
                feeds.add(fields[1])
            elif fields[0] == "sink" and len(fields) == 3:
                sinks[fields[1]] = fields[2]
            else:
                fail(f"line {number} of {path} reads {line.strip()!r}")
    if not feeds or not sinks:
        fail(f"{path} has {len(feeds)} feeds and {len(sinks)} sinks")

    # Nodes joined without resistance are one node
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, ohms in resistors:
        if ohms == 0.0:
            parent[root(first)] = root(second)
    grounded = {root(node) for node in feeds}
    every = {root(node) for first, second, _ in resistors for node in (first, second)}
    if not grounded <= every:
        fail(f"{path} has feeds on no wire")

    # Every node must reach a feed
    neighbours = {node: set() for node in every}
    for first, second, _ in resistors:
        neighbours[root(first)].add(root(second))
        neighbours[root(second)].add(root(first))
    seen, front = set(grounded), list(grounded)
    while front:
        for node in neighbours[front.pop()] - seen:
            seen.add(node)
            front.append(node)
    if seen != every:
        fail(f"{path} holds {len(every - seen)} nodes with no path to a feed")
    nodes = sorted(every - grounded)
    index = {node: position for position, node in enumerate(nodes)}

    # Drop from the feeds, with every feed held at zero
    conductance = numpy.zeros((len(nodes), len(nodes)))
    for first, second, ohms in resistors:
        if ohms == 0.0:
            continue
        if ohms < 0.0:
            fail(f"negative resistance between {first} and {second}")
        ends = [index.get(root(first)), index.get(root(second))]
        if ends[0] == ends[1]:
            continue
        for node in ends:
            if node is not None:
                conductance[node, node] += 1.0 / ohms
        if None not in ends:
            conductance[ends[0], ends[1]] -= 1.0 / ohms
            conductance[ends[1], ends[0]] -= 1.0 / ohms
    drawn = numpy.zeros(len(nodes))
    for node in sinks:
        if root(node) in grounded:
            fail(f"the end {sinks[node]} sits on a feed")
        drawn[index[root(node)]] += current / len(sinks)
    drop = numpy.linalg.solve(conductance, drawn)
    return {name: drop[index[root(node)]] for node, name in sinks.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", type=float, required=True, help="current of one rail in mA")
    parser.add_argument("--voltage", type=float, required=True, help="supply voltage in V")
    parser.add_argument("networks", nargs="+", help="supply_network_NET.tsv of each rail")
    args = parser.parse_args()

    for path in args.networks:
        drops = solve(path, args.current * 1e-3)
        worst = max(drops, key=drops.get)
        millivolts = drops[worst] * 1e3
        net = worst.split()[0]
        print(f"wrapper drop {net}: {millivolts:.2f} mV ({100 * drops[worst] / args.voltage:.3f}% of "
              f"{args.voltage:.2f} V) at {worst}, {args.current:g} mA over {len(drops)} ends")


if __name__ == "__main__":
    main()
