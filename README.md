# odtu_slice

`odtu_slice` is the ODTUCn.ts demultiplexer and desynchronizer of an 800G OTN chip. It
takes one ODUC2 group from the deframer as two 128-bit lanes, splits its 40 tributary
slots of 5G into up to 32 lower-order ODUs, removes their GMP stuff, and sends each of
them to the ODU switch at a smooth rate set by a desynchronizer loop. Configuration and
status travel over an 8-bit register ring. It is one hardened block in ASAP7 at
1.0625 GHz, with about 60,000 standard cells and ten two-port register-file macros.

![Final layout of odtu_slice: register-file macros outlined in black, standard cells in grey, clock trunk and H-tree on M6 (blue) and M7 (pink)](doc/odtu_slice_clock.png)

The picture is the final database of signoff-04 with only the clock trunk and H-tree
wired (`make picture`); the fully routed picture is `doc/odtu_slice_layout.png`.

**Release 1.0**, cut from commit c52d3a6 (doc/release.rst). Its figures come from
signoff-04, the whole sign-off run from an empty build folder, and from release-1.0, the
release run on the same layout: **SIGNOFF PASS** in both modes at every corner with the
outline goal, 29 checks passed under the release bars and the rest not applicable. The
project's own checks, the hand-off checks and the integration trial all pass, and
`signoff/pending` is empty.

## Targets and results

Figures come from the run named beside each. Figures that touch the register-file macros
rest on their typical-only view and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 941 ps | setup +47.8 ps, hold +9.9 ps, both modes at every corner | signoff-04 |
| Routed func WNS at SS, flow timer after the ECO stage | 0 ps or better | +31.4 ps | route-06 |
| Hold, flow timer after the ECO stage | 0 ps or better | +10.5 ps | route-06 |
| Scan shift in both domains | 10 ns | met (sign-off slack check) | signoff-04 |
| Core clock insertion delay | at most 350 ps | 293.4 ps at SS, 221.2 at TT, 180.3 at FF | signoff-04 (own check) |
| Core clock skew, macro clock pins included | at most 80 ps | 46.4 ps at SS, 35.0 at TT, 28.7 at FF | signoff-04 (own check) |
| Cells, planned about 60,000 after synthesis (first estimate 50,000), ceiling 100,000 | N_CHAN from 32 to 40 | 59,257 synthesized at N_CHAN = 32 (70,367 at 40), 69,795 after the ECO stage; breakdown by unit in synth-04 | synth-01, synth-03, synth-04, route-06 |
| Outline | 1.6:1 at 50%, die area at most 24,147.4 um² | core 193.86 x 120.15 um, die 196.56 x 122.85 um (24,147 um²), 49.4% of the synthesized area | signoff-04 |
| SLVT share | at most 35% of cells | 8.9% at placement | signoff-04 (own check) |
| Clock nets on M6 and M7 up to the last cluster buffers | 0 violations | 0 in 195 tree nets | signoff-04 (own check) |
| One site of padding on cells with five or more signal pins | 0 violations | 0 | signoff-04 (own check) |
| One track in four on M6 and M7 free, with spacing table, end of line and supply shapes on grid | 0 violations | 0 in 1,247 groups | signoff-04 (own check) |
| Router markers, DRC deck, LVS | clean | 0 markers, DRC pass, LVS pass | route-06, signoff-04 |
| Static IR drop, each rail | at most 2.5% | 1.54% on VDD, 1.40% on VSS (estimate) | signoff-04 |
| Throughput of the workload | 2.0 slot words a cycle | 2.0 | signoff-04 |
| Coverage | 90% of lines and branches | 99.2% and 97.8% | signoff-04 |
| Power on the workload | | 100.8 mW (estimate, typical-only macro view) | signoff-04 |
| Mutants | 85% of 30, 70% of 20 in control | default draw 28 of 30, 20 of 20; seed 7 24 of 30, 14 of 20 (18 and 13 with the 1.0 bench) | signoff-04, mutants-01 |
| Limit misses reaching the ECO stage | | 0 (128 in route-05) | route-06 |
| CI time, fresh clone | 20 minutes | 821 s | ci-01 |

## Closed and open

Closed:

* The specification, plan, two design reviews (R1 to R19), integration notes and the
  full-size RTL with its testbench and reference model. All bench runs pass on the RTL and
  on both netlists, and the four-state reset check and the reset probes pass.
* Synthesis, floorplan, power grid, scan (16 chains), placement, clock tree with the scan
  enable and reset trees, routing, ECO stage, GDS, views and the hand-off folder, each
  stage rebuilt only when its inputs change.
* Every check of the sign-off command on the final layout, in both modes at every corner,
  with the outline goal.
* The project's own checks: floorplan and scan targets, the three manufacturability
  rules (the reserved tracks with end of line and the supply grid), clock insertion and
  skew at every corner, scan flush through every chain, the four-state reset check, the
  reset probes and the hand-off checks. Each is seen to fail on a bad input.

Open, none of them a failing check of the sign-off command:

* The loop corrects each channel's fill once a multiframe, so the multiframe period may
  change by at most 0.2% between multiframes (0.4% empties a one-slot channel).
* On the default draw two mutants survive: a saturating status counter that differs only
  after 254 underflows of one channel, a multiframe apart (4.9 M cycles, beyond any bench
  run), and the reset term of the handshake's settle flag, whose two outcomes the
  specification both allows. On seed 7 the bench catches 24 of 30, below the bar of 85%.
  The two-word refill of one channel number, the slot flush of one slot and the
  handshake's absorb term are among the survivors (mutants-01).
* Chip wires may end anywhere on a reserved track as far as the block's supply shapes go.
  Beside the block's own wire ends on the neighbouring tracks the chip's router must keep
  its ends away, from the metal that the abstract shows. Turns through a single V6 via
  at a crossing of a reserved M6 and a reserved M7 track pass (trial-02), with 0.25 nm to
  spare against a block via at a diagonal crossing. Vias to M8 and M7 tip-to-tip in the
  kit's deck were not tried.
* The route stage's wiring check counts 73 loops on M1 at clock leaf pins (72 after the ECO
  stage). Each lies inside the CLK pin of an ICGx8DC clock gate, where the router's V1 cut
  stands beside the cell's own V1 cut to the pin's M2 strap. That is no fault, and the
  router's DRC and the sign-off routing check pass (loops-01).
* The crossing entry for the scan-mode reset bypass is taken on its reason, and our own
  equivalence job removes the scan outputs (the sign-off command's equivalence check
  covers them).

Flat timing across a hierarchy does not apply: the slice is one level.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, reference model and macro models |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, views and checks |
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

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with both modes timed, the floorplan and scan check and its bad case, the equivalence proof, the sign-off command's equivalence and structure checks on the placed netlist, and the early sign-off run |
| `make gds` | every stage from the RTL to the GDS, each rebuilt only when its inputs' content changes |
| `make views` | the timing models at three corners, the LEF abstract with the reserved tracks open, the netlist, SPEF, constraints and GDS |
| `make handoff` | the hand-off folder `build/handoff/` (see doc/integration.rst), and `make check-handoff` the checks of each view against the database |
| `make integration-trial` | small tops that route over the block's abstract along every reserved track, end wires on them and turn from M6 to M7 at their crossings, checked by the router and the kit's DRC deck |
| `make port-report` | edge, layer, place and worst slack of every pin group at SS and FF in both modes |
| `make picture` | the README's picture of the final layout |
| `make synth-units` | the synthesis with every module kept, for cells by unit |
| `make signoff` | the GDS, views and hand-off folder, the project's own checks with their bad cases and the port report, beside the whole sign-off run |
