#!/usr/bin/env python3
"""Static IR drop of one supply net split by layer and via level, from the files of sign-off's ir check."""

import argparse
import collections
import csv
import heapq
import math
import re
import sys
from pathlib import Path

# Strap and pin widths of the top level (um), by layer
# The check's files give each segment's ends and current but not its width. M1 and M2 are the cell rails, M3 to M5
# the pads of the supply stacks, M6 the partitions' pins, M7 to M9 the top's straps.
WIDTHS = {"M1": 0.018, "M2": 0.018, "M3": 0.054, "M4": 0.054, "M5": 0.054, "M6": 0.288, "M7": 0.544,
          "M8": 1.6, "M9": 1.6}
LEVELS = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]


class InputError(Exception):
    pass


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise InputError(f"unknown layer {layer!r}")
    return int(match.group(1))


def read_script(path):
    """Supply voltage, resistances and feed boxes from the check's own script for the net."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and ohms and sources):
        raise InputError(f"{path}: no supply voltage, resistance table or feed points")
    pairs = re.findall(r'"(\w+)" "([0-9.eE+-]+)"', ohms.group(1))
    resistance = {layer: float(value) for layer, value in pairs}
    boxes = []
    for layer, *corners in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                      sources.group(1)):
        boxes.append((layer, *[int(value) / 1000 for value in corners]))
    if not resistance or not boxes:
        raise InputError(f"{path}: empty resistance table or feed point list")
    return float(volts.group(1)), resistance, boxes


def read_segments(path, resistance, widths):
    """Graph of the net: for each node, its neighbours with the segment's drop (current times resistance)."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
    graph = collections.defaultdict(list)
    with path.open(newline="") as channel:
        rows = csv.reader(channel)
        if next(rows, None) != header:
            raise InputError(f"{path}: header is not the check's segment header")
        count = 0
        for line, row in enumerate(rows, start=2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError(f"current {row[6]}")
                low, high = sorted([layer_number(first[0]), layer_number(second[0])])
                if low == high:
                    level = first[0]
                    length = abs(first[1] - second[1]) + abs(first[2] - second[2])
                    ohms = resistance[level] * length / widths[level]
                elif high == low + 1:
                    level = f"V{low}"
                    ohms = resistance[level]
                else:
                    raise ValueError(f"segment from {first[0]} to {second[0]}")
            except (ValueError, KeyError, InputError) as error:
                raise InputError(f"{path}:{line}: cannot read {','.join(row)!r} ({error})") from None
            drop = current * ohms
            graph[first].append((second, drop, current, level))
            graph[second].append((first, drop, current, level))
            count += 1
    if count == 0:
        raise InputError(f"{path}: no segments")
    return graph


def read_terminals(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    terminals = []
    with path.open(newline="") as channel:
        rows = csv.reader(channel)
        if next(rows, None) != header:
            raise InputError(f"{path}: header is not the check's voltage header")
        for line, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError(f"{len(row)} fields")
                terminals.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError as error:
                raise InputError(f"{path}:{line}: cannot read {','.join(row)!r} ({error})") from None
    if not terminals:
        raise InputError(f"{path}: no terminals")
    return terminals


def solve_drops(graph, boxes):
    """Drop of every node from the feed points.

    A node's drop is the smallest sum of segment drops over any path from a feed point. Along the path that the
    current takes every step is downhill, so for a solved network that sum is the node's own drop.
    """
    sources = [node for node in graph
               if any(node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1
                      for layer, x0, y0, x1, y1 in boxes)]
    if not sources:
        raise InputError("no node of the net lies on a feed point")
    drops = {node: 0.0 for node in sources}
    queue = [(0.0, node) for node in sources]
    while queue:
        drop, node = heapq.heappop(queue)
        if drop > drops[node]:
            continue
        for neighbour, step, _, _ in graph[node]:
            if drop + step < drops.get(neighbour, math.inf):
                drops[neighbour] = drop + step
                heapq.heappush(queue, (drop + step, neighbour))
    return drops


def terminal_node(graph, index, x, y, near):
    """A terminal's node: the M1 node at its pins, or a block's pin midpoint on a higher layer.

    The check merges nodes closer than its node pitch, so a block's midpoint may have been moved onto the node of a
    via beside it. For a block named on the command line (near), the nearest node within 0.1 um then stands for it.
    """
    for layer in ["M1"] + [f"M{number}" for number in range(2, 10)]:
        if (layer, x, y) in graph:
            return (layer, x, y)
    if not near:
        return None
    nodes = [(abs(node[1] - x) + abs(node[2] - y), node) for node in index.get((round(x, 1), round(y, 1)), [])
             if abs(node[1] - x) <= 0.1 and abs(node[2] - y) <= 0.1]
    return min(nodes)[1] if nodes else None


def node_index(graph):
    """Nodes from M6 up by position, 0.1 um buckets, each node in its own and the neighbouring buckets."""
    index = collections.defaultdict(list)
    for node in graph:
        if node[0] in ("M1", "M2", "M3", "M4", "M5"):
            continue
        for dx in (-0.1, 0, 0.1):
            for dy in (-0.1, 0, 0.1):
                index[(round(node[1] + dx, 1), round(node[2] + dy, 1))].append(node)
    return index


def trace(graph, drops, start):
    """Drop by level along the main current path from a node back to a feed point."""
    by_level = collections.defaultdict(float)
    path = [start]
    node = start
    while drops[node] > 0:
        upstream = [(current, neighbour, level) for neighbour, _, current, level in graph[node]
                    if drops[neighbour] < drops[node]]
        if not upstream:
            break
        _, neighbour, level = max(upstream)
        by_level[level] += drops[node] - drops[neighbour]
        node = neighbour
        path.append(node)
    return by_level, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", type=Path, help="the check's ir folder (NET.current.csv, NET.voltage.csv, NET.tcl)")
    parser.add_argument("net")
    parser.add_argument("--instance", action="append", default=[],
                        help="a block instance to list and trace, its terminal taken up to 0.1 um from a node")
    parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                        help="strap width of a layer, if not the table's")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest relative error of a block terminal's drop against the check's (default 0.05)")
    arguments = parser.parse_args()

    widths = dict(WIDTHS)
    for item in arguments.width:
        layer, _, value = item.partition("=")
        if layer not in widths:
            parser.error(f"--width {item}: unknown layer")
        widths[layer] = float(value)

    try:
        volts, resistance, boxes = read_script(arguments.ir_dir / f"{arguments.net}.tcl")
        graph = read_segments(arguments.ir_dir / f"{arguments.net}.current.csv", resistance, widths)
        terminals = read_terminals(arguments.ir_dir / f"{arguments.net}.voltage.csv")
        drops = solve_drops(graph, boxes)
    except InputError as error:
        print(f"ir_layers: {error}", file=sys.stderr)
        return 1

    supply = volts
    ground = arguments.net.upper() in {"VSS", "GND"}
    check_drop = {}
    matched = []
    blocks = []
    index = node_index(graph)
    for instance, x, y, voltage in terminals:
        node = terminal_node(graph, index, x, y, instance in arguments.instance)
        if node is None or node not in drops:
            continue
        drop = voltage if ground else volts - voltage
        check_drop[instance] = (drop, node)
        matched.append(drops[node] - drop)
        if node[0] not in ("M1", "M2") or instance in arguments.instance:
            blocks.append(instance)
    if not matched:
        print("ir_layers: no terminal of the voltage file lies on a node of the segment file", file=sys.stderr)
        return 1

    # Agreement with the check
    worst_name, worst_check = max(((name, voltage if ground else volts - voltage) for name, _, _, voltage in terminals),
                                  key=lambda item: item[1])
    print(f"{arguments.net}: supply {supply} V, {sum(len(v) for v in graph.values()) // 2} segments, "
          f"{len(matched)} of {len(terminals)} terminals on a node")
    print(f"reconstructed drop against the check's at those terminals: mean {1000 * sum(matched) / len(matched):+.2f}"
          f" mV, from {1000 * min(matched):+.2f} to {1000 * max(matched):+.2f} mV")
    failed = False
    print()
    print(f"{'block terminal':<16} {'check mV':>9} {'here mV':>8} {'% supply':>9}")
    for instance in sorted(blocks, key=lambda name: -check_drop[name][0]):
        drop, node = check_drop[instance]
        print(f"{instance:<16} {1000 * drop:9.2f} {1000 * drops[node]:8.2f} {100 * drop / supply:9.2f}")
        if abs(drops[node] - drop) > arguments.tolerance * drop:
            failed = True

    # Main current path of the worst terminal on a node and of any asked for
    worst = max(check_drop, key=lambda name: check_drop[name][0])
    for instance in dict.fromkeys([worst] + arguments.instance):
        if instance not in check_drop:
            print(f"ir_layers: {instance} has no terminal on a node", file=sys.stderr)
            return 1
        drop, node = check_drop[instance]
        by_level, path = trace(graph, drops, node)
        print()
        print(f"{instance}: {1000 * drop:.2f} mV in the check, {1000 * drops[node]:.2f} mV here, "
              f"from the feed point at ({path[-1][1]:.3f}, {path[-1][2]:.3f}) on {path[-1][0]}")
        print(f"{'level':<6} {'mV':>7} {'% supply':>9}")
        for level in LEVELS:
            if level in by_level:
                print(f"{level:<6} {1000 * by_level[level]:7.2f} {100 * by_level[level] / supply:9.2f}")
        print(f"{'total':<6} {1000 * sum(by_level.values()):7.2f} {100 * sum(by_level.values()) / supply:9.2f}")

    # Worst node of each layer
    print()
    print(f"{'layer':<6} {'worst mV':>9}  node")
    for layer in [level for level in LEVELS if level.startswith("M")]:
        nodes = [node for node in drops if node[0] == layer]
        if nodes:
            node = max(nodes, key=drops.get)
            print(f"{layer:<6} {1000 * drops[node]:9.2f}  ({node[1]:.3f}, {node[2]:.3f})")

    if failed:
        print(f"ir_layers: a block terminal's drop is more than {100 * arguments.tolerance:.0f}% off the check's; "
              "the widths do not describe this grid", file=sys.stderr)
        return 1
    print(f"\nworst in the check: {1000 * worst_check:.2f} mV ({100 * worst_check / supply:.2f}% of {supply} V) "
          f"at {worst_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
