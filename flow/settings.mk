# ==============================================================================
# settings.mk              Layout settings by stage of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

export THREADS            = 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export MAX_SLVT_SHARE     = 0.35

# Register groups of four bits or more that share a load enable get a clock
# gate. The synchronizers and the registers at either end of the APB crossing
# stay on the free clock (specification section 6).
export CLOCK_GATE          = ICGx2_ASAP7_75t_L
export CLOCK_GATE_MIN_BITS = 4
export UNGATED_REGISTERS   = u_apb/* u_regs/rdata* u_regs/error* u_regs/stop* *_sync/*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export SITE               = asap7sc7p5t
export TAP_CELL           = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE       = 25
# The outline is pinned for chip integration. make outline derives it again at
# the target utilization and aspect ratio, and the floorplan check holds the
# starting utilization of the pinned outline to the tolerance.
export DIE_AREA           = 0.000 0.000 321.192 214.380
export CORE_AREA          = 1.080 1.080 320.112 213.300
export NOTCH_AREA         = 160.596 107.190 320.112 213.300
export UTILIZATION        = 0.52
export UTILIZATION_TOLERANCE = 0.02
export ASPECT_RATIO       = 1.5
export CORE_MARGIN        = 1.08
export MACRO_HALO         = 2.0
export PIN_CHANNEL        = 6.0
export BACK_GAP           = 2.0
export PIN_LENGTH         = 0.24
export PIN_EDGE_MARGIN    = 2.0
export PIN_STEP           = 0.25
export NOTCH_PIN_GAP      = 0.048
export NOTCH_INSET        = 0.01

# ------------------------------------------------------------------------------
# Manufacturability
# ------------------------------------------------------------------------------

export PADDING_SITES      = 1
export PADDING_PINS       = 4
export RESERVED_LAYER     = M7
export RESERVED_EVERY     = 4
export RESERVED_FIRST     = 0
export CLOCK_TRUNK_LAYERS = M5-M6
export SIGNAL_LAYERS      = M2-M7

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export RAIL_WIDTH         = 0.018
export M5_WIDTH           = 0.12
export M5_PITCH           = 4.32
export M6_WIDTH           = 0.288
export M6_PITCH           = 4.32
# M7 straps are one track wide and repeat every 16 reserved pitches of
# 0.256 um, so they always sit between two reserved tracks
export M7_WIDTH           = 0.032
export M7_PITCH           = 4.096
export M8_WIDTH           = 0.8
export M8_PITCH           = 8.64
export M9_WIDTH           = 0.8
export M9_PITCH           = 8.64
export SRAM_M5_PITCH      = 2.16

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS        = 8
export SCAN_APB_CHAIN     = 7
export SCAN_APB_CLOCK     = apb_pclk
export SCAN_SYNC_STAGE0   = (^|\.)u_\w*sync\.stage0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# FAx1 is left out, as in synthesis, because its carry-to-sum arc runs from
# one output pin to another, which the timing models read differently
export DONT_USE           = *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
export PLACE_DENSITY      = 0.62
export PLACE_SEED         = 1
export SETUP_MARGIN       = 0
export MAX_UTILIZATION    = 0.62
export PLACED_WNS_TARGET  = -62
export QUARTER_TOLERANCE  = 0.05

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One island of spares per unit and more until every point of the placement
# region is within SPARE_DISTANCE (um, Manhattan) of an island centre
export SPARE_MIX          = SDFHx1_ASAP7_75t_L:7 INVx2_ASAP7_75t_L:4 AO32x2_ASAP7_75t_L:4 OA332x2_ASAP7_75t_L:4 AND2x2_ASAP7_75t_L:3 OR2x2_ASAP7_75t_L:2 XOR2x2_ASAP7_75t_L:1 TIEHIx1_ASAP7_75t_L:1
export SPARE_TIE          = TIELOx1_ASAP7_75t_L
export SPARE_DISTANCE     = 45
# Spare flops of the registers island that hang on apb_pclk, island:count
export SPARE_APB_FLOPS    = registers:2

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT buffers, because with LVT ones the insertion at SS came to 345 ps with
# the spare flops in, 5 ps inside the limit of 350 ps, and the timing model's
# insertion at 80 ps of input slew was over it
export CTS_BUFFERS        = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER    = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE   = 24
# At 800 MHz a register 62 um from its leaf buffer read 62.7 ps of clock
# slew at TT (limit 60) in run 24, so a leaf's sinks stay within this span,
# in um. The 900 MHz grade keeps the tree's own clustering, because a span of
# 50 um there slowed the edges at three clock gates from 53.9 to 59.5 ps.
export CTS_CLUSTER_DIAMETER = $(if $(filter 900,$(GRADE)),,50)
export CTS_MAX_SKEW       = 40
# The SRAM clock buffers are driven one tree level higher than the flops'
# leaves, because their pins arrived 25 to 35 ps after the flops at 800 MHz
# and the table's read paths into the lanes lost up to 65 ps at 900 MHz
export SRAM_CLOCK_LEVELS  = * 1

# Each SRAM clock pin is driven by the clock gate of its wrapper. The
# synthesized gate gave 199 ps of slew into the pin's 25 fF at SS.
export SRAM_CLOCK_GATE    = ICGx8DC_ASAP7_75t_SL
# Port-captured registers split off shared port nets before hold repair, so
# that hold delay on the register branch stays off the cmd_ready path
export PORT_CAPTURE_BUFFER = BUFx2_ASAP7_75t_L
export PORT_CAPTURE_PORTS = cmd_* ack_* iss_ready cpl_ready
# Buffer for an input port whose net setup repair left with a bare load, and
# for each scan input, within PORT_BUFFER_REACH um of its pin
export PORT_BUFFER        = BUFx2_ASAP7_75t_L
export PORT_BUFFER_REACH  = 10
# Hold repair leaves alone the nets from those ports into these registers,
# because at 800 MHz it put four buffers on cmd_data port nets and two in
# the tag decode, all on paths into cmd_ready
export HOLD_KEEP_OFF      = u_cls.cmd_ready*
# Ports whose hold is also timed from each corner's earliest register near
# the mean arrival, as sign-off picks its reference pin corner by corner
# (flow/port_hold_reference.tcl). The window, in ps, covers the difference
# between the two timers' ranking of registers near the mean.
export PORT_HOLD_PORTS    = cmd_* ack_* iss_ready cpl_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] \
                            scan_in[3] scan_in[4] scan_in[5] scan_in[6]
export PORT_HOLD_WINDOW   = 1.0
# Extraction read hold about 9 ps worse than the router's estimate at FF on
# SRAM address pins, so the repair aims 14 ps above zero. At 20 ps the tree
# stage took 26,021 hold buffers, mostly on scan paths.
export HOLD_MARGIN        = 14

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export ROUTE_ADJUSTMENT   = 0.2
export ROUTE_ITERATIONS   = 64

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# The nets that the routed repair changes are routed again after it, so
# their wires are only estimated while it repairs. It keeps 8 ps of hold in
# hand, 5 ps for the sign-off goal and 3 ps for the estimate (run 12: +5.4 ps
# on its own extraction, +7.6 ps at sign-off). Registers that capture from
# ports are timed from each corner's own reference (PORT_HOLD_PORTS), which
# removes the 4 to 14 ps by which the flow read them above sign-off (run 23).
export ECO_HOLD_MARGIN    = 8

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

export FILL_CELLS         = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
