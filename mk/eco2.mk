# Release 1.2: PATH_TIMEOUT refused while READY is low, on a new layout of the top over release 1.1's slice
#
# The sources are those of release 1.1 with the patches in eco/1.2/ and the release's mends (mk/sources.mk). The top
# is synthesized and laid out anew by the stages of the Makefile, called with RELEASE=1.2, into build/synth12 and
# build/pnr12, with the spare groups placed with the layout. The slice is release 1.1's, and outline and pins are
# those of release 1.1.
#
# Release 1.2 was first made as a metal-only change on release 1.1's final top, from five spare cells. That stage
# (flow/eco2_rto_engine.tcl, flow/eco2_prune.py and flow/eco2_splice.py, whose cut and taps name nets of that layout)
# runs at commit 1ac9b8d, and the mends of release 1.2 change the slice, so it no longer applies.

ECO2_ENGINE_DIR := build/pnr12/rto_engine
ECO2_SYNTH := build/synth12/rto_engine/synth.v

eco2-layout: eco2-src eco-slice
	$(MAKE) --no-print-directory RELEASE=1.2 engine-gds

eco2-engine-views: eco2-src eco-slice
	$(MAKE) --no-print-directory RELEASE=1.2 engine-views

# Any target of the Makefile on release 1.2's top, for example make r12-engine-place
r12-%: eco2-src eco-slice
	$(MAKE) --no-print-directory RELEASE=1.2 $*

.PHONY: eco2-layout eco2-engine-views

# Sign-off of release 1.2
# The sign-off command on the top (the slice is release 1.1's, signed off in signoff-slice-eco), flat timing across
# both levels, and the project's own checks with the spare check.
ECO2_CHECK_SETTINGS = CHECK_STAGE=9_final SLICE_DIR=$(ECO_SLICE_DIR) ENGINE_DIR=$(ECO2_ENGINE_DIR) \
    CHECKS_DIR=build/checks_eco2 ENGINE_FILES="$(addprefix $(ECO2_SRC)/,$(ENGINE_NAMES))" \
    IR_SPLIT_REPORTS="build/signoff/rto_slice-eco/report.json build/signoff/rto_engine-eco2/report.json" \
    OWN_CHECKS="$(OWN_CHECKS) check-spares-r12 check-spares-bad"

signoff-engine-eco2: eco2-src
	signoff run signoff/rto_engine_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

flat-timing-eco2:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_eco2 FLAT_ENGINE_BUILD=$(ECO2_ENGINE_DIR) \
	    FLAT_SLICE_BUILD=$(ECO_SLICE_DIR)

signoff-own-eco2: eco2-src
	$(MAKE) --no-print-directory check-own $(ECO2_CHECK_SETTINGS)

ci-signoff-engine-eco2: eco2-src
	signoff run signoff/rto_engine_eco2.toml --only lock,design,bench -j 12

.PHONY: signoff-engine-eco2 flat-timing-eco2 signoff-own-eco2 ci-signoff-engine-eco2

# Spare groups of both levels: the slice's from release 1.1's ECO, the top's from its layout
check-spares-r12:
	$(MAKE) --no-print-directory check-spares SPARE_SLICE_DEF=$(ECO_SLICE_DIR)/9_final.def \
	    SPARE_ENGINE_DEF=$(ECO2_ENGINE_DIR)/9_final.def

.PHONY: check-spares-r12

# Picture of the routed top
doc/images/rto_engine_r12_routed.png: $(ECO2_ENGINE_DIR)/9_final.odb $(ECO_SLICE_DIR)/rto_slice.lef flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_ENGINE_DIR)/9_final.def IMAGE_LEFS=$(ECO_SLICE_DIR)/rto_slice.lef \
	    IMAGE_PNG=$@ IMAGE_RESOLUTION=1.0 openroad -no_splash -exit flow/image.tcl > $(ECO2_ENGINE_DIR)/image_routed.log 2>&1 \
	    || { tail $(ECO2_ENGINE_DIR)/image_routed.log; exit 1; }

images-eco2: doc/images/rto_engine_r12_routed.png

.PHONY: images-eco2
