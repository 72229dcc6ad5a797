mutants-05: mutant draws of the bench at 40 and 32 channels
===========================================================

The sign-off command's mutant check cannot judge releases 1.0 and 1.1 while three bench runs
fail on T (``signoff/pending``), since a mutant is caught against a clean run. We measured
the bench of bench-n40-01 (commit 35b6b08) on the derivative's source, which carries the T
fix, at 40 channels, and as the stand-in for the 32-channel configurations on the same source
made at 32 channels (``make n40-source N40_CHANNELS=32`` into a folder of its own, run with
``-D source=`` that folder), each draw with ``--only mutants -j 2`` beside the release run.
The bars are 85% of all mutants and 70% of the control mutants.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Bars
   * - 40 channels, default
     - 29 of 30 (96.7%)
     - 20 of 20
     - pass
   * - 40 channels, seed 61
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)
     - pass
   * - 40 channels, seed 83, never used while writing tests
     - 24 of 30 (80%)
     - 17 of 20 (85%)
     - the overall bar fails
   * - 32 channels, default
     - 29 of 30 (96.7%)
     - 20 of 20
     - pass

Seeds 7 and 61 at 32 channels were not measured this session.

Survivors
---------

On the default draw at both counts the one survivor is the saturating event counter of the
highest channel (``odtu_regs.sv``, ``base != '1`` of ``g_chan[31].g_count[1]``), which needs
254 underflows a multiframe apart and no run reaches, as in mutants-04.

Seed 61 leaves the status summary's MSI term of slot 32 (bit 32 of ``slot_used & (msi_alarm |
msi_bad)``) and three control mutants: the GMP context update of channels 39 and 36
(``state == WRITE`` and ``update`` inverted) and the Cm gate's ``round_end`` of channel 18.

Seed 83 leaves six: the phase accumulator's reset of a channel that is not running (bit 0 of
a constant, its start value), a clock gate fed from an inverted clock input, the summary's
GMP term of channel 30, a CnD bit of channel 15 held at reset, the accepted-sigma flag of
channel 29, and the demultiplexer's underflow term of a channel that is not filling or
running; and three control mutants: the register file's context acknowledge, the ring node's
``keep_frame`` term, and the read scheduler's ``!grant_pair`` in its queue update.

The causes of the survivors of seeds 61 and 83 were not analysed this session beyond their
place in the RTL. The start value of the phase accumulator is outside the model, which does
not time it (mutants-03), and an inverted clock-gate input was undecided there. Every other
survivor is a test still to write, most of them on channel numbers from 16 up or on the
summary's terms of single channels. The bench is unchanged by these draws, and seed 83 now
counts as used.
