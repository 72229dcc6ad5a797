Releases of odtu_slice
======================

Release 2.3
-----------

Release 2.3 synthesizes for area beside the clock, so that the synthesized cells and macros
of ``odtu_slice`` fill the core fixed at RTL freeze within the floorplan check's bound, and
lays out both configurations anew. It is cut from commit f91a302. Its ``rtl/``,
constraints, stage scripts and bench are those of release 2.2; the synthesis script changed,
and the rule check's bad input moves another wire.

What changed
~~~~~~~~~~~~

* ``tools/synth.tcl`` builds with ``synthesize -goal area``: gatesyn weighs area more
  against a clock that is missed, also builds for balance, and keeps the smaller or faster
  netlist. The register policy, the barred cells and the constraints are unchanged.
* ``odtu_slice`` synthesizes to 61,107 cells in 9,124.1 um² (62,063 in 9,182.7 um² before),
  with 2,715.3 um² of macros 50.8% of the 193.86 x 120.15 um core; the floorplan check holds
  50% within one point and failed at 51.1% before. The derivative synthesizes to 70,504
  cells in 10,487.6 um², 50.0% of its core (50.2% before). Die, core, macro places, pins
  and every limit are as before.
* Both configurations are laid out anew from these netlists, so their databases, placed
  DEF checksum (``check-placed``) and hand-off sets are new.
* Pins keep their edges and layers and move along them, since the pin placement follows the
  netlist; the chip takes release 2.3's abstract (integration notes, "Ports").
* The rule check's bad input moves the longest M6 or M7 wire of the trunk net to M4. The
  first, which it moved before, is on the new layout a 0.19 um stub within a pin's reach,
  which the check exempts, so the bad case found no clock-layer fault there.
* ``signoff/pending`` is empty: the floorplan check's row goes with the miss.

Verdict
~~~~~~~

The release run release-2.3 is one ``make signoff SIGNOFF_ARGS=--release`` call in a fresh
clone of commit f91a302 with an empty build folder (runs/release-2.3.rst). It gave:

* ``odtu_slice``: SIGNOFF PASS, 29 checks passed, none failed (frozen, antenna, rebuilt,
  levels and faults not applicable); own checks 19 passed, none failed; setup +36.5 ps at
  SS, hold +9.9 ps, 61,107 cells, 101.0 mW on the workload at TT (estimate);
* ``odtu_slice_n40``: SIGNOFF PASS, 29 checks passed, none failed (the same five not
  applicable), goals 2 of 2 with the die area 27,323.62 um² against at most 27,323.7; own
  checks 23 passed, none failed; setup +51.3 ps, hold +5.5 ps, 70,504 cells, 104.2 mW
  (estimate).

``make signoff`` ended with exit 0. Release 2.3 is signed off on both configurations.

Release 2.2
-----------

Release 2.2 is release 2.1's design with the report of ``make signoff`` made plain. It is
cut from commit d523e2f. Its
``rtl/``, constraints, stage scripts, bench and test inputs are those of release 2.1, so both
configurations build to release 2.0's databases, and the hand-off folders are the same. What
changed are the make rules that run the project's own checks and report them.

What changed
~~~~~~~~~~~~

* ``make signoff`` runs each own check of a configuration in a make of its own, one after
  the other beside the sign-off command, with its output in
  ``signoff/own_checks/CHECK.log`` of the configuration's build folder, and prints one PASS
  or FAIL line for each. The sign-off command's output goes to the terminal as before and to
  ``signoff/signoff.log``.
* A bad case prints the findings of its check on the bad input with each line marked
  ``bad input:``, and ends on ``PASS`` when its check failed there with the findings it must
  give.
* Each configuration ends on a summary, ``signoff/summary.txt``: the sign-off verdict and
  any sign-off check that failed, then each own check's line, with the MISS and FAIL lines of
  each that failed. ``make signoff`` prints both summaries again at the end and fails when
  either holds a FAIL. ``make n40-checks`` reports its checks the same way.
* ``make signoff`` ends with exit 2, since the floorplan check of ``odtu_slice`` fails at
  51.1% fill against 50% within one point, a listed miss; the summary gives it with that
  figure. No limit and no check changed.

Verdict
~~~~~~~

The release run release-2.2 is one ``make signoff SIGNOFF_ARGS=--release`` call in a fresh
clone of commit d523e2f with an empty build folder. It built both configurations to release
2.0's databases (the same placed and final DEF checksums) and gave:

* ``odtu_slice``: SIGNOFF PASS, 29 checks passed, none failed (frozen, antenna, rebuilt,
  levels and faults not applicable); own checks 18 passed, 1 failed: ``check-layout``,
  ``MISS: synthesized cells and macros fill 51.1% of the core, not 50%``;
* ``odtu_slice_n40``: SIGNOFF PASS, 29 checks passed, none failed (the same five not
  applicable), goals 2 of 2 with the die area 27,323.62 um² against at most 27,323.7; own
  checks 23 passed, none failed.

The sign-off command gave SIGNOFF PASS on both configurations, but one of the project's own
checks failed on ``odtu_slice``, so release 2.2 of ``odtu_slice`` is not signed off in the
requirements' sense; the derivative is. ``make signoff`` ended with exit 2 on that check.

Release 2.1
-----------

Release 2.1 is release 2.0's design with the derivative's locked limits complete and one
sentence of the interface corrected. It is cut from commit 9fd9d3e. Its ``rtl/``, constraints, stage scripts, bench and test
inputs are those of release 2.0 (commit 7ed6778), so both configurations build to release
2.0's databases. The chip team builds it from its release commit with ``make signoff`` and
takes the same hand-off folders as for release 2.0.

What changed
~~~~~~~~~~~~

* The locked limits of ``odtu_slice_n40`` carry the die-area goal of its fixed outline, at
  most 27,323.7 um² (209.088 x 130.680 um, 27,323.6 um², rounded up to the tenth), so the
  derivative's sign-off judges its die area as that of ``odtu_slice`` does. The sign-off
  command's lock and goals checks on release 2.0's layout of the derivative: run
  limits-n40-01.
* *Interface of odtu_slice*, "Multiframe alignment": after a core reset the first valid word
  is row 1 word 0 of frame 0, as the RTL has always done. A stream that starts inside a frame
  after a core reset therefore has its first ``rx_sof`` out of place, starting frame 1;
  before the first acquisition this decides only which bytes are decoded as JC. The RTL does
  not change.

Verdict
~~~~~~~

The release run release-2.1 is one ``make signoff SIGNOFF_ARGS=--release`` call in a fresh
clone of commit 9fd9d3e with an empty build folder. It built both configurations to release
2.0's databases (the same placed and final DEF checksums) and gave:

* ``odtu_slice``: SIGNOFF PASS, 29 checks passed, none failed (frozen, antenna, rebuilt,
  levels and faults not applicable);
* ``odtu_slice_n40``: SIGNOFF PASS, 29 checks passed, none failed, its goals check judging
  the die area, 27,323.62 um² against at most 27,323.7 (the same five not applicable).

The sign-off command gave SIGNOFF PASS on both configurations, with release 2.0's figures.
The own checks passed but the floorplan check of ``odtu_slice`` at 51.1% fill, so release
2.1 of ``odtu_slice`` is not signed off in the requirements' sense.

Release 2.0
-----------

Release 2.0 repairs four faults of the RTL that releases 1.0 to 1.4 and the derivative
shared, takes in the T fix, and lays both configurations out anew from one source. It is
cut from commit 7ed6778 (the design and scripts of 4937405, with documents added). The chip
team builds it from that commit with ``make signoff``
and takes ``build/handoff/`` for ``odtu_slice`` and ``build/odtu_slice_n40/handoff/`` for
the derivative. The outline, pins, clocks, constraints and stage scripts of ``odtu_slice``
are those of release 1.0; its cells, layout and every view of the hand-off set but the
constraints are new. The ECO of releases 1.1 to 1.4 is not part of it (``eco/`` runs at
commit 532cc50).

What changed
~~~~~~~~~~~~

* ΣC8D check (*Interface of odtu_slice*, "GMP overhead"). A received ΣC8D was accepted only
  when its CRC-9 was good and each of JC4, JC5 and JC6 held an even number of ones, so a
  G.709 source, whose bit 1 of JC4 and JC5 is RES and bit 1 of JC6 the odd parity OP over
  them, was refused in about seven multiframes of eight. The decoder now takes the sum on a
  good CRC-9 and a good OP and checks nothing else of those octets. Test ``gmp_op`` (in the
  ``burst`` run).
* MSI (*Interface of odtu_slice*, "MSI check" and register map). The MSI of tributary slot B
  was read as PSI[B + 1] alone, so tributary slots 11 to 20 of each lane were never checked
  and slots 1 to 10 were compared with a byte of another slot's pair. Each lane now takes
  PSI[2B] and PSI[2B + 1] and compares all 16 bits; ``SLOT_CFG`` and ``SLOT_STATUS`` hold them
  on bits 29:14. This changes the register map. Test ``msi_pairs`` (in the ``wide77`` run).
* A channel enabled with no slots decoded the JC of the slot its last-slot field named and
  started. It now stays waiting. Test ``empty_slots`` (in the ``align`` run).
* Register answer under a core reset. A core reset cleared the register answer while the
  ring node could be sampling it. The answer now changes only when an access completes, and
  the node forms a not-ready response from its own copy of the not-ready bit. Test
  ``answer_reset`` (in the ``reset_race`` run) with the reset probes' answer check.
* T (*Interface of odtu_slice*, "Rate word"). The T erratum of releases 1.0 to 1.4 is
  mended in both configurations: T reads 0 from a core reset until a whole aligned
  multiframe has been measured and keeps its value across an alignment loss. The
  ``period`` checks of ``align``, ``core_reset`` and ``reset_race`` pass.
* The bench's source sends RES 0 and OP 1 and the MSI in G.709's two-byte layout, and its
  model follows the interface in each of the above. The twelve bench runs grew from
  1,632,775 to 1,888,078 cycles; the workload run, and with it the throughput figure, is
  unchanged. The bench checks the ring node's timing bounds on every response.
* The derivative is built from ``rtl/`` with its channel count alone, with no patch.

Each test above fails on release 2.0's RTL with its own mend withheld and passes on release
2.0's RTL; runs/repair-01 gives the first error of each.

Verdict
~~~~~~~

The release run release-2.0 is one ``make signoff SIGNOFF_ARGS=--release`` call in a fresh
clone of commit 7ed6778 with an empty build folder. It built both configurations from the RTL
to their final databases at 4 layout threads, and both came out as the record runs' layouts
(``odtu_slice``'s placed DEF with the checksum da7bc3a4, the record check passing on both).

* ``odtu_slice``: SIGNOFF PASS, 29 checks passed, none failed (frozen, antenna, rebuilt,
  levels and faults not applicable).
* ``odtu_slice_n40``: SIGNOFF PASS, 29 checks passed, none failed (the same five not
  applicable).

The sign-off command gave SIGNOFF PASS on both configurations. The project's own checks
beside it passed, each bad case failing as it should, except the floorplan check of
``odtu_slice``, which fails at 51.1% fill; make therefore ends with an own check of
``odtu_slice`` failed, and release 2.0 of ``odtu_slice`` is not signed off in the
requirements' sense. CI on the release commit passed (ci-07).

Targets against the release figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``odtu_slice``
     - ``odtu_slice_n40``
   * - Core clock at SS with 5% OCV, both modes
     - 941 ps
     - setup +40.1 ps, hold +6.9 ps
     - setup +43.6 ps, hold +9.7 ps
   * - Core clock insertion delay and skew at SS (own check)
     - at most 350 ps and 80 ps
     - 308.2 ps and 50.9 ps
     - 315.8 ps and 52.2 ps
   * - Die area
     - at most 24,147.4 um² and 27,323.7 um²
     - 24,147.4 um²
     - 27,323.6 um²
   * - Cells
     - at most 100,000
     - 62,063
     - 71,514
   * - Manufacturability rules (own check)
     - 0 violations each
     - 0, 0 and 0
     - 0, 0 and 0
   * - DRC, default draw (52 of 260 and 59 of 294 windows)
     - 0 violations
     - 0
     - 0
   * - IR drop, static (estimate)
     - at most 2.5%
     - 1.74%
     - 1.25%
   * - Throughput of the workload
     - 2.0 slot words a cycle
     - 2.0
     - 2.0
   * - Power on the workload at TT (estimate)
     -
     - 101.2 mW
     - 104.2 mW
   * - Coverage, lines and branches
     - at least 90% each
     - 99.5%, 98.6%
     - 99.7% and 98.8%
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 96.7%, 100%
     - 96.7% (29 of 30) and 100%

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The floorplan check of ``odtu_slice`` fails at 51.1% fill (*Plan of the odtu_slice block*, RTL
  freeze).
* One mutant survives the sign-off mutant check on both configurations: the saturating
  underflow counter of channel 31, which no sign-off bench run reaches. The own check
  ``event-saturation``, added after release 2.1, kills it (saturation-01).
* The bench weaknesses that the README lists.
* DRC ran on the default draw of each layout only (52 of 260 and 59 of 294 windows).

Release 1.4
-----------

Release 1.4 is the ECO of release 1.1 routed again so that its wires keep the clock nets'
double spacing, with two register behaviours specified that were open before. It is cut
from commit 532cc50. The chip team builds it from that commit with ``make signoff`` and
takes ``build/odtu_slice_eco1/handoff/``, which holds the same files as release 1.1's set.
The RTL, the ECO's design patch and release 1.0's database are those of release 1.1.

What changed
~~~~~~~~~~~~

* The ECO stage routes the nets of the change under a rule with the clock rules' spacing
  on M6 and M7, so no new wire comes within 64 nm of a clock wire there, and fails when the
  router reports metal inside a non-default rule's spacing. The router's count of such
  places went from 2 to 0, and 1,724 nets were rerouted where release 1.1 rerouted 1,719,
  still with no clock net among them (eco1-02). The layout, and with it every view of the
  hand-off set but the constraints, is new. The ECO's cells, their places and the netlist's
  connections are those of release 1.1.
* *Interface of odtu_slice* now specifies the mismatch state of an unused slot (section
  "MSI check") and T after a core reset and across an alignment loss (section "Rate
  word"). The model follows both, and the bench reads each case through the ring in the
  earliest core access after a core reset (``test=status_reset``) and across alignment
  losses. The T checks form a group of their own (``period``), whose misses do not end a
  run early, so the runs' other checks are still judged.
* The floorplan and placement scripts take the rows, the sites and a spare-cell pitch from
  the environment, for the 40-channel derivative. Without them release 1.0's settings
  stand, and release 1.0's DEF checksums did not move (place-n40-01 and this release's
  run). CI compares release 1.0's placed DEF with the released one.
* We ran the sign-off DRC on further draws of the deck's windows of the release 1.4 layout
  (drc-02).

T erratum
~~~~~~~~~

The RTL of releases 1.0 to 1.4 loads T at every multiframe start, aligned or not, so
``GLOBAL_STATUS`` bits 31:16 do not follow section "Rate word" in two cases:

* after a core reset, T reads the cycles since reset at the first multiframe start (4 to
  2,295 in the bench) where the specification gives 0;
* after an alignment loss, T reads the length of the broken multiframe (57,360 and 57,864
  in the bench) where the specification keeps the last period measured (19,120 and
  19,214).

Software that reads T only while alignment has held for two multiframes sees correct
values. The three bench runs that read these cases fail on both configurations in the
``period`` group alone, and their rows in ``signoff/pending`` give the figures. With them the
gate runs of the same tests fail, and the mutant check has no clean run to judge mutants
against. The derivative ``odtu_slice_n40`` carries the fix.

Verdict
~~~~~~~

The release run release-1.4 is one ``make signoff SIGNOFF_ARGS=--release`` call in a fresh
clone of commit 532cc50 with an empty build folder. Release 1.0's DEF keeps its checksum
45dbb4bf, and the ECO's DEF has the checksum 3df69206 of eco1-02. Under the release bars an
open item fails, so both configurations end in SIGNOFF FAIL: ``odtu_slice_eco1`` with 26 checks
passed and ``odtu_slice`` with 25, and in each the failed checks are bench, coverage, mutants
and gatesim, whose every failed item is a row of ``signoff/pending`` for the T erratum. No
other check failed, lock, frozen, goals and record among those that passed. Every own check
of both configurations passed with its bad case failing. The run took 168 minutes. Release
1.4 is therefore not signed off: it is released with the T erratum listed, for the corrected
route that the chip needs.

Targets against the release figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from release-1.4 and, where it gives none, from the run named.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release figure
   * - Core clock at SS with 5% OCV, both modes at every corner
     - 941 ps
     - setup +32.6 ps, hold +9.6 ps
   * - Core clock insertion delay and skew
     - at most 350 ps and 80 ps
     - 293.5 ps and 46.5 ps at SS (221.3 and 35.0 at TT, 180.3 and 28.7 at FF)
   * - Outline
     - 1.6:1, die area at most 24,147.4 um²
     - 196.56 x 122.85 um, 24,147 um², unchanged from 1.0
   * - ECO goals
     - cells added at most 420, moved 0, nets rerouted at most 2,000
     - 403, 0 and 1,724
   * - Signal metal inside a clock net's rule spacing
     - none
     - 0 places (release 1.1: 2) (eco1-02)
   * - Cells
     - at most 100,000
     - 59,975 synthesized, 70,188 placed
   * - Manufacturability rules (clock layers, padding, reserved tracks)
     - 0 violations each
     - 0, 0 and 0
   * - Static IR drop, each rail
     - at most 2.5%
     - 1.55% on VDD, 1.40% on VSS (estimate)
   * - Throughput of the workload
     - 2.0 slot words a cycle
     - 2.0
   * - Coverage, lines and branches
     - at least 90%
     - not measured while three bench runs fail on T
   * - Mutants on the default draw, all and control
     - 85% and 70%
     - not judged while three bench runs fail on T
   * - Power on the workload at TT
     -
     - 101.4 mW (estimate)
   * - DRC on the deck's windows
     - clean
     - 0 violations on the default draw and 29 seeds, 258 of 260 windows (drc-02)

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The T erratum above, on both configurations: SIGNOFF OPEN in place of SIGNOFF PASS.
* Two of the die's 260 windows (8,0 and 8,1, on the south edge) were drawn by no seed tried,
  so the kit's deck never checked them (drc-02).
* The bench's mutant figures on the 32-channel configurations cannot be measured while
  their clean runs fail. The figures of mutants-04 (release 1.3's bench on the RTL of
  release 1.0) are the last ones.
* Everything listed open for release 1.1 below still stands, except the two ECO wires
  inside a clock rule's spacing, which eco1-02 removed.

Release 1.3
-----------

Release 1.3 changes the bench and nothing else. It is cut from commit 06eecf9. The RTL, the
ECO patches' design changes, the flow and both databases are those of release 1.1, and
``make signoff`` and ``make handoff`` build the same hand-off set.

What changed
~~~~~~~~~~~~

* ``test=channels`` stops the upper half of the channels by a lost synchronization while
  the lower half runs, as well as the other way round, so that every channel runs while the
  channel sixteen numbers from it stops; every channel decodes a Cm change while it runs;
  the GMP error counts of each channel are cleared after a JC that changed its Cm, when it
  holds a CnD, and read back with its context; and the events of every channel are read,
  cleared by the parity of the channel number, and read again, so that a clear taken by a
  neighbouring number shows (mutants-04).
* The ECO's bench patch was regenerated on the new bench with the same changed lines.
* The test runs two multiframes longer, so the bench grew from 1,490,518 to 1,547,877
  cycles in its twelve runs. The workload run is unchanged, and with it the recorded bench
  and power figures.
* CI runs the coverage check on release 1.0's configuration beside its bench, and the
  release configuration's function job builds one model fewer beside its mutant check.

Verdict
~~~~~~~

The release run release-1.3 is one ``make signoff SIGNOFF_ARGS=--release`` call in a fresh
clone of commit 06eecf9. Both databases came out with the DEF checksums of release 1.1.
``odtu_slice_eco1`` gave SIGNOFF PASS under the release bars with 30 checks passed, and
``odtu_slice`` with 29, and every own check of both passed with its bad case failing. The
run took 161 minutes and ended with exit status 0. Coverage is 99.5% of lines and 98.6% of
branches on both configurations, and every other figure is that of release 1.1.

Mutant draws
~~~~~~~~~~~~

On the RTL of release 1.0 the new bench catches 26, 26, 26, 27 and 28 of 30 on seeds 7, 23,
29, 101 and 43, which were used while writing the tests, and 30 of 30 on seed 61, measured
once; in control it catches 17, 18, 19, 19, 17 and 18 of 20. Both bars hold on every draw
(mutants-04). On the default draw it catches 28 of 30 and 20 of 20 on both configurations
(release-1.3).

Open and unchecked
~~~~~~~~~~~~~~~~~~

* Every draw leaves survivors; those that no run reaches are listed with their reasons in
  mutants-04, and those that a test can reach have their next test named there.
* CI passed in 1,454 s on an idle machine, 254 s over its 20-minute aim (ci-05); moving
  the coverage check to release 1.0's function job did not shorten it.
* Everything listed open for release 1.1 below still stands, except the bench's figures on
  other draws, which mutants-04 replaces.

Release 1.2
-----------

Release 1.2 changes the bench and nothing else. It is cut from commit 7b59b28. The RTL, the
ECO patches' design changes, the flow and both databases are those of release 1.1, and
``make signoff`` and ``make handoff`` build the same hand-off set.

What changed
~~~~~~~~~~~~

* ``test=channels`` puts every channel number on its own slots with its own JC sequence,
  every change with a one-bit error in each position of either octet, stops half the
  channels by a lost synchronization and by a wrong MSI on every slot while the other half
  runs, reads each wrong MSI back, and clears error counts and events beside other
  channels (mutants-03).
* ``test=pairs`` gives every channel number two words in one cycle, with slots from 32 up,
  in four groups of eight channels at full load.
* The model's source takes a one-bit error at any position of JC1 or JC2. The ECO's bench
  patch was regenerated on the new bench with the same changed lines.
* The two tests join existing runs, so the bench keeps twelve runs. They add 233,499 cycles
  (1,257,019 to 1,490,518). The workload run is unchanged, and with it the recorded bench
  and power figures.

Verdict
~~~~~~~

The release run release-1.2 is one ``make signoff SIGNOFF_ARGS=--release`` call in a fresh
clone of commit 7b59b28. Both databases came out with the DEF checksums of release 1.1.
``odtu_slice_eco1`` gave SIGNOFF PASS under the release bars with 30 checks passed, and
``odtu_slice`` with 29, and every own check of both passed with its bad case failing. The
run took 167 minutes and ended with exit status 0. Coverage is 99.5% of lines and 98.6% of
branches on both configurations, and every other figure is that of release 1.1.

Mutant draws
~~~~~~~~~~~~

On the RTL of release 1.0 the new bench catches 26, 25, 24 and 27 of 30 on seeds 7, 23, 29
and 101, which were used while writing the tests, and 27 of 30 on seed 43, measured once.
The overall bar of 85% fails on seeds 23 and 29, and control passes on every draw
(mutants-03). On the default draw it catches 28 of 30 and 20 of 20 on
both configurations (release-1.2).

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The bench misses the overall mutant bar on seeds 23 and 29. The survivors and the next
  test for each are in mutants-03.
* Everything listed open for release 1.1 below still stands, except the bench's figures on
  other draws, which mutants-03 replaces.

Release 1.1
-----------

Release 1.1 adds four read-only summary bits to ``GLOBAL_STATUS`` (*Interface of
odtu_slice*, section "Status summary"). It was made as an ECO on the routed layout of
release 1.0, and is cut from commit 28622af. The chip team builds it from that commit with
``make signoff`` and takes the folder that ``make handoff`` writes,
``build/odtu_slice_eco1/handoff/``, with the same files as release 1.0's set.

What changed
~~~~~~~~~~~~

* The RTL, bench and model changes are the patches in ``eco/``, which make applies to a copy
  of ``rtl/``, ``tb/`` and ``design.json``. The released files are those of release 1.0.
* The ECO logic (403 cells) was synthesized alone from the patched copy and placed in the
  gaps beside the registers it reads. No 1.0 cell moved, 1,630 fillers were taken out under
  the new cells, and 1,719 nets were rerouted with the others held as routed, no clock net
  among them (eco1-01).
* The sign-off configuration ``odtu_slice_eco1`` includes the locked limits of its name,
  compares the layout with the routed 1.0 DEF in a ``[frozen]`` table, and holds the ECO's
  goals on cells added (at most 420), cells moved (0) and nets rerouted (at most 2,000).
* The bench compares the loop's rate word, every GMP pattern, channels 16 to 31, the reset
  values of every register and the summary bits with the model (mutants-01). It grew from
  56,426 to 82,520 cycles in the workload run, so the recorded bench and power figures of
  both configurations were renewed.

Verdict
~~~~~~~

The release run release-1.1 is one ``make signoff SIGNOFF_ARGS=--release`` call in a fresh
clone of commit 28622af. ``odtu_slice_eco1`` gave SIGNOFF PASS under the release bars, 30
checks passed and antenna, rebuilt, levels and faults not applicable, with its frozen
comparison and every goal met. Its own checks passed, the hand-off checks and the
integration trial on the ECO's abstract among them, except the reset probes, which failed on
a count of the bench's own (two requests where it expected one). Commit 6429848 mends that
count, and the reset probes then passed on both configurations. Release 1.1 is cut from
28622af for the database and from 6429848 for the bench's probe count, which no sign-off
check reads. In the same run ``odtu_slice`` gave SIGNOFF PASS under the release bars, 29 checks
passed, on a database with release 1.0's DEF checksum and the stronger bench, and its own
checks passed but for the same probe count. The run took 135 minutes (release-1.1).

Targets against the release figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from release-1.1 and, where it gives none, from the run named.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release figure
   * - Core clock at SS with 5% OCV, both modes at every corner
     - 941 ps
     - setup +33.6 ps, hold +9.0 ps
   * - Core clock insertion delay and skew
     - at most 350 ps and 80 ps
     - 293.5 ps and 46.4 ps at SS (221.3 and 35.0 at TT, 180.3 and 28.7 at FF)
   * - Outline
     - 1.6:1, die area at most 24,147.4 um²
     - 196.56 x 122.85 um, 24,147 um², unchanged from 1.0
   * - ECO goals
     - cells added at most 420, moved 0, nets rerouted at most 2,000
     - 403, 0 and 1,719
   * - Cells
     - at most 100,000
     - 59,975 synthesized, 70,188 placed
   * - Manufacturability rules (clock layers, padding, reserved tracks)
     - 0 violations each
     - 0, 0 and 0
   * - Static IR drop, each rail
     - at most 2.5%
     - 1.55% on VDD, 1.40% on VSS (estimate)
   * - Throughput of the workload
     - 2.0 slot words a cycle
     - 2.0
   * - Coverage, lines and branches
     - at least 90%
     - 99.2% and 98.1%
   * - Mutants on the default draw, all and control
     - 85% and 70%
     - 28 of 30 and 20 of 20
   * - Power on the workload at TT
     -
     - 101.4 mW (estimate)
   * - DRC on five draws of the deck's windows
     - clean
     - 0 violations, 165 of 260 windows (drc-01)

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The bench misses the mutant bars on some draws: 24 of 30 on seed 7 (mutants-01).
* The sign-off DRC deck ran on 165 of the 260 windows over five draws of the 1.1 layout
  (drc-01).
* Two ECO wires lie inside the double spacing of a clock net's non-default rule, which the
  router and sign-off judge at the normal spacing (eco1-01).
* Everything listed open for release 1.0 below still stands, except the vias from reserved
  tracks, which the integration trial now turns through at their crossings.

Release 1.0
-----------

Release 1.0 is the block as signed off in signoff-04 and in the release run release-1.0,
cut from commit c52d3a6. The chip team builds it from that commit with
``make signoff`` and takes the folder that ``make handoff`` writes.

Hand-off set
~~~~~~~~~~~~

``build/handoff/`` holds the GDS, the LEF abstract with the reserved M6 and M7 tracks open,
the final netlist, Liberty at SS, TT and FF, SPEF for each corner, the constraints of both
modes with the files they source, the rule-check report and the checksums of all of them.
*Integration notes for odtu_slice* lists each file with its use and the command that
builds it, and gives the ports, clocks, resets, scan chains, power and routing rules.

Verdict
~~~~~~~

``signoff run signoff/odtu_slice.toml --release`` gave SIGNOFF PASS: 29 checks passed, the
figures within the record of signoff-04, nothing open in ``signoff/pending``, and frozen,
antenna, rebuilt, levels and faults not applicable. In the same build the hand-off folder
was written, each hand-off check passed and failed on its bad case, the integration trial
passed and failed on its bad case, and the other own checks passed with their bad cases
failing (run release-1.0). The figures below come from signoff-04 and release-1.0, which
read the same layout.

Targets against the release figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release figure
   * - Core clock at SS with 5% OCV, both modes at every corner
     - 941 ps
     - setup +47.8 ps, hold +9.9 ps
   * - Core clock insertion delay and skew
     - at most 350 ps and 80 ps
     - 293.4 ps and 46.4 ps at SS (221.2 and 35.0 at TT, 180.3 and 28.7 at FF)
   * - Outline
     - 1.6:1, die area at most 24,147.4 um²
     - 196.56 x 122.85 um, 24,147 um²
   * - Cells
     - at most 100,000
     - 59,257 synthesized, 69,795 after the ECO stage
   * - SLVT share
     - at most 35%
     - 8.9%
   * - Manufacturability rules (clock layers, padding, reserved tracks)
     - 0 violations each
     - 0, 0 and 0
   * - Static IR drop, each rail
     - at most 2.5%
     - 1.54% on VDD, 1.40% on VSS (estimate)
   * - Throughput of the workload
     - 2.0 slot words a cycle
     - 2.0
   * - Coverage, lines and branches
     - at least 90%
     - 99.2% and 97.8%
   * - Mutants, all and control
     - 85% and 70%
     - 93.3% and 100%
   * - Power on the workload at TT
     -
     - 100.8 mW (estimate)

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The register files have typical views only, so timing through them, power and IR drop
  are estimates, and the GDS holds no layout for them.
* The loop corrects each channel's fill once a multiframe, so the multiframe period may
  change only as slowly as *Interface of odtu_slice*, "Rate word", allows.
* Two mutants survive the bench: a status counter that differs only after 254 underflows
  of one channel, beyond any run, and the reset term of the handshake's settle flag, for
  which no run was written.
* The integration trial routed no via from a reserved track, and the kit's deck does not
  judge M7 tip-to-tip spacing. Chip wire ends beside the block's own wire ends rely on the
  chip's router and the metal that the abstract shows.
* The router leaves 73 loops on M1 at clock leaf pins. Its DRC and the sign-off routing
  check pass.
* The crossing entry for the scan-mode reset bypass is taken on its reason, and the
  sign-off command lists it as not verified.
* The sign-off DRC runs the deck on 52 of the die's 260 windows.
* The three SPEF files are one extraction, and the constraints source the sign-off
  command's helper by its installed path.
