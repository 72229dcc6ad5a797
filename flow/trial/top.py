import argparse
import math
import re

PITCH = 64          # M6 and M7 track pitch, nm
FIRST = 16          # first M6 and M7 track of the block and of the top
HALF_WIDTH = 16
EOL_REACH = 40      # tip-to-tip spacing of M6 and M7 on adjacent tracks


def read_macro(lef_path):
    text = open(lef_path).read()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not name or not size:
        raise SystemExit(f"{lef_path}: no MACRO or SIZE line")
    return name.group(1), float(size.group(1)), float(size.group(2))


def read_tracks(path):
    tracks = {"M6": [], "M7": []}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in tracks:
            raise SystemExit(f"unreadable track line: {line!r}")
        x1, y1, x2, y2 = map(int, fields[1:])
        tracks[fields[0]].append((y1 + y2) // 2 if fields[0] == "M6" else (x1 + x2) // 2)
    if not tracks["M6"] or not tracks["M7"]:
        raise SystemExit(f"{path}: no reserved tracks on M6 or M7")
    return {layer: sorted(set(centres)) for layer, centres in tracks.items()}


def supply_shapes(gds_path):
    """Boxes of the block's supply shapes on M6 and M7 in nm, found by the net names of its GDS."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = layout.dbu * 1000
    shapes = {}
    for layer, number in (("M6", 60), ("M7", 70)):
        region = db.Region()
        for shape in top.shapes(layout.layer(number, 0)).each():
            names = dict(layout.properties(shape.prop_id)) if shape.prop_id else {}
            if names.get(1) in ("VDD", "VSS"):
                region.insert(shape.bbox())
        region.merge()
        shapes[layer] = [tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
                         for box in (polygon.bbox() for polygon in region.each())]
    return shapes


def spread_wires(tracks, lengths, taken):
    """Two wires on every eighth reserved M6 and every twelfth M7 track, each 40 pitches long,
    at phases drawn from a golden-ratio sequence, so that their ends spread over the whole
    block without regard to what lies beside them. Places along a track count in pitches."""
    golden = (math.sqrt(5) - 1) / 2
    span = 40
    wires = []
    for layer, step in (("M6", 8), ("M7", 12)):
        half = (lengths[layer] - FIRST) // PITCH // 2
        for number, across in enumerate(tracks[layer][::step]):
            start = 2 + int((number * golden) % 1.0 * (half - span - 4))
            for part in range(2):
                low = start + part * half
                taken[layer].setdefault(across, []).append((low, low + span))
                wires.append((f"{layer.lower()}_ends_{number}_{part}", layer, across, low, low + span))
    return wires


def supply_wires(tracks, lengths, taken, supply):
    """One wire beside every eighth supply shape of the block that lies within the tip-to-tip
    reach of a reserved track, in order along each track. The wire ends on the last pin place
    short of the shape's near end and runs 20 pitches away from it. A wire that would overlap
    another on its track is left out."""
    span = 20
    wires = []
    for layer in ("M6", "M7"):
        horizontal = layer == "M6"
        positions = (lengths[layer] - FIRST) // PITCH
        beside = []
        for across in tracks[layer]:
            for x1, y1, x2, y2 in supply[layer]:
                side_low, side_high, along_low, along_high = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
                gap = max(side_low - (across + HALF_WIDTH), (across - HALF_WIDTH) - side_high)
                if 0 <= gap < EOL_REACH:
                    beside.append((across, along_low, along_high))
        for number, (across, along_low, along_high) in enumerate(sorted(beside)[::8]):
            end = (along_low - HALF_WIDTH - FIRST) // PITCH
            if end - span >= 1:
                low, high = end - span, end
            else:
                low = -((FIRST + HALF_WIDTH - along_high) // PITCH)
                high = low + span
            if high >= positions or any(low - 2 < other_high and other_low < high + 2
                                        for other_low, other_high in taken[layer].get(across, [])):
                continue
            taken[layer].setdefault(across, []).append((low, high))
            wires.append((f"{layer.lower()}_supply_{number}", layer, across, low, high))
    return wires


def spread_step(count):
    """A step near the golden section of count that is prime to it, so that multiples of it
    visit each of count places once."""
    step = max(1, round(count * (math.sqrt(5) - 1) / 2))
    while math.gcd(step, count) != 1:
        step += 1
    return step


def turn_wires(tracks, die_width, die_height, offset):
    """Two turns on every reserved M6 track, one from the west edge and one from the east edge,
    each changing to a reserved M7 track through a via at their crossing and running on to the
    south edge from the lower half of the M6 tracks and to the north edge from the upper half.
    West turns take M7 tracks of the west half and east turns those of the east half, at places
    that a multiple of a golden step picks, so that each M7 track carries at most one south and
    one north arm and the crossings spread over the whole block. Arms run from the first point
    to the last, in the top's frame."""
    m6 = [offset + y for y in tracks["M6"]]
    m7 = [offset + x for x in tracks["M7"]]
    half = len(m7) // 2
    sides = (("west", m7[:half], 0), ("east", m7[len(m7) - half:], die_width))
    lower = len(m6) // 2
    wires = []
    for part, rows, edge_y in (("south", m6[:lower], 0), ("north", m6[lower:], die_height)):
        count = min(len(rows), half)
        step = spread_step(half)
        for rank in range(count):
            y = rows[rank * len(rows) // count]
            for side, columns, edge_x in sides:
                shift = 0 if part == "south" else half // 2
                x = columns[(rank * step + shift + (0 if side == "west" else half // 3)) % half]
                name = f"m67_turns_{side}_{part}_{rank}"
                wires.append((name, [("M6", y, edge_x, x), ("M7", x, y, edge_y)]))
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tracks", required=True, help="reserved tracks of the block, database units")
    parser.add_argument("--kind", choices=["cross", "ends", "turns"], required=True)
    parser.add_argument("--margin", type=float, default=3.2, help="um from the block to the die edge")
    parser.add_argument("--block-gds", help="the block's GDS, for the wires that end beside its supply shapes")
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--wires-out", required=True)
    parser.add_argument("--guides-out", required=True)
    args = parser.parse_args()

    dbu = 1000
    macro, width_um, height_um = read_macro(args.lef)
    offset = round(args.margin * dbu)
    if offset % PITCH:
        raise SystemExit("the margin must be a whole number of track pitches")
    block_width = round(width_um * dbu)
    block_height = round(height_um * dbu)
    die_width = block_width + 2 * offset
    die_height = block_height + 2 * offset
    tracks = read_tracks(args.tracks)
    design = f"{macro}_trial_{args.kind}"

    # WIRES
    # name and arms in path order, each a layer, the centre across its track and the points
    # along it where the arm starts and stops; pin a stands at the first point, pin b at the last
    wires = []
    if args.kind == "cross":
        for index, y in enumerate(tracks["M6"]):
            wires.append((f"m6_cross_{index}", [("M6", offset + y, 0, die_width)], "edge"))
        for index, x in enumerate(tracks["M7"]):
            wires.append((f"m7_cross_{index}", [("M7", offset + x, 0, die_height)], "edge"))
    elif args.kind == "turns":
        wires = [(name, arms, "turn") for name, arms in turn_wires(tracks, die_width, die_height, offset)]
    else:
        if not args.block_gds:
            raise SystemExit("the ends top needs --block-gds")
        lengths = {"M6": block_width, "M7": block_height}
        taken = {"M6": {}, "M7": {}}
        placed = spread_wires(tracks, lengths, taken)
        placed += supply_wires(tracks, lengths, taken, supply_shapes(args.block_gds))
        for name, layer, across, low, high in placed:
            wires.append((name, [(layer, offset + across, offset + FIRST + low * PITCH,
                                  offset + FIRST + high * PITCH)], "inside"))

    # PINS
    # Edge pins reach two pitches into the die. Pins over the block are one wire wide and
    # square, so that the routed wire alone makes the wire's end.
    die_length = {"M6": die_width, "M7": die_height}
    pins = []
    for name, arms, kind in wires:
        for end, (layer, across, along) in (("a", arms[0][:3]), ("b", (arms[-1][0], arms[-1][1], arms[-1][3]))):
            if along == 0:
                along_low, along_high = 0, 2 * PITCH
            elif along == die_length[layer]:
                along_low, along_high = -2 * PITCH, 0
            else:
                along_low, along_high = -HALF_WIDTH, HALF_WIDTH
            if layer == "M6":
                shape = f"( {along_low} {-HALF_WIDTH} ) ( {along_high} {HALF_WIDTH} )"
                place = f"( {along} {across} )"
            else:
                shape = f"( {-HALF_WIDTH} {along_low} ) ( {HALF_WIDTH} {along_high} )"
                place = f"( {across} {along} )"
            direction = "INPUT" if end == "a" else "OUTPUT"
            pins.append(f"- {name}_{end} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                        f"  + PORT + LAYER {layer} {shape} + FIXED {place} N ;")

    # TOP
    # The top's M6 and M7 tracks continue the block's, since the margin is a whole number of pitches.
    track_count = {"X": (die_width - FIRST) // PITCH + 1, "Y": (die_height - FIRST) // PITCH + 1}
    with open(args.def_out, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        out.write(f"DESIGN {design} ;\nUNITS DISTANCE MICRONS {dbu} ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;\n")
        for layer in ("M6", "M7"):
            for axis in ("X", "Y"):
                out.write(f"TRACKS {axis} {FIRST} DO {track_count[axis]} STEP {PITCH} LAYER {layer} ;\n")
        out.write(f"COMPONENTS 1 ;\n- u_block {macro} + FIXED ( {offset} {offset} ) N ;\nEND COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        out.write(f"NETS {len(wires)} ;\n")
        for name, *_ in wires:
            out.write(f"- {name} ( PIN {name}_a ) ( PIN {name}_b ) ;\n")
        out.write("END NETS\nEND DESIGN\n")

    with open(args.wires_out, "w") as out:
        out.write(f"# design {design} die {die_width} {die_height} block {offset} {offset} "
                  f"{offset + block_width} {offset + block_height}\n")
        for name, arms, kind in wires:
            for layer, across, start, stop in arms:
                out.write(f"{name} {layer} {across} {min(start, stop)} {max(start, stop)} {kind}\n")

    # GUIDES
    # One an arm, one wire wide on its own track from point to point, so that the router has no
    # other way. The guides of a turn's two arms meet at the crossing, where the via must go.
    with open(args.guides_out, "w") as out:
        for name, arms, kind in wires:
            boxes = []
            for layer, across, start, stop in arms:
                low, high = sorted((start, stop))
                if layer == "M6":
                    box = (low - HALF_WIDTH, across - HALF_WIDTH, high + HALF_WIDTH, across + HALF_WIDTH)
                else:
                    box = (across - HALF_WIDTH, low - HALF_WIDTH, across + HALF_WIDTH, high + HALF_WIDTH)
                box = (max(box[0], 0), max(box[1], 0), min(box[2], die_width), min(box[3], die_height))
                boxes.append(f"{box[0]} {box[1]} {box[2]} {box[3]} {layer}\n")
            out.write(f"{name}\n(\n{''.join(boxes)})\n")

    counts = ", ".join(f"{sum(1 for wire in wires if f'_{group}_' in wire[0])} {label}"
                       for group, label in (("cross", "across the block"), ("ends", "spread"),
                                            ("supply", "beside supply shapes"), ("turns", "turning at a crossing")))
    print(f"trial top {design}: {len(wires)} wires ({counts})")


if __name__ == "__main__":
    main()
