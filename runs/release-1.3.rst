release-1.3: the release run of the bench of release 1.3
=========================================================

One ``make signoff SIGNOFF_ARGS=--release`` call in a fresh clone of commit 06eecf9 with an
empty build folder, at 8 layout threads and 12 sign-off jobs, as for release-1.2. It built
release 1.0 from the RTL to its final database, the ECO on it, the GDS, views and hand-off
folder of each configuration, and then ran each configuration's own checks beside the
sign-off command under the release bars, the ECO configuration first. The six mutant draws
of mutants-04 ran beside it at two jobs each, niced, for its first hour.

Two earlier calls were stopped and do not count. The first, on commit d3172bc, was stopped
ten minutes in, when the bench's parity clears were found to leave the even channels' event
counts unread before their clear (fixed in 3bce6fc). The sign-off command that it had
started was not stopped with it and wrote into the build folder of the second call, on
06eecf9, whose own sign-off command then refused that folder. The second call was stopped
too, every process of both was ended, and this call started from a new clone and an empty
build folder.

Both databases came out as in release-1.1: release 1.0's DEF has the checksum 45dbb4bf and
the ECO's DEF f0531444 (the first eight hex digits of their SHA-256), so every layout figure
is that of release 1.1.

Release 1.3 on the ECO configuration (odtu_slice_eco1)
------------------------------------------------------

From the last lines of the report::

  PASS  bench        16 of 16 items passed, 3100 s
  PASS  coverage     3 of 3 items passed, 3372 s
  PASS  mutants      2 of 2 items passed, 4922 s
  PASS  gatesim      24 of 24 items passed, 5106 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS odtu_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The longest of the bench's twelve runs is the channels run, 264,027 cycles. Coverage is
99.5% of lines and 98.6% of branches, as in release-1.2. The default draw of mutants gave
28 of 30 and 20 of 20, with the same two survivors as before: the saturating event counter
of channel 31 and the reset term of the handshake's settle flag. Setup +33.6 ps, hold
+9.0 ps, IR drop 1.55% (estimate) and power 101.4 mW (estimate) are release-1.1's figures,
and the record check passed on them. The own checks beside it passed, each bad case
failing as it should: the rule check (0, 0 and 0), insertion and skew at SS, TT and FF
(293.5/46.4, 221.3/35.0, 180.3/28.7 ps), scan flush (16 chains, 13,789 flops), the
four-state reset check, the reset probes, the hand-off checks of the 1.1 set, the
integration trial and the summary's bad case.

Release 1.0 (odtu_slice)
------------------------

From the last lines of the report::

  PASS  coverage     3 of 3 items passed, 2408 s
  PASS  gatesim      24 of 24 items passed, 3445 s
  PASS  mutants      2 of 2 items passed, 3699 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS odtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the bench of release 1.3, release 1.0's RTL and layout pass every check as in
release-1.2: setup +47.8 ps and hold +9.9 ps, coverage 99.5% of lines and 98.6% of branches,
the default draw of mutants 28 of 30 and 20 of 20 with the same two survivors, IR drop
1.55% and power 101.4 mW (estimates). The own checks beside it passed, the layout check,
the hand-off checks of the 1.0 set and the integration trial among them, each bad case
failing as it should.

The whole call took 161 minutes (08:01 to 10:43) and ended with exit status 0.

Not run or not judged
---------------------

* The sign-off DRC deck ran on its default draw of 52 windows. Four more draws of the same
  layout are in drc-01.
* The scan-mode reset bypass crossing is taken on its reason and not verified.
* The mutant check drew the default set only. Other draws of the same bench are in
  mutants-04.
* CI ran on the records' commit a977d94 after this run, alone on the machine (ci-05).
