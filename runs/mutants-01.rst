mutants-01: bench strength over several mutant draws
====================================================

The sign-off command's mutant check draws 30 mutants over the whole design and 20 more in
control logic, and ``--seed N`` draws another set. Release 1.0 met the bars on the default
draw (28 of 30 and 20 of 20, signoff-04), but on seed 7 the same bench caught 18 of 30 and
13 of 20. Each draw below is ``signoff run signoff/odtu_slice.toml --only mutants -j 5
--seed N`` in its own output folder, on the release 1.0 bench (commit 5fc3910) and on the
new bench (commit b1e4b41). The RTL is release 1.0's in both. Commit 7e7db28 then added
to the loop run, and was checked only by hand against two of seed 7's survivors.

Cause
-----

The survivors of seed 7 sat where the 1.0 bench compared nothing:

* the rate word was read only at a channel's start, so the loop's integrator, its context
  macro and KI were never seen;
* the GMP sink met few of the sixteen increment and decrement patterns, and only on
  channels below 16;
* no channel from 16 up stopped on its own, and no channel lost synchronization while
  filling;
* reset values were read only after power-up, on a slice that held nothing, and ignored
  table writes were tried on two slots and one channel;
* after a ring reset the first read returned the same word as the last write, so a stale
  answer could not be told from a fresh one.

Fix
---

The bench now follows the loop. After each multiframe start it reads the rate word of every
channel that goes on and looks for the one fill error, within the words that the bench
holds for the channel over the update window, for which the model's rate matches. That
error then moves the model's integrator. Workload, burst, both wide runs, full rate and
the density steps read the rate this way. A new loop run (with wide100) has twelve
channels, eight of them from 16 up and most on slots above 16. It changes KP and KI, the Cm
and the input density in every multiframe, and sends the sixteen patterns of +1, -1, +2 and
-2 (each clean, with a bad CRC-6 and with either octet broken) to running channels.
Commit 7e7db28 adds the no-change row with a bad CRC-6 and with either octet broken, and
CRC-9 failures on three channels whose step over two multiframes is below 2 × ts. Four
channels stop on their own while the channel 16 apart runs on: two on a wrong MSI, one on
octets that disagree, one on a lost synchronization while still filling. At the end every
register of its channels and slots is compared with the model, as at the end of the
workload run.

A new reset-values run (with core_reset) puts every channel on its own slots, compares
each start rate, tries an ignored write on every slot and channel table, stops every
channel with a wrong MSI, adds CRC errors and an alignment loss, and then reads all 389
registers back at their reset values after a core reset. A reset-toggle run (with
reset_race) sweeps a one-cycle core reset in half-cycle steps and a ring reset in quarter
steps across the moment at which the node opens a write. Two words in one cycle must come
from two banks, the wide run at 77% runs on channel 26, and a failing run ends 2,000 cycles
after its first mismatch.

No test failed on the 1.0 RTL, so nothing was added to ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - 1.0 bench, all
     - 1.0 bench, control
     - New bench, all
     - New bench, control
   * - default
     - 28 of 30 (signoff-04)
     - 20 of 20 (signoff-04)
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
   * - seed 7
     - 18 of 30 (60%)
     - 13 of 20 (65%)
     - 24 of 30 (80%)
     - 14 of 20 (70%)

Seed 7 and the default draw were used while writing the tests. From the reports::

  seed 7, 1.0 bench:  fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent)
  seed 7, new bench:  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  default, new bench: PASS  mutants      2 of 2 items passed, 1290 s

The seed 7 check took 1,778 s at 5 jobs on the new bench against 1,693 s on the 1.0
bench, and the default draw 1,290 s. ``--only bench,coverage`` on commit 7e7db28 passed,
with the runs at 60 s in all against 63 s for the 1.0 bench, on a machine at a load of 12
to 14. The fairer measure is simulated time, 1.26 M core cycles over the twelve runs
against 1.02 M (24% more). Coverage stays at 99.2% of lines and 97.8% of branches. Seed 7's mutated
netlist, built with the bench of commit 7e7db28, fails the loop run with mutant 24
(``was_accepted`` stuck at 1) and mutant 100 (the JC1 match of +1 stuck at 1), and passes
without a mutant. That would make seed 7 26 of 30 (87%) and 15 of 20 (75%), but no
sign-off run of that commit was made.

Survivors left
--------------

Seed 7, new bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``events_on`` without the alignment loss term (two draws)
     - It differs only when a channel event meets an alignment loss in the same cycle. The
       specification counts no event for an alignment loss and says nothing of such a
       meeting, so no run asserts it.
   * - Two-word refill of the read queue, ``refill0_second`` bit 4 and ``grant0_hot &
       grant_pair`` (read scheduler, line 272 and 273)
     - Each mutant sits on one channel number. A channel sends two words in a cycle only
       above one word a cycle, that is on more than 20 slots. Ten-slot channels at full
       load gave no such pair. The bench has a wide channel on channels 5 and 26 only,
       and every number would take one run of more than a multiframe each.
   * - Bit 6 of the pending credits in the underflow sum
     - It needs 64 pending credits on one channel, which only a read side oversubscribed
       for some 30 cycles gives. Every run keeps pending credits to a few.
   * - ``was_accepted`` stuck at 1
     - It needs a CRC-9 failure and then a step over both multiframes below 2 × ts. The
       loop run of commit 7e7db28 has one and fails with this mutant.
   * - Slot flush, bit 4 of the channel compare of one slot
     - It sits on one slot and one channel, and shows only when that slot's channel, or
       the channel 16 apart, stops alone. The loop run covers the slots of its own
       channels.
   * - The ring reset into the acknowledge synchronizer, in test mode only
     - The core's absorb sets the acknowledge back within two ring cycles, and the node
       ignores three cycles and a frame takes seven, so no answer can meet it.
   * - ``clean_count`` bit 1 inverted
     - The count restarts from 0 on every error, and the inverted bit locks at the same
       multiframe start. No output differs, and the proof did not decide.
   * - The JC1 match of +1 stuck at 1
     - It shows on the no-change row with a bad CRC-6 or a broken octet. The loop run of
       commit 7e7db28 sends that row and fails with this mutant.
   * - ``absorb`` inverted for ``request_seen``
     - Open. It needs a request toggle that reaches the core while it absorbs. The sweep
       of 40 core resets across a write did not produce one.

Default draw, new bench: the same two as on the 1.0 bench.

* The saturating underflow counter of channel 31 (``base != '1``), which differs only
  after 254 underflows of the channel, a multiframe apart (4.9 M cycles).
* The reset term of the handshake's settle flag. The reset-toggle run sweeps both
  resets across the request toggle and passes with it. Without the settle flag a toggle
  that arrives just after a core reset is taken as an access and answered as done, and
  with it the same toggle is absorbed and answered as not ready. The specification allows
  both, and a ring reset clears the synchronizer in the same cycle as the toggle, so no
  output differs.

Final bench on further draws
----------------------------

Once the tests were final (commit 28622af, the bench of 7e7db28 with the summary patch left
out), seed 7 was drawn again and seed 23, on which no test was written, for the first time.
Both ran at three jobs, niced, beside the release run. From the reports::

  seed 7:  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           control 80 % (at least 70), 16 of 20 caught
  seed 23: fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
           control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Used while writing tests
     - All
     - Control
   * - default
     - yes
     - 28 of 30 (93.3%), pass
     - 20 of 20 (100%), pass
   * - seed 7
     - yes
     - 25 of 30 (83.3%), fail
     - 16 of 20 (80%), pass
   * - seed 23
     - no
     - 22 of 30 (73.3%), fail
     - 17 of 20 (85%), pass

Seed 7 moved from 24 to 25 of 30 and from 14 to 16 of 20 in control. ``was_accepted`` and
the JC1 match of +1 no longer survive, as the hand check foresaw. Seed 23's survivors add classes that the earlier draws did not show: the pair test of
the queue's next banks (``has_pair_next``), the credit threshold of three in the scheduler,
a saturating increment of an event counter, one bit of the phase accumulator's sum held at
1 while the channel is not running, a fill level's top bit, the GMP sink's expected Cm
loaded outside the READ state, the accepted ΣC8D update of one channel, and a clock gate
fed from another gate's clock. The bench therefore does not hold the overall bar on draws
other than the default, and the scheduler's two-word paths and the GMP context updates are
the places where it is weakest.

Not run
-------

Seeds 29 and 101 were started on the final bench after seed 23 and stopped unfinished, to
leave the machine to the release run. A default-draw mutant run of the final bench is part of
the release run. The
bars therefore hold on the default draw only as measured, and seed 7 still fails its
overall bar (80%) in the last sign-off run. The two-word refill, the event-loss term, the
pending-credit bit, the slot flush bit and the handshake's ``absorb`` remain open as above,
and each can sit on another channel or slot in another draw.
