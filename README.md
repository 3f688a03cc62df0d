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

![Routed layout](runs/mou_layout.png)

The routed 800 MHz block of release 1.4 (run 23), with the 22 macros
outlined and the notch cut from the north-east corner.

## Release 1.4: targets and results

Release 1.4 carries revision B in its RTL, clocks each SRAM only in the
cycles that access it, and times port hold in the flow as sign-off does.
Its function at every port and register, its outline, pins and abstract
are those of release 1.3. The targets of the specification against
sign-off's figures of run 23 are listed below. Figures that rest on the
SRAMs' typical-only views or their stated power are estimates.

| Target | Limit | 800 MHz | 900 MHz |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed, 5 not applicable, 26 of 26 faults caught | not signed off: the run of 4ab8773 failed one electrical item (two ports without a buffer), fixed in 16941f8, whose run was not finished |
| Power at the workload (estimate) | at most 99.0 mW and 111.8 mW | 82.27 mW (123.85 mW in release 1.3) | not measured (the run was stopped before its power check) |
| Macro clock pins at the workload (estimate) | reported | 13.55 mW (55.95 mW in release 1.3) | not measured |
| Setup slack at SS | at least 0 | +87.4 ps | +96.7 ps (4ab8773) |
| Hold slack at SS and FF | at least +5 ps | +30.9 ps, +12.8 ps | +17.2 ps, +11.6 ps (4ab8773) |
| Scan shift at 100 MHz, setup at SS and hold at FF | at least 0 | +524.2 ps, +12.8 ps | not recorded |
| Clock insertion and skew at SS, SRAM pins counted | at most 350 ps and 80 ps | 275.7 ps, 45.4 ps (`make clock-tree`) | 271.2 ps, 52.5 ps (16941f8, `make clock-tree`) |
| Every SRAM clock pin behind its own wrapper's gate | 26 of 26 | 26 of 26 (clock check) | 26 of 26 (clock check, 16941f8) |
| Static IR drop (estimate) | at most 2.5% per rail | 0.74% (5.2 mV) | not measured |
| Manufacturability counts | all three zero | 0, 0, 0 | 0, 0, 0 (16941f8) |
| Abstract against release 1.3 | size, pins and OVERLAP equal | equal (view check) | equal (view check, 16941f8) |
| Function against release 1.3 | equal at every port and register | proved (`make rtl-equiv`), bench and model tests pass | the same RTL |
| Sustained rate | 1,000 commands per 1,000 cycles | 1,000 (bench run `workload`) | bench passed (4ab8773) |
| Coverage | 90% of lines and branches | 100% and 99.78% | coverage passed (4ab8773) |
| Bench mutants | 85% of 30, 70% of 20 in control | 100% and 95% (one control survivor) | not reached |
| Standard cells | at most 100,000 synthesized | 99,026 synthesized, 116,761 placed | 117,676 placed (16941f8) |
| Spare cells | every point within 45 um of an island | 43 islands, 1,983 cells, 44.9 um | 45 islands, 2,057 cells (16941f8) |
| SLVT share | at most 35% of cells | 4.4% of the routed netlist | 7.5% of the routed netlist (16941f8) |
| Die | L-shaped, at most 68,860 um2 | 321.192 x 214.380 um (68,857 um2), notch 160.596 x 107.190 um | the same outline |

## Releases

Each release is a commit whose sign-off is recorded under `runs/`, where
its own table of targets stands.

| Release | Commit | What changed | Run | Verdict |
|---|---|---|---|---|
| 1.0 | ec2b0dd | first signed-off block at 800 MHz | 16 | `SIGNOFF PASS`, release bars passed |
| 1.1 | cc91ef0 | the 900 MHz grade from the same RTL and outline | 19 | `SIGNOFF PASS` in both grades |
| 1.2 | 833a8f0 | spare cells, SLVT clock tree, L-shaped views | 21 | `SIGNOFF PASS` in both grades, 800 MHz release bars passed |
| 1.3 | 6c848c1 | revision B in metal only on the 1.2 layouts | 22, 23 | `SIGNOFF PASS` in both grades, release bars passed in both (800 MHz in run 23) |
| 1.4 | 16941f8 | revision B in the RTL, gated SRAM clocks, port hold as sign-off times it | 23 | 800 MHz `SIGNOFF PASS` (layout of 4ab8773, unchanged at 16941f8); 900 MHz not yet signed off |

`make release-1.3` (with `GRADE=900` for the grade) rebuilds release 1.3
from its commit in `build/release_1.3/`, the release 1.2 base and revision
B, and checks that both final DEFs equal the recorded ones. It needs
sign-off's parasitics of the base, which it extracts, and is not part of
CI.

## Open

- The 900 MHz grade of release 1.4 is not signed off. Its sign-off of
  4ab8773 failed one electrical item, two input ports whose loads setup
  repair had left behind no buffer. 16941f8 buffers them again, and its
  sign-off was not finished in run 23. Its own timing-model check fails at
  `scan_in[2]` by 7.35 ps against 6 ps (`signoff/pending`).
- The release runs of release 1.4, `signoff run signoff/mou.toml --release`
  and `signoff run signoff/mou_900.toml --release`, were not made in run
  23, so release 1.4 is signed off in both grades but has not passed the
  release bars.
- Power, IR drop and timing at the SRAMs are estimates, because the SRAM
  views are typical only and their power is as stated.
- The DRC deck ran on 146 of the die's 726 windows, LVS traced metal and
  vias only, and the simulations of netlists ran with zero gate delay.
- The proof of `make rtl-equiv` fixes the SRAM models' unknown values alike
  in both designs and rests on the synthesis front end for both, so the
  handling of unknown values is not proved (specification, section 14.4).
- One control mutant survives (`rtl/mou_scoreboard_entry.sv`, line 128),
  on a list head that no port can see while the list is empty.
- An acknowledgment of an operation issued before a core reset that arrives
  after the clear (design review RB-6) has no bench case, because the
  testbench is locked. Test patterns are not generated (RB-7).
- The timing models allow 6 ps on setup, and model the two resets more
  loosely than the block's bound of one core cycle.
- The flops and the clock tree (10.4 mW and 8.8 mW at 800 MHz) were left as
  they are (run 23, section 4).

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
| `make views` | hand-off views `mou_1.4`: GDS, LEF, DEF, netlist, SPEF and timing models per corner, SDC per mode |
| `make own-checks` | every own check of a target that sign-off does not measure |
| `make signoff` | the flow, the own checks and the placed netlist's equivalence job, then `signoff run signoff/mou.toml --record` and the power split by class |
| `make rtl-equiv` | proof of the RTL against revision B's RTL of release 1.3, with the SRAM clock gates as enables |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make release-1.3` | release 1.3 rebuilt from its commit, with its DEF hashes checked |

Every command takes `GRADE=900` for the 900 MHz grade, which builds into
`build/mou_900/` and signs off with `signoff/mou_900.toml`. The
documents are in `doc/`: the specification, the interface, the
integration notes, the design review and the verification plan.

## Test

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/mou.toml --only
lock,design,bench,coverage,mutants`, the flow of both grades through
placement with its checks, the equivalence of the placed netlist with the
RTL, `signoff run --early` on each placed layout, and every own check of
the placed layout on its bad input. CI took 18 min 55 s on 1bb5c78, alone on the machine with an empty HOME
(bench 741 s, mutants 1,131 s), and 31 min 2 s on 3484292 while the
900 MHz sign-off shared the machine.
