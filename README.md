# odtu_slice

`odtu_slice` is the ODTUCn.ts demultiplexer and desynchronizer of an 800G OTN chip. It
takes one ODUC2 group from the deframer as two 128-bit lanes, splits its 40 tributary
slots of 5G into up to 32 lower-order ODUs, removes their GMP stuff, and sends each of
them to the ODU switch at a smooth rate set by a desynchronizer loop. Configuration and
status travel over an 8-bit register ring. It is one hardened block in ASAP7 at
1.0625 GHz, with about 60,000 standard cells and ten two-port register-file macros.

![Final layout of odtu_slice, release 1.1: register-file macros outlined in black, standard cells in grey, clock trunk and H-tree on M6 (blue) and M7 (pink)](doc/odtu_slice_clock.png)

The picture is the final database of release 1.1, whose placement and clock tree release 1.4
keeps, with only the clock trunk and H-tree wired (`make picture CONFIG=odtu_slice_eco1`); the fully routed picture is
`doc/odtu_slice_layout.png`.

**Release 1.4**, cut from commit 532cc50, is release 1.1's ECO routed again so that its
wires keep 64 nm from every clock wire on M6 and M7, the spacing of the clock nets'
non-default rule (runs/eco1-02.rst: 2 places inside that spacing before, 0 after, 1,724 nets
rerouted, no clock net). It also specifies the mismatch state of an unused slot and T after
a core reset and across an alignment loss (doc/interface.rst). The RTL of releases 1.0 to
1.4 loads T at every multiframe start, against the specification: three bench runs fail on
T alone on both configurations, with the gate runs of the same tests, and coverage and the
mutant check then have no clean bench to measure on. These items stand in
`signoff/pending`, and with them the release run gives **SIGNOFF FAIL** under the release
bars, which allow no open item: in the release run release-1.4, from a clean checkout, both
configurations failed only on these rows, every other check passed (lock, frozen, goals and
record among them) and every own check passed. Release 1.4 is therefore not signed off. The 40-channel derivative carries the fix.
Release 1.4's GDS, abstract, Liberty views and SPEF are new; its netlist and constraints
are byte for byte those of release 1.1.

**Release 1.3**, cut from commit 06eecf9, is release 1.1 with the bench strengthened
again: its channels test stops each half of the channels while the other half runs, sends
Cm changes while every channel runs, clears error counts after a Cm change and clears
events by the parity of the channel number (runs/mutants-04.rst). The RTL, the ECO and both
databases are those of release 1.1. In the release run release-1.3, from a clean checkout,
both configurations gave **SIGNOFF PASS** under the release bars (30 and 29 checks) and
every own check passed. The bench holds the mutant bars on the default draw and on six
other draws, one of them measured once.

**Release 1.2** (commit 7b59b28) added the bench's channels and pairs tests
(runs/mutants-03.rst); its bench missed the overall mutant bar on seeds 23 and 29.

**Release 1.1**, cut from commit 28622af with the bench's probe count of 6429848 (doc/release.rst), adds four summary bits to
`GLOBAL_STATUS` and is made as an ECO on the routed layout of release 1.0: 403 cells in the
gaps beside their registers, no 1.0 cell moved, the pins, clock tree and scan chains as they
were. Its figures come from signoff-05, the first whole sign-off of the ECO configuration,
from eco1-01, the ECO stage, and from release-1.1, the release run of both configurations
from a clean checkout. In release-1.1 the ECO configuration `odtu_slice_eco1` gave
**SIGNOFF PASS** under the release bars, 30 checks passed and the rest not applicable, with
its frozen comparison and goals met. Its own checks, the hand-off checks and the integration
trial on the ECO's abstract passed, except the reset probes, which failed on a count of the
bench's own and pass since commit 6429848 mends it. In the same run release 1.0's
configuration `odtu_slice` gave **SIGNOFF PASS** under the release bars (29 checks) with the
stronger bench, and its own checks passed but for the same count. `signoff/pending` was
empty then.

Release 1.0 (commit c52d3a6) stays buildable: `make gds` rebuilds its database with the
release build's DEF checksum 45dbb4bf, from an empty build folder and in the release run.

## Targets and results

Figures come from the run named beside each. Figures that touch the register-file macros
rest on their typical-only view and are estimates.

| Target | Specification | Release 1.4 | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 941 ps | setup +32.6 ps, hold +9.6 ps, both modes at every corner (1.1: +33.6 and +9.0; 1.0: +47.8 and +9.9) | release-1.4 |
| Routed func WNS at SS and hold at FF, flow timer after the ECO | 0 ps or better | +17.5 ps and +10.5 ps (1.1: +18.3 and +10.5; 1.0: +31.4 and +10.5) | eco1-02 |
| Scan shift in both domains | 10 ns | met (sign-off slack check) | release-1.4 |
| Core clock insertion delay | at most 350 ps | 293.5 ps at SS, 221.3 at TT, 180.3 at FF | release-1.4 (own check) |
| Core clock skew, macro clock pins included | at most 80 ps | 46.5 ps at SS, 35.0 at TT, 28.7 at FF | release-1.4 (own check) |
| Cells, planned about 60,000 after synthesis (first estimate 50,000), ceiling 100,000 | N_CHAN from 32 to 40 | 59,975 synthesized at N_CHAN = 32, 70,188 placed (69,795 in 1.0, 403 added by the ECO); breakdown by unit in synth-04 | signoff-05, eco1-01, synth-04 |
| Outline | 1.6:1 at 50%, die area at most 24,147.4 um² | core 193.86 x 120.15 um, die 196.56 x 122.85 um (24,147 um²), unchanged from 1.0 | release-1.4 |
| ECO goals on the frozen 1.0 layout | cells added at most 420, cells moved 0, nets rerouted at most 2,000 | 403, 0 and 1,724, no clock net rerouted; placement, clock tree, pins, pin order and outline unchanged | release-1.4, eco1-02 |
| SLVT share | at most 35% of cells | 8.9% at placement, no SLVT cell added by the ECO | signoff-04, eco1-01 |
| Clock nets on M6 and M7 up to the last cluster buffers | 0 violations | 0 in 195 tree nets | release-1.4 (own check) |
| One site of padding on cells with five or more signal pins | 0 violations | 0 in 34,062 padded cells | release-1.4 (own check) |
| One track in four on M6 and M7 free, with spacing table, end of line and supply shapes on grid | 0 violations | 0 in 1,247 groups | release-1.4 (own check) |
| Signal metal inside a clock net's rule spacing | none | 0 places (router and own shape check; release 1.1: 2) | eco1-02, release-1.4 (own check) |
| Router markers, DRC deck, LVS | clean | 0 markers; DRC pass with 0 violations on the default draw and 29 seeds, 258 of 260 windows (2 never drawn); LVS pass | eco1-02, release-1.4, drc-02 |
| Static IR drop, each rail | at most 2.5% | 1.55% on VDD, 1.40% on VSS (estimate) | release-1.4 |
| Throughput of the workload | 2.0 slot words a cycle | 2.0 | release-1.4 |
| Coverage | 90% of lines and branches | not measured while three bench runs fail on T (release 1.3's bench: 99.5% and 98.6%) | release-1.4, release-1.3 |
| Power on the workload | | 101.4 mW (estimate, typical-only macro view) | release-1.4 |
| Mutants, default draw | 85% of 30, 70% of 20 in control | not judged while three bench runs fail on T (release 1.3's bench: 28 of 30, 20 of 20 on both configurations) | release-1.4, release-1.3 |
| Mutants, other draws of the 1.0 RTL, bench of release 1.3 | the same bars on any draw | seed 7: 26 of 30 and 17 of 20; seed 23: 26 of 30 and 18 of 20; seed 29: 26 of 30 and 19 of 20; seed 101: 27 of 30 and 19 of 20; seed 43: 28 of 30 and 17 of 20; seed 61, against which no test was written: 30 of 30 and 18 of 20 (release 1.2's bench: 26, 25, 24, 27 and 27 of 30 on seeds 7, 23, 29, 101 and 43) | mutants-04 |
| CI time, fresh clone | 20 minutes | with the derivative's checks: passed in 2,219 s beside the release run, idle time not measured (ci-06); with the released configurations' checks: 1,454 s on an idle machine (ci-05) | ci-06, ci-05 |

## Closed and open

Closed:

* The specification, plan, design reviews (R1 to R19, E1 to E5 of the ECO and D1 to D8 of
  the derivative), integration notes and the full-size RTL with its testbench and reference
  model. The register map of release 1.1 is in doc/interface.rst, which since release 1.4
  also gives the mismatch state of an unused slot and T after a core reset and across an
  alignment loss.
* Release 1.4: the ECO's wires keep the clock nets' double spacing on M6 and M7 (0 places,
  from 2 in release 1.1), and the ECO stage fails when the router reports any (eco1-02).
* Release 1.1 as an ECO: the RTL, bench and model changes are patches in `eco/` that make
  applies to a copy, the stage runs on the routed 1.0 database, and the configuration
  `odtu_slice_eco1` holds the locked limits, a `[frozen]` table and the ECO's own goals. The
  ECO netlist is proved equal to the resynthesized patched RTL.
* Every check of the sign-off command on the final layout of each configuration, in both
  modes at every corner, with the outline goal and the ECO goals.
* The project's own checks on each configuration's database: the three manufacturability
  rules, clock insertion and skew at every corner, scan flush through every chain, the
  four-state reset check, the reset probes, the hand-off checks, the integration trial
  (cross, ends and turns through a V6 via on the ECO's abstract) and the summary's bad
  case. Each is seen to fail on a bad input.

Open:

* T erratum: the RTL of releases 1.0 to 1.4 loads T (`GLOBAL_STATUS` bits 31:16) at every
  multiframe start, so it reads the cycles since reset after a core reset and the broken
  multiframe's length after an alignment loss, until the second multiframe start after
  alignment (doc/release.rst, release 1.4). Three bench runs fail on it on both
  configurations, with their gate runs, and coverage and mutants cannot be measured there;
  each stands in `signoff/pending`, and release 1.4's run is SIGNOFF FAIL under the release
  bars for these items alone. The derivative carries the fix.

* Each mutant draw leaves survivors that no run reaches, though every draw measured holds
  both bars (mutants-04): the alignment-loss term of a channel's events (which the
  specification leaves open), the phase accumulator's start value and credits left
  pending at a stop (which the model does not time), clock gates fed from an inverted
  clock input (undecided), a pending count of 64, a fill limit that only a channel of 24
  slots or more meets, a slot flush that needs the slot to belong to the channel sixteen
  numbers away, and others. Those that a test can reach have their next test named there.
  On the default draw the saturating status counter (254 underflows, 4.9 M cycles) and
  the settle flag's reset term survive.
* The bench's twelve runs take 1.59 M cycles at 32 channels and 1.67 M at 40 (bench-n40-01),
  over the sign-off command's 40 s for all runs, which makes the gate simulations and mutant
  checks slow. CI passed in 1,454 s on an idle machine with the bench of release 1.3, 254 s
  over its 20-minute aim (ci-05); with the derivative in place of the released
  configurations it passed in 2,219 s beside the release 1.4 run, and its time on an idle
  machine was not measured (ci-06).
* The bench has no check of the seven-cycle credit latency that *Interface of odtu_slice*
  gives; the scheduler runs check order and loss only.
* The loop corrects each channel's fill once a multiframe, so the multiframe period may
  change only as slowly as *Interface of odtu_slice*, "Rate word", allows.
* Chip wires may end anywhere on a reserved track as far as the block's supply shapes go.
  Beside the block's own wire ends on the neighbouring tracks the chip's router must keep
  its ends away, from the metal that the abstract shows. Turns through a single V6 via
  at a crossing of a reserved M6 and a reserved M7 track pass (trial-02, and on the ECO's
  abstract in signoff-05), with 0.25 nm to spare against a block via at a diagonal
  crossing. Vias to M8 and M7 tip-to-tip in the kit's deck were not tried.
* The route stage's wiring check counts 73 loops on M1 at clock leaf pins (72 after the ECO
  stages). Each lies inside the CLK pin of an ICGx8DC clock gate, where the router's V1 cut
  stands beside the cell's own V1 cut to the pin's M2 strap. That is no fault, and the
  router's DRC and the sign-off routing check pass (loops-01).
* The sign-off DRC deck ran on 258 of the die's 260 windows of the release 1.4 layout over 30
  draws; windows 8,0 and 8,1 on the south edge were drawn by no seed tried (up to 133) and were
  not checked by it (drc-02).
* The crossing entry for the scan-mode reset bypass is taken on its reason, and our own
  equivalence job removes the scan outputs (the sign-off command's equivalence check
  covers them).
* The derivative `odtu_slice_n40` is work in progress (section below).

Flat timing across a hierarchy does not apply: the slice is one level.

## Derivative odtu_slice_n40 (work in progress)

`odtu_slice_n40` is the slice with 40 channel contexts, so that one slice takes all 40 LO ODUs
of one 5G slot that an ODUC2 group can hold. It carries release 1.1's function and the T fix
of `n40/odtu_slice_n40_1_period.patch`, and is laid out anew by release 1.0's stage scripts
on its own outline, with 44 groups of spare cells for metal-only fixes (doc/plan.rst,
section "Derivative odtu_slice_n40"). make builds its source as a patched copy of `rtl/` and
`tb/` with the channel count of `n40/settings.mk`. It has not had a whole sign-off run.

| Item | Figure | Run |
|---|---|---|
| Cells after synthesis | 72,034 (15,599 registers), 3.6% above the plan's scaling of 69,523; 70,508 with the T fix | synth-n40-01, cts-n40-01 |
| Outline | die 209.088 x 130.680 um (27,323.6 um²), 1.6:1, 474 rows of 3,822 sites, 49.6% of the core at synthesis | place-n40-01 |
| Spare cells | 44 groups on a 20 um grid, 352 cells and 44 tie cells; spare flops on the chains | place-n40-01, route-n40-01 |
| Read scheduler after the clock tree, SS | +25.3 ps (release 1.0: +35.6 ps) | cts-n40-01 |
| Cells in the final layout | 82,717 | route-n40-01 |
| Setup at SS, hold at FF (sign-off `--only slack,electrical`) | +50.6 ps, +10.1 ps | route-n40-01 |
| Core clock insertion and skew | 310.5 and 56.3 ps at SS, 233.0 and 33.8 at TT, 195.4 and 32.5 at FF | route-n40-01 |
| Router markers, rule check | 0; 0, 0 and 0 | route-n40-01 |
| Bench | every run passes at 40 channels, the period group included | bench-n40-01 |
| Coverage | 99.7% of lines, 98.8% of branches | bench-n40-01 |
| Mutants (bars 85% and 70%) | default 29 of 30 and 20 of 20; seed 61: 29 of 30 and 17 of 20; seed 83, never used while writing tests: 24 of 30 (under the bar) and 17 of 20; the same source at 32 channels, default: 29 of 30 and 20 of 20 | mutants-05 |
| Sign-off checks run with `--only` | lock, design, size, structure, equiv, crossings, placement, grid, macros, lvs and routing pass; slack and electrical pass (route-n40-01); the rest not run | signoff-n40-01 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, reference model and macro models |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, views and checks |
| `eco/` | ECO 1 of release 1.1: the RTL and bench patches, the logic netlist's source, the stage on the routed 1.0 database and its make rules |
| `n40/` | the derivative `odtu_slice_n40` of release 2.0: its settings, the make rules of its patched copy, synthesis, layout and checks, and its channel check |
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
configuration: `CONFIG=odtu_slice` (release 1.0, the default, database `build/flow/eco`)
`CONFIG=odtu_slice_eco1` (releases 1.1 and 1.4, database `build/odtu_slice_eco1/flow/eco`) or
`CONFIG=odtu_slice_n40` (the derivative, database `build/odtu_slice_n40/flow/eco`), each into
its own folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: on the derivative `odtu_slice_n40`, the sign-off command's lock, design, bench, mutant and coverage checks, its flow through placement with both modes timed, the floorplan and scan check, the channel check and the spare check with their bad cases, the equivalence proof, the sign-off command's equivalence and structure checks on the placed netlist, and the early run; on the released configurations, lock and design (release 1.1's patched copy must apply with no fuzz) and release 1.0's placed DEF against its released checksum, with its bad case. The released configurations' bench, coverage and mutant checks run in `make signoff`, where their T misses stand in `signoff/pending` |
| `make gds` | every stage from the RTL to the GDS of release 1.0, each rebuilt only when its inputs' content changes |
| `make eco1-source`, `eco1-synth`, `eco1-logic`, `eco1-layout` | the patched copy, its resynthesis, the ECO logic alone and the ECO stage on the routed 1.0 database (eco/eco1.mk) |
| `make gds CONFIG=odtu_slice_eco1` | the same for release 1.4 (the ECO of release 1.1 as routed in release 1.4), through the ECO stage |
| `make views` | the timing models at three corners, the LEF abstract with the reserved tracks open, the netlist, SPEF, constraints and GDS |
| `make handoff` | the hand-off folder of release 1.4, `build/odtu_slice_eco1/handoff/` (`CONFIG=odtu_slice` gives 1.0's in `build/handoff/`, see doc/integration.rst), and `make check-handoff` the checks of each view against the database |
| `make integration-trial` | small tops that route over the block's abstract along every reserved track, end wires on them and turn from M6 to M7 at their crossings, checked by the router and the kit's DRC deck |
| `make port-report` | edge, layer, place and worst slack of every pin group at SS and FF in both modes |
| `make picture` | the README's picture of the final layout |
| `make synth-units` | the synthesis with every module kept, for cells by unit |
| `make n40-source`, `n40-synth`, `n40-synth-units` | the derivative's patched copy with the channel count of `n40/settings.mk`, its synthesis, which stops when the channel check fails, and its cells by unit (n40/n40.mk) |
| `make n40-floorplan`, `n40-place`, `n40-timing`, `n40-cts`, `n40-route`, `n40-eco` | the derivative's layout by release 1.0's stage scripts under `build/odtu_slice_n40/flow`, with its own outline and spare pitch, each stage rebuilt only when its inputs' content changes |
| `make n40-gds`, `n40-views`, `n40-handoff`, `n40-picture` | the GDS, views, hand-off folder and picture of the derivative, the same as those targets with `CONFIG=odtu_slice_n40` |
| `make n40-checks` | the project's own checks and bad cases on the derivative's database, one after the other, each listed as passed or failed |
| `make n40-check-spares`, `n40-check-spares-bad` | the spare cells on each stage's database from placement on, and the bad case with spares freed and marked |
| `make n40-equivalence`, `n40-equivalence-final`, `n40-equivalence-bad` | the equivalence of the derivative's placed and final netlists with its copy of the RTL, spare cells in, and the bad case with a spare joined to an output |
| `make n40-sched-paths` | the read scheduler's worst setup paths at SS after the clock tree, in the derivative and in release 1.0 |
| `make n40-check-channels`, `n40-check-channels-bad` | the channel check of the derivative's copy and netlist against its setting, and its bad cases on release 1.0's RTL and netlist and on the derivative's netlist against 32 |
| `make signoff` | for release 1.4 and then release 1.0: the GDS, views and hand-off folder, the project's own checks with their bad cases and the port report, beside the whole sign-off run; `SIGNOFF_ARGS=--release` applies the release bars |
