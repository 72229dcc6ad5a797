release-2.2: the release run of release 2.2
===========================================

One ``make signoff SIGNOFF_ARGS=--release`` call in a fresh clone of commit d523e2f with an
empty build folder, at 4 layout threads and 12 sign-off jobs, in 9,034 s (151 min), the first
minutes beside the short runs of report-01. Commit d523e2f holds release 2.1's design,
scripts and bench, and the make rules that report each own check on a line of its own. The
call built ``odtu_slice`` from the RTL to its final database, its GDS, views and hand-off
folder, and ran its own checks beside the sign-off command under the release bars, then the
same for ``odtu_slice_n40``.

Both configurations came out as release 2.0's databases:

.. list-table::
   :header-rows: 1

   * - DEF
     - release-2.0 and release-2.1
     - release-2.2
   * - ``odtu_slice`` placed, final
     - da7bc3a4, 11402ecb
     - da7bc3a4, 11402ecb
   * - ``odtu_slice_n40`` placed, final
     - af168373, 6cafac93
     - af168373, 6cafac93

Each hand-off folder holds 15 files. Against the hand-off folders built in report-01 from
e6bacfc (whose final DEFs are 11402ecb and 6cafac93), every file has the same checksum but
the GDS and the checksum list. KLayout's layout comparison finds the same 261 cells and the
same geometry in each GDS pair; the bytes differ in the dates that a GDS library carries.

Summary
-------

The last lines of the call, as ``make signoff`` prints them::

  signoff: summary of both configurations
  odtu_slice: SIGNOFF PASS odtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  odtu_slice: FAIL check-layout, log build/signoff/own_checks/check-layout.log:
  odtu_slice:   MISS: synthesized cells and macros fill 51.1% of the core, not 50%
  odtu_slice: PASS check-layout-bad: the check failed on its bad input, as it must
  odtu_slice: PASS check-rules
  ...
  odtu_slice: PASS port-report
  odtu_slice: own checks: 18 passed, 1 failed
  odtu_slice_n40: SIGNOFF PASS odtu_slice_n40: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  odtu_slice_n40: PASS check-layout
  ...
  odtu_slice_n40: PASS port-report
  odtu_slice_n40: own checks: 23 passed, 0 failed
  signoff: failed, on the FAIL lines above
  make: *** [Makefile:146: signoff] Error 1

Both configurations pass the sign-off command under the release bars, the derivative's goals
2 of 2 with its die area 27,323.62 um² against at most 27,323.7. The floorplan check of
``odtu_slice`` fails, as listed, and is the reason that make ends with exit 2. The underflow
saturation check ran in ``make signoff`` for the first time in a release run and passed on
both configurations with its bad case.

The figures that the record check compares lie within 2% of ``runs/signoff.csv`` on both and
are release-2.1's: setup +40.1 ps and hold +6.9 ps on ``odtu_slice``, +43.6 and +9.7 ps on
the derivative; 62,063 and 71,514 cells; 101.2 and 104.2 mW on the workload at TT (estimates,
typical-only macro views). The clock own check gave 308.2/50.9, 233.9/37.4 and 191.9/30.1 ps
(insertion/skew) at SS, TT and FF on ``odtu_slice`` and 315.8/52.2, 242.2/39.0 and
201.0/34.6 ps on the derivative.
