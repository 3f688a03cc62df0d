# ==============================================================================
# mou_900.toml               Sign-off configuration of the 900 MHz grade
# ==============================================================================

include = "signoff/mou_900.limits.toml"
design  = "design_900.json"

# 156,000 placed cells: the gate-level runs and the deck need more than the
# default time-outs
patience = 3

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

[files]
synth = "build/mou_900/synth/mou.v"
def   = "build/mou_900/final/mou.def"
gds   = "build/mou_900/final/mou.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mou_func.sdc"]
vars = { MOU_GRADE = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/mou_shift.sdc"]
vars = { MOU_GRADE = "900" }

# ------------------------------------------------------------------------------
# Macros, with own models that overwrite rather than OR
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage0"]
modes  = ["func"]
reason = "core reset; the synchronizer has no reset of its own, so assertion and release both pass its two stages on clk"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_rst_sync.stage0"]
modes  = ["func"]
reason = "APB reset; the synchronizer has no reset of its own, so assertion and release both pass its two stages on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "levels of the four-phase APB handshake and the core-ready flag, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.addr_held", "u_apb.wdata_held", "u_apb.write_held"]
to     = ["u_regs.error", "u_regs.rdata", "u_regs.stop"]
reason = "held on apb_pclk from before the request rises until it falls; the core takes them only while its synchronized request is high and its acknowledge low"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.error", "u_regs.rdata"]
to     = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "held on clk from before the acknowledge rises until the next request; the APB side takes them only while its synchronized acknowledge is high"

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the design has no asynchronous reset or clock mux for scan mode to bypass; the port is kept for the chip's test controller"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[1*]", "apb_pwdata[2*]", "apb_pwdata[3*]", "apb_pwdata[4]", "apb_pwdata[5]",
          "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]"]
reason = "the only writable register is CTRL, whose single bit STOP is write data bit 0"

# ------------------------------------------------------------------------------
# Goals of release 1.4
# ------------------------------------------------------------------------------

# Power at the testbench workload at most 80% of release 1.3's (139.82 mW)
[[goal]]
figure = "power_mw"
max    = 111.8

# Hold at SS and FF with 5 ps in hand, where release 1.3 read +2.2 ps at SS
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ------------------------------------------------------------------------------
# Own checks, each planted with its bad input from tests/cases
# ------------------------------------------------------------------------------

# Make is told not to remake the layout that a command judges (-o). In a copy
# of the project the synthesis stamp, which holds the absolute path of the
# build, would otherwise differ and start the whole flow again.

[[fault]]
name    = "macro_faces_outline"
build   = "sed -i -f tests/cases/macro_faces_outline.sed build/mou_900/placed.def"
command = "make --no-print-directory GRADE=900 -o build/mou_900/placed.def ci-floorplan-check THREADS=1"
says    = "FAIL  macro orientation"
needs   = ["build/mou_900/placed.def"]

[[fault]]
name    = "pin_on_wrong_edge"
build   = "sed -i -f tests/cases/pin_on_wrong_edge.sed build/mou_900/placed.def"
command = "make --no-print-directory GRADE=900 -o build/mou_900/placed.def ci-floorplan-check THREADS=1"
says    = "FAIL  pin sides"
needs   = ["build/mou_900/placed.def"]

[[fault]]
name    = "chain_cut"
build   = "sed -i -f tests/cases/chain_cut.sed build/mou_900/placed.def"
command = "make --no-print-directory GRADE=900 -o build/mou_900/placed.def ci-floorplan-check THREADS=1"
says    = "FAIL  scan chains"
needs   = ["build/mou_900/placed.def"]

[[fault]]
name    = "spare_input_open"
build   = "sed -i -f tests/cases/spare_input_open.sed build/mou_900/placed.def"
command = "make --no-print-directory GRADE=900 -o build/mou_900/placed.def ci-floorplan-check THREADS=1"
says    = "spare_lane2_oa332_3/C1 is not tied low"
needs   = ["build/mou_900/placed.def"]

# The crowded layout is far too small for the floorplan check, so the quarter
# check is run alone
[[fault]]
name    = "quarter_crowded"
build   = "cp tests/cases/quarter_crowded.def build/mou_900/placed.def && cp tests/cases/quarter_crowded.json build/mou_900/floorplan_plan.json"
command = """python3 checks/quarter_utilization.py --def build/mou_900/placed.def --plan build/mou_900/floorplan_plan.json \
             --settings flow/settings.mk --platform $FLOW_HOME/platforms/asap7"""
says    = "NW over the block"
needs   = ["build/mou_900/placed.def"]

[[fault]]
name    = "rules_m7_horizontal"
build   = "sed -i 's|manufacturing_rules.py --platform $(PLATFORM)|& --tech-lef tests/cases/rules_m7_horizontal.lef|' Makefile"
command = "make --no-print-directory GRADE=900 -B build/mou_900/rules.tcl"
says    = "M7 runs horizontal"

[[fault]]
name    = "rules_stale"
build   = "sed -i -f tests/cases/rules_stale.sed build/mou_900/rules.tcl"
command = "make --no-print-directory GRADE=900 -o build/mou_900/11_eco.def manufacturing-report"
says    = "is not what the kit and settings give now"
needs   = ["build/mou_900/11_eco.def"]

[[fault]]
name    = "report_unrouted"
build   = "cp build/mou_900/placed.def build/mou_900/11_eco.def"
command = "make --no-print-directory GRADE=900 -o build/mou_900/11_eco.def manufacturing-report"
says    = "nothing was counted for clock trunk layers"
needs   = ["build/mou_900/11_eco.def", "build/mou_900/placed.def"]

[[fault]]
name    = "trunk_below_m5"
build   = "sed -i -f tests/cases/trunk_below_m5.sed build/mou_900/11_eco.def"
command = "make --no-print-directory GRADE=900 -o build/mou_900/11_eco.def manufacturing-counts"
says    = "clknet_0_clk ("
needs   = ["build/mou_900/11_eco.def"]

[[fault]]
name    = "trunk_below_m5_report"
build   = "sed -i -f tests/cases/trunk_below_m5.sed build/mou_900/11_eco.def"
command = "make --no-print-directory GRADE=900 -o build/mou_900/11_eco.def manufacturing-report"
says    = "clknet_0_clk"
needs   = ["build/mou_900/11_eco.def"]

[[fault]]
name    = "unmatched_name"
build   = "grep '^set_' tests/cases/unmatched_name.sdc >> constraints/mou_flow.sdc"
command = "make --no-print-directory GRADE=900 -o build/mou_900/8_placed.def check-placed-design THREADS=1"
says    = "an SDC name matched nothing"
needs   = ["build/mou_900/8_placed.odb"]

[[fault]]
name    = "issue_valid_no_reset"
build   = "sed -i -f tests/cases/issue_valid_no_reset.sed rtl/mou_issue.sv"
command = "make --no-print-directory GRADE=900 -f checks/checks.mk reset-sim-rtl THREADS=1"
says    = "iss_valid is x"

[[fault]]
name    = "scan_in_swap"
build   = "sed -i -f tests/cases/scan_in_swap.sed build/mou_900/final/mou.v"
command = "make --no-print-directory GRADE=900 -f checks/checks.mk scan-flush THREADS=1"
says    = "stages measured, the chain table lists"
needs   = ["build/mou_900/final/mou.v"]

[[fault]]
name    = "scan_out_cut"
build   = "sed -i -f tests/cases/scan_out_cut.sed build/mou_900/final/mou.v"
command = "make --no-print-directory GRADE=900 -f checks/checks.mk scan-flush THREADS=1"
says    = "chain 6: the walking one never reached scan_out[6]"
needs   = ["build/mou_900/final/mou.v"]

[[fault]]
name    = "abstract_track_blocked"
build   = "cp tests/cases/abstract_track_blocked.lef build/mou_900/views/mou_1.4_900.lef"
command = """python3 checks/abstract_tracks.py --lef build/mou_900/views/mou_1.4_900.lef --rules build/mou_900/rules.tcl \
             --platform $FLOW_HOME/platforms/asap7"""
says    = "2 M7 rectangles cover a reserved track"
needs   = ["build/mou_900/views/mou_1.4_900.lef"]

# The clock cases edit the filled database in place, and the SS clock report
# is then made again from it
[[fault]]
name    = "sram_clock_delay"
build   = """make --no-print-directory GRADE=900 build/mou_900/cases/views/sram_clock_delay.odb && \
             mv build/mou_900/cases/views/sram_clock_delay.odb build/mou_900/12_fill.odb"""
command = """rm -f build/mou_900/views/clock_tree_SS.txt && make --no-print-directory GRADE=900 -o build/mou_900/12_fill.def \
             -o build/mou_900/views/mou_1.4_900_SS.spef build/mou_900/views/clock_tree_SS.txt THREADS=1"""
says    = "FAIL  clk skew"
needs   = ["build/mou_900/12_fill.odb", "build/mou_900/views/mou_1.4_900_SS.spef"]

[[fault]]
name    = "port_path_hold"
build   = """make --no-print-directory GRADE=900 build/mou_900/cases/views/port_path_hold.odb && \
             mv build/mou_900/cases/views/port_path_hold.odb build/mou_900/12_fill.odb"""
command = """rm -f build/mou_900/views/port_path_holds.txt && make --no-print-directory GRADE=900 -o build/mou_900/12_fill.def \
             build/mou_900/views/port_path_holds.txt"""
says    = "FAIL  hold buffer hold_case"
needs   = ["build/mou_900/12_fill.odb"]

[[fault]]
name    = "sram_clock_open"
build   = """make --no-print-directory GRADE=900 build/mou_900/cases/views/sram_clock_open.odb && \
             mv build/mou_900/cases/views/sram_clock_open.odb build/mou_900/12_fill.odb"""
command = """rm -f build/mou_900/views/clock_tree_SS.txt && make --no-print-directory GRADE=900 -o build/mou_900/12_fill.def \
             -o build/mou_900/views/mou_1.4_900_SS.spef build/mou_900/views/clock_tree_SS.txt THREADS=1"""
says    = "no arrival: u_table.g_ram[0].u_ram.u_macro/wclk"
needs   = ["build/mou_900/12_fill.odb", "build/mou_900/views/mou_1.4_900_SS.spef"]

[[fault]]
name    = "gate_enable_tied"
build   = "sed -i -f tests/cases/gate_enable_tied.sed build/mou_900/placed.def"
command = "make --no-print-directory GRADE=900 -o build/mou_900/placed.def ci-floorplan-check THREADS=1"
says    = "FAIL  scan enable"
needs   = ["build/mou_900/placed.def"]

[[fault]]
name    = "outline_too_small"
build   = "sed -i -f tests/cases/outline_too_small.sed build/mou_900/floorplan_plan.json"
command = "make --no-print-directory GRADE=900 -o build/mou_900/placed.def ci-floorplan-check THREADS=1"
says    = "FAIL  utilization start"
needs   = ["build/mou_900/placed.def", "build/mou_900/floorplan_plan.json"]

[[fault]]
name    = "ungated_register_gated"
build   = "sed -i -f tests/cases/ungated_register_gated.sed build/mou_900/synth/mou.v"
command = "python3 checks/clock_gates.py --netlist build/mou_900/synth/mou.v --settings flow/settings.mk --out build/mou_900/synth/clock_gates_case.txt"
says    = "is on the ungated list but sits behind"
needs   = ["build/mou_900/synth/mou.v"]

# The checker needs its whole budget of 900 s before it gives up, so the case
# runs only at a release. The job's reference and synthesis hints are over
# 1 MB each, so the copies carry them only when named here
[[fault]]
name    = "gate_enable_high"
build   = "sed -i -f tests/cases/gate_enable_high.sed build/mou_900/equiv/in/placed.v"
command = "make --no-print-directory GRADE=900 equiv-proof THREADS=4"
says    = "NOT VERIFIED"
needs   = ["build/mou_900/equiv/*"]
release = true

[[fault]]
name    = "sram_clock_gated"
build   = """make --no-print-directory GRADE=900 build/mou_900/cases/views/sram_clock_gated.odb && \
             mv build/mou_900/cases/views/sram_clock_gated.odb build/mou_900/12_fill.odb"""
command = """rm -f build/mou_900/views/clock_tree_SS.txt && make --no-print-directory GRADE=900 -o build/mou_900/12_fill.def \
             -o build/mou_900/views/mou_1.4_900_SS.spef build/mou_900/views/clock_tree_SS.txt THREADS=1"""
says    = "which is not its wrapper's gate"
needs   = ["build/mou_900/12_fill.odb", "build/mou_900/views/mou_1.4_900_SS.spef"]

[[fault]]
name    = "sram_clock_foreign"
build   = """make --no-print-directory GRADE=900 build/mou_900/cases/views/sram_clock_foreign.odb && \
             mv build/mou_900/cases/views/sram_clock_foreign.odb build/mou_900/12_fill.odb"""
command = """rm -f build/mou_900/views/clock_tree_SS.txt && make --no-print-directory GRADE=900 -o build/mou_900/12_fill.def \
             -o build/mou_900/views/mou_1.4_900_SS.spef build/mou_900/views/clock_tree_SS.txt THREADS=1"""
says    = "is not on clk"
needs   = ["build/mou_900/12_fill.odb", "build/mou_900/views/mou_1.4_900_SS.spef"]

[[fault]]
name    = "sram_clock_free"
build   = """make --no-print-directory GRADE=900 build/mou_900/cases/views/sram_clock_free.odb && \
             mv build/mou_900/cases/views/sram_clock_free.odb build/mou_900/12_fill.odb"""
command = """rm -f build/mou_900/views/clock_tree_SS.txt && make --no-print-directory GRADE=900 -o build/mou_900/12_fill.def \
             -o build/mou_900/views/mou_1.4_900_SS.spef build/mou_900/views/clock_tree_SS.txt THREADS=1"""
says    = "sits behind no clock gate"
needs   = ["build/mou_900/12_fill.odb", "build/mou_900/views/mou_1.4_900_SS.spef"]

[[fault]]
name    = "lef_pin_moved"
build   = "sed -i -f tests/cases/lef_pin_moved.sed build/mou_900/views/mou_1.4_900.lef"
command = """make --no-print-directory GRADE=900 -o build/mou_900/views/mou_1.4_900.lef -o build/mou_900/views/mou_1.4_900.def \
             -o build/mou_900/views/mou_1.4_900.gds check-outline"""
says    = "pin clk has M4 rect"
needs   = ["build/mou_900/views/mou_1.4_900.lef", "build/mou_900/views/mou_1.4_900.def", "build/mou_900/views/mou_1.4_900.gds"]

[[fault]]
name    = "model_arc_changed"
build   = "sed -i -f tests/cases/model_arc_changed.sed build/mou_900/views/mou_1.4_900_func_SS.lib"
command = """rm -f build/mou_900/views/model_check/func_SS.txt && make --no-print-directory GRADE=900 -o build/mou_900/12_fill.def \
             -o build/mou_900/views/mou_1.4_900_func_SS.lib -o build/mou_900/views/model_check/func_SS.block \
             build/mou_900/views/model_check/func_SS.txt THREADS=1"""
says    = "model 0.00"
needs   = ["build/mou_900/views/mou_1.4_900_func_SS.lib", "build/mou_900/views/model_check/func_SS.block"]
