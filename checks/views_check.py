#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_check.py : abstract and timing models against the final layout
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# A model figure may differ from OpenSTA on the final layout by 10 ps or 5%
# of the figure, whichever is larger.
TOLERANCE_PS = 10.0
TOLERANCE_SHARE = 0.05

# LEF coordinates are compared to the nearest nanometre.
GRID_UM = 0.0005


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reference figures
# ---------------------------------------------------------------------------

def read_references(paths):
    reference = {"die": None, "pins": {}, "layers": {}, "tracks": {}, "inputs": [], "outputs": []}
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            try:
                kind = words[0]
                if kind == "die":
                    reference["die"] = [float(word) for word in words[1:5]]
                elif kind == "pin":
                    reference["pins"].setdefault(words[1], set()).add(
                        (words[2], *[round(float(word) / GRID_UM) for word in words[3:7]]))
                elif kind == "layer":
                    reference["layers"][words[1]] = (words[2], float(words[3]), float(words[4]))
                elif kind == "track":
                    reference["tracks"].setdefault(words[1], set()).add(float(words[2]))
                elif kind == "input":
                    corner, port, clock, setup, hold = words[1:6]
                    reference["inputs"].append((corner, port, clock, float(setup), float(hold)))
                elif kind == "output":
                    corner, port, clock, delay, load = words[1:6]
                    reference["outputs"].append((corner, port, clock, float(delay), float(load)))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise CheckError(f"parse {path}:{number}: unreadable line: {line}")
    if reference["die"] is None or not reference["pins"] or not reference["tracks"]:
        raise CheckError("parse the references hold no layout")
    return reference


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN",
                  "CLASS", "SIZE", "SYMMETRY", "ORIGIN", "SITE", "PIN", "DIRECTION", "USE", "SHAPE",
                  "PORT", "LAYER", "RECT", "OBS", "END"}


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] not in LEF_STATEMENTS:
            raise CheckError(f"parse {path}:{number}: unexpected statement: {line.strip()}")
        try:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = set()
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END":
                if in_obstruction and len(words) == 1:
                    in_obstruction = False
                elif pin is not None and len(words) == 2 and words[1] == pin:
                    pin = None
                layer = None if len(words) == 2 else layer
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = [float(word) for word in words[1:5]]
                if layer is None:
                    raise ValueError("RECT outside a LAYER")
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin is not None:
                    pins[pin].add((layer, *[round(value / GRID_UM) for value in rect]))
                else:
                    raise ValueError("RECT outside a PIN or OBS")
        except (ValueError, IndexError) as error:
            raise CheckError(f"parse {path}:{number}: {error}: {line.strip()}")
    if size is None:
        raise CheckError(f"parse {path}: no SIZE")
    return size, pins, obstructions


def check_lef(path, reference):
    failures = []
    size, pins, obstructions = read_lef(path)

    # Outline
    x1, y1, x2, y2 = reference["die"]
    if abs(size[0] - (x2 - x1)) > GRID_UM or abs(size[1] - (y2 - y1)) > GRID_UM:
        failures.append(f"size: SIZE {size[0]} BY {size[1]}, the die is {x2 - x1:.3f} by {y2 - y1:.3f} um")

    # Pins as placed
    for name in sorted(reference["pins"].keys() - pins.keys()):
        failures.append(f"pin: {name} is missing")
    for name in sorted(pins.keys() - reference["pins"].keys()):
        failures.append(f"pin: {name} is not a port of the layout")
    for name in sorted(reference["pins"].keys() & pins.keys()):
        if pins[name] != reference["pins"][name]:
            failures.append(f"pin: {name} has other shapes than in the layout")

    # Reserved-track openings. Each opening spans one pitch less half a wire
    # width either side of the track, and every other part of the layer
    # carries an obstruction that runs the length of the die.
    for layer, (direction, pitch, width) in sorted(reference["layers"].items()):
        centers = sorted(reference["tracks"].get(layer, ()))
        if not centers:
            failures.append(f"track: the layout has no reserved track on {layer}")
            continue
        half = pitch - width / 2
        if direction == "horizontal":
            low, high, along = y1, y2, (x1, x2)
        else:
            low, high, along = x1, x2, (y1, y2)
        bands = [(max(low, center - half), min(high, center + half)) for center in centers]
        covered = []
        for rect in obstructions.get(layer, []):
            if direction == "horizontal":
                across, length = (rect[1], rect[3]), (rect[0], rect[2])
            else:
                across, length = (rect[0], rect[2]), (rect[1], rect[3])
            for band_low, band_high in bands:
                if across[0] < band_high - GRID_UM and across[1] > band_low + GRID_UM:
                    failures.append(f"track: {layer} obstruction {rect} covers the reserved track "
                                    f"at {(band_low + band_high) / 2:.3f} um")
                    break
            if length[0] <= along[0] + GRID_UM and length[1] >= along[1] - GRID_UM:
                covered.append(across)
        start = low
        for gap_low, gap_high in sorted(bands) + [(high, high)]:
            reach = start
            for cover_low, cover_high in sorted(covered):
                if cover_low <= reach + GRID_UM:
                    reach = max(reach, cover_high)
            if reach < gap_low - GRID_UM:
                failures.append(f"track: {layer} is open from {reach:.3f} to {gap_low:.3f} um, off the reserved tracks")
            start = max(start, gap_high)
        print(f"LEF {layer}: {len(centers)} reserved tracks, {len(obstructions.get(layer, []))} obstructions")
    print(f"LEF size {size[0]} by {size[1]} um, {len(pins)} pins")
    return failures


# ---------------------------------------------------------------------------
# Liberty models
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]|\\')


def parse_liberty(path):
    """Group tree as (name, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\"]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"parse {path}: unexpected end of file")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while True:
            token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def group(name, args):
        attributes, children = {}, []
        while True:
            token = take()
            if token == "}":
                return (name, args, attributes, children)
            following = take()
            if following == ":":
                words = []
                while tokens[position] not in (";", "}"):
                    words.append(take().strip('"'))
                if tokens[position] == ";":
                    take()
                attributes[token] = " ".join(words)
            elif following == "(":
                values = arguments()
                if tokens[position] == "{":
                    take()
                    children.append(group(token, values))
                else:
                    if tokens[position] == ";":
                        take()
                    attributes.setdefault(token, values)
            else:
                raise CheckError(f"parse {path}: unexpected {following!r} after {token!r}")

    name = take()
    if take() != "(":
        raise CheckError(f"parse {path}: no library group")
    args = arguments()
    if take() != "{":
        raise CheckError(f"parse {path}: no library group")
    return group(name, args)


def numbers(values, path):
    try:
        return [float(word) for value in values for word in value.split(",") if word.strip()]
    except ValueError:
        raise CheckError(f"parse {path}: table values {values}")


def table_value(table, load, path):
    _, _, attributes, _ = table
    values = numbers(attributes.get("values", []), path)
    if "index_1" not in attributes:
        if len(values) != 1:
            raise CheckError(f"parse {path}: scalar table with {len(values)} values")
        return values[0]
    index = numbers(attributes["index_1"], path)
    if len(index) != len(values) or len(index) < 2:
        raise CheckError(f"parse {path}: table of {len(values)} values on {len(index)} indexes")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    share = (load - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def model_figures(path):
    library = parse_liberty(path)
    name, args, attributes, children = library
    unit = attributes.get("time_unit", "")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise CheckError(f"parse {path}: time unit {unit!r}")
    cells = [child for child in children if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != ["mre"]:
        raise CheckError(f"parse {path}: expected the one cell mre")
    pins = {}
    for child in cells[0][3]:
        if child[0] == "pin":
            pins[child[1][0]] = child
        elif child[0] == "bus":
            for pin in child[3]:
                if pin[0] == "pin":
                    pins[pin[1][0]] = pin
    return pins, scale


def arcs(pin, clock, kind):
    found = []
    for child in pin[3]:
        if child[0] == "timing" and child[2].get("related_pin") == clock and child[2].get("timing_type") == kind:
            found.append(child)
    return found


def check_model(corner, path, reference):
    failures = []
    pins, scale = model_figures(path)

    def worst(port, clock, kind, tables, load=0.0):
        if port not in pins:
            raise CheckError(f"parse {path}: no pin {port}")
        values = []
        for arc in arcs(pins[port], clock, kind):
            for table in arc[3]:
                if table[0] in tables:
                    values.append(scale * table_value(table, load, path))
        if not values:
            raise CheckError(f"parse {path}: {port} has no {kind} arc to {clock}")
        return max(values)

    def compare(port, figure, model, expected):
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(expected))
        verdict = "ok" if abs(model - expected) <= allowed else "over"
        print(f"{corner:<3} {port:<18} {figure:<15} {model:9.1f} {expected:9.1f} {model - expected:7.1f}  {verdict}")
        if verdict != "ok":
            failures.append(f"arc: {corner} {port} {figure} is {model:.1f} ps in the model and "
                            f"{expected:.1f} ps on the layout (tolerance {allowed:.1f} ps)")

    for row_corner, port, clock, setup, hold in reference["inputs"]:
        if row_corner == corner:
            compare(port, "setup", worst(port, clock, "setup_rising", ("rise_constraint", "fall_constraint")), setup)
            compare(port, "hold", worst(port, clock, "hold_rising", ("rise_constraint", "fall_constraint")), hold)
    for row_corner, port, clock, delay, load in reference["outputs"]:
        if row_corner == corner:
            compare(port, "clock-to-output", worst(port, clock, "rising_edge", ("cell_rise", "cell_fall"), load), delay)
    if not any(row[0] == corner for row in reference["inputs"] + reference["outputs"]):
        raise CheckError(f"parse the references hold no timing at {corner}")
    return failures


# ---------------------------------------------------------------------------
# Damaged copy for the self-test
# ---------------------------------------------------------------------------

def shift_setup(port, delay, source, target):
    # Every table of the setup arc is shifted (rise and fall constraints),
    # since the check compares the larger of them: run 31's views had the
    # fall constraint above the rise, and a shift of the first table alone
    # left the compared figure as it was.
    text = Path(source).read_text()
    start = text.find(f'pin("{port}")')
    arc = text.find("timing_type : setup_rising;", start)
    if start < 0 or arc < 0:
        raise CheckError(f"parse {source}: no setup arc on {port}")
    end = text.find("timing_type", arc + 1)
    if end < 0:
        end = len(text)
    pattern = re.compile(r'values\("([-0-9.]+)"\)')
    tables = list(pattern.finditer(text, arc, end))
    if not tables:
        raise CheckError(f"parse {source}: no setup arc on {port}")
    for values in reversed(tables):
        shifted = f'values("{float(values.group(1)) + delay:.5f}")'
        text = text[:values.start()] + shifted + text[values.end():]
    Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--references", nargs="+", default=[])
    parser.add_argument("--lef")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--shift-setup", nargs=4, metavar=("PORT", "PS", "SOURCE", "COPY"))
    options = parser.parse_args()

    try:
        if options.shift_setup:
            port, delay, source, target = options.shift_setup
            shift_setup(port, float(delay), source, target)
            return 0
        if not options.references or not options.lef or not options.lib:
            raise CheckError("parse: references, a LEF and the Liberty models are all needed")
        reference = read_references(options.references)
        failures = check_lef(options.lef, reference)
        print(f"\n{'':<3} {'port':<18} {'figure':<15} {'model':>9} {'layout':>9} {'diff':>7}  (ps)")
        for item in options.lib:
            corner, _, path = item.partition("=")
            failures += check_model(corner, path, reference)
    except (CheckError, OSError) as error:
        print(f"VIEWS-FAIL {error}")
        return 1

    print()
    for failure in failures:
        print(f"VIEWS-FAIL {failure}")
    if failures:
        return 1
    print(f"VIEWS-PASS abstract and {len(options.lib)} timing models match the layout "
          f"(tolerance {TOLERANCE_PS:.0f} ps or {100 * TOLERANCE_SHARE:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
