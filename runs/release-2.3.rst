release-2.3: the release run of release 2.3
===========================================

One ``make signoff SIGNOFF_ARGS=--release`` call in a fresh clone of commit f91a302 with an
empty build folder, at 4 layout threads and 12 sign-off jobs, in 8,984 s (150 min), ending with exit 0. Commit f91a302
holds release 2.2's ``rtl/``, constraints and stage scripts, the synthesis script with
gatesyn's area goal, the placed DEF's new checksum for ``check-placed``, and the rule
check's bad input that moves the longest M6 or M7 wire of the trunk net. The call built
``odtu_slice`` from the RTL to its final database, its GDS, views and hand-off folder, and ran
its own checks beside the sign-off command under the release bars, then the same for
``odtu_slice_n40``.

An earlier call on commit 0602494 was stopped after about ten minutes: there the rule check's
bad case failed on the new layout of ``odtu_slice`` (``clock layers: 0 violations in 313 tree
nets``), since the first M6 or M7 wire of the trunk net that its bad input moves to M4 is a
0.19 um stub within a pin's reach, which the check exempts. Commit f91a302 moves the longest
wire instead; the check itself is unchanged. Before this call, every own check and bad case
of both configurations was run on fill-01's layouts (the same DEFs as below) and passed.

Both databases are those of fill-01:

.. list-table::
   :header-rows: 1

   * - DEF
     - release 2.0 to 2.2
     - release-2.3
   * - ``odtu_slice`` placed, final
     - da7bc3a4, 11402ecb
     - 1c75ba4d, 095410b2
   * - ``odtu_slice_n40`` placed, final
     - af168373, 6cafac93
     - 36c7d106, 5c94c36c

Summary
-------

The last lines of the call, as ``make signoff`` prints them::

  signoff: summary of both configurations
  odtu_slice: SIGNOFF PASS odtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  odtu_slice: PASS check-layout
  odtu_slice: PASS check-layout-bad: the check failed on its bad input, as it must
  odtu_slice: PASS check-rules
  odtu_slice: PASS check-rules-bad: the check failed on its bad input, as it must
  ...
  odtu_slice: PASS port-report
  odtu_slice: own checks: 19 passed, 0 failed
  odtu_slice_n40: SIGNOFF PASS odtu_slice_n40: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  odtu_slice_n40: PASS check-layout
  ...
  odtu_slice_n40: PASS port-report
  odtu_slice_n40: own checks: 23 passed, 0 failed

The floorplan check's own log gives ``synthesized 50.8%, placed 57.6%, SLVT 11.5%`` on
``odtu_slice`` and ``synthesized 50.0%, placed 56.9%, SLVT 7.3%`` on the derivative.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``odtu_slice``
     - ``odtu_slice_n40``
   * - synthesized cells, fill of the core
     - 61,107, 50.8%
     - 70,504, 50.0%
   * - setup at SS (func), hold (worst corner)
     - +36.5 ps, +9.9 ps
     - +51.3 ps, +5.5 ps
   * - setup at SS in shift
     - +674.7 ps
     - +680.9 ps
   * - placed cell and macro area, utilization
     - 11,447.1 um², 61.3%
     - 12,921.2 um², 59.7%
   * - wire length
     - 604,678 um
     - 709,733 um
   * - power on the workload at TT (estimate)
     - 101.0 mW
     - 104.2 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.39%, 1.69%
     - 1.51%, 1.73%
   * - clock insertion and skew at SS, TT, FF (own check)
     - 318.3/59.0, 243.8/45.2, 201.1/39.9 ps
     - 317.2/65.3, 240.9/45.5, 197.7/34.5 ps
   * - coverage, lines and branches
     - 99.5%, 98.6%
     - 99.7%, 98.8%
   * - mutants, all and control
     - 96.7% (29 of 30), 100%
     - 96.7% (29 of 30), 100%
   * - DRC on the default draw
     - 0 (52 of 260 windows)
     - 0 (59 of 294 windows)

Power and IR figures rest on the register files' typical-only view and are estimates. The
record check compares the run's figures with ``runs/signoff.csv``, which holds release 2.0's;
it passed on both configurations, every figure within 2% (a slack within 2% of the period):
on ``odtu_slice`` the synthesized cells 61,107 against 62,063, wire 604,678 against
613,074 um, setup +36.5 against +40.1 ps, hold +9.9 against +6.9 ps; on the derivative
70,504 cells against 71,514, setup +51.3 against +43.6 ps, hold +5.5 against +9.7 ps.
The derivative's die is 27,323.62 um² against its locked goal of at most 27,323.7 (goals 2
of 2 on both).

Both configurations are signed off: SIGNOFF PASS under the release bars and every own
check passing, so ``make signoff`` ended with exit 0 and ``signoff/pending`` is empty.

Pin positions along each edge follow the netlist and moved from release 2.2's (edges and
layers unchanged); the integration notes give release 2.3's from the port report of this run.
