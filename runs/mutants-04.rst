mutants-04: the channels test's stops, Cm changes, clears and event reads, on seven draws
=======================================================================================

The bench of release 1.2 held the mutant bars on the default draw and on seeds 7, 101 and
43, and missed the overall bar on seeds 23 (25 of 30) and 29 (24 of 30) (mutants-03). Each
draw below is ``signoff run signoff/odtu_slice.toml --only mutants --seed N`` in its own
output folder, on the RTL of release 1.0.

Cause
-----

The survivors of mutants-03 that a run written from the specification can reach had four
causes in the channels test:

* the upper half of the channels lost synchronization at the multiframe start at which the
  lower half started again, and stopped on a wrong MSI while the lower half waited for its
  next start, so no channel ran while the channel sixteen numbers above it stopped (seed
  29: bit 4 of the slot's channel number in the slot flush; seed 7's mutant of the same
  compare needs more, as listed below);
* the lower half's one-slot channels stopped on a wrong MSI in the frame that carried their
  JC, so a Cm change of theirs was never decoded while they ran (seed 29: the Cm gate of
  channel 11);
* the GMP error counts were cleared in the multiframe after the channels started, when no
  channel had a CnD, so a clear that also loaded the sink's result was not seen (seeds 23
  and 101, control: the sink's update on a clear, channels 3, 5 and 7);
* only the events of channels 31 and 0 were cleared (seed 43: bit 4 of the index compare of
  channel 27's clear, and channel 5's clear stuck at 0).

Fix
---

The channels test (run ``test=config,empty_channel,channels``) now runs seven multiframes
after its setup in place of five:

* the lower half's JC is broken in both octets in the first, so it stops at the start of
  the second and starts again at the start of the third; the upper half's JC is broken in
  the third, so it stops at the start of the fourth, while the lower half runs, and starts
  again at the start of the fifth;
* each half's three multiframes with synchronization carry its Cm changes, sent with a
  one-bit error in either octet, clean or with a CRC-6 failure as before, so that every
  channel decodes at least one change while it runs;
* the upper half's GMP error counts are cleared in the second multiframe and the lower
  half's in the third, each two frames after the channel's own JC, when most hold a new Cm
  and a CnD, and its counts, CnD, Cm and synchronization are read back;
* once every channel holds a synchronization loss, every channel's events are read, the
  events of the channels whose number has an odd count of ones are cleared, and every
  channel is read again; once every channel also holds an MSI stop, the same is done for the
  even numbers. A number one bit away from a channel's own has the other parity, so a clear
  that a neighbour's write takes shows on a channel that keeps its counts;
* a wrong MSI stops the lower half in the fifth multiframe, while the upper half runs, and
  the upper half in the sixth; each wrong MSI is read back as before, and the lower half
  starts again in the seventh.

The run grew from 206,668 to 264,027 cycles, the bench from 1,490,518 to 1,547,877 cycles
(+3.8%), in twelve runs as before. The workload run is unchanged, and with it the bench and
power figures.

Results
-------

The draws ran at two jobs each, niced, beside the release run release-1.3, from a clean
checkout of commit 06eecf9 (the bench of release 1.3), so their times (3,261 to 4,800 s) say
little. Seeds 23 and 29 were also drawn on commit 23db4cd, which lacks only the event reads
ahead of the parity clears: seed 29 gave the same 26 of 30 and 19 of 20 there, seed 23 25
of 30, its one further survivor being the MSI count of channel 10 standing still, which the
reads ahead of the clears catch.

.. list-table::
   :header-rows: 1

   * - Draw
     - Used while writing tests
     - Release 1.2 bench, all / control (mutants-03)
     - Release 1.3 bench, all
     - Release 1.3 bench, control
   * - default
     - yes
     - 28 of 30, 20 of 20
     - see release-1.3
     - see release-1.3
   * - seed 7
     - yes
     - 26 of 30, 17 of 20
     - 26 of 30 (86.7%), pass
     - 17 of 20 (85%), pass
   * - seed 23
     - yes
     - 25 of 30 (fail), 18 of 20
     - 26 of 30 (86.7%), pass
     - 18 of 20 (90%), pass
   * - seed 29
     - yes
     - 24 of 30 (fail), 19 of 20
     - 26 of 30 (86.7%), pass
     - 19 of 20 (95%), pass
   * - seed 101
     - yes
     - 27 of 30, 17 of 20
     - 27 of 30 (90%), pass
     - 19 of 20 (95%), pass
   * - seed 43
     - yes, from its mutants-03 survivors
     - 27 of 30, 16 of 20
     - 28 of 30 (93.3%), pass
     - 17 of 20 (85%), pass
   * - seed 61
     - no, measured once
     -
     - 30 of 30 (100%), pass
     - 18 of 20 (90%), pass

From the reports, each ``PASS  mutants      2 of 2 items passed``, in 4,332 s (seed 7),
4,800 s (23), 4,024 s (29), 4,090 s (101), 4,119 s (43) and 3,261 s (61).

Every draw now holds both bars, and the overall bar with one mutant to spare on seeds 7, 23
and 29.

Survivors left
--------------

Each survivor of the release 1.3 bench on these draws, by cause. Those marked *as
mutants-03* keep the reason given there.

.. list-table::
   :header-rows: 1

   * - Draws
     - Mutant
     - Why no run catches it
   * - 7 (twice), 43
     - ``events_on`` without the alignment-loss term, or stuck at 1
     - As mutants-03: the specification counts no event for an alignment loss and says
       nothing of one meeting a channel event in the same cycle.
   * - 7, 43
     - Bits 6 and 0 of the pending count in the underflow sum
     - As mutants-03: 64 pending credits on one channel, or pending credits meeting the fill
       exactly.
   * - 7
     - Bit 4 of the constant channel number in the slot flush, for one slot and one channel
     - It flushes slot s when channel c stops only if slot s belongs to channel c ± 16 at
       that time. The channels test gives every slot one owner, so for each channel c it
       reaches only the slots of channel c ± 16; seed 29's mutant of the same compare, on the slot's
       side, is now caught. Reaching every slot and channel pair needs a layout a channel.
   * - 23, 101
     - A clock gate fed from another gate's clock input, inverted
     - As mutants-03. Open: the proof did not decide.
   * - 23, 29
     - A bit of the phase accumulator's start value
     - As mutants-03: the model is not cycle-timed.
   * - 23
     - ``total >= 3`` inverted for the next credit after a pair, on one channel number
     - It differs only when the channel takes a pair with exactly two credits and is then
       the only channel asking in the next cycle. A counter added to a scratch copy of the
       RTL (not kept) counted, on the bench of release 1.2, whose pairs test is unchanged,
       2,052 pairs in the pairs run, 1,822 of them with exactly two
       credits, and none followed by a grant to the same channel in the next cycle: at full
       load another channel always asks. In the wide and full-rate runs only their wide
       channels are granted again in the cycle after a pair.
   * - 23 (control)
     - ``!grant_pair`` stuck at 0 in the queue's shift, and channel 18's accepted-sum flag
       taking every result
     - The first as mutants-03. The second holds the result of the decode before channel
       18's own, which in the channels test is channel 21's on slot 24, whose CRC-9 failures
       come in the same multiframes as channel 18's.
   * - 23
     - Bit 8 of channel 12's fill limit
     - It matters only for a channel of 24 slots or more, and a channel starts only at a
       multiframe start, so each channel number would need a multiframe of its own (about
       18 µs each, 32 in all, some 40% more bench). Only channels 5 and 26 are that wide.
   * - 29
     - ``!running`` stuck at 0 in the clear of the pending credits
     - Credits left pending at a stop are kept to the next start, and the channel then reads
       a word or two early. The scratch counter saw channels stop with credits pending on
       the bench of release 1.2 (5 times in the channels run, 5 in the pairs run, 8 in the
       squelch run), but a word
       read early changes no word and no order, and the model does not time grants.
   * - 29
     - The reset value of the sweep of slot tables, and a saturating event count
     - As mutants-03.
   * - 29, 7, 43 (control)
     - ``clean_count`` and its reset, the ring reset into the acknowledge synchronizer,
       ``absorb``, the frame counter's reset, channel 30's update one state early,
       ``s4_valid`` of the loop
     - As mutants-03.
   * - 101
     - ``jc1_valid`` of the unchanged row, bit 5
     - As mutants-03: it needs JC1 broken in the unchanged row while JC2 is broken too.
   * - 101
     - The reset of the request synchronizer in the handshake
     - As mutants-03. Open: the proof did not decide.
   * - 101 (control)
     - Channel 20's synchronization flag taking every result
     - As mutants-03: it differs only between another channel's decode that loses
       synchronization and channel 20's own.
   * - 61 (control)
     - ``round_end`` inverted in the enable of channel 18's Cm gate
     - The gate then loads in every cycle of the last round but its end, so it holds the
       value of the cycle before. It differs only if channel 18's Cm or synchronization
       changes in that one cycle. Not analysed further.
   * - 61 (control)
     - Channel 13's accepted-sum flag updated on every decode but its own
     - Channel 13 is on slot 0, so the flag holds the result of the previous multiframe's
       last decode (channel 16, slot 39), whose CRC-9 failures come in the same
       multiframes as channel 13's.

Next tests, none aimed at one mutant: CRC-9 failures whose multiframes differ between
channels that share a residue of three (for the accepted-sum flags); a channel's
synchronization read just after another channel's decode that loses it; a channel of 24
slots or more and slot owners moved by sixteen channel numbers where a run has multiframes
to spare; one bit error in both octets at once.
