# mou: memory-ordering unit

The memory-ordering unit (MOU) of a 400G HPC NIC initiator sits between the
command processor and the transmit scheduler. It takes one operation per
cycle on a 128-bit valid/ready link, issues relaxed writes at once, holds a
release until the writes issued before it to the same target have been
acknowledged, and holds every operation behind an acquire until the
acquire's response returns. It is one flat block on ASAP7, with 16
counter-bank SRAMs, 4 table register files and 2 descriptor SRAMs, on an
L-shaped outline whose north-east quarter is left to the transmit
scheduler. It is built at 800 MHz and, as a second grade from the same
RTL, outline and pins, at 900 MHz.

![Placement view](runs/mou_placement.png)

The placement view of the 800 MHz block (runs 16 and 19) shows the 22
macros outlined, the notch cut from the north-east corner, the pin groups
on the edges and the standard cells in gray. The routed view is
`runs/mou_layout.png`, and the 900 MHz grade's views are
`runs/mou_900_placement.png` and `runs/mou_900_layout.png`.

Release 1.1 is commit cc91ef0. Both grades are signed off, as listed
below. A clean checkout of it, with `build/` empty, gave `SIGNOFF PASS` in
`make signoff` and in `make signoff GRADE=900`, with every own check
passing, and `signoff run signoff/mou_900.toml --release` on the grade's
build gave `SIGNOFF PASS` under the release bars. The three runs are
recorded as run 19 (`runs/19_release_1.1.rst`).

| Grade | Clock | Configuration | Signed off | Run, commit |
|---|---|---|---|---|
| 800 MHz | 1.25 ns | `signoff/mou.toml` | yes, `SIGNOFF PASS`; layout equal byte for byte to release 1.0's | run 19, cc91ef0 (release 1.0: run 16, ec2b0dd) |
| 900 MHz | 1.111 ns | `signoff/mou_900.toml` (`make GRADE=900`) | yes, `SIGNOFF PASS`, and `SIGNOFF PASS` under the release bars | run 19, cc91ef0 |

The RTL is frozen at 950ed08 (last changed in 675f170), and both grades
are built from it. Synthesis infers 2,124 clock gates, which hold 78.6% of
the 30,971 flops, so the gates changed no RTL. The outline is pinned at
321.192 x 214.380 um, with the notch cut 160.596 x 107.190 um from the
north-east corner. Tools and their versions are listed in
`tools/README.rst`.

## Targets and results

The targets of the specification against the measured figures of each
grade, from run 19 at cc91ef0 (records in `runs/`). Figures that rest on
the SRAMs' typical-only timing views or their stated power are estimates.

| Target | Specification | 800 MHz | 900 MHz |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed, 5 not applicable | `SIGNOFF PASS`, 29 checks passed, 5 not applicable |
| Release bars | nothing open | `SIGNOFF PASS` in release 1.0 (run 16) | `SIGNOFF PASS`, 30 checks passed, 4 not applicable, 23 of 23 faults caught |
| Core clock, setup slack at SS | 1.25 ns or 1.111 ns, slack at least 0 | +75.6 ps (estimate on SRAM paths) | +38.7 ps |
| Hold slack at SS and FF | at least 0, 8 ps uncertainty | +30.9 ps, +9.1 ps (estimate: SRAM input) | +31.0 ps, +10.3 ps (estimate: SRAM input) |
| Scan shift at 100 MHz | slack at least 0 | setup +565.0 ps, hold +30.9 ps at SS | setup +379.2 ps, hold +31.0 ps at SS |
| Clock insertion and skew, SRAM pins counted | at most 350 ps and 80 ps | 338.2 ps, 67.3 ps at SS (`make clock-tree`) | 317.1 ps, 49.9 ps at SS |
| Manufacturability counts | all three zero | 0, 0, 0 | 0, 0, 0 |
| Static IR drop | at most 2.5% per rail | 1.48% (estimate: SRAM power as stated) | 1.66% (estimate) |
| Power at the workload | reported | 123.52 mW, 96.96 mW in the macros (estimate) | 138.69 mW, 108.68 mW in the macros (estimate) |
| Sustained rate | 1,000 commands per 1,000 cycles | 1,000 (bench run `workload`) | 1,000 |
| Coverage | 90% of lines and branches | 100% and 99.78% | 100% and 99.78% |
| Bench mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Standard cells | estimate 50,000, corrected plan 101,486 synthesized (at most 150,000) | 101,465 synthesized, 116,605 placed | 101,488 synthesized, 116,041 placed |
| Wakeup entries | 48 to 96 | 48 (`WAKEUP_ENTRIES`) | 48 |
| Utilization | 52% of the area left by macros, halos and notch | 51.9% at floorplan, 54.0% placed | 52.0% at floorplan, 54.1% placed |
| SLVT share | at most 35% of cells | 2.1% of the routed netlist | 1.4% of the routed netlist |
| Die | L-shaped, about 1.5:1, at most 68,860 um2 | pinned 321.192 x 214.380 um (68,857 um2), notch 160.596 x 107.190 um | the same outline |

## Release 1.1

`make views` builds the hand-off views of the 800 MHz block into
`build/mou/views/`, named `mou_1.0` because its layout is release 1.0's,
and `make GRADE=900 views` those of the 900 MHz grade into
`build/mou_900/views/`, named `mou_1.1_900`. The integration notes give
them in full (sections 11 and 13), with the outline, pins, reserved tracks,
supplies, clocks, resets and scan chains.

| View (800 MHz; 900 MHz) | Holds | Leaves out |
|---|---|---|
| `mou_1.0.gds`; `mou_1.1_900.gds` | merged layout | the SRAMs' layout, which the kit gives as abstracts only |
| `mou_1.0.lef`; `mou_1.1_900.lef` | abstract with pins, obstructions and the reserved M7 tracks left open | the notch and track blockages that steered only the block's router |
| `*_func_{SS,TT,FF}.lib`, `*_shift_{SS,FF}.lib` | timing models per mode and corner, each written in a session of its own | driving cells, exceptions with `-through` or `-to` (the clock-domain crossings and the reset bounds) |
| `*.v`, `*.def` | netlist with scan, and layout | filler and tap cells (netlist) |
| `*_{SS,TT,FF}.spef` | parasitics per corner | corner dependence, since one extraction model serves all three |
| `*_{func,shift}.sdc` | constraints per mode, with propagated clocks | nothing |

Closed in this release: the 900 MHz grade on the frozen RTL, pinned
outline, pins, macro places, rules and chains, with its own constraints,
sign-off configuration, views, timing-model check, clock arrival report and
manufacturability report (`runs/mou_900_manufacturability_excerpt.txt`).
The grade met its timing at the first layout (run 18), with each SRAM's
clock buffer one tree level higher and the registers that capture from the
ports split off shared nets before hold repair (specification, section 11).
The 800 MHz block builds from the same commit to release 1.0's layout.

Open, and listed in the documents with their reasons:

- Timing, power and IR drop at the SRAMs are estimates, because their
  views are typical only and their power is as stated. The worst hold of
  each grade, +9.1 ps and +10.3 ps at FF, is on an SRAM input.
- Clock insertion of the 800 MHz block at SS is 338.2 ps, 11.8 ps inside
  its limit of 350 ps. The limit is held on the rising edge with an ideal
  port edge, and the timing model's falling edge at 80 ps of input slew
  reads 353.7 ps (integration notes, section 6). The grade's figures are
  317.1 ps and 343.6 ps.
- The DRC deck ran on 146 of the die's 726 windows, LVS traced metal and
  vias only, and the simulations of netlists run with zero gate delay.
- The equivalence proof of the RTL rests on 20,000 random cycles for 6 of
  94,695 compare points, and its bad case for a clock gate held open ends
  inconclusive after 900 s.
- One control mutant survives (`rtl/mou_scoreboard_entry.sv`, line 128),
  on a list head that no port can see while the list is empty.
- The timing models allow 5 ps on setup, and model the two resets more
  loosely than the block's bound of one core cycle, which the chip must
  take from the block's SDC.
- Sign-off holds `scan_en` constant in both modes, so the scan enable's
  paths to the clock gates' test enables are timed only by the flow.
- The pictures carry no legend, because the image writer draws no labels.
- The grade's constraint files repeat most of the 800 MHz ones, so a change
  to one set must be made in the other by hand.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `mou` |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench written from the interface document, and the reset and scan benches |
| `model/` | Python reference model and its tests |
| `formal/` | Murphi models of the ordering protocol (`make model`, outside CI) |
| `constraints/` | SDC for the flow and the `func` and `shift` modes, for each grade |
| `flow/` | layout stages (OpenROAD Tcl), floorplan scripts (Python) and the hand-off views |
| `checks/` | own checks: manufacturability, floorplan and scan targets, utilization, clock arrivals, simulations |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
| `tools/` | every tool command line, the synthesis script and the tool versions |
| `signoff/` | sign-off configuration and locked limits of each grade, and the pending list |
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
| `make period-reach` | the shortest period of the routed layout under `REACH_SDC`, with its failing registers |

Every command takes `GRADE=900` for the 900 MHz grade, which builds into
`build/mou_900/` from `constraints/mou_900_*.sdc` and the settings of
`flow/settings_900.mk`, and signs off with `signoff/mou_900.toml`.

## Test

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/mou.toml --only
lock,design,bench,coverage,mutants`, and beside it the flow through
placement with its checks, the equivalence of the placed netlist with the
RTL, `signoff run --early` on the placed layout, and every own check of the
placed layout on its bad input. A third chain takes the 900 MHz grade
through placement with its checks and runs `signoff run
signoff/mou_900.toml --early` on its placed layout.

CI took 21 min 54 s on 4215d1e, with a whole sign-off sharing the
machine, against an aim of 20 minutes. The mutants step is the long pole
(1,308 s), so the bench checks now run with a job for each core (5e7d6ee);
with it, CI took 16 min 44 s on 4a56ff4 and 9 min 23 s on c9e152c
(mutants 559 s), each on an otherwise idle machine. With the grade's chain
added, CI took 9 min 3 s on e5260b2 (mutants 541 s), on an idle machine
with an empty HOME.

The whole sign-off run plants the bad input of every own check, each listed
as a fault in `signoff/mou.toml` and `signoff/mou_900.toml`, in a copy of
the project and its routed build, and each check must fail on it (22
faults in each grade, 82 s at eight jobs for the 900 MHz grade in run 19). A release run plants one more, a clock gate held open in the
placed netlist, on which the equivalence proof must fail. It runs only at
a release because the proof gives up only after its budget of 900 s,
inconclusive rather than with a counterexample.
