# ==============================================================================
# rev_b.mk                 Revision B stages on the release database
# ==============================================================================

# Included by the Makefile in place of the release's stages when REV=b. The
# change starts from the release's routed database before fill, in
# $(BASE_BUILD), and ends in this build's 11_eco.def, which the release's
# fill, GDS, view and check rules then take as they take the release's.

# Changed wiring stays on these layers, so the masks above them are reused
REV_LAYERS := M2-M4

# Sign-off's parasitics of the release, on which the change is timed
BASE_PARASITICS ?= build/signoff/$(BASE_CONFIG)/parasitics

FUNC_SDC := constraints/$(DESIGN)_func.sdc
REV_ENV   = BASE_RESULTS=$(CURDIR)/$(BASE_BUILD) REV_EDITS=$(CURDIR)/$(BUILD)/rev_b_edits.tsv \
            BASE_SIGNOFF_PARASITICS=$(abspath $(BASE_PARASITICS)) FUNC_SDC=$(CURDIR)/$(FUNC_SDC) \
            REV_LAYERS=$(REV_LAYERS)

# ------------------------------------------------------------------------------
# Release database
# ------------------------------------------------------------------------------

# The release's make decides whether its own files are up to date
$(BASE_BUILD)/%: FORCE
	@$(MAKE) --no-print-directory REV= BUILD=$(BASE_BUILD) $@

RELEASE_FILES := floorplan_plan.json floorplan_plan.tcl floorplan.txt scan_chains.txt 8_placed.def 8_placed.odb

$(addprefix $(BUILD)/,$(RELEASE_FILES)): $(BUILD)/%: $(BASE_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

$(BASE_PARASITICS)/%.spef:
	@echo "revision $(REV): sign-off's parasitics of the release are missing ($@);"
	@echo "run make signoff$(if $(GRADE), GRADE=$(GRADE)) for the release first"
	@exit 1

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

$(STAMPS)/rev_b_edits.sha: $(BASE_BUILD)/11_eco.def FORCE
	$(call stamp,$(BASE_BUILD)/11_eco.def eco/rev_b_change.py,LIBERTY)

$(BUILD)/rev_b_edits.tsv: $(STAMPS)/rev_b_edits.sha
	@mkdir -p $(BUILD)/reports
	python3 eco/rev_b_change.py --def $(BASE_BUILD)/11_eco.def --liberty $(LIBERTY) \
	    --edits $@ --report $(BUILD)/reports/rev_b_spares.txt

# ------------------------------------------------------------------------------
# Edits, routing and splice
# ------------------------------------------------------------------------------

$(STAMPS)/rev_b_edit.sha: $(BUILD)/rev_b_edits.tsv $(BUILD)/rules.tcl FORCE | $(foreach corner,SS TT FF,$(BASE_PARASITICS)/$(corner).spef)
	$(call stamp,$(BUILD)/rev_b_edits.tsv $(BASE_BUILD)/11_eco.def flow/libraries.tcl eco/rev_b_edit.tcl \
	    $(FUNC_SDC) $(FLOW_SDC) $(GRADE_SDC),)

$(BUILD)/rev_b_edited.def: $(STAMPS)/rev_b_edit.sha
	$(call stage,rev_b_edit,$(REV_ENV) $(call layout,eco/rev_b_edit.tcl))

$(STAMPS)/rev_b_route.sha: $(BUILD)/rev_b_edited.def FORCE
	$(call stamp,$(BUILD)/rev_b_edited.def $(BUILD)/rev_b_nets.txt flow/libraries.tcl eco/rev_b_route.tcl,REV_LAYERS)

$(BUILD)/rev_b_scratch.def: $(STAMPS)/rev_b_route.sha
	$(call stage,rev_b_route,$(REV_ENV) $(call layout,eco/rev_b_route.tcl))

$(BUILD)/rev_b_spliced.def: $(BUILD)/rev_b_scratch.def eco/rev_b_splice.py
	python3 eco/rev_b_splice.py --edited $(BUILD)/rev_b_edited.def --scratch $< --nets $(BUILD)/rev_b_nets.txt \
	    --branches $(BUILD)/rev_b_branches.txt --out $@

$(STAMPS)/rev_b_finish.sha: $(BUILD)/rev_b_spliced.def FORCE
	$(call stamp,$(BUILD)/rev_b_spliced.def flow/libraries.tcl eco/rev_b_finish.tcl $(FUNC_SDC) $(FLOW_SDC) $(GRADE_SDC),SIGNAL_LAYERS)

$(BUILD)/11_eco.def: $(STAMPS)/rev_b_finish.sha
	$(call stage,rev_b_finish,$(REV_ENV) $(call layout,eco/rev_b_finish.tcl))

# The floorplan check reads the changed layout, so that it sees which
# spares the change took
$(BUILD)/placed.def: $(BUILD)/11_eco.def $(addprefix $(BUILD)/,$(RELEASE_FILES))
	cp $< $@

eco: $(BUILD)/11_eco.def
place: $(BUILD)/placed.def

# ------------------------------------------------------------------------------
# Paths after sign-off
# ------------------------------------------------------------------------------

# The change's paths on sign-off's own parasitics of this build, against the
# release's figures in the edit stage's log
rev-b-paths: $(BUILD)/11_eco.def
	@mkdir -p $(BUILD)/reports
	$(call stage,rev_b_paths,$(REV_ENV) REV_PARASITICS=$(abspath build/signoff/$(CONFIG)/parasitics) \
	    $(call layout,eco/rev_b_paths.tcl))
	@grep '^worst' $(BUILD)/reports/rev_b_paths.txt
