#!/usr/bin/env python3
import argparse
import re


def block_end(text, start):
    depth, index = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
        if depth == 0:
            return index


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--ps", type=float, required=True)
args = parser.parse_args()

text = open(args.source).read()
start = text.index(f'pin("{args.pin}")')
end = block_end(text, start)
pin = text[start:end]


def shift(table):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + args.ps:g}", table.group(0))


shifted, count = re.subn(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\([^;]*\);", lambda group: re.sub(
    r"values\([^;]*\);", shift, group.group(0)), pin)
if count == 0:
    raise SystemExit(f"no clock-to-output tables on {args.pin}")
open(args.target, "w").write(text[:start] + shifted + text[end:])
print(f"{count} tables of {args.pin} later by {args.ps} ps")
