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

The placement view of the 800 MHz block (run 21) shows the 22 macros
outlined, the notch cut from the north-east corner, the pin groups on the
edges and the standard cells in gray. The routed view is
`runs/mou_layout.png`, the 900 MHz grade's views are
`runs/mou_900_placement.png` and `runs/mou_900_layout.png`, and those of
revision B are `runs/mou_rev_b_*.png` and `runs/mou_900_rev_b_*.png`.

Release 1.3 is revision B, a change in metal only on the layouts of
release 1.2 in both grades. The ID register reads `0x4D4F5502`, and
acknowledgments that arrive during the counter clear after a core reset
are dropped and no longer counted in ACK_DROP. The base layers, cells,
fill, pins, outline and clock tree of release 1.2 are kept, and only M1 to
M4 and their vias change, with seven spares per grade taken into use. The
release 1.2 sources, testbench, constraints and flow are unchanged, so
make still rebuilds the release 1.2 databases (their final DEFs equal run
21's byte for byte). The change is a set of patches in `eco/rev_b/` and
the stages of `eco/rev_b.mk` (`make REV=b`), and is recorded as run 22
(`runs/22_release_1.3.rst`). In the 800 MHz clone, `make signoff` rebuilt
the release 1.2 block (`SIGNOFF PASS`) and revision B, whose sign-off
gave `SIGNOFF PASS` after one fix to the change's stage (4addf66). The
grade's revision B passed every sign-off check but faults, which the
first run could not copy for a full disk, after one fix to the change's
net search (f49f2d6); a separate `--only faults` run at f49f2d6 then caught 26 of 26 faults. Under the release bars, `signoff run
signoff/mou_900_rev_b.toml --release` gave SIGNOFF PASS, 31 passed, 27 of 27 faults, record 16 of 16 at f49f2d6, which also
closes release 1.2's missing grade release run. The 800 MHz revision B
release run was ended by the kernel for lack of memory while another run
shared the machine, and was not made again.

| Grade | Configuration | Signed off | Run |
|---|---|---|---|
| 800 MHz, revision B | `signoff/mou_rev_b.toml` (`make REV=b`) | yes, `SIGNOFF PASS` at 4addf66 | run 22 |
| 900 MHz, revision B | `signoff/mou_900_rev_b.toml` (`make GRADE=900 REV=b`) | yes, under the release bars: SIGNOFF PASS, 31 passed, 27 of 27 faults, record 16 of 16 at f49f2d6 | run 22 |
| 800 MHz, release 1.2 | `signoff/mou.toml` | yes, `SIGNOFF PASS`, rebuilt and signed off again in run 22 | runs 21 and 22 |
| 900 MHz, release 1.2 | `signoff/mou_900.toml` (`make GRADE=900`) | yes, `SIGNOFF PASS` in run 21; rebuilt byte for byte in run 22 | run 21 |

## Release 1.3: targets and results

The targets of revision B against sign-off's figures of run 22. Every
target of release 1.2 below applies as well, with the same limits.

| Target | Limit | 800 MHz, revision B | 900 MHz, revision B |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed, 4 not applicable, 26 of 26 faults caught | 29 checks passed, 4 not applicable; faults 26 of 26 in a run of their own |
| Release bars | nothing open | not made: the run was killed for lack of memory after 2,004 s, every check ended by then passing | SIGNOFF PASS, 31 passed, 27 of 27 faults, record 16 of 16 (second run; the first was killed for lack of memory) |
| Frozen items: base layers, pins, pin order, outline, ports, clock tree, V4 to M9 | 0 changes each | 0 changes each (16 of 16) | 0 changes each (16 of 16) |
| Cells added and moved | at most 0 | 0 and 0 (0 resized; 7 tie cells left open, counted as removed) | 0 and 0 (0 resized; 7 tie cells left open, counted as removed) |
| Nets rerouted | only those whose pins change | 24 (17 changed nets, 7 removed tie nets) | 24 (17 changed nets, 7 removed tie nets) |
| Changed wiring | M1 to M4 and their vias | M2 to M4 and V1 to V3, 317 um of new wire | M2 to M4 and V1 to V3, 245 um of new wire |
| Spares used | nearest free of the needed function | 7: 4 AND2, 2 OR2, 1 XOR2, from 4 islands | 7: 5 AND2, 1 OR2, 1 XOR2, from 3 islands |
| Equivalence with the patched RTL | proved | sign-off's equiv, and eqcheck on the routed netlist: equivalent | sign-off's equiv and eqcheck: equivalent (after f49f2d6, run 22 section 4) |
| Bench test of the change | fails on release 1.2, passes on revision B | `make REV=b check-rev-b-test`: as required | the same bench |
| Setup slack at SS | at least 0 | +76.4 ps (release 1.2: +79.4; the port's clock reference moved, section 5 of run 22) | +96.6 ps (release 1.2: +96.6) |
| Hold slack at SS and FF | at least 0 | +22.1 ps, +3.8 ps (release 1.2: +25.1, +3.8) | +2.2 ps, +5.1 ps (release 1.2: +3.3, +4.3) |
| Static IR drop | at most 2.5% per rail | 1.48% (estimate) | 1.67% (estimate) |
| Power at the workload | reported | 123.85 mW (estimate) | 139.82 mW (estimate) |
| Manufacturability counts | all three zero | 0, 0, 0 | 0, 0, 0 |
| Abstract against release 1.2 | size, pins and OVERLAP equal | equal (`make REV=b check-outline`) | equal (`make GRADE=900 REV=b check-outline`) |

The RTL is frozen at 950ed08 (last changed in 675f170), and both grades
are built from it. Synthesis infers 2,124 clock gates, which hold 78.6% of
the 30,971 flops, so the gates changed no RTL. The outline is pinned at
321.192 x 214.380 um, with the notch cut 160.596 x 107.190 um from the
north-east corner. Tools and their versions are listed in
`tools/README.rst`.

## Release 1.2: targets and results

The targets of the specification against the measured figures of each
grade of release 1.2, from run 21 (records in `runs/`). Figures that rest on
the SRAMs' typical-only timing views or their stated power are estimates.

| Target | Specification | 800 MHz | 900 MHz |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed, 5 not applicable, 24 of 24 faults caught | `SIGNOFF PASS`, 29 checks passed, 5 not applicable, 24 of 24 faults caught |
| Release bars | nothing open | `SIGNOFF PASS`, 30 checks passed, 4 not applicable, 25 of 25 faults caught | not run for release 1.2 |
| Core clock, setup slack at SS | 1.25 ns or 1.111 ns, slack at least 0 | +79.4 ps (estimate on SRAM paths) | +96.6 ps |
| Hold slack at SS and FF | at least 0, 8 ps uncertainty | +25.1 ps, +3.8 ps | +3.3 ps, +4.3 ps |
| Scan shift at 100 MHz | slack at least 0 | setup +513.0 ps at SS, hold +3.8 ps at FF | setup +393.1 ps at SS, hold +4.3 ps at FF |
| Clock insertion and skew, SRAM pins counted | at most 350 ps and 80 ps | 282.3 ps, 59.1 ps at SS (`make clock-tree`) | 294.5 ps, 55.1 ps at SS |
| Timing model's rising edge at 80 ps of input slew, times 1.05 | at most 350 ps | 298.0 ps at SS | 308.6 ps at SS |
| Hold buffers on the path from `cmd_data` into `cmd_ready` | none | none (`make port-path-holds`) | none |
| Manufacturability counts | all three zero | 0, 0, 0 | 0, 0, 0 |
| Static IR drop | at most 2.5% per rail | 1.48% (10.3 mV) (estimate: SRAM power as stated) | 1.67% (11.7 mV) (estimate) |
| Power at the workload | reported | 123.85 mW, 96.96 mW in the macros (estimate) | 139.82 mW, 108.68 mW in the macros (estimate) |
| Sustained rate | 1,000 commands per 1,000 cycles | 1,000 (bench run `workload`) | 1,000 |
| Coverage | 90% of lines and branches | 100% and 99.78% | 100% and 99.78% |
| Bench mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Standard cells | estimate 50,000, corrected plan 101,486 synthesized (at most 150,000) | 101,465 synthesized, 117,425 placed (1,946 of them spares and ties) | 101,488 synthesized, 120,765 placed (2,057 of them spares and ties) |
| Spare cells | islands within 45 um of every placement point | 42 islands, 1,946 cells and ties, 44.0 um | 45 islands, 2,057 cells and ties, 44.8 um |
| Wakeup entries | 48 to 96 | 48 (`WAKEUP_ENTRIES`) | 48 |
| Utilization | 52% of the area left by macros, halos and notch | 51.9% at floorplan, 54.4% placed | 52.0% at floorplan, 54.7% placed |
| SLVT share | at most 35% of cells | 1.6% of the routed netlist | 5.5% of the routed netlist |
| Die | L-shaped, about 1.5:1, at most 68,860 um2 | pinned 321.192 x 214.380 um (68,857 um2), notch 160.596 x 107.190 um | the same outline |

## Release 1.2

`make views` builds the hand-off views of the 800 MHz block into
`build/mou/views/`, named `mou_1.2`, and `make GRADE=900 views` those of
the 900 MHz grade into `build/mou_900/views/`, named `mou_1.2_900`. The
integration notes give them in full (sections 11, 13 and 14), with the
outline, pins, reserved tracks, supplies, clocks, resets, scan chains and
spare cells.

| View (800 MHz; 900 MHz) | Holds | Leaves out |
|---|---|---|
| `mou_1.2.gds`; `mou_1.2_900.gds` | merged layout, with the L as a boundary shape | the SRAMs' layout, which the kit gives as abstracts only |
| `mou_1.2.lef`; `mou_1.2_900.lef` | abstract with pins, obstructions, the reserved M7 tracks left open, and OVERLAP shapes that cover the L | the notch and track blockages that steered only the block's router |
| `*.def` | layout, with the L as a rectilinear DIEAREA | nothing |
| `*_func_{SS,TT,FF}.lib`, `*_shift_{SS,FF}.lib` | timing models per mode and corner, each written in a session of its own | driving cells, exceptions with `-through` or `-to` (the clock-domain crossings and the reset bounds) |
| `*.v` | netlist with scan and spares | filler and tap cells |
| `*_{SS,TT,FF}.spef` | parasitics per corner | corner dependence, since one extraction model serves all three |
| `*_{func,shift}.sdc` | constraints per mode, with propagated clocks | nothing |

The LEF's OVERLAP shapes are read only where the chip's technology LEF
defines an OVERLAP layer, which the kit's leaves commented out
(integration notes, section 11).

Spare cells: both grades carry islands of spare gates and scan flops, one
beside each unit and cover islands between them, so that every point of
the placement region lies within 45 um of an island. `make spare-map`
lists them by island and function, `runs/mou_spare_map.txt` and
`runs/mou_900_spare_map.txt` keep the maps of run 21, and the integration
notes (section 14) give the types, the tie nets and how a change in metal
finds a spare by name. Sign-off's structure, equivalence and crossing
checks report no spare cell, so none is listed under their keys.

Closed in this release:

- Spare cells in both grades, planned in the specification (section 7.1),
  placed by a scripted stage of the layout flow, and held to the plan by
  the floorplan check (count and types per island, tied inputs, fixed
  placement, largest distance), which is seen to fail on four bad inputs.
- The 800 MHz block with `SRAM_CLOCK_LEVELS` and `PORT_CAPTURE_BUFFER`,
  and both grades with a clock tree of SLVT buffers: insertion and skew at
  SS are 282.3 ps and 59.1 ps (338.2 ps and 67.3 ps in release 1.0), and
  the timing model's rising edge at 80 ps of slew, with a 5% derate, reads
  298.0 ps (358.0 ps in release 1.0).
- No hold buffer on the paths from `cmd_data` into `cmd_ready` in either
  grade (six at 800 MHz before the fix of ea5e4cd), checked by `make
  port-path-holds`.
- One set of constraint files per mode: each grade's period and port
  budgets are a row of the grade table in `constraints/mou_grade.sdc`,
  picked by `MOU_GRADE`.
- The L in the hand-off views: a rectilinear DIEAREA in the DEF, the L as
  a boundary shape in the GDS and OVERLAP shapes in the LEF, read back by
  the view check, which fails on a rectangle, on a shape in the notch and
  on a wrong outline.

Open, and listed in the documents with their reasons:

- Timing, power and IR drop at the SRAMs are estimates, because their
  views are typical only and their power is as stated. 
- A chip reader that takes the LEF's SIZE alone, or a technology LEF
  without an OVERLAP layer, sees the full rectangle, and the chip must then
  place by the coordinates of the integration notes (section 2).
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
- The 900 MHz grade's release run, `signoff run signoff/mou_900.toml
  --release`, was not made for release 1.2, and was made for revision B
  instead (run 22); the 800 MHz revision B release run was killed for lack
  of memory.
- Hold is thin on registers that capture from ports: +3.8 ps at FF at
  800 MHz and +3.3 ps at SS at 900 MHz, where sign-off reads up to 9.2 ps
  below the flow's own extraction. The 900 MHz grade's routed repair keeps
  14 ps in hand for it (833a8f0); the 800 MHz block keeps 5 ps, so that its
  signed-off layout stands.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `mou` |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench written from the interface document, and the reset and scan benches |
| `model/` | Python reference model and its tests |
| `formal/` | Murphi models of the ordering protocol (`make model`, outside CI) |
| `constraints/` | SDC for the flow and the `func` and `shift` modes, with each grade's period and port budgets in one table |
| `flow/` | layout stages (OpenROAD Tcl), floorplan scripts (Python) and the hand-off views |
| `checks/` | own checks: manufacturability, floorplan, spare and scan targets, utilization, clock arrivals, hold buffers on the command path, views' outline, simulations |
| `eco/` | revision B: patches of the RTL, testbench and model, the change's scripts and stages (`make REV=b`) |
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
| `make signoff` | the whole flow, `make own-checks` and the placed netlist's equivalence job, then `signoff run signoff/mou.toml --record`, and then the same for revision B (`make REV=b signoff`) on the release's database |
| `make period-reach` | the shortest period of the routed layout under `REACH_SDC`, with its failing registers |

Every command takes `GRADE=900` for the 900 MHz grade, which builds into
`build/mou_900/` from the same constraint files and settings, with the
grade's row of the table in `constraints/mou_grade.sdc` (picked by
`MOU_GRADE`, which `flow/grade.mk` sets), and signs off with
`signoff/mou_900.toml`. `make spare-map` lists the spare cells by island
and function, and `make port-path-holds` checks that no hold buffer lies on
a path from the command port into `cmd_ready`.

Every command also takes `REV=b` for revision B, which builds into
`build/mou_rev_b/` (`build/mou_900_rev_b/` with `GRADE=900`) from the
release's routed database in `build/mou/`. `make REV=b sources` copies the
RTL, testbench, model and SRAM models there and applies the patches of
`eco/rev_b/`; synthesis of that copy is the reference of the equivalence
checks. The change's stages (`eco/rev_b.mk`) write the edit list, make the
edits, route the changed nets on M2 to M4 with every other net held,
splice the new wiring in, and hand the result to the release's fill, GDS
and view rules. They time the change on sign-off's parasitics of the
release, so the release must have been signed off first, as `make signoff`
does. The views are named `mou_1.3` and `mou_1.3_900`. `make REV=b
check-rev-b-test` runs the revision's new bench test on the release 1.2
RTL, where it must fail, and on the patched RTL, where it must pass.

## Test

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/mou.toml --only
lock,design,bench,coverage,mutants`, and beside it the flow through
placement with its checks, the equivalence of the placed netlist with the
RTL, `signoff run --early` on the placed layout, and every own check of the
placed layout on its bad input. A third chain takes the 900 MHz grade
through placement with its checks and runs `signoff run
signoff/mou_900.toml --early` on its placed layout. A fourth applies the
revision B patches to a copy of the sources and runs the model's tests
and `signoff run signoff/mou_rev_b.toml --only design,bench` on it
(`make ci-rev-b`).

CI took 21 min 54 s on 4215d1e, with a whole sign-off sharing the
machine, against an aim of 20 minutes. The mutants step is the long pole
(1,308 s), so the bench checks now run with a job for each core (5e7d6ee);
with it, CI took 16 min 44 s on 4a56ff4 and 9 min 23 s on c9e152c
(mutants 559 s), each on an otherwise idle machine. With the grade's chain
added, CI took 9 min 3 s on e5260b2 (mutants 541 s), on an idle machine
with an empty HOME. On 833a8f0 it took 12 min 13 s with an empty HOME,
while the 900 MHz grade's sign-off shared the machine. With the revision
B chain added, it took 18 min 31 s on 0f4a27d with an empty HOME, six
bench jobs and a sign-off run sharing the machine.

The whole sign-off run plants the bad input of every own check, each listed
as a fault in `signoff/mou.toml` and `signoff/mou_900.toml`, in a copy of
the project and its routed build, and each check must fail on it (24
faults in each grade, 101 s at ten jobs for the 800 MHz block in run 21). A release run plants one more, a clock gate held open in the
placed netlist, on which the equivalence proof must fail. It runs only at
a release because the proof gives up only after its budget of 900 s,
inconclusive rather than with a counterexample.
