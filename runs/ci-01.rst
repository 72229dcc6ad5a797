ci-01: CI time
==============

``bash .ci/run`` in a fresh clone with an empty HOME, before and after the function checks
were moved beside the layout. Both runs are of commit 01e05e4 on the same machine kind
(15 cores), on 20 December, with other work on the machine (load 3 to 20).

Where the time went
-------------------

In the serial order every target waited for the one before. Timing each target on its own:

.. list-table::
   :header-rows: 1

   * - Target
     - Seconds
   * - sign-off function checks (mutants 753, coverage 227, bench 188, partly side by side)
     - 755
   * - synthesis, floorplan, placement, timing of both modes
     - 59
   * - floorplan and scan check, and its bad case
     - 21
   * - equivalence proof
     - 32
   * - sign-off equivalence and structure on the placed netlist
     - 64
   * - early sign-off run
     - 273
   * - total
     - 1,204

The function checks need only the RTL and the bench, and the mutant check is most of them.
The layout jobs need only the placed layout, and none of them waits for another.

Change
------

CI now starts the function checks in the background on 11 cores, builds and times the
placed layout on 4 threads, then runs the early run, the equivalence proof, the sign-off
equivalence and structure checks and the layout check two at a time. It waits for the
function checks, prints their log, and fails if either part failed, naming it. No check was
dropped or changed.

.. list-table::
   :header-rows: 1

   * - Job, seconds after start when it ended
     - After
   * - placement
     - 84
   * - timing of both modes
     - 90
   * - equivalence proof
     - 146
   * - sign-off equivalence and structure
     - 231
   * - layout check and its bad case
     - 259
   * - early sign-off run
     - 545
   * - function checks
     - 819
   * - total
     - 821

From 1,204 s to 821 s. A broken bench plusarg still failed CI (``ci: the function checks
failed (exit 2)``), as did an emptied layout bad case (``ci: a layout job failed``), each
with the other part passing. The mutant check is now the whole critical path; a shorter
bench is the next saving and was not attempted. The timings move with the machine's load,
and the landing machine was not measured.
