#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from def_reader import read_def

EDGES = ("west", "east", "south", "north")


def lef_words(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return re.findall(r'"[^"]*"|[^\s;]+|;', text)


def read_abstract(path, dbu):
    """SIZE, ORIGIN, pins and obstructions of the one MACRO in the file, in database units."""
    words = lef_words(path)
    macros = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(macros) != 1:
        raise SystemExit(f"{path}: {len(macros)} macros, expected one")
    index = macros[0]
    macro = {"name": words[index + 1], "size": None, "origin": (0, 0), "pins": {}, "obstructions": [],
             "obstruction_rules": {}}

    def number(word):
        return round(float(word) * dbu)

    index += 2
    while not (words[index] == "END" and words[index + 1] == macro["name"]):
        word = words[index]
        if word == "SIZE":
            macro["size"] = (number(words[index + 1]), number(words[index + 3]))
            index += 4
        elif word == "ORIGIN":
            macro["origin"] = (number(words[index + 1]), number(words[index + 2]))
            index += 3
        elif word == "PIN":
            name = words[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
            layer = None
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif words[index] == "USE":
                    pin["use"] = words[index + 1]
                elif words[index] == "LAYER":
                    layer = words[index + 1]
                elif words[index] == "RECT":
                    if layer is None:
                        raise SystemExit(f"{path}: pin {name} has a shape before any layer")
                    pin["shapes"].append((layer, tuple(number(value) for value in words[index + 1:index + 5])))
                    index += 4
                elif words[index] in ("POLYGON", "VIA"):
                    raise SystemExit(f"{path}: pin {name} has a {words[index]}, which this check does not read")
                index += 1
            macro["pins"][name] = pin
            index += 2
        elif word == "OBS":
            layer = None
            index += 1
            while words[index] != "END":
                if words[index] == "LAYER":
                    layer = words[index + 1]
                    rule = {}
                    position = index + 2
                    while words[position] != ";":
                        if words[position] in ("SPACING", "DESIGNRULEWIDTH"):
                            rule[words[position]] = number(words[position + 1])
                        position += 1
                    macro["obstruction_rules"][layer] = rule
                elif words[index] == "RECT":
                    macro["obstructions"].append((layer, tuple(number(value) for value in words[index + 1:index + 5])))
                    index += 4
                elif words[index] in ("POLYGON", "VIA"):
                    raise SystemExit(f"{path}: the obstructions hold a {words[index]}, which this check does not read")
                index += 1
            index += 1
        else:
            index += 1
    if macro["size"] is None:
        raise SystemExit(f"{path}: the macro has no SIZE")
    return macro


def read_layers(path, names, dbu):
    """Width, direction, minimum spacing and wide-shape spacing rows of some routing layers."""
    words = lef_words(path)
    layers = {}
    obstruction_minimum = True
    for index, word in enumerate(words):
        if word == "USEMINSPACING" and words[index + 1] == "OBS":
            obstruction_minimum = words[index + 2] == "ON"
        if word != "LAYER" or words[index + 1] not in names or words[index + 2] != "TYPE":
            continue
        name = words[index + 1]
        end = index + 2
        while not (words[end] == "END" and words[end + 1] == name):
            end += 1
        body = words[index:end]
        layer = {"width": round(float(body[body.index("WIDTH") + 1]) * dbu),
                 "direction": body[body.index("DIRECTION") + 1],
                 "spacing": round(float(body[body.index("SPACING") + 1]) * dbu), "table": []}
        if "SPACINGTABLE" in body:
            start = body.index("SPACINGTABLE")
            position = start + 1
            while position < len(body) and body[position] != ";":
                if body[position] == "WIDTH":
                    layer["table"].append((round(float(body[position + 1]) * dbu), round(float(body[position + 2]) * dbu)))
                position += 1
        layers[name] = layer
    missing = set(names) - set(layers)
    if missing:
        raise SystemExit(f"{path}: no routing layer {', '.join(sorted(missing))}")
    return layers, obstruction_minimum


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    touching = [edge for edge, hit in zip(EDGES, (x1 <= 0, x2 >= width, y1 <= 0, y2 >= height)) if hit]
    return touching[0] if len(touching) == 1 else ("no edge" if not touching else "a corner")


def placed(edges):
    return "on " + " and ".join(edge if edge in ("no edge", "a corner") else f"the {edge} edge" for edge in sorted(edges))


def spacing_for(layer, width):
    """The spacing that the layer's table asks beside a shape of this width."""
    required = layer["spacing"]
    for row_width, row_spacing in layer["table"]:
        if width >= row_width:
            required = max(required, row_spacing)
    return required


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final database")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"], help="layers with reserved tracks")
    args = parser.parse_args()

    design = read_def(args.def_file)
    dbu = design["units"]
    macro = read_abstract(args.lef, dbu)
    layers, obstruction_minimum = read_layers(args.tech_lef, args.layers, dbu)
    misses = []

    # OUTLINE
    x1, y1, x2, y2 = design["die"]
    die_size = (x2 - x1, y2 - y1)
    if macro["name"] != design["name"]:
        misses.append(f"outline: the abstract is of {macro['name']}, the database of {design['name']}")
    if macro["size"] != die_size:
        misses.append(f"outline: SIZE {macro['size'][0] / dbu} BY {macro['size'][1] / dbu}, "
                      f"die {die_size[0] / dbu} by {die_size[1] / dbu}")
    if macro["origin"] != (-x1, -y1):
        misses.append(f"outline: ORIGIN {macro['origin']}, die starts at {(x1, y1)}")
    print(f"outline: {die_size[0] / dbu} x {die_size[1] / dbu} um, die at ({x1 / dbu}, {y1 / dbu})")

    # Database shapes move to the abstract's frame, whose lower left corner is the die's.
    def framed(rect):
        return (rect[0] - x1, rect[1] - y1, rect[2] - x1, rect[3] - y1)

    # PORTS
    edges = Counter()
    for name in sorted(set(design["pins"]) - set(macro["pins"])):
        misses.append(f"port {name}: in the database, not in the abstract")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        misses.append(f"port {name}: in the abstract, not in the database")
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        expected, found = design["pins"][name], macro["pins"][name]
        for field in ("direction", "use"):
            if (expected[field] or "") != (found[field] or ""):
                misses.append(f"port {name}: {field} {found[field]} in the abstract, {expected[field]} in the database")
        expected_shapes = Counter((layer, framed(rect)) for layer, rect in expected["shapes"])
        found_shapes = Counter(found["shapes"])
        if expected_shapes != found_shapes:
            lost = sorted((expected_shapes - found_shapes).elements())
            extra = sorted((found_shapes - expected_shapes).elements())
            for (layer, rect), label in [(shape, "database") for shape in lost] + [(shape, "abstract") for shape in extra]:
                misses.append(f"port {name}: {layer} ({', '.join(f'{value / dbu:g}' for value in rect)}) "
                              f"{placed([edge_of(rect, die_size)])} only in the {label}")
        if expected["use"] in ("POWER", "GROUND"):
            edges["supply"] += 1
            continue
        expected_edges = {edge_of(framed(rect), die_size) for _, rect in expected["shapes"]}
        found_edges = {edge_of(rect, macro["size"]) for _, rect in found["shapes"]}
        if expected_edges != found_edges:
            misses.append(f"port {name}: {placed(found_edges)} in the abstract, {placed(expected_edges)} in the database")
        for edge in expected_edges:
            if edge not in EDGES:
                misses.append(f"port {name}: {placed([edge])} of the die in the database")
            edges[edge] += 1
    print(f"ports: {len(design['pins'])} in the database, {len(macro['pins'])} in the abstract; "
          + ", ".join(f"{edge} {edges[edge]}" for edge in EDGES + ("supply",)))

    # INSIDE THE OUTLINE
    shapes = [(layer, rect, f"port {name}") for name, pin in macro["pins"].items() for layer, rect in pin["shapes"]]
    shapes += [(layer, rect, "obstruction") for layer, rect in macro["obstructions"]]
    for layer, rect, owner in shapes:
        if rect[0] < 0 or rect[1] < 0 or rect[2] > macro["size"][0] or rect[3] > macro["size"][1]:
            misses.append(f"{owner}: {layer} shape ({', '.join(f'{value / dbu:g}' for value in rect)}) outside the outline")

    # RESERVED TRACKS
    # A reserved track is a database blockage one wire wide on its layer. In the abstract a wire
    # on it must keep the spacing that the router asks from every obstruction and pin beside it:
    # the spacing table's value for the wider of the two, where an obstruction counts at its
    # DESIGNRULEWIDTH, at the minimum width under USEMINSPACING OBS ON, or else at its own width.
    for name in args.layers:
        layer = layers[name]
        horizontal = layer["direction"] == "HORIZONTAL"
        tracks = []
        for blockage_layer, rect in design["blockages"]:
            if blockage_layer != name:
                continue
            rect = framed(rect)
            across = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
            if across[1] - across[0] == layer["width"]:
                tracks.append((across, (rect[0], rect[2]) if horizontal else (rect[1], rect[3])))
        if not tracks:
            misses.append(f"reserved tracks: none on {name} in the database")
            continue
        rule = macro["obstruction_rules"].get(name, {})
        beside = []
        for shape_layer, rect, owner in shapes:
            if shape_layer != name:
                continue
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            if owner != "obstruction":
                required = spacing_for(layer, max(width, layer["width"]))
            elif "SPACING" in rule:
                required = rule["SPACING"]
            else:
                width = rule.get("DESIGNRULEWIDTH", layer["width"] if obstruction_minimum else width)
                required = spacing_for(layer, max(width, layer["width"]))
            beside.append((rect, owner, required))
        nearest = None
        covered, crowded = {}, {}
        for (low, high), (along_low, along_high) in tracks:
            for rect, owner, required in beside:
                shape_low, shape_high = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
                shape_along = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
                if shape_along[1] <= along_low or shape_along[0] >= along_high:
                    continue
                gap = max(shape_low - high, low - shape_high)
                nearest = gap if nearest is None else min(nearest, gap)
                if gap >= required:
                    continue
                shape = f"{owner} ({', '.join(f'{value / dbu:g}' for value in rect)})"
                if gap < 0:
                    covered.setdefault(low, f"{shape} over it")
                else:
                    crowded.setdefault(low, f"{shape} {gap / dbu:g} um from it, {required / dbu:g} asked")
        for found, limit in ((covered, 10), ({low: text for low, text in crowded.items() if low not in covered}, 3)):
            for low in sorted(found)[:limit]:
                misses.append(f"reserved track {name} at {(2 * low + layer['width']) / 2 / dbu:g} um: {found[low]}")
            if len(found) > limit:
                misses.append(f"reserved tracks {name}: {len(found) - limit} more like the last")
        closed = set(covered) | set(crowded)
        if "SPACING" in rule:
            obstruction_rule = f"obstructions at SPACING {rule['SPACING'] / dbu:g}"
        elif "DESIGNRULEWIDTH" in rule:
            obstruction_rule = f"obstructions at DESIGNRULEWIDTH {rule['DESIGNRULEWIDTH'] / dbu:g}"
        else:
            obstruction_rule = f"USEMINSPACING OBS {'ON' if obstruction_minimum else 'OFF'}"
        print(f"reserved tracks {name}: {len(tracks)} in the database, {len(tracks) - len(closed)} open in the "
              f"abstract ({obstruction_rule})" + (f", nearest shape {nearest / dbu:g} um" if nearest is not None else ""))

    for miss in misses:
        print("MISS", miss)
    if misses:
        print(f"FAIL: {len(misses)} differences between the abstract and the database")
        sys.exit(1)
    print("PASS: the abstract matches the database")


if __name__ == "__main__":
    main()
