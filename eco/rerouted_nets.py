#!/usr/bin/env python3
"""Nets whose routing differs between a start DEF and an ECO DEF, by kind."""
import argparse
import re


def read_nets(path):
    text = open(path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise SystemExit(f"{path}: no NETS section")
    nets = {}
    for body in section.group(1).split(";\n"):
        body = body.strip()
        if not body.startswith("-"):
            continue
        name = body.split()[1]
        start = body.find("+ ROUTED")
        head = body if start < 0 else body[:start]
        use = re.search(r"\+ USE (\w+)", body)
        nets[name] = {"route": "" if start < 0 else body[start:],
                      "clock": bool(use) and use.group(1) == "CLOCK",
                      "pins": frozenset(re.findall(r"\( (\S+) (\S+) \)", head))}
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True, help="list of rerouted nets, one a line with its kind")
    args = parser.parse_args()

    start = read_nets(args.start)
    eco = read_nets(args.eco)
    kinds = {}
    for name, net in eco.items():
        if name not in start:
            kinds[name] = "new"
        elif net["route"] != start[name]["route"]:
            kind = "pins" if net["pins"] != start[name]["pins"] else "neighbour"
            kinds[name] = kind + (" clock" if net["clock"] or start[name]["clock"] else "")
    removed = sorted(set(start) - set(eco))

    with open(args.out, "w") as out:
        for name in sorted(kinds):
            out.write(f"{name} {kinds[name]}\n")
        for name in removed:
            out.write(f"{name} removed\n")
    counts = {kind: 0 for kind in ("new", "pins", "neighbour")}
    clock = [name for name, kind in kinds.items() if kind.endswith("clock")]
    for kind in kinds.values():
        counts[kind.split()[0]] += 1
    print(f"rerouted nets: {len(kinds)} ({counts['new']} new, {counts['pins']} with changed pins, "
          f"{counts['neighbour']} neighbours), {len(removed)} removed")
    print(f"rerouted clock nets: {len(clock)}" + (f" ({' '.join(sorted(clock))})" if clock else ""))


if __name__ == "__main__":
    main()
