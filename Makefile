# ==============================================================================
# Makefile                 Build and checks of the mou block
# ==============================================================================

include flow/settings.mk
include flow/grade.mk
include tools/tools.mk
include formal/model.mk
include checks/checks.mk
include flow/views.mk
include flow/release.mk

.DEFAULT_GOAL := all

DESIGN   := mou
STAMPS   := $(BUILD)/stamps
LOGS     := $(CURDIR)/$(BUILD)/logs
PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP      ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
FLOW_SDC := constraints/$(DESIGN)_flow.sdc
GRADE_SDC := constraints/$(DESIGN)_grade.sdc

export FLOW_DIR      := $(CURDIR)/flow
export RESULTS       := $(CURDIR)/$(BUILD)
export SDC           := $(CURDIR)/$(FLOW_SDC)
export SYNTH_NETLIST := $(CURDIR)/$(BUILD)/synth/$(DESIGN).v

.PHONY: all synth outline floorplan power scan place cts route eco fill gds signoff picture ci-flow ci-equiv \
        ci-floorplan-check check-placed-design check-cases check-cases-placed manufacturing-counts \
        manufacturing-report spare-map power-classes signoff-early clean FORCE ci ci-layout ci-grade ci-model ci-function ci-early own-checks equiv-proof equiv-case period-reach \
        routed-scan-check
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Stamps and stages
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs or settings changes,
# so a stage runs again only then, whatever the files' dates say
define stamp
@mkdir -p $(STAMPS)
@{ $(foreach v,$(2),printf '%s=%s\n' '$(v)' '$($(v))';) cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call stage,NAME,COMMAND): one step, its output in logs/NAME.log
define stage
@mkdir -p $(LOGS)
@echo "stage $(1)"
@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
endef

LAYOUT_INPUTS := flow/libraries.tcl $(BUILD)/rules.tcl $(FLOW_SDC) $(GRADE_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/units.txt

SYNTH_COMMAND = $(call synthesize,$(patsubst %/,%,$(dir $(SYNTH_NETLIST))),$(FLOW_SDC),$(RTL))

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) $(FLOW_SDC) $(GRADE_SDC) tools/synth.tcl,SYNTH_COMMAND CLOCK_GATE CLOCK_GATE_MIN_BITS UNGATED_REGISTERS MOU_GRADE)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(call stage,1_synth,$(SYNTH_COMMAND))

$(BUILD)/synth/units.txt: $(SYNTH_NETLIST) checks/cell_counts.py $(BUILD)/synth/clock_gates.txt
	python3 checks/cell_counts.py --netlist $< --platform $(PLATFORM) --max-slvt $(MAX_SLVT_SHARE) --out $@

# Gated flops per unit, gates by fanout, and the registers that must stay on
# the free clock
$(BUILD)/synth/clock_gates.txt: $(SYNTH_NETLIST) checks/clock_gates.py flow/settings.mk
	python3 checks/clock_gates.py --netlist $< --settings flow/settings.mk --out $@

# ------------------------------------------------------------------------------
# Manufacturability rules
# ------------------------------------------------------------------------------

$(STAMPS)/rules.sha: FORCE
	$(call stamp,checks/manufacturing_rules.py flow/layout_data.py,PADDING_SITES PADDING_PINS RESERVED_LAYER RESERVED_EVERY RESERVED_FIRST CLOCK_TRUNK_LAYERS)

$(BUILD)/rules.tcl: $(STAMPS)/rules.sha
	python3 checks/manufacturing_rules.py --platform $(PLATFORM) --settings flow/settings.mk --out $@

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.def

FLOORPLAN_SETTINGS := SITE TAP_CELL TAP_DISTANCE DIE_AREA CORE_AREA NOTCH_AREA MACRO_HALO \
                      PIN_CHANNEL BACK_GAP PIN_LENGTH PIN_EDGE_MARGIN PIN_STEP NOTCH_PIN_GAP NOTCH_INSET

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) $(BUILD)/rules.tcl FORCE
	$(call stamp,$(SYNTH_NETLIST) $(LAYOUT_INPUTS) flow/floorplan.py flow/layout_data.py flow/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.def: $(STAMPS)/floorplan.sha
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --settings flow/settings.mk --platform $(PLATFORM) \
	    --plan $(BUILD)/floorplan_plan.tcl --report $(BUILD)/floorplan.txt
	$(call stage,2_floorplan,$(call layout,flow/floorplan.tcl))

# The smallest outline at the target utilization for the current netlist, to
# be pinned in the settings when the outline is derived again
outline: $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/outline
	python3 flow/floorplan.py --derive --netlist $(SYNTH_NETLIST) --settings flow/settings.mk --platform $(PLATFORM) \
	    --plan $(BUILD)/outline/floorplan_plan.tcl --report $(BUILD)/outline/floorplan.txt

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

power: $(BUILD)/3_power.def

POWER_SETTINGS := RAIL_WIDTH M5_WIDTH M5_PITCH M6_WIDTH M6_PITCH M7_WIDTH M7_PITCH \
                  M8_WIDTH M8_PITCH M9_WIDTH M9_PITCH SRAM_M5_PITCH

$(STAMPS)/power.sha: $(BUILD)/2_floorplan.def FORCE
	$(call stamp,$(BUILD)/2_floorplan.def $(LAYOUT_INPUTS) flow/power_grid.tcl,$(POWER_SETTINGS))

$(BUILD)/3_power.def: $(STAMPS)/power.sha
	$(call stage,3_power,$(call layout,flow/power_grid.tcl))

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------

scan: $(BUILD)/4_scan.def

$(STAMPS)/scan.sha: $(BUILD)/3_power.def FORCE
	$(call stamp,$(BUILD)/3_power.def $(LAYOUT_INPUTS) flow/scan_swap.tcl,)

$(BUILD)/4_scan.def: $(STAMPS)/scan.sha
	$(call stage,4_scan,$(call layout,flow/scan_swap.tcl))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place: $(BUILD)/placed.def

PLACE_SETTINGS := DONT_USE PLACE_DENSITY PLACE_SEED PADDING_SITES

$(STAMPS)/global.sha: $(BUILD)/4_scan.def FORCE
	$(call stamp,$(BUILD)/4_scan.def $(LAYOUT_INPUTS) flow/place_global.tcl,$(PLACE_SETTINGS))

$(BUILD)/5_global.def: $(STAMPS)/global.sha
	$(call stage,5_global,$(call layout,flow/place_global.tcl))

SPARE_SETTINGS := SPARE_MIX SPARE_TIE SPARE_DISTANCE SPARE_APB_FLOPS SCAN_APB_CLOCK PADDING_SITES

$(STAMPS)/spares.sha: $(BUILD)/5_global.def FORCE
	$(call stamp,$(BUILD)/5_global.def $(LAYOUT_INPUTS) flow/spares.tcl,$(SPARE_SETTINGS))

$(BUILD)/5_spares.def: $(STAMPS)/spares.sha
	$(call stage,5_spares,$(call layout,flow/spares.tcl))

$(STAMPS)/stitch.sha: $(BUILD)/5_spares.def FORCE
	$(call stamp,$(BUILD)/5_spares.def $(LAYOUT_INPUTS) flow/scan_stitch.tcl,SCAN_CHAINS SCAN_APB_CHAIN SCAN_APB_CLOCK SCAN_SYNC_STAGE0)

$(BUILD)/6_stitched.def: $(STAMPS)/stitch.sha
	$(call stage,6_stitched,$(call layout,flow/scan_stitch.tcl))

$(STAMPS)/timing.sha: $(BUILD)/6_stitched.def FORCE
	$(call stamp,$(BUILD)/6_stitched.def $(LAYOUT_INPUTS) flow/place_timing.tcl flow/port_buffers.tcl,$(PLACE_SETTINGS) SETUP_MARGIN PORT_BUFFER PORT_BUFFER_REACH)

$(BUILD)/7_timing.def: $(STAMPS)/timing.sha
	$(call stage,7_timing,$(call layout,flow/place_timing.tcl))

$(STAMPS)/detail.sha: $(BUILD)/7_timing.def FORCE
	$(call stamp,$(BUILD)/7_timing.def $(LAYOUT_INPUTS) flow/place_detail.tcl,PADDING_SITES DONT_USE)

$(BUILD)/8_placed.def: $(STAMPS)/detail.sha
	$(call stage,8_placed,$(call layout,flow/place_detail.tcl))

$(BUILD)/placed.def: $(BUILD)/8_placed.def
	cp $< $@

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(BUILD)/9_cts.def

CTS_SETTINGS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW HOLD_MARGIN SETUP_MARGIN \
                SIGNAL_LAYERS DONT_USE PADDING_SITES SCAN_CHAINS SCAN_APB_CHAIN SCAN_APB_CLOCK SCAN_SYNC_STAGE0 \
                SRAM_CLOCK_LEVELS SRAM_CLOCK_GATE PORT_CAPTURE_BUFFER PORT_CAPTURE_PORTS PORT_HOLD_PORTS PORT_HOLD_WINDOW PORT_BUFFER PORT_BUFFER_REACH HOLD_KEEP_OFF

$(STAMPS)/cts.sha: $(BUILD)/8_placed.def FORCE
	$(call stamp,$(BUILD)/8_placed.def $(LAYOUT_INPUTS) flow/clock_tree.tcl flow/scan_reorder.tcl flow/port_captures.tcl flow/hold_keep_off.tcl flow/port_hold_reference.tcl flow/port_buffers.tcl,$(CTS_SETTINGS))

$(BUILD)/9_cts.def: $(STAMPS)/cts.sha
	$(call stage,9_cts,$(call layout,flow/clock_tree.tcl))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

route: $(BUILD)/10_route.def

$(STAMPS)/route.sha: $(BUILD)/9_cts.def FORCE
	$(call stamp,$(BUILD)/9_cts.def $(LAYOUT_INPUTS) flow/route.tcl flow/port_buffers.tcl flow/hold_keep_off.tcl $(ROUTE_HOOKS),ROUTE_ADJUSTMENT ROUTE_ITERATIONS SIGNAL_LAYERS SETUP_MARGIN HOLD_MARGIN PORT_BUFFER PORT_BUFFER_REACH PORT_CAPTURE_PORTS HOLD_KEEP_OFF)

$(BUILD)/10_route.def: $(STAMPS)/route.sha
	$(call stage,10_route,$(call layout,flow/route.tcl))

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

eco: $(BUILD)/11_eco.def

$(STAMPS)/eco.sha: $(BUILD)/10_route.def FORCE
	$(call stamp,$(BUILD)/10_route.def $(LAYOUT_INPUTS) flow/eco.tcl flow/port_hold_reference.tcl flow/hold_keep_off.tcl $(ECO_HOOKS),ECO_HOLD_MARGIN PORT_HOLD_PORTS PORT_HOLD_WINDOW PORT_CAPTURE_PORTS HOLD_KEEP_OFF SETUP_MARGIN SIGNAL_LAYERS DONT_USE PADDING_SITES)

$(BUILD)/11_eco.def: $(STAMPS)/eco.sha
	$(call stage,11_eco,$(call layout,flow/eco.tcl))

# Clock trunk wire below M5, cells without their padding and signal wire on
# reserved tracks, each of which must be zero
manufacturing-counts: $(BUILD)/11_eco.def $(BUILD)/rules.tcl
	python3 checks/manufacturing_counts.py --def $(BUILD)/11_eco.def --settings flow/settings.mk \
	    --rules $(BUILD)/rules.tcl --platform $(PLATFORM)

# The rules as applied and the three counts with their detail, for hand-off.
# The report is written even when a count fails, so that it lists the offenders.
manufacturing-report: $(BUILD)/11_eco.def $(BUILD)/rules.tcl
	python3 checks/manufacturing_report.py --def $(BUILD)/11_eco.def --settings flow/settings.mk \
	    --rules $(BUILD)/rules.tcl --platform $(PLATFORM) --design $(DESIGN) \
	    --out $(BUILD)/reports/$(DESIGN)_manufacturability.rst

# The spare-cell islands of the routed layout, for hand-off and for a change
# that takes a spare
spare-map: $(BUILD)/11_eco.def flow/spare_map.py
	@mkdir -p $(BUILD)/reports
	python3 flow/spare_map.py --def $(BUILD)/11_eco.def --out $(BUILD)/reports/$(CONFIG)_spare_map.txt

# ------------------------------------------------------------------------------
# Fill and GDS
# ------------------------------------------------------------------------------

fill: $(BUILD)/final/$(DESIGN).def

$(STAMPS)/fill.sha: $(BUILD)/11_eco.def FORCE
	$(call stamp,$(BUILD)/11_eco.def flow/libraries.tcl flow/fill.tcl,FILL_CELLS)

$(BUILD)/12_fill.def: $(STAMPS)/fill.sha
	$(call stage,12_fill,$(call layout,flow/fill.tcl))

$(BUILD)/final/$(DESIGN).def: $(BUILD)/12_fill.def
	@test -f $@ && touch $@

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def flow/gds_merge.py
	$(call stage,13_gds,klayout -zz -r flow/gds_merge.py -rd def_file=$(CURDIR)/$< -rd gds_file=$(CURDIR)/$@)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_THREADS ?= 4

# Sign-off plants the own checks' faults in a copy of this build, and their
# clean runs read what the own checks build (the placed layout, the views,
# the model check's block timing and, for the release's equivalence case,
# the proof job of the placed netlist), so those run first. Either failing
# fails the target.
signoff: $(BUILD)/synth/units.txt $(BUILD)/final/$(DESIGN).gds
	$(MAKE) --no-print-directory -k own-checks ci-equiv; status=$$?; \
	    signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_THREADS) --record || status=1; \
	    $(MAKE) --no-print-directory power-classes || status=1; \
	    exit $$status

# Targets of the specification that the command does not measure
own-checks: manufacturing-counts manufacturing-report ci-floorplan-check routed-scan-check reset-sim scan-flush views check-models clock-tree port-path-holds spare-map

# Sign-off's power at the workload split by class, from the run's own folder
PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(if $(GRADE),design_$(GRADE).json,design.json)"))["clocks"][0]["period_ns"])')

power-classes:
	@mkdir -p $(BUILD)/reports
	python3 checks/power_classes.py --signoff $(SIGNOFF_OUT)/$(CONFIG) --period-ns $(PERIOD_NS) \
	    --out $(BUILD)/reports/power_classes.txt

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture: runs/$(CONFIG)_placement.png runs/$(CONFIG)_layout.png

PICTURE_RESOLUTION ?= 0.25

# $(call picture,DEF,VIEW,RESOLUTION,PNG): the view drawn to a PPM, then stored
# as a palette PNG, which keeps the committed pictures small
define picture
@mkdir -p $(LOGS)
QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$(1) PICTURE_VIEW=$(2) PICTURE_RESOLUTION=$(3) \
    PICTURE_PPM=$(CURDIR)/$(4).ppm openroad -exit flow/picture.tcl > $(LOGS)/picture_$(2).log 2>&1
python3 flow/picture_palette.py $(4).ppm $(4)
@rm -f $(4).ppm
endef

# A quick look at any stage's DEF, in the placement view
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl flow/picture_palette.py
	$(call picture,$<,placement,$(PICTURE_RESOLUTION),$@)

# The README's pictures of the final layout, at 0.5 um a pixel: the placement
# view (macros, notch, pin groups and cells, with the wires left out) and the
# routed view
runs/$(CONFIG)_placement.png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl flow/picture_palette.py
	$(call picture,$<,placement,0.5,$@)

runs/$(CONFIG)_layout.png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl flow/picture_palette.py
	$(call picture,$<,routed,0.5,$@)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Unconstrained ends, SDC names that match nothing, macros placed illegally and
# supply pins left open
check-placed-design: $(BUILD)/8_placed.def
	$(call stage,placed_design,$(call layout,checks/placed_design.tcl))
	@if grep -E '$(LAYOUT_SDC_FAULTS)' $(LOGS)/placed_design.log; then \
	    echo "placed design: an SDC name matched nothing, or a path end is unconstrained"; exit 1; fi
	@grep -E '^check' $(LOGS)/placed_design.log

$(BUILD)/checks/placed_design.txt: $(BUILD)/8_placed.def checks/placed_design.tcl $(FLOW_SDC) $(GRADE_SDC)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory check-placed-design > $@.new && mv $@.new $@

ci-flow: $(BUILD)/synth/units.txt $(BUILD)/placed.def $(BUILD)/checks/placed_design.txt
	@cat $(BUILD)/synth/units.txt $(BUILD)/floorplan.txt $(BUILD)/checks/placed_design.txt

ci-floorplan-check: $(BUILD)/placed.def $(BUILD)/rules.tcl
	python3 checks/floorplan_check.py --def $(BUILD)/placed.def --plan $(BUILD)/floorplan_plan.json \
	    --settings flow/settings.mk --rules $(BUILD)/rules.tcl --platform $(PLATFORM)
	python3 checks/quarter_utilization.py --def $(BUILD)/placed.def --plan $(BUILD)/floorplan_plan.json --settings flow/settings.mk \
	    --platform $(PLATFORM)

# The clock tree stage reorders the chains, so their rules are checked again
# on the repaired routed layout
routed-scan-check: $(BUILD)/11_eco.def $(BUILD)/rules.tcl
	python3 checks/floorplan_check.py --def $(BUILD)/11_eco.def --plan $(BUILD)/floorplan_plan.json \
	    --settings flow/settings.mk --rules $(BUILD)/rules.tcl --platform $(PLATFORM) --scan-only

# The routed layout timed under the functional constraints, by default its
# own grade's (MOU_GRADE=900 on the 800 MHz layout times it against the
# grade's budgets): its shortest period and its failing registers
REACH_SDC  ?= constraints/$(DESIGN)_func.sdc
REACH_DATA := $(CURDIR)/$(BUILD)/11_eco
REACH_OUT  := $(CURDIR)/$(BUILD)/reports/period_reach.tsv

period-reach: $(BUILD)/11_eco.def
	@mkdir -p $(BUILD)/reports
	$(call stage,period_reach,$(call period_reach,$(REACH_DATA).odb,$(REACH_DATA).spef,$(CURDIR)/$(REACH_SDC),$(REACH_OUT)))
	@grep -E '^worst slack|^tns|period_min|Setup is met' $(LOGS)/period_reach.log

signoff-early: $(BUILD)/placed.def
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/placed.def

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links, so the job lives in the real folder
EQUIV = $(shell realpath -m $(BUILD))/equiv
LIBERTY := $(foreach flavour,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
             $(firstword $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))) \
           $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram_256x128,$(PLATFORM)/lib/NLDM/$(macro).lib)
comma := ,
space := $(subst ,, )
LIBERTY_LIST := $(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIBERTY),'$(lib)')))

ci-equiv: $(BUILD)/placed.def
	rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	$(call stage,equiv_reference,$(call reference,$(EQUIV)/in/reference.v,$(RTL),$(LIBERTY)))
	python3 flow/netlist_without_scan.py $(BUILD)/placed.v $(EQUIV)/in/placed.v
	cp -r $(BUILD)/synth/stages $(EQUIV)/in/stages
	$(call equivalence_job,in/reference.v,in/placed.v,$(LIBERTY_LIST),in/stages) > $(EQUIV)/job.yaml
	$(call stage,equiv,$(call equivalence,$(EQUIV)/job.yaml))
	@tail -3 $(LOGS)/equiv.log

# The proof again on the job that ci-equiv left, as it stands
equiv-proof:
	@test -f $(EQUIV)/job.yaml || { echo "equivalence: no job in $(EQUIV), run ci-equiv first"; exit 1; }
	rm -f $(EQUIV)/report.json
	$(call stage,equiv_proof,$(call equivalence,$(EQUIV)/job.yaml))
	@tail -1 $(LOGS)/equiv_proof.log

# The proof on a copy of the job whose netlist tests/cases/CASE.sed has
# broken, which must then fail
equiv-case:
	@test -f $(EQUIV)/job.yaml || { echo "equivalence case: no job in $(EQUIV), run ci-equiv first"; exit 1; }
	rm -rf $(EQUIV)_$(CASE) && cp -r $(EQUIV) $(EQUIV)_$(CASE)
	sed -i -f tests/cases/$(CASE).sed $(EQUIV)_$(CASE)/in/placed.v
	@if cmp -s $(EQUIV)/in/placed.v $(EQUIV)_$(CASE)/in/placed.v; then echo "equivalence case: the edit changed nothing"; exit 1; fi
	$(MAKE) --no-print-directory equiv-proof EQUIV=$(EQUIV)_$(CASE) LOGS=$(LOGS)/equiv_$(CASE)

# ------------------------------------------------------------------------------
# RTL equivalence of the SRAM clock gates
# ------------------------------------------------------------------------------

# Golden: revision B of release 1.3, before the SRAM clock gates
RTL_EQUIV_GOLDEN := 7c540d6

# The SRAMs are given their simulation models on both sides, so their words
# are registers and each macro clock gate is proved as the enable of its own
# words and read data. RTL_EQUIV_CASE names an edit of the candidate in
# tests/cases, under which the proof must fail.
RTL_EQUIV_CASE ?=
RTL_EQUIV = $(shell realpath -m build)/rtl_equiv$(if $(RTL_EQUIV_CASE),_$(RTL_EQUIV_CASE))
SRAM_MODELS := sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv
CELL_LIBERTY := $(filter $(PLATFORM)/lib/NLDM/asap7sc7p5t_%,$(LIBERTY))
CELL_LIBERTY_LIST := $(subst $(space),$(comma) ,$(strip $(foreach lib,$(CELL_LIBERTY),'$(lib)')))
DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'
GOLDEN_RTL = $(shell git show $(RTL_EQUIV_GOLDEN):design.json | $(DESIGN_FILES))
CANDIDATE_RTL = $(shell $(DESIGN_FILES) < design.json)

.PHONY: rtl-equiv
rtl-equiv: LOGS = $(RTL_EQUIV)/logs
rtl-equiv:
	rm -rf $(RTL_EQUIV) && mkdir -p $(RTL_EQUIV)/golden $(RTL_EQUIV)/candidate $(RTL_EQUIV)/in
	for file in $(GOLDEN_RTL); do git show $(RTL_EQUIV_GOLDEN):$$file > $(RTL_EQUIV)/golden/$$(basename $$file) || exit 1; done
	cp $(CANDIDATE_RTL) $(RTL_EQUIV)/candidate/
ifneq ($(RTL_EQUIV_CASE),)
	sed -i -f tests/cases/$(RTL_EQUIV_CASE).sed $(RTL_EQUIV)/candidate/*.sv
	@cat $(CANDIDATE_RTL) > $(RTL_EQUIV)/release.sv
	@if cat $(addprefix $(RTL_EQUIV)/candidate/,$(notdir $(CANDIDATE_RTL))) | cmp -s - $(RTL_EQUIV)/release.sv; then \
	    echo "rtl equivalence case: the edit changed nothing"; exit 1; fi
endif
	$(call stage,rtl_equiv_golden,$(call rtl_gates,$(RTL_EQUIV)/in/golden.gates.v,$(addprefix $(RTL_EQUIV)/golden/,$(notdir $(GOLDEN_RTL))) $(SRAM_MODELS),$(CELL_LIBERTY)))
	$(call stage,rtl_equiv_candidate,$(call rtl_gates,$(RTL_EQUIV)/in/candidate.gates.v,$(addprefix $(RTL_EQUIV)/candidate/,$(notdir $(CANDIDATE_RTL))) $(SRAM_MODELS),$(CELL_LIBERTY)))
	$(call rtl_equivalence_job,in/golden.gates.v,in/candidate.gates.v,$(CELL_LIBERTY_LIST)) > $(RTL_EQUIV)/job.yaml
	@echo "stage rtl_equiv"
	@$(call equivalence,$(RTL_EQUIV)/job.yaml) > $(LOGS)/rtl_equiv.log 2>&1; status=$$?; \
	    grep -h "Verdict" $(LOGS)/rtl_equiv.log | tail -1; echo "checker exit $$status"; exit $$status

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

check-cases: $(BUILD)/placed.def $(BUILD)/11_eco.def $(BUILD)/rules.tcl
	BUILD=$(BUILD) bash tests/cases/run_cases.sh

check-cases-placed: $(BUILD)/placed.def $(BUILD)/rules.tcl
	BUILD=$(BUILD) CASES=placed bash tests/cases/run_cases.sh

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

# The bench checks and the layout chains share no files, so they run side by side
ci:
	$(MAKE) --no-print-directory -j 3 ci-function ci-layout ci-grade

ci-layout:
	$(MAKE) --no-print-directory ci-model ci-flow ci-floorplan-check ci-equiv ci-early check-cases-placed

# The 900 MHz grade through placement, and the early sign-off on its placement
ci-grade:
	$(MAKE) --no-print-directory GRADE=900 ci-flow ci-early

ci-model:
	python3 -m pytest -q model

# The mutants are the longest step of CI. The bench checks take every core,
# and share the machine with the layout chain while it runs
CI_FUNCTION_JOBS ?= $(shell nproc)

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-function

ci-early: $(BUILD)/placed.def
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/placed.def -j $(THREADS) --out $(SIGNOFF_OUT)/ci-early$(if $(GRADE),-$(GRADE))

clean:
	rm -rf $(BUILD)

