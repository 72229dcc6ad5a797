#!/usr/bin/env python3
import argparse
import gzip
import re


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)


def cell_body(text, cell):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        raise SystemExit(f"no cell {cell} in the Liberty file")
    depth, index = 1, match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index - 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = liberty_text(args.liberty)
    widths = {name: (int(high), int(low)) for name, high, low in re.findall(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;', text, flags=re.S)}
    body = cell_body(text, args.cell)

    # PORTS
    # Buses first, then the single pins outside any bus.
    ports = []
    bus_spans = []
    for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        name = bus.group(1)
        block = body[bus.end():]
        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", block).group(1)
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", block).group(1)
        if bus_type not in widths:
            raise SystemExit(f"bus {name} has an unknown type {bus_type}")
        depth, index = 1, bus.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            index += 1
        bus_spans.append((bus.start(), index))
        ports.append((name, direction, widths[bus_type]))
    for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', body):
        if any(start <= pin.start() < end for start, end in bus_spans):
            continue
        ports.append((pin.group(1), pin.group(2), None))
    if not ports:
        raise SystemExit(f"cell {args.cell} has no signal pins")

    lines = [f"module {args.top} ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, span in ports:
        keyword = {"input": "input", "output": "output", "inout": "inout"}[direction]
        lines.append(f"  {keyword} " + (f"[{span[0]}:{span[1]}] " if span else "") + f"{name};")
    lines.append(f"  {args.cell} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports of {args.cell}")


if __name__ == "__main__":
    main()
