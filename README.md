# mou: memory-ordering unit

The memory-ordering unit (MOU) of a 400G HPC NIC initiator sits between the
command processor and the transmit scheduler. It takes one operation per
cycle on a 128-bit valid/ready link, issues relaxed writes at once, holds a
release until the writes issued before it to the same target have been
acknowledged, and holds every operation behind an acquire until the
acquire's response returns. It is one flat block on ASAP7 at 800 MHz, with
16 counter-bank SRAMs, 4 table register files and 2 descriptor SRAMs, on an
L-shaped outline whose north-east quarter is left to the transmit scheduler.

![Placed layout](runs/mou_layout.png)

The block is **not signed off**. The trial netlist is placed on its
designed floorplan at the real clock; the whole sign-off run, the clock
tree and routing of this RTL, and the remaining items listed in
`signoff/pending` and `tb/pending` are the next work.

## Targets and results

The targets of the specification against the latest measured figure, with
the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed setup slack at SS | 1.25 ns, slack at least -62 ps | +52.8 ps (estimate: placement wires, ideal clocks, typical-only SRAM views) | run 08, 426450d |
| Sustained rate | 1,000 commands per 1,000 cycles | 1,000 (bench run `workload`) | sign-off bench, 2a8cbd2 |
| Bench mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off mutants, 2a8cbd2 |
| Standard cells | about 50,000 (at most 150,000 synthesized) | 140,008 with `WAKEUP_ENTRIES` = 48 | run 07, b959ee9 |
| Wakeup entries | 48 to 96 | 48 | run 07, b959ee9 |
| Utilization | 52% of the area left by macros, halos and notch | 52.0% at floorplan, 54.2% placed | run 07, b959ee9 |
| Equivalence of the placed netlist with the RTL | proved | proved | run 08, 426450d |
| Clock insertion and skew | at most 350 ps and 80 ps | 285 to 292 ps, 6.7 ps (RTL before the first commit) | run 06 |
| Manufacturability counts | all three zero | 0, 0, 0 (RTL before the first commit) | run 06 |
| SLVT share | at most 35% of cells | 1.5% | run 07, b959ee9 |
| Static IR drop | at most 2.5% per rail | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `mou` |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench, written from the interface document |
| `model/` | Python reference model and its tests |
| `formal/` | Murphi models of the ordering protocol (`make model`, outside CI) |
| `constraints/` | SDC for the flow and the `func` and `shift` modes |
| `flow/` | layout stages (OpenROAD Tcl) and floorplan scripts (Python) |
| `checks/` | own checks: manufacturability, floorplan and scan targets, utilization |
| `tools/` | every tool command line, the synthesis script and the tool versions |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification, model checking |
| `runs/` | table of runs and a record of each run that decided something |

## Building

Required tools: the installed synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and KLayout, and the
`signoff` command, which is the project's sign-off. Make `build/` a link to
a folder with room (for example under `/var/cache`).

| Command | Result |
|---|---|
| `make synth` | synthesized netlist and cell counts per unit |
| `make place` | floorplan, power grid, scan, placement (`build/mou/placed.def`) |
| `make route`, `make gds` | clock tree, routing, fill and the merged GDS |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make signoff` | the whole flow and `signoff run signoff/mou.toml` |

## Test

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/mou.toml --only
lock,design,bench,mutants`, the flow through placement with its checks,
the equivalence of the placed netlist with the RTL, `signoff run --early`
on the placed layout, and every own check on its bad input.
