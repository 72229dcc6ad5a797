#!/usr/bin/env python3
"""Writes a copy of the block's abstract with five faults that the abstract check must find.

The outline grows by one row, tx_valid[1] moves 0.48 um along its edge, ring_clk goes to M4,
rx_somf is renamed and an obstruction covers the reserved M7 track at x = 98.576 um.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# OUTLINE
size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
assert size, "no SIZE line"
text = text[:size.start()] + "  SIZE %s BY %.2f ;" % (size.group(1), float(size.group(2)) + 0.27) + text[size.end():]


def pin_body(name):
    start = text.index("\n  PIN %s\n" % name)
    end = text.index("\n  END %s\n" % name, start)
    return start, end


# MOVED PIN
start, end = pin_body(re.escape("tx_valid[1]").replace("\\", ""))
body = text[start:end]
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
assert rect, "tx_valid[1] has no rectangle"
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = body[:rect.start()] + "RECT  %.3f %.3f %.3f %.3f ;" % (x1, y1 + 0.48, x2, y2 + 0.48) + body[rect.end():]
text = text[:start] + moved + text[end:]

# WRONG LAYER
start, end = pin_body("ring_clk")
assert "LAYER M5 ;" in text[start:end], "ring_clk is not on M5"
text = text[:start] + text[start:end].replace("LAYER M5 ;", "LAYER M4 ;") + text[end:]

# RENAMED PIN
assert "\n  PIN rx_somf\n" in text, "no rx_somf pin"
text = text.replace("\n  PIN rx_somf\n", "\n  PIN rx_som\n").replace("\n  END rx_somf\n", "\n  END rx_som\n")

# OBSTRUCTION OVER A RESERVED TRACK
layer = re.search(r"^    LAYER M7 ;\n", text[text.index("\n  OBS"):], re.M)
assert layer, "no M7 obstructions"
at = text.index("\n  OBS") + layer.end()
text = text[:at] + "      RECT 98.540 0.000 98.612 %s ;\n" % size.group(2) + text[at:]

open(target, "w").write(text)
