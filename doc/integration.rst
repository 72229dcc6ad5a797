Integration notes for odtu_slice
================================

The chip carries four slices, one per ODUC2 group. Each is the same hardened block, and
these notes give what the chip needs to place, connect, time and power it.

Block views
-----------

``make views`` writes the hand-off views from the final database:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the layout, with the register-file macros as the kit's abstract cells
   * - LEF abstract
     - pins, obstructions on M1 to M7 and the reserved tracks left open on M6 and M7
   * - Liberty, one file per corner
     - timing model at SS, TT and FF
   * - Netlist and SPEF
     - the final netlist and its extracted parasitics
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``

Pins and clocks
---------------

* ``core_clk`` (on M7) and ``core_rst_n`` sit at the southwest corner, the stream in on the west
  edge with lane 0 in the north half, the stream out on the east edge, the ring on the
  south edge and the test pins on the north edge.
* ``core_clk`` runs at 1.0625 GHz and ``ring_clk`` at 250 MHz, asynchronous to it. Both
  run at 100 MHz in scan shift.
* Every ``rx_*``, ``tx_*``, ``ring_in*`` and ``ring_out*`` pin has a buffer and then its
  register, with no logic between. The port budgets count from the mean clock arrival at
  those registers.

.. list-table:: Budgets outside the block
   :header-rows: 1

   * - Pins
     - Mode
     - Budget
   * - ``rx_*``
     - func
     - 420 ps input delay
   * - ``tx_*``
     - func
     - 470 ps output delay
   * - ``ring_in*``, ``ring_out*``
     - func
     - 2.2 ns of the 4 ns period outside the block
   * - every pin
     - shift
     - 40% of the 10 ns period

Two slices on the ring share one 4 ns period. The ring budget is 1.8 ns each way, so our
constraints hold the ring pins to 2.2 ns outside the block, which leaves 1.8 ns inside.
The chip must route a ring link between neighbouring slices within the 0.4 ns left over.

Resets and test
---------------

``core_rst_n`` and ``ring_rst_n`` may be asserted at any time and for any width. Each is
released inside the block three cycles of its own clock after it rises. A core reset
alone clears the datapath and the configuration, and the ring node answers requests for
the slice as not ready until it ends. A ring reset alone clears the ring node only.

In scan mode both resets go straight from their pins to the registers, and the tester
holds them inactive while it shifts. The 16 scan chains are 904 to 914 flops long on
``core_clk`` (chains 0 to 14) and 88 flops on ``ring_clk`` (chain 15). Each chain's input
and output sit on the north edge.

Routing and power
-----------------

* Signals use M1 to M7. One track in each group of four neighbouring tracks on M6 and M7
  is left free across the whole block for the chip's routing. The LEF abstract shows those
  tracks open. A chip wire can run along them past every shape of the block, but a wire
  should not end on them beside the block's supply stacks: some stand 32 to 39 nm from the
  track, inside the kit's end-of-line spacing of 40 nm.
* Clock nets from ``core_clk`` to the last cluster buffers run on M6 and M7.
* The supply is on M8 and M9. The block's M9 straps are its supply pins, and the chip
  feeds them from its own grid above. The block's own static drop is held to 2.5% of the
  supply on each rail, so the chip's grid must keep its share within the chip's total.
* The macros draw 2.0 mW each (eight 128 x 64) and 1.2 mW each (two 64 x 64), figures
  of the typical-only macro view.

Flat timing
-----------

The slice is one hardened level with no partition inside it, so there is no flat timing
across a hierarchy to check at this level. The chip times the block through its Liberty
views.
