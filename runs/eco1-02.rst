eco1-02: the ECO route kept off the clock nets' double spacing
==============================================================

In eco1-01 the ECO stage's detailed route put new metal inside the double spacing of a clock
net's non-default rule at 2 places (DRT-9801, the first on ``clknet_0_ring_clk``). The
stage holds every untouched net as special wiring while it routes the nets of the change,
and a held clock wire keeps only the layer's own spacing in the router's eyes, since its
rule belongs to the net that is set aside for the route. Widening the held copies by the
rule's spacing had left 8,485 router markers, mostly between the widened copies and
routing blockages.

Change
------

``eco/eco1_layout.tcl`` now routes each of the 1,643 nets of the change under a rule of its
own, ``eco1_clock_clearance``, with the clock rules' spacing on M6 and M7 (64 nm) and the
default width. The router keeps a net's own rule against every other shape, held ones
included, so a wire of the change stays at least 64 nm from any M6 or M7 metal, clock or
not. The rule is taken off the nets once the route is done; their paths keep it as a taper
rule in the DEF. Nothing else in the stage changed: the same 403 cells at the same places,
the same held nets, no timing repair.

The stage now fails when the router's design rule check on the finished layout reports any
metal inside a non-default rule's spacing, or when that check is missing from the log
(``eco/route_log_check.py``). Its bad case is the router's lines of the release 1.1 stage
(``tests/cases/eco1_route_clock_rule_spacing.log``), which it fails with 2 places.

A check of our own measures the same on the database's shapes
(``eco/clock_rule_spacing.tcl``, target ``eco1-check-clock-spacing``): every path of a
clock net that carries its rule on a layer where the rule widens the spacing, against every
wire and via of every other routed net on that layer. Paths that the router wrote as taper
(where the rule could not be kept next to a pin) keep the layer's spacing by definition and
are left out. Its bad case draws a wire beside a clock net at the layer's own spacing, which
it finds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-01 (release 1.1)
     - eco1-02
   * - Router: metal inside a non-default rule's spacing (DRT-9801)
     - 2 places
     - 0
   * - Own shape check: other metal inside a clock rule's spacing
     - 2 places (the same two nets)
     - 0
   * - Own shape check on the 1.0 database
     - 0
     - 0
   * - Router violations by iteration
     - 220, 52, 7, 2, 0
     - 226, 45, 9, 3, 1, 0
   * - Router check of the finished layout
     - 0 violations
     - 0 violations
   * - ECO wire on M6, M7
     - 2,589 um, 494 um
     - 2,402 um, 482 um
   * - Nets rerouted (new, changed pins, neighbours)
     - 1,719 (403, 1,240, 76)
     - 1,724 (403, 1,240, 81)
   * - Clock nets rerouted
     - 0
     - 0
   * - Routed func setup WNS at SS, hold at FF (flow timer)
     - +18.3 ps, +10.5 ps
     - +17.5 ps, +10.5 ps
   * - Routed shift setup at SS, hold at FF
     - +675.6 ps, +10.5 ps
     - +675.6 ps, +10.5 ps
   * - Insertion and skew at SS
     - 293.5 ps, 46.4 ps
     - 293.5 ps, 46.5 ps
   * - Insertion and skew at TT
     - 221.3 ps, 35.0 ps
     - 221.3 ps, 35.0 ps
   * - Insertion and skew at FF
     - 180.3 ps, 28.7 ps
     - 180.3 ps, 28.7 ps
   * - DEF checksum (sha256, first 8)
     - f0531444
     - 3df69206

The two places of eco1-01 were both on M6: ``fanout_u_core_rst_sync_1_16_net``, the reset
leaf that the ECO logic reads and whose wire the stage takes up, 32 nm from
``clknet_0_ring_clk``, and the new net ``eco1_0345`` 32 nm from
``clknet_leaf_9_clock_tap_gate_1_2_clock``. The own check found exactly these, and none on
the 1.0 database, where the router had routed the clock nets under their rules.

The sign-off command's frozen comparison, goals and routing check on the new database
(``--only frozen,goals,equiv,routing``, then ``--only equiv``): frozen passed 6 of 6 kinds
(ports, placement, clock tree, pins, pin order, outline), routing passed with 0 rule
violations, shorts and opens, the goals gave cells_added 403 (at most 420), cells_moved 0
(at most 0) and nets_rerouted 1,724 (at most 2,000), and equiv passed against the
resynthesized patched RTL. The goals group ended as an error in that run only because the
bench figure that one of its goals reads was not measured by an ``--only`` run.

Where the router's report might fall short
------------------------------------------

The router's count and the own check agree on both databases, so we take the router's
report as the figure. Two kinds of metal are outside both: taper paths of a clock net (the
rule's spacing does not apply there by the rule's own definition; 3,491 um of clock rule
wire were written as taper by the 1.0 route, mostly at pins and where a wide-rule wire meets
a cut), and special wiring (the supply grid), which is not signal metal. The own check does
not judge corner-to-corner distance as a circle: a box whose gaps across and along are both
under the spacing counts, which is the stricter reading.

Step times
----------

The stage ran in 54 s (detailed route 12 s), the own shape check in 6 s, the clock check at
three corners in about 15 minutes, and the sign-off groups in about 9 minutes.
