# ==============================================================================
# grade.mk                 Speed grade, its build folder and settings
# ==============================================================================

# Empty for the 800 MHz block, 900 for the 900 MHz grade. A grade has its own
# sign-off configuration and build folder, and its period and port budgets in
# the grade table of the constraints. The layout settings are shared.
# REV names a change in metal only on a grade's release database (b for
# revision B), which builds into a folder of its own from that database.
ifndef GRADE_MK
GRADE_MK := 1

GRADE  ?=
REV    ?=
DESIGN ?= mou
BASE_CONFIG := $(DESIGN)$(if $(GRADE),_$(GRADE))
CONFIG      := $(BASE_CONFIG)$(if $(REV),_rev_$(REV))
BUILD       ?= build/$(CONFIG)
BASE_BUILD  := build/$(BASE_CONFIG)

# Sources of the release, and those of a revision, which are a patched copy
# in the revision's build folder
RELEASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SOURCES     := $(if $(REV),$(BUILD)/src/,)
RTL         ?= $(addprefix $(SOURCES),$(RELEASE_RTL))

export MOU_GRADE := $(if $(GRADE),$(GRADE),800)

endif
