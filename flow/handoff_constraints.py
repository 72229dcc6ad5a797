#!/usr/bin/env python3
import os
import re
import sys

BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ABSOLUTE = re.compile(r"^\s*source\s+(/\S+)\s*$")

missing = []
for path in sys.argv[1:]:
    folder = os.path.dirname(path)
    sourced = []
    for number, line in enumerate(open(path), 1):
        if not re.match(r"^\s*source\b", line):
            continue
        beside, absolute = BESIDE.match(line), ABSOLUTE.match(line)
        if beside:
            sourced.append(beside.group(1))
            if not os.path.exists(os.path.join(folder, beside.group(1))):
                missing.append(f"{path}:{number}: {beside.group(1)} is not in the folder")
        elif absolute:
            sourced.append(f"{absolute.group(1)} (outside the folder)")
            if not os.path.exists(absolute.group(1)):
                missing.append(f"{path}:{number}: {absolute.group(1)} does not exist")
        else:
            missing.append(f"{path}:{number}: unread source statement: {line.strip()}")
    print(f"constraints: {os.path.basename(path)} sources {', '.join(sourced) if sourced else 'nothing'}")

for line in missing:
    print("MISS", line)
sys.exit(1 if missing else 0)
