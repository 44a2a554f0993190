# Partition ports for integration (openroad -python; OUTPUT.csv, then LEVEL DATABASE CONFIGURATION for each level)
import csv
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

import odb


def read_configuration(path):
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    included = configuration.get("include", [])
    if isinstance(included, str):
        included = [included]
    ports = []
    clocks = []
    for name in included:
        more_ports, more_clocks = read_configuration(name)
        ports += more_ports
        clocks += more_clocks
    timing = configuration.get("timing", {})
    ports += timing.get("port", [])
    clocks += timing.get("clock", [])
    return ports, clocks


def names_of(entry):
    names = entry["name"]
    return [names] if isinstance(names, str) else names


# The first func entry with the direction's key binds, as in sign-off
def budget_of(port, key, entries):
    for entry in entries:
        if key not in entry or "func" not in entry.get("modes", ["func"]):
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in names_of(entry)):
            return entry[key]
    return None


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def ports_of(level, database_path, configuration_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    if block.getName() != level:
        raise SystemExit(f"interface table: {database_path} holds {block.getName()}, not {level}")
    units = database.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    entries, clocks = read_configuration(configuration_path)
    clock_ports = {name for entry in clocks for name in names_of(entry) if "*" not in name}

    rows = []
    missing = []
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        name = terminal.getName()
        direction = terminal.getIoType().lower()
        pins = terminal.getBPins()
        if not pins or not pins[0].getBoxes():
            raise SystemExit(f"interface table: {level} port {name} has no pin shape")
        box = pins[0].getBoxes()[0]
        row = {
            "level": level,
            "port": name,
            "direction": direction,
            "edge": edge_of(box, die),
            "layer": box.getTechLayer().getName(),
            "x_um": (box.xMin() + box.xMax()) / 2 / units,
            "y_um": (box.yMin() + box.yMax()) / 2 / units,
            "budget": "",
            "min_ps": "",
            "max_ps": "",
        }
        if name in clock_ports:
            row["budget"] = "clock"
        else:
            key = "input_ns" if direction == "input" else "output_ns"
            budget = budget_of(name, key, entries)
            if budget is None:
                missing.append(name)
            else:
                row["budget"] = key.replace("_ns", " delay")
                row["min_ps"] = round(budget[0] * 1000)
                row["max_ps"] = round(budget[1] * 1000)
        rows.append(row)
    if missing:
        raise SystemExit(f"interface table: {len(missing)} ports of {level} have no func budget in "
                         f"{configuration_path}, for example {', '.join(sorted(missing)[:4])}")

    # Order along each edge, south to north on the sides and west to east on the others
    by_edge = defaultdict(list)
    for row in rows:
        by_edge[row["edge"]].append(row)
    for edge, edge_rows in by_edge.items():
        along = "y_um" if edge in ("west", "east") else "x_um"
        edge_rows.sort(key=lambda row: (row[along], row["port"]))
        for index, row in enumerate(edge_rows, 1):
            row["order"] = index
    return sorted(rows, key=lambda row: (row["edge"], row["order"]))


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


if len(sys.argv) < 5 or (len(sys.argv) - 2) % 3:
    raise SystemExit("usage: interface_table.py OUTPUT.csv LEVEL DATABASE CONFIGURATION [LEVEL DATABASE ...]")
output = sys.argv[1]
rows = []
for index in range(2, len(sys.argv), 3):
    rows += ports_of(*sys.argv[index:index + 3])

columns = ["level", "port", "direction", "edge", "layer", "x_um", "y_um", "order", "budget", "min_ps", "max_ps"]
with open(output, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns)
    writer.writeheader()
    for row in rows:
        writer.writerow({**row, "x_um": f"{row['x_um']:.3f}", "y_um": f"{row['y_um']:.3f}"})

# Summary by bus, in order along each edge
groups = {}
for row in rows:
    key = (row["level"], row["edge"], bus_of(row["port"]))
    group = groups.setdefault(key, {"bits": 0, "layers": set(), "orders": [], "along": [], "budget": set()})
    group["bits"] += 1
    group["layers"].add(row["layer"])
    group["orders"].append(row["order"])
    group["along"].append(row["y_um"] if row["edge"] in ("west", "east") else row["x_um"])
    group["budget"].add(f"{row['budget']} {row['max_ps']}".strip())
print(f"interface table: {len(rows)} ports in {output}")
for (level, edge, bus), group in sorted(groups.items(), key=lambda item: (*item[0][:2], min(item[1]["orders"]))):
    print(f"{level:12} {edge:6} {bus:24} {group['bits']:4} bits  {'/'.join(sorted(group['layers'])):6}"
          f"  order {min(group['orders'])}-{max(group['orders'])}"
          f"  at {min(group['along']):.2f}-{max(group['along']):.2f} um  {', '.join(sorted(group['budget']))}")
