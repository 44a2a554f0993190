"""Functional patch of a frozen netlist towards a changed one, written as edits for the routed database.

usage: cone_diff.py FROZEN.v CHANGED.v TOP EDITS.tcl --lef LEF... --lib LIB...

Registers, clock gates, macros and ports keep their names and are the compared points. Synthesis of the changed RTL
restructures logic far from the change, so the changed netlist's cones are not copied. Both netlists are simulated
from the same random register and input values, and the frozen nets whose function must change are found: a group of
equal frozen nets that, given a new function, makes every compared point equal to the changed netlist's. The new
function is a net of the changed netlist, or that net combined with the old one in a single gate. Its cone, and the
cones of new registers, are copied from the changed netlist down to nets that the frozen netlist already has.
"""

import copy
import random
import re
import sys
from collections import defaultdict

from netlist import NetlistError, fail, pin_directions, read_flat, read_text

ANCHOR = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
TIE = {"TIELO": 0, "TIEHI": 1}
PATTERNS = 16384
BLOCK = 128
MASK = (1 << PATTERNS) - 1


def function_of(cell_type):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell_type)
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


def register_name(name):
    # A register's name without the Yosys cell suffix, which follows its enable and reset
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def liberty_functions(paths):
    """Output pin functions by cell, as Python expressions over the input pin names"""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    """A Liberty expression (! * + and parentheses) as a function of a dict of pin signatures"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*+()&|^01]", text)
    position = 0

    def expression():
        nonlocal position
        code = term()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            code = f"({code} | {term()})"
        return code

    def term():
        nonlocal position
        code = factor()
        while position < len(tokens) and (tokens[position] in ("*", "&", "^") or tokens[position] not in ("+", "|", ")")):
            operator = tokens[position]
            if operator in ("*", "&", "^"):
                position += 1
            code = f"({code} {'^' if operator == '^' else '&'} {factor()})"
        return code

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(MASK ^ {factor()})"
        if token == "(":
            code = expression()
            position += 1
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"values[{token!r}]"

    code = expression()
    if position != len(tokens):
        raise NetlistError(f"unread Liberty function {text!r}")
    return eval(f"lambda values: {code}", {"MASK": MASK})


class Graph:
    def __init__(self, flat, directions, functions):
        self.flat = flat
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.functions = {}
        for name, (cell_type, pins) in flat.cells.items():
            self.inputs[name] = []
            self.outputs[name] = []
            for pin, net in sorted(pins.items()):
                direction = directions[cell_type].get(pin, "INPUT")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"net {flat.net_names.get(net)} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                    self.outputs[name].append((pin, net))
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))
            if not ANCHOR.match(cell_type) and function_of(cell_type) not in TIE:
                for pin, _ in self.outputs[name]:
                    if pin not in functions.get(cell_type, {}):
                        raise NetlistError(f"no Liberty function for {cell_type}/{pin}")
                    self.functions[(cell_type, pin)] = functions[cell_type][pin]
        for bit, (direction, net) in flat.ports.items():
            if direction == "input":
                self.driver[net] = ("port", bit)
        for value, net in flat.constants.items():
            self.driver[net] = ("constant", value)
        self.anchors = {register_name(name): name for name, (cell_type, _) in flat.cells.items()
                        if ANCHOR.match(cell_type)}

    def cell_type(self, name):
        return self.flat.cells[name][0]

    def is_gate(self, name):
        cell_type = self.cell_type(name)
        return not ANCHOR.match(cell_type) and function_of(cell_type) not in TIE

    def variable(self, net):
        """The name of a net that simulation starts from, or None for a gate's output"""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", self.flat.net_names.get(net))
        if driver[0] == "port":
            return ("port", driver[1])
        if driver[0] == "constant":
            return ("constant", driver[1])
        name, pin = driver[1], driver[2]
        if function_of(self.cell_type(name)) in TIE:
            return ("constant", f"1'b{TIE[function_of(self.cell_type(name))]}")
        if ANCHOR.match(self.cell_type(name)):
            return ("anchor", register_name(name), pin)
        return None

    def order(self):
        """Gates in an order where each follows the drivers of its inputs"""
        placed = set()
        order = []
        for start in self.inputs:
            if start in placed or not self.is_gate(start):
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    if name not in placed:
                        placed.add(name)
                        order.append(name)
                    continue
                if name in placed:
                    continue
                stack.append((name, True))
                for _, net in self.inputs[name]:
                    driver = self.driver.get(net)
                    if driver and driver[0] == "cell" and self.is_gate(driver[1]) and driver[1] not in placed:
                        stack.append((driver[1], False))
        return order

    def compared_points(self):
        found = {}
        for short, name in self.anchors.items():
            for pin, net in self.inputs[name]:
                if pin not in ("CLK", "clk"):
                    found[("pin", short, pin)] = net
        for bit, (direction, net) in self.flat.ports.items():
            if direction == "output":
                found[("port", bit)] = net
        return found


class Simulator:
    def __init__(self, graph, seed_values):
        self.graph = graph
        self.values = seed_values
        self.gate_order = graph.order()
        self.compiled = {}
        for key, text in graph.functions.items():
            self.compiled[key] = compile_function(text)

    def start_values(self):
        values = {}
        for net in set(self.graph.driver) | {net for nets in self.graph.inputs.values() for _, net in nets}:
            variable = self.graph.variable(net)
            if variable is not None:
                values[net] = self.values(variable)
        return values

    def run(self, forced=None):
        forced = forced or {}
        values = self.start_values()
        values.update(forced)
        for name in self.gate_order:
            pins = {pin: values[net] for pin, net in self.graph.inputs[name]}
            for pin, net in self.graph.outputs[name]:
                if net in forced:
                    continue
                values[net] = self.compiled[(self.graph.cell_type(name), pin)](pins)
        return values


def random_values():
    """Values in blocks of patterns, each variable with its own odds of 1 in each block, so that rare
    conditions (a counter at its limit with both classes ready) occur"""
    generator = random.Random(20261221)
    cache = {}
    blocks = PATTERNS // BLOCK

    def block():
        level = generator.randrange(5)
        words = [generator.getrandbits(BLOCK) for _ in range(3)]
        return [words[0] & words[1] & words[2], words[0] & words[1], words[0], words[0] | words[1],
                words[0] | words[1] | words[2]][level]

    def value(variable):
        if variable[0] == "constant":
            return MASK if variable[1] == "1'b1" else 0
        if variable not in cache:
            bits = 0
            for _ in range(blocks):
                bits = (bits << BLOCK) | block()
            cache[variable] = bits
        return cache[variable]
    return value


def fan_out(graph, nets):
    """Nets reachable from these through gates"""
    reached = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for name, _ in graph.loads.get(net, []):
            if not graph.is_gate(name):
                continue
            for _, output in graph.outputs[name]:
                if output not in reached:
                    reached.add(output)
                    pending.append(output)
    return reached


def patch(frozen, changed, value):
    frozen_simulation = Simulator(frozen, value)
    changed_simulation = Simulator(changed, value)
    frozen_values = frozen_simulation.run()
    changed_values = changed_simulation.run()
    frozen_points = frozen.compared_points()
    changed_points = changed.compared_points()
    common = sorted(set(frozen_points) & set(changed_points))
    missing = sorted(set(frozen_points) - set(changed_points))
    if missing:
        raise NetlistError(f"{len(missing)} compared points of the frozen netlist are gone, {missing[0]} first")
    differing = [point for point in common if frozen_values[frozen_points[point]] != changed_values[changed_points[point]]]

    def matching(values):
        ok = MASK
        for point in common:
            ok &= MASK ^ (values[frozen_points[point]] ^ changed_values[changed_points[point]])
        return ok

    # Groups of equal frozen nets behind the differing points
    behind = set()
    pending = [frozen_points[point] for point in differing]
    while pending:
        net = pending.pop()
        if net in behind:
            continue
        behind.add(net)
        driver = frozen.driver.get(net)
        if driver and driver[0] == "cell" and frozen.is_gate(driver[1]):
            pending += [input_net for _, input_net in frozen.inputs[driver[1]]]
    groups = defaultdict(list)
    for net in behind:
        driver = frozen.driver.get(net)
        if driver and driver[0] == "cell" and frozen.is_gate(driver[1]):
            groups[frozen_values[net]].append(net)
    differing_nets = {frozen_points[point] for point in differing}

    # Changed nets by value, for the new function
    changed_by_value = defaultdict(list)
    for net, signature in changed_values.items():
        changed_by_value[signature].append(net)

    def cone_cost(net, reusable, seen):
        """New gates needed to build a changed net from frozen nets of the same value"""
        if net in seen or changed_values[net] in reusable:
            return 0
        seen.add(net)
        driver = changed.driver.get(net)
        if driver is None or driver[0] != "cell" or not changed.is_gate(driver[1]):
            return None if driver is None or driver[0] != "cell" else (
                0 if register_name(driver[1]) not in frozen.anchors else None)
        total = 1
        for _, input_net in changed.inputs[driver[1]]:
            cost = cone_cost(input_net, reusable, seen)
            if cost is None:
                return None
            total += cost
        return total

    candidates = []
    for signature, nets in groups.items():
        reach = fan_out(frozen, nets)
        if not differing_nets <= reach:
            continue
        forced_low = frozen_simulation.run({net: 0 for net in nets})
        forced_high = frozen_simulation.run({net: MASK for net in nets})
        ok_low = matching(forced_low)
        ok_high = matching(forced_high)
        if (ok_low | ok_high) != MASK:
            continue
        required_high = ok_high & (MASK ^ ok_low)
        required_low = ok_low & (MASK ^ ok_high)
        reusable = {frozen_values[net] for net in frozen_values if net not in reach}
        for other, other_nets in changed_by_value.items():
            for form in ("net", "inverted", "and", "and_inverted", "or", "or_inverted"):
                inverted = form.endswith("inverted")
                term = (MASK ^ other) if inverted else other
                function = {"net": term, "inverted": term, "and": signature & term, "and_inverted": signature & term,
                            "or": signature | term, "or_inverted": signature | term}[form]
                if function & required_low or required_high & (MASK ^ function):
                    continue
                base = form.split("_")[0] if form not in ("net", "inverted") else form
                best = None
                for net in other_nets:
                    cost = cone_cost(net, reusable, set())
                    if cost is not None and (best is None or cost < best[0]):
                        best = (cost, net)
                if best is None:
                    continue
                gates = best[0] + (1 if inverted else 0) + (0 if base in ("net", "inverted") else 1)
                candidates.append((gates, len(nets), sorted(nets), base, inverted, best[1], reach))
    if differing and not candidates:
        raise NetlistError(f"{len(differing)} compared points differ and no group of frozen nets mends them all")
    return (frozen_values, changed_values, differing, min(candidates, key=lambda item: item[:2]) if candidates
            else None, frozen_simulation, changed_points, frozen_points, common)


def name_of(graph, net):
    return graph.flat.net_names.get(net, f"n{net}")


class Edits:
    def __init__(self, frozen, changed, frozen_values, changed_values):
        self.frozen = frozen
        self.changed = changed
        self.frozen_values = frozen_values
        self.changed_values = changed_values
        self.lines = []
        self.built = {}
        self.new_cells = []
        self.serial = 0
        self.replaced = {}

    def frozen_source(self, net):
        if net in self.replaced:
            return self.replaced[net]
        driver = self.frozen.driver[net]
        if driver[0] == "port":
            return ["port", driver[1]]
        if driver[0] == "constant":
            return ["constant", driver[1]]
        variable = self.frozen.variable(net)
        if variable and variable[0] == "constant":
            return ["constant", variable[1]]
        return ["cell", driver[1], driver[2]]

    def reuse(self, signature, allowed):
        best = None
        for net in allowed.get(signature, []):
            driver = self.frozen.driver.get(net)
            if driver is None:
                continue
            rank = 0 if driver[0] == "cell" and not function_of(self.frozen.cell_type(driver[1])).startswith("BUF") else 1
            if best is None or rank < best[0]:
                best = (rank, net)
        return best[1] if best else None

    def build(self, net, allowed):
        """Source words for a changed net, adding the gates that the frozen netlist lacks"""
        if net in self.built:
            return self.built[net]
        frozen_net = self.reuse(self.changed_values[net], allowed)
        if frozen_net is not None:
            source = self.frozen_source(frozen_net)
            self.built[net] = source
            return source
        driver = self.changed.driver[net]
        name = driver[1]
        if not self.changed.is_gate(name):
            if register_name(name) in self.frozen.anchors:
                source = ["cell", self.frozen.anchors[register_name(name)], driver[2]]
            else:
                source = ["new", name, driver[2]]
            self.built[net] = source
            return source
        new_name = self.cell_name(name)
        source = ["new", new_name, driver[2]]
        self.built[net] = source
        self.add(new_name, self.changed.cell_type(name))
        for pin, input_net in self.changed.inputs[name]:
            self.connect(new_name, pin, self.build(input_net, allowed))
        return source

    def cell_name(self, changed_name):
        prefix, _, leaf = changed_name.rpartition("/")
        self.serial += 1
        return f"{prefix}/eco_{self.serial}" if prefix else f"eco_{self.serial}"

    def add(self, name, cell_type):
        self.new_cells.append(name)
        self.lines.append(f"add {{{name}}} {cell_type}")

    def connect(self, name, pin, source):
        self.lines.append(f"connect {{{name}}} {pin} {{{' '.join('{' + word + '}' for word in source)}}}")


def apply_edits(flat, lines):
    """The frozen flat netlist with the edits done as the ECO stage does them"""
    cells = {name: (cell_type, dict(pins)) for name, (cell_type, pins) in flat.cells.items()}
    next_net = max([net for _, pins in cells.values() for net in pins.values()] + list(flat.net_names)) + 1
    outputs = {}

    def output_net(name, pin):
        nonlocal next_net
        pins = cells[name][1]
        if pin not in pins:
            pins[pin] = next_net
            next_net += 1
        return pins[pin]

    split = {}

    def source_net(words):
        kind, name, pin = words
        if kind in ("cell", "new"):
            return output_net(name, pin)
        if kind == "split":
            return split[(name, pin)]
        if kind == "port":
            return flat.ports[name][1]
        if kind == "constant":
            return flat.constants[name]
        raise NetlistError(f"unknown source {words}")

    edits = []
    for line in lines:
        head = line.split(" ", 1)[0]
        body = line[len(head) + 1:]
        edits.append((head, body))
    for head, body in edits:
        if head == "add":
            name, cell_type = re.fullmatch(r"\{([^{}]*)\} (\S+)", body).groups()
            cells[name] = (cell_type, {})
    for head, body in edits:
        if head == "split":
            driver, pin, gate, gate_pin = re.fullmatch(r"\{([^{}]*)\} (\S+) \{([^{}]*)\} (\S+)", body).groups()
            net = cells[driver][1][pin]
            split[(driver, pin)] = next_net
            cells[driver][1][pin] = next_net
            next_net += 1
            cells[gate][1][gate_pin] = net
        elif head == "move_loads":
            driver, pin, words = re.fullmatch(r"\{([^{}]*)\} (\S+) \{(.*)\}", body).groups()
            net = cells[driver][1][pin]
            target = source_net(re.findall(r"\{([^{}]*)\}", words))
            for name, (cell_type, pins) in cells.items():
                for load_pin, load_net in pins.items():
                    if load_net == net and (name, load_pin) != (driver, pin):
                        pins[load_pin] = target
    for head, body in edits:
        if head == "connect":
            name, pin, words = re.fullmatch(r"\{([^{}]*)\} (\S+) \{(.*)\}", body).groups()
            cells[name][1][pin] = source_net(re.findall(r"\{([^{}]*)\}", words))
    patched = copy.copy(flat)
    patched.cells = cells
    return patched


def main(argv):
    arguments = {"": [], "--lef": [], "--lib": []}
    current = ""
    for argument in argv:
        if argument in arguments:
            current = argument
        else:
            arguments[current].append(argument)
    if len(arguments[""]) != 4 or not arguments["--lef"] or not arguments["--lib"]:
        fail("usage: cone_diff.py FROZEN.v CHANGED.v TOP EDITS.tcl --lef LEF... --lib LIB...")
    frozen_path, changed_path, top, edits_path = arguments[""]
    try:
        directions = pin_directions(arguments["--lef"])
        functions = liberty_functions(arguments["--lib"])
        frozen = Graph(read_flat(frozen_path, top, directions), directions, functions)
        changed = Graph(read_flat(changed_path, top, directions), directions, functions)
        if set(frozen.flat.ports) != set(changed.flat.ports):
            raise NetlistError("the two netlists have different ports")
        value = random_values()
        (frozen_values, changed_values, differing, chosen, frozen_simulation, changed_points, frozen_points,
         common) = patch(frozen, changed, value)
        edits = Edits(frozen, changed, frozen_values, changed_values)

        # New function of the chosen frozen nets
        forced = {}
        if chosen:
            gates, _, nets, form, inverted, other, reach = chosen
            allowed = defaultdict(list)
            for net, signature in frozen_values.items():
                if net not in reach:
                    allowed[signature].append(net)
            term = edits.build(other, allowed)
            if inverted:
                inverter = edits.cell_name(name_of(frozen, nets[0]))
                edits.add(inverter, "INVx1_ASAP7_75t_L")
                edits.connect(inverter, "A", term)
                term = ["new", inverter, "Y"]
            for net in nets:
                driver = frozen.driver[net]
                if form in ("net", "inverted"):
                    edits.lines.append(f"move_loads {{{driver[1]}}} {driver[2]} {{{' '.join('{' + w + '}' for w in term)}}}")
                    edits.replaced[net] = term
                    forced[net] = changed_values[other] ^ (MASK if inverted else 0)
                else:
                    gate = edits.cell_name(driver[1])
                    edits.add(gate, {"and": "AND2x2_ASAP7_75t_L", "or": "OR2x2_ASAP7_75t_L"}[form])
                    edits.lines.append(f"split {{{driver[1]}}} {driver[2]} {{{gate}}} Y")
                    edits.connect(gate, "A", ["split", driver[1], driver[2]])
                    edits.connect(gate, "B", term)
                    edits.replaced[net] = ["new", gate, "Y"]
                    term_value = changed_values[other] ^ (MASK if inverted else 0)
                    forced[net] = (frozen_values[net] & term_value) if form == "and" else (frozen_values[net] | term_value)
            print(f"cone_diff: {len(nets)} frozen nets take a new function ({form}{' of the inverse' if inverted else ''}"
                  f" with {name_of(changed, other)}): {', '.join(name_of(frozen, net) for net in nets)}")

        # Frozen values once patched, without the new registers' inputs
        patched_values = frozen_simulation.run(forced)
        for net, signature in forced.items():
            patched_values[net] = signature

        # New registers and their cones, from any frozen net as patched
        patched_by_value = defaultdict(list)
        for net, signature in patched_values.items():
            patched_by_value[signature].append(net)
        edits.frozen_values = patched_values
        new_registers = sorted(name for short, name in changed.anchors.items() if short not in frozen.anchors)
        for name in new_registers:
            edits.add(name, changed.cell_type(name))
        for name in new_registers:
            for pin, net in changed.inputs[name]:
                if pin in ("CLK", "clk"):
                    edits.lines.append(f"clock {{{name}}} {pin}")
                    continue
                edits.connect(name, pin, edits.build(net, patched_by_value))

        # Check: the frozen netlist with the edits applied, simulated afresh, equals the changed one at every
        # compared point, the new registers' inputs among them
        patched = Graph(apply_edits(frozen.flat, edits.lines), directions, functions)
        patched_values = Simulator(patched, value).run()
        patched_points = patched.compared_points()
        if set(patched_points) != set(changed_points):
            raise NetlistError("the patched netlist's compared points are not the changed netlist's")
        mismatches = [point for point in sorted(changed_points)
                      if patched_values[patched_points[point]] != changed_values[changed_points[point]]]
        if mismatches:
            raise NetlistError(f"the patch leaves {len(mismatches)} compared points different, {mismatches[0]} first")
        checked = sorted(changed_points)
    except NetlistError as error:
        fail(str(error))

    with open(edits_path, "w") as handle:
        handle.write(f"# Written by flow/eco/cone_diff.py from {frozen_path} and {changed_path}\n")
        handle.write("\n".join(edits.lines) + "\n")
    print(f"cone_diff: {len(differing)} of {len(common)} compared points differ, {len(new_registers)} new registers, "
          f"{len(edits.new_cells)} new cells; all {len(checked)} points equal after the patch on {PATTERNS} random "
          f"patterns")
    for point in differing[:20]:
        print(f"cone_diff: differs {' '.join(point[1:])}")


if __name__ == "__main__":
    main(sys.argv[1:])
