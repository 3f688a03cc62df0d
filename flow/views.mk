# ==============================================================================
# views.mk                 Hand-off views and clock-tree figures
# ==============================================================================

# Included by the Makefile. Alone, run it as make -f Makefile -f flow/views.mk,
# which works before and after the include, since the file is read only once.
ifndef VIEWS_MK
VIEWS_MK := 1

BUILD    ?= build/mou
DESIGN   ?= mou
STAMPS   ?= $(BUILD)/stamps
LOGS     ?= $(CURDIR)/$(BUILD)/logs
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS    ?= $(BUILD)/views

.PHONY: views clock-tree check-cases-views check-clock-case

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

RELEASE                 ?= 1.0
VIEW_CORNERS             = SS TT FF
VIEW_MODES               = func shift
MODEL_CORNERS_func       = SS TT FF
# The chip times scan shift for setup at SS and for hold at FF only
MODEL_CORNERS_shift      = SS FF
CLOCK_CORNERS            = SS FF
CLOCK_INSERTION_MAX_PS   = 350
CLOCK_SKEW_MAX_PS        = 80


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

VIEW_NAME     := $(DESIGN)_$(RELEASE)
VIEW_DB       := $(BUILD)/12_fill.odb
VIEW_GDS      := $(VIEWS)/$(VIEW_NAME).gds
VIEW_LEF      := $(VIEWS)/$(VIEW_NAME).lef
VIEW_DEF      := $(VIEWS)/$(VIEW_NAME).def
VIEW_NETLIST  := $(VIEWS)/$(VIEW_NAME).v
VIEW_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).spef)
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_NAME)_$(mode).sdc)
VIEW_MODELS   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CORNERS_$(mode)),\
                   $(VIEWS)/$(VIEW_NAME)_$(mode)_$(corner).lib))
MODEL_SDC_DIR := $(VIEWS)/model_sdc
MODEL_SDCS    := $(foreach mode,$(VIEW_MODES),$(MODEL_SDC_DIR)/$(DESIGN)_$(mode).sdc)
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(VIEWS)/clock_tree_$(corner).txt)
CASES         := $(BUILD)/cases/views

VIEW_ENV := VIEWS=$(abspath $(VIEWS)) VIEW_NAME=$(VIEW_NAME)
TIMED    := /usr/bin/time -f 'resources: %e s wall, %M kB peak'

# $(call model_mode,MODE_CORNER) and $(call model_corner,MODE_CORNER)
model_mode   = $(firstword $(subst _, ,$(1)))
model_corner = $(lastword $(subst _, ,$(1)))

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_DEF) $(VIEW_NETLIST) $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEW_SDCS)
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

$(VIEW_GDS): $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract, DEF and netlist
# ------------------------------------------------------------------------------

$(STAMPS)/views_layout.sha: $(STAMPS)/views_db.sha FORCE
	$(call stamp,$(STAMPS)/views_db.sha flow/libraries.tcl flow/views_layout.tcl,FILL_CELLS TAP_CELL VIEW_NAME)

$(VIEWS)/$(VIEW_NAME)_raw.lef $(VIEW_DEF) $(VIEW_NETLIST) &: $(STAMPS)/views_layout.sha
	@mkdir -p $(VIEWS)
	$(call stage,views_layout,$(VIEW_ENV) $(TIMED) $(call layout,flow/views_layout.tcl))

$(VIEW_LEF): $(VIEWS)/$(VIEW_NAME)_raw.lef $(BUILD)/rules.tcl flow/open_reserved_tracks.py checks/abstract_tracks.py
	python3 flow/open_reserved_tracks.py --lef $< --rules $(BUILD)/rules.tcl --platform $(PLATFORM) --out $@
	python3 checks/abstract_tracks.py --lef $@ --rules $(BUILD)/rules.tcl --platform $(PLATFORM)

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
$(MODEL_SDCS) &: constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_flow.sdc
	@mkdir -p $(MODEL_SDC_DIR)
	for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(MODEL_SDC_DIR)/$$(basename $$file); done
	@if grep -n 'set_driving_cell' $(MODEL_SDC_DIR)/*.sdc; then echo "model constraints: set_driving_cell is left"; exit 1; fi

$(STAMPS)/views_model.sha: $(STAMPS)/views_db.sha $(MODEL_SDCS) FORCE
	$(call stamp,$(STAMPS)/views_db.sha $(MODEL_SDC_DIR)/*.sdc flow/libraries.tcl flow/views_model.tcl,VIEW_NAME)

# The stem is MODE_CORNER
$(VIEW_MODELS): $(VIEWS)/$(VIEW_NAME)_%.lib: $(STAMPS)/views_model.sha $(VIEW_SPEFS)
	$(call stage,views_$*,VIEW_MODE=$(call model_mode,$*) VIEW_CORNER=$(call model_corner,$*) \
	    VIEW_SDC=$(abspath $(MODEL_SDC_DIR))/$(DESIGN)_$(call model_mode,$*).sdc $(VIEW_ENV) $(TIMED) \
	    $(call layout,flow/views_model.tcl))

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------

$(STAMPS)/views_sdc.sha: $(STAMPS)/views_db.sha FORCE
	$(call stamp,$(STAMPS)/views_db.sha constraints/*.sdc flow/libraries.tcl flow/views_sdc.tcl,VIEW_NAME)

$(VIEW_SDCS): $(VIEWS)/$(VIEW_NAME)_%.sdc: $(STAMPS)/views_sdc.sha $(VIEWS)/$(VIEW_NAME)_SS.spef
	$(call stage,views_sdc_$*,VIEW_MODE=$* VIEW_SDC=$(CURDIR)/constraints/$(DESIGN)_$*.sdc $(VIEW_ENV) $(TIMED) \
	    $(call layout,flow/views_sdc.tcl))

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

# Fillers and taps are left out of this netlist, so the share counts logic cells only
$(VIEWS)/cell_counts.txt: $(VIEW_NETLIST) checks/cell_counts.py
	python3 checks/cell_counts.py --netlist $< --platform $(PLATFORM) --max-slvt $(MAX_SLVT_SHARE) --out $@

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

check-cases-views: $(BUILD)/rules.tcl $(VIEWS)/$(VIEW_NAME)_SS.spef
	BUILD=$(BUILD) bash tests/cases/run_view_cases.sh

# One clock case: tests/cases/CASE.tcl edits a copy of the database, which the
# clock check must then reject
check-clock-case: $(VIEWS)/$(VIEW_NAME)_SS.spef $(MODEL_SDCS)
	@mkdir -p $(CASES)
	$(call stage,case_$(CASE),CASE_DB=$(abspath $(CASES)/$(CASE).odb) $(call layout,tests/cases/$(CASE).tcl))
	$(call stage,case_$(CASE)_check,$(call clock_check,SS,$(CASES)/$(CASE).odb,$(CASES)/$(CASE).txt))

endif
