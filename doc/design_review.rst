Design review of the odtu_slice plan
====================================

The plan was reviewed before design work against the requirements alone, by working
concrete cases through it: ordinary traffic, limits, errors and mode changes, and the
timing, clock and power budgets. Each fault below was shown with a failing case, the
plan was changed, and a named test or run covers the fix. Bench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scheduler gave each channel at most one word a cycle. A channel on all 40
       slots needs about 1.53 words a cycle at 77% valid cycles and 1.99 at 100%, so its
       FIFOs overflowed in about 450 cycles.
     - serious
     - Each channel holds its next two slots and banks in flops and may take two words a
       cycle from different banks.
     - ``test=wide100`` and ``test=wide77`` (one channel on 40 slots at 100% and at 77%
       valid, order checked, no loss); ``test=pairs`` (two words of one channel in one
       cycle for every channel number, from a slot of 32 up too)
   * - R2
     - The pick in one cycle read pending counts and slot pointers that the grant of the
       next cycle changed. A channel on the 20 slots of lane 0 at 100% valid was picked
       twice for one credit or only every other cycle.
     - serious
     - Choice and commit in one stage. The stage after it only registers addresses and
       cannot refuse.
     - ``test=wide100``; ``test=single,jc_layout`` (one-slot channel, no read without a credit);
       placed timing of the scheduler in the run records
   * - R3
     - Reading started when the channel as a whole held six words. For a 40-slot channel
       that is three input cycles, and the first stuff round then underflowed it in
       every multiframe with Cm below 952.
     - serious
     - Reading starts when every slot of the channel holds six words.
     - ``test=wide77`` with Cm 250 in its second multiframe, underflow count zero
   * - R4
     - Words were dropped slot by slot. An enable between two slots of one round, an MSI
       mismatch on one slot of three, or an overflow of one slot left the channel's
       slots a round apart for good.
     - serious
     - Writing starts at a multiframe start, each round is written or dropped for the
       whole channel, and overflow, underflow, MSI mismatch and alignment recovery
       squelch and flush all the channel's slots.
     - ``test=config`` (enable in mid-multiframe, disable, reconfiguration, MSI mismatch on
       one slot of three), ``test=squelch`` (forced underflow and overflow on all 32
       channels), ``test=channels`` (MSI mismatch on every slot and synchronization lost on
       every channel, one half at a time while the other half runs), ``test=align`` (loss
       and recovery of alignment, order after it)
   * - R5
     - A CRC failure on an increment left Cm one low, and the next good increment then
       gave the wrong value. The first increment after an enable was applied to the old
       channel's Cm.
     - serious
     - The G.709 Annex D sink for each channel with a synchronized flag, and no data
       until synchronized.
     - ``test=burst`` (CRC error on an increment then another increment, enable then an
       increment, ΣC8D CRC-9 and OP errors, Cm read back and compared with the model)
   * - R6
     - Clock-gated flops never saw their synchronous reset, because gate enables are
       write strobes. After a core reset a channel kept its enable and rate over empty
       FIFOs, and at power-up these flops stayed unknown.
     - serious
     - The synchronized reset is ORed into every clock gate's enable.
     - ``test=core_reset`` (core reset alone in mid-traffic with a register access meeting
       its end, and the stream taken in from the first cycle allowed); the four-state
       simulation from power-up
   * - R7
     - A two-cycle core reset could be missed by the ring side's synchronizer. The core
       then saw the old request toggle against a cleared last-seen toggle and repeated
       the last ring write over the cleared configuration.
     - serious
     - Each side receives the other side's reset through a reset synchronizer with
       asynchronous assertion, the core reloads its last-seen toggle from the
       synchronized request, and the ring node drops a request open across a core reset.
     - ``test=core_reset`` and ``test=reset_race,reset_phase`` (one-cycle core resets at many phases of
       ``ring_clk`` against reads and writes, no write repeated and none taken when answered
       not ready); ``test=ring_reset,ring_reset_short,pairs`` (ring reset alone in mid-traffic, a request in the
       first cycle allowed after it)
   * - R8
     - Rounds were numbered from 0 while G.709 numbers entities from 1. For an ODU1 on
       one slot (Cm about 454) every word passed was stuff and every data word was
       dropped.
     - serious
     - Round r carries entity r + 1, and the next multiframe's Cm is loaded during round
       951.
     - ``test=burst`` and the model, with Cm 100, 454, 951 and 952
   * - R9
     - ICGx1 gates with 24 or more flops broke the 60 ps clock slew limit at TT and the
       46 fF limit at 96 flops, and unbalanced gated branches gave 84 ps of skew.
     - serious
     - About 16 clock pins per gate or a buffer after it, a leaf tree per gated net,
       ungated clusters of equal depth, 75 ps of the insertion budget.
     - Gate count and fanout at synthesis (run records); clock slew in sign-off; the
       insertion and skew script after the clock tree
   * - R10
     - Two 1.8 ns ring budgets in a 4 ns period let each slice use up to 2.17 ns, so a
       slice-to-slice path needed 4.2 ns and the chip's wire.
     - serious
     - Ring ports registered at the pin, and our constraints hold them to 2.2 ns outside
       delay.
     - The ring delays in the functional constraints and the ring paths' slack in
       sign-off
   * - R11
     - Two words of one channel in one bank take eight cycles for the second.
     - minor
     - Stated as contention in the plan.
     - Assertion in the design: an uncontended credit reaches ``tx_data`` within seven
       cycles (``test=single,jc_layout``)
   * - R12
     - The 181 x 113 um figure was a core, and any margin inside it pushed utilization
       above 50%.
     - minor
     - Core sized on whole rows at 50%, margin outside it.
     - The floorplan check in CI

Later work
----------

Two faults were found after the review, by the bench and by the first sign-off run, and
were fixed the same way:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A ring request issued in the ring cycle in which the ring side first saw a one-cycle
       core reset reached the core after its reset had ended. The core performed the write
       while the ring node answered it not ready, and the master repeated it.
     - serious
     - The core answers every request toggle, as not ready when a reset absorbed it, and the
       ring side waits for that answer.
     - ``test=reset_race,reset_phase``
   * - R14
     - The scan stitch left each scan output's tie-off net under the port's name, so a
       written netlist joined it to the last flop of the chain and 346 registers read a
       constant.
     - serious
     - The stitch removes the tie-off cells and nets, and every port gets its own buffer.
     - The sign-off command's equivalence and structure checks on the placed netlist in CI

Second review
-------------

A second reading of the plan against the requirements gave five more cases. Each was
worked through the design as it stood and given a directed test, a probe or a layout run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The pin cleared both flops of each reset synchronizer, so the input of the flop that
       drives the reset tree fell at any point of the cycle. That flop could go metastable
       and hand synchronous resets and clock-gate enables a level that some registers
       took and others did not, while traffic or a register write went on.
     - serious
     - The pin clears only the first flop. Two plain flops carry assertion and release, so
       the reset tree changes only on a clock edge. Release stays three cycles after the
       pin.
     - ``test=reset_race,reset_phase`` (resets at four phases of the core cycle in
       mid-traffic with a write in flight); the reset probes of ``make reset-probes``,
       which fail on the former synchronizer
   * - R16
     - Read as written, the loop had no measure of the input rate: at 100% valid cycles
       and Cm 952 each slot is written faster than a rate word for 77% reads it, and the
       FIFOs overflow within a multiframe.
     - none
     - Already in the design: the loop counts the core cycles of every multiframe and
       divides by that count, and channels start one multiframe after it is known. The
       specification bounds the change of that count (*Interface of odtu_slice*, "Rate
       word").
     - ``test=full_rate,density_step`` (four multiframes at 100% valid with a 20-slot and
       a one-slot channel at Cm 952, then steps of 0.2% up and down)
   * - R17
     - A ring reset pulse between two ring edges clears the request toggle one edge later.
       A core copy taken from the pin would have ended by then, and the core would take the
       toggle's fall as a new request.
     - none
     - Already in the design: the core's copy comes from the ring side's synchronized
       reset, which holds until after the toggle has cleared, and the core reloads its
       last-seen toggle for two more cycles.
     - ``test=ring_reset,ring_reset_short,pairs`` (pulses of 0.2 to 9 ns after a completed write,
       no access without a request, an access in the first allowed cycle)
   * - R18
     - Via stacks from the rails and macro stripes to M8 and M9 need metal on M6 and M7,
       and rails and reserved tracks repeat at different pitches. Removing the macros'
       stacks that met a reserved track left the loop context macro 131 mV of drop, and
       the rails' square 54 nm M6 patches stood closer to 277 of the 480 reserved M6
       tracks than the 72 nm that the spacing table asks beside them.
     - serious
     - Each macro stripe gets its own M8 strap and six stacks whose M6 and M7 parts sit on
       free tracks, with a short M5 jog where needed. Rail stacks use a via with a
       one-wire M6 patch, and each reserved track is chosen clear of every shape by that
       shape's own spacing.
     - The sign-off IR drop and DRC checks; the reserved-track rule of ``make check-rules``
       with the spacing table, which fails on the earlier layout
   * - R19
     - ΣC8D, its CRC-9, the RES bits and OP need 30 bits, and JC4 to JC6 hold 24. Without the
       position of every bit, an extractor and a model could share a wrong layout.
     - none
     - Already in the specification: every JC bit from ITU-T G.709 Annex D (D8, D9, D17,
       D18 and two CRC-9 bits in JC1 to JC3).
     - ``test=single,jc_layout`` with codewords from a second generator that shares no
       code with the first, including single-bit errors in the ΣC8D bits of JC1 and JC2
       and the CRC-9 bits of JC3 and JC6

Review of ECO 1
---------------

The status summary of release 1.1 is made as an ECO on the routed layout of release 1.0.
The change and its plan were read against the requirements and the released project, and
five cases came out of that reading.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The routed 1.0 database has a filler on every empty site, so every new cell takes
       fillers out. A frozen placement that counts them as removed start cells fails, and a
       goal on cells added fails on the fillers put back.
     - serious
     - Fillers are taken out only where a new cell stands and the others keep their names
       and places. The goals count the summary's cells, not the fill. The sign-off
       command's frozen check leaves fillers out of its comparison and refuses an ``except``
       entry that matches nothing, so the frozen table holds no ``except``, and its comment
       says why.
     - The frozen check and the goals of ``odtu_slice_eco1`` in eco1-01 and release-1.1
       (1,630 fillers out, 403 cells added, 0 start cells moved)
   * - E2
     - Every GDS, view, hand-off and own-check target, and the 1.0 sign-off configuration,
       read ``build/flow/eco``. An ECO database written there makes 1.0's equivalence fail,
       and one written elsewhere leaves the hand-off and the checks judging the 1.0 layout
       as 1.1.
     - serious
     - Those targets read the database folder of the configuration that ``CONFIG`` names
       and write into its own folder, with 1.0's folders as the defaults. The ECO writes
       ``build/odtu_slice_eco1/flow/eco``.
     - ``make signoff`` of both configurations from a clean checkout (release-1.1); the 1.0
       DEF rebuilt from an empty build folder has the release build's checksum (eco1-01)
   * - E3
     - CI's function checks took 819 of its 821 s (ci-01). A second bench, coverage and
       mutant set would take CI to about 1,570 s.
     - serious
     - CI runs every function check of the ECO configuration and only lock, design and
       bench of the frozen 1.0 configuration, beside each other.
     - Fresh-clone CI runs (ci-02, ci-03)
   * - E4
     - The MSI alarm is set only when the PSI byte arrives, so after a write of 1 a summary
       of the alarms alone reads clear while the slot stays in mismatch. An alignment loss
       regained between two reads counts no channel event.
     - minor
     - Bit 1 takes the alarm or the mismatch state of a used slot. Bit 4 reads
       ``ALIGN_LOSS`` not zero.
     - ``test=summary`` on the ECO configuration, with ``GLOBAL_STATUS`` compared with the
       model on every read; ``make eco1-bench-bad`` fails a copy whose bit 1 leaves out the
       mismatch state
   * - E5
     - The router moves neighbouring wires and the clock trunk, so a goal on nets rerouted
       cannot be fixed in advance, and insertion, skew and the M6 and M7 clock rule may
       move.
     - minor
     - Untouched nets are held as routed during the ECO's detailed route, except signal
       nets with low metal beside a new cell. The goal allows about a fifth more nets than
       the change touches. The clock and rule checks run on the ECO database.
     - eco1-01 (1,719 nets rerouted, no clock net); ``check-clock`` and ``check-rules`` of
       ``odtu_slice_eco1`` in release-1.1

Review of the derivative
------------------------

The derivative ``odtu_slice_n40`` takes release 1.1's function to 40 channels on an outline of
its own, with spare cells. Its plan was read against the requirements and the released
project, and eight cases came out of that reading.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The bench did not run at 40 channels. The pairs test expected exactly 32 channels, and
       the channels test placed channel c at slot (13c + 111) mod 40, so channels 32 to 39
       landed on slots 7, 20, 33, 6, 19, 32, 5 and 18, which channels 0 to 3 own. The second
       write of a slot set a configuration error and the model comparison failed.
     - serious
     - Every channel walk takes the channel count from the identity register. A slot that
       another channel still owns is a bench error, and a test that moves slots hands them
       back first. ``test=all_channels`` puts forty one-slot channels on every slot at the
       full rate, in the ``wide77`` run.
     - bench-n40-01: every run passes at 40 channels, and releases 1.0 and 1.1 fail only the
       three runs with the T misses of ``signoff/pending``; the bad cases
       ``bench_slot_taken_without_release`` and ``bench_channels_two_slot_rule_of_32`` fail
       on the ownership check
   * - D2
     - Spare scan flops left off the chains fail the floorplan and scan check and the scan
       flush, and flops marked against change stop the tree builder.
     - serious
     - Spare flops go in before the stitch and join the chains by location, D tied, unmarked,
       on ungated leaves. Spare gates go in after global placement and are held and marked.
     - place-n40-01, cts-n40-01 and route-n40-01: the floorplan and scan check with 0 misses,
       the scan flush through 16 chains with the 44 spare flops, the spare check on every
       stage's database with its bad case, and a clock stage that stops on a marked cell
   * - D3
     - The channel count had two sources, the make variable for synthesis and the
       equivalence reference and the copy's own default for the RTL, so a 40-channel bench
       could run over a 32-channel netlist and the outline come from it.
     - serious
     - One setting in ``n40/settings.mk`` for the copy, synthesis, the equivalence reference,
       the bench and the model. The build fails when the copy's parameter or the synthesized
       per-channel registers disagree with it.
     - ``make n40-check-channels`` and its bad cases at 32 (synth-n40-01: 15,599 registers)
   * - D4
     - The bench simulated 77 to 87 s against the sign-off command's 40 s for all runs, which
       makes gate simulation and mutants slow and CI long with three configurations.
     - serious
     - The bench is shorter per check without losing a check group, and CI takes the
       derivative's function checks in place of the released configurations'.
     - bench-n40-01 (cycles and times before and after); mutants-05 (default draw and
       seed 61 pass both bars, seed 83 misses the overall bar at 80%); ci-06 (fresh-clone CI with the derivative, 2,219 s beside the release run; its time on an idle machine not measured)
   * - D5
     - Shared stages that carry the derivative's settings ungated would move release 1.0's
       placed database and the ECO on it, while CI read only sources for the released
       configurations.
     - serious
     - The derivative's settings are in a file that only its rules read, and the shared
       scripts keep release 1.0's values as defaults.
     - ``make check-placed-1.0`` in CI with its bad case (density 0.62); release 1.0's
       floorplan, placed, routed and final DEF checksums in place-n40-01 and release-1.4
   * - D6
     - Raising the cell ceiling to 140,000 would loosen a locked figure, while the
       requirements' 50,000 already assumed 40 channels.
     - minor
     - The ceiling stays at 100,000.
     - The sign-off size check on the derivative (82,717 cells in route-n40-01)
   * - D7
     - Restructuring the read scheduler only below -47 ps placed would leave it about -20 ps
       after the tree, and a pre-selection not masked at commit would bring back R2.
     - minor
     - Aim at about 0 ps at the placed stage, as release 1.0 had.
     - cts-n40-01: the scheduler's worst path at SS after the tree +25.3 ps against release
       1.0's +35.6 ps, so the stage keeps release 1.0's structure; the R1 and R2 runs
       (``wide77``, ``wide100``, ``pairs``) pass at 40 channels (bench-n40-01). The bench
       has no check of the seven-cycle credit latency, which stays open
   * - D8
     - A core at 1.6:1 with a margin gives a die of 1.587:1, where release 1.0 holds the die
       at 1.6:1.
     - minor
     - Sites = 8 x rows + 30 keeps the die at exactly 1.6:1 on whole rows.
     - The floorplan stage's outline line in place-n40-01 (die 209.088 x 130.680 um)
