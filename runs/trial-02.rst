trial-02: turns from a reserved M6 track to a reserved M7 track
===============================================================

A chip router that crosses the block will change layer where a reserved M6 track meets a
reserved M7 track. The integration trial now has a third top for that, beside the cross and
ends tops of trial-01. We ran ``make integration-trial THREADS=3`` on the release-1.0 views,
GDS and ECO database, copied unchanged from the release build into our build folder, then
``make integration-trial-bad``.

The turns top
-------------

Every reserved M6 track carries two turns, one from the west edge and one from the east
edge. Each runs along its M6 track to a crossing, changes to the reserved M7 track there
through a single V6 via, and runs on to the south edge from the lower half of the M6 tracks
or to the north edge from the upper half. West turns take M7 tracks of the west half and
east turns those of the east half. The M7 track of each turn is picked by a multiple of a
step near the golden section of the half's track count and prime to it, so each M7 track
carries at most one south and one north arm and the crossings spread evenly over the
outline (22 to 26 crossings in each of 40 equal tiles). All arms end at the die edge, so the
only wire ends over the block are the two at each corner, and no end is moved.

The judge holds each turn to its two tracks, asks for exactly one via, on M6 to M7, at the
crossing, and for no other via. The bad case takes the via out of one routed turn.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top
     - Wires
     - On their tracks
     - Vias at the crossing
     - Router violations
     - New deck markers
     - Time (s)
   * - cross
     - 1,247
     - 1,247
     - no via asked
     - 0
     - 0
     - 212
   * - ends
     - 248 (496 ends, 2 moved a pitch)
     - 248
     - no via asked
     - 0
     - 0
     - 228
   * - turns
     - 960
     - 960
     - 960 of 960
     - 0
     - 0
     - 281

The whole target took 721 s. The router takes about a second on each top, and the deck on
the flat M5 to M8 copy takes 146 to 191 s of each. From the turns top's judge::

  on track: 960 of 960 wires routed on their own track from pin to pin
  turns: 960 of 960 with their M6 to M7 via at the crossing, 133 with a supply shape of the block within 127 nm of the crossing
  router at the end of the route: 0 violations
  router check_drc: 0 violations
  klayout: 93977 markers on the merged GDS, 93977 on the block alone, 0 new, 0 gone
  PASS odtu_slice_trial_turns

The bad case fails as it should::

  MISS m6_cross_0: off its track
  FAIL odtu_slice_trial_cross: 1 wires off track or open
  MISS m67_turns_east_north_0: no via at 1 of its 1 crossings
  FAIL odtu_slice_trial_turns: 1 wires off track or open

Block metal beside the corners
------------------------------

We measured the block's metal around each crossing in the block's GDS, to see what the
turns were tried against:

.. list-table::
   :header-rows: 1

   * - Beside the crossing
     - Turns
   * - block M6 on a neighbouring track within 40 nm ahead of the M6 arm's end
     - 612
   * - block M7 on a neighbouring track within 40 nm ahead of the M7 arm's end
     - 190
   * - a block M6 wire end on a neighbouring track within 64 nm of the crossing
     - 25
   * - a block M7 wire end on a neighbouring track within 64 nm of the crossing
     - 8
   * - a block V6 cut at a diagonal crossing
     - 17 (18 cuts)

No turn failed. The diagonal cuts are the one thing to watch. A reserved crossing and its
diagonal neighbour are one pitch apart in each direction, so two 32 nm cuts there stand
45.25 nm apart corner to corner, against the 45 nm of the deck's V6 spacing. The abstract
carries no V6 cut, and the technology LEF asks only 34 nm between cuts, so the chip's router
cannot see this. A chip via at a reserved crossing must therefore be the single 32 nm cut,
centred on the crossing. A larger or shifted cut there breaks V6 spacing against the block's
own via, which is a limit of the block's track plan and abstract, not of the turn.

Not tried
---------

* Vias from a reserved M7 track up to M8, and turns with arms that end over the block.
* Cuts other than the kit's single V6 via, or a via off the crossing.
* M7 tip-to-tip in the deck, whose rule M7.S.3 grows shapes along the wrong axis, and the
  deck beyond the flat copy of M5 to M8.
* The trial on the abstract of a later ECO database, which was not built here.
