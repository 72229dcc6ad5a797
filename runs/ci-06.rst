ci-06: CI with the derivative as the design in work
===================================================

``bash .ci/run`` in a fresh clone of commit 313a075 with an empty HOME, niced, beside the
release 1.4 run (release 1.0's half, 12 sign-off jobs), DRC draws and mutant draws on the
derivative, so the machine was not idle. It passed (exit 0) in 2,219 s. CI now takes every
function check of ``odtu_slice_n40``, its flow through placement, the floorplan and scan
check, the channel and spare checks and the equivalence proof, and keeps only lock and
design of the released configurations with release 1.0's placed DEF against its checksum.

From the reports::

  PASS  equiv        6 of 6 items passed, 111 s      (placed netlist, odtu_slice_n40)
  PASS  sdc          21 of 21 items passed, 451 s    (early run, odtu_slice_n40)
  PASS  bench        16 of 16 items passed, 1160 s   (odtu_slice_n40)
        note: the runs took 114 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 1585 s     (odtu_slice_n40)
  PASS  mutants      2 of 2 items passed, 2215 s     (odtu_slice_n40)

and from the layout jobs: the floorplan and scan check with 311,763 checks and 0 misses on
the derivative and its bad case failing, the channel check passing at 40 with its bad cases
failing, the spare check at placement with 0 misses, the equivalence proof (exit 0), and
release 1.0's placed DEF with its released checksum, the bad case failing.

A first call on commit bbbd670 failed at once: the function job and the layout job each
rebuilt the derivative's patched copy, and one removed the other's files. CI now makes the
copies once before both start (commit 313a075).

The derivative's mutant check is the critical path, as the release configuration's was. The
time against the 20-minute aim on an idle machine was not measured: the machine was not
idle for the rest of the session. The bench's runs take 114 s against the sign-off command's
40 s, so the mutant check stays long (bench-n40-01).
