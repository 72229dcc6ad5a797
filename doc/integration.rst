Integration notes for odtu_slice
================================

The chip carries four slices, one per ODUC2 group. Each is the same hardened block. These
notes give what the chip needs to place, connect, time, power and test it. Figures name the
run that made them. Figures that touch the register-file macros rest on their typical-only
view and are estimates.

Release 2.3
-----------

Release 2.3 lays out both configurations anew from netlists synthesized for area beside
the clock; its databases, placed DEF and hand-off sets are new. Its ports, the edge and layer
of each pin, the outline, macro places and register map are release 2.2's; the pins lie at
new places along their edges (see Ports), so the chip takes release 2.3's abstract. Release
2.3 is cut from commit f91a302 and signed off on both configurations: the release run
release-2.3 gave SIGNOFF PASS under the release bars on each, and every own check passed.
The hand-off folders that ``make signoff`` writes there are the ones to take.

Release 2.2
-----------

Release 2.2 (commit d523e2f, SIGNOFF PASS on both configurations in the release run
release-2.2, and the floorplan check of ``odtu_slice`` failed) builds both configurations to release 2.0's databases and hand-off sets, as
release 2.1 does; only the report of ``make signoff`` changed. Each configuration's run
ends on a summary in ``signoff/summary.txt`` of its build folder, with one line for each of
the project's own checks and the log of each in ``signoff/own_checks/``. ``make signoff``
ends with exit 2 because the floorplan check of ``odtu_slice`` fails at 51.1% fill, a listed
miss (README, "Closed and open"); a chip build that takes the hand-off folders reads that
line and the sign-off verdicts above it.

Release 2.1
-----------

Release 2.1 (commit 9fd9d3e) builds both configurations to release 2.0's databases. Its
hand-off sets hold the same files as release 2.0's, byte for byte but the GDS, whose cells and
geometry are the same (release-2.1), so a chip built on release 2.0 takes
nothing new. The derivative's sign-off now judges its die area against the locked goal, and
*Interface of odtu_slice*, "Multiframe alignment", gives the frame that the first valid word
after a core reset starts.

Release 2.0
-----------

Release 2.0 repairs four faults of the RTL and takes in the T fix (*Releases of odtu_slice*,
release 2.0), and lays both configurations out anew from one source: ``odtu_slice`` with 32
channels and the derivative ``odtu_slice_n40`` with 40. The outline, the pins and their
order, the supply pins, the clocks and the constraints of ``odtu_slice`` are those of release
1.0, made by the same scripts. Everything else of the hand-off set is new and must be taken
anew: the GDS, the abstract, the netlist, the Liberty views, the SPEF and the rule report.

Software sees these changes:

* ``SLOT_CFG`` holds the expected MSI of a tributary slot on bits 29:14 and ``SLOT_STATUS``
  the received MSI on bits 29:14, 16 bits each, PSI[2B] in the upper byte. Bits 23:16 of
  ``SLOT_CFG`` and 7:0 of ``SLOT_STATUS`` no longer hold an MSI. A slot's MSI is compared
  when PSI[2B + 1] arrives after PSI[2B], once every 256 frames.
* A ΣC8D is accepted when its CRC-9 and OP are good, so a G.709 source is no longer refused,
  and ``CHAN_GMP_ERR`` bits 31:16 count CRC-9 or OP failures.
* A channel enabled with no slots stays waiting and holds ``GLOBAL_STATUS`` bit 2.
* T reads 0 after a core reset until a whole aligned multiframe has been measured, and keeps
  its value across an alignment loss.
* A not-ready response carries zero data bytes, and a read answered across a core reset comes
  back as not ready or with the register's value.

Release 2.0 is cut from commit 7ed6778. The release run release-2.0 gave SIGNOFF PASS under
the release bars on both configurations, and the floorplan check of ``odtu_slice`` failed at
51.1% fill, so ``odtu_slice`` of release 2.0 is not signed off in the requirements' sense; its figures are those of the README's
table of targets. The hand-off folders that ``make signoff`` writes there are the ones to
take.

Release 1.4
-----------

Release 1.4 is release 1.1's ECO routed again. Its new wires keep 64 nm from every clock
wire on M6 and M7, the spacing of the clock nets' non-default rule, where release 1.1 had
two wires at 32 nm from clock nets (eco1-02). The ECO's 403 cells, their places, the
netlist's connections, the outline, the pins and their order, the clock tree, the scan
chains, the supply pins and the constraints are those of release 1.1. Insertion delay and
skew are unchanged within 0.1 ps.

The chip team must take anew every file of the hand-off set that is written from the
database: the GDS, the abstract, whose obstructions follow the new wires, the Liberty views of
the three corners, whose port arcs the hand-off checks held within 1 ps of the block's own
port timing, the SPEF and the rule report. The netlist and the constraint files are byte for
byte those of release 1.1, since the new route changes no connection (the hand-off sets of
release 1.3's build and of release-1.4 compared by checksum). The worst internal setup path
at SS is +32.6 ps and hold at FF +9.6 ps (release-1.4).

Release 1.4 also specifies two register behaviours that were open (*Interface of
odtu_slice*, sections "MSI check" and "Rate word"). The mismatch state of a slot that no
channel uses is cleared when its PSI byte arrives, which is what every release does. T in
``GLOBAL_STATUS`` bits 31:16 is measured only over a whole multiframe seen aligned, reads 0
from a core reset until the first such measurement and keeps its value across an alignment
loss. The RTL of releases 1.0 to 1.4 loads T at every multiframe start instead, so after a
core reset it reads the cycles since reset, and after an alignment loss the length of the
broken multiframe, until the second multiframe start after alignment. Software should read
T only once alignment has held for two multiframe starts (*Releases of odtu_slice*, release
1.4, "T erratum"). The 40-channel derivative carries the fix.

Release 1.1
-----------

Release 1.1 adds four read-only summary bits to ``GLOBAL_STATUS`` (register 0x001, bits 4:1):
an MSI alarm or mismatch on a used slot, an enabled channel that is not GMP-synchronized, a
channel event count that is not zero, and an alignment loss count that is not zero. The ring
master can then find out with one read whether any other register needs its attention. The
bits come from the same cycle as the rest of the register, a core reset clears every cause,
and a write to ``GLOBAL_STATUS`` changes nothing. *Interface of odtu_slice*, section "Status
summary", gives the full definition. Release 1.0 reads zero in these bits, so software that
ignores them works on both releases.

The change was made as an ECO on the routed layout of release 1.0. Its 403 cells were placed
in the gaps beside the registers they read, and no cell of release 1.0 moved, so the outline,
the pins and their order, the placement of every 1.0 cell, the clock tree, the scan chains,
the supply pins and the constraints are those of release 1.0. Insertion delay and skew are
unchanged within 0.1 ps (eco1-01).

The chip team must take anew every file of the hand-off set, since each is written from the
database: the GDS and the netlist (403 more cells and 1,719 rerouted nets), the abstract (the
block's M6 and M7 metal beside the reserved tracks moved in a few places), the Liberty views,
the SPEF and the rule report. The constraint files are unchanged. The worst internal setup
path moved from +47.8 to +33.6 ps at SS (signoff-05), and no port path was touched.

Hand-off set
------------

``make handoff`` gathers the views of the current release's final database in one folder.
For release 1.4, as for 1.1, that is the ECO's database in ``build/odtu_slice_eco1/flow/eco``, and the
folder is ``build/odtu_slice_eco1/handoff/``. ``make handoff CONFIG=odtu_slice`` still writes
release 1.0's set from ``build/flow/eco`` into ``build/handoff/``. The views themselves are
written by ``make views`` for the same configuration, on which it depends. None of these
files is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - File
     - Use
     - Built by
   * - ``odtu_slice.gds``
     - The layout, merged with the cells' layouts. The register-file macros stay empty cells,
       because the kit has no layout for them.
     - ``make gds`` (KLayout merge of the ECO DEF), copied by ``make views``
   * - ``odtu_slice.lef``
     - The abstract for the chip's floorplan and router: outline, signal pins on the die edge,
       the M9 supply straps as pins, and obstructions with the reserved M6 and M7 tracks cut
       open.
     - ``make views``: ``write_abstract_lef`` in ``flow/views.tcl``, then
       ``flow/open_reserved_tracks.py``
   * - ``odtu_slice.v``
     - The final netlist, without fill, tap and decap cells. It has the instances, masters and
       connections of the netlist that sign-off writes from the database for its layout and
       equivalence checks.
     - ``make views``: ``write_verilog`` in ``flow/views.tcl``
   * - ``odtu_slice_slow.lib``, ``odtu_slice_typical.lib``, ``odtu_slice_fast.lib``
     - Timing models at SS, TT and FF. Each is written in a session that holds only that
       corner's libraries, from the mission-mode constraints without the driving cell.
     - ``make views``: ``write_timing_model`` in ``flow/views.tcl``
   * - ``odtu_slice_slow.spef``, ``odtu_slice_typical.spef``, ``odtu_slice_fast.spef``
     - Parasitics of the final routing, one name for each corner. The three are links to one
       file.
     - ``make eco`` (extraction with the kit's ``rcx_patterns.rules``), linked by
       ``make handoff``
   * - ``func.sdc``, ``shift.sdc``
     - The block's constraints in mission mode and in scan shift.
     - copied from ``constraints/`` by ``make views``
   * - ``common.sdc``, ``odtu_slice_crossings.sdc``
     - Sourced by both modes: loads, derates and the driving cell, then the crossings and
       asynchronous inputs.
     - copied from ``constraints/`` by ``make views``
   * - ``rules.rpt``
     - The three manufacturability rules (clock layers, padding, reserved tracks), each counted
       on the routed database. It opens with the command, the checksums of the DEF and of the
       script, and the rules as the script states them.
     - ``make handoff``: ``flow/check_rules.py``
   * - ``SHA256SUMS``
     - Checksums of every file above.
     - ``make handoff``

The kit has one set of extraction rules, so the extraction is the same at every corner and
the three SPEF files are identical. The corners differ only in their Liberty views.

The delay arcs of the timing models (clock to output, and the clock insertion delay given as
``min_clock_tree_path`` and ``max_clock_tree_path``) carry no derate, so the chip's 5% derate
on the block instance reproduces the block's own timing. The setup and hold arcs already hold
the block's internal derates and must take none, so ``-cell_check`` should not be used on
the block.

The constraint files are the block's own. ``common.sdc`` sources the sign-off command's
helper ``/opt/signoff/sdc.tcl`` by its installed path, and the port budgets count from the
mean clock arrival at the block's registers. In a top that times the block through its
Liberty view the same files find no registers, so the budgets count from the block's clock
pin instead, and every port's slack moves by the block's clock insertion delay.

Each view is held to the final database by a check that must also fail on the bad input
that its ``-bad`` target builds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - ``check-handoff-lef``
     - The abstract against the DEF: the outline, each port's name, direction, layer, shape
       and edge, and each reserved track kept open at the spacing that a router asks beside
       the abstract's obstructions.
   * - ``check-handoff-liberty``
     - The port paths of ``rx_*``, ``tx_*`` and the ring ports, the clock insertion delays and
       the clock pin loads, timed at SS and FF through the Liberty view in a small top. They
       are compared with the block's flat timing on the DEF and its SPEF, at the same corner
       with one corner to a session, within 1 ps. On the released layout the worst
       difference was 0.66 ps at SS (``ring_out`` setup) and 0.24 ps at FF, and the clock
       latencies agreed within 0.06 ps.
   * - ``check-handoff-netlist``
     - The netlist against the DEF that sign-off reads: instances, masters, ports and the
       pins on every net. Every net of the SPEF must be a net of the netlist with the same
       pins.

Ports
-----

Every ``rx_*``, ``tx_*``, ``ring_in*`` and ``ring_out*`` pin has a buffer and then its
register, with no logic between. The budgets below are the time left outside the block, as
the constraints state them. The positions and slacks are those of release 2.3, the slacks the
worst of each group in mission mode, from ``make port-report`` on the final layout of the
release run release-2.3, on the ECO stage's extraction. Pin positions along each edge follow
the netlist and moved from release 2.2 to 2.3; edges and layers did not.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 14 12 18 7 7

   * - Pins
     - Dir.
     - Edge, layer
     - Along the edge (um)
     - Clock
     - Budget outside, mission mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``core_clk``
     - in
     - south, M7
     - 2.45
     - clock
     - 941 ps period
     -
     -
   * - ``core_rst_n``
     - in
     - south, M5
     - 3.37
     - none
     - wire to the synchronizers within 941 ps
     - 89.0
     - not timed
   * - ``rx_data[255:0]``
     - in
     - west, M4
     - 10.76 to 115.98
     - ``core_clk``
     - 420 ps input delay
     - 167.7
     - 18.2
   * - ``rx_valid``, ``rx_sof``, ``rx_somf``
     - in
     - west, M4
     - 60.40 to 60.59
     - ``core_clk``
     - 420 ps input delay
     - 285.2
     - 25.4
   * - ``tx_data[255:0]``
     - out
     - east, M4
     - 10.00 to 43.69
     - ``core_clk``
     - 470 ps output delay
     - 222.4
     - 53.0
   * - ``tx_valid[1:0]``, ``tx_chan[11:0]``
     - out
     - east, M4
     - 45.13 to 86.89
     - ``core_clk``
     - 470 ps output delay
     - 228.0
     - 50.9
   * - ``ring_clk``
     - in
     - south, M5
     - 47.15
     - clock
     - 4 ns period
     -
     -
   * - ``ring_rst_n``
     - in
     - south, M5
     - 43.60
     - none
     - wire to the synchronizers within 941 ps
     - 289.9
     - not timed
   * - ``ring_in[7:0]``, ``ring_in_valid``
     - in
     - south, M5
     - 44.36 to 48.20
     - ``ring_clk``
     - 2.2 ns input delay
     - 1,636.7
     - 12.2
   * - ``ring_out[7:0]``, ``ring_out_valid``
     - out
     - south, M5
     - 45.71 to 51.18
     - ``ring_clk``
     - 2.2 ns output delay
     - 1,496.2
     - 91.1
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - north, M5
     - 2.03 to 194.51, 90.73 to 92.94
     - ``core_clk``
     - 40% of the period
     - 271.1, 250.7
     - 17.7, 57.8
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - north, M5
     - 2.89, 92.56
     - ``ring_clk``
     - 40% of the period
     - 2,251.9, 2,153.5
     - 13.4, 81.9
   * - ``scan_en``, ``scan_mode``
     - in
     - north, M5
     - 68.84, 43.88
     - none
     - held low in mission mode, high in shift
     -
     -

In scan shift every pin has 40% of the 10 ns period outside the block, and the resets are
held inactive. The smallest hold slack at a port in shift at FF is 10.2 ps (``rx_data``).

Two slices on the ring share one 4 ns period. The specification gives the ring 1.8 ns each
way, so our constraints hold the ring pins to 2.2 ns outside the block, which leaves
1.8 ns inside. The chip must route a ring link between neighbouring slices within the
0.4 ns left over.

Clocks
------

* ``core_clk`` runs at 1.0625 GHz (941 ps) and ``ring_clk`` at 250 MHz, asynchronous to it.
  Both run at 100 MHz in scan shift.
* The core clock enters at the southwest corner on M7 and runs on a placed trunk and
  H-tree on M6 and M7 to the leaf clusters. Its insertion delay from the pin to the register
  and macro clock pins is 318.3 ps at SS, 243.8 ps at TT and 201.1 ps at FF, with a skew of
  59.0, 45.2 and 39.9 ps (the project's clock check in the release run release-2.3, on the
  ECO stage's extraction).
  The chip balances its own ``core_clk`` tree against the insertion that the Liberty views
  give as ``max_clock_tree_path`` and ``min_clock_tree_path`` at each corner.
* The port budgets count from the mean arrival at the port registers, so the chip's
  launch and capture times refer to the same point.

Resets
------

``core_rst_n`` and ``ring_rst_n`` may be asserted at any time and for any width. Each is
released inside the block three cycles of its own clock after it rises.

* A core reset alone clears the datapath and the configuration. The ring node answers
  requests for the slice as not ready until it ends, and an access made just before the
  reset is answered as not ready and must be repeated.
* A ring reset alone clears the ring node only. The core keeps its configuration and
  traffic.

Both pins are asynchronous to both clocks. Only the wire to the clear pins of the reset
synchronizers is timed (one core period at most).

Test
----

Scan mode (``scan_mode`` high) passes both resets straight from their pins to the
registers, so the tester holds them inactive while it shifts with ``scan_en`` high. Every
chain's input and output sit on the north edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0
     - ``core_clk``
     - 905
   * - 1 to 14
     - ``core_clk``
     - 914
   * - 15
     - ``ring_clk``
     - 88

The chains invert, because the kit's scan flop has only an inverted output. ``make
scan-flush`` shifts a pattern through every chain of the final netlist.

Power
-----

* The supply is on M8 and M9. The block's pins are its M9 straps, 1 um wide every
  7.168 um and alternating VDD and VSS (27 of each), which the chip feeds from its grid
  above.
* On the workload the block draws 101.0 mW at TT, 0.7 V, about 144 mA on each rail
  (release-2.3, estimate).
* The block's own static drop, fed ideally at every M9 strap, is 1.39% (9.7 mV) on VDD and
  1.69% (11.8 mV) on VSS (release-2.3, estimate). The specification's 2.5% per rail is shared
  between the levels, since their drops add, so the chip's grid may take at most the rest:
  1.11% of the supply to the block's VDD straps and 0.81% to its VSS straps.
* The macros are taken at 2.0 mW each (eight 128 x 64) and 1.2 mW each (two 64 x 64).

Routing over the block
----------------------

Signals use M1 to M7 and the supply M8 and M9. Track 4m of every group of four M6 and M7
tracks (counted from the first track of the layer's grid) is kept free across the whole
block for the chip's routing, 480 tracks on M6 and 767 on M7. Every supply shape of the
block on M6 and M7 lies on a track 4m+2, one wire wide, 96 nm from the reserved wires on
either side, beyond the kit's 40 nm end-of-line reach. The block's own signal wires use the
other tracks, with the spacing of the technology LEF to the reserved ones.

The abstract shows the block's real M6 and M7 metal on the tracks beside each reserved one,
taken from the GDS, and blocks the rest of those layers 32 nm beyond that metal, 96 nm from
a wire on the reserved track. The chip's router therefore sees where the block's own wires
end beside a reserved track (34,068 such ends on the final layout) and can keep its own
wire ends the kit's tip-to-tip spacing of 40 nm from them. An obstruction bloated over the
whole layer, as the abstract writer gives it, made the router hold the reserved wires to
the 72 nm spacing of wide metal, and with a design-rule width the router saw no wire ends
and the merged DRC deck found chip wire ends beside the block's.

``make integration-trial`` shows what the chip may route there. It places the hand-off
abstract in a top 3.2 um larger on each side and routes:

* a minimum-width wire along every reserved track across the block, 480 on M6 and 767 on
  M7,
* 248 wires that end over the block (496 ends) on every eighth M6 and twelfth M7 reserved
  track, at positions from a fixed rule. Where the router finds an end beside a wire end
  of the block, the end moves one pitch inward and is routed again, and
* 960 turns, two on every reserved M6 track, each from the die edge along its M6 track to a
  reserved M7 track, through one V6 via at their crossing, and on to the die edge. The
  crossings are spread over the whole outline by a fixed rule.

Every wire must stay on its tracks with no via but a turn's at its crossing, the router must
report no violation, and the kit's DRC deck on the top merged with the block's GDS must find
no marker that the block alone does not have. On the released layout all 1,247 cross wires
and all 248 ending wires were routed on their tracks with no router violation and no new
marker, and 2 of the 496 ends moved one pitch (run release-1.0, record trial-01). All 960
turns were routed with their via at the crossing, with no router violation and no new
marker (record trial-02).

The abstract carries no V6 cut of the block. A block via at the diagonal neighbour of a
reserved crossing stands 45.25 nm corner to corner from a single 32 nm cut on the crossing,
just over the deck's 45 nm, and 17 of the 960 turns had one. A chip via at a reserved
crossing must therefore be the kit's single cut, centred on the crossing.

What the trial did not cover: vias from a reserved M7 track to M8, cuts other than the
single V6 via, and M7 tip-to-tip spacing in the kit's deck, whose rule M7.S.3 grows shapes
along the wrong axis, so that only the router judges it.

Timing margins at the ports
---------------------------

The worst hold slacks at the ports at FF in mission mode are in the port table above. The
smallest is 12.2 ps (``ring_in``), and 10.2 ps (``rx_data``) in shift (release-2.3). The chip's flat timing of a block may read hold a few picoseconds
worse than the block alone, so the ECO stage repairs hold in the block up to an 8 ps margin.

What rests on the typical-only macro views
------------------------------------------

The register files have a typical view only. Every corner uses it, with a 10% derate on the
macros in the block's constraints. Timing through the macros, the power on the workload and
the static IR drop are estimates for that reason. The GDS holds no layout for them.

Open weaknesses
---------------

* The loop corrects each channel's fill once a multiframe, so the multiframe period may
  change only as slowly as *Interface of odtu_slice*, "Rate word", allows.
* Chip wire ends beside the block's own wire ends on the neighbouring tracks are avoided
  only by the chip's router, from the metal that the abstract shows.
* A chip via at a reserved crossing keeps the deck's V6 spacing to the block's own vias by
  0.25 nm only if it is the single cut centred on the crossing, and the abstract shows no
  V6 cut.
* The register files have typical views only, and the GDS holds no layout for them.
* The three SPEF files are one extraction, since the kit has one set of RC rules.
* The constraints source the sign-off command's helper by its installed path.
* The route stage's wiring check counts 72 loops on M1 in the final layout. Each lies inside
  the CLK pin of an ICGx8DC clock gate, where the router's V1 cut stands beside the cell's
  own V1 cut to the pin's M2 strap, so the net is one node and nothing is open or shorted
  (run loops-01). The router's DRC and the sign-off routing check pass.
* The bench of release 1.3 holds the mutant bars on the default draw and on six others
  (run mutants-04), but each draw leaves survivors that no run reaches: grant timing that
  the model does not follow, a fill limit that only a channel of 24 slots or more meets,
  and others listed with their reasons in mutants-04.
* The crossing entry for the scan-mode reset bypass is taken on its reason and is not
  verified by the sign-off command.
