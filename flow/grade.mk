# ==============================================================================
# grade.mk                 Speed grade, its build folder and settings
# ==============================================================================

# Empty for the 800 MHz block of release 1.0, 900 for the 900 MHz grade. A
# grade has its own constraints, sign-off configuration and build folder, and
# its layout settings override those of settings.mk.
ifndef GRADE_MK
GRADE_MK := 1

GRADE  ?=
DESIGN ?= mou
CONFIG := $(DESIGN)$(if $(GRADE),_$(GRADE))
BUILD  ?= build/$(CONFIG)

ifneq ($(GRADE),)
include flow/settings_$(GRADE).mk
endif

endif
