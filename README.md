# odtu_slice

`odtu_slice` is the ODTUCn.ts demultiplexer and desynchronizer of an 800G OTN chip. It
takes one ODUC2 group from the deframer as two 128-bit lanes, splits its 40 tributary
slots of 5G into up to 32 lower-order ODUs, removes their GMP stuff, and sends each of
them to the ODU switch at a smooth rate set by a desynchronizer loop. Configuration and
status travel over an 8-bit register ring. It is one hardened block in ASAP7 at
1.0625 GHz, with about 60,000 standard cells and ten two-port register-file macros.

![Routed layout of odtu_slice](doc/odtu_slice_layout.png)

The last whole sign-off run (signoff-03, `make signoff` in a checkout of the committed files)
gave **SIGNOFF PASS** in both modes at every corner, with 28 checks passed and the rest not
applicable. The project's own checks all pass, and `signoff/pending` is empty.

## Targets and results

Figures come from the run named beside each. Figures that touch the register-file macros
rest on their typical-only view and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 941 ps | setup +35.4 ps, hold +5.7 ps, both modes at every corner | signoff-03 |
| Routed func WNS at SS, flow timer | 0 ps or better | +23.6 ps | route-05 |
| Hold at FF, flow timer after the ECO stage | 0 ps or better | +3.8 ps | route-05 |
| Scan shift in both domains | 10 ns | met (sign-off slack check) | signoff-03 |
| Core clock insertion delay | at most 350 ps | 300.2 ps at SS, 225.0 at TT, 182.6 at FF | signoff-03 (own check) |
| Core clock skew, macro clock pins included | at most 80 ps | 59.0 ps at SS, 42.3 at TT, 33.8 at FF | signoff-03 (own check) |
| Cells, planned about 60,000 after synthesis (first estimate 50,000), ceiling 100,000 | N_CHAN from 32 to 40 | 59,257 synthesized at N_CHAN = 32 (70,367 at 40), breakdown by unit in synth-04 | synth-01, synth-03, synth-04 |
| Outline | 1.6:1 at 50% | core 193.86 x 120.15 um, die 196.56 x 122.85 um, 49.4% of the synthesized area | RTL freeze |
| SLVT share | at most 35% of cells | 11.3% at placement | signoff-03 (own check) |
| Clock nets on M6 and M7 up to the last cluster buffers | 0 violations | 0 in 235 tree nets | signoff-03 (own check) |
| One site of padding on cells with five or more signal pins | 0 violations | 0 | signoff-03 (own check) |
| One track in four on M6 and M7 free, spacing table included | 0 violations | 0 in 1247 groups | signoff-03 (own check) |
| Router markers, DRC deck, LVS | clean | 0 markers, DRC pass, LVS pass | route-05, signoff-03 |
| Static IR drop, each rail | at most 2.5% | 1.40% on VDD, 1.66% on VSS (estimate) | signoff-03 |
| Throughput of the workload | 2.0 slot words a cycle | 2.0 | signoff-03 |
| Coverage | 90% of lines and branches | 99.2% and 97.8% | signoff-03 |
| Power on the workload | | 101.2 mW (estimate, typical-only macro view) | signoff-03 |
| Mutants | 85% of 30, 70% of 20 in control | pass | signoff-03 |

## Closed and open

Closed:

* The specification, plan, two design reviews (R1 to R19), integration notes and the
  full-size RTL with its testbench and reference model. All bench runs pass on the RTL and
  on both netlists, and the four-state reset check and the reset probes pass.
* Synthesis, floorplan, power grid, scan (16 chains), placement, clock tree, routing,
  ECO stage, GDS and views, each stage rebuilt only when its inputs change.
* Every check of the sign-off command on the final layout, in both modes at every corner.
* The project's own checks: floorplan and scan targets, the three manufacturability
  rules, clock insertion and skew at every corner, scan flush through every chain, the
  four-state reset check and the reset probes. Each is seen to fail on a bad input.

Open weaknesses, none of them a failing check:

* The loop corrects each channel's fill once a multiframe, so the multiframe period may
  change by at most 0.2% between multiframes (0.4% empties a one-slot channel).
* Line ends of the chip's wires beside our supply shapes: 1,727 M6 shapes and 4,668 M7
  macro stack pieces stand 32 to 39 nm from a reserved track, legal for a wire that runs
  past them but not for one that ends beside them.
* The crossing entry for the scan-mode reset bypass is taken on its reason, and our own
  equivalence job removes the scan outputs (the sign-off command's equivalence check
  covers them).

Flat timing across a hierarchy does not apply: the slice is one level. The sign-off
verdict of the last whole run is in `runs/signoff-03.rst`.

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
| `make views` | the hand-off views: timing models at three corners, LEF abstract with the reserved tracks open, netlist, SPEF, constraints, GDS |
| `make signoff` | the GDS and views, the project's own checks with their bad cases, then the whole sign-off run |
