#!/usr/bin/env python3
"""The router's findings in a layout stage's log: its design rule check must have run, with no
violation and no metal inside the spacing of a net's non-default rule (DRT-9801)."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()
    text = open(args.log).read()

    checks = re.findall(r"\[INFO DRT-9903\] check_drc: (\d+) violations", text)
    if not checks:
        sys.exit(f"{args.log}: no design rule check of the router in the log")
    violations = int(checks[-1])
    places = 0
    for line in re.findall(r"\[WARNING DRT-9801\][^\n]*", text):
        count = re.search(r"at (\d+) places?", line)
        if not count:
            sys.exit(f"{args.log}: unread line: {line}")
        places += int(count.group(1))
        print(line)
    print(f"router check: {violations} violations, {places} places of metal inside a non-default rule's spacing")
    if violations or places:
        sys.exit(1)


if __name__ == "__main__":
    main()
