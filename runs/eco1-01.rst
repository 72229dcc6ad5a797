eco1-01: status summary on the routed 1.0 layout
================================================

ECO 1 adds four read-only bits to GLOBAL_STATUS (register 0x001, bits 4:1), the OR of the
alarm, synchronization, event and alignment-loss state. The summary is combinational and is
taken into ``read_held`` in the SELECT stage like every other field, so no register is added and
scan and the clock tree stay as routed in 1.0. We therefore changed the routed 1.0 database
(``build/flow/eco``) instead of running the flow again.

In the 1.0 netlist the GLOBAL_STATUS read gives zero on bits 4:1, so the change is additive.
For k = 1 to 4 the data input of ``u_regs.read_held[k]`` becomes the old data input OR the
summary bit, gated by stage SELECT (``stage`` = 2'b01), group 0, ``index[2:0]`` = 1 and the core
reset being released. The layout's scan flops have QN alone, so the logic reads every register
inverted. The reset term uses the reset tree leaf that already feeds the read_held data logic.

Logic
-----

``eco/odtu_slice_eco1_logic.sv`` instantiates the patched copy's ``odtu_status_summary`` and
the glue above, and the ECO synthesis (target ``eco1-logic``) builds it alone at the slow corner
against the 941 ps period. The netlist has 403 cells (41.5 um2, all RVT), of which 307 are AND4
and AND5 gates of the 1,024-bit event OR. Its 1,240 input bits go to 1,235 register outputs, the
reset leaf and the four old data nets, and its four outputs go to the read_held data pins.

Layout stage
------------

The stage (``eco/eco1_layout.tcl``, target ``eco1-layout``) reads the 1.0 database and SPEF,
creates the cells and nets, and moves each read_held data pin to its new OR gate. Each new cell
goes to the centre of the registers it reads and the new cells beside it, and only the new
cells are legalized, with every start cell locked and the padding rule of the flow in force.
The fillers are taken out for the legalization and put back under their own names wherever
no new cell stands. The 1,240 existing nets with new pins lose their wires, and the changed
nets are routed incrementally.

Left to itself, the detailed router moved 100 neighbouring nets, 22 clock leaf nets among them
(``clknet_leaf_*``, short jogs near their pins). We then made every untouched net special for the
detailed route, with its wire set aside and a copy of its shapes as special wires, and gave the
wires back afterwards. Held without exception, they shut a new cell's pin in (DRT-0073), so
signal nets with metal below M4 over a new cell or within 0.2 um beside it stay free
(1,315 nets). With that, the router moved 76 of those neighbours and no clock net.

From the stage log::

  eco1: logic netlist 403 cells, 1244 port bits
  eco1: 403 cells added, 1643 nets with new pins
  eco1: new cells legalized, at most 1.39 um from their centres
  eco1: 312963 fillers, 1630 taken out where new cells stand
  eco1: 69381 nets held as routed, 1315 beside new cells left free
  eco1: detailed route 0 markers
  eco1: design rule check 0 markers
  rerouted nets: 1719 (403 new, 1240 with changed pins, 76 neighbours), 0 removed
  rerouted clock nets: 0

The gaps beside the new cells took 403 new fillers (``eco1_FILLER_*``). No timing repair was
needed, so no other cell was added.

Results
-------

Timing is the flow's routed timing (``flow/routed_timing.tcl``) on each database's own
extraction. The clock figures for 1.0 are from the release build's ``check-clock`` on the same
1.0 DEF, and those after the ECO from ``eco1-check-clock``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - eco1-01
   * - func setup WNS at SS (ps)
     - +31.4
     - +18.3
   * - func hold at FF (ps)
     - +10.5
     - +10.5
   * - shift setup WNS at SS (ps), hold at FF (ps)
     - +675.6, +10.5
     - +675.6, +10.5
   * - Insertion and skew at SS (ps)
     - 293.4, 46.4
     - 293.5, 46.4
   * - Insertion and skew at TT (ps)
     - 221.2, 35.0
     - 221.3, 35.0
   * - Insertion and skew at FF (ps)
     - 180.3, 28.7
     - 180.3, 28.7
   * - Clock layers, padding, reserved tracks
     - 0, 0, 0
     - 0, 0, 0
   * - Padded cells
     - 33,734
     - 34,062
   * - Signal wire ends beside reserved tracks (M6, M7)
     - 25,800, 8,268
     - 25,802, 8,260

The worst setup path is now the old GLOBAL data path into ``read_held[2]``, which passes the
new AO221 gate (55 ps)::

  Startpoint: u_regs.index[2]$_DFFE_PP_
  Endpoint: u_regs.read_held[2]$_DFFE_PP_
    1091.9 v _103603_/Y (OAI22x1_ASAP7_75t_L)
    1146.6 v eco1_0794/Y (AO221x1_ASAP7_75t_R)
      18.3   slack (MET)

The ECO layout's netlist is equivalent to the patched RTL (``eco1-equivalence``, in the
checker's reset mode like the block's own job)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset

The sign-off run ``--only frozen,goals,equiv,routing,placement`` (``build/signoff/eco1-layout``)
passed placement, equiv (13,801 of 13,801 registers against the resynthesized patched netlist)
and routing (0 rule violations, 0 shorts, 0 opens). The goals gave cells_added 403 (at most
420), cells_moved 0 (at most 0) and nets_rerouted 1,719 (at most 2,000). Frozen passed every
kept kind with 0 changes but failed its own list, because ``except = ["FILLER_*"]`` matched no
change: the placement comparison does not count fillers. With the entry taken out, frozen
passed 6 of 6 in a second run of frozen and goals (``build/signoff/eco1-frozen``), with the same
three figures.

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Resynthesis of the patched copy
     - 33 s
   * - ECO logic synthesis
     - 1 s
   * - Layout stage (detailed route 16 s)
     - 53 s
   * - Routed timing, both modes
     - 27 s
   * - Rule check
     - 60 s
   * - Clock check, three corners
     - 14 min 53 s
   * - Equivalence
     - 76 s
   * - Sign-off, five groups
     - 14 min 12 s
   * - Sign-off, frozen and goals again
     - 4 min 31 s

After the stage
---------------

The whole sign-off of the ECO configuration (signoff-05) then ran on the same layout: one
``make signoff-config CONFIG=odtu_slice_eco1`` call built the patched copy, its resynthesis,
the ECO logic and stage, the GDS, views and hand-off folder from the routed 1.0 database and
gave SIGNOFF PASS with the own checks passing beside it, 75 minutes in all. Its figures
against release 1.0's (signoff-04):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04
     - signoff-05
   * - Setup at SS (ps)
     - +47.8
     - +33.6
   * - Hold at FF (ps)
     - +9.9
     - +9.0
   * - IR drop VDD, VSS (estimate)
     - 1.54%, 1.40%
     - 1.54%, 1.40%

The GDS, views, hand-off checks and the integration trial listed as not run below were run
there on the ECO database, and passed.

Open and unchecked
------------------

* The router reports new metal inside the double spacing of a clock net's non-default rule at
  2 places, the first on ``clknet_0_ring_clk`` (DRT-9801), because it keeps only the layer's
  spacing from held wires. Widening the held copies by the rule's spacing cleared the warning
  but left 8,485 router markers, mostly between the widened copies and routing blockages, so it was
  not kept. Sign-off's routing check holds such nets to the LEF spacing only.
* DRT-9860 names ``clock_tap_reg_2_0_clock`` as off its set_net_routing layers or lengths. That
  net is held and unchanged.
* The goal on ``bench_slot_words_per_cycle`` from the locked limits has no figure in an
  ``--only`` run without the bench, so the goals group ends as an error in both runs. The
  die area goal passed in the first run (24,147 um2) and has no figure in the second.
* GDS, timing views, hand-off checks and the integration trial were not run on the ECO
  database. The signal wire ends beside the reserved tracks changed, so the abstract must be
  written again from it.
* Sign-off's slack, clocks and electrical checks, and the patched bench and gate-level
  simulation, were not run here.
