"""Flat view of a gate-level Verilog netlist (Yosys or OpenROAD output) with pin directions from LEF."""

import gzip
import re
import sys


class NetlistError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("(*") or token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def constant_bits(token):
    match = re.fullmatch(r"(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)", token)
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
    if any(c in "xXzZ" for c in digits):
        raise NetlistError(f"undefined constant {token}")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def parse(text):
    modules = {}
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, read {token!r} near token {position}")
        position += 1
        return token

    def peek():
        return stream[position]

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"unexpected {token!r} in a concatenation of {module.name}")
        if re.fullmatch(r"\d+'[bhdo].*", token):
            return constant_bits(token)
        name = token
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        width = module.widths.get(name)
        if width is None:
            raise NetlistError(f"undeclared net {name} in {module.name}")
        if width[0] is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    while position < len(stream):
        token = take()
        if token != "module":
            raise NetlistError(f"unexpected {token!r} outside a module")
        module = Module(take())
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.ports.append(token)
        take(")")
        take(";")
        while peek() != "endmodule":
            token = take()
            if token in ("input", "output", "inout", "wire", "reg"):
                width = (None, None)
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
            elif token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell_type = token
                if peek() == "#":
                    raise NetlistError(f"parameterised instance of {cell_type} in {module.name}")
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    token = take()
                    if token == ",":
                        continue
                    if token != ".":
                        raise NetlistError(f"positional connection on {name} in {module.name}")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell_type, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


class Flat:
    """Leaf cells with one net per pin; nets are integers, port and constant nets are named."""

    def __init__(self):
        self.cells = {}          # name -> (type, {pin: net})
        self.net_names = {}      # net -> first name given
        self.ports = {}          # top port bit -> (direction, net)
        self.constants = {}      # "1'b0" / "1'b1" -> net


def flatten(modules, top, directions):
    if top not in modules:
        raise NetlistError(f"no module {top}")
    parent = []

    def new_net():
        parent.append(len(parent))
        return len(parent) - 1

    def find(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    flat = Flat()
    names = {}
    constants = {"1'b0": new_net(), "1'b1": new_net()}

    def walk(module, prefix, bound):
        local = dict(bound)

        def net_of(bit):
            if bit in constants:
                return constants[bit]
            if bit not in local:
                local[bit] = new_net()
                names.setdefault(local[bit], prefix + bit)
            return local[bit]

        for left, right in module.assigns:
            union(net_of(left), net_of(right))
        for cell_type, name, pins in module.instances:
            if cell_type in modules:
                child = modules[cell_type]
                child_bound = {}
                for pin, bits in pins.items():
                    width = child.widths.get(pin)
                    if width is None or pin not in child.directions:
                        raise NetlistError(f"{cell_type} has no port {pin}")
                    if width[0] is None:
                        port_bits = [pin]
                    else:
                        high, low = width
                        step = -1 if high >= low else 1
                        port_bits = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                    if len(bits) != len(port_bits):
                        raise NetlistError(f"width of {prefix}{name}.{pin}: {len(bits)} for {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bound[port_bit] = net_of(bit)
                walk(child, prefix + name + "/", child_bound)
            else:
                if cell_type not in directions:
                    raise NetlistError(f"no LEF macro {cell_type} for {prefix}{name}")
                connected = {}
                for pin, bits in pins.items():
                    if pin in directions[cell_type] and len(bits) <= 1:
                        pin_bits = [pin]
                    else:
                        pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    if any(bit not in directions[cell_type] for bit in pin_bits):
                        raise NetlistError(f"{cell_type} has no pin {pin} of {len(bits)} bits ({prefix}{name})")
                    for pin_bit, bit in zip(pin_bits, bits):
                        connected[pin_bit] = net_of(bit)
                flat.cells[prefix + name] = (cell_type, connected)

    top_module = modules[top]
    top_bound = {}
    for port in top_module.ports:
        width = top_module.widths[port]
        bits = [port] if width[0] is None else [
            f"{port}[{index}]" for index in range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                  -1 if width[0] >= width[1] else 1)]
        for bit in bits:
            net = new_net()
            names[net] = bit
            top_bound[bit] = net
            flat.ports[bit] = (top_module.directions[port], net)
    walk(top_module, "", top_bound)

    for name, (cell_type, pins) in flat.cells.items():
        flat.cells[name] = (cell_type, {pin: find(net) for pin, net in pins.items()})
    flat.ports = {bit: (direction, find(net)) for bit, (direction, net) in flat.ports.items()}
    flat.constants = {value: find(net) for value, net in constants.items()}
    for net, name in names.items():
        flat.net_names.setdefault(find(net), name)
    return flat


def read_flat(path, top, directions):
    try:
        text = read_text(path)
    except OSError as error:
        raise NetlistError(f"can't read {path}: {error.strerror}")
    try:
        modules = parse(text)
    except IndexError:
        raise NetlistError(f"{path} ends inside a statement")
    flat = flatten(modules, top, directions)
    if not flat.cells:
        raise NetlistError(f"{path} holds no cells")
    return flat


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)
