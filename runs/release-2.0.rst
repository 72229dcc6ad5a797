release-2.0: the release run of release 2.0
===========================================

One ``make signoff SIGNOFF_ARGS=--release`` call in a fresh clone of commit 7ed6778 with an
empty build folder, at 4 layout threads (the make default since 4937405) and 12 sign-off
jobs. Commit 7ed6778 holds the design, scripts and configurations of 4937405 and adds
documents only. The call built ``odtu_slice`` from the RTL to its final database, then its GDS,
views and hand-off folder, and ran its own checks beside the sign-off command under the
release bars; then the same for ``odtu_slice_n40``. CI (ci-07) ran beside the first half.

Both databases came out as the record runs' layouts: the placed DEF of ``odtu_slice`` has the
checksum da7bc3a4 that CI compares, and the sign-off figures of both configurations match
``runs/signoff.csv`` (record check passing, 17 of 17 figures each).

Release 2.0 on odtu_slice
-------------------------

From the last lines of the report::

  PASS  routing      6 of 6 items passed, 5437 s
  PASS  coverage     3 of 3 items passed, 5871 s
  PASS  power        4 of 4 items passed, 6019 s
  PASS  drc          3 of 3 items passed, 6056 s
  PASS  ir           2 of 2 items passed, 6309 s
  PASS  gatesim      24 of 24 items passed, 6433 s
  PASS  mutants      2 of 2 items passed, 6834 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS odtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed under the release bars, lock among them. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``odtu_slice``
   * - Setup at SS, worst of both modes
     - +40.1 ps (func, ``u_loop.s2_w2[1]`` to ``s3_product_high[26]``)
   * - Hold, worst of both modes and corners
     - +6.9 ps at FF (``u_phase_acc.phase[325]`` to a scan input in the loop)
   * - Clock latency and skew (sign-off command, SS), slew at TT
     - 268.8 ps mean arrival, 48.6 ps, 47.9 ps
   * - Cells (macros left out), cell area, wire
     - 62,063, 11,423 um², 613,074 um
   * - Power on the workload at TT
     - 101.2 mW, of it 76.9 mW in the macros (estimate, typical-only macro views)
   * - IR drop, static
     - VDD 1.41%, VSS 1.74% (12.2 mV) against 2.5% (estimate)
   * - DRC on the default draw (52 of 260 windows)
     - 0 violations; 28,544 markers in the 14 rules that stock blocks break, not judged
   * - Coverage
     - lines 99.5% (1,208 of 1,214), branches 98.6% (420 of 426)
   * - Mutants, default draw
     - 29 of 30 (96.7%), control 20 of 20
   * - Gate simulation
     - all 12 bench runs on the synthesized and final netlists, each from three seeds and ones
   * - Equivalence of RTL and final netlist
     - pass, with 56 of 45,193 compare points resting on 20,000 random cycles (the command's
       note), scan held off

The surviving mutant is the one of mutants-05: the saturating event counter of the highest
channel (``odtu_regs.sv``, ``base != '1`` of ``g_chan[31].g_count[1]``), which needs 254
events of one kind on channel 31. No run reaches it, and a test for it is still to write.
The coverage misses are all in ``odtu_desync_loop.sv``.

The own checks beside it, each bad case failing as it should:

* the rule check: clock layers 0 in 288 tree nets, padding 0 in 35,158 padded cells,
  reserved tracks 0 in 1,247 groups of four (bad case 1, 2 and 8);
* clock insertion and skew at SS, TT and FF: 308.2/50.9, 233.9/37.4 and 191.9/30.1 ps against
  350 and 80 (bad case 405.4/148.2 at SS);
* scan flush: 16 chains, 14,474 flops shifted 1,934 cycles (bad cases: a broken link, two flops
  swapped);
* the four-state reset check: 42,749 core and 10,054 ring cycles, 445 registers read, 0 unknown
  (bad case 96 unknown ring outputs);
* the reset probes on four reset runs, ``answer_reset`` among them: 0 failures and each bench
  run passing (bad case failing on the reset synchronizer);
* the hand-off checks: the abstract (587 ports, 480 M6 and 767 M7 reserved tracks open), the
  Liberty views within 1.0 ps, the netlist the database's (each with its bad case);
* the integration trial: cross 1,247 of 1,247, ends 248 of 248 (one end moved a pitch), turns
  960 of 960 with their via, 0 router violations and 0 new deck markers (bad cases failing);
* the port report.

One own check failed, as listed before the run: the floorplan and scan check finds the
synthesized cells and macros filling 51.1% of the core, where it holds 50% within one point
(278,982 checks, 1 miss; *Plan of the odtu_slice block*, RTL freeze). Make therefore reports
an own check of ``odtu_slice`` failed.

Release 2.0 on the derivative (odtu_slice_n40)
----------------------------------------------

Its layout is route-n40-02. From the last lines of the report::

  PASS  coverage     3 of 3 items passed, 6117 s
  PASS  power        4 of 4 items passed, 7228 s
  PASS  routing      6 of 6 items passed, 7261 s
  PASS  gatesim      24 of 24 items passed, 7495 s
  PASS  ir           2 of 2 items passed, 7514 s
  PASS  mutants      2 of 2 items passed, 7993 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS odtu_slice_n40: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``odtu_slice_n40``
   * - Setup at SS, worst of both modes
     - +43.6 ps (func, ``u_read_sched.pending[351]`` to ``pending[356]``)
   * - Hold, worst of both modes and corners
     - +9.7 ps at FF (``u_read_sched.has_credit[20]`` to a scan input of ``pending[238]``)
   * - Clock latency and skew (sign-off command, SS), slew at TT
     - 279.2 ps mean arrival, 50.9 ps, 45.3 ps
   * - Cells (macros left out), cell area, wire
     - 71,514, 13,053.2 um², 714,150 um
   * - Power on the workload at TT
     - 104.2 mW, of it 77.0 mW in the macros (estimate)
   * - IR drop, static
     - VDD 1.14%, VSS 1.25% (8.8 mV) against 2.5% (estimate)
   * - DRC on the default draw (59 of 294 windows)
     - 0 violations; 32,808 markers in the 14 stock rules, not judged
   * - Coverage
     - lines 99.7% (1,210 of 1,214), branches 98.8% (419 of 424)
   * - Mutants, default draw
     - 29 of 30 (96.7%), control 20 of 20; the same survivor as ``odtu_slice``
   * - Equivalence of RTL and final netlist
     - pass, 59 of 50,637 compare points resting on random cycles, scan held off

Its own checks beside it all passed, each bad case failing: the floorplan and scan check
(316,837 checks, 0 misses at 50.2%), the rule check (clock layers 0 in 364 tree nets, padding 0
in 40,167 padded cells, reserved tracks 0 in 1,326 groups), insertion and skew 315.8/52.2,
242.2/39.0 and 201.0/34.6 ps at SS, TT and FF, scan flush (16 chains, 16,318 flops shifted
2,180 cycles), the four-state reset check (42,817 core and 10,070 ring cycles, 0 unknown), the
reset probes, the hand-off checks (587 ports, 510 M6 and 816 M7 reserved tracks open), the
integration trial (cross 1,326, ends 264 with four ends moved a pitch, turns 1,020 with their
via), the spare-cell check at placement, clock tree, route and ECO stage (2,597 checks each, 0
misses) and the equivalence of the placed and final netlists with the derivative's RTL,
spares in (EQUIVALENT, exit 0; bad case NOT-EQUIVALENT).

The call
--------

The whole call took 269 minutes (18:35 to 23:04, 16,146 s) beside CI (ci-07) and short bench
runs of repair-01, and ended with exit status 2: make passes on the own check of
``odtu_slice`` that failed, the floorplan check at 51.1% fill. Both sign-off verdicts are
SIGNOFF PASS.

Not run or not judged
---------------------

* DRC ran on the default draw of each layout only; no other seed was drawn.
* The 28,544 and 32,808 markers in the deck's 14 stock rules are not judged by the command.
* Gate-level timing of the register-file macros rests on their typical-only view, so slack
  through them, power and IR drop are estimates.
