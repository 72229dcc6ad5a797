import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_wires(path):
    """Arms of every net in path order, as (layer, across, low, high, kind)."""
    wires = collections.defaultdict(list)
    header = None
    for line in open(path):
        if line.startswith("#"):
            header = line.split()
            continue
        name, layer, across, low, high, kind = line.split()
        wires[name].append((layer, int(across), int(low), int(high), kind))
    if header is None or not wires:
        raise SystemExit(f"{path}: no header or no wires")
    design = header[header.index("design") + 1]
    block = [int(value) for value in header[header.index("block") + 1:header.index("block") + 5]]
    return design, block, wires


def read_routes(def_path):
    """Wire shapes of every net as (layer, x1, y1, x2, y2), and its vias as (bottom layer, x, y,
    name), from a routed DEF."""
    text = open(def_path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{def_path}: no NETS section")
    shapes = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    half_width = 16
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        index = 2
        layer = None
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                point = None
                index += 2
            elif token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half_width
                if point is not None:
                    (x1, x2), (y1, y2) = sorted((point[0], x)), sorted((point[1], y))
                    if y1 == y2:
                        shapes[name].append((layer, x1 - extension, y1 - half_width, x2 + extension, y2 + half_width))
                    else:
                        shapes[name].append((layer, x1 - half_width, y1 - extension, x2 + half_width, y2 + extension))
                point = (x, y)
                index = close + 1
            elif token == "RECT" and point is not None:
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                shapes[name].append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            elif token == "MASK":
                index += 2
            elif layer is not None and point is not None and not token.startswith("+"):
                vias[name].append((layer, point[0], point[1], token))
                index += 1
            else:
                index += 1
    return shapes, vias


def read_pins(def_path):
    """Centre of every pin of a DEF as (layer, x, y)."""
    text = open(def_path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{def_path}: no PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        shape = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not name:
            continue
        if not shape or not place:
            raise SystemExit(f"{def_path}: unreadable pin {name.group(1)}")
        layer, x1, y1, x2, y2 = shape.group(1), *(int(value) for value in shape.groups()[1:])
        x, y = (int(value) for value in place.groups())
        pins[name.group(1)] = (layer, x + (x1 + x2) // 2, y + (y1 + y2) // 2)
    return pins


def crossings(arms):
    """Points where each arm meets the next, as (x, y)."""
    points = []
    for first, second in zip(arms, arms[1:]):
        horizontal, upright = (first, second) if first[0] == "M6" else (second, first)
        points.append((upright[1], horizontal[1]))
    return points


def check_tracks(wires, shapes, vias, pins):
    """Nets whose wiring or pins leave the net's tracks or layers, whose wiring does not join its
    pins, or that lack a via at a crossing of their arms or have one elsewhere."""
    misses = {}
    for name, arms in wires.items():
        first, last = arms[0], arms[-1]
        ends = [pins.get(f"{name}_a"), pins.get(f"{name}_b")]
        if None in ends or any(pin[0] != arm[0] or pin[2 if arm[0] == "M6" else 1] != arm[1]
                               for pin, arm in zip(ends, (first, last))):
            misses[name] = "a pin off its track"
            continue
        own = shapes.get(name, [])
        if not own:
            misses[name] = "not routed"
            continue
        points = crossings(arms)
        asked = {("M6", x, y) for x, y in points}
        found = {(layer, x, y) for layer, x, y, _ in vias.get(name, [])}
        if len(vias.get(name, [])) != len(points) or found != asked:
            if asked - found:
                misses[name] = f"no via at {len(asked - found)} of its {len(asked)} crossings"
            else:
                misses[name] = f"{len(vias.get(name, []))} vias"
            continue
        layers = {arm[0] for arm in arms}
        off = [shape for shape in own if shape[0] not in layers]
        if off:
            misses[name] = f"wire on {off[0][0]}"
            continue

        # Each arm runs from its pin or crossing to the next.
        places = [(ends[0][1], ends[0][2])] + points + [(ends[1][1], ends[1][2])]
        for index, (layer, across, *_) in enumerate(arms):
            axis = 0 if layer == "M6" else 1
            low, high = sorted((places[index][axis], places[index + 1][axis]))
            mine = [shape for shape in own if shape[0] == layer]
            if not mine:
                misses[name] = f"no wire on {layer}"
                break
            if layer == "M6":
                spans = sorted((x1, x2) for _, x1, y1, x2, y2 in mine)
                sides = {(y1, y2) for _, x1, y1, x2, y2 in mine}
            else:
                spans = sorted((y1, y2) for _, x1, y1, x2, y2 in mine)
                sides = {(x1, x2) for _, x1, y1, x2, y2 in mine}
            if sides != {(across - 16, across + 16)}:
                misses[name] = "off its track"
                break
            reach_low, reach_high = spans[0]
            for start, stop in spans[1:]:
                if start > reach_high:
                    break
                reach_high = max(reach_high, stop)
            if reach_low > low or reach_high < high:
                misses[name] = "does not join its pins"
                break
    return misses


def count_router_report(path):
    try:
        text = open(path).read()
    except OSError:
        raise SystemExit(f"router report missing: {path}")
    return collections.Counter(re.findall(r"violation type:\s*(.+)", text))


def read_markers(path, offset):
    """Markers of a KLayout report on a flat GDS by rule, as (rule, bounding box in the block's
    frame in um), counted."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"KLayout report unreadable: {path}: {error}")
    top = root.findtext("top-cell", "")
    markers = collections.Counter()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        pairs = [(float(x), float(y)) for value in values
                 for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", value)]
        if not rule or not pairs or cell != top:
            raise SystemExit(f"{path}: unreadable marker in cell {cell}: {values}")
        xs = [x - offset[0] for x, _ in pairs]
        ys = [y - offset[1] for _, y in pairs]
        markers[(rule, tuple(round(value, 3) for value in (min(xs), min(ys), max(xs), max(ys))))] += 1
    return markers


def supply_shapes(gds_path):
    """M6 and M7 shapes of the block's supply nets, in um, by layer."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    found = {"M6": [], "M7": []}
    for layer, number in (("M6", 60), ("M7", 70)):
        for shape in top.shapes(layout.layer(number, 0)).each():
            properties = dict(layout.properties(shape.prop_id)) if shape.prop_id else {}
            if properties.get(1) in ("VDD", "VSS"):
                box = shape.bbox()
                found[layer].append(tuple(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--route-drc", required=True, help="report of the router at the end of the route")
    parser.add_argument("--check-drc", required=True, help="report of the router's own check afterwards")
    parser.add_argument("--moved-ends", required=True, help="ends moved after the router found them beside the block's")
    parser.add_argument("--markers", required=True, help="KLayout report on the merged GDS")
    parser.add_argument("--baseline", required=True, help="KLayout report on the block's GDS alone")
    parser.add_argument("--block-gds", required=True, help="for the block's supply shapes")
    parser.add_argument("--reach", type=float, default=0.048, help="um from a supply shape that counts as beside it")
    parser.add_argument("--turn-reach", type=float, default=0.127,
                        help="um from a crossing's centre to a supply shape that counts as beside it")
    args = parser.parse_args()

    design, block, wires = read_wires(args.wires)
    offset = (block[0] / 1000.0, block[1] / 1000.0)
    failures = []

    # WIRES ON THEIR TRACKS
    shapes, vias = read_routes(args.routed_def)
    misses = check_tracks(wires, shapes, vias, read_pins(args.routed_def))
    layers = collections.Counter("+".join(arm[0] for arm in arms) for arms in wires.values())
    inside = sum(1 for arms in wires.values() if arms[0][4] == "inside")
    labels = {"cross": "across the block", "ends": "spread", "supply": "beside supply shapes",
              "turns": "turning at a crossing"}
    groups = collections.Counter(labels[name.split("_")[1]] for name in wires)
    print(f"trial {design}: {len(wires)} wires ("
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())) + "; "
          + ", ".join(f"{groups[group]} {group}" for group in sorted(groups))
          + f"), {2 * inside} wire ends over the block")
    print(f"on track: {len(wires) - len(misses)} of {len(wires)} wires routed on their own track from pin to pin")
    try:
        moved = [line.split() for line in open(args.moved_ends) if line.strip()]
    except OSError:
        raise SystemExit(f"list of moved ends missing: {args.moved_ends}")
    moved_ends = {fields[1] for fields in moved}
    moved_groups = collections.Counter(labels[name.split("_")[1]] for name in moved_ends)
    print(f"ends moved a pitch at a time where the router found the block beside them: {len(moved)} moves "
          f"of {len(moved_ends)} ends" + "".join(f", {count} {group}" for group, count in sorted(moved_groups.items())))
    turns = {name: crossings(arms) for name, arms in wires.items() if len(arms) > 1}
    if turns:
        supply = supply_shapes(args.block_gds)
        turned = beside = 0
        for name, points in turns.items():
            found = {(x, y) for layer, x, y, _ in vias.get(name, []) if layer == "M6"}
            turned += set(points) <= found
            for x, y in points:
                x, y = x / 1000.0 - offset[0], y / 1000.0 - offset[1]
                if any(x - args.turn_reach <= sx2 and sx1 <= x + args.turn_reach
                       and y - args.turn_reach <= sy2 and sy1 <= y + args.turn_reach
                       for layer in supply for sx1, sy1, sx2, sy2 in supply[layer]):
                    beside += 1
                    break
        print(f"turns: {turned} of {len(turns)} with their M6 to M7 via at the crossing, "
              f"{beside} with a supply shape of the block within {args.turn_reach * 1000:.0f} nm of the crossing")
    for name, reason in sorted(misses.items())[:20]:
        print(f"  MISS {name}: {reason}")
    if misses:
        failures.append(f"{len(misses)} wires off track or open")

    # ROUTER CHECKS
    for label, path in (("router at the end of the route", args.route_drc), ("router check_drc", args.check_drc)):
        counts = count_router_report(path)
        listed = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
        print(f"{label}: {sum(counts.values())} violations" + (f" ({listed})" if listed else ""))
        if counts:
            failures.append(f"{label}: {sum(counts.values())} violations")

    # KLAYOUT ON THE MERGED GDS
    # A marker counts as new unless the block alone has the same rule at the same place.
    merged = read_markers(args.markers, offset)
    baseline = read_markers(args.baseline, (0.0, 0.0))
    added = merged - baseline
    gone = baseline - merged
    print(f"klayout: {sum(merged.values())} markers on the merged GDS, {sum(baseline.values())} on the block alone, "
          f"{sum(added.values())} new, {sum(gone.values())} gone")
    by_rule = collections.Counter()
    for (rule, _), count in added.items():
        by_rule[rule] += count
    for rule, count in sorted(by_rule.items()):
        print(f"  new {rule}: {count}")
    if added:
        marked_places = {box for _, box in baseline}
        again = sum(count for (_, box), count in added.items() if box in marked_places)
        print(f"  of the new markers, {again} stand where the block alone has a marker of another rule")
        supply = supply_shapes(args.block_gds)
        beside = 0
        for (rule, box), count in added.items():
            layer = "M7" if rule.startswith(("M7", "V7")) else "M6"
            x1, y1, x2, y2 = box
            if any(x1 - args.reach <= sx2 and sx1 <= x2 + args.reach and y1 - args.reach <= sy2 and sy1 <= y2 + args.reach
                   for sx1, sy1, sx2, sy2 in supply[layer]):
                beside += count
        print(f"  of the new markers, {beside} lie within {args.reach * 1000:.0f} nm of a supply shape of the block")
        failures.append(f"{sum(added.values())} new KLayout markers")
    for (rule, box), count in sorted(gone.items())[:10]:
        print(f"  gone {rule} at {box}")

    if failures:
        print(f"FAIL {design}: " + "; ".join(failures))
        sys.exit(1)
    print(f"PASS {design}")


if __name__ == "__main__":
    main()
