signoff-03: whole sign-off run on route-05
==========================================

``make signoff SIGNOFF_ARGS=--record`` in a checkout of commit 776b4cb, on the layout of
route-05: views, the project's own checks with their bad cases, then the whole
``signoff run`` in both modes at every corner. ``signoff/pending`` was empty. Verdict:
SIGNOFF PASS, 28 checks passed, the rest not applicable (frozen, antenna, rebuilt,
levels, faults, record). The run took 56 minutes after the own checks.

From the last lines of the report::

  PASS  ir           2 of 2 items passed, 2433 s
  PASS  mutants      2 of 2 items passed, 2531 s
  PASS  clocks       16 of 16 items passed, 3365 s
  figures: ... power_mw=101.24 period_ns=0.941 setup_slack_ns=0.035373 hold_slack_ns=0.005669
  SIGNOFF PASS odtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-02
     - signoff-03
   * - ir
     - 18.7% on VDD, 14.1% on VSS
     - 1.40% on VDD (9.8 mV at ``clock_macro_3``), 1.66% on VSS (11.6 mV at
       ``clock_tap_gate_1_3``), estimate
   * - electrical
     - 9 pins at 0.323 ns slew, ``ring_rst_n`` without a buffer
     - pass
   * - slack, worst of both modes and all corners
     - setup +25.9 ps, hold +1.2 ps
     - setup +35.4 ps (``u_loop.s2_w2`` to ``s3_product_low``), hold +5.7 ps
   * - bench
     - 15 of 15
     - 16 of 16, with the runs of the second review
   * - coverage, lines and branches
     - 99.1%, 97.1% (signoff-01)
     - 99.2%, 97.8%
   * - drc, lvs, routing, equiv, rtl, gatesim, mutants, crossings
     - pass
     - pass
   * - power on the workload
     - 101.1 mW
     - 101.2 mW (estimate)

The project's own checks in the same run, each also run on its bad case, which failed
as it should::

  layout check: 271015 checks, 0 misses
  clock layers: 0 violations in 235 tree nets
  padding: 0 violations in 33725 padded cells
  reserved tracks: 0 violations in 1247 groups of four
  insertion: 300.2 ps at u_bank0.u_mem_hi.u_macro/rclk (limit 350)   (slow)
  skew: 59.0 ps (limit 80)   (slow; typical 225.0 and 42.3, fast 182.6 and 33.8)
  PASS: 16 chains, 13789 flops shifted 1844 cycles
  XPROP PASS
  CHECK probes 1 checks 0 failures   (three reset runs)

The IR figures rest on the macros' typical-only view and the sign-off command's ideal
feed over the 27 M9 strap pins of each net, which is the block's own share of the drop
as the plan defines it. The equivalence proof of the placed netlist and the early
sign-off run were made on the same checkout outside this run and passed.
