ci-04: CI on an idle machine with the bench of release 1.2
==========================================================

``bash .ci/run`` in a fresh clone with an empty HOME and ``CI=true``, alone on the machine.
The first run, on commit 20a63f8 (release 1.2 and its records), passed (exit 0) in 1,224 s
(20 min 24 s). The sign-off report of the release configuration's function checks::

  PASS  bench        16 of 16 items passed, 743 s
  PASS  coverage     3 of 3 items passed, 824 s
  PASS  mutants      2 of 2 items passed, 1222 s

The frozen configuration's bench ended at 396 s and the layout, equivalence and early
sign-off jobs before 600 s, so the release configuration's mutant check ran alone at 11
jobs for its last ten minutes, with four cores idle. It is the critical path, 24 s over the
20-minute aim. Release 1.1's bench on a machine shared with the release run took 1,413 s
(ci-03).

Commit 530ae7e gives the release configuration's function checks 13 cores. The second
run, on that commit, passed in 1,266 s (21 min 6 s), with the mutant check ending at 1,263 s,
since the extra jobs shared the cores with the layout jobs in the first ten minutes. The
change was undone, and CI stays at 11 cores and at 1,224 s on an idle machine, over its aim.
Fewer or shorter bench runs are the next step.
