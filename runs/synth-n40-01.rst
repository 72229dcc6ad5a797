synth-n40-01: first synthesis of odtu_slice_n40
===============================================

We synthesized the derivative ``odtu_slice_n40`` for the first time with ``make n40-synth``
and ``make n40-synth-units`` on commit 8ae5425, ``THREADS=4``. Its source is the patched copy
under ``build/odtu_slice_n40/src``: the released RTL with the two patches of release 1.1 and
the top's ``N_CHAN`` default set to 40 from ``n40/settings.mk``. The flat synthesis is the
flow's own (``tools/synth.tcl``) and took 29 s. The unit count keeps every module, as
synth-04 did, and took 35 s.

Against 32 channels we reran the same two steps on release 1.0 (``make synth`` and
``make synth-units``, which give exactly the figures of synth-03 and synth-04 again) and on
the copy of release 1.1 (``make eco1-synth``, and the unit synthesis on its RTL list).

Flat netlist
------------

The area includes the ten macros (2,660.2 um2).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Cells
     - Registers
     - Area (um2)
     - Synthesis estimate of the layout at 941 ps
   * - release 1.0, 32 channels
     - 59,257
     - 13,801
     - 11,460.8
     - met with 6 ps to spare
   * - release 1.1, 32 channels
     - 59,985
     - 13,801
     - 11,503.7
     - met with 2 ps to spare
   * - ``odtu_slice_n40``, 40 channels
     - 72,034
     - 15,599
     - 13,047.1
     - met with 2 ps to spare

The derivative has 12,777 cells (21.6%) and 1,798 registers more than release 1.0. Its
cells take 10,386.9 um2 without the macros, 0.144 um2 a cell, against the plan's 10,200 um2.
The locked ceiling is 100,000 cells.

Cells by unit
-------------

Kept-hierarchy cells, with clock gates and macros counted in the unit that holds them. The
ratio compares 40 channels with release 1.1 at 32, which has the same function. Registers are
those of the flat netlists' register records, and release 1.1 has the same registers as 1.0.

.. list-table::
   :header-rows: 1

   * - Unit
     - 32, release 1.0 (synth-04)
     - 32, release 1.1
     - 40
     - Ratio
     - Registers, 32
     - Registers, 40
   * - input stage (``odtu_rx``)
     - 1,357
     - 1,360
     - 1,351
     - 0.99
     - 565
     - 565
   * - overhead extractor (``odtu_oh_extract``)
     - 5,415
     - 5,412
     - 5,438
     - 1.00
     - 2,356
     - 2,356
   * - slot demultiplexer (``odtu_slot_demux``)
     - 11,666
     - 11,814
     - 15,087
     - 1.28
     - 2,280
     - 2,774
   * - FIFO banks, four, with eight macros
     - 3,332
     - 3,322
     - 3,393
     - 1.02
     - 896
     - 896
   * - phase accumulators (``odtu_phase_acc``)
     - 4,253
     - 4,226
     - 5,505
     - 1.30
     - 832
     - 1,040
   * - read scheduler (``odtu_read_sched``)
     - 14,227
     - 14,139
     - 17,264
     - 1.22
     - 1,583
     - 1,903
   * - GMP decoder, with its macro
     - 4,500
     - 4,501
     - 5,083
     - 1.13
     - 892
     - 1,052
   * - desynchronizer loop, with its macro
     - 5,394
     - 5,422
     - 6,024
     - 1.11
     - 1,279
     - 1,487
   * - register file (``odtu_regs``), with the status summary from release 1.1
     - 14,757
     - 15,455
     - 18,294
     - 1.18
     - 2,651
     - 3,059
   * - output stage (``odtu_tx``)
     - 1,197
     - 1,193
     - 1,192
     - 1.00
     - 324
     - 324
   * - ring node, handshake, reset synchronizers and top
     - 565
     - 569
     - 574
     - 1.01
     - 143
     - 143
   * - total
     - 66,663
     - 67,413
     - 79,205
     - 1.17
     - 13,801
     - 15,599

Against the plan
----------------

The plan scales each unit of synth-04's flat count (kept cells times 0.889) and expects about
69,000 cells. We scale the derivative's units to its own flat count in the same way (kept
cells times 0.9095, that is 72,034 over 79,205).

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan's factor
     - Plan
     - 40, scaled to flat
     - Against the plan
   * - input stage
     - 1.05
     - 1,266
     - 1,229
     - 0.97
   * - overhead extractor
     - 1.05
     - 5,054
     - 4,946
     - 0.98
   * - slot demultiplexer
     - 1.25
     - 12,962
     - 13,721
     - 1.06
   * - FIFO banks
     - 1.05
     - 3,110
     - 3,086
     - 0.99
   * - phase accumulators
     - 1.25
     - 4,726
     - 5,007
     - 1.06
   * - read scheduler
     - 1.3
     - 16,440
     - 15,701
     - 0.96
   * - GMP decoder
     - 1.05
     - 4,200
     - 4,623
     - 1.10
   * - desynchronizer loop
     - 1.05
     - 5,035
     - 5,479
     - 1.09
   * - register file
     - 1.15
     - 15,086
     - 16,638
     - 1.10
   * - output stage
     - 1.05
     - 1,117
     - 1,084
     - 0.97
   * - ring node, handshake, reset synchronizers and top
     - 1.05
     - 527
     - 522
     - 0.99
   * - total
     - 
     - 69,523
     - 72,036
     - 1.04

The rows are rounded, so they add up to 72,036 where the flat netlist has 72,034. The
derivative comes out 2,500 cells (3.6%) above the plan's scaling. About 730 of them are
release 1.1's status summary (59,985 against 59,257 cells at 32), which the plan's base,
release 1.0, does not hold. The GMP decoder and the loop, which the plan took as nearly fixed,
keep a flop copy of each channel's Cm, synchronization flag and rate word, so they grow by
1.13 and 1.11 and take 870 cells above the plan. The demultiplexer, the accumulators and the
register file grow a little beyond their factors (1.28, 1.30 and 1.18 against 1.25, 1.25 and
1.15), while the read scheduler stays below its 1.3 (1.22, 740 cells under).

Channel count
-------------

The channel check (``n40/check_channels.py``) read the copy's top and the flat netlist, and
the synthesis rule keeps the netlist only when it passes:

.. code-block:: text

   rtl: N_CHAN default 40 in build/odtu_slice_n40/src/rtl/odtu_slice.sv
   netlist: 15599 registers in build/odtu_slice_n40/flow/synth/odtu_slice.v
   netlist: u_regs.cfg_chan_enable: 40 registers, 40 channels, channels 0 to 39
   netlist: u_regs.g_chan: 720 registers, 40 channels, channels 0 to 39
   netlist: u_gmp.gmp_sync: 40 registers, 40 channels, channels 0 to 39
   netlist: u_gmp.g_chan: 680 registers, 40 channels, channels 0 to 39
   netlist: u_slot_demux.chan_start: 40 registers, 40 channels, channels 0 to 39
   netlist: u_slot_demux.g_cm: 440 registers, 40 channels, channels 0 to 39
   netlist: u_loop.starting: 40 registers, 40 channels, channels 0 to 39
   netlist: u_loop.g_rate: 1000 registers, 40 channels, channels 0 to 39
   netlist: u_phase_acc.credit: 80 registers, 40 channels, channels 0 to 39
   netlist: u_read_sched.has_credit: 40 registers, 40 channels, channels 0 to 39
   channels: PASS, 40 channels

Its bad case (``make n40-check-channels-bad``) fails as it must, on release 1.0's RTL and
netlist against the setting of 40 (eleven misses, among them
``MISS rtl: N_CHAN default 32, setting 40`` and
``MISS netlist: u_regs.cfg_chan_enable: channels 32 to 39 absent (8), setting 40``), and on
the derivative's netlist against 32 (ten misses, such as
``MISS netlist: u_regs.cfg_chan_enable: channels 32 to 39 above the setting 32``).

The equivalence reference was built at the same count (``make n40-equivalence``, 55 s). The
flat netlist is equivalent to the copy's RTL. Because the reference holds four unknown
values, the proof was made from reset with registers free rather than register by register.

An elaboration of the copy in the simulator gives ``N_CHAN`` 40 at the top and an identity
value of 0x0D7C_0128 in the register file, against 0x0D7C_0120 for the release 1.1 copy.

Timing at synthesis
-------------------

These are synthesis figures with ideal clocks and wires by fan-out, before any repair, and
not placed timing. The read scheduler of release 1.1 is not among its 20 worst paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, 32
     - Release 1.1, 32
     - ``odtu_slice_n40``, 40
   * - worst slack (ps)
     - -68.6 (loop multiplier)
     - -89.3 (demultiplexer fill count)
     - -86.5 (loop multiplier)
   * - worst read scheduler path (ps)
     - -37.3
     - 
     - -78.7 (``grant_pair`` to ``pending``)
   * - total negative slack (ps)
     - -2,472.1
     - -15,643.2
     - -19,744.6

The scheduler's worst path falls from -37.3 to -78.7 ps with the 40-way pick. The worst
paths move between units from one synthesis to the next (release 1.1 differs from 1.0 only by
the status summary), so only placed timing can tell whether the scheduler needs the
restructuring that the plan allows.

Removed registers
-----------------

Two registers more than in release 1.0 were removed as unused, ``u_slot_demux.data_next[38]``
and ``[39]``. The flags of the last slot pair are written in the cycle that ends the round,
in which ``data_now`` takes them directly, so the registered copy of that pair is never read.
The equivalence proof covers the netlist without them.

Not run
-------

- The bench, coverage and mutants, since the bench does not run at 40 channels yet (finding
  D1 of the design review of the derivative plan).
- Placement and placed timing. The scheduler's placed slack, which the plan aims at about
  0 ps, is still open.
- A rebuild of the 1.0 and 1.1 layouts. Every make variable and rule of theirs reads the same
  with the derivative's files as without, and their synthesis and source stamps were rewritten
  unchanged, but their DEF checksums were not taken in this run.
