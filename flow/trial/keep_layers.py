import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="GDS layer numbers to keep, datatype 0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    keep = {int(number) for number in args.layers.split()}
    layout = db.Layout()
    layout.read(args.gds)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != 0 or info.layer not in keep:
            layout.delete_layer(index)
    # The deck runs far faster on flat data than on the many small via cells of the block.
    layout.top_cell().flatten(-1, True)
    layout.cleanup()
    layout.write(args.out)
    kept = sorted(layout.get_info(index).layer for index in layout.layer_indexes())
    print(f"{args.out}: layers {' '.join(map(str, kept))} of {layout.top_cell().name}")


if __name__ == "__main__":
    main()
