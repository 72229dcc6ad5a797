ci-08: make ci with the underflow saturation check
==================================================

``.ci/run`` in a fresh clone of 720bdcd with an empty home folder and an empty build folder,
on this machine with nothing else running. It passed in 3,568 s (exit 0), against 3,231 s for
ci-07 of release 2.0's commit, which ran beside a release run.

The new job follows the bench of ``odtu_slice`` on its core, on the derivative's copy::

  CHECK event_saturation 2629 checks 0 failures
  BENCH PASS
  MISMATCH event_saturation cycle 5112282 (4815769000): channel 31 events 0000fd00, expected gmp 0 msi 0 under 254 over 0
  BENCH FAIL

The first two lines are the check on the RTL, the last two its bad case failing as it
should. The derivative's coverage and mutant checks passed (coverage 2,970 s, mutants
3,565 s into the run), as did every layout job. CI stays far over its 20-minute aim.
