#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict

from def_reader import read_def

TOKEN = re.compile(r"\\\S+\s?|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;:={}]")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_masters(lef_paths):
    """Masters without signal pins (fill, taps, decaps), which netlists leave out, and the bits of
    each master's bus pins, highest first, as a concatenation lists them."""
    physical, buses = set(), {}
    for path in lef_paths:
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for macro in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, flags=re.S):
            pins = re.findall(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1(?=\s)", macro.group(2), flags=re.S)
            uses = [re.search(r"\bUSE\s+(\w+)", body) for _, body in pins]
            if all(use and use.group(1) in ("POWER", "GROUND") for use in uses):
                physical.add(macro.group(1))
            bits = defaultdict(list)
            for name, _ in pins:
                match = re.match(r"(.+)\[(\d+)\]$", name)
                if match:
                    bits[match.group(1)].append(int(match.group(2)))
            buses[macro.group(1)] = {bus: sorted(indices, reverse=True) for bus, indices in bits.items()}
    return physical, buses


class Netlist:
    def __init__(self, path, buses):
        self.path = path
        self.buses = buses
        self.ports = {}
        self.instances = {}
        self.connections = {}
        self.aliases = {}
        self.read()

    def fail(self, message):
        raise SystemExit(f"{self.path}: {message}")

    def alias(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def read(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(self.path).read(), flags=re.S)
        words = [word.strip() for word in TOKEN.findall(text)]
        modules = [index for index, word in enumerate(words) if word == "module"]
        if len(modules) != 1:
            self.fail(f"{len(modules)} modules, expected one flat module")
        statement = []
        for word in words[modules[0]:]:
            if word == "endmodule":
                break
            if word == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(word)

    def signal(self, words):
        """One net name from words like NAME, NAME [ 3 ] or a constant; the rest is refused."""
        if len(words) == 1:
            word = words[0]
            if re.match(r"\d+'[bB][01]$", word):
                return "constant " + word[-1]
            return unescape(word[1:] if word.startswith("\\") else word)
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{self.signal(words[:1])}[{words[2]}]"
        self.fail(f"connection {' '.join(words)} is not one net")

    def statement(self, words):
        keyword = words[0]
        if keyword == "module":
            return
        if keyword in ("input", "output", "inout", "wire"):
            names = words[1:]
            bits = [None]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(high, low), max(high, low) + 1)
                names = names[5:]
            for name in (word for word in names if word != ","):
                name = self.signal([name])
                if keyword != "wire":
                    for bit in bits:
                        self.ports[name if bit is None else f"{name}[{bit}]"] = keyword.upper()
            return
        if keyword == "assign":
            equals = words.index("=")
            left, right = self.signal(words[1:equals]), self.signal(words[equals + 1:])
            left, right = self.alias(left), self.alias(right)
            if left != right:
                self.aliases[left] = right
            return
        # MASTER NAME ( .PIN ( NET ) , ... )
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            self.fail(f"unread statement {' '.join(words[:8])}")
        master, name = words[0], self.signal([words[1]])
        if name in self.instances:
            self.fail(f"instance {name} declared twice")
        self.instances[name] = master
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                self.fail(f"instance {name}: connections by position are not read")
            pin = words[index + 1]
            close = words.index(")", index + 3)
            inside = words[index + 3:close]
            if inside and inside[0] == "{":
                self.concatenation(name, master, pin, inside)
            elif inside:
                self.connections[(name, pin)] = self.signal(inside)
            index = close + 1

    def concatenation(self, name, master, pin, words):
        """A bus pin given as {MSB, ..., LSB}, one net a bit."""
        if words[-1] != "}":
            self.fail(f"instance {name}: unread connection of {pin}")
        parts, current = [], []
        for word in words[1:-1]:
            if word == ",":
                parts.append(current)
                current = []
            else:
                current.append(word)
        parts.append(current)
        bits = self.buses.get(master, {}).get(pin)
        if bits is None or len(bits) != len(parts):
            self.fail(f"instance {name}: {len(parts)} nets on {pin}, which {master} has {len(bits or [])} bits of")
        for bit, part in zip(bits, parts):
            self.connections[(name, f"{pin}[{bit}]")] = self.signal(part)

    def nets(self):
        members = defaultdict(set)
        for (instance, pin), net in self.connections.items():
            members[self.alias(net)].add((instance, pin))
        for port in self.ports:
            members[self.alias(port)].add(("PIN", port))
        return members


def database_nets(design):
    members = {}
    for net, pins in design["nets"].items():
        members[unescape(net)] = {(unescape(instance), pin) if instance != "PIN" else ("PIN", unescape(pin))
                                  for instance, pin in pins}
    return members


def compare(reference, reference_label, netlist, netlist_label, physical):
    """Lists the differences between a reference (database or netlist) and the netlist."""
    misses = []
    left_out = Counter(master for master in reference["instances"].values() if master in physical)
    reference_instances = {name: master for name, master in reference["instances"].items() if master not in physical}
    netlist_physical = Counter(master for master in netlist.instances.values() if master in physical)
    netlist_instances = {name: master for name, master in netlist.instances.items() if master not in physical}
    for name in sorted(set(reference_instances) - set(netlist_instances)):
        misses.append(f"instance {name} ({reference_instances[name]}): in the {reference_label}, not in the {netlist_label}")
    for name in sorted(set(netlist_instances) - set(reference_instances)):
        misses.append(f"instance {name} ({netlist_instances[name]}): in the {netlist_label}, not in the {reference_label}")
    masters_differ = 0
    for name in sorted(set(reference_instances) & set(netlist_instances)):
        if reference_instances[name] != netlist_instances[name]:
            masters_differ += 1
            misses.append(f"instance {name}: {netlist_instances[name]} in the {netlist_label}, "
                          f"{reference_instances[name]} in the {reference_label}")
    print(f"instances: {len(reference_instances)} in the {reference_label} and {len(netlist_instances)} in the "
          f"{netlist_label}, {masters_differ} with another master; physical-only cells left out: "
          f"{sum(left_out.values())} in the {reference_label}, {sum(netlist_physical.values())} in the {netlist_label}")

    # PORTS
    for name in sorted(set(reference["ports"]) ^ set(netlist.ports)):
        side = reference_label if name in reference["ports"] else netlist_label
        misses.append(f"port {name}: only in the {side}")
    for name in sorted(set(reference["ports"]) & set(netlist.ports)):
        if reference["ports"][name] != netlist.ports[name]:
            misses.append(f"port {name}: {netlist.ports[name]} in the {netlist_label}, {reference['ports'][name]} "
                          f"in the {reference_label}")
    print(f"ports: {len(reference['ports'])} in the {reference_label}, {len(netlist.ports)} in the {netlist_label}")

    # CONNECTIONS
    # Nets are compared by the pins on them, and by name where both sides name them alike.
    kept = set(reference_instances) | {"PIN"}
    expected = {net: frozenset(pin for pin in pins if pin[0] in kept) for net, pins in reference["nets"].items()}
    expected = {net: pins for net, pins in expected.items() if pins}
    found = {net: frozenset(pins) for net, pins in netlist.nets().items() if pins}
    expected_by_pins = {pins: net for net, pins in expected.items()}
    found_by_pins = {pins: net for net, pins in found.items()}
    same = set(expected_by_pins) & set(found_by_pins)
    renamed = sum(1 for pins in same if expected_by_pins[pins] != found_by_pins[pins])
    where = {pin: net for net, pins in found.items() for pin in pins}
    for pins in sorted(set(expected_by_pins) - same, key=lambda pins: expected_by_pins[pins]):
        net = expected_by_pins[pins]
        elsewhere = sorted({where.get(pin, "no net") for pin in pins})
        shown = ", ".join(f"{instance}/{pin}" for instance, pin in sorted(pins)[:4])
        misses.append(f"net {net} ({shown}{' ...' if len(pins) > 4 else ''}): its pins lie on "
                      f"{', '.join(elsewhere[:3])}{' ...' if len(elsewhere) > 3 else ''} in the {netlist_label}")
    for pins in sorted(set(found_by_pins) - same, key=lambda pins: found_by_pins[pins]):
        misses.append(f"net {found_by_pins[pins]} of the {netlist_label} matches no net of the {reference_label}")
    for pins in sorted(same, key=lambda pins: expected_by_pins[pins]):
        if expected_by_pins[pins] != found_by_pins[pins]:
            misses.append(f"net {expected_by_pins[pins]} of the {reference_label} is named {found_by_pins[pins]} "
                          f"in the {netlist_label}")
    pin_count = sum(len(pins) for pins in expected.values())
    print(f"connections: {pin_count} pins on {len(expected)} nets in the {reference_label}, {len(found)} nets in the "
          f"{netlist_label}; {len(same)} nets alike, {renamed} of them named otherwise")
    return misses


def read_spef(path):
    """Each net of the SPEF with the instance pins and ports on it."""
    names, nets, net = {}, {}, None
    section = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                net = unescape(names.get(fields[1], fields[1]))
                if net in nets:
                    raise SystemExit(f"{path}: net {net} given twice")
                nets[net] = set()
                section = "net"
            elif keyword == "*CONN":
                section = "connections"
            elif keyword in ("*CAP", "*RES", "*END"):
                section = None
            elif section == "names" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "connections" and keyword in ("*I", "*P"):
                name = fields[1]
                if keyword == "*I":
                    instance, pin = name.rsplit(":", 1)
                    nets[net].add((unescape(names.get(instance, instance)), pin))
                else:
                    nets[net].add(("PIN", unescape(names.get(name, name))))
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def compare_parasitics(spef_nets, netlist, label):
    """Every net of the SPEF must be a net of the netlist with the same pins, and every net of the
    netlist that joins pins must have parasitics, or the top reads it as ideal."""
    misses = []
    found = {net: pins for net, pins in netlist.nets().items()}
    for net, pins in sorted(spef_nets.items()):
        if net not in found:
            misses.append(f"parasitics of {net}: no such net in the {label}")
        elif not pins <= found[net]:
            stray = ", ".join(f"{instance}/{pin}" for instance, pin in sorted(pins - found[net])[:3])
            misses.append(f"parasitics of {net}: {stray} not on that net in the {label}")
    bare = [net for net in found if net not in spef_nets]
    for net in sorted(net for net in bare if len(found[net]) > 1)[:20]:
        misses.append(f"net {net} of the {label}: {len(found[net])} pins and no parasitics")
    print(f"parasitics: {len(spef_nets)} nets in the SPEF; {len(bare)} nets of the {label} without parasitics, "
          f"{sum(1 for net in bare if len(found[net]) == 1)} of them with a single pin")
    return misses


def reference_from_database(design):
    ports = {unescape(name): pin["direction"] for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND")}
    return {"instances": {unescape(name): master for name, master in design["components"].items()},
            "ports": ports, "nets": database_nets(design)}


def reference_from_netlist(netlist):
    return {"instances": netlist.instances, "ports": netlist.ports, "nets": netlist.nets()}


def signoff_files(config_path):
    with open(config_path, "rb") as source:
        config = tomllib.load(source)
    variables = config.get("vars", {})
    files = {}
    for key, value in config.get("files", {}).items():
        files[key] = re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))), value)
    if "def" not in files:
        raise SystemExit(f"{config_path}: [files] names no def")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the handed-off netlist")
    parser.add_argument("--signoff-config", required=True, help="its [files] def is the database compared with")
    parser.add_argument("--def", dest="def_file", help="another database in place of the configuration's")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the physical-only masters")
    parser.add_argument("--signoff-netlist", help="the netlist that a sign-off run wrote from the database")
    parser.add_argument("--spef", help="parasitics that the top will read with the netlist")
    args = parser.parse_args()

    files = signoff_files(args.signoff_config)
    def_path = args.def_file or files["def"]
    print(f"sign-off reads: def {files['def']}, synth {files.get('synth', 'none')}")
    print(f"compared: {args.netlist} with {def_path}")
    physical, buses = read_masters(args.lef)
    design = read_def(def_path)
    netlist = Netlist(args.netlist, buses)
    misses = compare(reference_from_database(design), "database", netlist, "netlist", physical)
    if args.spef:
        print(f"compared: {args.spef} with {args.netlist}")
        misses += compare_parasitics(read_spef(args.spef), netlist, "netlist")
    if args.signoff_netlist:
        print(f"compared: {args.netlist} with {args.signoff_netlist}")
        misses += compare(reference_from_netlist(Netlist(args.signoff_netlist, buses)), "sign-off netlist", netlist,
                          "netlist", physical)

    for miss in misses[:30]:
        print("MISS", miss)
    if len(misses) > 30:
        print(f"MISS and {len(misses) - 30} more")
    if misses:
        print(f"FAIL: {len(misses)} differences")
        sys.exit(1)
    print("PASS: the netlist is the database's, instance for instance and pin for pin")


if __name__ == "__main__":
    main()
