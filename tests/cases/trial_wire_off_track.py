#!/usr/bin/env python3
"""Move the first M6 wire of a routed trial top one track pitch off its reserved track."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = text.index("\nNETS ")
match = re.compile(r"(- m6_\S+ .*?\+ ROUTED M6 \( -?\d+ )(-?\d+)( \))", re.S).search(text, nets)
if not match:
    raise SystemExit(f"{source}: no routed M6 wire")
moved = f"{match.group(1)}{int(match.group(2)) + 64}{match.group(3)}"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"{target}: {match.group(0).split()[1]} moved from y {match.group(2)} to {int(match.group(2)) + 64}")
