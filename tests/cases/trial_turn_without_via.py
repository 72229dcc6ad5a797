#!/usr/bin/env python3
"""Take the via out of the first turn of a routed trial top, leaving both arms in place."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = text.index("\nNETS ")
match = re.compile(r"(- (m67_\S+) [^;]*?)\s+NEW M6 \( -?\d+ -?\d+ \) VIA\S*( ;)", re.S).search(text, nets)
if not match:
    raise SystemExit(f"{source}: no turn with a via")
open(target, "w").write(text[:match.start()] + match.group(1) + match.group(3) + text[match.end():])
print(f"{target}: via of {match.group(2)} taken out")
