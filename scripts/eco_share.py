"""Share of instances that a change touched, between a frozen and a changed flat netlist.

usage: eco_share.py FROZEN.v CHANGED.v [--limit PERCENT]

Added, removed, resized (same name, another master) and rewired (same name and master, another net on some pin)
instances are counted over the frozen netlist's instances. Fill and tap cells are left out of both counts, since the
fill is placed again after any change and carries no logic. Exit 1 above the limit or on a netlist that can't be read.
"""

import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ValueError(f"can't read {path}: {error.strerror}")
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text[text.index(";", text.index("module")) + 1:]
    if "endmodule" not in body:
        raise ValueError(f"{path}: no endmodule")
    body = body[:body.rindex("endmodule")]
    instances = {}
    statements = [s.strip() for s in re.split(r";\s*\n", body) if s.strip()]
    for statement in statements:
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise ValueError(f"{path}: unread statement: {statement[:80]}")
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = (net or "").strip()
        if not connections and pins.strip():
            raise ValueError(f"{path}: unread connections of {name}")
        if name in instances:
            raise ValueError(f"{path}: instance {name} twice")
        instances[name] = (master, connections)
    if not instances:
        raise ValueError(f"{path}: no instances")
    return {name: cell for name, cell in instances.items() if not PHYSICAL.match(cell[0])}


def main(argv):
    limit = 3.0
    paths = []
    position = 0
    while position < len(argv):
        if argv[position] == "--limit":
            limit = float(argv[position + 1])
            position += 2
        else:
            paths.append(argv[position])
            position += 1
    if len(paths) != 2:
        print("usage: eco_share.py FROZEN.v CHANGED.v [--limit PERCENT]", file=sys.stderr)
        return 1
    try:
        frozen = read(paths[0])
        changed = read(paths[1])
    except ValueError as error:
        print(f"eco_share: FAIL, {error}")
        return 1

    added = sorted(set(changed) - set(frozen))
    removed = sorted(set(frozen) - set(changed))
    resized = []
    rewired = []
    for name in sorted(set(frozen) & set(changed)):
        frozen_master, frozen_pins = frozen[name]
        changed_master, changed_pins = changed[name]
        if frozen_master != changed_master:
            resized.append(name)
        elif frozen_pins != changed_pins:
            rewired.append(name)
    touched = len(added) + len(removed) + len(resized) + len(rewired)
    share = 100.0 * touched / len(frozen)
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"eco_share: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(rewired)} rewired "
          f"of {len(frozen)} frozen instances (fill and taps aside)")
    print(f"eco_share: {verdict}, {touched} instances changed, {share:.2f}% against the limit of {limit:.2f}%")
    print(f"FIGURE eco_changed_share_pct {share:.3f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
