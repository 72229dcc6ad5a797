place-n40-01: first placement of odtu_slice_n40
===============================================

The derivative's first floorplan and placement, with ``make n40-floorplan n40-place
n40-timing`` at ``THREADS=4`` on the netlist of synth-n40-01 (72,034 cells). The floorplan
and placement scripts are release 1.0's. Only the outline (474 rows of 3,822 sites) and the
spare pitch (20 um) come from the derivative's settings. Timing is the flow timer's at SS
with ideal clocks, placement parasitics, 5% derates (10% on the macros) and 28 ps of setup
uncertainty, both modes with scan and clock gates in. We placed release 1.0 again in the same
build and with the same scripts to compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 today
     - ``odtu_slice_n40``
   * - Die (um)
     - 196.56 x 122.85
     - 209.088 x 130.680
   * - Placed cells, taps and macros left out
     - 65,315
     - 78,921
   * - Placed cell area (um²)
     - 10,200.2
     - 11,999.9
   * - Utilization reported by legalization
     - 
     - 56.3%
   * - Registers (scan flops and reset synchronizers)
     - 13,801
     - 15,643, 44 of them spare
   * - SLVT share of cells
     - 8.9%
     - 11.3%
   * - func WNS / TNS (ps)
     - +15.6 / 0.0
     - +17.3 / 0.0
   * - shift WNS (ps)
     - +678.2
     - +664.2
   * - Hold, ideal clocks (ps)
     - +19.0
     - +17.9
   * - Worst path ending in the read scheduler (ps)
     - +51.8
     - +37.3
   * - Slew, capacitance and fan-out limits broken
     - 0
     - 0

No endpoint is unconstrained in either mode and no constraint matches nothing, as the timing
rule requires.

Floorplan
---------

The floorplan stage passed its own checks on the larger outline::

  outline: cells 10386.9 um2, macros 2715.3 um2, core 206.39 x 127.98 um (474 rows), die 209.09 x 130.68 um
  reserved tracks: M6 510 of 2042
  reserved tracks: M7 816 of 3267
  reserved tracks: 4668 macro feeds (426 stripes with an M5 jog, 176 with an M7 jog)
  reserved tracks: M6 0 supply shapes or pins beside a reserved track, 0 off the track grid
  reserved tracks: M7 0 supply shapes or pins beside a reserved track, 0 off the track grid
  scan swap: 15587 flops

Macros, pins and the grid were found by the same queries as in release 1.0. The 176 macro
stripes that take an M7 jog are new, because the macros' stripes fall on other M7 tracks
in the wider core (release 1.0 has none).

Spare cells
-----------

::

  spare cells: 44 groups on a grid of 10 x 6 tiles of 20.64 x 21.33 um, 44 flops
  spare cells: 308 gates, 44 tie cells, 1.7 um from their group site on average

All 44 spare flops are on the chains (15 core chains of 1,025 to 1,037 flops and the ring
chain of 88). The gates and tie cells are written as FIXED in the DEF. The repair warns once
that the 44 tie cells hold 13 pins each and leaves them, because they are dont_touch::

  [WARNING RSZ-9918] 44 constant output(s), such as spare_0_0_tie/L, hold too many pins or too much wire and were left so.

Worst paths
-----------

The worst path of the block is the loop's multiplier, as in release 1.0::

  Startpoint: u_loop.s2_w2[1]$_DFF_P_
  Endpoint: u_loop.s3_product_low[8]$_DFF_P_
  17.3   slack (MET)

The read scheduler's choose-and-commit stage gains a level with the 40-way pick, but it still
meets with margin. Its worst path starts at a queue entry and ends at a grant's slot number,
and the worst one into the pending counts is 2 ps behind it::

  Startpoint: u_read_sched.queue[240]$_DFFE_PP_
  Endpoint: u_read_sched.grant1_slot[1]$_DFF_P_
     8   12.8  138.6   62.4  104.1 ^ _081119_/Y (INVx1_ASAP7_75t_SL)
     4    9.9  111.9   66.3  170.4 v rebuffer9088/Y (INVx1_ASAP7_75t_SL)
     ...  25 cells in all
                             844.4   data arrival time
                             881.7   data required time
  37.3   slack (MET)

  Startpoint: u_read_sched.queue[240]$_DFFE_PP_
  Endpoint: u_read_sched.pending[334]$_DFF_P_
  39.3   slack (MET)

That is 14.5 ps less than release 1.0's scheduler today (+51.8 ps, from ``u_read_sched.queue[0]``
to ``u_read_sched.pending[251]``) and well above the aim of about 0 ps, so the stage needs no
restructuring. The scheduler figures come from a session of the flow timer on the placed
database with ``report_checks -to`` the cells ``u_read_sched.*``, the same setup as
``flow/report_timing.tcl``. The paths from ``core_rst_n`` into the scheduler are a group of
their own and have +72.5 ps.

Release 1.0 unchanged
---------------------

Release 1.0 was rebuilt in the same build with the shared scripts as changed (the floorplan's
rows and sites from the environment, the spare-cell scripts in placement) and its DEF
checksums are those of the released build:

.. list-table::
   :header-rows: 1

   * - DEF
     - Released build
     - Rebuilt at 4 threads
   * - floorplan
     - 75e85223
     - 75e85223
   * - placement
     - 7f374bf3
     - 7f374bf3
   * - routing
     - a533c155
     - a533c155
   * - final (ECO stage)
     - 45dbb4bf
     - 45dbb4bf

The routed and final checksums were taken after the floorplan change and before the spare-cell
scripts joined placement. After that change the placement was made again and kept 7f374bf3,
so the later stages, whose stamps follow the placed database, are unchanged.
``make check-placed-1.0`` compares the placed DEF with the released checksum, and its bad case
(``check-placed-1.0-bad``, the final placement's density at 0.62) gives a DEF with checksum
7b8a4b1e and fails as it must.

Not run
-------

- The layout and scan check of CI on the derivative (``flow/check_layout.tcl`` reads release
  1.0's outline and chain files through the make rule).
- Equivalence of the placed netlist with the derivative's RTL. The spare flops and gates are
  not in the RTL, so the placed netlist needs them taken out or named to the checker.
- Release 1.1's ECO database, which starts from release 1.0's routed one.
