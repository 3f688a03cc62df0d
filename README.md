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

The routed 800 MHz block of run 25, with the 22 macros outlined and the
notch cut from the north-east corner.

## Targets and results

The current design is release 1.4 with the ordering repair of run 24 and
the one-off places of run 25. A forwarded relaxed write is judged by the
interface's ordering table whatever state its target's entry is in, and
every operation that issues at once waits for its update in a place of its
own, so the scoreboard never waits for an update credit and writes past
held releases cross the link at one a cycle. The SRAM clock pins carry the
setup uncertainty of the specification, and the reserved-track count
judges every M7 shape. Both grades were laid out again from the RTL of
run 25 and signed off. The outline, pins and abstract are those of release
1.3. The targets of the specification against sign-off's figures of run 25
are listed below. Figures that rest on the SRAMs' typical-only views or
their stated power are estimates.

| Target | Limit | 800 MHz | 900 MHz |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed, 5 not applicable, 26 of 26 faults caught (3e30dec) | `SIGNOFF PASS`, 29 checks passed, 5 not applicable, 26 of 26 faults caught (795ccc6) |
| Own checks | all pass | all pass | all pass |
| Power at the workload (estimate) | at most 99.0 mW and 111.8 mW | 82.19 mW | 92.08 mW |
| Setup slack at SS | at least 0 | +87.3 ps | +68.1 ps |
| Setup slack at the SRAM inputs at SS, 35 ps of uncertainty | at least 0 | +186.7 ps | +121.3 ps |
| Hold slack at SS and FF | at least +5 ps | +13.1 ps, +10.1 ps | +33.8 ps, +9.4 ps |
| Scan shift at 100 MHz, setup at SS and hold at FF | at least 0 | +527.5 ps, +10.5 ps | +372.3 ps, +12.5 ps |
| Clock insertion and skew at SS, SRAM pins counted | at most 350 ps and 80 ps | 309.6 ps, 47.6 ps (`make clock-tree`) | 289.9 ps, 54.2 ps (`make clock-tree`) |
| Every SRAM clock pin behind its own wrapper's gate | 26 of 26 | 26 of 26 (clock check) | 26 of 26 (clock check) |
| Static IR drop (estimate) | at most 2.5% per rail | 0.74% (5.2 mV) | 0.82% (5.8 mV) |
| Manufacturability counts | all three zero | 0, 0, 0 (0 of 34,357 M7 shapes on reserved tracks) | 0, 0, 0 (0 of 42,750 M7 shapes) |
| Abstract against release 1.3 | size, pins and OVERLAP equal | equal (view check) | equal (view check) |
| Sustained rate | 1,000 commands per 1,000 cycles | 1,000 (bench run `workload`) | 1,000 |
| Coverage | 90% of lines and branches | 100% and 99.79% | 100% and 99.79% |
| Bench mutants | 85% of 30, 70% of 20 in control | 100% and 95% (one control survivor) | 100% and 95% |
| Standard cells | at most 150,000 synthesized (1.5 times the planned 100,000) | 103,867 synthesized, 122,182 placed | 106,014 synthesized, 124,514 placed |
| Spare cells | every point within 45 um of an island | 44 islands, 2,020 cells, 42.7 um | 44 islands, 2,020 cells, 44.8 um |
| SLVT share | at most 35% of cells | 2.4% of the routed netlist | 2.8% of the routed netlist |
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
| 1.4 | 16941f8 | revision B in the RTL, gated SRAM clocks, port hold as sign-off times it | 23 | 800 MHz `SIGNOFF PASS` (layout of 4ab8773, unchanged at 16941f8); 900 MHz not signed off |
| 1.4, ordering repair | ef7ef9f | relaxed writes judged by the ordering table in every entry state, SRAM setup uncertainty, every M7 shape counted, no FAx1 | 24 | `SIGNOFF PASS` in both grades (800 MHz layout of ef7ef9f, equal at 4168481; 900 MHz of 4168481) |
| 1.4, one-off places | 795ccc6 | a one-off place per issue-queue slot, so the scoreboard never waits for an update credit and writes past held releases cross the link at one a cycle | 25 | `SIGNOFF PASS` in both grades (layouts of b6cbffb; 800 MHz signed off at 3e30dec, 900 MHz at 795ccc6) |

`make release-1.3` (with `GRADE=900` for the grade) rebuilds release 1.3
from its commit in `build/release_1.3/`, the release 1.2 base and revision
B, and checks that both final DEFs equal the recorded ones. It needs
sign-off's parasitics of the base, which it extracts, and is not part of
CI.

`make rtl-equiv` proves the RTL equal to release 1.3's revision B with the
SRAM clock gates as enables. The ordering repair changes the function on
purpose, so the proof applies at 8043058, the last commit before the
repair, and was not run on the repaired RTL. It is not part of the build or
CI.

## Open

- The release runs (`signoff run signoff/mou.toml --release` and the same
  for `mou_900.toml`) were not made for the layouts of run 25, so the
  design is signed off in both grades but has not passed the release bars.
- No model shows the hang that the one-off places mend, because the
  pipeline model has one bank, and the rule that holds a release's CLOSE
  for an ACQUIRE or a COUNT of the closing epoch has no bench case (run 25,
  sections 3 and 5). The limits of the bench's stream beside woken writes
  are a judgement, not a derived bound.
- A relaxed write forwarded while a ready head that is not a release waits
  to issue (a woken relaxed write or acquire, or a promoted follower) is
  held behind it and counted in HELD_COUNT, because the head leaves through
  the wake path and the write could otherwise pass it (run 24, section 2).
- The router reports 198 spacing violations between port pins on the
  notch's west edge and the notch's wire blockage, which is no metal. The
  DRC deck on the GDS finds none there.
- Power, IR drop and timing at the SRAMs are estimates, because the SRAM
  views are typical only and their power is as stated.
- The DRC deck ran on 146 of the die's 726 windows, LVS traced metal and
  vias only, and the simulations of netlists ran with zero gate delay.
- The proof of `make rtl-equiv` fixes the SRAM models' unknown values alike
  in both designs and rests on the synthesis front end for both, so the
  handling of unknown values is not proved (specification, section 14.4).
- One control mutant survives (`rtl/mou_scoreboard_entry.sv`, line 133),
  on a list head that no port can see while the list is empty.
- An acknowledgment of an operation issued before a core reset that arrives
  after the clear (design review RB-6) has no bench case. Test patterns are
  not generated (RB-7).
- The timing models allow 6 ps on setup, and model the two resets more
  loosely than the block's bound of one core cycle.
- The flops and the clock tree (10.5 mW and 8.5 mW at 800 MHz in run 25)
  were left as they are (run 23, section 4).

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
the placed layout on its bad input. CI took 14 min 45 s on 795ccc6 with an
empty HOME (bench 526 s, mutants 883 s), while the 800 MHz sign-off
shared the machine.
