mutants-03: tests of every channel number and the mutant bars on six draws
==========================================================================

On the bench of release 1.1 (commit 7c1200f) the mutant bars held on the default draw only.
Each draw below is ``signoff run signoff/odtu_slice.toml --only mutants --seed N`` in its own
output folder, on the RTL of release 1.0. Seeds 29 and 101 were drawn first on that bench,
and seeds 7, 23, 29 and 101 were then used while writing the tests.

Cause
-----

Most survivors sat in logic that the RTL repeats for each channel or each slot, so that a
draw hits one channel number or one slot. The bench exercised each kind of behaviour on a
few channel numbers only:

* two words of one channel in one cycle came only from the wide runs, on channels 5 and 26
  (seed 7: the two-word refill of the queue; seed 23: the bank split of the next pair, the
  refill base, the credit threshold after a pair and ``!grant_pair``; seed 29: a queue bit
  of a slot from 32 up);
* an MSI event and a GMP synchronization loss were counted on some channels only, and no
  run cleared one channel's counters beside others that held counts (seed 23: the MSI
  counter of channel 10; seed 101: the clear of channel 4 taken for another channel's);
* no run cleared the GMP error counts of a channel and then read its Cm, CnD and
  synchronization, and most one-slot channels had a C8D sum step of 2 or more, so their
  CnD was always 0 (seeds 23 and 101: the sink's context update on a clear, on channels
  3, 5 and 7, and the accepted-sum and synchronization flags of channels 18 and 20 taking
  other channels' results);
* the MSI byte of a slot was read back only at the values of the channels that used it
  (seed 101: bit 2 of slot 22 stuck at 0).

Fix
---

Two tests join existing runs, so the bench keeps twelve runs.

``test=pairs`` (run ``test=ring_reset,ring_reset_short,pairs``) gives all 40 slots to four
groups of eight channels in turn, one multiframe each, every channel on five slots with
one from 32 up, and Cm from 952 down in steps of 3 so that the channels' credits drift
apart. The read side then runs close to its two words a cycle, and a channel that waits
takes its next two words together. Every channel number 0 to 31 must take two
words in one cycle, once at least with its slot from 32 up, and each group's registers
are compared with the model after it stops. The fewest two-word grants on one channel
were 11 (channel 21). With Cm equal across a group the credits stayed in step and 24
channels never took a pair.

``test=channels`` (run ``test=config,empty_channel,channels``) puts every channel number on
its own slots (eight channels on two slots, the rest on one) with its own Cm and a C8D
sum step below 2 × ts. Over five multiframes every change is sent with a single bit error
in each position of either octet, and CRC-9 failures come in turn. The GMP error counts of
every channel are cleared and its CnD, Cm and synchronization read back. The lower half of
the channels loses synchronization while the upper half runs, and then the other way
round. A wrong MSI on every slot stops the lower half one slot pair after another and then
the upper half, and each wrong MSI is read back before its slot's PSI comes again, so that
every bit of every slot's MSI byte is seen at 0 and at 1. The events of one channel are
cleared and those of all others compared with the model. The model's source takes a
single bit error at any position of JC1 or JC2 for this.

The bench grew from 1,257,019 to 1,490,518 cycles over its twelve runs (+18.6%), the
channels test by 135,588 cycles and the pairs test by 97,911.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Used while writing tests
     - Release 1.1 bench, all
     - Release 1.1 bench, control
     - New bench, all
     - New bench, control
   * - default
     - yes
     - 28 of 30 (release-1.1)
     - 20 of 20 (release-1.1)
     - 28 of 30 (93.3%), pass (release-1.2)
     - 20 of 20 (100%), pass (release-1.2)
   * - seed 7
     - yes
     - 25 of 30 (mutants-01)
     - 16 of 20 (mutants-01)
     - 26 of 30 (86.7%), pass
     - 17 of 20 (85%), pass
   * - seed 23
     - yes
     - 22 of 30 (mutants-01)
     - 17 of 20 (mutants-01)
     - 25 of 30 (83.3%), fail
     - 18 of 20 (90%), pass
   * - seed 29
     - yes
     - 23 of 30
     - 19 of 20
     - 24 of 30 (80%), fail
     - 19 of 20 (95%), pass
   * - seed 101
     - yes
     - 26 of 30
     - 16 of 20
     - 27 of 30 (90%), pass
     - 17 of 20 (85%), pass
   * - seed 43
     - no, measured once
     -
     -
     - 27 of 30 (90%), pass
     - 16 of 20 (80%), pass

From the reports::

  seed 7:   PASS  mutants      2 of 2 items passed, 4206 s
  seed 23:  fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  seed 29:  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  seed 101: PASS  mutants      2 of 2 items passed, 4088 s
  seed 43:  PASS  mutants      2 of 2 items passed, 4116 s

A first version of the channels test alone (commit 1268842, without the pairs test and
without the error-count clears) gave 24 of 30 and 17 of 20 on seed 23 and 27 of 30 and 17
of 20 on seed 101.

The five draws of the new bench ran at two jobs each, niced, beside the release run
release-1.2, so their times (4,033 to 4,647 s) say little. The release 1.1 bench took
1,288 to 1,294 s for seeds 29 and 101 at five jobs on a quiet machine.

Survivors left
--------------

The overall bar still fails on seeds 23 and 29. Their survivors, and those of the draws
that pass, by cause:

.. list-table::
   :header-rows: 1

   * - Draws
     - Mutant
     - Why no run catches it
   * - 7 (twice), 43
     - ``events_on`` without the alignment-loss term, or stuck at 1
     - It differs only when a channel event meets an alignment loss in the same cycle. The
       specification counts no event for an alignment loss and says nothing of such a
       meeting, so no run asserts it.
   * - 7, 43
     - Bits 6 and 0 of the pending count in the underflow sum
     - Bit 6 needs 64 pending credits on one channel, which only a read side oversubscribed
       for some 30 cycles gives. Bit 0 stuck at 1 needs a channel whose pending credits
       meet its fill exactly, which no run aims at.
   * - 7, 29
     - Bit 4 of the channel compare in the slot flush, on one slot
     - A slot of channel c is flushed wrongly only when channel c ± 16 stops while c runs.
       In the channels test the lower half stops while the upper half runs, but never the
       other way round, and seed 29's mutant sits on slot 29 of channel 7.
   * - 23, 101
     - A clock gate fed from another gate's clock input, inverted (channel 9's GMP state,
       slot 33's JC row 0)
     - The flops then take the same value half a cycle later, as their data are steady
       over several cycles. Open: the proof did not decide.
   * - 23, 29
     - A bit of the phase accumulator's start value (bits 5 and 14)
     - It shifts a channel's credits by a fraction of a cycle. The model follows the order
       of words and the fill within bounds, not the cycle of each grant, so no run can see
       it.
   * - 23
     - ``total >= 3`` inverted for the next credit after a pair, and ``!grant_pair`` stuck
       at 0 in the queue's shift (control)
     - Both sit on one channel number. The pairs test gives every channel pairs, but these
       differ only when a pair leaves exactly two or three credits, which the test makes
       likely and not certain.
   * - 23
     - The expected Cm loaded outside the READ state
     - The channel under decode does not change between READ and CHECK, so the loaded value
       is the same. Open: the proof did not decide.
   * - 23
     - Bit 8 of channel 12's fill limit
     - It matters only for a channel of 24 slots or more. Only channels 5 and 26 are ever
       that wide.
   * - 23, 101 (control)
     - The sink's update on a clear of the error counts, on channels 3, 5 and 7, and
       channel 20's synchronization flag taking every result
     - The channels test clears every channel's error counts, but in the multiframe after
       the channels start, when each channel has decoded one unchanged JC and has no CnD
       yet, so the clear recomputes the same Cm, CnD and synchronization. Channel 20's flag
       differs only between another channel's decode that loses synchronization and
       channel 20's own, and no read falls there.
   * - 29
     - ``!running`` stuck at 0 in the clear of one channel's pending credits
     - It shows only when a channel stops with a credit pending, which on channels of one
       or two slots happens by chance.
   * - 29
     - The Cm gate of channel 11 inverted, so the Cm in use follows the sink at once
     - It shows when the channel's Cm changes while it runs and reads after the JC. In the
       channels test the single-slot channels of the lower half stop on the wrong MSI in the
       frame that carries their JC, and channel 11 sends no change in the other multiframes
       in which it runs.
   * - 29
     - The reset value of the sweep of slot tables, and a saturating event count stopping
       at 223
     - The sweep reaches every slot within 40 cycles of a reset, long before any channel
       starts. 223 events of one kind are beyond any run.
   * - 101
     - ``jc1_valid`` of the unchanged row with bit 5 stuck at 0
     - It shows only when JC1 holds the unchanged row with C1 inverted while JC2 is also
       broken. The channels test breaks one octet at a time, and then the other octet
       decides.
   * - 101
     - The reset of the request synchronizer in the handshake
     - After a core reset the handshake absorbs the toggle that the synchronizer holds
       either way. Open: the proof did not decide.
   * - 43
     - Bit 4 of the channel compare of channel 27's event clear stuck at 1, and channel
       5's clear stuck at 0 (control)
     - The channels test clears the events of channels 31 and 0 only.
   * - 7, 29, 43 (control)
     - ``clean_count`` bit 1 inverted and its reset, the ring reset into the acknowledge
       synchronizer, ``absorb`` for ``request_seen``, the frame counter's reset, the
       ``state == WRITE`` term of channel 30's update, ``s4_valid`` of the loop
     - As in mutants-01 for the first three. The frame counter moves to 0 at the first
       ``rx_somf`` after a reset, and channel 30's registers then take the same result one
       cycle later. ``s4_valid`` was not analysed.

The saturating status counter and the settle flag's reset term of the default draw stay as
in mutants-01.

Each of these has a clear next test, none of them aimed at one mutation: the error-count
clears of every channel moved to a multiframe after a change and with a CnD, the upper
half stopped while the lower half runs, a Cm change while every channel runs, one bit error
in each octet at every position, an event clear of every channel in turn, and a channel of
24 slots or more on more channel numbers. The fill limit of 11 × ts is also reached only by
the channels of ``test=fill_limit`` and the wide runs, so the limit's upper bits are not
compared on most channel numbers.
