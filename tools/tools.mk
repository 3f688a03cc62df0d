# ==============================================================================
# tools.mk                 Command lines of synthesis, layout and checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,SDC,SOURCES): netlist, reports and stages in OUT_DIR
define synthesize
gatesyn tools/synth.tcl $(1) $(THREADS) $(TOP) $(2) $(3)
endef

# $(call reference,OUT_FILE,SOURCES,LIBERTY): word-level reference of the RTL without the scan outputs
define reference
gatesyn ref --top $(TOP) --threads $(THREADS) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
    --findings $(1).findings -o $(1) $(2)
endef

# ------------------------------------------------------------------------------
# Layout (laypnr)
# ------------------------------------------------------------------------------

# $(call layout,SCRIPT): one layout stage, with its variables in the environment
define layout
laypnr -exit $(1)
endef

# $(call period_reach,DATABASE,SPEF,SDC,FAILING): shortest period of a routed
# layout under SDC, and its failing registers in FAILING
define period_reach
REACH_DB=$(1) REACH_SPEF=$(2) REACH_SDC=$(3) REACH_FAILING=$(4) laypnr -exit tools/period_reach.tcl
endef

# Hooks that the routing stage sources, with the trunk nets in trunk_nets
export ROUTE_HOOKS = $(CURDIR)/tools/route_hook.tcl

# Hooks that the routed repair stage sources, with the extraction rules in
# rcx_rules
export ECO_HOOKS = $(CURDIR)/tools/eco_hook.tcl

# Messages of the layout tool that mean an SDC name matched nothing, an
# endpoint is unconstrained or an input has no delay
LAYOUT_SDC_FAULTS = STA-0349|STA-0350|STA-0363|STA-0366|STA-0367|STA-0471|unconstrained endpoints|missing set_input_delay|missing set_output_delay

# ------------------------------------------------------------------------------
# Equivalence (eqcheck)
# ------------------------------------------------------------------------------

EQUIVALENCE_WALL = 900

# $(call equivalence,JOB): run in the job's own folder, with the inputs one level below
define equivalence
cd $(dir $(1)) && eqcheck --config $(notdir $(1))
endef

# $(call equivalence_job,REFERENCE,NETLIST,LIBERTY,HINTS): the job file, on standard output
define equivalence_job
printf '%s\n' \
  "input_paths:" \
  "  - ['$(1)', '$(1).boxes']" \
  "  - ['$(2)', '$(1).boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(3)]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk', 'apb_pclk']" \
  "control_rule: off" \
  "constants: {scan_en: 0, scan_mode: 0}" \
  "hints: ['$(4)']" \
  "report_json: report.json" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIVALENCE_WALL)"
endef

# $(call rtl_gates,OUT_FILE,SOURCES,LIBERTY): the RTL as generic gates after
# bit blasting, registers under their RTL names. OUT_FILE must end in .gates.v,
# or the dump is written as behavioural Verilog. Undefined values are fixed as
# they are read, so that two texts with the same x get the same value.
define rtl_gates
gatesyn --top $(TOP) --threads $(THREADS) $(foreach lib,$(3),--lib $(lib)) --registers keep --undefined fixed \
    --mem-max-bits 32768 --dump blast=$(1) --stop-after blast $(2)
endef

# $(call rtl_equivalence_job,GOLDEN,CANDIDATE,LIBERTY): register by register,
# with library clock gates read as enables, on standard output
define rtl_equivalence_job
printf '%s\n' \
  "input_paths: ['$(1)', '$(2)']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(3)]" \
  "registers: paired" \
  "fine_cells: both" \
  "clock: ['clk', 'apb_pclk']" \
  "control_rule: off" \
  "clock_gates: as_enables" \
  "constants: {scan_en: 0, scan_mode: 0}" \
  "report_json: report.json" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIVALENCE_WALL)"
endef

# ------------------------------------------------------------------------------
# Simulation (poppy)
# ------------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED)
define simulate
poppy sim -f $(1) --top $(2) --seed $(3)
endef

# $(call simulate_rtl,FILE_LIST,TOP,SEED,PLUSARGS)
define simulate_rtl
poppy sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS) $(4)
endef

# $(call simulate_netlist,FILE_LIST,TOP,SEED,PLUSARGS): cell timing off
define simulate_netlist
poppy sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS) -nospecify $(4)
endef
