signoff-06: the ECO configuration's figures recorded on the database of eco1-02
==============================================================================

The ECO stage of eco1-02 reroutes release 1.1's change under the clock clearance rule, so
the database that release 1.4 hands off has new wires, and the figures that the sign-off
command's record check compares had been taken on eco1-01's database. We ran the whole
sign-off command once on the new database with ``--record``, in the clone and build of the
first release 1.4 call (commit e29d78f, DEF checksum 3df69206), at 12 cores:

::

  signoff run signoff/odtu_slice_eco1.toml --record -j 12 --out build/odtu_slice_eco1/signoff/record

It took 4,297 s beside DRC draws and work on the derivative, and wrote 15 figures to
``runs/signoff.csv``, of which three changed (commit 532cc50):

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-01 (signoff-05)
     - eco1-02 (signoff-06)
   * - Setup slack, func at SS
     - +33.6 ps
     - +32.6 ps
   * - Hold slack, FF
     - +9.0 ps
     - +9.6 ps
   * - Wire length
     - 586,907 um
     - 586,915 um

Setup moved by 3% and hold by 7%, beyond the record check's 2%, so a release run without the
new record would have failed it. Every other recorded figure is unchanged: 59,975 cells
synthesized, 70,188 placed, 58,048 timed endpoints, 11 exceptions over 22,960 endpoints,
power 101.4 mW and the workload's 82,520 cycles. IR drop read 1.55% (estimate, typical-only
macro views), the drc check passed on its default draw with 0 violations and 28,083 markers in
the rules that stock blocks break too, and the frozen comparison and the ECO's goals passed
(403 cells added, 0 moved, 1,724 nets rerouted).

Verdict::

  SIGNOFF FAIL odtu_slice_eco1 (not signed off): 25 passed; failed: coverage; open: bench,
  mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Bench, mutants and gate simulation are open on the T misses of ``signoff/pending``. Coverage
failed as an error, because the command measures coverage only when every bench run passes;
its row was added to ``signoff/pending`` for both 32-channel configurations (commit 22e580a).
The lock check passed here. In the first release 1.4 call, which this run's database came
from, it was not applicable, because that clone's parent folder held no specification lock;
that call was stopped once the record was seen to be out of date, and does not count.
