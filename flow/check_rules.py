#!/usr/bin/env python3
"""Manufacturability rules on a routed DEF, each counted on its own.

clock layers: every clock net from the port to the inputs of the last cluster buffers (a net
  that drives a buffer, an inverter or a clock gate) has its wires on M6 and M7, apart from the
  via stacks at pins, and no such net also drives a register.
padding: every cell with five or more signal pins has one free site on each side; only filler
  cells (CLASS CORE SPACER) may stand there.
reserved tracks: in every group of four neighbouring M6 and M7 tracks, one is free across the
  die: a minimum-width wire on it would meet every wire, via and pin at the spacing that the
  layer's spacing table asks beside the wider of the two, and could end anywhere along it, so
  no supply shape or pin lies within the end-of-line window beside it. Each track that the
  layout reserves (a routing obstruction one wire wide on it) must be such a track, and every
  supply shape on M6 and M7 must lie on a track, one wire wide across it. Signal wire ends
  beside the reserved tracks are counted for the abstract, not judged.
"""
import argparse
import re
import sys
from collections import defaultdict

CLOCK_LAYERS = {"M6", "M7"}
RESERVED_LAYERS = ("M6", "M7")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF|fakeregfile)")
PIN_REACH = 1.0  # um around a connected cell or port within which a via stack counts as at the pin


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s()';]+", text)


def read_lef(paths):
    masters, layers, vias, site_width = {}, {}, {}, None
    for path in paths:
        words = tokens(re.sub(r"#[^\n]*", "", open(path).read()))
        i = 0
        while i < len(words):
            word = words[i]
            if word == "SITE" and site_width is None:
                j = words.index("SIZE", i)
                site_width = float(words[j + 1])
            if word == "LAYER" and i + 2 < len(words) and words[i + 2] == "TYPE":
                name = words[i + 1]
                end = words.index("END", i)
                while words[end + 1] != name:
                    end = words.index("END", end + 1)
                body = words[i:end]
                if "ROUTING" in body:
                    layers[name] = {"width": float(body[body.index("WIDTH") + 1]),
                                    "direction": body[body.index("DIRECTION") + 1],
                                    "spacing": spacing_table(body),
                                    "end_of_line": end_of_line(body)}
                i = end
            elif word == "VIA" and i + 1 < len(words):
                name = words[i + 1]
                vias[name], i = via_shapes(words, i + 2, name)
            elif word == "MACRO":
                name = words[i + 1]
                master = {"pins": 0, "spacer": False, "size": (0.0, 0.0)}
                i += 2
                while not (words[i] == "END" and words[i + 1] == name):
                    if words[i] == "CLASS":
                        master["spacer"] = words[i + 1] == "CORE" and words[i + 2] == "SPACER"
                    elif words[i] == "SIZE":
                        master["size"] = (float(words[i + 1]), float(words[i + 3]))
                    elif words[i] == "PIN":
                        pin = words[i + 1]
                        j = i + 2
                        use = "SIGNAL"
                        while not (words[j] == "END" and words[j + 1] == pin):
                            if words[j] == "USE":
                                use = words[j + 1]
                            j += 1
                        if use not in ("POWER", "GROUND"):
                            master["pins"] += 1
                        i = j
                    i += 1
                masters[name] = master
            i += 1
    return masters, layers, vias, site_width


def spacing_table(body):
    """Spacing beside a shape as a list of (least width, spacing), from the layer's
    SPACINGTABLE with its first parallel-run column, or from its plain SPACING."""
    if "SPACINGTABLE" in body:
        i = body.index("SPACINGTABLE")
        end = body.index(";", i)
        rows = []
        j = i
        while True:
            try:
                j = body.index("WIDTH", j + 1, end)
            except ValueError:
                break
            rows.append((float(body[j + 1]), float(body[j + 2])))
        return rows
    return [(0.0, float(body[body.index("SPACING") + 1]))]


def end_of_line(body):
    """Width below which a wire end is an end of line, and how far beside such a wire the
    layer's end-of-line rules reach: the ENDOFLINE window, the EOLKEEPOUT side extension and
    the convex corner spacing, whichever is widest. None without an ENDOFLINE rule."""
    if "ENDOFLINE" not in body:
        return None
    i = body.index("ENDOFLINE")
    eol_width = float(body[i + 1])
    reach = float(body[body.index("WITHIN", i) + 1])
    if "EOLKEEPOUT" in body:
        j = body.index("EXTENSION", body.index("EOLKEEPOUT"))
        reach = max(reach, float(body[j + 2]))
    if "CORNERSPACING" in body:
        j = body.index("SPACING", body.index("CORNERSPACING") + 1)
        reach = max(reach, float(body[j + 1]))
    return eol_width, reach


def spacing_beside(table, width):
    return max(spacing for least, spacing in table if width >= least - 1e-6)


def via_shapes(words, i, name, scale=1.0):
    shapes = []
    layer = None
    while not (words[i] == "END" and words[i + 1] == name):
        if words[i] == "LAYER":
            layer = words[i + 1]
        elif words[i] == "RECT":
            x1, y1, x2, y2 = (float(v) * scale for v in words[i + 1:i + 5])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        i += 1
    return shapes, i + 1


def read_def(path, lef_vias):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(
            r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        tracks[layer].append((axis, int(start) / dbu, int(count), int(step) / dbu))
    vias = {name: shapes for name, shapes in lef_vias.items()}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for body in (section.group(1).split(";") if section else []):
        words = tokens(body)
        if not words or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        for k, word in enumerate(words):
            if word == "RECT":
                layer = words[k + 1]
                x1, y1, x2, y2 = (float(v) / dbu for v in (words[k + 3], words[k + 4], words[k + 7], words[k + 8]))
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if "+ VIARULE" in body or "VIARULE" in words:
            shapes = viarule_shapes(words, dbu)
        vias[name] = shapes
    ndr = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    for body in (section.group(1).split(";") if section else []):
        words = tokens(body)
        if words and words[0] == "-":
            rule = ndr.setdefault(words[1], {})
            for k, word in enumerate(words):
                if word == "LAYER" and "WIDTH" in words[k:k + 4]:
                    rule[words[k + 1]] = int(words[words.index("WIDTH", k) + 1]) / dbu
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for body in section.group(1).split(";"):
        words = tokens(body)
        if len(words) < 3 or words[0] != "-":
            continue
        place = next((k for k, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        location = None
        if place is not None:
            location = (int(words[place + 2]) / dbu, int(words[place + 3]) / dbu, words[place + 5])
        components[words[1]] = (words[2], location)
    pins = {}
    pin_shapes = defaultdict(list)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for body in (section.group(1).split(";") if section else []):
        words = tokens(body)
        if len(words) > 1 and words[0] == "-":
            for key in ("PLACED", "FIXED"):
                if key in words:
                    k = words.index(key)
                    pins[words[1]] = (int(words[k + 2]) / dbu, int(words[k + 3]) / dbu)
            # Each port's shapes come before its placement.
            pending = []
            for k, word in enumerate(words):
                if word == "LAYER" and words[k + 2] == "(":
                    pending.append((words[k + 1], [int(words[k + j]) / dbu for j in (3, 4, 7, 8)]))
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(words[k + 2]) / dbu, int(words[k + 3]) / dbu, words[k + 5]
                    for layer, (x1, y1, x2, y2) in pending:
                        (ax, ay), (bx, by) = pin_turn(x1, y1, orient), pin_turn(x2, y2, orient)
                        pin_shapes[layer].append((words[1], (x + min(ax, bx), y + min(ay, by),
                                                             x + max(ax, bx), y + max(ay, by))))
                    pending = []
    blockages = defaultdict(list)
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    for body in (section.group(1).split(";") if section else []):
        words = tokens(body)
        if len(words) > 2 and words[0] == "-" and words[1] == "LAYER":
            for k, word in enumerate(words):
                if word == "RECT":
                    x1, y1, x2, y2 = (int(words[k + j]) / dbu for j in (2, 3, 6, 7))
                    blockages[words[2]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    nets = parse_nets(text, "NETS", dbu, vias)
    special = parse_nets(text, "SPECIALNETS", dbu, vias)
    return dbu, die, tracks, vias, ndr, components, pins, pin_shapes, blockages, nets, special


def pin_turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def viarule_shapes(words, dbu):
    values = {}
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
        if key in words:
            k = words.index(key)
            values[key] = words[k + 1:k + 5]
    bottom, cut, top = values["LAYERS"][:3]
    cut_x, cut_y = (int(v) / dbu for v in values["CUTSIZE"][:2])
    space_x, space_y = (int(v) / dbu for v in values["CUTSPACING"][:2])
    rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"])[:2])
    enclosure = [int(v) / dbu for v in values["ENCLOSURE"]]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    return [(bottom, -width / 2 - enclosure[0], -height / 2 - enclosure[1], width / 2 + enclosure[0], height / 2 + enclosure[1]),
            (top, -width / 2 - enclosure[2], -height / 2 - enclosure[3], width / 2 + enclosure[2], height / 2 + enclosure[3])]


def parse_nets(text, kind, dbu, via_names):
    section = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (kind, kind), text, re.S)
    nets = {}
    for body in (section.group(1).split(";\n") if section else []):
        words = tokens(body)
        if len(words) < 2 or words[0] != "-":
            continue
        net = {"pins": [], "wires": [], "vias": [], "rule": None}
        nets[words[1]] = net
        k = 2
        while k < len(words) and words[k] == "(":
            net["pins"].append((words[k + 1], words[k + 2]))
            k += 4
        if "NONDEFAULTRULE" in words:
            net["rule"] = words[words.index("NONDEFAULTRULE") + 1]
        layer, width, last = None, None, None
        while k < len(words):
            word = words[k]
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and k + 1 < len(words) and words[k + 1].startswith("M"):
                layer = words[k + 1]
                k += 2
                width = None
                if kind == "SPECIALNETS" and re.match(r"^\d+$", words[k]):
                    width = int(words[k]) / dbu
                    k += 1
                last = None
                continue
            if word == "(":
                x = last[0] if words[k + 1] == "*" else int(words[k + 1]) / dbu
                y = last[1] if words[k + 2] == "*" else int(words[k + 2]) / dbu
                end = words.index(")", k)
                point = (x, y)
                if last is not None and layer is not None and point != last:
                    net["wires"].append((layer, width, last, point))
                last = point
                k = end + 1
                continue
            if word == "RECT" and last is not None:
                layer_name = layer
                if words[k + 1] != "(":
                    layer_name = words[k + 1]
                    k += 1
                values = [int(v) / dbu for v in words[k + 2:k + 6]]
                net["wires"].append((layer_name, None,
                                     (last[0] + values[0], last[1] + values[1]),
                                     (last[0] + values[2], last[1] + values[3]), "rect"))
                k += 7
                continue
            if last is not None and word in via_names:
                net["vias"].append((word, last))
            k += 1
    return nets


def wire_box(wire, layers, ndr_widths):
    layer, width, start, end = wire[:4]
    if len(wire) > 4:
        return layer, min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])
    if width is None:
        width = ndr_widths.get(layer, layers.get(layer, {"width": 0.0})["width"])
    half = width / 2
    return (layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def cell_box(component, masters):
    master, location = component
    width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
    if location is None:
        return None
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def by_layer(counts):
    return ", ".join("%s %d" % (layer, counts.get(layer, 0)) for layer in RESERVED_LAYERS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-ports", nargs="+", default=["core_clk", "ring_clk"])
    args = parser.parse_args()

    masters, layers, lef_vias, site_width = read_lef(args.lef)
    dbu, die, tracks, vias, ndr, components, pins, pin_shapes, blockages, nets, special = read_def(
        args.def_file, lef_vias)
    if not nets or not components or site_width is None:
        print("ERROR: the layout could not be read")
        return 2
    missing = sorted({master for master, _ in components.values() if master not in masters})
    if missing:
        print("ERROR: masters without a LEF view: " + " ".join(missing[:5]))
        return 2

    # CLOCK LAYERS
    loads_of = defaultdict(list)
    driven_net = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            master = components[instance][0]
            if pin in ("Y", "GCLK", "QN", "Q"):
                driven_net[instance] = name
            else:
                loads_of[name].append((instance, master, pin))
    tree_nets, mixed, seen = [], [], set()
    pending = [name for name, net in nets.items() if any(i == "PIN" and p in args.clock_ports for i, p in net["pins"])]
    if len(pending) != len(args.clock_ports):
        print("ERROR: clock ports not found: " + " ".join(args.clock_ports))
        return 2
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        tree_loads = [(i, m) for i, m, p in loads_of[name] if TREE_CELL.match(m) and p in ("A", "CLK")]
        register_loads = [i for i, m, p in loads_of[name] if REGISTER_CELL.match(m)]
        if tree_loads:
            tree_nets.append(name)
            if register_loads:
                mixed.append(name)
            for instance, _ in tree_loads:
                if instance in driven_net:
                    pending.append(driven_net[instance])
    clock_faults = []
    for name in tree_nets:
        net = nets[name]
        boxes = [cell_box(components[i], masters) for i, p in net["pins"] if i != "PIN"]
        boxes += [(x, y, x, y) for i, p in net["pins"] if i == "PIN" for x, y in [pins.get(p, (None, None))] if x is not None]
        boxes = [b for b in boxes if b]

        def at_pin(x1, y1, x2, y2):
            return any(x1 >= b[0] - PIN_REACH and x2 <= b[2] + PIN_REACH and y1 >= b[1] - PIN_REACH and y2 <= b[3] + PIN_REACH
                       for b in boxes)
        ndr_widths = ndr.get(net["rule"], {})
        for wire in net["wires"]:
            layer, x1, y1, x2, y2 = wire_box(wire, layers, ndr_widths)
            if layer not in CLOCK_LAYERS and not at_pin(x1, y1, x2, y2):
                clock_faults.append("%s: %s wire (%.3f %.3f) to (%.3f %.3f)" % (name, layer, x1, y1, x2, y2))
        for via, (x, y) in net["vias"]:
            via_layers = {shape[0] for shape in vias.get(via, [])}
            if not via_layers <= CLOCK_LAYERS | {"V6"} and not at_pin(x, y, x, y):
                clock_faults.append("%s: via %s at (%.3f %.3f) away from a pin" % (name, via, x, y))
    for name in mixed:
        clock_faults.append("%s: drives both the tree and registers" % name)
    if not tree_nets:
        print("ERROR: no clock tree nets found")
        return 2

    # PADDING
    rows = defaultdict(list)
    for instance, component in components.items():
        box = cell_box(component, masters)
        master = masters[component[0]]
        if box is None or master["size"][1] > 0.27 + 1e-6 or master["spacer"]:
            continue
        rows[round(box[1], 3)].append((box[0], box[2], instance, master["pins"]))
    padding_faults = []
    padded = 0
    for row in rows.values():
        row.sort()
        for k, (x1, x2, instance, signal_pins) in enumerate(row):
            if signal_pins < 5:
                continue
            padded += 1
            if k > 0 and row[k - 1][1] > x1 - site_width + 1e-4:
                padding_faults.append("%s: %s less than a site to the west" % (instance, row[k - 1][2]))
            if k + 1 < len(row) and row[k + 1][0] < x2 + site_width - 1e-4:
                padding_faults.append("%s: %s less than a site to the east" % (instance, row[k + 1][2]))

    # RESERVED TRACKS
    # Every net's metal and every pin is held to the spacing table. Supply metal and pins must
    # also stay out of the end-of-line window beside a track, so that a wire can end anywhere on
    # it; signal wires are the router's, and only their ends beside reserved tracks are counted.
    shapes = defaultdict(list)
    for kind, collection in (("signal", nets), ("supply", special)):
        for name, net in collection.items():
            ndr_widths = ndr.get(net["rule"], {})
            for wire in net["wires"]:
                box = wire_box(wire, layers, ndr_widths)
                shapes[box[0]].append((box[1:], kind, name))
            for via, (x, y) in net["vias"]:
                for layer, x1, y1, x2, y2 in vias.get(via, []):
                    shapes[layer].append(((x + x1, y + y1, x + x2, y + y2), kind, name))
    for layer, found in pin_shapes.items():
        for name, box in found:
            shapes[layer].append((box, "pin", name))
    group_faults, window_faults, grid_faults = [], [], []
    window_count, grid_count, end_count = {}, {}, {}
    groups = 0
    for layer in RESERVED_LAYERS:
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        grid = [t for t in tracks[layer] if t[0] == ("Y" if horizontal else "X")]
        if not grid:
            print("ERROR: no %s tracks in the layout" % layer)
            return 2
        if layers[layer]["end_of_line"] is None:
            print("ERROR: no end-of-line rule for %s in the LEF" % layer)
            return 2
        _, start, count, step = grid[0]
        half = layers[layer]["width"] / 2
        table = layers[layer]["spacing"]
        eol_width, reach = layers[layer]["end_of_line"]

        def across(box):
            return (box[1], box[3]) if horizontal else (box[0], box[2])

        def along(box):
            return (box[0], box[2]) if horizontal else (box[1], box[3])

        def place(low, high):
            return "%s %.3f to %.3f um" % ("y" if horizontal else "x", low, high)

        reserved = set()
        for box in blockages[layer]:
            low, high = across(box)
            index = round(((low + high) / 2 - start) / step)
            if abs(high - low - 2 * half) < 1e-4 and abs(start + index * step - (low + high) / 2) < 1e-4:
                reserved.add(index)
        if not reserved:
            print("ERROR: no %s track is reserved (a routing obstruction one wire wide on it)" % layer)
            return 2

        # A track is taken when a minimum-width wire on it would overlap a shape, stand closer to
        # it than the spacing that the wider of the two needs, or, for supply metal and pins, see
        # it within its end-of-line reach. A shape exactly at that reach counts as inside.
        used = set()
        window_count[layer] = grid_count[layer] = 0
        ends = defaultdict(list)
        for box, kind, owner in shapes[layer]:
            low, high = across(box)
            keep = spacing_beside(table, max(min(box[2] - box[0], box[3] - box[1]), 2 * half))
            window = reach if kind != "signal" else 0.0
            first = int((low - half - max(keep, reach) - start) // step)
            last = int((high + half + max(keep, reach) - start) // step) + 2
            for index in range(max(first, 0), min(last, count)):
                centre = start + index * step
                gap = max(low - (centre + half), (centre - half) - high)
                taken = gap < keep - 1e-4 or gap < window + 1e-4
                if taken:
                    used.add(index)
                if index not in reserved:
                    continue
                if taken:
                    window_count[layer] += 1
                    window_faults.append("%s: %s %s (%s) %.3f um from the reserved wire on track %d" % (
                        layer, kind, owner, place(low, high), gap, index))
                elif kind == "signal" and gap < reach + 1e-4 and high - low < eol_width - 1e-4:
                    ends[(owner, round(low, 4), round(high, 4))].append(along(box))
            if kind == "supply":
                centre = (low + high) / 2
                index = round((centre - start) / step)
                if abs(high - low - 2 * half) > 1e-4 or abs(start + index * step - centre) > 1e-4:
                    grid_count[layer] += 1
                    grid_faults.append("%s: supply %s (%s) off the track grid" % (layer, owner, place(low, high)))
        end_count[layer] = 0
        for spans in ends.values():
            spans.sort()
            reach_end = None
            for low, high in spans:
                if reach_end is None or low > reach_end + 1e-4:
                    end_count[layer] += 2
                    reach_end = high
                else:
                    reach_end = max(reach_end, high)
        for group in range(count // 4):
            groups += 1
            if all(index in used for index in range(4 * group, 4 * group + 4)):
                group_faults.append("%s: tracks %d to %d (from %.3f um) all taken by metal, its spacing or an "
                                    "end-of-line window" % (layer, 4 * group, 4 * group + 3, start + 4 * group * step))
    # A few of each kind come first in the listing.
    track_faults = []
    for faults in (group_faults, window_faults, grid_faults):
        track_faults += faults[:7]
    for faults in (group_faults, window_faults, grid_faults):
        track_faults += faults[7:]

    for title, faults, checked in (("clock layers", clock_faults, "%d tree nets" % len(tree_nets)),
                                   ("padding", padding_faults, "%d padded cells" % padded),
                                   ("reserved tracks", track_faults, "%d groups of four" % groups)):
        print("%s: %d violations in %s" % (title, len(faults), checked))
        for fault in faults[:20]:
            print("  " + fault)
        if title == "reserved tracks":
            print("reserved tracks in detail: %d groups with no free track, %d shapes within the spacing or "
                  "end-of-line window of a reserved wire (%s), %d supply shapes off the track grid (%s)" % (
                      len(group_faults), len(window_faults), by_layer(window_count),
                      len(grid_faults), by_layer(grid_count)))
            print("signal wire ends beside reserved tracks: %d (%s), not judged here" % (
                sum(end_count.values()), by_layer(end_count)))
    return 1 if clock_faults or padding_faults or track_faults else 0


if __name__ == "__main__":
    sys.exit(main())
