release-1.1: the release run of both configurations
===================================================

One ``make signoff SIGNOFF_ARGS=--release`` call in a fresh clone of commit 28622af with an
empty build folder, at 8 layout threads and 12 sign-off jobs. It built release 1.0 from the
RTL to its final database, the ECO on it, the GDS, views and hand-off folder of each
configuration, and then ran each configuration's own checks beside the sign-off command under
the release bars, release 1.1 first. The fresh-clone CI runs (ci-02, ci-03) shared the machine
with it for part of the time.

Both databases came out as before: release 1.0's DEF has the checksum of the release 1.0
build (45dbb4bf), and the ECO's DEF that of eco1-01 and signoff-05 (f0531444).

Release 1.1 (odtu_slice_eco1)
-----------------------------

From the last lines of the report::

  PASS  frozen       6 of 6 items passed, 476 s
  PASS  slack        39 of 39 items passed, 531 s
  PASS  mutants      2 of 2 items passed, 3798 s
  PASS  power        4 of 4 items passed, 3954 s
  PASS  ir           2 of 2 items passed, 4188 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_slot_words_per_cycle=2 bench_cycles=82520 synth_cells=59975 die_area_um2=24147
    cell_area_um2=10999 power_mw=101.36 setup_slack_ns=0.033603 hold_slack_ns=0.008983
  SIGNOFF PASS odtu_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Coverage was 99.2% of lines and 98.1% of branches, the default draw of mutants 28 of 30 and
20 of 20 (the saturating counter and the settle flag's reset term survive), power 101.4 mW
and the worst IR drop 1.55% (estimates). Every check passed under the release bars with
nothing open, the record check among them:
the figures are those of signoff-05 but for the bench's cycles and the power on the longer
workload, which were recorded with the stronger bench.

The own checks beside it passed but one: the rule check (0, 0 and 0), insertion and skew at
SS, TT and FF (293.5/46.4, 221.3/35.0, 180.3/28.7 ps), scan flush through all 16 chains, the
four-state reset check, the hand-off checks of the 1.1 set, the integration trial on the
ECO's abstract (cross, ends and turns, 853 s) and the summary's bad case, each with its bad
case failing as it should. The reset probes failed on the short ring reset test::

  MISMATCH core_access cycle 51878 (48869000): 1.00 ns reset 0.50 ns after an edge: 2 core accesses for 2 ring requests

The core made exactly one access for each request, as the probes require. The test's count
still expected the single request of the test before the CHAN_CFG read back was added, so
the fault was the bench's. Commit 6429848 counts two, and on that commit ``make reset-probes
reset-probes-bad`` passed on both configurations, the bad case failing as before. The
sign-off command's bench binds no probe, so none of its runs reaches the changed line.

Release 1.0 (odtu_slice)
------------------------

From the last lines of the report::

  PASS  coverage     3 of 3 items passed, 1068 s
  PASS  power        4 of 4 items passed, 2687 s
  PASS  gatesim      24 of 24 items passed, 2808 s
  PASS  ir           2 of 2 items passed, 2874 s
  PASS  mutants      2 of 2 items passed, 3074 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_slot_words_per_cycle=2 bench_cycles=82520 synth_cells=59247 die_area_um2=24147
    cell_area_um2=10957 power_mw=101.36 setup_slack_ns=0.047839 hold_slack_ns=0.009932
  SIGNOFF PASS odtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the stronger bench, release 1.0's RTL and layout pass every check as in release-1.0:
setup +47.8 ps and hold +9.9 ps, coverage 99.2% and 97.8%, the default draw of mutants 28
of 30 and 20 of 20, IR drop 1.55% and 1.40% (estimate) and power 101.4 mW on the longer
workload (estimate). The own checks beside it passed, the layout check, the hand-off checks
of the 1.0 set and the integration trial (763 s) among them, except the reset probes, which
failed on the same count as above and pass on commit 6429848.

The whole call took 135 minutes and ended with exit status 2, from the reset probes of both
configurations.

Not run or not judged
---------------------

* The sign-off DRC deck ran on the default draw of 52 windows in this run. Four more draws
  of the same 1.1 layout are in drc-01.
* The scan-mode reset bypass crossing is taken on its reason and not verified.
* The mutant check drew the default set only; other draws are in mutants-01.
