bench-n40-01: the bench at 32 and 40 channels
==============================================

The bench now reads the channel count from the identity register and runs every test at 32
and at 40 channels. A slot that another channel still owns is an error of the test, and the
new test ``all_channels`` (in the run ``wide77,all_channels``) puts every channel number on
its own slots with all 40 slots in use and ``rx_valid`` on every cycle. The workload, full
rate, density step and channels tests were also shortened (commit 0a2dd93). We ran the
sign-off command's lock, design and bench checks on the derivative ``odtu_slice_n40`` (release
1.1's RTL with the T fix of ``n40/odtu_slice_n40_1_period.patch``, ``N_CHAN`` = 40) and on
releases 1.0 and 1.1 at 32 channels, each with ``-j 4`` or ``-j 2`` into its own output folder
beside the release run, and its coverage check on the derivative and on release 1.0.

Cause and fix
-------------

The first run of the derivative failed in one run, ``ring_reset,ring_reset_short,pairs``:

::

  fail run/test=ring_reset,ring_reset_short,pairs: BENCH FAIL, after: MISMATCH bench cycle 59191
  (55758000): no slot layout for group 0

The pairs test kept its groups of eight channels in an array of queues. At 40 channels it
fills and sorts them at an index that is not a constant, and there Verilator 5.046 corrupts
them: ``push_back`` adds every earlier entry as well (group 0 held 36 channels, so no slot
layout fitted), and ``sort with`` empties the queue. With the groups filled by concatenation
the next run failed on the slots of group 0, which were never handed back:

::

  MISMATCH bench cycle 84047 (79172000): channel 1 given slot 2, which channel 20 owns

At 32 the loops have constant bounds and indices, which is why main's pairs test runs there.
The groups now live in plain queues (commit 90c7e3e), and the ECO bench patch was regenerated
on that bench with the same changed lines (commit 749b43e). Neither the RTL nor its patches
were changed.

Bench at 40 channels
--------------------

On commit 90c7e3e every run of the derivative passes:

::

  PASS  bench        16 of 16 items passed, 1016 s
        note: the runs took 104 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_slot_words_per_cycle=2 bench_cycles=49917

The period group passes in every run, 53 checks in all. The three runs that fail on T in
releases 1.0 and 1.1 pass it with the fix: ``align`` (3 checks), ``core_reset,reset_values,
status_reset`` (9, with T of 19,214 before an alignment loss and 19,362 after the regain) and
``reset_race,reset_phase,reset_toggle,summary`` (24). The pairs run forms five groups of eight
channels, and every channel number takes at least 11 two-word grants. No fault of the T fix
was found.

Main's bench (commit e29d78f) on the same copy fails five runs at 40 channels, each on a
limit of 32 that the bench held:

.. list-table::
   :header-rows: 1

   * - Run
     - First miss of main's bench at 40 channels
   * - ``single,jc_layout``
     - MSI alarm checks ran into mf 2 (a register sweep outgrew its multiframe)
   * - ``config,empty_channel,channels``
     - channels 32, 36, 38 and 39 sent words in mf 5, where the test allowed no restart
   * - ``align``
     - status sweep ran into mf 4
   * - ``core_reset,reset_values,status_reset``
     - channel 39 would run on a Cm of 1,041, above 952
   * - ``ring_reset,ring_reset_short,pairs``
     - 40 channels, the groups cover 32

Bench at 32 channels
--------------------

On releases 1.0 (``signoff/odtu_slice.toml``) and 1.1 (``signoff/odtu_slice_eco1.toml``, after
``make eco1-source``) exactly the three runs of ``signoff/pending`` fail, each in the period
group alone and with the figures given there:

.. list-table::
   :header-rows: 1

   * - Run
     - Period group, 1.0
     - Period group, 1.1
     - T read
   * - ``align``
     - 1 of 3 failed
     - 1 of 3 failed
     - 57,360, expected 19,120
   * - ``core_reset,reset_values,status_reset``
     - 2 of 9 failed
     - 2 of 9 failed
     - 58, expected 0; 57,864, expected 19,214
   * - ``reset_race,reset_phase,reset_toggle`` (1.1: ``...,summary``)
     - 1 of 2 failed
     - 12 of 24 failed
     - 4, expected 0 (1.1 also 581 and 2,295 in the summary test)

Every other group of these runs, and every other run, passes. Both verdicts are
``SIGNOFF PARTIAL`` with the bench open. No row of ``signoff/pending`` changed: the renamed run
``wide77,all_channels`` passes and has no row.

Bench time
----------

The sign-off command asks for all runs together under 40 s. Each binary below was built by the
sign-off command and its runs repeated one after another, four binaries at a time, niced,
beside the release run (load 15 to 20), so the seconds compare the benches with one another
better than with an idle machine. Main's bench is commit e29d78f, the new bench commit
90c7e3e. At 32 channels both run release 1.0's RTL, at 40 channels the derivative's copy.

.. list-table:: Cycles of each run
   :header-rows: 1

   * - Run (new name)
     - 32, main
     - 32, new
     - 40, main
     - 40, new
   * - ``workload``
     - 82,520
     - 49,917
     - 82,520
     - 49,917
   * - ``burst``
     - 89,993
     - 89,993
     - 89,993
     - 89,993
   * - ``wide77,all_channels`` (main: ``wide77``)
     - 68,732
     - 117,148
     - 68,732
     - 119,984
   * - ``wide100,loop``
     - 159,674
     - 158,834
     - 159,674
     - 158,834
   * - ``single,jc_layout``
     - 93,492
     - 97,093
     - 46,678 (fails)
     - 97,093
   * - ``config,empty_channel,channels``
     - 264,490
     - 243,912
     - 95,023 (fails)
     - 250,846
   * - ``squelch,fill_limit``
     - 136,367
     - 136,367
     - 136,367
     - 136,367
   * - ``align``
     - 102,014 (T)
     - 102,014 (T)
     - 80,877 (fails)
     - 102,201
   * - ``core_reset,reset_values,status_reset``
     - 254,108 (T)
     - 254,108 (T)
     - 79,111 (fails)
     - 259,691
   * - ``ring_reset,ring_reset_short,pairs``
     - 156,027
     - 155,301
     - 61,192 (fails)
     - 174,418
   * - ``reset_race,reset_phase,reset_toggle`` (40: ``...,summary``)
     - 61,772 (T)
     - 61,772 (T)
     - 104,044
     - 104,044
   * - ``full_rate,density_step``
     - 200,638
     - 124,044
     - 200,638
     - 124,044
   * - All runs
     - 1,669,827
     - 1,590,503
     - 1,204,849
     - 1,667,432

(T) marks a run that fails only on T and runs to its end. A run that fails otherwise ends
2,000 cycles after its first miss, so main's total at 40 channels is no measure.

.. list-table:: Wall time of the runs, in seconds
   :header-rows: 1

   * - Bench
     - All runs, one after another
     - Cycles a second
     - Sign-off command's figure
   * - 32, main
     - 67.0
     - 24,900
     - 54 s
   * - 32, new
     - 63.1
     - 25,200
     - 54 s (1.1: 53 s)
   * - 40, main
     - 55.5 (five runs stop early)
     - 21,700
     - 50 s
   * - 40, new
     - 77.3
     - 21,600
     - 104 s

At 32 channels the new bench runs 4.8% fewer cycles than main's, with the all_channels test
(48,416 cycles) added. Without it, the shortened workload (-32,603), full rate and density
step (-76,594) and channels (-20,578) runs save 8%, and every run keeps each of its check
groups (the CHECK lines of main's runs and the new ones compared run by run). At 40 channels
the slice simulates about 14% fewer cycles a second, and the channels and pairs runs grow with
the channel count. The new bench therefore still takes 1.4 to 1.6 times the 40 s of the
sign-off command at 32 channels and 1.9 to 2.6 times at 40, by the measures above.

We did not shorten it further. A sampled profile of the workload run at 40 channels (perf,
1,513 samples) shows the evaluation of the design's logic and its triggers at the top, and no
function of the bench's checking among them, so cycles are the only lever. The long runs are
paced by multiframes (19,120 valid cycles each): every test after a reset spends one
multiframe acquiring alignment and measuring T before a channel can start, the reset-values
sweep reads 389 registers over the ring one request at a time, and the channels test needs
seven multiframes for the stops of each half. Cutting them further
would drop check groups or the mutant catches that mutants-04 built on, so the time bound
stays unmet.

Coverage
--------

``signoff run signoff/odtu_slice_n40.toml --only coverage -j 2`` on commit 749b43e:

::

  PASS  coverage     3 of 3 items passed, 1224 s
  lines     99.664 % (at least 90), 1186 of 1190 covered
  branches  98.804 % (at least 90), 413 of 418 covered

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
   * - release 1.0, bench of release 1.3 (release-1.3)
     - 99.5%
     - 98.6%
   * - ``odtu_slice_n40``, new bench
     - 99.7% (1,186 of 1,190)
     - 98.8% (413 of 418)
   * - release 1.0 and 1.1, new bench
     - not measured
     - not measured

Not reached in the derivative: the saturation of T at 0xFFFF and the hold of the period counter
at its top (``odtu_desync_loop``, lines 55 and 57), the integrator's lower limit (line 230), the
rate word's upper limit (line 318), and the round counter's wrap in the input stage
(``odtu_rx``, line 134).

On release 1.0 the coverage check stops at the first failing run (``test=align``, the T miss)
and measures nothing. Before this run that was an error that no row of ``signoff/pending``
covered, so a whole sign-off of either release would have failed rather than stayed open. The
rows ``odtu_slice:coverage`` and ``odtu_slice_eco1:coverage`` were added, and with them
``--only coverage`` gives ``OPEN`` on both configurations.

Not run or unmet
----------------

* The bench time bound of 40 s is unmet at both channel counts, as above.
* Coverage of releases 1.0 and 1.1 on the new bench is not measured while three runs fail on
  T. The derivative built at 32 channels would stand in for them, but its coverage was not
  run.
* Gate-level runs of the new bench were not made on any configuration.
* Main's bench at 40 channels has no time or coverage figure, since five of its runs fail.
