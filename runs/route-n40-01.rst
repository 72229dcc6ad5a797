route-n40-01: routing, ECO stage, GDS and hand-off of odtu_slice_n40
=====================================================================

The derivative's first routed layout, made by release 1.0's route and ECO stages on the clock
database of cts-n40-01 (``make n40-route n40-eco`` at ``THREADS=4``), then merged to GDS and
written out as views and a hand-off folder (``make gds views handoff CONFIG=odtu_slice_n40``).
Every project check ran on the final database with ``CONFIG=odtu_slice_n40``. No stage script
changed, and no setting of the derivative was changed during the run. ``doc/odtu_slice_n40_clock.png``
shows the final layout with only the trunk and H-tree wired (``make picture CONFIG=odtu_slice_n40``).

Global route
------------

The route stage runs global and detailed routing in one session, so we judged the global
route from the stage's log and congestion report. Its first global route ended with 6 gcell edges one track
over the derated capacity, all with free tracks, in a strip along the south edge beside the
lane 1 banks (tightest box 166.4 to 168.7 um across, 22.8 to 25.1 um up, at 115% of what
detailed routing can fill)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              537489        160311           29.83%             1 /  0 /  2
  M4              639280        342804           53.62%             1 /  0 /  4
  M6              541468        179152           33.09%             0 /  0 /  0
  M7              543950         56515           10.39%             0 /  0 /  0
  Total          3841047       1219058           31.74%             2 /  0 /  6
  global route: wns 21.8 tns 0.0 hold -5.9
  global route repaired: wns 30.5 tns 0.0 hold 10.1

After the repair the incremental global route left no congestion marker, so detailed routing
started from a route with no overflow and with setup met by 30.5 ps at SS. The worst path at
global route was the read scheduler's pick (``u_read_sched.pending[154]`` to ``pending[160]``,
+21.8 ps before the repair), as after the clock tree. A picture of the clock database showed
the cells spread evenly over the core, with no dense patch beside the macros.

Detailed route and ECO stage
----------------------------

The detailed router went from 7,917 violations in its first pass to 0 by its ninth and ended
with 0. Its wiring check counts 64 loops on M1. The 20 that it lists all lie on leaf nets of the
clock-gate taps, where loops-01 found release 1.0's 73. The trunk needed no detour round. From
the logs::

  detailed route: 0 markers
  clock trunk layers: 0 nets with detours after 0 rounds, 0 markers
  routed slow: wns 40.6 tns 0.0 hold 21.2
  routed fast: wns 330.5 tns 0.0 hold 4.2
  eco: before wns 40.6 hold 4.2 limits 0
  eco: 80838 cells held, 2731 nets touched, 606 wires taken up
  eco: nets touched by class: scan 0, reset 0, clock 0, other 2731
  eco: detailed route 0 markers
  eco: after wns 40.6 hold 10.4 limits 0

The ECO stage found hold at FF 4.2 ps, under its 5 ps floor, and repaired it to 10.4 ps with
1,106 hold buffers, which it routed without a marker. The worst setup path after routing is the
loop's multiplier (``u_loop.s2_w2[1]`` to ``s3_product_low[10]``), as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-06)
     - ``odtu_slice_n40``
   * - Cells after the ECO stage, taps and macros left out
     - 69,795
     - 82,717, of them 396 spare and tie cells
   * - Cell area (um²), utilization with taps and macros
     - 10,957.5 (sign-off), 58.4% in the first routed layout
     - 12,804.5, 59.2% of the core
   * - Overflow at the first global route, after repair
     - 0
     - 6 edges one track over the derated capacity, then 0
   * - Router markers
     - 0
     - 0
   * - func setup WNS / TNS at SS, flow timer (ps)
     - +31.4 / 0.0
     - +40.6 / 0.0
   * - Hold at FF after the ECO stage, flow timer (ps)
     - +10.5
     - +10.4
   * - Slew, capacitance and fan-out limits broken before and after the ECO stage
     - 0, 0
     - 0, 0

Project checks on the final database
------------------------------------

Each check ran with ``CONFIG=odtu_slice_n40`` and each bad case failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Manufacturability rules
     - clock layers 0 violations in 336 tree nets, padding 0 in 39,119 padded cells, reserved
       tracks 0 in 1,326 groups of four (0 without a free track, 0 shapes in a reserved wire's
       window, 0 supply shapes off the grid)
   * - Clock insertion and skew at SS, TT, FF (limits 350 and 80 ps)
     - 310.5 / 56.3 ps, 233.0 / 33.8 ps, 195.4 / 32.5 ps, register file pins included
   * - Scan flush
     - 16 chains, 15,632 flops (44 spare) shifted 2,090 cycles
   * - Four-state reset check
     - 42,817 core and 10,070 ring cycles, 445 registers read, 0 unknown
   * - Reset probes (three reset runs)
     - 0 failures, each bench run passing
   * - Floorplan and scan check (placed layout)
     - 311,763 checks, 0 misses
   * - Spare cells at placement, clock tree, route and ECO stage
     - 2,597 checks each, 0 misses
   * - Hand-off: abstract, Liberty views, netlist
     - 587 ports and 510 M6 and 816 M7 reserved tracks open; every port path and clock latency
       within 1.0 ps; the netlist is the database's
   * - Integration trial on the derivative's abstract
     - cross 1,326 of 1,326 on track, ends 264 of 264 (one end moved a pitch), turns 1,020 of
       1,020 with their via; 0 router violations and 0 new deck markers in each top; 655 s
   * - Equivalence of the placed and final netlists with the derivative's RTL
     - equivalent (exit 0) with the spare cells in, 37 s for the final netlist

Sign-off timing and limits
--------------------------

``signoff run signoff/odtu_slice_n40.toml --only slack,electrical -j 2`` on the final DEF took
18 minutes. A first try at ``-j 4`` was stopped when the machine's free memory fell to 1.2 GB
beside the release run. Both checks passed (39 and 13 items)::

  PASS  electrical   13 of 13 items passed, 1075 s
  PASS  slack        39 of 39 items passed, 1076 s
  figures: period_ns=0.941 setup_slack_ns=0.050574 hold_slack_ns=0.010107
  SIGNOFF PARTIAL odtu_slice_n40 (not signed off): 2 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0 (signoff-04)
     - ``odtu_slice_n40``
   * - func setup at SS (ps)
     - +47.8, worst of both modes
     - +50.6 (``u_loop.remainder[2]`` to ``remainder[16]``)
   * - shift setup at SS (ps)
     - not recorded
     - +667.6
   * - Hold, worst of both modes and corners (ps)
     - +9.9
     - +10.1 at FF (``u_read_sched.has_credit[17]`` to a scan input in the slot demultiplexer)
   * - Hold at SS and TT (ps)
     - not recorded
     - +23.8, +15.7

The paths through the register files are estimates, because their timing views are typical
only.

Release 1.0 unchanged
---------------------

No floorplan, placement, clock, route or ECO script changed in this work, so no stage of
release 1.0 was rebuilt for it. ``make check-placed-1.0`` passed at the start and again at the
end (7f374bf3), and the floorplan DEF of the same build has 75e85223. The clock database of
release 1.0 used in cts-n40-01 came from the same build.

Not run, open
-------------

* The whole sign-off run, which a release run held on this machine. DRC, LVS, routing, antenna,
  IR drop, power, clocks, constraints, crossings, equivalence and structure of the sign-off
  command are therefore unchecked on the derivative, and it is not signed off.
* The bench at 40 channels ran only in the reset probes (three reset tests, each passing). The
  full bench, its coverage and the mutants were not run on the derivative, and neither was the
  port report.
* The router's wiring check counts 64 loops on M1. Only the 20 that it lists were read, all on
  leaf nets of the clock-gate taps. loops-01 explains release 1.0's loops there, but the other
  44 were not looked at.
* The kit's deck finds 109,999 markers on the block's own M5 to M8 in the integration trial,
  against 93,977 in release 1.0. The trial judges only new markers, and the block's own DRC is
  the sign-off command's.
* No metal-only fix was tried on the spare cells.
