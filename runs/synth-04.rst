synth-04: cells by unit
=======================

``make synth-units`` on commit f5e8af7, ``N_CHAN`` = 32: the flow's synthesis with every
module kept, so that cells can be counted by unit. With the borders kept, logic is not
optimized across them, and the total is 66,663 cells against 59,257 in the flat netlist of
synth-03. The last column scales each unit by that ratio (0.889) to the flat count.
Registers are those that the flat synthesis kept (its register record). Clock gates and macros are
counted with the unit that holds them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, kept hierarchy
     - Registers
     - Cells, scaled to flat
   * - input stage (``odtu_rx``)
     - 1,357
     - 565
     - 1,206
   * - overhead extractor (``odtu_oh_extract``)
     - 5,415
     - 2,356
     - 4,813
   * - slot demultiplexer (``odtu_slot_demux``)
     - 11,666
     - 2,280
     - 10,370
   * - FIFO banks, four (``odtu_fifo_bank``), with eight macros
     - 3,332
     - 896
     - 2,962
   * - phase accumulators (``odtu_phase_acc``)
     - 4,253
     - 832
     - 3,781
   * - read scheduler (``odtu_read_sched``)
     - 14,227
     - 1,583
     - 12,646
   * - GMP decoder (``odtu_gmp_decode``), with its macro
     - 4,500
     - 892
     - 4,000
   * - desynchronizer loop (``odtu_desync_loop``), with its macro
     - 5,394
     - 1,279
     - 4,795
   * - register file (``odtu_regs``)
     - 14,757
     - 2,651
     - 13,118
   * - output stage (``odtu_tx``)
     - 1,197
     - 324
     - 1,064
   * - ring node, handshake, reset synchronizers and top
     - 565
     - 143
     - 502
   * - total
     - 66,663
     - 13,801
     - 59,257

The plan's first estimate of 50,000 cells gave 30% to the read side, 25% to the input
stage, overhead extractor and demultiplexer, and the rest to the loop, decoder, register
file and output. Against the scaled counts:

.. list-table::
   :header-rows: 1

   * - Group
     - First estimate
     - Scaled synthesis
     - Ratio
   * - input stage, overhead extractor, demultiplexer
     - 12,500
     - 16,390
     - 1.31
   * - FIFO banks, accumulators, read scheduler
     - 15,000
     - 19,389
     - 1.29
   * - decoder, loop, register file, output, ring
     - 22,500
     - 23,479
     - 1.04

The estimate was low on the read scheduler (per channel the next two slots and banks, and
the grant logic of two words a cycle across 32 channels), the demultiplexer (a write or
drop decision per channel per round in each lane) and the register file, whose
per-slot and per-channel tables (2,651 registers) are read back over the ring through wide
read multiplexers. Nothing was cut or added for size.
