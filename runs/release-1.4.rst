release-1.4: the release run of release 1.4
===========================================

One ``make signoff SIGNOFF_ARGS=--release`` call in a fresh clone of commit 532cc50 with an
empty build folder, at 8 layout threads and 12 sign-off jobs. It built release 1.0 from the
RTL to its final database, the ECO of eco1-02 on it, the GDS, views and hand-off folder of each
configuration, and then ran each configuration's own checks beside the sign-off command under
the release bars, the ECO configuration first. DRC draws of drc-02 ran beside it.

An earlier call, on commit e29d78f, was stopped after its ECO half, for two reasons. Its clone
lay where no specification lock was in reach, so the lock check was not applicable, and the
ECO configuration's record still held eco1-01's setup and hold, which the rerouted database
moves by more than the record check's 2%. Its database gave signoff-06, which recorded the new
figures, and its coverage error gave the coverage rows of ``signoff/pending``.

Both databases came out as expected: release 1.0's floorplan, placed, routed and final DEF have
the released checksums 75e85223, 7f374bf3, a533c155 and 45dbb4bf, and the ECO's DEF has
3df69206, that of eco1-02.

Release 1.4 on the ECO configuration (odtu_slice_eco1)
------------------------------------------------------

From the last lines of the report::

  PASS  routing      6 of 6 items passed, 4909 s
  PASS  power        4 of 4 items passed, 5241 s
  FAIL  bench        13 of 16 items passed, 5334 s
  PASS  ir           2 of 2 items passed, 5752 s
  FAIL  gatesim      18 of 24 items passed, 5803 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL odtu_slice_eco1 (not signed off): 26 passed; failed: bench, coverage, mutants,
  gatesim; not applicable: antenna, rebuilt, levels, faults

Every item that failed is a row of ``signoff/pending``: the three bench runs with T misses, the
same tests in gate simulation of the synthesized and final netlists (six items), and coverage
and mutants, which the command measures only when every bench run passes. Under the release
bars an open item fails, so the verdict is SIGNOFF FAIL. Nothing else failed: lock, frozen
(6 of 6 kinds), goals (403 cells added, 0 moved, 1,724 nets rerouted), record and the other
22 checks passed. Setup is +32.6 ps at SS and hold +9.6 ps at FF, IR drop 1.55% and power
101.4 mW (estimates, typical-only macro views), and the default DRC draw has 0 violations.

The own checks beside it passed, each bad case failing as it should: the rule check (0, 0
and 0), insertion and skew at SS, TT and FF (293.5/46.5, 221.3/35.0, 180.3/28.7 ps), the
clock rule spacing check (0 places of other metal in 194 rule nets, 1 in its bad case, and
the route-log check failing on release 1.1's DRT-9801 lines), scan flush (16 chains, 13,789
flops), the four-state reset check, the reset probes (tolerating only T misses), the hand-off
checks of the 1.4 set, the integration trial (cross, ends and turns) and the summary's bad case.

Release 1.0 (odtu_slice)
------------------------

From the last lines of the report::

  FAIL  bench        13 of 16 items passed, 3189 s
  PASS  ir           2 of 2 items passed, 3238 s
  ERROR mutants      0 of 1 items passed, 3242 s
  FAIL  gatesim      18 of 24 items passed, 3756 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL odtu_slice (not signed off): 25 passed; failed: bench, coverage, mutants,
  gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Again every failed item is a row of ``signoff/pending`` (the same T misses on release 1.0's
RTL), and every other check passed, lock and record among them: setup +47.8 ps at SS and hold
+9.9 ps at FF, IR drop 1.55% (estimate) and 0 DRC violations on the default draw. The own
checks beside it passed with each bad case failing, the floorplan and scan check, the
hand-off checks of the 1.0 set and the integration trial among them, with insertion and skew
of 293.4/46.4, 221.2/35.0 and 180.3/28.7 ps at SS, TT and FF.

The whole call took 168 minutes (16:01 to 18:50) and ended with exit status 2, since make
passes on the sign-off command's FAIL verdicts.

Not run or not judged
---------------------

* Coverage and mutants of both 32-channel configurations, which the sign-off command does
  not measure while bench runs fail (``signoff/pending``).
* The sign-off DRC deck ran on its default draw of 52 windows here. Further draws of the same
  layout are in drc-02.
* The scan-mode reset bypass crossing is taken on its reason and not verified.
* CI ran on commit 313a075 beside this run (ci-06).
