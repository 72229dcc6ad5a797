loops-01: the M1 loops at the clock gates' pins
===============================================

The route stage's wiring check counts loops of metal on every routed net and reports 73 on
the route database of release 1.0, all on M1 at pins of clock leaf nets. The router's own DRC
and the sign-off routing check pass on the same layout. We listed every loop on the route
and ECO databases of the release build (the wiring check with every fault listed) and read the
wires and pin shapes of each net around the loop point in a session on the database.

What forms a loop
-----------------

Every loop lies inside the CLK pin of an ``ICGx8DC_ASAP7_75t_SL`` clock gate, a leaf sink of
a ``clknet_leaf_*`` net. That pin is drawn in the cell as six M1 pieces joined by an M2 strap
across the cell, with a V1 cut of the cell under the strap at each piece. The router reaches
most of these pins with a V2 cut straight onto the strap. At the pins with a loop it instead
drops a V1 cut onto one of the M1 pieces, and the M2 pad of that cut lies on the strap. The
ring is then closed by the cell's own metal:

* the router's V1 cut and its M2 pad on the strap,
* the strap itself and the cell's V1 cut at the same piece,
* the cell's M1 from that cut back to the router's cut.

Two of the 72 loops on the final database:

.. list-table::
   :header-rows: 1

   * - Net and loop point (um)
     - Clock gate (origin, orientation)
     - Router's V1 cut and M2 pad
     - Cell's strap and V1 cut
   * - ``clknet_leaf_0_clock_tap_gate_0_2_clock`` (40.338, 5.283)
     - ``u_loop.g_rate[4].u_low_gate.u_icg`` (39.528, 5.130), R0
     - cut on the M1 piece 40.329 to 40.347, pad 40.320 to 40.347 at y 5.274 to 5.292
     - strap 39.763 to 41.886 at y 5.274 to 5.292, cut at (40.473, 5.283), joined to the
       piece by the M1 bar at y 5.308 to 5.326
   * - ``clknet_leaf_6_clock_tap_gate_0_2_clock`` (47.196, 22.023)
     - ``u_loop.g_rate[12].u_low_gate.u_icg`` (45.414, 21.870), R0
     - cut on the M1 piece 47.187 to 47.205, pad 47.187 to 47.214 at y 22.014 to 22.032
     - strap 45.649 to 47.772 at y 22.014 to 22.032, cut at (47.061, 22.023)

Counts over the whole layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route database
     - ECO database (final)
   * - Loops reported
     - 73 on 53 nets
     - 72 on 53 nets
   * - Loops at an ``ICGx8DC`` CLK pin, router's V1 cut on an M1 piece, its M2 pad on the
       pin's strap, not on a cut of the cell
     - 73
     - 72
   * - Loops of any other kind
     - 0
     - 0
   * - Clock-net sinks whose pin has an M2 strap (432 ``ICGx8DC``, 2 ``ICGx6p67DC``)
     - 434
     - 434
   * - of them reached by a V2 cut on the strap alone
     - 354
     - 355

The wiring that the ECO stage routed again took two loops away and made one at another
pin. Flop clock pins are drawn on M1 alone, so no loop can form there.

Cause
-----

The loops are an overlap of the router's pin access with the pin's own metal. The router's
V1 cut stands beside the cell's V1 cut between the same M1 piece and the same M2 strap, so
the wiring check, which joins the wire to the pin's shapes on every layer, sees a ring. The
net is one node with or without that cut, nothing crosses another net, and the cut sits on
the cell's own metal. It is no fault of the wiring, so no repair was written. The V1 cut is
redundant beside the M2 pad on the strap, which alone reaches the pin as at the other 355.

The loops stay listed among the open items with this cause. A change of the wiring check to
take a pin's own shapes as one node, or a router setting that keeps V1 access off pins with
an M2 strap, was not tried.

Not examined: the 7 strap pins reached in neither way on the final database (their access
made no loop).
