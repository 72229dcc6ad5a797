trial-01: the reserved tracks as the chip's router sees them
============================================================

``make integration-trial`` at 4 threads: the hand-off abstract placed in a top 3.2 um larger
on each side, a cross top with one wire along every reserved M6 and M7 track (480 and 767),
and an ends top with wires that end over the block on reserved tracks. On route-05's layout
the ends top also had one wire ending beside every eighth supply shape within 40 nm of a
reserved track (796 wires). Each cell below gives wires routed on their track, the router's
violations, and the markers of the kit's DRC deck on the merged GDS that the block alone
does not have.

Route-05's layout
-----------------

.. list-table::
   :header-rows: 1

   * - Abstract
     - Cross top
     - Ends top (1,044 wires)
   * - obstructions bloated over each layer, tracks cut open 32 nm wide
     - 1,121 of 1,247, 2,919, 166 (V6.S.1-2-3 152, M6.S.4 14)
     - 797, 3,824, 592
   * - ``DESIGNRULEWIDTH 0.032`` on M6 and M7, or ``SPACING 0.032``, or one-wire strips
     - 1,247, 0, 18 (M6.S.4)
     - 1,044, 0, 192 (M6.S.3 97, M6.S.4 95)
   * - the block's metal shown beside each track, ends fixed
     -
     - 1,044, 1,725 (corner spacing 1,084, end of line 641), 192
   * - the block's metal shown, ends moved one pitch where the router objects
     - 1,247, 0, 18 (M6.S.4)
     - 1,044, 0, 0 (634 ends moved)

The bloated obstructions made the router hold every reserved wire to the 72 nm spacing of
wide metal. A design-rule width cured that, but the router then saw no wire ends of the
block, and the deck found chip wire ends beside supply shapes (164 of the 192 markers
within 48 nm of one) and beside the block's own wire ends. Showing the block's metal lets
the router keep its ends away, except beside the off-grid supply patches, where the cross
wires alone leave 18 notch markers. The deck flags no M7 tip-to-tip at all: its rule
M7.S.3 grows shapes along the wrong axis, which a two-wire test confirmed.

Route-06's layout
-----------------

With the supply shapes on tracks 4m+2, no supply shape lies within 40 nm of a reserved
track, so the ends top has only its 248 spread wires (496 ends).

.. list-table::
   :header-rows: 1

   * - Abstract
     - Cross top
     - Ends top (248 wires)
   * - ``DESIGNRULEWIDTH 0.032``
     - 1,247, 0, 0
     - 248, 0, 8 (M6.S.3 4, M6.S.4 4)
   * - the block's metal shown, ends moved
     - 1,247, 0, 0
     - 248, 0, 0 (2 ends moved)

The abstract writer now shows the block's metal. The trial passes on this layout and
fails on route-05's. ``make integration-trial-bad`` moves one cross wire off its track and
fails with ``MISS m6_cross_0: off its track``.

Not covered: vias from a reserved track, and the whole deck, which runs here on a flat copy
of M5 to M8 only (the full deck on the block had not finished its well rules after 20
minutes). Moving an end stands in for the chip router's freedom to end a wire elsewhere.
The trial's route peaks at 8 GB.

In the release run's build (commit c52d3a6, the same layout as signoff-04) the trial took
632 s and printed::

  on track: 1247 of 1247 wires routed on their own track from pin to pin
  router at the end of the route: 0 violations
  klayout: 93977 markers on the merged GDS, 93977 on the block alone, 0 new, 0 gone
  PASS odtu_slice_trial_cross
  on track: 248 of 248 wires routed on their own track from pin to pin
  ends moved a pitch at a time where the router found the block beside them: 2 moves of 2 ends, 2 spread
  PASS odtu_slice_trial_ends
  FAIL odtu_slice_trial_cross: 1 wires off track or open   (integration-trial-bad)

The block alone carries 93,977 markers of the deck on M5 to M8, in rules that stock blocks
break too and that sign-off does not judge; the trial counts only markers that the top adds.
