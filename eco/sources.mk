# ==============================================================================
# sources.mk               Patched sources of a revision
# ==============================================================================

.PHONY: sources ci-rev-b check-rev-b-test

ifeq ($(REV),)
sources:
	@echo "sources: no revision given, as in make REV=b sources"; exit 1
endif

ifneq ($(REV),b)
ci-rev-b check-rev-b-test:
	$(MAKE) --no-print-directory REV=b $@
endif

ifneq ($(REV),)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

REV_FILES   := $(shell find rtl tb model sim -type f ! -path '*/.*' ! -path '*/__pycache__/*' | sort)
REV_PATCHES := $(sort $(wildcard eco/rev_$(REV)/*.patch))
REV_SCRIPT  := eco/rev_$(REV)_design.py
REV_DESIGN  := $(if $(GRADE),design_$(GRADE).json,design.json)

# This file is read before the Makefile sets STAMPS, so the stamps' paths
# are spelled out here
REV_STAMP   := $(BUILD)/stamps/sources.sha

sources: $(SOURCES)design.json

$(REV_STAMP): FORCE
	$(call stamp,$(REV_FILES) $(REV_DESIGN) $(REV_PATCHES) $(REV_SCRIPT),REV_FILES REV_PATCHES REV_DESIGN SOURCES)

# A hunk must apply exactly, with no fuzz, and leave neither a reject nor a
# backup behind
$(SOURCES)design.json: $(REV_STAMP)
	rm -rf $(SOURCES) && mkdir -p $(SOURCES)
	cp --parents $(REV_FILES) $(SOURCES)
	for patch in $(REV_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 -F 0 -N -s --batch --no-backup-if-mismatch -r - -d $(SOURCES) < $$patch || exit 1; \
	done
	@left=$$(find $(SOURCES) -name '*.orig' -o -name '*.rej'); \
	    if [ -n "$$left" ]; then echo "sources: the patches left $$left"; exit 1; fi
	python3 $(REV_SCRIPT) $(REV_DESIGN) $(SOURCES) $@

# Stages that read the RTL take the copy. The synthesis stamp reads the files
# in its recipe, so it waits for them too.
$(RTL): $(SOURCES)design.json

$(BUILD)/stamps/synth.sha: $(RTL)

endif

ifeq ($(REV),b)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-rev-b: sources
	python3 -m pytest -q $(SOURCES)model
	signoff run signoff/$(CONFIG).toml --only design,bench -j $(CI_FUNCTION_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-rev-b$(if $(GRADE),-$(GRADE))

# ------------------------------------------------------------------------------
# Clear test on both RTLs
# ------------------------------------------------------------------------------

REV_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(REV_DESIGN)"))["bench"]["top"])')
REV_BENCH     := $(addprefix $(SOURCES),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV_DESIGN)"))["bench"]["files"]))'))
REV_PERIOD    := $(shell python3 -c 'import json; print(json.load(open("$(REV_DESIGN)"))["clocks"][0]["period_ns"])')

# Further plusargs of both runs, such as +trace
CLEAR_PLUSARGS ?=

# $(call clear_test,NAME,RTL,RESULT): the patched bench's clear test on RTL,
# which must end in RESULT (PASS or FAIL). A run ends in FAIL only on a
# BENCH FAIL line, so that a run that stops short of the checks counts as
# neither.
define clear_test
@mkdir -p $(SIM_OUT)
@printf '%s\n' $(2) $(SRAM_MODELS) $(REV_BENCH) > $(SIM_OUT)/$(1).f
@echo "simulation $(1), expected $(3)"
@timeout $(SIM_WALL) $(call simulate_rtl,$(SIM_OUT)/$(1).f,$(REV_BENCH_TOP),$(SIM_SEED),+test=clear +period_ns=$(REV_PERIOD) $(CLEAR_PLUSARGS)) \
    > $(SIM_OUT)/$(1).log 2>&1; status=$$?; \
    if grep -q '^BENCH FAIL' $(SIM_OUT)/$(1).log; then result=FAIL; \
    elif [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_OUT)/$(1).log)" = "BENCH PASS" ]; then result=PASS; \
    else result="no result, exit status $$status"; fi; \
    grep -m 1 -E '^BENCH (PASS|FAIL)' $(SIM_OUT)/$(1).log; \
    if [ "$$result" != "$(3)" ]; then tail -25 $(SIM_OUT)/$(1).log; echo "$(1): $$result, expected $(3)"; exit 1; fi
endef

check-rev-b-test: $(RTL) $(SRAM_MODELS)
	$(call clear_test,clear_release_rtl,$(RELEASE_RTL),FAIL)
	$(call clear_test,clear_rev_b,$(RTL),PASS)

endif
