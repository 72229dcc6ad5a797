ci-05: CI on an idle machine with the bench of release 1.3
==========================================================

``bash .ci/run`` in a fresh clone of commit a977d94 (release 1.3 and its records) with an
empty HOME and ``CI=true``, alone on the machine (load 0.06 at the start). It passed
(exit 0) in 1,454 s (24 min 14 s), 254 s over the 20-minute aim. From the function checks'
reports::

  PASS  bench        16 of 16 items passed, 948 s    (release 1.3's configuration)
  PASS  coverage     3 of 3 items passed, 958 s      (release 1.0's configuration)
  PASS  bench        16 of 16 items passed, 980 s    (release 1.0's configuration)
  PASS  mutants      2 of 2 items passed, 1451 s     (release 1.3's configuration)

The release configuration's mutant check is still the critical path. Moving the coverage
check to release 1.0's function job (commit d3172bc) did not shorten it: the release
configuration's bench ended at 948 s against 743 s in ci-04, with a bench 3.8% longer and
release 1.0's job now building two models on its three cores. The cause was not analysed
further. Next: fewer or shorter bench runs, or the coverage check back in the release job.
