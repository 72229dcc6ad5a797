signoff-n40-01: sign-off checks on the first layout of odtu_slice_n40
=====================================================================

The derivative has not had a whole sign-off run: the release 1.4 run held the machine for the
session, and one whole run at a time is what the machine takes. We ran the sign-off command's
checks that need no bench on the final database of route-n40-01, with ``--only`` and an output
folder of their own, at two cores beside the release run:

::

  signoff run signoff/odtu_slice_n40.toml --only lock,design,size,rtl,structure,crossings,placement,macros,grid,routing,lvs,equiv -j 2

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - PASS, 2 of 2 (the derivative's locked limits equal the specification's)
   * - design, size
     - PASS, 14 of 14 and 2 of 2
   * - structure, equiv
     - PASS, 6 of 6 each; the final netlist is equal to the derivative's RTL with scan held off
   * - crossings
     - PASS, 9 of 9; the reset's entry is taken on its reason, as in release 1.0
   * - placement, grid, macros
     - PASS, 4 of 4, 7 of 7 and 11 of 11
   * - lvs, routing
     - PASS, 7 of 7 and 6 of 6 (0 rule violations, shorts and opens)
   * - rtl
     - not finished: the run was stopped after 804 s, when free memory beside the release run
       fell under 8 GB
   * - slack, electrical (route-n40-01, ``-j 2``)
     - PASS, 39 of 39 and 13 of 13: setup +50.6 ps at SS, hold +10.1 ps at FF

Not run on the derivative: rtl (stopped), frozen (not applicable, the layout is new), bench,
coverage, mutants and gate simulation as sign-off checks (bench-n40-01 and mutants-05 ran
them with ``--only`` on the derivative's source), drc, antenna, power, ir, parasitics,
corners, clocks, sdc, constrained, exceptions, activity, goals and record. Neither run is a
sign-off: a run with ``--only`` ends in SIGNOFF PARTIAL at best, and the first was stopped
before its verdict.
