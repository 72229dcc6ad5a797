signoff-04: whole sign-off run after the closure work
=====================================================

``signoff run signoff/odtu_slice.toml --record`` (the command of ``make signoff``) in a
checkout of commit e36c138, after ``make gds`` had rebuilt every stage from an empty build
folder at 8 threads (layout route-06). Verdict: SIGNOFF PASS, 28 checks passed, the rest not
applicable (frozen, antenna, rebuilt, levels, faults, record), with the locked outline goal
met. ``signoff/pending`` was empty. The run took 50 minutes at 12 jobs. The project's own
checks ran beside it on the same build and all passed, each bad case failing as it should.
The hand-off checks and the integration trial ran in release-1.0.

From the last lines of the report::

  PASS  ir           2 of 2 items passed, 2796 s
  PASS  mutants      2 of 2 items passed, 2960 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... die_area_um2=24147 ... power_mw=100.83 period_ns=0.941 setup_slack_ns=0.047839 hold_slack_ns=0.009932
  SIGNOFF PASS odtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed since signoff-03
-----------------------------

* Scan enable and resets. route-05's ECO stage repaired 128 slew misses on 8 ``scan_en``
  nets, left by placement's buffer tree once the clock gates moved to their registers.
  The clock stage now takes the repeaters off ``scan_en`` and the two synchronized resets
  and builds each tree from its loads where they stand (1,235 repeaters out, 1,509 buffers
  in). It reports no limit miss with scan free, and neither did global route or the routed
  layout. The ECO stage now counts nets by class (scan, reset, clock, other).
* Hold floor. The ECO stage repairs hold below 5 ps to an 8 ps margin, since a chip's flat
  timing reads a block's hold a few picoseconds worse. Here it found 4.1 ps, added 991
  delay buffers and resized 348 cells (2,540 nets touched, all of class other, mostly
  scan-chain links), and routed them without a marker.
* Reserved tracks. Track 4m of each group of four is reserved on M6 and M7, and every
  supply shape on those layers is on a track 4m+2, 96 nm from the reserved wire. The rule
  check now judges the end-of-line reach of supply metal and pins, the grid of supply
  shapes and every reserved track. On route-05's layout it fails with 86,107 violations:
  215 groups without a free track, 25,067 shapes within the spacing or end-of-line window
  and 60,825 supply shapes off the grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03 (route-05)
     - signoff-04 (route-06)
   * - Setup at SS, worst of both modes (sign-off)
     - +35.4 ps
     - +47.8 ps
   * - Hold, worst of both modes and corners (sign-off)
     - +5.7 ps
     - +9.9 ps
   * - Clock insertion and skew at SS (own check)
     - 300.2 ps, 59.0 ps
     - 293.4 ps, 46.4 ps
   * - Clock insertion and skew at TT
     - 225.0 ps, 42.3 ps
     - 221.2 ps, 35.0 ps
   * - Clock insertion and skew at FF
     - 182.6 ps, 33.8 ps
     - 180.3 ps, 28.7 ps
   * - Static IR drop on VDD, estimate
     - 1.40%
     - 1.54% (10.8 mV at ``clock_macro_3``)
   * - Static IR drop on VSS, estimate
     - 1.66%
     - 1.40% (9.8 mV at ``clock_tap_reg_1_3``)
   * - Slew, capacitance and fanout misses before the ECO stage
     - 128 pins on 8 nets, all ``scan_en``
     - 0
   * - Reserved-track check with end of line and grid
     - 86,107 violations (the earlier check read 0)
     - 0 in 1,247 groups
   * - Ends of the block's own wires beside reserved tracks (information)
     - 43,088
     - 34,068
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - Cells after the ECO stage, without fill and taps
     - 68,656
     - 69,795
   * - Power on the workload at TT, estimate
     - 101.2 mW
     - 100.8 mW
   * - Die area against the goal of 24,147.4 um²
     - not judged
     - 24,147 um²

The project's own checks in the same build::

  layout check: 271229 checks, 0 misses
  clock layers: 0 violations in 195 tree nets
  padding: 0 violations in 33734 padded cells
  reserved tracks: 0 violations in 1247 groups of four
  reserved tracks in detail: 0 groups with no free track, 0 shapes within the spacing or
    end-of-line window of a reserved wire (M6 0, M7 0), 0 supply shapes off the track grid
  PASS: 16 chains, 13789 flops shifted 1844 cycles
  XPROP PASS
  CHECK probes 1 checks 0 failures   (three reset runs)

The clock figures come from the project's check on the ECO stage's own extraction, and
the IR and power figures rest on the macros' typical-only view.

Open after this run
-------------------

* Two mutants survive: a saturating status counter that differs only after 254 underflows
  of one channel (a multiframe apart, 4.9 M cycles, beyond any run of the bench) and the
  reset term of the handshake's settle flag in ``odtu_cdc_handshake``, reached only when a
  request toggle flips as a reset begins. No run was written for the second.
* The router leaves 73 loops on M1 at the pins of clock leaf nets (its own wiring check).
  Its DRC and the sign-off routing check pass. The cause was not found.
* The block's own wires end beside reserved tracks 34,068 times. A chip wire must keep the
  kit's tip-to-tip spacing from those ends, which the abstract has to show.
