ci-02: CI with two configurations
=================================

``bash .ci/run`` in a fresh clone of commit c0a3609 with an empty HOME and ``CI=true``,
as the test command of the README. It passed (exit 0) in 3,875 s. The run was niced beside
the release run of both configurations, which held the machine at a load of 20 to 30, so its
time says little about the 20-minute aim. No CI run on an idle machine was made.

What ran
--------

* Release 1.1's configuration, every function check on the patched copy (lock, design,
  bench, coverage, mutants) at 11 cores. The patched copy was made first, with the patches
  applying with no fuzz.
* Release 1.0's configuration, lock, design and bench at 2 cores beside it.
* The flow through placement with both modes timed, the early sign-off run, the
  equivalence proof, the sign-off command's equivalence and structure checks on the placed
  netlist, and the floorplan and scan check with its bad case, two at a time at 4 threads.

From the logs, in seconds after the start of each sign-off run::

  odtu_slice       PASS  bench        16 of 16 items passed, 729 s
  odtu_slice_eco1  PASS  bench        16 of 16 items passed, 1638 s
  odtu_slice_eco1  PASS  coverage     3 of 3 items passed, 2102 s
  odtu_slice_eco1  PASS  mutants      2 of 2 items passed, 3871 s

The layout jobs ended about 21 minutes after the start, and the equivalence proof gave
EQUIVALENT (exit 0).

Time on an idle machine
-----------------------

In ci-01 the function checks of one configuration took 755 s at 11 cores, nearly all of it
mutants. The function checks of release 1.1 have the same size, but the stronger bench
runs 77 s of simulation against 58 s, and the mutant check repeats the runs, so we expect
about 1,000 to 1,100 s for them, with the frozen bench and the layout beside them. This is an
estimate from ci-01 and the bench's run time, not a measurement, and it leaves little of the
20-minute aim.
