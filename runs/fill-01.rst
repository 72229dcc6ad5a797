fill-01: odtu_slice's synthesized fill brought inside the floorplan check by synthesizing for area
=================================================================================================

The floorplan check of ``odtu_slice`` failed at releases 2.0 to 2.2 with ``MISS: synthesized
cells and macros fill 51.1% of the core, not 50%``: 9,182.7 um² of cells and 2,715.3 um² of
macros in the 193.86 x 120.15 um core fixed at RTL freeze (23,292.3 um²), 51.08%, where the
check holds 50% within one point. The core was sized from 8,823.6 um² of cells; the repairs
of release 2.0 (chiefly the two-byte MSI of 40 slots) added about 2,500 cells after it. The
bound is 51.0%, so the cells had to lose at least 19.0 um² (0.21%), with die, core, limits,
check and function unchanged.

Cause and choice
----------------

The synthesis script asked for gatesyn's default balanced goal. Its manual gives two ways to
a smaller netlist from the same text without touching the register policy (``keep``, which the
RTL check needs) or the barred cells: ``-goal area``, which weighs a missed clock less, also
builds for balance and keeps the smaller or faster result (0.4% less area by the manual), and
``-effort high``. Both were synthesized from release 2.2's ``rtl/`` and constraints in a
scratch folder (4 threads), with areas summed from the cells' LEF sizes as the floorplan
stage sums them:

.. list-table::
   :header-rows: 1

   * - synthesis
     - odtu_slice cells, um²
     - fill
     - estimated worst slack
     - odtu_slice_n40 cells, um²
     - fill of its core
   * - balanced (releases 2.0 to 2.2)
     - 62,063, 9,182.7
     - 51.08%
     - -139.6 ps
     - 71,514, 10,544.2
     - 50.20%
   * - ``-goal area``
     - 61,107, 9,124.1
     - 50.83%
     - -109.0 ps
     - 70,504, 10,487.6
     - 49.98%
   * - ``-effort high``
     - 59,234, 8,993.6
     - 50.27%
     - -224.7 ps
     - not built
     -

Slacks are gatesyn's estimate before any repair, with ideal clocks and wires by fan-out.
``-effort high`` gives the most room but an estimate 85 ps worse than the release's;
``-goal area`` clears the bound by 0.17 point with a better estimate, and was taken
(``tools/synth.tcl``).

Layout
------

A fresh clone of the head with ``-goal area`` in the synthesis script was laid out through
the ECO stage on both configurations (4 layout threads each, side by side, about 6 minutes),
and the floorplan check and the manufacturability rules run on each:

.. list-table::
   :header-rows: 1

   * - figure (flow's own timer)
     - odtu_slice, release 2.2
     - odtu_slice, area goal
     - odtu_slice_n40, release 2.2
     - odtu_slice_n40, area goal
   * - global route, repaired: setup, hold
     - +27.1, +10.1 ps
     - +25.3, +10.3 ps
     - +27.7, +10.5 ps
     - +29.7, +10.1 ps
   * - routed, slow setup
     - +31.3 ps
     - +29.3 ps
     - +32.1 ps
     - +40.3 ps
   * - after the ECO stage, hold
     - +8.1 ps
     - +9.9 ps
     - +10.0 ps
     - +6.9 ps
   * - detailed route markers, antennas
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - floorplan check: synthesized, placed
     - 51.1% (miss), 57.8%
     - 50.8%, 57.6%
     - 50.2%, not read
     - 50.0%, 56.9%

``make check-layout``: 0 misses on both (277,294 and 315,539 checks). ``make check-rules``:
0 padding violations, 0 reserved-track violations on both. The sign-off verdict on these
layouts is that of the release run release-2.3.
