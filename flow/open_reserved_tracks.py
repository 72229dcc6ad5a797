"""Open the reserved M6 and M7 tracks in the obstructions of a LEF abstract."""
import argparse
import math
import re

import klayout.db as db


def read_tracks(path, dbu):
    """Reserved tracks as (layer, centre) in microns: horizontal on M6, vertical on M7."""
    tracks = {"M6": [], "M7": []}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in tracks:
                raise SystemExit(f"unreadable track line: {line!r}")
            x1, y1, x2, y2 = (int(value) for value in fields[1:])
            centre = (y1 + y2) / 2 if fields[0] == "M6" else (x1 + x2) / 2
            tracks[fields[0]].append(centre / dbu)
    if not tracks["M6"] or not tracks["M7"]:
        raise SystemExit("no reserved tracks found on M6 or M7")
    return tracks


def rectangles(region, horizontal, scale):
    """Rectangles that cover a region exactly, cut across the layer's direction, in microns.
    Low edges round down and high edges up, so that nothing of the block is left out."""
    turn = db.Trans(db.Trans.R0 if horizontal else db.Trans.R90)
    boxes = []
    for piece in region.transformed(turn).decompose_trapezoids_to_region(db.Polygon.TD_simple).each():
        box = piece.bbox().transformed(turn.inverted())
        boxes.append((math.floor(box.left * scale * 1000 + 1e-6) / 1000,
                      math.floor(box.bottom * scale * 1000 + 1e-6) / 1000,
                      math.ceil(box.right * scale * 1000 - 1e-6) / 1000,
                      math.ceil(box.top * scale * 1000 - 1e-6) / 1000))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tracks", required=True, help="layer x1 y1 x2 y2 per line, in database units")
    parser.add_argument("--gds", required=True, help="the block's GDS, for its M6 and M7 metal")
    parser.add_argument("--gds-layers", default="M6:60 M7:70", help="GDS layer of each metal, datatype 0")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--pitch", type=float, default=0.064, help="track pitch of M6 and M7, um")
    parser.add_argument("--width", type=float, default=0.032, help="wire width of M6 and M7, um")
    parser.add_argument("--margin", type=float, default=0.032, help="spacing kept clear around the shown metal, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tracks = read_tracks(args.tracks, args.dbu)
    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obs_start = text.find("  OBS")
    obs_end = text.find("\n  END", obs_start)
    if not size or obs_start < 0 or obs_end < 0:
        raise SystemExit("the abstract has no SIZE or no obstruction section")
    width_um, height_um = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = layout.dbu
    to_gds = 1.0 / scale
    outline = db.Region(db.Box(0, 0, round(width_um * to_gds), round(height_um * to_gds)))

    # Window of each reserved track: the track, both neighbours and a spacing beyond them. The
    # block's own metal is shown there as it is, so that the chip's router sees where the block's
    # wires end beside a reserved track and keeps its own ends a tip-to-tip spacing away. The
    # blocked part of the layer then stands 96 nm from a wire on the track, beyond the 72 nm that
    # the spacing table asks beside wide metal.
    reach = args.pitch + args.width / 2 + args.margin
    obstructions = {}
    shown = {}
    for entry in args.gds_layers.split():
        layer, number = entry.split(":")
        horizontal = layer == "M6"
        metal = db.Region(top.begin_shapes_rec(layout.layer(int(number), 0)))
        metal.merge()
        window = db.Region()
        for centre in tracks[layer]:
            low, high = round((centre - reach) * to_gds), round((centre + reach) * to_gds)
            window.insert(db.Box(0, low, outline.bbox().right, high) if horizontal
                          else db.Box(low, 0, high, outline.bbox().top))
        window.merge()

        # Whole shapes that reach into a window, and the rest of the layer blocked a spacing
        # away from them. Blockage that touched the shown metal would merge with it into one
        # wide shape, and the router would then hold the reserved track to the wide spacing.
        near = metal.interacting(window)
        clear = window + near.sized(round(args.margin * to_gds))
        blocked = outline - clear
        reserved_bands = db.Region()
        for centre in tracks[layer]:
            low, high = round((centre - args.width / 2) * to_gds), round((centre + args.width / 2) * to_gds)
            reserved_bands.insert(db.Box(0, low, outline.bbox().right, high) if horizontal
                                  else db.Box(low, 0, high, outline.bbox().top))
        if not (metal & reserved_bands).is_empty():
            raise SystemExit(f"{layer}: the block has metal on a reserved track")
        obstructions[layer] = rectangles(blocked, horizontal, scale) + rectangles(near, horizontal, scale)
        shown[layer] = near.count()

    replaced = set(obstructions)
    out_lines = []
    layer = None
    for line in text[obs_start:obs_end].splitlines():
        match_layer = re.match(r"\s*LAYER\s+(\S+)", line)
        if match_layer:
            layer = match_layer.group(1)
            out_lines.append(line)
            if layer in obstructions:
                out_lines.extend(f"      RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"
                                 for x1, y1, x2, y2 in obstructions.pop(layer))
        elif layer in replaced and re.match(r"\s*RECT\s", line):
            continue
        else:
            out_lines.append(line)
    if obstructions:
        raise SystemExit(f"the abstract has no obstruction on {' '.join(obstructions)}")
    with open(args.out, "w") as out:
        out.write(text[:obs_start] + "\n".join(out_lines) + text[obs_end:])
    print(f"reserved tracks opened: {len(tracks['M6'])} on M6, {len(tracks['M7'])} on M7, "
          f"{shown['M6']} M6 and {shown['M7']} M7 shapes of the block shown beside them")


if __name__ == "__main__":
    main()
