drc-01: sign-off DRC on five draws of the ECO 1 layout
======================================================

The sign-off command runs the kit's deck on 52 of the die's 260 windows and draws others with
``--seed``. On the layout of eco1-01 (DEF checksum f0531444, the build of signoff-05) we ran
the drc check alone on four more draws, each into its own folder, for example::

  signoff run signoff/odtu_slice_eco1.toml --only drc --seed 7 -j 3 --out build/signoff/drc-s7

The four ran side by side at three cores each and took 27 to 28 minutes.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Windows
     - Markers in rules that stock blocks break too (not judged)
   * - default (signoff-05)
     - PASS, 0 violations
     - 52
     - 28,090 in 14 rules
   * - seed 7
     - PASS, 0 violations
     - 52
     - 28,640 in 14 rules
   * - seed 11
     - PASS, 0 violations
     - 52
     - 27,117 in 17 rules
   * - seed 13
     - PASS, 0 violations
     - 52
     - 28,329 in 15 rules
   * - seed 17
     - PASS, 0 violations
     - 52
     - 27,903 in 17 rules

Together the five draws covered 165 distinct windows of the 260 (63%), counted by
``flow/drc_windows.py``, which names each clip by the grid cell of the median place of its V1
cuts and fails when the clips of one run do not map to as many cells. The other 95 windows
were not checked by the deck in any run. Both mirrored register-file pairs are black boxes
taken as their LEF pins, so nothing inside them was checked either.
