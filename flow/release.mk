# ==============================================================================
# release.mk               Rebuild of release 1.3 from its commit
# ==============================================================================

# Release 1.3 is the release 1.2 layout with revision B made on it in metal
# only. Its stages stand at its own commit, so the rebuild takes that commit's
# tree into a folder of its own and runs its make there: the release 1.2
# base, sign-off's parasitics of the base (on which revision B is timed),
# then revision B. The final DEFs must equal the recorded ones.

RELEASE_1.3        := 6c848c1
RELEASE_1.3_FOLDER  = build/release_1.3$(if $(GRADE),_$(GRADE))
RELEASE_1.3_BASE    = $(DESIGN)$(if $(GRADE),_$(GRADE))

# Final DEFs of release 1.3 (sha256sum), the release 1.2 base then revision
# B, as rebuilt in run 23 (the bases equal runs 21 and 22)
RELEASE_1.3_DEF_800 := 6800603285fb8886d418318515833bd407caab50f6f256dcead8651ba8312176 \
                       24d47cdcd93ceae506ecf3f0373455f81a12c7e93f5968df456fe1cd58aef5cd
RELEASE_1.3_DEF_900 := 9a85f8e18a2836efe5cbdd6e2fa0000e1861a2a1d68a94d21dcdc5bd4218e51f \
                       5de23b1287190ba26923339fcf4874cfd5d63d1d3cda1da9274a4f38d656c513

.PHONY: release-1.3

release-1.3:
	rm -rf $(RELEASE_1.3_FOLDER) && mkdir -p $(RELEASE_1.3_FOLDER)
	git archive $(RELEASE_1.3) | tar -x -C $(RELEASE_1.3_FOLDER)
	$(MAKE) -C $(RELEASE_1.3_FOLDER) --no-print-directory GRADE=$(GRADE) REV= THREADS=$(THREADS) synth gds
	cd $(RELEASE_1.3_FOLDER) && signoff run signoff/$(RELEASE_1.3_BASE).toml --only parasitics \
	    -j $(SIGNOFF_THREADS) --out build/signoff/$(RELEASE_1.3_BASE)
	$(MAKE) -C $(RELEASE_1.3_FOLDER) --no-print-directory GRADE=$(GRADE) REV=b THREADS=$(THREADS) gds
	python3 flow/release_hashes.py $(RELEASE_1.3_FOLDER)/build/$(RELEASE_1.3_BASE)/final/$(DESIGN).def \
	    $(RELEASE_1.3_FOLDER)/build/$(RELEASE_1.3_BASE)_rev_b/final/$(DESIGN).def \
	    --expect $(RELEASE_1.3_DEF_$(MOU_GRADE))

# The abstract of release 1.3, which the views of later releases must keep,
# from the rebuilt revision B views of that release
RELEASE_1.3_LEF = $(RELEASE_1.3_FOLDER)/build/$(RELEASE_1.3_BASE)_rev_b/views/$(DESIGN)_1.3$(if $(GRADE),_$(GRADE)).lef

.PHONY: abstract-reference

abstract-reference:
	$(MAKE) -C $(RELEASE_1.3_FOLDER) --no-print-directory GRADE=$(GRADE) REV=b THREADS=$(THREADS) \
	    $(patsubst $(RELEASE_1.3_FOLDER)/%,%,$(RELEASE_1.3_LEF))
	python3 checks/view_outline.py --settings flow/settings.mk --layer-map $(KIT_LAYERS) \
	    --lef $(RELEASE_1.3_LEF) --write-abstract $(REFERENCE_ABSTRACT)
