import argparse
import heapq
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np
import pandas as pd

SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
              "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2,
            "V8": 6.3}
# One strap width a layer, as the top's grid draws it. Each via counts as one cut, which over-reads
# the paths through the SRAMs' via arrays.
WIDTHS = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.048, "M5": 0.216, "M6": 0.288,
          "M7": 0.544, "M8": 1.6, "M9": 1.6}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                   "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"ir_layers: {message}", file=sys.stderr)
    sys.exit(1)


def read_csv(path, columns):
    if not path.is_file():
        fail(f"missing file {path}")
    try:
        table = pd.read_csv(path, on_bad_lines="error")
    except (pd.errors.ParserError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")
    if list(table.columns) != columns:
        fail(f"{path}: header {list(table.columns)} is not {columns}")
    numeric = [column for column in columns if "location" in column or column in ("Voltage", "Current")]
    for column in numeric:
        values = pd.to_numeric(table[column], errors="coerce")
        bad = values.isna()
        if bad.any():
            fail(f"{path}: line {int(np.argmax(bad.to_numpy())) + 2} has no number in {column}")
        table[column] = values
    if table.empty:
        fail(f"{path}: no rows")
    return table


def read_sources(path, net):
    if not path.is_file():
        fail(f"missing file {path}")
    with path.open("rb") as handle:
        config = tomllib.load(handle)
    try:
        return [(layer, x, y) for layer, x, y in config["power"]["sources"][net]]
    except (KeyError, ValueError, TypeError):
        fail(f"{path}: no power.sources.{net}")


def edge_ohms(layer0, layer1, length):
    if layer0 == layer1:
        return SHEET_OHMS[layer0] * max(length, 1e-3) / WIDTHS[layer0]
    low = min(LAYERS.index(layer0), LAYERS.index(layer1))
    return CUT_OHMS[f"V{low + 1}"]


def stage(layer0, layer1):
    if layer0 == layer1:
        return layer0
    low = min(LAYERS.index(layer0), LAYERS.index(layer1))
    return f"V{low + 1}"


def worst_path(currents, start, sources, window):
    # The drop along the path that the current takes equals the node's drop; along any other path
    # the summed drops are larger, so the cheapest path by |I R| is the current's path.
    x, y = start[1], start[2]
    near = currents[(currents["Node0 X location"].sub(x).abs() < window)
                    & (currents["Node0 Y location"].sub(y).abs() < window)]
    graph = defaultdict(list)
    for row in near.itertuples(index=False):
        node0 = (row[0], round(row[1], 3), round(row[2], 3))
        node1 = (row[3], round(row[4], 3), round(row[5], 3))
        length = abs(row[4] - row[1]) + abs(row[5] - row[2])
        drop = row[6] * edge_ohms(row[0], row[3], length)
        graph[node0].append((node1, drop))
        graph[node1].append((node0, drop))
    targets = set()
    for node in graph:
        if node[0] == "M9" and any(abs(node[1] - sx) <= 0.8 and abs(node[2] - sy) <= 0.8
                                   for _, sx, sy in sources):
            targets.add(node)
    if not targets:
        fail(f"no supply source within {window} um of {start}")
    origin = min(graph, key=lambda node: (round(abs(node[1] - x) + abs(node[2] - y), 3), node[0] != start[0]))
    best = {origin: 0.0}
    previous = {}
    queue = [(0.0, origin)]
    while queue:
        cost, node = heapq.heappop(queue)
        if node in targets:
            break
        if cost > best[node]:
            continue
        for neighbour, drop in graph[node]:
            if cost + drop < best.get(neighbour, np.inf):
                best[neighbour] = cost + drop
                previous[neighbour] = (node, drop)
                heapq.heappush(queue, (cost + drop, neighbour))
    else:
        fail(f"no path from {origin} to a source")
    steps = defaultdict(float)
    while node != origin:
        parent, drop = previous[node]
        steps[stage(parent[0], node[0])] += drop
        node = parent
    return steps


def main():
    parser = argparse.ArgumentParser(description="Split the static IR drop at chosen points by layer.")
    parser.add_argument("directory", type=Path, help="directory holding NET.voltage.csv and NET.current.csv")
    parser.add_argument("--config", type=Path, required=True, help="sign-off TOML with power.sources")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--window", type=float, default=60.0, help="half side of the searched square, um")
    parser.add_argument("--point", action="append", default=[], metavar="NAME=X,Y",
                        help="extra point to split, besides each net's worst pin")
    arguments = parser.parse_args()

    points = []
    for text in arguments.point:
        try:
            name, place = text.split("=")
            points.append((name, *map(float, place.split(","))))
        except ValueError:
            fail(f"bad --point {text}")

    stages = [stage for layer in reversed(LAYERS) for stage in (layer, f"V{LAYERS.index(layer)}")][:-1]
    for net in arguments.nets.split(","):
        voltages = read_csv(arguments.directory / f"{net}.voltage.csv", VOLTAGE_COLUMNS)
        currents = read_csv(arguments.directory / f"{net}.current.csv", CURRENT_COLUMNS)
        sources = read_sources(arguments.config, net)
        ground = net.upper() in ("VSS", "GND")
        drops = voltages["Voltage"] if ground else arguments.supply - voltages["Voltage"]
        worst = voltages.loc[drops.idxmax()]

        # Each point is split at the pin that drops most within 1 um of it.
        rows = [("worst " + worst["Instance"], worst["X location"], worst["Y location"])] + points
        print(f"{net}: worst {drops.max() * 1e3:.2f} mV ({drops.max() / arguments.supply * 100:.2f} %) "
              f"at {worst['Instance']} ({worst['X location']:.1f}, {worst['Y location']:.1f})")
        header = f"{'point':34s} {'pin mV':>7s} {'path mV':>7s} " + " ".join(f"{s:>5s}" for s in stages)
        print(header)
        for name, x, y in rows:
            close = voltages[(voltages["X location"].sub(x).abs() < 1.0)
                             & (voltages["Y location"].sub(y).abs() < 1.0)]
            if close.empty:
                fail(f"no pin within 1 um of {name} ({x}, {y})")
            pin = close.loc[drops[close.index].idxmax()]
            steps = worst_path(currents, (pin["Layer"], pin["X location"], pin["Y location"]),
                               sources, arguments.window)
            cells = " ".join(f"{steps.get(s, 0.0) * 1e3:5.2f}" for s in stages)
            print(f"{name[:34]:34s} {drops[pin.name] * 1e3:7.2f} {sum(steps.values()) * 1e3:7.2f} {cells}")
        print()


if __name__ == "__main__":
    main()
