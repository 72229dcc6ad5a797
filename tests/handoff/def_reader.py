import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def sections(path, wanted):
    """Yields (section name, list of statements) for each wanted section, in file order."""
    header = re.compile(r"^(%s)\b" % "|".join(wanted))
    with open(path) as source:
        name, statements, current = None, [], []
        for line in source:
            if name is None:
                match = header.match(line)
                if match:
                    name, statements, current = match.group(1), [], []
                    if name in ("DIEAREA", "UNITS", "DESIGN"):
                        yield name, [line.strip()]
                        name = None
                continue
            if line.startswith("END " + name):
                yield name, statements
                name = None
                continue
            stripped = line.strip()
            if stripped.startswith("- ") and current:
                statements.append(" ".join(current))
                current = []
            current.append(stripped)
            if stripped.endswith(";"):
                statements.append(" ".join(current))
                current = []


def read_def(path):
    """Design name, units, die area, pins, blockages, components and net connections."""
    design = {"pins": {}, "blockages": [], "components": {}, "nets": {}, "units": None, "die": None, "name": None}
    for name, statements in sections(path, ("DESIGN", "UNITS", "DIEAREA", "PINS", "BLOCKAGES", "COMPONENTS", "NETS")):
        if name == "DESIGN":
            design["name"] = statements[0].split()[1]
        elif name == "UNITS":
            design["units"] = int(statements[0].split()[3])
        elif name == "DIEAREA":
            points = [int(value) for value in re.findall(r"-?\d+", statements[0])]
            if len(points) != 4:
                raise SystemExit(f"{path}: die area is not a rectangle")
            design["die"] = tuple(points)
        elif name == "PINS":
            for statement in statements:
                design["pins"].update([read_pin(statement, path)])
        elif name == "BLOCKAGES":
            for statement in statements:
                layer = re.search(r"- LAYER (\S+)", statement)
                if not layer:
                    continue
                for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    design["blockages"].append((layer.group(1), tuple(int(value) for value in rect.groups())))
        elif name == "COMPONENTS":
            for statement in statements:
                fields = statement.split()
                if len(fields) < 3 or fields[0] != "-":
                    raise SystemExit(f"{path}: unreadable component {statement[:80]!r}")
                design["components"][fields[1]] = fields[2]
        elif name == "NETS":
            for statement in statements:
                head = statement.split(" + ", 1)[0]
                fields = head.split()
                if len(fields) < 2 or fields[0] != "-":
                    raise SystemExit(f"{path}: unreadable net {statement[:80]!r}")
                members = re.findall(r"\( (\S+) (\S+) \)", head)
                design["nets"][fields[1]] = [(inst, pin) for inst, pin in members]
    if design["die"] is None or design["units"] is None:
        raise SystemExit(f"{path}: no die area or units")
    return design


def read_pin(statement, path):
    name = re.match(r"- (\S+)", statement).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    shapes = []
    # Each port has its own shapes and placement.
    ports = statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]
    for port in ports:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            raise SystemExit(f"{path}: pin {name} is not placed")
        x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orient]
        for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x1, y1, x2, y2 = (int(value) for value in corners)
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer, (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))))
    if not shapes:
        raise SystemExit(f"{path}: pin {name} has no shapes")
    return name, {"direction": direction.group(1) if direction else None,
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
