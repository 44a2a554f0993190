"""Read-back of a level's LEF abstract against its final DEF and, on the top, the M7 reservation.

usage: abstract.py LEVEL LEF DEF SETTINGS [RESERVATION]

A line that the reader does not know, a missing file or a missing section fails, as does any difference found.
"""

import re
import sys

# Largest difference of a pin edge between the LEF and the DEF, in microns
TOLERANCE = 0.005

faults = []


def miss(text):
    faults.append(text)


class Unparsed(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise Unparsed(f"can't read {path}: {error.strerror}")


# LEF
def read_lef(path, macro_name):
    lines = read_lines(path)
    state = ["library"]
    units = None
    macro = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    number = r"(-?\d+(?:\.\d+)?)"
    for index, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path} line {index}"
        if not line or line.startswith("#"):
            continue
        context = state[-1]
        if context == "library":
            if re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|NAMESCASESENSITIVE ON) ;', line):
                continue
            if line == "UNITS":
                state.append("units")
                continue
            match = re.fullmatch(r"MACRO (\S+)", line)
            if match:
                if macro is not None:
                    raise Unparsed(f"{where}: a second MACRO {match.group(1)}")
                macro = {"name": match.group(1), "origin": (0.0, 0.0), "size": None, "foreign": None}
                state.append("macro")
                continue
            if line == "END LIBRARY":
                state.append("done")
                continue
        elif context == "units":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
                continue
            if line == "END UNITS":
                state.pop()
                continue
        elif context == "macro":
            if re.fullmatch(r"(CLASS \S+( \S+)?|SYMMETRY [XY R90 ]+|SITE \S+) ;", line):
                continue
            match = re.fullmatch(rf"FOREIGN (\S+) {number} {number} ;", line)
            if match:
                macro["foreign"] = (match.group(1), float(match.group(2)), float(match.group(3)))
                continue
            match = re.fullmatch(rf"ORIGIN {number} {number} ;", line)
            if match:
                macro["origin"] = (float(match.group(1)), float(match.group(2)))
                continue
            match = re.fullmatch(rf"SIZE {number} BY {number} ;", line)
            if match:
                macro["size"] = (float(match.group(1)), float(match.group(2)))
                continue
            match = re.fullmatch(r"PIN (\S+)", line)
            if match:
                pin = match.group(1)
                if pin in pins:
                    raise Unparsed(f"{where}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                state.append("pin")
                continue
            if line == "OBS":
                layer = None
                state.append("obstruction")
                continue
            if line == f"END {macro['name']}":
                state.pop()
                continue
        elif context == "pin":
            match = re.fullmatch(r"(DIRECTION|USE|SHAPE) (\S+) ;", line)
            if match:
                if match.group(1) != "SHAPE":
                    pins[pin][match.group(1).lower()] = match.group(2)
                continue
            if line == "PORT":
                layer = None
                state.append("port")
                continue
            if line == f"END {pin}":
                state.pop()
                continue
        elif context in ("port", "obstruction"):
            match = re.fullmatch(r"LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.fullmatch(rf"RECT(?: MASK \d+)? +{number} {number} {number} {number} ;", line)
            if match and layer is not None:
                box = tuple(round(float(value) * units) for value in match.groups()) if units else None
                if box is None:
                    raise Unparsed(f"{where}: a shape before the UNITS section")
                shape = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if context == "port":
                    pins[pin]["shapes"].append(shape)
                else:
                    obstructions.append(shape)
                continue
            if line == "END":
                state.pop()
                continue
        raise Unparsed(f"{where}: unparsed line '{line}'")
    if state != ["library", "done"]:
        raise Unparsed(f"{path}: ends inside {state[-1]}, without END LIBRARY")
    if units is None:
        raise Unparsed(f"{path}: no UNITS section with DATABASE MICRONS")
    if macro is None or macro["name"] != macro_name:
        raise Unparsed(f"{path}: no MACRO {macro_name}")
    if macro["size"] is None:
        raise Unparsed(f"{path}: MACRO {macro_name} has no SIZE")
    return {"units": units, "macro": macro, "pins": pins, "obstructions": obstructions}


# DEF
# Sections that the check does not read are passed over whole, from their header to their END line.
SKIPPED_SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "STYLES",
                    "COMPONENTMASKSHIFT"}
SINGLE_STATEMENTS = re.compile(r"(ROW|TRACKS|GCELLGRID|HISTORY|TECHNOLOGY) .*;")

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, with_pins=True):
    lines = read_lines(path)
    header = {}
    pins = None
    blockages = None
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        where = f"{path} line {index + 1}"
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN) (\S+) ;", line)
        if match:
            header[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            header["UNITS"] = int(match.group(1))
            continue
        match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            header["DIEAREA"] = tuple(int(value) for value in match.groups())
            continue
        if SINGLE_STATEMENTS.fullmatch(line):
            continue
        if line == "END DESIGN":
            break
        match = re.fullmatch(r"(\w+) (\d+) ;", line)
        if match and match.group(1) == "PINS" and with_pins:
            pins, index = read_def_pins(path, lines, index, int(match.group(2)))
            continue
        if match and match.group(1) == "BLOCKAGES" and not with_pins:
            blockages, index = read_def_blockages(path, lines, index, int(match.group(2)))
            continue
        if match and (match.group(1) in SKIPPED_SECTIONS or match.group(1) == "PINS"):
            end = f"END {match.group(1)}"
            while index < len(lines) and lines[index].strip() != end:
                index += 1
            if index == len(lines):
                raise Unparsed(f"{where}: section {match.group(1)} has no {end}")
            index += 1
            continue
        if line == "PROPERTYDEFINITIONS":
            while index < len(lines) and lines[index].strip() != "END PROPERTYDEFINITIONS":
                index += 1
            if index == len(lines):
                raise Unparsed(f"{where}: PROPERTYDEFINITIONS has no END PROPERTYDEFINITIONS")
            index += 1
            continue
        raise Unparsed(f"{where}: unparsed line '{line[:80]}'")
    else:
        raise Unparsed(f"{path}: no END DESIGN")
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if key not in header:
            raise Unparsed(f"{path}: no {key} statement")
    if with_pins and pins is None:
        raise Unparsed(f"{path}: no PINS section")
    if not with_pins and blockages is None:
        raise Unparsed(f"{path}: no BLOCKAGES section")
    return header, pins if with_pins else blockages


def statements(path, lines, index, section):
    """The section's statements up to its END line, each as a token list, and the index after the END line."""
    found = []
    tokens = []
    end = f"END {section}"
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line == end:
            if tokens:
                raise Unparsed(f"{path}: the last statement of {section} has no ';'")
            return found, index
        for token in line.split():
            if token == ";":
                found.append(tokens)
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                found.append(tokens)
                tokens = []
            else:
                tokens.append(token)
    raise Unparsed(f"{path}: section {section} has no {end}")


def read_def_pins(path, lines, index, count):
    found, index = statements(path, lines, index, "PINS")
    pins = {}
    for tokens in found:
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unparsed(f"{path}: a PINS statement that does not start with '- NAME': {' '.join(tokens[:6])}")
        name = tokens[1]
        pin = {"direction": None, "use": None, "ports": []}
        port = None
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise Unparsed(f"{path}: pin {name}: unparsed '{' '.join(tokens[position:position + 4])}'")
            word = tokens[position + 1] if position + 1 < len(tokens) else ""
            rest = tokens[position + 2:]
            if word in ("NET", "DIRECTION", "USE") and rest:
                if word != "NET":
                    pin[word.lower()] = rest[0]
                position += 3
            elif word == "SPECIAL":
                position += 2
            elif word == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                position += 2
            elif word == "LAYER" and len(rest) >= 9:
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = rest[0]
                step = 1
                while rest[step] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    step += 2
                box = rest[step:step + 8]
                if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                    raise Unparsed(f"{path}: pin {name}: unparsed shape '{' '.join(rest[:step + 8])}'")
                port["shapes"].append((layer, int(box[1]), int(box[2]), int(box[5]), int(box[6])))
                position += 2 + step + 8
            elif word in ("FIXED", "PLACED", "COVER") and len(rest) >= 5 and rest[0] == "(" and rest[3] == ")":
                if port is None or rest[4] not in ORIENTATIONS:
                    raise Unparsed(f"{path}: pin {name}: placement without a shape or orientation")
                port["place"] = (int(rest[1]), int(rest[2]), rest[4])
                position += 7
            else:
                raise Unparsed(f"{path}: pin {name}: unparsed '{' '.join(tokens[position:position + 4])}'")
        if name in pins:
            raise Unparsed(f"{path}: pin {name} given twice")
        shapes = []
        for port in pin["ports"]:
            if port["place"] is None:
                raise Unparsed(f"{path}: pin {name} has a port without a placement")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in port["shapes"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                shapes.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                               x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": shapes}
    if len(pins) != count:
        raise Unparsed(f"{path}: PINS {count} announced, {len(pins)} read")
    return pins, index


def read_def_blockages(path, lines, index, count):
    found, index = statements(path, lines, index, "BLOCKAGES")
    blockages = []
    for tokens in found:
        text = " ".join(tokens)
        match = re.fullmatch(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise Unparsed(f"{path}: unparsed blockage '{text}'")
        blockages.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
    if len(blockages) != count:
        raise Unparsed(f"{path}: BLOCKAGES {count} announced, {len(blockages)} read")
    return blockages, index


def read_settings(path):
    values = {}
    for line in read_lines(path):
        match = re.fullmatch(r"set (reserved_\w+) (\S+)", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    for key in ("reserved_layer", "reserved_period", "reserved_width", "reserved_offset"):
        if key not in values:
            raise Unparsed(f"{path}: no '{key}' setting")
    return values


# Checks
def compare_pins(lef, def_pins, offset, tolerance):
    lef_pins = lef["pins"]
    print(f"pins: LEF {len(lef_pins)}, DEF {len(def_pins)}")
    if len(lef_pins) != len(def_pins):
        miss(f"the LEF has {len(lef_pins)} pins and the DEF {len(def_pins)}")
    for name in sorted(set(def_pins) - set(lef_pins))[:10]:
        miss(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins))[:10]:
        miss(f"pin {name} of the LEF is not in the DEF")
    worst = 0
    moved = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        if (lef_pin["direction"], lef_pin["use"]) != (def_pin["direction"], def_pin["use"]):
            miss(f"pin {name} is {lef_pin['direction']} {lef_pin['use']} in the LEF and "
                 f"{def_pin['direction']} {def_pin['use']} in the DEF")
        if not lef_pin["shapes"]:
            miss(f"pin {name} has no shape in the LEF")
        remaining = [(layer, x0 - offset[0], y0 - offset[1], x1 - offset[0], y1 - offset[1])
                     for layer, x0, y0, x1, y1 in def_pin["shapes"]]
        unmatched = []
        for shape in lef_pin["shapes"]:
            best = None
            for candidate in remaining:
                if candidate[0] != shape[0]:
                    continue
                distance = max(abs(a - b) for a, b in zip(shape[1:], candidate[1:]))
                if best is None or distance < best[0]:
                    best = (distance, candidate)
            if best is None or best[0] > tolerance:
                unmatched.append(shape)
                continue
            worst = max(worst, best[0])
            remaining.remove(best[1])
        if unmatched or remaining:
            moved += 1
            if moved <= 10:
                shape = (unmatched or remaining)[0]
                side = "LEF" if unmatched else "DEF"
                miss(f"pin {name}: {len(unmatched)} LEF shapes match no DEF shape and {len(remaining)} DEF shapes "
                     f"no LEF shape within the tolerance (first: {side} {shape[0]} {shape[1:]})")
    if moved > 10:
        miss(f"{moved} pins in all differ in their shapes")
    print(f"pin shapes: {moved} pins differ, largest edge difference of the matched shapes {worst} dbu "
          f"(tolerance {tolerance} dbu)")


def overlap(low, high, band_low, band_high):
    return min(high, band_high) - max(low, band_low)


def covered(strip, rectangles, height):
    """True when the rectangles cover the strip x0..x1 over the full height."""
    x0, x1 = strip
    edges = sorted({x0, x1} | {x for box in rectangles for x in (box[1], box[3]) if x0 < x < x1})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[2], box[4]) for box in rectangles if box[1] <= left and box[3] >= right)
        reach = 0
        for low, high in spans:
            if low > reach:
                return False
            reach = max(reach, high)
        if reach < height:
            return False
    return True


def check_reservation(lef, header, settings, reservation_path):
    units = lef["units"]
    layer = settings["reserved_layer"]
    x0, y0, x1, y1 = header["DIEAREA"]
    width = x1 - x0
    height = y1 - y0
    period = round(float(settings["reserved_period"]) * units)
    band = round(float(settings["reserved_width"]) * units)
    start = round(float(settings["reserved_offset"]) * units)
    expected = []
    for x in range(start, width, period):
        expected.append((x, min(x + band, width)))

    # The reservation view
    view_header, blockages = read_def(reservation_path, with_pins=False)
    if view_header["UNITS"] != units:
        miss(f"{reservation_path} is in {view_header['UNITS']} units a micron, the LEF in {units}")
    if view_header["DIEAREA"] != header["DIEAREA"]:
        miss(f"the die of {reservation_path} {view_header['DIEAREA']} differs from the DEF's {header['DIEAREA']}")
    bands = []
    for blockage in blockages:
        name, bx0, by0, bx1, by1 = blockage
        if name != layer or by0 != y0 or by1 != y1:
            miss(f"{reservation_path} has a blockage other than a full-height {layer} band: {blockage}")
            continue
        bands.append((bx0 - x0, bx1 - x0))
    bands.sort()
    if bands != expected:
        miss(f"the {len(bands)} bands of {reservation_path} differ from the rule's {len(expected)} "
             f"({settings['reserved_width']} um in every {settings['reserved_period']} um from "
             f"{settings['reserved_offset']} um)")
    print(f"reservation: {len(bands)} {layer} bands, {band} dbu wide every {period} dbu from {start} dbu; "
          f"the rule gives {len(expected)}")

    # Nothing on the reserved layer inside a band
    shapes = [("obstruction",) + shape for shape in lef["obstructions"] if shape[0] == layer]
    for name, pin in lef["pins"].items():
        shapes += [(f"pin {name}",) + shape for shape in pin["shapes"] if shape[0] == layer]
    intrusions = 0
    for owner, _, sx0, sy0, sx1, sy1 in shapes:
        for low, high in bands:
            if overlap(sx0, sx1, low, high) > 0 and overlap(sy0, sy1, 0, height) > 0:
                intrusions += 1
                if intrusions <= 10:
                    miss(f"{owner} on {layer} ({sx0} {sy0} {sx1} {sy1}) lies in the band {low} to {high}")
    if intrusions > 10:
        miss(f"{intrusions} shapes on {layer} lie in the bands in all")
    print(f"{layer} shapes in the LEF: {len(shapes)}, inside a band: {intrusions}")

    # The reserved layer obstructed between the bands
    obstructions = [shape for shape in lef["obstructions"] if shape[0] == layer]
    west = 0
    open_strips = 0
    for low, high in bands + [(width, width)]:
        if low > west and not covered((west, low), obstructions, height):
            open_strips += 1
            miss(f"{layer} between {west} and {low} dbu is not obstructed over the full height")
        west = high
    print(f"{layer} between the bands: {len(bands) + 1 - open_strips} strips obstructed, {open_strips} open")


def main(arguments):
    if len(arguments) not in (4, 5):
        print(__doc__.split("\n")[2])
        return 1
    level, lef_path, def_path, settings_path = arguments[:4]
    reservation_path = arguments[4] if len(arguments) == 5 else None
    try:
        settings = read_settings(settings_path)
        lef = read_lef(lef_path, level)
        header, def_pins = read_def(def_path)
        units = lef["units"]
        print(f"readback abstract: {level}, LEF {lef_path}, DEF {def_path}")
        if header["UNITS"] != units:
            miss(f"the DEF is in {header['UNITS']} units a micron, the LEF in {units}")
        if header["DESIGN"] != level:
            miss(f"the DEF is of {header['DESIGN']}, not {level}")
        x0, y0, x1, y1 = header["DIEAREA"]
        size = tuple(round(value * units) for value in lef["macro"]["size"])
        origin = tuple(round(value * units) for value in lef["macro"]["origin"])
        tolerance = round(TOLERANCE * units)
        print(f"outline: LEF {size[0]} x {size[1]} dbu, DEF die {x1 - x0} x {y1 - y0} dbu")
        if abs(size[0] - (x1 - x0)) > tolerance or abs(size[1] - (y1 - y0)) > tolerance or origin != (0, 0):
            miss(f"the LEF's size {size} at origin {origin} differs from the DEF's die {header['DIEAREA']}")
        compare_pins(lef, def_pins, (x0, y0), tolerance)
        if reservation_path:
            check_reservation(lef, header, settings, reservation_path)
        else:
            layer = settings["reserved_layer"]
            shapes = [shape for shape in lef["obstructions"] if shape[0] == layer]
            for pin in lef["pins"].values():
                shapes += [shape for shape in pin["shapes"] if shape[0] == layer]
            print(f"{layer} shapes in the LEF: {len(shapes)}; a partition leaves {layer} to the top")
            if shapes:
                miss(f"the partition's LEF has {len(shapes)} shapes on {layer}, the top's layer")
    except Unparsed as error:
        miss(str(error))
    for fault in faults:
        print(f"MISS {fault}")
    print(f"readback abstract: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
