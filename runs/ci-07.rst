ci-07: CI on the release 2.0 commit
===================================

``make ci`` in a fresh clone of commit 7ed6778 with an empty build folder, beside the release
run release-2.0 (its layout of ``odtu_slice`` and then its sign-off run at 12 jobs), so the
machine was not idle. It passed (exit 0) in 3,231 s. The CI job of the same commit
(``.ci/run``, empty HOME) also passed, in 3,374 s.

From the reports::

  PASS  structure    6 of 6 items passed, 58 s       (placed netlist, odtu_slice_n40)
  PASS  equiv        6 of 6 items passed, 103 s      (placed netlist, odtu_slice_n40)
  PASS  sdc          21 of 21 items passed, 626 s    (early run, odtu_slice_n40)
  PASS  bench        16 of 16 items passed, 2454 s   (odtu_slice, runs 92 s in all)
  PASS  coverage     3 of 3 items passed, 2500 s     (odtu_slice_n40)
  PASS  bench        16 of 16 items passed, 2279 s   (odtu_slice_n40, runs 131 s in all)
  PASS  mutants      2 of 2 items passed, 3227 s     (odtu_slice_n40)

and from the layout jobs: the derivative's synthesis with the channel check passing at 40
and its bad cases failing against 40 and 32 (11 and 10 misses), the floorplan and scan check
with 316,837 checks and 0 misses at 50.2% synthesized and 57.0% placed fill and its bad case
failing, the spare check at placement (2,597 checks, 0 misses), the equivalence proof of the
placed netlist with its copy of the RTL (EQUIVALENT, exit 0), and ``odtu_slice``'s placed DEF
with the released checksum da7bc3a4, its bad case failing.

The derivative's coverage: lines 99.7% (1,210 of 1,214) and branches 98.8% (419 of 424); the
misses are all in ``odtu_desync_loop.sv``. Its mutants on the default draw: 29 of 30 (96.7%)
and 20 of 20 in control. The survivor is the one of mutants-05, the saturating event counter
of the highest channel (``odtu_regs.sv``, ``base != '1`` of ``g_chan[31].g_count[1]``), which
needs 254 events of one kind on channel 31 and which no run reaches. A test for it is still
to write.

The mutant check of the derivative is again the critical path. The bench runs take 92 s
(``odtu_slice``) and 131 s (derivative) against the sign-off command's 40 s. The time on an
idle machine was not measured.
