# ==============================================================================
# grade.mk                 Speed grade, its build folder and settings
# ==============================================================================

# Empty for the 800 MHz block, 900 for the 900 MHz grade. A grade has its own
# sign-off configuration and build folder, and its period and port budgets in
# the grade table of the constraints. The layout settings are shared.
ifndef GRADE_MK
GRADE_MK := 1

GRADE  ?=
DESIGN ?= mou
CONFIG := $(DESIGN)$(if $(GRADE),_$(GRADE))
BUILD  ?= build/$(CONFIG)
RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export MOU_GRADE := $(if $(GRADE),$(GRADE),800)

endif
