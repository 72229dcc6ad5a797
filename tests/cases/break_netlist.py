#!/usr/bin/env python3
"""Writes a copy of the final netlist with two faults that the netlist check must find.

The first port buffer becomes a stronger buffer, and the first two single-input inverters on
different nets swap their inputs. The names it changed are printed.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

buffer = next(i for i, line in enumerate(lines) if re.match(r"^ BUFx2_ASAP7_75t_\w+ port_buffer\d+ \(", line))
lines[buffer] = lines[buffer].replace(" BUFx2_ASAP7_75t_", " BUFx3_ASAP7_75t_", 1)
print("resized %s" % lines[buffer].split()[1])

inverters = []
for i, line in enumerate(lines):
    match = re.match(r"^ INVx1_ASAP7_75t_\w+ (\S+) \(\.A\((\S+)\),$", line)
    if match and (not inverters or match.group(2) != inverters[0][2]):
        inverters.append((i, match.group(1), match.group(2)))
    if len(inverters) == 2:
        break
assert len(inverters) == 2, "fewer than two inverters"
(first, first_name, first_net), (second, second_name, second_net) = inverters
lines[first] = lines[first].replace(".A(%s)" % first_net, ".A(%s)" % second_net)
lines[second] = lines[second].replace(".A(%s)" % second_net, ".A(%s)" % first_net)
print("swapped the inputs of %s (%s) and %s (%s)" % (first_name, first_net, second_name, second_net))

open(target, "w").write("\n".join(lines))
