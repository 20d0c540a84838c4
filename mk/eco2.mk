# Release 1.2: a metal-only change on the final top database of release 1.1
#
# The release 1.1 scripts stay as they are. The sources are those of release 1.1 with the patches in eco/1.2/ and the
# release's mends (mk/sources.mk), and the top's ECO stage starts from the release 1.1 final DEF. The slice is
# release 1.1's.



# Synthesis of the patched sources (tools.mk): the reference netlist of sign-off's equivalence check
$(SYNTH_DIR)/rto_engine_eco2/synth.v: $(ECO2_SRC)/applied $(SLICE_LIB)

# The metal-only stage on the release 1.1 final DEF
# A cut takes a pin off its net with only the wiring that led to it, the ECO routes the cut and new nets in a scratch
# database in which every other net is held, and the splice puts their wiring into the start DEF. The final stage
# extracts and reports the result without placing anything.
ECO2_ENGINE_DIR := $(PNR_DIR)/rto_engine_eco2
ECO2_START_DEF := $(ECO_ENGINE_DIR)/9_final.def
ECO2_CUTS := net4167/_18189_/C
ECO2_LAYERS := ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M4 ECO_FAR_TOP_LAYER=M6
ECO2_THREADS = $(PNR_THREADS)
ECO2_KIT_CELL_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(ECO2_ENGINE_DIR)/8_eco.digest: flow/eco2_prune.py flow/eco2_rto_engine.tcl flow/eco2_splice.py flow/spares.tcl \
    flow/rto_engine.cfg.tcl $(FLOW_COMMON) $(ECO2_START_DEF) $(ECO_SLICE_VIEWS)
$(ECO2_ENGINE_DIR)/9_final.digest: flow/eco2_final.tcl flow/rto_engine.cfg.tcl $(FLOW_COMMON) constraints/rto_engine.sdc \
    constraints/rto_engine.func.sdc constraints/rto_engine.shift.sdc constraints/rto_engine.bist.sdc \
    $(ECO2_ENGINE_DIR)/8_eco.def $(ECO_SLICE_VIEWS)

$(ECO2_ENGINE_DIR)/8_eco.def: $(ECO2_ENGINE_DIR)/8_eco.digest
	@start=$$(date +%s); mkdir -p $(@D); \
	python3 flow/eco2_prune.py $(addprefix --lef ,$(ECO2_KIT_CELL_LEFS)) $(addprefix --cut ,$(ECO2_CUTS)) \
	    $(ECO2_START_DEF) $(@D)/8_eco_cut.def > $(@D)/8_eco.log 2>&1 || { cat $(@D)/8_eco.log; exit 1; }; \
	$(ECO2_LAYERS) ECO_THREADS=$(ECO2_THREADS) START_DEF=$(@D)/8_eco_cut.def DESIGN=rto_engine BUILD_DIR=$(@D) \
	    VIEWS_DIR=$(SYNTH_DIR)/macros NETLIST=$(SYNTH_DIR)/rto_engine_eco2/synth.v SDC=constraints/rto_engine.func.sdc \
	    SLICE_VIEWS=$(ECO_SLICE_DIR) $(PNR_RUN) flow/eco2_rto_engine.tcl >> $(@D)/8_eco.log 2>&1 \
	    || { tail -20 $(@D)/8_eco.log; exit 1; }; \
	python3 flow/eco2_splice.py $(@D)/8_eco_cut.def $@ $(@D)/8_eco_scratch1.def $(@D)/eco2_nets1.txt \
	    $(@D)/8_eco_scratch2.def $(@D)/eco2_nets2.txt >> $(@D)/8_eco.log 2>&1 || { tail -5 $(@D)/8_eco.log; exit 1; }; \
	echo "rto_engine 8_eco: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/times.txt
	@grep -E '^(eco2|eco2_prune|eco2_splice)' $(@D)/8_eco.log

$(ECO2_ENGINE_DIR)/9_final.odb: $(ECO2_ENGINE_DIR)/9_final.digest
	@$(call run_eco_stage,rto_engine,$(ECO2_ENGINE_DIR),eco2_final,9_final)
	@grep -E '^9_final:' $(ECO2_ENGINE_DIR)/9_final.log

$(ECO2_ENGINE_DIR)/rto_engine.gds: $(ECO2_ENGINE_DIR)/9_final.odb $(ECO_SLICE_DIR)/rto_slice.gds flow/gds.py
	$(call stream_gds,$(ECO2_ENGINE_DIR)/9_final.def,$@,$(ECO_SLICE_DIR)/rto_slice.lef,$(ECO_SLICE_DIR)/rto_slice.gds)

eco2-layout: eco-slice $(ECO2_ENGINE_DIR)/rto_engine.gds $(SYNTH_DIR)/rto_engine_eco2/synth.v

.PHONY: eco2-layout

# Sign-off of release 1.2
# The sign-off command on the top (the slice is release 1.1's, signed off in signoff-slice-eco), flat timing across
# both levels, and the project's own checks with the spare check in its mode for spares in use.
ECO2_CHECK_SETTINGS = CHECK_STAGE=9_final SLICE_DIR=$(ECO_SLICE_DIR) ENGINE_DIR=$(ECO2_ENGINE_DIR) \
    CHECKS_DIR=build/checks_eco2 ENGINE_FILES="$(addprefix $(ECO2_SRC)/,$(ENGINE_NAMES))" \
    IR_SPLIT_REPORTS="build/signoff/rto_slice-eco/report.json build/signoff/rto_engine-eco2/report.json" \
    OWN_CHECKS="$(OWN_CHECKS) check-spares-used check-spares-used-bad"

signoff-engine-eco2: eco2-src $(SYNTH_DIR)/rto_engine_eco2/synth.v
	signoff run signoff/rto_engine_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

flat-timing-eco2:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_eco2 FLAT_ENGINE_BUILD=$(ECO2_ENGINE_DIR) \
	    FLAT_SLICE_BUILD=$(ECO_SLICE_DIR)

signoff-own-eco2: eco2-src
	$(MAKE) --no-print-directory check-own $(ECO2_CHECK_SETTINGS)

ci-signoff-engine-eco2: eco2-src
	signoff run signoff/rto_engine_eco2.toml --only lock,design,bench -j 12

.PHONY: signoff-engine-eco2 flat-timing-eco2 signoff-own-eco2 ci-signoff-engine-eco2

# Picture of the change: used spares in bright green, the other spares in yellow, the change's routed nets in dark green
doc/images/rto_engine_eco2_change.png: $(ECO2_ENGINE_DIR)/9_final.odb $(ECO_SLICE_DIR)/rto_slice.lef flow/image_eco2.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_ENGINE_DIR)/9_final.def IMAGE_LEFS=$(ECO_SLICE_DIR)/rto_slice.lef \
	    IMAGE_USED=$(ECO2_ENGINE_DIR)/spares_used.txt \
	    IMAGE_NETS="$(ECO2_ENGINE_DIR)/eco2_nets1.txt $(ECO2_ENGINE_DIR)/eco2_nets2.txt" \
	    IMAGE_WINDOW="125 0 275 112" IMAGE_PNG=$@ IMAGE_RESOLUTION=0.1 \
	    openroad -no_splash -exit flow/image_eco2.tcl > $(ECO2_ENGINE_DIR)/image_eco2.log 2>&1 \
	    || { tail $(ECO2_ENGINE_DIR)/image_eco2.log; exit 1; }

images-eco2: doc/images/rto_engine_eco2_change.png

.PHONY: images-eco2

# Timing and abstract views of the 1.2 top, each corner in a session of its own
ECO2_ENGINE_VIEWS := $(ECO2_ENGINE_DIR)/rto_engine.lef $(foreach corner,SS TT FF,$(ECO2_ENGINE_DIR)/rto_engine_$(corner).lib)

$(ECO2_ENGINE_DIR)/views.digest: flow/abstract.tcl flow/rto_engine.cfg.tcl $(FLOW_COMMON) constraints/rto_engine.sdc \
    constraints/rto_engine.views.sdc $(ECO2_ENGINE_DIR)/9_final.odb $(ECO_SLICE_VIEWS)

$(ECO2_ENGINE_VIEWS) &: $(ECO2_ENGINE_DIR)/views.digest
	@$(call run_eco_stage,rto_engine,$(ECO2_ENGINE_DIR),abstract,views_SS,CORNER=SS)
	@$(call run_eco_stage,rto_engine,$(ECO2_ENGINE_DIR),abstract,views_TT,CORNER=TT)
	@$(call run_eco_stage,rto_engine,$(ECO2_ENGINE_DIR),abstract,views_FF,CORNER=FF)

eco2-engine-views: $(ECO2_ENGINE_VIEWS)

.PHONY: eco2-engine-views

# The same, close round group 25 and the east end of the run from group 20
doc/images/rto_engine_eco2_group25.png: $(ECO2_ENGINE_DIR)/9_final.odb $(ECO_SLICE_DIR)/rto_slice.lef flow/image_eco2.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_ENGINE_DIR)/9_final.def IMAGE_LEFS=$(ECO_SLICE_DIR)/rto_slice.lef \
	    IMAGE_USED=$(ECO2_ENGINE_DIR)/spares_used.txt \
	    IMAGE_NETS="$(ECO2_ENGINE_DIR)/eco2_nets1.txt $(ECO2_ENGINE_DIR)/eco2_nets2.txt" \
	    IMAGE_WINDOW="254 90 272 108" IMAGE_PNG=$@ IMAGE_RESOLUTION=0.012 \
	    openroad -no_splash -exit flow/image_eco2.tcl > $(ECO2_ENGINE_DIR)/image_eco2_group25.log 2>&1 \
	    || { tail $(ECO2_ENGINE_DIR)/image_eco2_group25.log; exit 1; }

images-eco2: doc/images/rto_engine_eco2_group25.png
