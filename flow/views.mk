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

VIEW_CORNERS           = SS TT FF
VIEW_MODES             = func shift
CLOCK_CORNERS          = SS FF
CLOCK_INSERTION_MAX_PS = 350
CLOCK_SKEW_MAX_PS      = 80

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

VIEW_DB       := $(BUILD)/12_fill.odb
VIEW_LEF      := $(VIEWS)/$(DESIGN).lef
VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
MODEL_SDC     := $(VIEWS)/model_sdc/$(DESIGN)_func.sdc
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(VIEWS)/clock_tree_$(corner).txt)
CASES         := $(BUILD)/cases/views

VIEW_ENV := VIEWS=$(abspath $(VIEWS))
TIMED    := /usr/bin/time -f 'resources: %e s wall, %M kB peak'

views: $(VIEW_LEF) $(VIEWS)/$(DESIGN).def $(VIEWS)/$(DESIGN).v $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)
	@grep -H '^resources' $(LOGS)/views_*.log

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Every view starts from the filled database, hashed once for all of them.
# The fill stage writes the .odb beside the .def.
$(STAMPS)/views_db.sha: $(BUILD)/12_fill.def FORCE
	$(call stamp,$(VIEW_DB),)

# ------------------------------------------------------------------------------
# Abstract, DEF and netlist
# ------------------------------------------------------------------------------

$(STAMPS)/views_layout.sha: $(STAMPS)/views_db.sha FORCE
	$(call stamp,$(STAMPS)/views_db.sha flow/libraries.tcl flow/views_layout.tcl,FILL_CELLS TAP_CELL)

$(VIEWS)/$(DESIGN)_raw.lef $(VIEWS)/$(DESIGN).def $(VIEWS)/$(DESIGN).v &: $(STAMPS)/views_layout.sha
	@mkdir -p $(VIEWS)
	$(call stage,views_layout,$(VIEW_ENV) $(TIMED) $(call layout,flow/views_layout.tcl))

$(VIEW_LEF): $(VIEWS)/$(DESIGN)_raw.lef $(BUILD)/rules.tcl flow/open_reserved_tracks.py checks/abstract_tracks.py
	python3 flow/open_reserved_tracks.py --lef $< --rules $(BUILD)/rules.tcl --platform $(PLATFORM) --out $@
	python3 checks/abstract_tracks.py --lef $@ --rules $(BUILD)/rules.tcl --platform $(PLATFORM)

# ------------------------------------------------------------------------------
# Timing models and parasitics
# ------------------------------------------------------------------------------

# The models are written from a copy of the functional constraints without
# set_driving_cell, whose delay the model would add to every arc
$(MODEL_SDC): constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_flow.sdc
	@mkdir -p $(@D)
	for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@if grep -n 'set_driving_cell' $(@D)/*.sdc; then echo "model constraints: set_driving_cell is left"; exit 1; fi

$(STAMPS)/views_corner.sha: $(STAMPS)/views_db.sha $(MODEL_SDC) FORCE
	$(call stamp,$(STAMPS)/views_db.sha $(dir $(MODEL_SDC))*.sdc flow/libraries.tcl flow/views_corner.tcl,)

$(VIEW_LIBS): $(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views_corner.sha
	@mkdir -p $(VIEWS)
	$(call stage,views_$*,VIEW_CORNER=$* VIEW_SDC=$(abspath $(MODEL_SDC)) $(VIEW_ENV) $(TIMED) $(call layout,flow/views_corner.tcl))

$(VIEW_SPEFS): $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_%.lib
	@test -f $@ && touch $@

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------

$(STAMPS)/views_sdc.sha: $(STAMPS)/views_db.sha FORCE
	$(call stamp,$(STAMPS)/views_db.sha constraints/*.sdc flow/libraries.tcl flow/views_sdc.tcl,)

$(VIEW_SDCS): $(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views_sdc.sha $(VIEWS)/$(DESIGN)_SS.spef
	$(call stage,views_sdc_$*,VIEW_MODE=$* VIEW_SDC=$(CURDIR)/constraints/$(DESIGN)_$*.sdc $(VIEW_ENV) $(TIMED) \
	    $(call layout,flow/views_sdc.tcl))

# ------------------------------------------------------------------------------
# Clock tree and threshold mix
# ------------------------------------------------------------------------------

clock-tree: $(CLOCK_REPORTS) $(VIEWS)/cell_counts.txt

# $(call clock_check,CORNER,DATABASE,REPORT)
clock_check = CLOCK_CORNER=$(1) CLOCK_DB=$(abspath $(2)) CLOCK_SPEF=$(abspath $(VIEWS)/$(DESIGN)_$(1).spef) \
              CLOCK_SDC=$(abspath $(MODEL_SDC)) CLOCK_REPORT=$(abspath $(3)) \
              CLOCK_INSERTION_MAX_PS=$(CLOCK_INSERTION_MAX_PS) CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) \
              $(TIMED) $(call layout,checks/clock_arrivals.tcl)

$(STAMPS)/clock_tree.sha: FORCE
	$(call stamp,checks/clock_arrivals.tcl flow/libraries.tcl,CLOCK_INSERTION_MAX_PS CLOCK_SKEW_MAX_PS)

$(CLOCK_REPORTS): $(VIEWS)/clock_tree_%.txt: $(VIEWS)/$(DESIGN)_%.spef $(STAMPS)/views_db.sha $(STAMPS)/clock_tree.sha
	$(call stage,clock_tree_$*,$(call clock_check,$*,$(VIEW_DB),$@))
	@cat $@

# Fillers and taps are left out of this netlist, so the share counts logic cells only
$(VIEWS)/cell_counts.txt: $(VIEWS)/$(DESIGN).v checks/cell_counts.py
	python3 checks/cell_counts.py --netlist $< --platform $(PLATFORM) --max-slvt $(MAX_SLVT_SHARE) --out $@

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

check-cases-views: $(BUILD)/rules.tcl $(VIEWS)/$(DESIGN)_SS.spef
	BUILD=$(BUILD) bash tests/cases/run_view_cases.sh

# One clock case: tests/cases/CASE.tcl edits a copy of the database, which the
# clock check must then reject. The edit is a target of its own, so that
# sign-off's faults check can plant it in the database itself.
$(CASES)/%.odb: tests/cases/%.tcl $(VIEW_DB)
	@mkdir -p $(@D)
	$(call stage,case_$*,CASE_DB=$(abspath $@) $(call layout,$<))

check-clock-case: $(VIEWS)/$(DESIGN)_SS.spef $(CASES)/$(CASE).odb
	$(call stage,case_$(CASE)_check,$(call clock_check,SS,$(CASES)/$(CASE).odb,$(CASES)/$(CASE).txt))

endif
