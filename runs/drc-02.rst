drc-02: sign-off DRC over the windows of the release 1.4 layout
===============================================================

The sign-off command runs the kit's deck on 52 of the die's 260 windows and draws others with
``--seed``. The draw depends on the seed alone: the same seed gives the same windows on the
layouts of releases 1.1 and 1.4. It is not uniform, since windows at the die's edges and beside
the macros came up far less often than the rest. On the release 1.4 layout (DEF checksum
3df69206, GDS ae270486, the ECO configuration's build of the first release 1.4 call, copied
into a clone of its own) we ran the drc check alone on 29 further draws, one or two at a time
at three cores each beside the release run, for example::

  signoff run signoff/odtu_slice_eco1.toml --only drc --seed 41 -j 3 --out <folder of its own>

We chose the seeds by the windows they add. A draw writes its 52 window clips within its first
two minutes, so for a seed that had not been drawn in full we started the drc check at one core,
listed its windows with ``flow/drc_windows.py`` once the clips were written, and stopped it.
Seeds up to 39 were screened that way on the build of eco1-02 (the same DEF), whose lists
were not kept, and seeds 40 to 133 on this build (the lists of 88, 101 and 134 could not be read, since
those screens were stopped while writing their clips). A seed went to a full draw when it added
windows.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict, violations
     - Markers in rules that stock blocks break too (not judged)
     - Seconds
   * - default (release-1.4)
     - PASS, 0
     - 28,083 in 14 rules
     - in the release run
   * - 6
     - PASS, 0
     - 26,399 in 16 rules
     - 912
   * - 7
     - PASS, 0
     - 28,633 in 14 rules
     - 1,008
   * - 9
     - PASS, 0
     - 28,506 in 15 rules
     - 1,159
   * - 10
     - PASS, 0
     - 28,683 in 16 rules
     - 1,122
   * - 11
     - PASS, 0
     - 27,076 in 17 rules
     - 831
   * - 12
     - PASS, 0
     - 26,492 in 15 rules
     - 938
   * - 14
     - PASS, 0
     - 27,719 in 14 rules
     - 1,102
   * - 19
     - PASS, 0
     - 27,725 in 17 rules
     - 927
   * - 20
     - PASS, 0
     - 27,856 in 16 rules
     - 1,104
   * - 21
     - PASS, 0
     - 27,548 in 16 rules
     - 990
   * - 22
     - PASS, 0
     - 27,236 in 15 rules
     - 1,033
   * - 23
     - PASS, 0
     - 27,939 in 16 rules
     - 1,151
   * - 26
     - PASS, 0
     - 27,126 in 15 rules
     - 914
   * - 27
     - PASS, 0
     - 28,357 in 13 rules
     - 884
   * - 30
     - PASS, 0
     - 27,285 in 16 rules
     - 887
   * - 32
     - PASS, 0
     - 28,754 in 17 rules
     - 1,000
   * - 34
     - PASS, 0
     - 27,056 in 15 rules
     - 945
   * - 36
     - PASS, 0
     - 27,647 in 14 rules
     - 1,086
   * - 39
     - PASS, 0
     - 27,121 in 14 rules
     - 1,065
   * - 41
     - PASS, 0
     - 27,149 in 16 rules
     - 1,017
   * - 44
     - PASS, 0
     - 28,879 in 14 rules
     - 1,127
   * - 46
     - PASS, 0
     - 27,861 in 16 rules
     - 1,207
   * - 50
     - PASS, 0
     - 27,154 in 15 rules
     - 1,214
   * - 52
     - PASS, 0
     - 27,625 in 16 rules
     - 1,198
   * - 54
     - PASS, 0
     - 28,057 in 14 rules
     - 1,195
   * - 59
     - PASS, 0
     - 27,330 in 16 rules
     - 964
   * - 62
     - PASS, 0
     - 28,657 in 16 rules
     - 1,148
   * - 85
     - PASS, 0
     - 26,579 in 13 rules
     - 495
   * - 113
     - PASS, 0
     - 27,658 in 16 rules
     - 942

Every draw passed with 0 violations. The markers that the command does not judge lie in 13 to
17 of the deck's rules per draw (26,399 to 28,879), as in drc-01.

Coverage
--------

``flow/drc_windows.py`` names each clip by the grid cell of the median place of its V1 cuts and
fails when the clips of one run do not map to as many cells. Over the default draw and the 29
seeds it counts 258 distinct windows of the 260 (drc-01: 165 over five draws of the 1.1
layout). Two windows were never drawn, by a full draw or by any screened seed up to 133:
8,0 and 8,1, side by side on the die's south edge. Seed 85 was drawn at six cores once a
first call of it had stopped on a full disk (the screens' clips), and does not count twice.

The deck did not check these two windows in any run, so they stay unchecked. The router's own
check of the finished layout (0 violations in eco1-02) and the sign-off routing check (0 rule
violations, shorts and opens) cover their wiring but not the kit's full deck. Both mirrored
register-file pairs are black boxes taken as their LEF pins, so nothing inside them was checked
either.
