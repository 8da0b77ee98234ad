# Pin assignment table of a routed level

import argparse
import csv
import re
import sys

# Field stream ports: their bits are lanes of FIELD_BITS, one group of LANES lanes a slice
STREAM_PORTS = ("field_data", "out_data")
EDGE_ORDER = ("north", "south", "west", "east")


def fail(message):
    print(f"pins: FAIL, {message}")
    sys.exit(1)


def evaluate(expression, values):
    """Evaluate an integer expression of the RTL with the parameters known so far."""
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda name: str(values.get(name.group(0), name.group(0))), expression)
    if not re.fullmatch(r"[\d\s+\-*/()%]+", text):
        fail(f"cannot evaluate '{expression}'")
    return eval(text.replace("/", "//"))


def read_rtl(files, design):
    """Integer parameters of the packages and the design, and the design's ports by bit."""
    values = {}
    header = None
    for path in files:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for package in re.findall(r"\bpackage\b(.*?)\bendpackage\b", text, re.S):
            for name, expression in re.findall(r"\blocalparam\s+int\s+(\w+)\s*=\s*([^;]+);", package):
                values[name] = evaluate(expression, values)
        found = re.search(rf"\bmodule\s+{design}\b(.*?)\);", text, re.S)
        if found:
            header = found.group(1)
    if header is None:
        fail(f"no module {design} in the RTL")
    for name, expression in re.findall(r"\bparameter\s+int\s+(\w+)\s*=\s*([^,)]+)", header):
        values[name] = evaluate(expression, values)

    ports = {}
    for direction, low_high, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)", header):
        if low_high:
            left, right = (evaluate(part, values) for part in low_high[1:-1].split(":"))
            bits = range(min(left, right), max(left, right) + 1)
            for bit in bits:
                ports[f"{name}[{bit}]"] = (direction, name, bit, len(bits))
        else:
            ports[name] = (direction, name, None, 1)
    if not ports:
        fail(f"no ports in module {design}")
    return values, ports


def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def read_def(path):
    """Die box and signal pins of a DEF: name, direction, layer and centre, in um."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or pin section")
    scale = float(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    box = (min(x for x, _ in corners) / scale, min(y for _, y in corners) / scale,
           max(x for x, _ in corners) / scale, max(y for _, y in corners) / scale)

    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)\b", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shape = re.search(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and shape and place):
            fail(f"{path}: cannot read pin {name}")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.group(2, 3, 4, 5))
        ax, ay, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        points = [transform(x, y, orientation) for x, y in ((x0, y0), (x1, y1))]
        x = (ax + (points[0][0] + points[1][0]) / 2) / scale
        y = (ay + (points[0][1] + points[1][1]) / 2) / scale
        if name in pins:
            fail(f"{path}: pin {name} is placed twice")
        pins[name] = (direction.group(1).lower(), layer, x, y)
    return box, pins


def edge_of(x, y, box):
    distances = {"west": x - box[0], "south": y - box[1], "east": box[2] - x, "north": box[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Pin assignment table of a routed level")
    parser.add_argument("-design", required=True)
    parser.add_argument("-def", dest="def_file", required=True)
    parser.add_argument("-out", required=True)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    values, ports = read_rtl(options.rtl, options.design)
    box, pins = read_def(options.def_file)
    print(f"pins: {options.design}, {len(ports)} port bits in the RTL, {len(pins)} signal pins in {options.def_file}")

    # Each port bit of the RTL must have exactly one pin, of the same direction
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing or extra:
        fail(f"{len(missing)} ports without a pin ({', '.join(missing[:5])}), "
             f"{len(extra)} pins without a port ({', '.join(extra[:5])})")
    for name, (direction, *_) in ports.items():
        if pins[name][0] != direction:
            fail(f"{name} is an {direction} in the RTL and an {pins[name][0]} in the DEF")

    # Map the field stream from the parameters of the RTL
    lanes, field_bits, slices = values.get("LANES"), values.get("FIELD_BITS"), values.get("SLICES")
    group_bits = (lanes or 0) * (field_bits or 0)
    rows = []
    for name, (direction, port, bit, width) in ports.items():
        stream = ("", "", "")
        if port in STREAM_PORTS:
            if not group_bits or width % group_bits:
                fail(f"{port} has {width} bits, not a whole number of slices of LANES x FIELD_BITS")
            if width > group_bits and width != group_bits * (slices or 0):
                fail(f"{port} has {width} bits, and SLICES x LANES x FIELD_BITS is {group_bits * (slices or 0)}")
            slice_index = bit // group_bits if width > group_bits else ""
            stream = (slice_index, bit % group_bits // field_bits, bit % field_bits)
        _, layer, x, y = pins[name]
        rows.append((name, direction, edge_of(x, y, box), layer, x, y, *stream))

    # Order the pins along each edge: west to east on north and south, south to north on the sides
    rows.sort(key=lambda row: (EDGE_ORDER.index(row[2]), row[4] if row[2] in ("north", "south") else row[5]))
    with open(options.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "slice", "lane", "bit"])
        for row in rows:
            writer.writerow([*row[:4], f"{row[4]:.3f}", f"{row[5]:.3f}", *row[6:]])

    # Report the edges and the order of the field stream
    for edge in EDGE_ORDER:
        count = sum(1 for row in rows if row[2] == edge)
        layers = sorted({row[3] for row in rows if row[2] == edge})
        print(f"pins: {edge} edge, {count} pins" + (f" on {', '.join(layers)}" if layers else ""))
    stream = [row for row in rows if row[7] != ""]
    if stream:
        ordered = [row[0] for row in sorted(stream, key=lambda row: (row[6] if row[6] != "" else 0, row[7], row[8]))]
        along = [row[0] for row in stream]
        words = "in" if ordered == along else "not in"
        print(f"pins: {len(stream)} field stream pins, {words} slice, lane and bit order along their edge")
    print(f"pins: table in {options.out}")


if __name__ == "__main__":
    main()
