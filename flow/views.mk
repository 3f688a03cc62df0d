# ==============================================================================
# views.mk                 Hand-off views and clock-tree figures
# ==============================================================================

# Included by the Makefile. Alone, run it as make -f Makefile -f flow/views.mk,
# which works before and after the include, since the file is read only once.
ifndef VIEWS_MK
VIEWS_MK := 1

include flow/grade.mk
STAMPS   ?= $(BUILD)/stamps
LOGS     ?= $(CURDIR)/$(BUILD)/logs
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS    ?= $(BUILD)/views

.PHONY: views check-outline clock-tree port-path-holds check-models check-cases-views check-clock-case check-model-case check-port-path-case

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

RELEASE                  = 1.4
VIEW_CORNERS             = SS TT FF
VIEW_MODES               = func shift
MODEL_CORNERS_func       = SS TT FF
# The chip times scan shift for setup at SS and for hold at FF only
MODEL_CORNERS_shift      = SS FF
CLOCK_CORNERS            = SS TT FF
CLOCK_INSERTION_MAX_PS   = 350
CLOCK_SKEW_MAX_PS        = 80

# Hold, clock to output and insertion differ from the block only by the linear
# interpolation between the model's table samples (under 1 ps at the 4 fF
# load) and the 0.01 ps of its printed values. 2 ps is a quarter of the 7.6 ps
# of hold left at FF, so a model error that matters to hold still shows.
MODEL_TOLERANCE_PS       = 2
# The model's setup grows with the data slew by less than the block's, so at
# 80 ps of data slew it reads up to 4.4 ps below the block at every corner,
# and 5.6 ps at TT on scan_in[2] of the 900 MHz grade of release 1.4, whose
# capture lies behind a chain of hold buffers (run 23)
MODEL_SETUP_TOLERANCE_PS = 6
# 0 ps is the slew of the constraints without a driving cell, and 80 ps is a
# sample point of the model's tables near the slew of a weak chip driver
MODEL_SLEWS              = 0 80
MODEL_SETUP_GROUPS       = cmd_* ack_* iss_* cpl_* apb_* scan_* resets
MODEL_HOLD_GROUPS        = cmd_* ack_* iss_* cpl_* apb_* scan_*
MODEL_OUTPUT_GROUPS      = cmd_* iss_* cpl_* apb_* scan_*

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

VIEW_NAME     := $(DESIGN)_$(RELEASE)$(if $(GRADE),_$(GRADE))
# The abstract of release 1.3, whose size, pins and OVERLAP shapes the views
# must keep (make abstract-reference writes it)
REFERENCE_ABSTRACT := flow/$(DESIGN)_1.3$(if $(GRADE),_$(GRADE))_abstract.json
VIEW_DB       := $(BUILD)/12_fill.odb
VIEW_GDS      := $(VIEWS)/$(VIEW_NAME).gds
VIEW_LEF      := $(VIEWS)/$(VIEW_NAME).lef
VIEW_DEF      := $(VIEWS)/$(VIEW_NAME).def
RAW_DEF       := $(VIEWS)/$(VIEW_NAME)_raw.def
VIEW_NETLIST  := $(VIEWS)/$(VIEW_NAME).v
VIEW_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).spef)
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_NAME)_$(mode).sdc)
VIEW_MODELS   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CORNERS_$(mode)),\
                   $(VIEWS)/$(VIEW_NAME)_$(mode)_$(corner).lib))
MODEL_SDC_DIR := $(VIEWS)/model_sdc
MODEL_SDCS    := $(foreach mode,$(VIEW_MODES),$(MODEL_SDC_DIR)/$(DESIGN)_$(mode).sdc)
CONSTRAINTS   := $(foreach part,flow func shift grade,constraints/$(DESIGN)_$(part).sdc)
MODEL_CHECK   := $(VIEWS)/model_check
MODEL_REPORTS := $(patsubst $(VIEWS)/$(VIEW_NAME)_%.lib,$(MODEL_CHECK)/%.txt,$(VIEW_MODELS))
CHECK_SDCS    := $(foreach mode,$(VIEW_MODES),$(MODEL_CHECK)/$(VIEW_NAME)_$(mode).sdc)
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(VIEWS)/clock_tree_$(corner).txt)
CASES         := $(BUILD)/cases/views
KIT_LAYERS    := $(PLATFORM)/KLayout/asap7.lyt

VIEW_ENV := VIEWS=$(abspath $(VIEWS)) VIEW_NAME=$(VIEW_NAME)
TIMED    := /usr/bin/time -f 'resources: %e s wall, %M kB peak'

# $(call model_mode,MODE_CORNER) and $(call model_corner,MODE_CORNER)
model_mode   = $(firstword $(subst _, ,$(1)))
model_corner = $(lastword $(subst _, ,$(1)))

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_DEF) $(VIEW_NETLIST) $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEW_SDCS) check-outline
	@grep -H '^resources' $(LOGS)/views_*.log

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Every view starts from the filled database, hashed once for all of them.
# The fill stage writes the .odb beside the .def.
$(STAMPS)/views_db.sha: $(BUILD)/12_fill.def FORCE
	$(call stamp,$(VIEW_DB),)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

$(VIEW_GDS): $(BUILD)/final/$(DESIGN).gds $(STAMPS)/views_outline.sha
	@mkdir -p $(@D)
	python3 flow/mark_outline.py gds --settings flow/settings.mk --layer-map $(KIT_LAYERS) --input $< --out $@

# ------------------------------------------------------------------------------
# Abstract, DEF and netlist
# ------------------------------------------------------------------------------

$(STAMPS)/views_layout.sha: $(STAMPS)/views_db.sha FORCE
	$(call stamp,$(STAMPS)/views_db.sha flow/libraries.tcl flow/views_layout.tcl,FILL_CELLS TAP_CELL VIEW_NAME)

$(VIEWS)/$(VIEW_NAME)_raw.lef $(RAW_DEF) $(VIEW_NETLIST) &: $(STAMPS)/views_layout.sha
	@mkdir -p $(VIEWS)
	$(call stage,views_layout,$(VIEW_ENV) $(TIMED) $(call layout,flow/views_layout.tcl))

$(VIEW_LEF): $(VIEWS)/$(VIEW_NAME)_raw.lef $(BUILD)/rules.tcl flow/open_reserved_tracks.py checks/abstract_tracks.py \
             $(STAMPS)/views_outline.sha
	python3 flow/open_reserved_tracks.py --lef $< --rules $(BUILD)/rules.tcl --platform $(PLATFORM) --out $@
	python3 flow/mark_outline.py lef --settings flow/settings.mk --input $@ --out $@
	python3 checks/abstract_tracks.py --lef $@ --rules $(BUILD)/rules.tcl --platform $(PLATFORM)

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The database and its DEF hold only the bounding rectangle of the die, so
# the notch is cut from the views' outlines here
$(STAMPS)/views_outline.sha: FORCE
	$(call stamp,flow/mark_outline.py checks/view_outline.py,DIE_AREA CORE_AREA NOTCH_AREA)

$(VIEW_DEF): $(RAW_DEF) $(STAMPS)/views_outline.sha
	python3 flow/mark_outline.py def --settings flow/settings.mk --input $< --out $@

check-outline: $(VIEW_DEF) $(VIEW_GDS) $(VIEW_LEF)
	python3 checks/view_outline.py --settings flow/settings.mk --layer-map $(KIT_LAYERS) \
	    --def $(VIEW_DEF) --gds $(VIEW_GDS) --lef $(VIEW_LEF) --reference-lef $(REFERENCE_ABSTRACT)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

$(STAMPS)/views_corner.sha: $(STAMPS)/views_db.sha FORCE
	$(call stamp,$(STAMPS)/views_db.sha flow/libraries.tcl flow/views_corner.tcl,VIEW_NAME)

$(VIEW_SPEFS): $(VIEWS)/$(VIEW_NAME)_%.spef: $(STAMPS)/views_corner.sha
	@mkdir -p $(VIEWS)
	$(call stage,views_spef_$*,VIEW_CORNER=$* $(VIEW_ENV) $(TIMED) $(call layout,flow/views_corner.tcl))

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The models are written from a copy of the mode's constraints without
# set_driving_cell, whose delay the model would add to every arc
$(MODEL_SDCS) &: $(CONSTRAINTS)
	@mkdir -p $(MODEL_SDC_DIR)
	for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(MODEL_SDC_DIR)/$$(basename $$file); done
	@if grep -n 'set_driving_cell' $(MODEL_SDC_DIR)/*.sdc; then echo "model constraints: set_driving_cell is left"; exit 1; fi

$(STAMPS)/views_model.sha: $(STAMPS)/views_db.sha $(MODEL_SDCS) FORCE
	$(call stamp,$(STAMPS)/views_db.sha $(MODEL_SDC_DIR)/*.sdc flow/libraries.tcl flow/views_model.tcl,VIEW_NAME MOU_GRADE)

# The stem is MODE_CORNER
$(VIEW_MODELS): $(VIEWS)/$(VIEW_NAME)_%.lib: $(STAMPS)/views_model.sha $(VIEW_SPEFS)
	$(call stage,views_$*,VIEW_MODE=$(call model_mode,$*) VIEW_CORNER=$(call model_corner,$*) \
	    VIEW_SDC=$(abspath $(MODEL_SDC_DIR))/$(DESIGN)_$(call model_mode,$*).sdc $(VIEW_ENV) $(TIMED) \
	    $(call layout,flow/views_model.tcl))

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------

$(STAMPS)/views_sdc.sha: $(STAMPS)/views_db.sha FORCE
	$(call stamp,$(STAMPS)/views_db.sha $(CONSTRAINTS) flow/libraries.tcl flow/views_sdc.tcl,VIEW_NAME MOU_GRADE)

$(VIEW_SDCS): $(VIEWS)/$(VIEW_NAME)_%.sdc: $(STAMPS)/views_sdc.sha $(VIEWS)/$(VIEW_NAME)_SS.spef
	$(call stage,views_sdc_$*,VIEW_MODE=$* VIEW_SDC=$(CURDIR)/constraints/$(DESIGN)_$*.sdc $(VIEW_ENV) $(TIMED) \
	    $(call layout,flow/views_sdc.tcl))

# ------------------------------------------------------------------------------
# Timing models against the block
# ------------------------------------------------------------------------------

check-models: $(MODEL_REPORTS)

# The block is timed from the hand-off views, without the driving cells that
# the models were written without
$(CHECK_SDCS): $(MODEL_CHECK)/%.sdc: $(VIEWS)/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(STAMPS)/model_check.sha: FORCE
	$(call stamp,checks/timing_models.tcl flow/libraries.tcl,MODEL_SLEWS)

# Port timing of the block, stem MODE_CORNER
$(MODEL_CHECK)/%.block: $(VIEW_NETLIST) $(VIEW_SPEFS) $(CHECK_SDCS) $(STAMPS)/model_check.sha
	$(call stage,model_check_$*,MODEL_CORNER=$(call model_corner,$*) MODEL_NETLIST=$(abspath $(VIEW_NETLIST)) \
	    MODEL_SPEF=$(abspath $(VIEWS)/$(VIEW_NAME)_$(call model_corner,$*).spef) \
	    MODEL_SDC=$(abspath $(MODEL_CHECK)/$(VIEW_NAME)_$(call model_mode,$*).sdc) MODEL_SLEWS='$(MODEL_SLEWS)' \
	    MODEL_FIGURES=$(abspath $@) \
	    $(TIMED) $(call layout,checks/timing_models.tcl))

# $(call model_compare,MODEL,BLOCK,MODE_CORNER,REPORT)
model_compare = python3 checks/timing_models.py --model $(1) --block $(2) \
                --sdc $(MODEL_CHECK)/$(VIEW_NAME)_$(call model_mode,$(3)).sdc --design $(DESIGN) \
                --mode $(call model_mode,$(3)) --corner $(call model_corner,$(3)) \
                --tolerance setup=$(MODEL_SETUP_TOLERANCE_PS) --tolerance hold=$(MODEL_TOLERANCE_PS) \
                --tolerance output=$(MODEL_TOLERANCE_PS) --tolerance insertion=$(MODEL_TOLERANCE_PS) \
                --setup-groups '$(MODEL_SETUP_GROUPS)' --hold-groups '$(MODEL_HOLD_GROUPS)' \
                --output-groups '$(MODEL_OUTPUT_GROUPS)' --out $(4)

$(MODEL_REPORTS): $(MODEL_CHECK)/%.txt: $(VIEWS)/$(VIEW_NAME)_%.lib $(MODEL_CHECK)/%.block checks/timing_models.py
	$(call model_compare,$<,$(MODEL_CHECK)/$*.block,$*,$@)

# ------------------------------------------------------------------------------
# Clock tree and threshold mix
# ------------------------------------------------------------------------------

clock-tree: $(CLOCK_REPORTS) $(VIEWS)/cell_counts.txt

# $(call clock_check,CORNER,DATABASE,REPORT)
clock_check = CLOCK_CORNER=$(1) CLOCK_DB=$(abspath $(2)) CLOCK_SPEF=$(abspath $(VIEWS)/$(VIEW_NAME)_$(1).spef) \
              CLOCK_SDC=$(abspath $(MODEL_SDC_DIR))/$(DESIGN)_func.sdc CLOCK_REPORT=$(abspath $(3)) \
              CLOCK_INSERTION_MAX_PS=$(CLOCK_INSERTION_MAX_PS) CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) \
              $(TIMED) $(call layout,checks/clock_arrivals.tcl)

$(STAMPS)/clock_tree.sha: FORCE
	$(call stamp,checks/clock_arrivals.tcl flow/libraries.tcl,CLOCK_INSERTION_MAX_PS CLOCK_SKEW_MAX_PS)

$(CLOCK_REPORTS): $(VIEWS)/clock_tree_%.txt: $(VIEWS)/$(VIEW_NAME)_%.spef $(MODEL_SDCS) $(STAMPS)/views_db.sha \
                  $(STAMPS)/clock_tree.sha
	$(call stage,clock_tree_$*,$(call clock_check,$*,$(VIEW_DB),$@))
	@cat $@

# Hold buffers on the paths from the command port into the register of cmd_ready
PORT_PATH_PORTS     ?= cmd_*
PORT_PATH_REGISTERS ?= u_cls.cmd_ready*
PORT_PATH_REPORT    := $(VIEWS)/port_path_holds.txt

# $(call port_path_check,DATABASE,REPORT)
port_path_check = PORT_PATH_DB=$(abspath $(1)) PORT_PATH_REPORT=$(abspath $(2)) \
                  PORT_PATH_PORTS='$(PORT_PATH_PORTS)' PORT_PATH_REGISTERS='$(PORT_PATH_REGISTERS)' \
                  $(TIMED) $(call layout,checks/port_path_holds.tcl)

port-path-holds: $(PORT_PATH_REPORT)

$(STAMPS)/port_path.sha: FORCE
	$(call stamp,checks/port_path_holds.tcl,PORT_PATH_PORTS PORT_PATH_REGISTERS)

$(PORT_PATH_REPORT): $(STAMPS)/views_db.sha $(STAMPS)/port_path.sha
	@mkdir -p $(@D)
	$(call stage,port_path_holds,$(call port_path_check,$(VIEW_DB),$@))
	@cat $@

# Fillers and taps are left out of this netlist, so the share counts logic cells only
$(VIEWS)/cell_counts.txt: $(VIEW_NETLIST) checks/cell_counts.py
	python3 checks/cell_counts.py --netlist $< --platform $(PLATFORM) --max-slvt $(MAX_SLVT_SHARE) --out $@

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

check-cases-views: $(BUILD)/rules.tcl $(VIEWS)/$(VIEW_NAME)_SS.spef $(BUILD)/final/$(DESIGN).gds $(VIEW_LEF)
	BUILD=$(BUILD) VIEW_LEF=$(VIEW_LEF) REFERENCE_ABSTRACT=$(REFERENCE_ABSTRACT) bash tests/cases/run_view_cases.sh

# One model case: tests/cases/CASE.sed edits a copy of the functional model at
# SS, which the model check must then reject
check-model-case: $(VIEWS)/$(VIEW_NAME)_func_SS.lib $(MODEL_CHECK)/func_SS.block
	@mkdir -p $(CASES)
	sed -f tests/cases/$(CASE).sed $< > $(CASES)/$(CASE).lib
	@if cmp -s $< $(CASES)/$(CASE).lib; then echo "model case $(CASE): the edit changed nothing"; exit 1; fi
	$(call model_compare,$(CASES)/$(CASE).lib,$(MODEL_CHECK)/func_SS.block,func_SS,$(CASES)/$(CASE).txt)

# One clock case: tests/cases/CASE.tcl edits a copy of the database, which the
# clock check must then reject. The edit is a target of its own, so that
# sign-off's faults check can plant it in the database itself.
$(CASES)/%.odb: tests/cases/%.tcl $(VIEW_DB)
	@mkdir -p $(@D)
	$(call stage,case_$*,CASE_DB=$(abspath $@) $(call layout,$<))

check-port-path-case: $(CASES)/$(CASE).odb
	$(call stage,case_$(CASE)_check,$(call port_path_check,$(CASES)/$(CASE).odb,$(CASES)/$(CASE).txt))

check-clock-case: $(VIEWS)/$(VIEW_NAME)_SS.spef $(MODEL_SDCS) $(CASES)/$(CASE).odb
	$(call stage,case_$(CASE)_check,$(call clock_check,SS,$(CASES)/$(CASE).odb,$(CASES)/$(CASE).txt))

endif
