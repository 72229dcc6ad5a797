Interface of the odtu_slice block
=================================

The slice takes one ODUC2 group from the deframer as two 128-bit lanes, one per OPUC,
and splits its 40 tributary slots of 5G into up to ``N_CHAN`` lower-order ODUs (LO ODUs).
It removes the GMP stuff of each LO ODU, buffers its words in per-slot FIFOs and sends
them to the ODU switch at a smooth rate set by a desynchronizer loop. Configuration and
status are reached over an 8-bit register ring. ``N_CHAN`` is a parameter from 32 to 40.

Everything below is what is seen at the ports. Internal timing is given only where it
shows at a port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz in the functional mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rx_valid``
     - in
     - 1
     - core
     - Both lanes carry a word in this cycle
   * - ``rx_sof``
     - in
     - 1
     - core
     - Row 1 word 0 of a frame (qualified by ``rx_valid``)
   * - ``rx_somf``
     - in
     - 1
     - core
     - With ``rx_sof``, the frame whose OMFI is 0
   * - ``rx_data``
     - in
     - 256
     - core
     - Lane 0 (OPUC #1) on bits 127:0, lane 1 (OPUC #2) on bits 255:128
   * - ``tx_valid``
     - out
     - 2
     - core
     - Bit 0 qualifies word 0, bit 1 qualifies word 1
   * - ``tx_chan``
     - out
     - 12
     - core
     - Channel of word 0 on bits 5:0, of word 1 on bits 11:6
   * - ``tx_data``
     - out
     - 256
     - core
     - Word 0 on bits 127:0, word 1 on bits 255:128
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - A ring byte is present on ``ring_in``
   * - ``ring_in``
     - in
     - 8
     - ring
     - Ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - A ring byte is present on ``ring_out``
   * - ``ring_out``
     - out
     - 8
     - ring
     - Ring byte to the next node
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Low in the functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Low in the functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Chains 0 to 14 in ``core_clk``, chain 15 in ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs, low until the chains are stitched

Every ``rx_*``, ``tx_*``, ``ring_in*`` and ``ring_out*`` port has a register at the pin
with no logic between. An output word that is not valid carries zero on its ``tx_data``
and ``tx_chan`` bits. ``ring_out`` is zero while ``ring_out_valid`` is low.

Input stream
------------

Each cycle with ``rx_valid`` high carries the same frame position of both OPUCs, one
16-byte word per lane. Cycles with ``rx_valid`` low carry nothing, and there is no
back-pressure. The gaps are spread over the multiframe: at every cycle, the valid cycles
since the multiframe start differ by at most 32 from their even share, the cycles since
that start × 19,120 / T. A frame has four rows of 239 words per lane. Word 0 of a row holds
columns 1 to 16 of the row, the overhead. Words 1 to 238 are payload. Within a word,
column 1 is on the top byte (bits 127:120 of the lane) and column 16 on the bottom byte,
and bit 1 of an octet in G.709 numbering is the octet's most significant bit.

A multiframe has 20 frames, numbered by the OMFI from 0 to 19.

.. list-table:: Overhead bytes used by the slice, per lane
   :header-rows: 1

   * - Byte
     - Row
     - Column
     - Use
   * - MFAS
     - 1
     - 7
     - Selects the PSI byte of the frame
   * - JC4, JC5, JC6
     - 1, 2, 3
     - 15
     - ΣC8D of one tributary slot
   * - JC1, JC2, JC3
     - 1, 2, 3
     - 16
     - Cm of one tributary slot
   * - PSI
     - 4
     - 15
     - PSI[MFAS], so PSI[2B] and PSI[2B + 1] are the MSI of tributary slot B (1 to 20)
   * - OMFI
     - 4
     - 16
     - Frame number within the multiframe, 0 to 19

Slot numbering
~~~~~~~~~~~~~~

Payload word k of a multiframe is counted per lane from 0, at word 1 of row 1 of the
frame with OMFI 0, to 19039. It belongs to tributary slot B = (k mod 20) + 1 of its OPUC
and to round r = k div 20, from 0 to 951. The slice numbers slots s = 2(B - 1) + lane,
from 0 to 39, which is the OPUCn tributary-slot order. Within one round an LO ODU's words
therefore arrive in ascending s. The justification control bytes of frame f (OMFI f)
belong to tributary slot B = f + 1, that is to slots 2f (lane 0) and 2f + 1 (lane 1).

An LO ODU on ts slots has one GMP entity of ts words per round, one word in each of its
slots. The entity of round r is number j = r + 1, and it carries data when
(j × Cm) mod 952 < Cm, where Cm is the value that applies to the multiframe. Otherwise
the whole round is stuff for that LO ODU. Cm = 952 makes every round data.

Multiframe alignment
~~~~~~~~~~~~~~~~~~~~

Frame, row and word counters advance on every valid cycle. An alignment error is any of:

* ``rx_sof`` in a cycle that the counters do not place at row 1 word 0, or row 1 word 0
  without ``rx_sof``;
* ``rx_somf`` on a frame that the counters do not number 0;
* an OMFI byte, in either lane, that differs from the frame counter.

On ``rx_sof`` the counters move to row 1 word 0 of the next frame, and on ``rx_somf`` the
frame counter moves to 0, in every state. After a core reset the first valid word is
row 1 word 0 of frame 0, and the slice acquires alignment at the first ``rx_somf``, with
no error counted. An error while aligned loses alignment, counts one
in ``ALIGN_LOSS`` and squelches every channel. ``ALIGN_LOSS`` counts the loss in the cycle
after bit 0 of ``GLOBAL_STATUS`` falls. Alignment is regained at the multiframe
start that ends the second whole multiframe with no error. The loop then measures the
period over the next whole multiframe, so channels start again one multiframe after the
regain. A multiframe start is the first payload word of frame 0 while aligned.

GMP overhead
------------

The Cm and ΣC8D of an LO ODU are taken from the justification control bytes of its
highest slot. Those received in multiframe m apply to multiframe m + 1. JC bytes are
decoded, and their failures counted, at the counters' positions whether or not alignment
is held. The layout
follows ITU-T G.709, clause 20.4 and Annex D:

.. list-table::
   :header-rows: 1

   * - Octet
     - Bits 1 to 2
     - Bits 3 to 8
   * - JC1
     - D8, D9
     - C1 to C6
   * - JC2
     - D17, D18
     - C7 to C10, II, DI
   * - JC3
     - CRC-9 coefficients of x^1, x^0
     - CRC-6
   * - JC4
     - RES, D1
     - D2 to D7
   * - JC5
     - RES, D10
     - D11 to D16
   * - JC6
     - OP, CRC-9 coefficient of x^8
     - CRC-9 coefficients of x^7 to x^2

C1 and D1 are the most significant bits. The CRC-6 has the generator
x^6 + x^3 + x^2 + 1 and covers bits 3 to 8 of JC1 and JC2, taken in that order. The
CRC-9 has the generator x^9 + x^3 + x^2 + 1 and covers D1 to D18. For both, a received
block is good when the remainder of the protected bits followed by the CRC is zero. Bit 1
of JC4 and bit 1 of JC5 are reserved (RES), and bit 1 of JC6 (OP) is an odd parity over
them, so the three bits hold an odd number of ones when OP is good.

Cm decoding
~~~~~~~~~~~

The slice runs the GMP sink of G.709 Annex D for each enabled channel, with a
synchronized flag. An increment or decrement is sent as the previous Cm with some bits
inverted:

.. list-table::
   :header-rows: 1

   * - Change
     - Inverted bits of the previous Cm
     - II
     - DI
   * - 0
     - none
     - 0
     - 0
   * - +1
     - C1, C3, C5, C7, C9
     - 1
     - 0
   * - -1
     - C1, C4, C6, C7, C10
     - 0
     - 1
   * - +2
     - C2, C4, C5, C8, C10
     - 1
     - 0
   * - -2
     - C2, C3, C6, C8, C9
     - 0
     - 1
   * - new value
     - the new Cm in binary
     - 1
     - 1

While the channel is synchronized, each multiframe's JC1 to JC3 update the expected Cm
as follows:

* CRC-6 good and II = DI: the received C1 to C10 are the new Cm.
* CRC-6 good and II ≠ DI: the received bits are compared with the expected Cm. If C1 to
  C10, II and DI match one of the four change rows of the table, that change is applied.
  Otherwise the Cm is kept and the channel loses synchronization.
* CRC-6 bad: JC1 (C1 to C6) and JC2 (C7 to C10 with II and DI) are checked separately
  against the expected Cm, each for one of the five rows of the table without the last.
  If only one octet holds a valid pattern, or both hold the same one, that change is
  applied. Otherwise the Cm is kept and the channel loses synchronization.
* A change that takes Cm above 952 or below 0 is not applied, and the channel loses
  synchronization.

An unsynchronized channel, and a channel just enabled, waits for a multiframe whose JC
has a good CRC-6, II = DI and a Cm of 952 or less. That Cm is taken and the channel is
synchronized. A JC with II ≠ DI does not synchronize a channel. This is the simple form
of the search of Annex D: a source that changes Cm in every multiframe is never acquired.

Every CRC-6 failure of an enabled channel counts one in ``CHAN_GMP_ERR``.

ΣC8D decoding
~~~~~~~~~~~~~

When the CRC-9 and OP are good, D1 to D18 become the channel's
ΣC8D, and CnD is the new ΣC8D minus the previous one, modulo 2^18, when the previous one
was accepted in the last multiframe and the result is below 2 × ts. In every other case
CnD is 0. A CRC-9 or OP failure keeps the previous ΣC8D and counts one in
``CHAN_GMP_ERR``.

Timing of the Cm
~~~~~~~~~~~~~~~~

The stuff decision of each round is made one round ahead, so the Cm and synchronized
flag that a channel uses for multiframe m + 1 are those held at round 951 of multiframe
m. Both JC sets of the last frame are decoded before that round.

Channels
--------

A channel is described by its slots and its channel configuration (see the register
map): its first and last (highest) slot, its slot count ts, and for each of its slots
the next slot of the channel in ascending order, with the last slot pointing to the
first. These tables change only while the channel is disabled, and the slice does not
check them against one another. A channel whose tables disagree gives undefined output.

.. list-table:: Channel states (``CHAN_STATUS.state``)
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - disabled
     - Nothing is written or read. The channel's FIFOs are empty.
   * - 1
     - waiting
     - Enabled, waiting for a multiframe start at which it may start
   * - 2
     - filling
     - Writing rounds, not yet reading
   * - 3
     - running
     - Writing and reading

A waiting channel starts at a multiframe start when all of these hold: alignment is
held, the channel's GMP sink is synchronized for the multiframe, none of its slots has
an MSI mismatch, and the loop has measured a multiframe period (an aligned multiframe
has been seen whole). From round 0 of that multiframe each data round of the channel is
written to its FIFOs, one word in each slot, and each stuff round is dropped whole.

A channel enabled with no slots (ts = 0) never starts. It stays waiting, and this is not a
configuration error.

Reading starts when every slot of the channel holds six words, which is when the
channel's fill count reaches 6 × ts. From then on credits from the channel's phase
accumulator move words to the output.

Squelch
~~~~~~~

Any of these squelches a channel: a data round that does not fit, an underflow, an MSI
mismatch on one of its slots, loss of synchronization of its GMP sink at a multiframe
start, and loss of multiframe alignment. The channel then writes and reads nothing more,
all its FIFO words are dropped together, its pending credits and phase accumulator are
cleared, and one event is counted in ``CHAN_EVENTS`` (none for alignment loss, which is
counted once in ``ALIGN_LOSS``). The channel returns to waiting and starts again at a
later multiframe start. Words already granted before the squelch cycle still leave the
slice.

* A data round does not fit when, in the cycle in which the round's word of the
  channel's first slot arrives, the channel's fill count is above 11 × ts. Slots of a
  channel never differ by more than one word, so the round then needs a full slot.
* An underflow is a cycle in which, after that cycle's credits, writes and grants, the
  channel's pending credits exceed its fill count.
* An MSI mismatch is described below.

Where an overflow or underflow depends on a few cycles, either outcome may be seen.

Disabling a channel drops its words at once, with no event, and enabling it again starts
from an empty FIFO with the GMP sink unsynchronized and with no ΣC8D accepted.

MSI check
~~~~~~~~~

The MSI of tributary slot B (1 to 20) of a lane, slot s = 2(B - 1) + lane, is the pair
PSI[2B], PSI[2B + 1] of ITU-T G.709, clause 20.4.1: the PSI bytes of the frames with MFAS
2B and 2B + 1. The slot's MSI arrives with PSI[2B + 1], when PSI[2B] of the same lane came
in the frame before. The received MSI is the 16 bits of the pair, PSI[2B] in the upper
byte, and it is stored in ``SLOT_STATUS``. A PSI[2B + 1] that does not follow PSI[2B] is
not taken. A used slot whose received MSI differs from its configured one enters the
mismatch state, sets its sticky alarm bit, and squelches its channel if that is enabled
and not waiting. A later matching MSI clears the mismatch state. All 16 bits are
compared.

The mismatch state (``SLOT_STATUS`` bit 8) changes only when the slot's MSI arrives, once
every 256 frames, as the MFAS comes round:

* A used slot (``SLOT_CFG`` bit 31 set) takes the outcome of the compare: 1 on a mismatch,
  0 on a match.
* A slot that is not used has no expected MSI, so its state is cleared, and its alarm bit
  is left as it is. The received MSI is stored all the same.
* Between two arrivals the state holds, whatever is written to the slot's configuration.
  A slot that stops being used while in mismatch (its ``SLOT_CFG`` is written with bit 31
  clear, which moves it out of its channel's slot list) keeps bit 8 set until its next
  MSI, which clears it. A new expected MSI, or a slot that becomes used, is likewise
  compared first at the slot's next MSI.
* Disabling a channel leaves its slots used, so their MSIs are still compared and the
  state and alarm go on as before; only the squelch needs an enabled channel.

The state is thus always the outcome of the last MSI received, and software that changes
a slot's configuration finds the outcome for the new configuration at the slot's next
MSI, at most 256 frames later, the same wait as for any compare. The status summary counts
no slot that is not used, so a state that lingers on such a slot never raises bit 1 of
``GLOBAL_STATUS``.

FIFOs
-----

Each slot has a FIFO of 12 words. The slots of lane L and bank b (s[0] = L, s[1] = b)
share one bank of 128 words of 128 bits, slot s at words (s div 4) × 12 to
(s div 4) × 12 + 11. Each bank takes one write and one read a cycle. A lane writes one
word a cycle at most, and each round of one lane alternates between its two banks.

The channel's fill count is the number of its words in its FIFOs. In one cycle it can be
raised by a word from each lane and lowered by two grants; all four apply in that
cycle.

Desynchronizer
--------------

Rate word
~~~~~~~~~

Each channel has a rate word R of 25 bits, the number of words it sends each
``core_clk`` cycle in units of 2^-24. Let T be the number of ``core_clk`` cycles between
the two latest multiframe starts, and K = floor(2^40 / T). At each multiframe start the
loop updates every channel, all within 100 cycles:

* W2 = 2 × Cm × ts + CnD, the half-words of the multiframe, with the Cm and CnD that
  the channel uses in the multiframe just started;
* F = (W2 × K) >> 17, the feed-forward rate;
* a channel that starts in this multiframe: integrator I = 0 and R = F;
* a channel that was filling or running and goes on: with e = its fill count minus
  6 × ts when the loop reads it, I = I + e × 2^KI limited to ±2^22, and
  R = F + I + e × 2^KP limited to 0 to 2^25 - 1;
* any other channel: I = 0 and R = 0.

KP and KI are the shift counts in ``LOOP_CFG`` (8 and 4 after reset). A new R applies
from the cycle after the loop writes it.

T is measured only over a whole multiframe seen aligned: at a multiframe start that ends
such a multiframe. The first multiframe start after the slice acquires or regains
alignment ends no such multiframe and measures nothing. ``GLOBAL_STATUS`` bits 31:16
read the last period measured, and change only when a new one is measured:

* from a core reset until the first period is measured, that is until the second
  multiframe start after alignment is acquired, T reads 0, which no measured period can
  give;
* after an alignment loss, T keeps the last period measured before the loss until the
  second multiframe start after alignment is regained.

A zero thus tells software that no period has been measured since the reset, and a value
is always the length of one whole aligned multiframe. This matches the start condition of
a channel, which waits for a measured period.

Because T is measured in every multiframe, R follows the valid density of the input from
77% of cycles up to every cycle. R is set from the multiframe before, so T may change by at
most 0.2% (38 cycles at 19,120) over any ten multiframes. A deframer whose gaps follow a
fixed clock ratio changes T by a few cycles. A faster change moves each slot's fill by
about 952 words times the change before the loop can follow, and a one-slot channel can
then empty or overflow its FIFO, which squelches it.

Credits
~~~~~~~

Each running channel has a 24-bit phase accumulator. In every ``core_clk`` cycle it adds
R. The carry out, 0, 1 or 2, is that cycle's credit and joins the channel's pending
count. A channel that is not running keeps its accumulator and pending count at zero.

Read scheduling
~~~~~~~~~~~~~~~

Every cycle the scheduler grants at most two words, at most one from each bank, and
commits its choice in the same cycle:

1. Starting from a round-robin pointer, the first channel with a pending credit gets
   its next word. That word goes on output word 0.
2. If the same channel has a second pending credit and its following word lies in
   another bank, it gets that word too, on output word 1.
3. Otherwise the next channel after it, in round-robin order, with a pending credit and
   its next word in another bank, gets that word on word 1.
4. The pointer moves to the channel after the last one granted.

So output word 1 is valid only when word 0 is, the words of one channel leave in slot
order and round order, and two words of one channel in one cycle go in order with the
earlier on word 0. Two words of one bank contend, and the second leaves a cycle later.

A credit that meets no contention reaches ``tx_data`` within seven ``core_clk`` cycles
of the cycle in which it is made. This is checked by an assertion in the design.

Output stream
-------------

Each valid output word carries 16 bytes of one LO ODU, in the order the bytes arrived,
with its channel number on ``tx_chan``. Words of stuff rounds never appear.

Register ring
-------------

Frames
~~~~~~

A ring frame is seven bytes on seven consecutive cycles with ``ring_in_valid`` high. A
frame that breaks off early is dropped. After seven bytes the next valid byte starts a
new frame.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - response (0 request, 1 response)
   * - 0
     - 6
     - write (1) or read (0)
   * - 0
     - 5:4
     - status of a response: 0 done, 1 not ready, 2 no such register
   * - 0
     - 3:0
     - hop count
   * - 1
     - 3:0
     - register address bits 11:8 (bits 7:4 are zero)
   * - 2
     - 7:0
     - register address bits 7:0
   * - 3 to 6
     -
     - data bits 31:24, 23:16, 15:8, 7:0

The data bytes of a response with status 1 or 2 carry no value.

Each node takes a whole frame in and then decides:

* a response, or a request with a non-zero hop count, is sent on after its last byte,
  with the hop count of a request lowered by one;
* a request with hop count zero is for this slice. The node performs the access and then
  sends the frame on as a response with its status. A read returns the register's value
  in the data bytes, and a write returns the data written.

A frame is passed on within 3 ring cycles of its last byte, counted in rising ``ring_clk``
edges from the one that takes the last byte to the one that sends the first. At the
functional clocks a request for this slice is answered within 16. Most are answered after 7
or 8, and the longest wait is a read of ``CHAN_CND`` or ``CHAN_GMP_ERR`` just after a core
reset, while the GMP decoder clears its channel contexts. A dropped frame is never
answered, so the ring master needs a time-out.

The ring carries one request at a time: the ring master sends the next request only
after the response of the last has come back. A frame that arrives while the node holds
or sends another is dropped.

An access of a register takes place in the core domain, through a handshake. While the
core is in reset, or until the node has seen the core's reset end, a request for this
slice is answered with status 1 (not ready) and nothing is accessed. The master repeats
such a request. An access that is open when the core resets is answered by the core: as
not ready if the reset kept the core from taking it, and with its result if the core took
it after the reset ended. An access that the core performed just before a core reset,
whose answer had not yet reached the node, is also answered as not ready. The reset
clears its effect, and the master repeats it. Apart from that repeat, a reset of either
side never makes a register access happen twice or without a request. A request under way
when the ring resets is performed once or not at all, and its answer is lost.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide. Unlisted bits read zero and ignore writes. An address that
is not listed is answered with status 2, and nothing is written. Channel registers at
channel numbers of ``N_CHAN`` and above also answer with status 2.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 31:0 constant 0x0D7C_0100 + ``N_CHAN``
   * - 0x001
     - ``GLOBAL_STATUS``
     - RO
     - 0 aligned; 1 MSI attention; 2 GMP attention; 3 channel events; 4 alignment losses;
       31:16 T, the last multiframe period in cycles (saturates at 0xFFFF)
   * - 0x002
     - ``ALIGN_LOSS``
     - RC
     - 15:0 alignment losses (saturating)
   * - 0x003
     - ``LOOP_CFG``
     - RW
     - 3:0 KP (reset 8); 11:8 KI (reset 4)
   * - 0x004
     - ``CFG_ERROR``
     - W1C
     - 0 a configuration write was ignored (sticky)
   * - 0x100 + s
     - ``SLOT_CFG``
     - RW
     - 5:0 channel; 13:8 next slot; 29:14 expected MSI; 31 used
   * - 0x140 + s
     - ``SLOT_STATUS``
     - RO, W1C
     - 8 mismatch state; 9 MSI alarm (sticky, write 1 to clear); 29:14 received MSI
   * - 0x180 + s
     - ``SLOT_JC_A``
     - RO
     - 23:16 JC1; 15:8 JC2; 7:0 JC3, as last received
   * - 0x1C0 + s
     - ``SLOT_JC_B``
     - RO
     - 23:16 JC4; 15:8 JC5; 7:0 JC6, as last received
   * - 0x200 + c
     - ``CHAN_CFG``
     - RW
     - 5:0 first slot; 13:8 last slot; 21:16 ts; 31 enable
   * - 0x240 + c
     - ``CHAN_STATUS``
     - RO
     - 1:0 state; 2 GMP synchronized (0 while disabled); 24:16 fill count
   * - 0x280 + c
     - ``CHAN_RATE``
     - RO
     - 24:0 rate word R
   * - 0x2C0 + c
     - ``CHAN_CM``
     - RO
     - 9:0 expected Cm of the GMP sink; 25:16 Cm of the stuff decisions, loaded at the end
       of round 951 for the next multiframe
   * - 0x300 + c
     - ``CHAN_CND``
     - RO
     - 17:0 ΣC8D last accepted; 30:24 CnD of the latest decode
   * - 0x340 + c
     - ``CHAN_EVENTS``
     - RC
     - 7:0 overflows; 15:8 underflows; 23:16 MSI mismatches; 31:24 GMP synchronization
       losses (each saturating)
   * - 0x380 + c
     - ``CHAN_GMP_ERR``
     - RC
     - 15:0 CRC-6 failures; 31:16 CRC-9 or OP failures (each saturating)

RC registers are cleared by any write. W1C bits are cleared by writing 1. Configuration
registers (``SLOT_CFG``, ``CHAN_CFG``, ``LOOP_CFG``) read back what was written.

Writes that are ignored:

* a write to ``SLOT_CFG`` when the slot is used and its present channel is enabled, or
  when the value written sets bit 31 and names an enabled channel;
* a write to ``CHAN_CFG`` of an enabled channel, unless it clears the enable bit, in
  which case only the enable bit changes.

An ignored write sets ``CFG_ERROR`` and is still answered with status 0.

Forty channels
~~~~~~~~~~~~~~

``odtu_slice`` is built with ``N_CHAN`` = 32, and the derivative ``odtu_slice_n40`` with
``N_CHAN`` = 40. Everything in this document holds for both; at 40 channels only this
changes:

* ``ID`` reads 0x0D7C_0128 (0x0D7C_0120 at 32).
* The channel registers exist for channels 0 to 39: ``CHAN_CFG`` 0x200 to 0x227,
  ``CHAN_STATUS`` 0x240 to 0x267, ``CHAN_RATE`` 0x280 to 0x2A7, ``CHAN_CM`` 0x2C0 to 0x2E7,
  ``CHAN_CND`` 0x300 to 0x327, ``CHAN_EVENTS`` 0x340 to 0x367 and ``CHAN_GMP_ERR`` 0x380 to
  0x3A7. Channel numbers 40 to 63 answer with status 2, as 32 to 63 do at 32 channels.
* Forty channels of one slot each can take all 40 slots.
* Bits 2 and 3 of ``GLOBAL_STATUS`` take in all 40 channels.

Status summary
~~~~~~~~~~~~~~

Bits 4:1 of ``GLOBAL_STATUS`` tell the ring master in one read whether any other register
needs its attention. A bit holds no state of its own. It is set while its condition holds:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set while
   * - 1
     - a used slot has its MSI alarm bit or its mismatch state set (``SLOT_STATUS`` bit 9
       or 8)
   * - 2
     - an enabled channel is not GMP-synchronized (``CHAN_STATUS`` bit 2 low)
   * - 3
     - the ``CHAN_EVENTS`` register of a channel is not zero
   * - 4
     - ``ALIGN_LOSS`` is not zero

Bit 1 takes in the mismatch state because a write of 1 clears the alarm while the mismatch
lasts, and the alarm is set again only when the slot's MSI next arrives. Bit 4 is
needed beside bit 0 because an alignment loss that is regained between two reads counts
no channel event. A slot that is not used counts for nothing, whatever its alarm bit holds.
A channel enabled with no slots never synchronizes, so it holds bit 2 set while it stays
enabled.

A read returns every field of ``GLOBAL_STATUS`` from the state of one ``core_clk`` cycle,
the cycle in which the core performs the read. The summary bits are not registered: they
come from the same cycle as bit 0 and T, and they agree with ``SLOT_CFG``, ``SLOT_STATUS``,
``CHAN_CFG``, ``CHAN_STATUS``, ``CHAN_EVENTS`` and ``ALIGN_LOSS`` as a read in that cycle
would return them. Since the ring carries one request at a time, a read sees the effect of
every access answered before it. For example, a read that follows the write of 1 to the
last alarm, with no mismatch left, finds bit 1 clear unless a new alarm came in between.

A bit is cleared only by removing its cause: the alarm is written with 1 and a matching MSI
arrives (or the slot is no longer used), the channel synchronizes or is disabled,
``CHAN_EVENTS`` or ``ALIGN_LOSS`` is written. A write to ``GLOBAL_STATUS`` changes nothing
and does not set ``CFG_ERROR``. It is answered with status 0 and the data written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes and the read side change one channel's fill count in one cycle
     - All apply: the count rises by the words written and falls by the words granted.
   * - Two words of one channel in one cycle
     - Both are granted when they lie in different banks, the earlier on word 0.
       Otherwise the second leaves in a later cycle.
   * - Two credits for one bank in one cycle
     - One word is granted from the bank, by round-robin order. The other channel waits.
   * - A write and a read of one FIFO word in one cycle
     - Cannot happen. A word is read only after its write, and a full slot is never
       written.
   * - A ring write to a register that the core updates in the same cycle
     - RC counters: the write clears and the event counts after it, so the counter reads
       1. W1C alarm: the new alarm wins and the bit stays set. ``CHAN_CFG`` enable
       against a squelch: the write takes effect, and the squelch acts on the state that
       results.
   * - A ring read of a register that the core updates in the same cycle
     - The order is free: the read returns the value before or after the update.
   * - A ring read of ``GLOBAL_STATUS`` in the cycle in which a cause of a summary bit
       changes
     - The order is free, as for any read, but every field comes from one cycle. The
       summary bits never lag their causes by a cycle.
   * - A ring access during a core reset
     - Answered with status 1, nothing accessed.
   * - A frame arriving while the node holds another
     - Dropped.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are caught at once, however short the pulse. The
internal reset rises at the second rising edge of its own clock after the pin falls, so
registers take it at the third, and it lasts at least one cycle. They are released inside the slice three cycles of their own clock
after they rise. Below, cycle 1 after a reset pin
rises is the cycle that ends with the first rising edge of that clock after it, with the
pin meeting the synchronizer's recovery time at that edge.

Core reset alone
  Clears the datapath, the configuration, the counters and the GMP and loop states.
  ``tx_valid`` stays low, ``rx_*`` is ignored, and requests for this slice are answered
  as not ready. A word present in cycles 1 to 3 after ``core_rst_n`` rises is
  ignored, a word in cycle 4 or later is taken in, and alignment is acquired at the next
  ``rx_somf``. Every cause of the status summary is cleared, so the first read of
  ``GLOBAL_STATUS`` after the reset returns zero in bits 4:1. Bit 2 sets again as soon
  as a channel is enabled. ``SLOT_STATUS``, ``SLOT_JC_A`` and ``SLOT_JC_B`` read 0 until
  their bytes next arrive.

Ring reset alone
  Clears the ring node only. ``ring_out_valid`` stays low and ``ring_in*`` is ignored.
  Traffic and configuration go on. A frame whose first byte comes in cycles 1 to 3
  after ``ring_rst_n`` rises is ignored, and one whose first byte comes in cycle 4 or
  later is taken in. The status summary is core state and keeps its value, so a read of
  ``GLOBAL_STATUS`` in cycle 4 returns what it would have returned without the reset.

Test mode
---------

``scan_mode`` high drives both internal resets straight from their pins, and
``scan_en`` high shifts the 16 scan chains and opens every clock gate. Both are low in
the functional mode.
