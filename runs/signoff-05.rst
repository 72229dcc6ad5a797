signoff-05: first whole sign-off of the ECO configuration
=========================================================

The whole sign-off command on ``odtu_slice_eco1`` with ``--record``, run by ``make
signoff-config CONFIG=odtu_slice_eco1 SIGNOFF_ARGS=--record SIGNOFF_JOBS=9`` at commit
f432d32, in a build whose 1.0 stages came from the empty-folder rebuild of 03b74fa. The ECO
stage ran there at 8 threads and gave the same DEF as eco1-01 at 6 threads (checksum
f0531444). The bench patch of the summary tests was not yet in this commit, so the bench,
coverage and mutant figures here are those of the 1.0 bench on the patched RTL. The run took
75 minutes with the project's own checks beside it.

Verdict
-------

From the last lines of the report::

  PASS  frozen       6 of 6 items passed, 492 s
  PASS  slack        39 of 39 items passed, 644 s
  PASS  ir           2 of 2 items passed, 3332 s
  PASS  drc          3 of 3 items passed, 3339 s
  PASS  gatesim      24 of 24 items passed, 3871 s
  PASS  mutants      2 of 2 items passed, 4205 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS odtu_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen comparison against the 1.0 routed DEF found no change in ports, placement, clock
tree, pins, pin order or outline, with 403 cells added, none removed, resized or moved, and
1,719 nets rerouted. Every goal was met (cells added 403 of at most 420, cells moved 0, nets
rerouted 1,719 of at most 2,000).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04 (1.0)
     - signoff-05 (ECO 1)
   * - Setup at SS, func (ps)
     - +47.8
     - +33.6 (``u_regs.index[2]`` to ``u_regs.read_held[2]``)
   * - Hold, worst corner (ps)
     - +9.9
     - +9.0 at FF (``rx_data[18]`` to its port register)
   * - IR drop VDD, VSS
     - 1.54%, 1.40%
     - 1.54%, 1.40% (estimate)
   * - Power on the workload
     - 100.8 mW
     - 100.8 mW (estimate)
   * - Cell area
     - 10,957.5 um²
     - 10,999.0 um²
   * - Wire length
     - 582,150 um
     - 586,907 um
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20

The new worst setup path is the GLOBAL_STATUS decode into the read register through the
summary's OR gate. Hold at FF moved by 0.9 ps on a port path that the ECO did not touch,
which is within the extraction's noise between the two layouts.

The own checks beside it all passed: the rule check (0, 0 and 0 violations), insertion and
skew at SS, TT and FF (293.5/46.4, 221.3/35.0, 180.3/28.7 ps), scan flush through all 16
chains, the four-state reset check, the reset probes, the hand-off checks and the
integration trial on the ECO database's abstract (cross 1,247 of 1,247, ends 248 of 248,
turns 960 of 960 with their via, 0 router violations and 0 new deck markers, 1,262 s), each
with its bad case failing.

The three survivors on the default draw were the underflow counter's saturation compare, the
settle flag's reset term of the handshake, and bit 26 of the alarm-or-mismatch term of the
summary, which the 1.0 bench could not reach since it never reads GLOBAL_STATUS with slot 26
in mismatch.
