# Release 1.1: engineering changes on the final databases of release 1.0
#
# The release 1.0 layout scripts stay as they are. The sources are those of release 1.0 with the patches in eco/ and
# the release's mends (mk/sources.mk), and each level's ECO stage starts from its 1.0 final database.

ECO_SLICE_DIR := $(PNR_DIR)/rto_slice_eco
ECO_ENGINE_DIR := $(PNR_DIR)/rto_engine_eco

# Synthesis of the patched sources (tools.mk)
$(SYNTH_DIR)/rto_engine_eco/synth.v: $(ECO_SRC)/applied $(SLICE_LIB)

# One ECO stage of one level, in the level's ECO folder
# $(call run_eco_stage,DESIGN,FOLDER,SCRIPT,STAGE,SETTINGS)
run_eco_stage = \
	start=$$(date +%s); mkdir -p $(2); \
	$(5) DESIGN=$(1) BUILD_DIR=$(2) VIEWS_DIR=$(SYNTH_DIR)/macros NETLIST=$(SYNTH_DIR)/$(1)/synth.v \
	SDC=constraints/$(1).func.sdc SLICE_VIEWS=$(ECO_SLICE_DIR) \
	$(PNR_RUN) flow/$(3).tcl > $(2)/$(4).log 2>&1 || { tail -20 $(2)/$(4).log; exit 1; }; \
	echo "$(1) $(4): $$(( $$(date +%s) - start )) s" | tee -a $(2)/times.txt

# Slice: spare cells only, function unchanged
$(ECO_SLICE_DIR)/8_eco.digest: flow/eco_rto_slice.tcl flow/spares.tcl flow/rto_slice.cfg.tcl $(FLOW_COMMON) \
    constraints/rto_slice.sdc constraints/rto_slice.func.sdc $(SLICE_DIR)/9_final.odb
$(ECO_SLICE_DIR)/9_final.digest: flow/final.tcl flow/rto_slice.cfg.tcl $(FLOW_COMMON) constraints/rto_slice.sdc \
    constraints/rto_slice.func.sdc $(ECO_SLICE_DIR)/8_eco.odb
$(ECO_SLICE_DIR)/views.digest: flow/abstract.tcl flow/rto_slice.cfg.tcl $(FLOW_COMMON) constraints/rto_slice.sdc \
    constraints/rto_slice.views.sdc $(ECO_SLICE_DIR)/9_final.odb

$(ECO_SLICE_DIR)/8_eco.odb: $(ECO_SLICE_DIR)/8_eco.digest
	@$(call run_eco_stage,rto_slice,$(ECO_SLICE_DIR),eco_rto_slice,8_eco,START_DB=$(SLICE_DIR)/9_final.odb)
	@grep -E '^(eco|spares|8_eco):' $(ECO_SLICE_DIR)/8_eco.log || true

$(ECO_SLICE_DIR)/9_final.odb: $(ECO_SLICE_DIR)/9_final.digest
	@$(call run_eco_stage,rto_slice,$(ECO_SLICE_DIR),final,9_final)
	@grep -E '^9_final:' $(ECO_SLICE_DIR)/9_final.log || true

$(ECO_SLICE_DIR)/rto_slice.gds: $(ECO_SLICE_DIR)/9_final.odb flow/gds.py
	$(call stream_gds,$(ECO_SLICE_DIR)/9_final.def,$@,,)

ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/rto_slice.lef $(foreach corner,SS TT FF,$(ECO_SLICE_DIR)/rto_slice_$(corner).lib)

$(ECO_SLICE_VIEWS) &: $(ECO_SLICE_DIR)/views.digest
	@$(call run_eco_stage,rto_slice,$(ECO_SLICE_DIR),abstract,views_SS,CORNER=SS)
	@$(call run_eco_stage,rto_slice,$(ECO_SLICE_DIR),abstract,views_TT,CORNER=TT)
	@$(call run_eco_stage,rto_slice,$(ECO_SLICE_DIR),abstract,views_FF,CORNER=FF)

eco-slice: $(ECO_SLICE_DIR)/rto_slice.gds $(ECO_SLICE_VIEWS)

.PHONY: eco-src eco-slice

# Top: the synthesized patch on the 1.0 database, then spare cells
ECO_ENGINE_SYNTH := $(SYNTH_DIR)/rto_engine_eco/synth.v
ECO_ENGINE_PATCH := $(ECO_ENGINE_DIR)/patch.tcl

$(ECO_ENGINE_PATCH): $(SYNTH_DIR)/rto_engine/synth.v $(ECO_ENGINE_SYNTH) flow/eco_patch.py
	mkdir -p $(@D)
	python3 flow/eco_patch.py $(SYNTH_DIR)/rto_engine/synth.v $(ECO_ENGINE_SYNTH) $@

$(ECO_ENGINE_DIR)/8_eco.digest: flow/eco_rto_engine.tcl flow/spares.tcl flow/scan_trace.tcl flow/rto_engine.cfg.tcl \
    $(FLOW_COMMON) constraints/rto_engine.sdc constraints/rto_engine.func.sdc $(ENGINE_DIR)/9_final.odb \
    $(ECO_ENGINE_PATCH) $(ECO_SLICE_VIEWS)
$(ECO_ENGINE_DIR)/9_final.digest: flow/final.tcl flow/rto_engine.cfg.tcl $(FLOW_COMMON) constraints/rto_engine.sdc \
    constraints/rto_engine.func.sdc $(ECO_ENGINE_DIR)/8_eco.odb $(ECO_SLICE_VIEWS)
$(ECO_ENGINE_DIR)/views.digest: flow/abstract.tcl flow/rto_engine.cfg.tcl $(FLOW_COMMON) constraints/rto_engine.sdc \
    constraints/rto_engine.views.sdc $(ECO_ENGINE_DIR)/9_final.odb $(ECO_SLICE_VIEWS)

$(ECO_ENGINE_DIR)/8_eco.odb: $(ECO_ENGINE_DIR)/8_eco.digest
	@$(call run_eco_stage,rto_engine,$(ECO_ENGINE_DIR),eco_rto_engine,8_eco,START_DB=$(ENGINE_DIR)/9_final.odb \
	    ECO_PATCH=$(ECO_ENGINE_PATCH))
	@grep -E '^(eco|spares|8_eco(_placed)?):' $(ECO_ENGINE_DIR)/8_eco.log || true

$(ECO_ENGINE_DIR)/9_final.odb: $(ECO_ENGINE_DIR)/9_final.digest
	@$(call run_eco_stage,rto_engine,$(ECO_ENGINE_DIR),final,9_final)
	@grep -E '^9_final:' $(ECO_ENGINE_DIR)/9_final.log || true

$(ECO_ENGINE_DIR)/rto_engine.gds: $(ECO_ENGINE_DIR)/9_final.odb $(ECO_SLICE_DIR)/rto_slice.gds flow/gds.py
	$(call stream_gds,$(ECO_ENGINE_DIR)/9_final.def,$@,$(ECO_SLICE_DIR)/rto_slice.lef,$(ECO_SLICE_DIR)/rto_slice.gds)

ECO_ENGINE_VIEWS := $(ECO_ENGINE_DIR)/rto_engine.lef $(foreach corner,SS TT FF,$(ECO_ENGINE_DIR)/rto_engine_$(corner).lib)

$(ECO_ENGINE_VIEWS) &: $(ECO_ENGINE_DIR)/views.digest
	@$(call run_eco_stage,rto_engine,$(ECO_ENGINE_DIR),abstract,views_SS,CORNER=SS)
	@$(call run_eco_stage,rto_engine,$(ECO_ENGINE_DIR),abstract,views_TT,CORNER=TT)
	@$(call run_eco_stage,rto_engine,$(ECO_ENGINE_DIR),abstract,views_FF,CORNER=FF)

eco-engine: $(ECO_ENGINE_DIR)/rto_engine.gds

eco-engine-views: $(ECO_ENGINE_VIEWS)

eco-layout: eco-slice eco-engine

.PHONY: eco-engine eco-engine-views eco-layout

# Sign-off of release 1.1
# The same steps as release 1.0 on the ECO layouts: the sign-off command on the slice and then on the engine, flat
# timing across both levels, and the project's own checks with the spare check among them.
ECO_CHECK_SETTINGS = CHECK_STAGE=9_final SLICE_DIR=$(ECO_SLICE_DIR) ENGINE_DIR=$(ECO_ENGINE_DIR) \
    CHECKS_DIR=build/checks_eco ENGINE_FILES="$(addprefix $(ECO_SRC)/,$(ENGINE_NAMES))" \
    IR_SPLIT_REPORTS="build/signoff/rto_slice-eco/report.json build/signoff/rto_engine-eco/report.json" \
    OWN_CHECKS="$(OWN_CHECKS) check-spares check-spares-bad"

signoff-slice-eco: eco-src
	signoff run signoff/rto_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-engine-eco: eco-src
	signoff run signoff/rto_engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_eco FLAT_ENGINE_BUILD=$(ECO_ENGINE_DIR) \
	    FLAT_SLICE_BUILD=$(ECO_SLICE_DIR)

signoff-own-eco: eco-src
	$(MAKE) --no-print-directory check-own $(ECO_CHECK_SETTINGS)

# Continuous integration of the patched sources
ci-signoff-slice-eco: eco-src
	signoff run signoff/rto_slice_eco.toml --only lock,design,bench

ci-signoff-engine-eco: eco-src
	signoff run signoff/rto_engine_eco.toml --only lock,design,bench -j 12

.PHONY: signoff-slice-eco signoff-engine-eco flat-timing-eco signoff-own-eco ci-signoff-slice-eco ci-signoff-engine-eco

# Picture of the top's ECO, with the telemetry's cells in green and the spare groups in yellow
doc/images/rto_engine_eco_cells.png: $(ECO_ENGINE_DIR)/9_final.odb $(ECO_SLICE_DIR)/rto_slice.lef flow/image_eco.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_ENGINE_DIR)/9_final.def IMAGE_LEFS=$(ECO_SLICE_DIR)/rto_slice.lef \
	    IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 openroad -no_splash -exit flow/image_eco.tcl > $(ECO_ENGINE_DIR)/image_eco.log 2>&1 \
	    || { tail $(ECO_ENGINE_DIR)/image_eco.log; exit 1; }

images-eco: doc/images/rto_engine_eco_cells.png

.PHONY: images-eco
