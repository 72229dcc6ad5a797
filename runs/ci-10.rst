ci-10: CI of release 2.3
========================

``.ci/run`` in a fresh clone of commit c4b4d14 (release 2.3 with its verdict documents), run
with an emptied environment (``env -i``, only PATH kept) and an empty home folder, beside no
other run. It passed (exit 0) in 2,311 s.

What it showed of release 2.3: the placed DEF of ``odtu_slice`` made in CI has release 2.3's
checksum 1c75ba4d (``check-placed``), and the bad case with the final placement's density
moved to 0.62 fails that check, as it must; the derivative's flow through placement, its
floorplan, scan, channel and spare checks with their bad cases, its equivalence proof and
early run passed on the netlist synthesized for area, and the sign-off command's function
checks gave the one known mutant survivor (channel 31's underflow saturation, README,
"Closed and open"), which the underflow saturation check in the same run kills.
