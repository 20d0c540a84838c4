# Release 1.3: power recovery on a new layout of both levels
#
# The sources are those of release 1.2 with the patches in eco/1.3/ and the release's mends (mk/sources.mk). Both
# levels are synthesized with clock gates and laid out anew by the stages of the Makefile, called with RELEASE=1.3,
# into build/synth13 and build/pnr13. Outline and pins are those of release 1.2.

R13_SLICE_DIR := build/pnr13/rto_slice
R13_ENGINE_DIR := build/pnr13/rto_engine

# Any target of the Makefile on release 1.3, for example make r13-slice-place or make r13-layout
r13-%: r13-src
	$(MAKE) --no-print-directory RELEASE=1.3 $*

# CI's steps on release 1.3 are named here, since make applies no pattern rule to a phony target
R13_CI_STEPS := $(addprefix r13-,ci-place ci-equiv ci-signoff-slice ci-signoff-engine ci-early-slice ci-early-engine \
    ci-check bench-slice)

$(R13_CI_STEPS): r13-src
	$(MAKE) --no-print-directory RELEASE=1.3 $(patsubst r13-%,%,$@)

# Sign-off of release 1.3
# The sign-off command on the slice and then on the top (whose levels check reads the slice's report), flat timing
# across both levels, and the project's own checks on the final layouts.
R13_CHECK_SETTINGS = RELEASE=1.3 CHECK_STAGE=9_final CHECKS_DIR=build/checks13 \
    IR_SPLIT_REPORTS="build/signoff/rto_slice-r13/report.json build/signoff/rto_engine-r13/report.json" \
    OWN_CHECKS="$(OWN_CHECKS) check-spares-r13 check-spares-r13-bad"

r13-all-layout: r13-src
	$(MAKE) --no-print-directory RELEASE=1.3 layout engine-gds

# Arguments of release 1.3's two configurations alone. The sign-off refuses --record beside --release, so the first
# record of a release is taken in a run of its own.
R13_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# The frozen check compares each level's final DEF with release 1.2's, so those layouts are built first (the top of
# release 1.2 from that of release 1.1, which its stage reads without naming a rule for it); in make
# signoff they already stand, and the steps rerun nothing.
signoff-slice-r13: r13-src eco-slice
	signoff run signoff/rto_slice_r13.toml -j $(SIGNOFF_JOBS) $(R13_SIGNOFF_ARGS)

signoff-engine-r13: r13-src eco-engine eco2-layout
	signoff run signoff/rto_engine_r13.toml -j $(SIGNOFF_JOBS) $(R13_SIGNOFF_ARGS)

flat-timing-r13:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat13 FLAT_ENGINE_BUILD=$(R13_ENGINE_DIR) \
	    FLAT_SLICE_BUILD=$(R13_SLICE_DIR) RELEASE=1.3

signoff-own-r13: r13-src
	$(MAKE) --no-print-directory check-own $(R13_CHECK_SETTINGS)

# Release 1.3 alone, from its layouts to its own checks
R13_SIGNOFF_STEPS := r13-all-layout signoff-slice-r13 signoff-engine-r13 flat-timing-r13 signoff-own-r13
SIGNOFF_STEPS += $(R13_SIGNOFF_STEPS)

signoff-r13:
	@passed=0; failed=""; \
	for step in $(R13_SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-r13: failed steps:$$failed"; fi; \
	echo "signoff-r13: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

# Release 1.3's lock, design and bench checks, which CI runs beside the design under work
ci-signoff-engine-r13: r13-src
	signoff run signoff/rto_engine_r13.toml --only lock,design,bench -j 12

.PHONY: r13-src r13-all-layout signoff-slice-r13 signoff-engine-r13 flat-timing-r13 signoff-own-r13 signoff-r13 \
    ci-signoff-engine-r13

# Pictures of the release 1.3 layouts, drawn as those of release 1.0
R13_IMAGES := doc/images/rto_slice_r13_routed.png doc/images/rto_engine_r13_routed.png

doc/images/rto_slice_r13_routed.png: $(R13_SLICE_DIR)/9_final.odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R13_SLICE_DIR)/9_final.def IMAGE_LEFS= IMAGE_PNG=$@ IMAGE_RESOLUTION=0.35 \
	    openroad -no_splash -exit flow/image.tcl > $(R13_SLICE_DIR)/image_routed.log 2>&1 \
	    || { tail $(R13_SLICE_DIR)/image_routed.log; exit 1; }

doc/images/rto_engine_r13_routed.png: $(R13_ENGINE_DIR)/9_final.odb $(R13_SLICE_DIR)/rto_slice.lef flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R13_ENGINE_DIR)/9_final.def IMAGE_LEFS=$(R13_SLICE_DIR)/rto_slice.lef \
	    IMAGE_PNG=$@ IMAGE_RESOLUTION=1.0 openroad -no_splash -exit flow/image.tcl > $(R13_ENGINE_DIR)/image_routed.log 2>&1 \
	    || { tail $(R13_ENGINE_DIR)/image_routed.log; exit 1; }

images-r13: $(R13_IMAGES)

.PHONY: images-r13
