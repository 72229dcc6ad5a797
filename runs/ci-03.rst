ci-03: CI with two configurations, second measurement
=====================================================

``bash .ci/run`` in a fresh clone of commit b77b60f with an empty HOME and ``CI=true``,
started at normal priority while the release run's release 1.1 half was in its last power
and IR checks, which run on one core. It passed (exit 0) in 1,413 s (23 min 33 s). After
about 8 minutes release 1.0's half of the release run started at 12 jobs beside it, at a load
of 12 to 25, so this is still not an idle-machine figure.

.. list-table::
   :header-rows: 1

   * - Job
     - Ended, s after start
   * - placement and timing of both modes
     - 103
   * - the sign-off command's equivalence and structure checks on the placed netlist
     - 195
   * - equivalence proof
     - 247
   * - release 1.0 lock, design and bench (2 cores)
     - 401
   * - early sign-off run
     - 559
   * - release 1.1 function checks (11 cores): bench 744, coverage 878, mutants 1,410
     - 1,411

The release configuration's mutant check is the critical path, as in ci-01 (753 s there for
the 1.0 bench on an idle machine). The stronger bench (77 s of simulation against 58 s) and
the shared machine both lengthen it, and this run cannot tell the two apart. CI is over the
20-minute aim in this run. Giving the mutant check the cores that the layout jobs hold after
the first few minutes, or fewer and shorter bench runs, are the next steps if an idle run
also misses it.
