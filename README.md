# mou: memory-ordering unit

The memory-ordering unit (MOU) of a 400G HPC NIC initiator sits between the
command processor and the transmit scheduler. It takes one operation per
cycle on a 128-bit valid/ready link, issues relaxed writes at once, holds a
release until the writes issued before it to the same target have been
acknowledged, and holds every operation behind an acquire until the
acquire's response returns. It is one flat block on ASAP7 at 800 MHz, with
16 counter-bank SRAMs, 4 table register files and 2 descriptor SRAMs, on an
L-shaped outline whose north-east quarter is left to the transmit scheduler.

![Placement view](runs/mou_placement.png)

The placement view of the gated layout of run 14 shows the 22 macros
outlined, the notch cut from the north-east corner, the pin groups on the
edges and the standard cells in gray. The routed view is
`runs/mou_layout.png`.

Synthesis gates 78.6% of the 30,971 flops behind 2,124 clock gates, which
cuts the synthesized netlist from 139,368 to 101,486 cells, the corrected
plan of specification section 9, and halves the standard cells' power at
the workload. The outline is pinned at 321.192 x 214.380 um with the notch
cut 160.596 x 107.190 um from the north-east corner. On the gated layout
of run 14 (506e93b) every sign-off check passed, but not in one run: the
faults check failed in the whole run on a stale file of the model check
and passed in a run of its own after the sign-off target was mended
(172a533). The block is therefore **not yet signed off** with the gated
flow; that needs one whole run from a clean checkout. The last whole
`SIGNOFF PASS` is run 12 (1fea105), of the ungated flow. The RTL is frozen
at 950ed08 (last changed in 675f170); the clock gates are inferred and
changed no RTL. Tools and their versions are listed in `tools/README.rst`.

## Targets and results

The targets of the specification against the latest measured figure, with
the run that gave it (records in `runs/`). Figures that rest on the SRAMs'
typical-only timing views or their stated power are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | 28 checks passed and faults failed on a stale file (`SIGNOFF FAIL`); faults alone passed, 22 of 22 | run 14, 506e93b and ac04197 |
| Core clock, setup slack at SS | 1.25 ns, slack at least 0 | +75.6 ps (estimate on SRAM paths) | run 14, 506e93b |
| Hold slack at SS and FF | at least 0, 8 ps uncertainty | +30.9 ps, +9.1 ps (estimate: SRAM input) | run 14, 506e93b |
| Scan shift at 100 MHz | slack at least 0 | setup +565.0 ps, hold +30.9 ps at SS | run 14, 506e93b |
| Clock insertion and skew, SRAM pins counted | at most 350 ps and 80 ps | 338.2 ps, 67.3 ps at SS (`make clock-tree`) | run 14, 506e93b |
| Manufacturability counts | all three zero | 0, 0, 0 | run 14, 506e93b |
| Static IR drop | at most 2.5% per rail | 1.48% (estimate: SRAM power as stated) | run 14, 506e93b |
| Sustained rate | 1,000 commands per 1,000 cycles | 1,000 (bench run `workload`) | run 14, 506e93b |
| Coverage | 90% of lines and branches | 100% and 99.78% | run 14, 506e93b |
| Bench mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run 14, 506e93b |
| Standard cells | estimate 50,000, corrected plan 101,486 synthesized (at most 150,000) | 101,465 synthesized, 116,605 placed | run 14, 506e93b |
| Wakeup entries | 48 to 96 | 48 | run 07, b959ee9 |
| Utilization | 52% of the area left by macros, halos and notch | 51.9% at floorplan, 54.0% placed | run 14, 506e93b |
| SLVT share | at most 35% of cells | 2.1% of the routed netlist | run 14, 506e93b |
| Die | L-shaped, about 1.5:1, at most 76,000 um2 | pinned 321.192 x 214.380 um (68,857 um2), notch 160.596 x 107.190 um | run 14, 506e93b |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `mou` |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench written from the interface document, and the reset and scan benches |
| `model/` | Python reference model and its tests |
| `formal/` | Murphi models of the ordering protocol (`make model`, outside CI) |
| `constraints/` | SDC for the flow and the `func` and `shift` modes |
| `flow/` | layout stages (OpenROAD Tcl), floorplan scripts (Python) and the hand-off views |
| `checks/` | own checks: manufacturability, floorplan and scan targets, utilization, clock arrivals, simulations |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
| `tools/` | every tool command line, the synthesis script and the tool versions |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification, model checking |
| `runs/` | table of runs, sign-off figures and a record of each run that decided something |

## Building

Required tools: the installed synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, GNU
`time` (Debian package `time`, for the view stages), and the `signoff`
command, which is the project's sign-off. Make `build/` a link to a folder
with room (for example under `/var/cache`).

| Command | Result |
|---|---|
| `make synth` | synthesized netlist and cell counts per unit |
| `make place` | floorplan, power grid, scan, placement (`build/mou/placed.def`) |
| `make route`, `make eco`, `make gds` | clock tree, routing, repair on extracted parasitics, fill and the merged GDS |
| `make views` | abstract, timing models and SPEF per corner, netlist, DEF and SDC per mode |
| `make manufacturing-counts` | the three manufacturability counts on the routed layout |
| `make manufacturing-report` | the rules as applied and the counts with their detail, for hand-off (`build/mou/reports/mou_manufacturability.rst`) |
| `make own-checks` | every own check of a target that sign-off does not measure |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make signoff` | the whole flow, `make own-checks` and the placed netlist's equivalence job, then `signoff run signoff/mou.toml --record` |

## Test

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/mou.toml --only
lock,design,bench,coverage,mutants`, and beside it the flow through
placement with its checks, the equivalence of the placed netlist with the
RTL, `signoff run --early` on the placed layout, and every own check of the
placed layout on its bad input.

CI took 21 min 54 s on 4215d1e, with a whole sign-off sharing the
machine, against an aim of 20 minutes. The mutants step is the long pole
(1,308 s), so the bench checks now run with a job for each core (5e7d6ee);
with it, CI took 16 min 44 s on 4a56ff4 on an otherwise idle machine.

The whole sign-off run plants the bad input of every own check, each listed
as a fault in `signoff/mou.toml`, in a copy of the project and its routed
build, and each check must fail on it (22 faults, 154 s at eight jobs in
run 14).
