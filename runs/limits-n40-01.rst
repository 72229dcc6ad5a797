limits-n40-01: the derivative's die-area goal on its release 2.0 layout
======================================================================

The locked limits of ``odtu_slice_n40`` now carry the die-area goal of its fixed outline (at
most 27,323.7 um²). Until then the derivative's sign-off judged no die area. We ran the sign-off
command's lock and goals checks, with the bench and placement checks that measure the goals'
two figures, on the release 2.0 database of the derivative, in a clean clone of afd59c7::

    signoff run signoff/odtu_slice_n40.toml --only lock,goals,bench,placement -j 8 -v

The build folder of the clone held the derivative's build of the release run release-2.0
(clean clone of 7ed6778): its patched source and its final DEF (checksum 6cafac93). Neither
the RTL nor the flow has changed since, so this is release 2.0's layout of the derivative.

Result
------

From the command's output::

  PASS  lock         2 of 2 items passed, 0 s
          pass files: 0 of 3 locked files are missing or changed
          pass limits: 0 locked limits files of this name are not included
  PASS  placement    4 of 4 items passed, 76 s
  PASS  bench        16 of 16 items passed, 2443 s
  PASS  goals        2 of 2 items passed, 0 s
          pass bench_slot_words_per_cycle: 2 (at least 2)
          pass die_area_um2: 27324 (at most 27324)
  SIGNOFF PARTIAL odtu_slice_n40 (not signed off): 4 passed; not run: design, coverage, ...

.. list-table::
   :header-rows: 1

   * - Goal of ``odtu_slice_n40``
     - Bound
     - Release 2.0 layout
   * - ``die_area_um2``
     - at most 27,323.7 um²
     - 27,323.62 um² (209.088 x 130.680 um)
   * - ``bench_slot_words_per_cycle``
     - at least 2.0
     - 2.0

The report gives the die area as 27,323.61984 um²; the printed line rounds both sides to the
unit. The run is partial by design: the other checks of release 2.0's layout stand in the
release run release-2.0, and the release run of release 2.1 repeats all of them with the new
limits file.
