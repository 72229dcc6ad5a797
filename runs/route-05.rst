route-05: grid feeds, ECO repair and clock gates on the frozen outline
=======================================================================

The whole flow from synthesis to GDS at 8 threads, from a clean checkout of the
commit that closes the layout work. It carries the reset synchronizer change (the RTL
reason is review case R15), the new supply feeds of the macros and rail stacks, the ECO
stage that repairs limits, the port buffer rule, the clock gates moved to their
registers and the clock pin on M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-04
     - route-05
   * - Cells at synthesis
     - 59,571
     - 59,257
   * - Router markers
     - 0
     - 0
   * - func WNS at SS, flow timer (ps)
     - +4.8
     - +23.6
   * - Hold at FF after the ECO stage, flow timer (ps)
     - +2.6
     - +3.8
   * - Limits broken before and after the ECO stage
     - not counted
     - 128, then 0 (33 nets touched)
   * - Clock-layer rule violations
     - 309 on 303 nets
     - 0 in 235 tree nets
   * - Padding, reserved tracks
     - 0, 0
     - 0, 0 (reserved tracks now judged with the spacing table)
   * - Spread clock gates that need a buffer
     - 51
     - 0

From the flow log::

  reserved tracks: 10299 M6 stack patches redrawn one wire wide
  reserved tracks: M6 480 of 1920, 0 breaks at supply shapes
  reserved tracks: 4668 macro feeds (264 stripes with an M5 jog), 0 supply shapes at reserved tracks
  clock tree: 434 clock gates moved to their registers, 23.2 um on average
  detailed route: 0 markers
  routed slow: wns 23.6 tns 0.0 hold 25.5
  routed fast: wns 323.1 tns 0.0 hold 7.8
  eco: before wns 23.6 hold 3.9 limits 128
  eco: after wns 23.6 hold 3.8 limits 0

From the rule check::

  clock layers: 0 violations in 235 tree nets
  padding: 0 violations in 33725 padded cells
  reserved tracks: 0 violations in 1247 groups of four

Intermediate runs
-----------------

* The first route with the new macro feeds had 516 router markers, all minimum area,
  width and step on VSS M8 along one M9 column. Cutting the core M8 straps at the macro
  halos had also cut the M8 pads of the rail stacks that run into the halos, leaving V7
  cuts with a bare M8 enclosure. Only straps are cut now, and the next route had 0.
* With the macro stacks fixed, a check of the floorplan against the M6 spacing table
  found the rail stacks' square 54 nm M6 patches 33 to 71 nm from 277 of the 480
  reserved M6 tracks, where the table asks 72 nm beside shapes 33 nm wide or more. Our
  rule check had only looked for metal on the track, so we made it judge spacing too. It
  then failed the earlier layout on 471 of 1247 groups. The rail stacks now use a via with
  a one-wire M6 patch, and tracks are chosen by each shape's own spacing.
* The stricter check then found 5 groups on a routed layout, each a double-width stub of a
  net that the tree builder adds below the taps, 16 nm from the reserved wire. Those nets
  keep double spacing but single width now.
* On one placement the clock net left its M5 pin on M4 and M3 for 3.4 um before reaching
  the trunk buffer, which breaks the clock-layer rule. The pin is on M7 now.
* With the gates spread to their registers, 32 ``scan_en`` pins broke the slew limit at
  route (up to 400 ps against 320). The ECO stage repairs them, but a buffer tree for
  ``scan_en`` in the clock tree stage would be cleaner.

Not checked here: the whole sign-off run on this layout is ``signoff-03``.
