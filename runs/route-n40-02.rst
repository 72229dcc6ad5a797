route-n40-02: the derivative laid out from the mended RTL
========================================================

``odtu_slice_n40`` laid out anew from release 2.0's ``rtl/`` at 40 channels, with no patch, by
the unchanged stage scripts and the derivative's settings at 4 layout threads (``make
n40-gds``). The figures below come from the logs of the release run's build (release-2.0,
clean clone of 7ed6778), which made the same database as the layout whose sign-off figures
are recorded in ``runs/signoff.csv``.

Synthesis and floorplan
-----------------------

The mended source synthesizes to 71,524 cells with the macros (70,508 before the repairs,
repair-01), 10,544.2 um² of cells and 2,715.3 um² of macros in the fixed core of 206.39 x
127.98 um (474 rows), 50.2% by the floorplan stage's count. The outline, the 44 spare groups
on their grid of 10 x 6 tiles and the reserved tracks are those of route-n40-01.

Global route
------------

From the route stage's log and congestion report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              530344        165747           31.25%             1 /  0 /  2
  M4              639280        348325           54.49%             1 /  0 /  8
  M6              541468        184279           34.03%             0 /  0 /  0
  M7              543950         61991           11.40%             0 /  0 /  0
  Total          3833902       1256739           32.78%             2 /  0 / 10
  Tightest area (150.5, 101.5) (152.8, 103.7) um: 113% of what detailed routing can fill
  global route: wns -28.2 tns -34.7 hold -3.9
  global route repaired: wns 27.7 tns 0.0 hold 10.5

The first global route put 10 gcell edges at their full capacity, nine of them on the bottom
row of gcells along the south edge (x 94.6 to 191.5 um, y 0 to 1.7 um). It was also 28.2 ps
short of the clock at SS, where the clock database had +15.4 ps: the estimated wires of the
global route are longer than placement's. The stage's repair then met setup by 27.7 ps and
hold by 10.5 ps. Its incremental route left an overflow of 64 and rerouted it with the nets
around the congestion; that route stored no congestion marker (the 10 in the report are the
first route's), so detailed routing started with no overflow and setup met.

Detailed route and ECO stage
----------------------------

::

  detailed route: 0 markers            (7,752 violations in iteration 0, 0 from iteration 6 on)
  clock trunk layers: 0 nets with detours after 0 rounds, 0 markers
  antennas: 0 violations
  wiring faults: 3                     (3 loops on M1, each on a clock-gate tap's leaf net)
  routed slow: wns 32.1 tns 0.0 hold 14.2
  routed fast: wns 315.5 tns 0.0 hold -4.3
  eco: before wns 32.1 hold -4.3 limits 0
  eco: 81615 cells held, 2977 nets touched, 621 wires taken up
  eco: detailed route 0 markers
  eco: after wns 32.1 hold 10.0 limits 0

Hold at FF after routing was -4.3 ps, under the ECO stage's 5 ps floor. The ECO stage
inserted 1,239 hold buffers with every other cell held, routed them without a marker and
ended at +10.0 ps; the worst hold path after it runs from the read scheduler's
``has_credit[20]`` to ``pending[238]``. No slew, capacitance or fan-out limit is broken
before or after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-n40-01 (release 1.1's RTL)
     - route-n40-02 (release 2.0)
   * - Synthesized cells with macros
     - 70,508 (with the period mend)
     - 71,524
   * - Overflow after the first global route, after repair
     - 6 edges one track over, then 0
     - 10 edges at capacity, then 0
   * - func setup WNS at SS after routing, flow timer (ps)
     - +40.6
     - +32.1
   * - Hold at FF before and after the ECO stage (ps)
     - +4.2, +10.4
     - -4.3, +10.0
   * - Sign-off setup and hold (ps)
     - +50.6, +10.1 (signoff-n40-01)
     - +43.6, +9.7 (record run, and release-2.0)

The manufacturability rules on the final database: clock layers 0 violations, padding 0 in
40,167 padded cells, reserved tracks 0 (own checks of release-2.0). The sign-off of this
database is release-2.0.
