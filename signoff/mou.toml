# ==============================================================================
# mou.toml                   Sign-off configuration of the block
# ==============================================================================

include = "signoff/mou.limits.toml"
design  = "design.json"

# 156,000 placed cells: the gate-level runs and the deck need more than the
# default time-outs
patience = 3

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

[files]
synth = "build/mou/synth/mou.v"
def   = "build/mou/final/mou.def"
gds   = "build/mou/final/mou.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mou_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mou_shift.sdc"]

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
