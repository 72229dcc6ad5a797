# odtu_slice

`odtu_slice` is the ODTUCn.ts demultiplexer and desynchronizer of an 800G OTN chip. It
takes one ODUC2 group from the deframer as two 128-bit lanes, splits its 40 tributary
slots of 5G into up to 32 lower-order ODUs, removes their GMP stuff, and sends each of
them to the ODU switch at a smooth rate set by a desynchronizer loop. Configuration and
status travel over an 8-bit register ring. It is one hardened block in ASAP7 at
1.0625 GHz, with about 61,000 standard cells and ten two-port register-file macros. The
derivative `odtu_slice_n40` is the same RTL with 40 channel contexts, laid out on its own
outline.

![Final layout of odtu_slice, release 2.3: register-file macros outlined in black, standard cells in grey, clock trunk and H-tree on M6 (blue) and M7 (pink)](doc/odtu_slice_clock.png)

The picture is the final database of release 2.3 with only the clock trunk and H-tree wired
(`make picture`); the fully routed picture is `doc/odtu_slice_layout.png`, and the
derivative's is `doc/odtu_slice_n40_clock.png`.

**Release 2.3** (commit f91a302, signed off: SIGNOFF PASS on both configurations and every
own check passing in the release run release-2.3) synthesizes with gatesyn's area goal
(`synthesize -goal area` in `tools/synth.tcl`), so that the synthesized cells and macros of
`odtu_slice` fill 50.8% of the core fixed at RTL freeze (51.1% before), inside the
floorplan check's 50% within one point, and lays out both configurations anew; `rtl/`,
constraints and stage scripts are release 2.2's. Pins keep their edges and layers but move
along them (doc/integration.rst, Ports). One `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of f91a302 gave SIGNOFF PASS under the release bars on each configuration,
passed all 19 own checks of `odtu_slice` and all 23 of the derivative, and ended with exit
0 in 8,984 s (runs/release-2.3.rst).

**Release 2.2** (commit d523e2f, SIGNOFF PASS on both configurations in the release run
release-2.2) is release 2.1's design, databases and hand-off with the report of `make
signoff` made plain. Each own check runs in a make of its own with its log in
`build/signoff/own_checks/` (`build/odtu_slice_n40/signoff/own_checks/` for the
derivative) and is given one PASS or FAIL line; the findings that a bad case prints from its
check on the bad input are marked `bad input:`, and the bad case passes when its check fails
there. Each configuration ends on a summary: the sign-off verdict with any sign-off check
that failed, and the line of each own check, under each that failed its MISS and FAIL lines
with their figures; `make signoff` repeats both summaries last. At release 2.2 it
ended with exit 2, since the floorplan check of `odtu_slice` failed: synthesized cells and
macros filled 51.1% of the core fixed at RTL freeze, where the check holds 50% within one
point; release 2.3 brings the fill to 50.8%.
One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of d523e2f built both
configurations to release 2.0's databases, gave SIGNOFF PASS under the release bars on each,
passed 18 of the 19 own checks of `odtu_slice` and all 23 of the derivative, and ended with
exit 2 on that one (runs/release-2.2.rst).

**Release 2.1** (commit 9fd9d3e, SIGNOFF PASS on both configurations in the release run
release-2.1) is release 2.0's design and databases with the derivative's locked die-area
goal (at most 27,323.7 um²), which its sign-off now judges, and the interface's rule for the
first word after a core reset corrected (*Interface of odtu_slice*, "Multiframe
alignment"). One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of 9fd9d3e
built both configurations to release 2.0's databases and gave SIGNOFF PASS under the
release bars on each (runs/release-2.1.rst), with the floorplan check of `odtu_slice` the
one own check failing, as listed.

**Release 2.0** (commit 7ed6778, SIGNOFF PASS on both configurations in the release run
release-2.0) repairs four faults that releases 1.0 to 1.4 and the derivative shared, and
takes in the T fix, so that both configurations are built from one `rtl/` and laid out
anew (doc/release.rst, runs/repair-01.rst):

* the ΣC8D check took bit 1 of JC4, JC5 and JC6 as an even parity of each octet, and so
  refused about seven sums in eight from a G.709 source; bit 1 of JC4 and JC5 is now RES
  and bit 1 of JC6 the odd parity OP over them;
* the MSI of a tributary slot was read as one byte, PSI[B + 1], where G.709 carries two,
  PSI[2B] and PSI[2B + 1]; both are now taken and compared on 16 bits, in `SLOT_CFG` and
  `SLOT_STATUS` bits 29:14, which changes the register map;
* a channel enabled with no slots decoded the JC of the slot that its last-slot field named
  and started; it now stays waiting;
* a core reset cleared the register answer while the ring node could be sampling it; the
  answer now changes only when an access completes, and the node forms a not-ready response
  from its own copy of the not-ready bit;
* T reads 0 from a core reset until a whole aligned multiframe is measured and keeps its
  value across an alignment loss, as *Interface of odtu_slice*, "Rate word", gives.

One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of 7ed6778 gave SIGNOFF PASS
under the release bars on `odtu_slice` and on `odtu_slice_n40` (runs/release-2.0.rst). One
of the project's own checks failed, the floorplan check of `odtu_slice` at 51.1% fill, so
releases 2.0 to 2.2 of `odtu_slice` are not signed off in the requirements' sense; their
derivative is.

Releases 1.1 to 1.4 were the ECO of `eco/` on release 1.0's routed layout. Release 2.0 has no
use for it: `eco/`, `signoff/odtu_slice_eco1.toml` and the test inputs named `eco1_*` stay in
the tree outside the build and CI, and run at commit 532cc50 (release 1.4), as release 1.0
runs at c52d3a6. *Releases of odtu_slice* (doc/release.rst) gives each earlier release.

## Targets and results

Figures come from the release run release-2.3 (clean checkout of f91a302). Figures that touch the register-file macros rest on
their typical-only view and are estimates.

| Target | Specification | Release 2.3: `odtu_slice` | Release 2.3: `odtu_slice_n40` |
|---|---|---|---|
| Core clock at SS with 5% OCV, both modes | 941 ps | setup +36.5 ps, hold +9.9 ps | setup +51.3 ps, hold +5.5 ps |
| Core clock insertion delay and skew (own check) | at most 350 ps and 80 ps | 318.3 and 59.0 ps at SS, 243.8 and 45.2 at TT, 201.1 and 39.9 at FF | 317.2 and 65.3 ps at SS, 240.9 and 45.5 at TT, 197.7 and 34.5 at FF |
| Die area | at most 24,147.4 um² (`odtu_slice`), 27,323.7 um² (derivative) | 24,147.4 um² | 27,323.6 um² |
| Cells | at most 100,000 | 61,107 | 70,504 |
| Manufacturability rules (own check) | 0 violations each | 0, 0 and 0 | 0, 0 and 0 |
| DRC, default draw (52 of 260 windows; 59 of 294 on the derivative) | 0 violations | 0 | 0 |
| IR drop, static | at most 2.5% | 1.69% (estimate) | 1.73% (estimate) |
| Throughput of the workload | 2.0 slot words a cycle | 2.0 | 2.0 |
| Power on the workload at TT | | 101.0 mW (estimate) | 104.2 mW (estimate) |
| Coverage, lines and branches | at least 90% each | 99.5% and 98.6% | 99.7% and 98.8% |
| Mutants caught, all and control | at least 85% and 70% | 96.7% (29 of 30) and 100% | 96.7% (29 of 30) and 100% |

## Closed and open

Closed:

* The specification, plan, design reviews (R1 to R19, E1 to E5 of the ECO and D1 to D8 of
  the derivative), integration notes and the full-size RTL with its testbench and reference
  model, at 32 and 40 channels from one source.
* The four repairs of release 2.0 and the T fix, each with a test that fails on the RTL
  with its mend withheld and passes on release 2.0's (runs/repair-01.rst): `gmp_op`,
  `msi_pairs`, `empty_slots`, and for the register answer the reset probes' answer check on
  `answer_reset`; T by the `period` checks of the `align`, `core_reset` and `reset_race` runs.
* SIGNOFF PASS under the release bars on the final layout of each configuration, in both
  modes at every corner, with every own check passing (release-2.3), the derivative's die
  area judged against its locked goal (limits-n40-01, release-2.1 to release-2.3), and CI on
  release 2.0's commit (ci-07) and on release 2.2's make rules (ci-09).
* The floorplan check of `odtu_slice`: synthesized for area beside the clock, the cells and
  macros fill 50.8% of the core fixed at RTL freeze, inside 50% within one point (fill-01,
  release-2.3); releases 2.0 to 2.2 failed it at 51.1%.
* The project's own checks on each configuration's database: the three manufacturability
  rules, clock insertion and skew at every corner, scan flush through every chain, the
  four-state reset check, the reset probes, the hand-off checks, the integration trial
  (cross, ends and turns through a V6 via) and, on the derivative, the spare-cell check and
  the equivalence proof with spares in, and the underflow saturation check (saturation-01).
  Each is seen to fail on a bad input. All pass on both configurations (release-2.3).

Open:

* The sign-off command's mutant check counts one survivor on both configurations: bit 1 of
  the count inverted in the saturation compare of the underflow counter of channel 31
  (`odtu_regs.sv`, `base != '1` of `g_chan[31].g_count[1]`), which then stops at 253. It
  needs 254 underflows of one channel, one a multiframe, so no sign-off bench run reaches
  it. The bench's test `event_saturation` (5,235,449 cycles, about 2.8 times the twelve
  runs together) kills it, but is too long for the sign-off bench and runs as an own check
  instead, `make event-saturation` with its bad case `event-saturation-bad` (the mutant
  written as RTL, failing at the 254th underflow). The check joined `make signoff` and CI
  after release 2.1; the release runs release-2.2 and release-2.3 ran it on both
  configurations, where it passed with its bad case.
* A channel disabled and enabled again between the latch of its Cm and sync at the end of
  round 951 and the next multiframe start starts at once with the old Cm, where the
  interface has its GMP sink unsynchronized. `make reenable-gap` (test `reenable_gap`)
  fails on it and is a listed miss, outside `make signoff` and CI. The two ring writes
  need a pause of over 90 cycles there, which the interface's input-stream rules do not
  allow, so no stream within the rules reaches it. A mend passes the test on a copy and
  awaits a release that changes `rtl/` (runs/reenable-01.rst).
* Weaknesses of the bench: `msi_pairs` changes the first byte of one pair only (slot 23);
  the polarity of G.709's availability and occupation bits is not checked by the model;
  the overflow, MSI and GMP loss counts reach 255 in no run.
* The sign-off DRC ran on its default draw on each configuration (52 of 260 windows on
  `odtu_slice`, 59 of 294 on the derivative); no other draw of these layouts was run.
* The bench runs take 109 s (`odtu_slice`) against the sign-off command's 40 s, which keeps
  gate simulation and the mutant check long; CI takes 1,784 to 2,311 s on the present machine (ci-09, ci-10) and took 3,231 to 3,568 s on an earlier
  one (ci-07, ci-08), over the 20-minute aim.

Flat timing across a hierarchy does not apply: the slice is one level.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, reference model and macro models |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, views and checks |
| `eco/` | the ECO of releases 1.1 to 1.4 on release 1.0's routed database, outside the build and CI; it runs at commit 532cc50 |
| `n40/` | the derivative `odtu_slice_n40`: its settings, the make rules of its copy, synthesis, layout and checks, and its channel check |
| `tools/` | synthesis, layout, simulation and equivalence tool calls, and which tool runs each step |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | the project's own checks, the inputs it writes and the bad inputs that prove them |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with
their versions. OpenROAD, Verilator, KLayout, Yosys and Python 3 do the rest. The ASAP7
kit is used as installed under `$FLOW_HOME/platforms/asap7`, and nothing of it is copied
into the repository.

## Commands

The GDS, views, hand-off, picture and check targets work on the database of one sign-off
configuration: `CONFIG=odtu_slice` (the default, database `build/flow/eco`) or
`CONFIG=odtu_slice_n40` (the derivative, database `build/odtu_slice_n40/flow/eco`), each into
its own folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: on the derivative `odtu_slice_n40`, the sign-off command's lock, design, bench, mutant and coverage checks, its flow through placement with both modes timed, the floorplan and scan check, the channel check and the spare check with their bad cases, the equivalence proof, the sign-off command's equivalence and structure checks on the placed netlist, and the early run; the underflow saturation check with its bad case; on `odtu_slice`, lock, design and bench, and its placed DEF against the current release's checksum, with its bad case |
| `make gds` | every stage from the RTL to the GDS of `odtu_slice`, each rebuilt only when its inputs' content changes |
| `make views` | the timing models at three corners, the LEF abstract with the reserved tracks open, the netlist, SPEF, constraints and GDS |
| `make handoff` | the hand-off folder of `odtu_slice`, `build/handoff/` (`CONFIG=odtu_slice_n40` gives the derivative's in `build/odtu_slice_n40/handoff/`, see doc/integration.rst), and `make check-handoff` the checks of each view against the database |
| `make integration-trial` | small tops that route over the block's abstract along every reserved track, end wires on them and turn from M6 to M7 at their crossings, checked by the router and the kit's DRC deck |
| `make port-report` | edge, layer, place and worst slack of every pin group at SS and FF in both modes |
| `make picture` | the README's picture of the final layout |
| `make synth-units` | the synthesis with every module kept, for cells by unit |
| `make n40-source`, `n40-synth`, `n40-synth-units` | the derivative's copy with the channel count of `n40/settings.mk`, its synthesis, which stops when the channel check fails, and its cells by unit (n40/n40.mk) |
| `make n40-floorplan`, `n40-place`, `n40-timing`, `n40-cts`, `n40-route`, `n40-eco` | the derivative's layout by the stage scripts of `odtu_slice` under `build/odtu_slice_n40/flow`, with its own outline and spare pitch, each stage rebuilt only when its inputs' content changes |
| `make n40-gds`, `n40-views`, `n40-handoff`, `n40-picture` | the GDS, views, hand-off folder and picture of the derivative, the same as those targets with `CONFIG=odtu_slice_n40` |
| `make n40-checks` | the project's own checks and bad cases on the derivative's database, one after the other, each listed as passed or failed, with the MISS and FAIL lines of each that failed and its log in `build/odtu_slice_n40/checks/` |
| `make n40-check-spares`, `n40-check-spares-bad` | the spare cells on each stage's database from placement on, and the bad case with spares freed and marked |
| `make n40-equivalence`, `n40-equivalence-final`, `n40-equivalence-bad` | the equivalence of the derivative's placed and final netlists with its copy of the RTL, spare cells in, and the bad case with a spare joined to an output |
| `make n40-sched-paths` | the read scheduler's worst setup paths at SS after the clock tree, in the derivative and in `odtu_slice` |
| `make n40-check-channels`, `n40-check-channels-bad` | the channel check of the derivative's copy and netlist against its setting, and its bad cases on the RTL and netlist of `odtu_slice` and on the derivative's netlist against 32 |
| `make event-saturation`, `event-saturation-bad` | the bench's test `event_saturation` in the four-state simulator (channels 31 and 0 underflow in 260 multiframes, their counts held at 255 and cleared by a write), and its bad case with the underflow count of channel 31 stopping at 253 |
| `make reenable-gap` | the bench's test `reenable_gap` (a channel disabled and enabled again in a pause after its JC and in one after round 951); it fails on the present RTL, a listed miss |
| `make signoff` | for `odtu_slice` and then the derivative: the GDS, views and hand-off folder, the project's own checks with their bad cases and the port report one after the other, each with its log in `signoff/own_checks/` of the configuration's build folder, beside the whole sign-off run; then a summary of each configuration (`signoff/summary.txt`): the sign-off verdict and the sign-off checks that failed, PASS or FAIL for each own check and the MISS and FAIL lines of each that failed; both summaries are printed again at the end, and make fails when either has a FAIL; `SIGNOFF_ARGS=--release` applies the release bars |
