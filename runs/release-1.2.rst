release-1.2: the release run of the bench of release 1.2
=========================================================

One ``make signoff SIGNOFF_ARGS=--release`` call in a fresh clone of commit 7b59b28 with an
empty build folder, at 8 layout threads and 12 sign-off jobs, as for release-1.1. It built
release 1.0 from the RTL to its final database, the ECO on it, the GDS, views and hand-off
folder of each configuration, and then ran each configuration's own checks beside the
sign-off command under the release bars, the ECO configuration first. Five mutant draws of
mutants-03 ran beside it at two jobs each, niced, for its first hour and a half.

Both databases came out as in release-1.1: release 1.0's DEF has the checksum 45dbb4bf and
the ECO's DEF f0531444, so every layout figure is that of release 1.1.

Release 1.2 on the ECO configuration (odtu_slice_eco1)
------------------------------------------------------

From the last lines of the report::

  PASS  frozen       6 of 6 items passed, 720 s
  PASS  coverage     3 of 3 items passed, 4353 s
  PASS  bench        16 of 16 items passed, 5110 s
  PASS  gatesim      24 of 24 items passed, 5239 s
  PASS  mutants      2 of 2 items passed, 5584 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS odtu_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench's twelve runs took 87 s in all on the loaded machine, the longest 206,668 cycles
(the run with the channels test). Coverage rose to 99.5% of lines and 98.6% of branches
(99.2% and 98.1% in release-1.1). The default draw of mutants gave 28 of 30 and 20 of 20,
with the same two survivors as before: the saturating event counter of channel 31 and the
reset term of the handshake's settle flag. Setup +33.6 ps, hold +9.0 ps, IR drop 1.55% and
1.40% and power 101.4 mW (estimates) are release-1.1's figures, and the record check
passed on them. The own checks beside it passed, each bad case failing as it should: the
rule check (0, 0 and 0), insertion and skew at SS, TT and FF (293.5/46.4, 221.3/35.0,
180.3/28.7 ps), scan flush, the four-state reset check, the reset probes, the hand-off
checks of the 1.1 set, the integration trial (cross 1,247, ends 248 and turns 960 wires)
and the summary's bad case.

Release 1.0 (odtu_slice)
------------------------

From the last lines of the report::

  PASS  coverage     3 of 3 items passed, 2659 s
  PASS  gatesim      24 of 24 items passed, 3430 s
  PASS  mutants      2 of 2 items passed, 3635 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS odtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the bench of release 1.2, release 1.0's RTL and layout pass every check as in
release-1.1: setup +47.8 ps and hold +9.9 ps, coverage 99.5% of lines and 98.6% of branches,
the default draw of mutants 28 of 30 and 20 of 20 with the same two survivors, IR drop
1.55% and 1.40% and power 101.4 mW (estimates). The bench's runs took 81 s in all. The own
checks beside it passed, the layout check, the hand-off checks of the 1.0 set and the
integration trial among them, each bad case failing as it should.

The whole call took 167 minutes (135 for release-1.1, which shared the machine with CI runs
instead of mutant draws) and ended with exit status 0.

Not run or not judged
---------------------

* The sign-off DRC deck ran on its default draw of 52 windows. Four more draws of the same
  layout are in drc-01.
* The scan-mode reset bypass crossing is taken on its reason and not verified.
* The mutant check drew the default set only. Other draws of the same bench are in
  mutants-03, where seeds 23 and 29 fail the overall bar.
