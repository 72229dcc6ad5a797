cts-n40-01: clock tree of odtu_slice_n40
========================================

The derivative's first clock tree, built by release 1.0's clock stage (``make n40-cts`` at
``THREADS=4``) on a placement made again from an empty build folder. Release 1.0 was taken
through the same stage in the same build (``make cts``), so that both trees come from the same
scripts and tools.

The source now carries the derivative's period patch, so synthesis gave 70,508 cells, 15,600
registers and 12,940.0 um² with the macros, 1,526 cells fewer than synth-n40-01. We did not
trace where the cells went. The outline of the settings stayed, and the synthesized cells and
macros fill 49.2% of the core. The placement passed its own checks (44 spare groups, every spare
flop on a chain) with a func WNS of +3.6 ps at SS with ideal clocks, on a path of the slot
demultiplexer's fill count, where place-n40-01 had +17.3 ps.

Trunk budget
------------

The plan gives the trunk from the ``core_clk`` pin to the H-tree centre 110 ps of the 350 ps of
insertion, for a run of about 120 um. The stage puts one BUFx16f 1.5 um beside the pin, which
drives the whole double-width run on M6 and M7 to the centre buffer at the mean place of the
core clock's registers. Before the tree was built we measured that run on both placed layouts
(all core clock registers, those behind clock gates included):

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers
     - Centre (um)
     - Run from the trunk buffer (um)
   * - release 1.0
     - 13,707
     - 86.2, 62.8
     - 143.2 (82.3 across, 60.9 up)
   * - ``odtu_slice_n40``
     - 15,550
     - 89.4, 68.3
     - 151.9 (85.4 across, 66.4 up)

The run is 6.1% longer. In release 1.0's clock database the wire from the trunk buffer to the
centre buffer took 23.0 ps at SS (41.5 ps at the buffer's output, 64.5 ps at the centre
buffer's input). Scaled with the square of the length, that gave 25.9 ps for the derivative
and about 67 ps at the centre, 43 ps inside the budget. The built tree agrees::

  trunk slow clock_trunk_0/Y: arrival 41.7 ps slew 22.3
  trunk slow clock_htree_0/A: arrival 66.9 ps slew 80.1
  trunk slow clock_htree_0/Y: arrival 111.6 ps slew 48.0

The trunk needs no second buffer at this size. The slew at the centre buffer's input rose from
73.6 to 80.1 ps, and its output is 3.8 ps later than in release 1.0. The whole insertion is
judged at the final layout (route-n40-01).

Tree
----

From the stage log::

  clock tree: 482 clock gates moved to their registers, 22.4 um on average
  fanout tree: scan_en, 16114 loads (0 inverted), 1074 old repeaters, 6 levels
  fanout tree: 1697 buffers placed
  fanout tree: 0 slew, 0 capacitance and 0 fanout limits broken with scan free
  clock tree: centre 89.4 68.3 um, arms 51.2 x 31.9 um, 4 empty taps removed, register tap loads 1 14 16 ...
  clock tree: 28 tap nets, 482 clock gates
  clock tree: 1 spread gates buffered
  clock tree: 29 delay buffers ahead of the taps, tap means 275 to 307 ps
  clock trunk: 335 nets on the trunk rule
  wns 25.3 tns 0.0 hold 10.1

One register tap holds a single register, which its tap buffer drives directly. No message of
the tree builder names a marked cell, and the make rule now stops the stage if one does. The 44
spare flops hang below register taps, on the ungated clock, and the spare check passes on
the clock database (2,597 checks, 0 misses).

.. list-table::
   :header-rows: 1

   * - Figure after the clock stage
     - Release 1.0
     - ``odtu_slice_n40``
   * - Cells, taps and macros left out
     - 68,144
     - 80,642
   * - Cell area (um²)
     - 10,823.1
     - 12,638.7
   * - Setup WNS / TNS, flow timer (ps)
     - +21.1 / 0.0
     - +25.3 / 0.0
   * - Hold, flow timer (ps)
     - +10.1
     - +10.1
   * - Clock arrivals at SS, placement wires, register files included (ps)
     - 216.8 to 299.4
     - 224.3 to 318.8
   * - Clock arrivals at FF (ps)
     - 136.5 to 186.0
     - 148.6 to 214.1
   * - Tap means after the delay buffers (ps)
     - 257 to 285
     - 275 to 307

Read scheduler
--------------

``make n40-sched-paths`` times both clock databases at SS with the tree propagated, the scan
flops and clock gates in place, 5% derates and 28 ps of setup uncertainty, on placement wires.
The read scheduler's worst path is the worst path of the whole block at this stage::

  odtu_slice_n40: unit u_read_sched.*: from registers 25.3 ps at slow, u_read_sched.pending[154]$_DFF_P_/QN to u_read_sched.pending[160]$_DFF_P_/D
  odtu_slice_n40: unit u_read_sched.*: from ports 144.9 ps at slow, core_rst_n to u_read_sched.pending[190]$_DFF_P_/D
  release 1.0: unit u_read_sched.*: from registers 35.6 ps at slow, u_slot_demux.chan_state[18]$_DFFE_PP_/QN to u_read_sched.has_pair[1]$_DFF_P_/D
  release 1.0: unit u_read_sched.*: inside 40.6 ps at slow, u_read_sched.table_slot[2]$_DFF_P_/QN to u_read_sched.slot_two_on[130]$_DFFE_PP_/D

The derivative's path runs from one pending count through the 40-way pick to another, 21 cells
and 840.8 ps of data. Its launch clock arrives at 304.3 ps and its capture clock at 259.3 ps
(early derate), of which 30.8 ps come back as common path. It meets with 25.3 ps, 10.3 ps less
than release 1.0's worst path into the scheduler and 15.3 ps less than release 1.0's worst path
inside it. The aim of about 0 ps is met, so the RTL stays as it is.

Not checked at this stage
-------------------------

The shift mode, the fast corner's hold on extracted wires and the clock figures on extracted
wires. These are judged on the final layout in route-n40-01.
