Plan of the odtu_slice block
============================

``odtu_slice`` demultiplexes one ODUC2 group of an 800G OTN chip into up to ``N_CHAN``
lower-order ODUs and desynchronizes each of them toward the ODU switch. The chip carries
four slices. The block is one hardened level in ASAP7, clocked at 1.0625 GHz (941 ps) at
SS, 0.63 V and 100 C, with about 60,000 standard cells after synthesis and ten two-port
register-file macros. The behaviour at its ports is given in *Interface of the odtu_slice block*, and
the faults found in this plan in *Design review of the odtu_slice plan*.

Data flow
---------

Data moves from west to east:

* The input stage registers the 256-bit stream at the pins, counts frame, row, word and
  round, and checks multiframe alignment.
* The overhead extractor captures the MSI and the JC bytes of all 40 slots.
* The GMP decoder runs the G.709 Annex D sink for each channel and keeps its context in
  a 64 x 64 macro. The Cm used in each round is a flop copy, loaded in round 951.
* The slot demultiplexer maps each lane word to its channel, makes one write or drop
  decision per channel per round, computes the stuff flags one round ahead (two
  channels a cycle) and writes the slot FIFOs.
* The slot FIFOs are four banks of 128 words of 128 bits, each bank two 128 x 64 macros
  side by side.
* The desynchronizer loop turns Cm, CnD and FIFO fill into a rate word per channel once
  per multiframe, with its integrators in a second 64 x 64 macro.
* The phase accumulators add the rate words every cycle, and their carries are read
  credits. The read scheduler turns credits into at most two bank reads a cycle.
* The output stage steers the read data into two channel-tagged words at the pins.
* The register file holds configuration and status in the core domain, and the ring
  node carries them over the 8-bit ring in the ring domain.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Storage
   * - Input stage
     - ``odtu_rx``
     - flops
   * - Overhead extractor
     - ``odtu_oh_extract``
     - flops
   * - GMP decoder
     - ``odtu_gmp_decode``
     - GMP context macro, Cm copies in flops
   * - Slot demultiplexer
     - ``odtu_slot_demux``
     - flops
   * - Slot FIFOs
     - ``odtu_fifo_bank`` (four)
     - eight ``fakeregfile_128x64``
   * - Desynchronizer loop
     - ``odtu_desync_loop``
     - loop context macro, rate words in flops
   * - Phase accumulators
     - ``odtu_phase_acc``
     - flops
   * - Read scheduler
     - ``odtu_read_sched``
     - flops
   * - Output stage
     - ``odtu_tx``
     - flops
   * - Register file
     - ``odtu_regs``
     - flops
   * - Ring node
     - ``odtu_ring_node``
     - flops
   * - Wrappers
     - ``odtu_tpram_128x64``, ``odtu_tpram_64x64``, ``odtu_clock_gate``,
       ``odtu_sync``, ``odtu_reset_sync``, ``odtu_cdc_handshake``
     -

Main sizes
----------

Slot FIFO depth
  A channel starts reading when each of its slots holds six words. A stuff round takes
  one word from every slot of the channel, and the loop corrects its phase only once a
  multiframe, so six words cover the stuff pattern, the deframer's gaps and the loop's
  phase error with margin. Six more words above the start level take the same error in
  the other direction. Twelve words a slot for 40 slots use 120 of the 128 words in each
  of the four banks.

Rate word and accumulator
  A rate word counts words per ``core_clk`` cycle in units of 2^-24. The fastest channel
  (40 slots, 100% valid cycles) needs 1.99 words a cycle, so the word has one integer
  bit and 24 fraction bits, 25 bits in all. The accumulator holds the 24 fraction bits,
  and its carry is 0, 1 or 2. For a single-slot channel, about 0.05 words a cycle, the
  step is 1.2 ppm of its rate, well inside the ±20 ppm of an ODU clock.

Loop arithmetic
  The multiframe period T lies between 19,120 cycles (every cycle valid) and 65,535
  (the counter saturates), so K = floor(2^40 / T) fits in 26 bits. W2 is at most
  2 × 952 × 40 + 79 = 76,239, 17 bits, and the product W2 × K fits in 43 bits before the
  shift by 17.

Credit latency
  A credit made in cycle 0 joins the pending count in cycle 1 and is granted in cycle 2.
  The bank address is registered at the macro in cycle 3, the macro reads in cycle 4,
  the data is registered beside the macro in cycle 5 and at the output pins in cycle 6,
  so it is at ``tx_data`` within seven cycles. The choice and the commit share cycle 2,
  so no later stage can refuse a pick and no pick reads stale state.

Channel count
  ``N_CHAN`` sets the accumulators, pending counts, rate words, Cm copies and the width
  of the scheduler. It may lie between 32 and 40. It was to be set from the first
  synthesis to come nearest 50,000 cells, which is 32, the lowest accepted value.

Size
  The first estimate of 50,000 cells was low. At ``N_CHAN`` = 32 synthesis gives 59,257
  cells, and the plan's size is now about 60,000 after synthesis, with 13,801 registers.
  Scan, port buffers, the clock tree and repair bring the routed layout to about 69,000.
  A synthesis with every module kept (run synth-04) shows where the estimate fell short.
  The read side (FIFO banks, accumulators and read scheduler) came to 19,400 against
  15,000, and the input side (input stage, overhead extractor and demultiplexer) to 16,400
  against 12,500, while the decoder, loop, register file and output came close to their
  22,500. The read scheduler's two-word grant across 32 channels, the demultiplexer's
  per-channel decision in each lane, and the register file's per-slot and per-channel
  tables read back over the ring take most of the difference. The function was neither
  cut nor padded, and the locked ceiling of 100,000 cells stands.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall. The core is sized on whole
rows for 50% utilization of the synthesized cell area plus the macro area, and the die
adds a small margin outside the core. The first estimate is 7,500 um² of cells and
2,715 um² of macros (eight 128 x 64 macros of 8.36 x 33.6 um and two 64 x 64 macros of
8.36 x 28.0 um), which gives a core of about 181 x 113 um. The outline is fixed at RTL
freeze from the synthesized area.

* Input registers run along the west edge, with lane 0 in the north half. The overhead
  extractor, GMP decoder and demultiplexer follow to the east.
* The eight FIFO macros sit in the east half, lane 0 along the north edge and lane 1
  along the south edge. Each bank is a face-to-face pair, the left macro mirrored (MY)
  and the right one in R0, so that the pins of both, which lie on the macro's left edge,
  share one channel where the bank's address and data registers sit.
* The read scheduler and the phase accumulators fill the band between the two macro
  rows, and the output registers run along the east edge.
* The GMP context macro sits by the decoder and the loop context macro by the loop, each
  flush with an edge.
* Pins: ``core_clk`` and ``core_rst_n`` at the southwest corner, ``rx_*`` on the west
  edge, ``tx_*`` on the east edge, ``ring_*`` on the south edge and ``scan_*`` on the
  north edge.

Signals route on M1 to M7 and power on M8 and M9.

RTL freeze
~~~~~~~~~~

The RTL was frozen after the first whole sign-off run, with ``N_CHAN`` at 32. From then on
an RTL change needs a reason from a report, a review or a failing test, named in its
commit. The outline was fixed from the synthesized netlist of that day:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cell area (59,571 cells)
     - 8,823.6 um²
   * - Macro area (eight 128 x 64, two 64 x 64)
     - 2,715.3 um²
   * - Core at 50% and 1.6:1 with the die margin, on whole rows
     - 445 rows of 3,590 sites, 193.86 x 120.15 um
   * - Die, five rows of margin on every side
     - 196.56 x 122.85 um

Scan flops, port buffers, the clock tree and repair raise the placed utilization above
the 50% of the synthesized cells, to 58.4% in the first routed layout.

The repairs of release 2.0 are RTL changes after the freeze, each named by a failing test
(*Releases of odtu_slice*, release 2.0). They keep the outline, which the locked die-area
goal holds at 24,147.4 um², and add cells. Synthesized for area beside the clock (from
release 2.3), the source gives 61,117 cells (61,107 standard cells in 9,124.1 um²), which
with the macros fill 50.8% of the core by the floorplan stage's count (fill-01), inside the
floorplan check's 50% within one point. The derivative gives 70,514 cells and fills 50.0%
of its core.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

Three rules of the chip team tighten the installed kit. They are applied by script at
set-up, from the kit as installed:

* Clock nets from the port to the inputs of the last cluster buffers route on M6 and M7,
  apart from via stacks at pins. Every clock net that drives a buffer or a gate counts.
* Every cell with five or more signal pins, scan flops included, gets one site of
  padding on each side.
* One track in four on M6 and M7 is blocked across the outline for the chip's own
  routing.

A check of the routed database reports each rule's violations separately, and each must
be zero. Track 4m of every group of four is the reserved one on both layers. It counts as
free only when a minimum-width wire on it would meet every shape at the spacing that the
kit's spacing table asks (72 nm beside shapes 33 nm wide or more on M6 and M7), when no
supply shape or pin lies within the end-of-line reach of the technology LEF (40 nm from the
wire's edge), so that a chip wire may end anywhere on it, and when every supply shape on
M6 and M7 sits on its track grid.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``core_clk``
     - 941 ps
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 4 ns
     - 10 ns
     - the ring node, asynchronous to ``core_clk``

The core clock enters at the southwest corner, while the macros and most registers sit
toward the east. A placed trunk on M6 and M7 with a double-width rule runs from the pin
to an H-tree centred on the register mass, and the tree builder makes only the leaf
clusters. The trunk balances the west input registers against the east output
registers. No clock net drives both a buffer and a register.

The insertion delay may be at most 350 ps and the skew at most 80 ps. We share the
insertion out as follows:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
   * - Trunk from the pin to the H-tree centre (about 120 um on M6 and M7)
     - 110 ps
   * - H-tree, two levels
     - 70 ps
   * - Leaf cluster buffers
     - 60 ps
   * - Clock gates and the buffer after a large gate
     - 75 ps
   * - Margin
     - 35 ps

Clock gates are ``odtu_clock_gate`` around the kit's ICGx1 cell, with ``scan_en`` as
the test enable. The synchronized reset is ORed into every gate's enable, so gated flops
take their synchronous reset. An ICGx1 drives about 16 clock pins within the 60 ps clock
slew limit at TT and its 46 fF limit, so larger groups get a buffer after the gate.
Every gated net gets its own leaf tree, and ungated clusters have the same depth.

The gates are moved to the middle of their registers before the tree is built, which
leaves ``scan_en`` (at every scan flop and gate) and the synchronized resets far from the
buffers that placement gave them. The clock stage therefore takes those repeaters off and
builds each of these trees again from its loads as they then stand: groups of 16 loads
under a buffer, four buffers under each buffer above, one root at the middle, and the
loads that want the complement on a tree of their own behind an inverter. Both modes hold
``scan_en`` constant, so its slew is judged with the scan ports free.

Resets and modes
----------------

``core_rst_n`` and ``ring_rst_n`` are active low and pass through ``odtu_reset_sync``.
Its first flop is cleared by the pin, so a pulse of any width is caught, and two plain
flops after it carry both the assertion and the release to the reset tree. Synchronous
resets and clock-gate enables therefore see a reset change only on a clock edge, never
inside the cycle in which the pin falls. Every other flop has a synchronous reset, because the kit's
scan flops have no asynchronous reset. The modes are ``func`` and ``shift``. Full scan
has 16 chains stitched by location, 15 in ``core_clk`` and one in ``ring_clk``, and no
chain mixes domains. The reset synchronizers are left out of the chains.

Ring to core register traffic crosses in ``odtu_cdc_handshake``, a held request with
its toggle synchronized in two stages. Each side receives the other side's reset
through such a reset synchronizer, so a reset pulse of any width is seen for at least
one local cycle.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - ``rx_*``
     - 420 ps input delay
   * - ``tx_*``
     - 470 ps output delay
   * - ``ring_in*``, ``ring_out*``
     - 2.2 ns outside delay in our constraints

The ring budget is 1.8 ns in and 1.8 ns out, and two slices on the chain share one 4 ns
period, so a slice that took more than its 1.8 ns would leave the chain too little for
the other slice and the wire between them. Our constraints therefore hold the outside
delay to 2.2 ns, which leaves 1.8 ns inside the slice, and every ring port has its
register at the pin. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both
modes, with 5% OCV derates on cells and nets and 10% on the macros, whose only view is
typical.

Power and static IR drop
------------------------

Static IR drop is held to 2.5% of the supply on each rail. The block's drop adds to the
chip grid's above it, so the 2.5% is shared between the levels. The block's own drop is
measured from the M9 straps where the chip feeds them, and the chip's grid may take the
rest. The power grid is M8 and M9 straps over the M1 and M2 rails,
joined by via stacks, with no supply strap on M3 to M7. The macros draw 2.0 mW each
(128 x 64) and 1.2 mW each (64 x 64), 18.4 mW together, on top of the cells' power from
the workload's activity.

Every stack crosses M6 and M7, where one track in four must stay free, and the rails
(270 nm) and reserved tracks (256 nm) repeat at different pitches. We reserve track 4m of
every group of four on both layers and put every supply shape on M6 and M7 on a track
4m+2, one wire wide. The M9 straps are centred on M7 tracks 4m+2, so the stack columns
under them are too. Each rail stack moves its V5, V6 and M6 patch to the nearest M6 track
4m+2, at most 128 nm from its rail, with an M5 piece from the rail and an M7 piece back to
V7 on the rail, both in their layer's direction. A shape on a track 4m+2 stands 96 nm from
the reserved wires on both sides, beyond the 40 nm end-of-line reach of the technology
LEF and the 72 nm that the spacing table asks beside a wide shape. Each macro supply stripe
has an M8 strap of its own joined to the M9 straps, and six stacks in its middle whose M6
and M7 parts sit on tracks 4m+2, reached from the stripe by a short M5 jog where needed.
The floorplan stage stops if a supply shape or pin lies off its grid or within a reserved
track's reach. The whole sign-off run signoff-04 read 1.54% on VDD and 1.40% on VSS, an
estimate because the macros have a typical-only view.

Derivative odtu_slice_n40
-------------------------

``odtu_slice_n40`` is the same block with ``N_CHAN`` = 40 and the function of release 1.1.
It keeps release 1.0's floorplan, clocking and power grid, laid out by the same scripts, and
only the outline and the spare cells are its own. Its settings are in ``n40/settings.mk``,
which no stage of releases 1.0 and 1.1 reads. The outline and spare pitch reach the shared
floorplan and placement scripts through the environment (``CORE_ROWS``, ``CORE_SITES`` and
``SPARE_PITCH``), whose defaults are release 1.0's, so release 1.0's placed DEF keeps its
released checksum, and CI compares it on every landing.

Size
~~~~

At 40 channels synthesis gives 72,034 cells with 15,599 registers (run synth-n40-01), 21.6%
more cells than release 1.0's 59,257. Scaling each unit of synth-04 by what it carries per
channel gave 69,523, so the first count came out 3.6% above the plan. The slot demultiplexer,
the phase accumulators, the read scheduler and the register file grow by about 1.2 times,
the rest hardly at all. The planned size of the derivative is therefore about 72,000 cells
after synthesis and about 83,000 in the final layout with scan, the tree, repair and spare
cells (82,717 in run route-n40-01, taps and macros left out). With the period patch the copy synthesizes to 70,508 cells and 15,600 registers (run
cts-n40-01). Kept by unit, the two copies differ by 0.6% (79,205 and 79,658 cells), so the
flat count moves with the synthesis of the whole rather than with the patch. The locked
ceiling of 100,000 cells stands, since the requirements' first estimate already assumed 40
channels.

Outline
~~~~~~~

The outline follows release 1.0's rule. The core at 50% utilization is first taken as
1.6 times as wide as high and its height rounded up to whole rows. The sites then follow from
a die exactly 1.6 times as wide as high with five rows (1.35 um) of margin on every side. With
a row of 0.27 um and a site of 0.054 um that gives

   sites = (1.6 x 0.27 x (rows + 10) - 2.70) / 0.054 = 8 x rows + 30,

a whole number for any row count, so the die is exactly 1.6:1. Release 1.0's 8,823.6 um² of
cells and 2,715.3 um² of macros give 445 rows of 3,590 sites by the same rule. The figures
below come from the derivative's synthesis of run synth-n40-01, with cell areas taken from the
LEF views as the floorplan stage counts them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cell area (72,024 cells)
     - 10,386.9 um²
   * - Macro area (eight 128 x 64, two 64 x 64)
     - 2,715.3 um²
   * - Core area at 50%
     - 26,204.5 um²
   * - Height of a 1.6:1 core of that area
     - 127.97 um, 473.98 rows, rounded up to 474 rows
   * - Sites, 8 x 474 + 30
     - 3,822
   * - Core
     - 206.388 x 127.980 um (26,413.5 um², 49.6% utilization)
   * - Die
     - 209.088 x 130.680 um (27,323.6 um²), 1.6000:1

The core is 6.5% wider and 6.5% higher than release 1.0's, so the distances of the floorplan,
the clock trunk among them, grow by about that much.

Clock trunk
~~~~~~~~~~~

The trunk runs from its buffer beside the ``core_clk`` pin to the H-tree centre, which the clock
stage puts at the mean place of the core clock's registers. On the placed layouts that run is
143.2 um in release 1.0 and 151.9 um in the derivative (run cts-n40-01), both longer than the
120 um that the budget table assumed. The trunk still keeps well inside its 110 ps. At SS with
placement wires the clock reaches the centre buffer's input 64.5 ps after its source edge in
release 1.0 and 66.9 ps in the derivative, so the trunk keeps its single buffer.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix be made in metal alone. The derivative carries groups of them on a
regular grid over the core. The core is cut into 10 x 6 tiles of 20.64 x 21.33 um and a group
is placed at the middle of each tile, unless it would come within 5 um of a macro, which takes
out 16 sites over the FIFO banks. That leaves 44 groups. In the placed layout of run
place-n40-01, half the cells lie within 11.9 um of a group's tie cell (Manhattan distance),
90% within 21.3 um and all within 38.7 um.

Each group holds eight spare cells and one tie cell, all of masters that the netlist already
uses:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - In a group
     - In the block
   * - two-input NAND
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 88
   * - two-input NOR
     - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 44
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 88
   * - AND-OR (two pairs)
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 44
   * - exclusive OR
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 44
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 44
   * - tie low, for every spare input
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 44

That makes 352 spare cells (0.4% of the 83,200 placed instances of run place-n40-01) and
44 tie cells.

* The tie cell and the scan flop go in after the first global placement and before the scan
  stitch. The stitch then puts each flop on the chain of its strip by location, so scan stays
  full. The flop's D is tied low, its clock is the core clock, which the tree stage hangs on an
  ungated register tap, and it is not marked, because the tree builder stops at a flop marked
  dont_touch.
* The gates go in after the last global placement, beside their group's flop, with every
  input on the tie cell and every output open. They are legalized with the rest, so the
  padding rule applies to the AND-OR gate and the flop, which have five signal pins. The gates
  and tie cells are then held where they stand (FIRM) and marked dont_touch, with the tie
  nets, so that no repair removes, resizes or moves them.

A metal-only fix takes the spare nearest to the logic it changes. The spare's inputs are cut
from the tie net and joined to the nets of the fix, and its output drives the changed net,
all in metal and vias, since the cells and their places stay. A spare flop is used through D
and QN: its SI and QN keep the chain, so a fix that takes a spare flop keeps the chain order.
A fix routes on M2 to M5 first, and on M6 and M7 only where it must cross the block. The
reserved tracks stay clear because they are routing blockages in the database, one wire wide
on track 4m of every group of four on M6 and M7, and a fix is routed on that database, so the
router keeps off them as it did in the first route. A fix must keep the clock nets' double
spacing on M6 and M7 too, which release 1.1's change did by routing its nets under a rule
with that spacing. The rule check of the routed layout then counts reserved-track, clock-layer
and padding violations of the fixed layout as it does for the first.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen as of its first full pass. Its source is release 1.0's
``rtl/`` with the patches of ``eco/`` (release 1.1's status summary) and
``n40/odtu_slice_n40_1_period.patch`` (T measured only over a whole aligned multiframe), at
the 40 channels of ``n40/settings.mk``. That pass called for no further RTL change:

* every bench run passes at 40 channels, the T checks included (bench-n40-01); the bench
  holds the mutant bars on the default draw and seed 61 and misses the overall bar on seed
  83 (80%), whose survivors call for tests, not for RTL changes (mutants-05);
* the read scheduler, the path that the 40-way pick lengthens, has +25.3 ps at SS after the
  clock tree, against release 1.0's +35.6 ps (cts-n40-01), so it keeps its structure;
* the routed layout meets setup by +50.6 ps at SS and hold by +10.1 ps at FF in the sign-off
  command's slack check, with its limits met, 0 router markers and every own check passing
  (route-n40-01, signoff-n40-01).

The outline is fixed with it, as derived above from synth-n40-01: a core of 206.388 x 127.980
um (474 rows of 3,822 sites) in a die of 209.088 x 130.680 um, 27,323.6 um², 1.6:1, which the
derivative's locked die-area goal holds at 27,323.7 um² (the area rounded up to the tenth). The frozen
source synthesizes to 70,508 cells, which with the macros fill 49.2% of that core.
