release-2.1: the release run of release 2.1
===========================================

One ``make signoff SIGNOFF_ARGS=--release`` call in a fresh clone of commit 9fd9d3e with an
empty build folder, at 4 layout threads and 12 sign-off jobs, in 15,104 s (252 min). Commit
9fd9d3e holds release 2.0's design, scripts and bench, the derivative's locked limits with
their die-area goal, and documents. The call built ``odtu_slice`` from the RTL to its final
database, its GDS, views and hand-off folder, and ran its own checks beside the sign-off
command under the release bars, then the same for ``odtu_slice_n40``.

Both configurations came out as release 2.0's databases:

.. list-table::
   :header-rows: 1

   * - DEF
     - release-2.0
     - release-2.1
   * - ``odtu_slice`` placed, final
     - da7bc3a4, 11402ecb
     - da7bc3a4, 11402ecb
   * - ``odtu_slice_n40`` placed, final
     - af168373, 6cafac93
     - af168373, 6cafac93

The hand-off folders of both configurations hold the same 15 files as release-2.0's, with
equal checksums but for the GDS and the checksum list. The two GDS files differ as bytes (a GDS
library carries the date it was written), and KLayout's layout comparison finds the same 261
cells and the same geometry in each pair.

Verdicts
--------

From the last lines of each report::

  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS odtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS odtu_slice_n40: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed on both with the three locked files. The goals of the derivative now
hold two items, the die area among them (27,323.62 um² against at most 27,323.7), where
release-2.0 judged one. Every figure that the record check compares lies within 2% of
``runs/signoff.csv`` on both, and the figures are release-2.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``odtu_slice``
     - ``odtu_slice_n40``
   * - Setup at SS, hold at FF
     - +40.1 ps, +6.9 ps
     - +43.6 ps, +9.7 ps
   * - Cells, cell area, wire
     - 62,063, 11,423 um², 613,074 um
     - 71,514, 13,053 um², 714,150 um
   * - Die area
     - 24,147.4 um²
     - 27,323.6 um²
   * - Power on the workload at TT (estimate)
     - 101.2 mW
     - 104.2 mW
   * - IR drop, static (estimate)
     - 1.74%
     - 1.25%
   * - DRC, default draw
     - 0
     - 0
   * - Coverage, lines and branches
     - 99.5%, 98.6%
     - 99.7%, 98.8%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Own checks
----------

The own checks beside the command passed on both configurations, each bad case failing as
it should, but the floorplan check of ``odtu_slice``, as listed::

  MISS: synthesized cells and macros fill 51.1% of the core, not 50%
  outline 196.56 x 122.85 um, core 193.86 x 120.15 um, synthesized 51.1%, placed 57.8%, SLVT 8.4%
  layout check: 278982 checks, 1 misses

so make ended with exit 2 after both configurations. The clock own check gave 308.2/50.9,
233.9/37.4 and 191.9/30.1 ps at SS, TT and FF on ``odtu_slice``, as in release-2.0. The
underflow saturation check and the re-enable test were written after the release commit and
were not part of this run.
