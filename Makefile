# Imperatriz-RTO: synthesis, layout stages, checks and pictures

include tools/tools.mk
include mk/sources.mk
include mk/bist_log.mk
include mk/slice_bench.mk
include mk/model.mk
include mk/checks.mk
include mk/flat.mk
include mk/power.mk
include mk/timing_report.mk

PNR_THREADS ?= 8
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -exit
ifeq ($(RELEASE),1.4)
PNR_DIR := build/pnr14
else ifeq ($(RELEASE),1.3)
PNR_DIR := build/pnr13
else ifeq ($(RELEASE),1.2)
PNR_DIR := build/pnr12
else
PNR_DIR := build/pnr
endif
# Release 1.2's top is laid out on release 1.1's slice, which make builds outside RELEASE=1.2 (mk/eco.mk)
ifeq ($(RELEASE),1.2)
SLICE_DIR := build/pnr/rto_slice_eco
else
SLICE_DIR := $(PNR_DIR)/rto_slice
endif
ENGINE_DIR := $(PNR_DIR)/rto_engine

# The top is synthesized and laid out against the slice's own views
SLICE_LIB := $(SLICE_DIR)/rto_slice_SS.lib
SLICE_LEF := $(SLICE_DIR)/rto_slice.lef
SLICE_VIEWS := $(SLICE_LEF) $(foreach corner,SS TT FF,$(SLICE_DIR)/rto_slice_$(corner).lib)
$(SYNTH_DIR)/rto_engine/synth.v: $(SLICE_LIB)

FLOW_COMMON := flow/kit.tcl flow/chip.cfg.tcl
ifeq ($(RELEASE),1.3)
FLOW_COMMON += flow/r13.cfg.tcl
endif
ifeq ($(RELEASE),1.4)
FLOW_COMMON += flow/r13.cfg.tcl flow/r14.cfg.tcl
endif

# Function-mode constraints of each level; the flow reads the other modes beside them
# Release 1.4 runs at 833 ps, from constraints of its own (SDC_BASE), and each level's func file reads its SDC_BASE.
ifeq ($(RELEASE),1.4)
SDC_NAME_rto_slice := rto_slice_r14
SDC_NAME_rto_engine := rto_engine_r14
SDC_BASE_rto_slice := rto_slice_r14
SDC_BASE_rto_engine := rto_engine_r14
else ifeq ($(RELEASE),1.3)
SDC_NAME_rto_slice := rto_slice
SDC_NAME_rto_engine := rto_engine_r13
SDC_BASE_rto_slice := rto_slice
SDC_BASE_rto_engine := rto_engine
else
SDC_NAME_rto_slice := rto_slice
SDC_NAME_rto_engine := rto_engine
SDC_BASE_rto_slice := rto_slice
SDC_BASE_rto_engine := rto_engine
endif
level_sdc = constraints/$(SDC_NAME_$(1)).func.sdc
level_sdc_base = constraints/$(SDC_BASE_$(1)).sdc
$(SYNTH_DIR)/rto_engine/synth.v: $(call level_sdc,rto_engine) $(call level_sdc_base,rto_engine)
$(SYNTH_DIR)/rto_slice/synth.v: $(call level_sdc,rto_slice) $(call level_sdc_base,rto_slice)

# Stage inputs
# A stage reruns when the digest of its inputs changes, and the digest file is only rewritten when it does, so
# touching a file without changing it, or rerunning an earlier stage to the same result, reruns nothing.
%.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define level_inputs
$(PNR_DIR)/$(1)/1_floorplan.digest: flow/floorplan.tcl flow/floorplan_$(1).tcl flow/$(1).cfg.tcl $(FLOW_COMMON) \
    $(SYNTH_DIR)/$(1)/synth.v $(MACRO_LIBS) $(2)
$(PNR_DIR)/$(1)/2_scan_swap.digest: flow/scan_swap.tcl flow/$(1).cfg.tcl $(FLOW_COMMON) $(PNR_DIR)/$(1)/1_floorplan.odb
$(PNR_DIR)/$(1)/3_pdn.digest: flow/pdn.tcl flow/pdn_$(1).tcl flow/$(1).cfg.tcl $(FLOW_COMMON) \
    $(PNR_DIR)/$(1)/2_scan_swap.odb
$(PNR_DIR)/$(1)/4_place.digest: flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/$(1).cfg.tcl $(FLOW_COMMON) \
    $(call level_sdc_base,$(1)) $(call level_sdc,$(1)) $(PNR_DIR)/$(1)/3_pdn.odb $(2)
$(PNR_DIR)/$(1)/5_cts.digest: flow/cts.tcl flow/clock_trunk.tcl flow/scan_trace.tcl flow/$(1).cfg.tcl $(FLOW_COMMON) $(call level_sdc_base,$(1)) \
    $(call level_sdc,$(1)) $(PNR_DIR)/$(1)/4_place.odb $(2)
$(PNR_DIR)/$(1)/6_groute.digest: flow/groute.tcl flow/$(1).cfg.tcl $(FLOW_COMMON) $(call level_sdc_base,$(1)) \
    $(call level_sdc,$(1)) $(PNR_DIR)/$(1)/5_cts.odb $(2)
$(PNR_DIR)/$(1)/7_route.digest: flow/route.tcl flow/$(1).cfg.tcl $(FLOW_COMMON) $(call level_sdc_base,$(1)) \
    $(call level_sdc,$(1)) $(PNR_DIR)/$(1)/6_groute.odb $(2)
$(PNR_DIR)/$(1)/8_eco.digest: flow/eco.tcl flow/port_balance.tcl flow/feedthrough.tcl flow/capture_delay.tcl $(ECO_ROUTED_HOOK) flow/$(1).cfg.tcl $(FLOW_COMMON) $(call level_sdc_base,$(1)) \
    $(call level_sdc,$(1)) $(PNR_DIR)/$(1)/7_route.odb $(2)
$(PNR_DIR)/$(1)/9_final.digest: flow/final.tcl flow/$(1).cfg.tcl $(FLOW_COMMON) $(call level_sdc_base,$(1)) \
    $(call level_sdc,$(1)) $(PNR_DIR)/$(1)/8_eco.odb $(2)
endef
$(eval $(call level_inputs,rto_slice,))
$(eval $(call level_inputs,rto_engine,$(SLICE_VIEWS)))
$(SLICE_DIR)/views.digest: flow/abstract.tcl flow/rto_slice.cfg.tcl $(FLOW_COMMON) $(call level_sdc_base,rto_slice) \
    constraints/$(SDC_NAME_rto_slice).views.sdc $(SLICE_DIR)/9_final.odb
$(ENGINE_DIR)/views.digest: flow/abstract.tcl flow/rto_engine.cfg.tcl $(FLOW_COMMON) $(call level_sdc_base,rto_engine) \
    constraints/$(SDC_NAME_rto_engine).views.sdc $(ENGINE_DIR)/9_final.odb $(SLICE_VIEWS)

# One stage of one level, with its log and run time
run_stage = \
	start=$$(date +%s); \
	$(4) FLOW_RELEASE=$(or $(RELEASE),1.0) DESIGN=$(1) BUILD_DIR=$(PNR_DIR)/$(1) VIEWS_DIR=$(SYNTH_DIR)/macros NETLIST=$(SYNTH_DIR)/$(1)/synth.v \
	SDC=$(call level_sdc,$(1)) SLICE_VIEWS=$(SLICE_DIR) ECO_ROUTED_HOOK=$(ECO_ROUTED_HOOK) \
	$(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/$(1)/$(3).log 2>&1 || { tail -20 $(PNR_DIR)/$(1)/$(3).log; exit 1; }; \
	echo "$(1) $(3): $$(( $$(date +%s) - start )) s" | tee -a $(PNR_DIR)/$(1)/times.txt

$(PNR_DIR)/%/1_floorplan.odb: $(PNR_DIR)/%/1_floorplan.digest
	@$(call run_stage,$*,floorplan,1_floorplan)

$(PNR_DIR)/%/2_scan_swap.odb: $(PNR_DIR)/%/2_scan_swap.digest
	@$(call run_stage,$*,scan_swap,2_scan_swap)

$(PNR_DIR)/%/3_pdn.odb: $(PNR_DIR)/%/3_pdn.digest
	@$(call run_stage,$*,pdn,3_pdn)

$(PNR_DIR)/%/4_place.odb: $(PNR_DIR)/%/4_place.digest
	@$(call run_stage,$*,place,4_place)
	@grep -E '^4_place(_groute)?:' $(PNR_DIR)/$*/4_place.log || true

$(PNR_DIR)/%/5_cts.odb: $(PNR_DIR)/%/5_cts.digest
	@$(call run_stage,$*,cts,5_cts)
	@grep -E '^(cts|5_cts(_tree)?):' $(PNR_DIR)/$*/5_cts.log || true

$(PNR_DIR)/%/6_groute.odb: $(PNR_DIR)/%/6_groute.digest
	@$(call run_stage,$*,groute,6_groute)
	@grep -E '^(6_groute(_first)?:|\[INFO GRT-90(10|11)\])' $(PNR_DIR)/$*/6_groute.log || true

$(PNR_DIR)/%/7_route.odb: $(PNR_DIR)/%/7_route.digest
	@$(call run_stage,$*,route,7_route)
	@grep -E '^7_route:' $(PNR_DIR)/$*/7_route.log || true

$(PNR_DIR)/%/8_eco.odb: $(PNR_DIR)/%/8_eco.digest
	@$(call run_stage,$*,eco,8_eco)
	@grep -E '^(eco|8_eco(_before)?):' $(PNR_DIR)/$*/8_eco.log || true

$(PNR_DIR)/%/9_final.odb: $(PNR_DIR)/%/9_final.digest
	@$(call run_stage,$*,final,9_final)
	@grep -E '^9_final:' $(PNR_DIR)/$*/9_final.log || true

# GDS: the level's DEF with the kit's cell layouts, and the slice's below the engine. The fakeregfile layouts are
# empty stubs, so those cells stay empty.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*

define stream_gds
	klayout -zz -r flow/gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd layout_def=$(1) -rd lefs="$(KIT_LEFS) $(3)" \
	    -rd gds="$(KIT_GDS) $(4)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$(2) > $(2:.gds=.log) 2>&1 \
	    || { tail -5 $(2:.gds=.log); exit 1; }
	@tail -1 $(2:.gds=.log) | cut -c1-200
endef

ifneq ($(RELEASE),1.2)
$(SLICE_DIR)/rto_slice.gds: $(SLICE_DIR)/9_final.odb flow/gds.py
	$(call stream_gds,$(SLICE_DIR)/9_final.def,$@,,)
endif

# Each corner's view in a session of its own
$(ENGINE_DIR)/rto_engine.gds: $(ENGINE_DIR)/9_final.odb $(SLICE_DIR)/rto_slice.gds flow/gds.py
	$(call stream_gds,$(ENGINE_DIR)/9_final.def,$@,$(SLICE_LEF),$(SLICE_DIR)/rto_slice.gds)

ifneq ($(RELEASE),1.2)
$(SLICE_VIEWS) &: $(SLICE_DIR)/views.digest
	@$(call run_stage,rto_slice,abstract,views_SS,CORNER=SS)
	@$(call run_stage,rto_slice,abstract,views_TT,CORNER=TT)
	@$(call run_stage,rto_slice,abstract,views_FF,CORNER=FF)
endif

ENGINE_VIEWS := $(ENGINE_DIR)/rto_engine.lef $(foreach corner,SS TT FF,$(ENGINE_DIR)/rto_engine_$(corner).lib)

$(ENGINE_VIEWS) &: $(ENGINE_DIR)/views.digest
	@$(call run_stage,rto_engine,abstract,views_SS,CORNER=SS)
	@$(call run_stage,rto_engine,abstract,views_TT,CORNER=TT)
	@$(call run_stage,rto_engine,abstract,views_FF,CORNER=FF)

# Level targets
slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-scan: $(SLICE_DIR)/2_scan_swap.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-place: $(SLICE_DIR)/4_place.odb
slice-cts: $(SLICE_DIR)/5_cts.odb
slice-groute: $(SLICE_DIR)/6_groute.odb
slice-route: $(SLICE_DIR)/7_route.odb
slice-eco: $(SLICE_DIR)/8_eco.odb
slice-final: $(SLICE_DIR)/9_final.odb
slice-gds: $(SLICE_DIR)/rto_slice.gds
slice-views: $(SLICE_VIEWS)
engine-floorplan: $(ENGINE_DIR)/1_floorplan.odb
engine-scan: $(ENGINE_DIR)/2_scan_swap.odb
engine-pdn: $(ENGINE_DIR)/3_pdn.odb
engine-place: $(ENGINE_DIR)/4_place.odb
engine-cts: $(ENGINE_DIR)/5_cts.odb
engine-groute: $(ENGINE_DIR)/6_groute.odb
engine-route: $(ENGINE_DIR)/7_route.odb
engine-eco: $(ENGINE_DIR)/8_eco.odb
engine-final: $(ENGINE_DIR)/9_final.odb
engine-gds: $(ENGINE_DIR)/rto_engine.gds
engine-views: $(ENGINE_VIEWS)
place: slice-place engine-place
layout: slice-gds slice-views engine-gds

# Floorplan and scan check
# The bad case edits the placed slice before the check and must make it fail on each item that it breaks.
CHECK_RUN = $(PNR_RUN) scripts/check_floorplan.tcl
check_env = DESIGN=$(1) BUILD_DIR=$(PNR_DIR)/$(1) VIEWS_DIR=$(SYNTH_DIR)/macros NETLIST=$(SYNTH_DIR)/$(1)/synth.v \
	SDC=$(call level_sdc,$(1)) SLICE_VIEWS=$(SLICE_DIR)

# A failed item stands as a miss, and the check passes, only where signoff/pending lists it under
# check-floorplan-RELEASE-LEVEL-ITEM (for example check-floorplan-1.4-rto_slice-utilization) with its reason. A run
# that stops, or that gives no summary line, fails.
floorplan_level = \
	$(call check_env,$(1)) $(CHECK_RUN) > $(PNR_DIR)/$(1)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(FAIL|check_floorplan)' $(PNR_DIR)/$(1)/check_floorplan.log; \
	grep -q '^check_floorplan: $(1), [0-9]* passed, [0-9]* failed' $(PNR_DIR)/$(1)/check_floorplan.log \
	    || { tail -3 $(PNR_DIR)/$(1)/check_floorplan.log; echo "check-floorplan: $(1) gave no summary"; exit 1; }; \
	if [ $$status -ne 0 ]; then \
	    for item in $$(sed -n 's/^FAIL \([a-z]*\) .*/\1/p' $(PNR_DIR)/$(1)/check_floorplan.log); do \
	        key="check-floorplan-$(or $(RELEASE),1.0)-$(1)-$$item"; \
	        grep -q "^$$key " signoff/pending || { echo "check-floorplan: $(1) fails $$item"; exit 1; }; \
	        echo "check-floorplan: $(1) misses $$item, listed in signoff/pending as $$key"; \
	    done; \
	fi

check-floorplan: $(SLICE_DIR)/4_place.odb $(ENGINE_DIR)/4_place.odb
	@$(call floorplan_level,rto_slice)
	@$(call floorplan_level,rto_engine)

check-floorplan-bad: $(SLICE_DIR)/4_place.odb $(ENGINE_DIR)/4_place.odb
	$(call check_env,rto_slice) CHECK_CASE=tests/cases/floorplan_bad.tcl $(CHECK_RUN) \
	    > $(SLICE_DIR)/check_floorplan_bad.log 2>&1; test $$? -ne 0
	@grep -E '^(FAIL|check_floorplan)' $(SLICE_DIR)/check_floorplan_bad.log
	@for item in $$(cat tests/cases/floorplan_bad.expected); do \
	    grep -q "^FAIL $$item" $(SLICE_DIR)/check_floorplan_bad.log || { echo "check-floorplan-bad: $$item was not caught"; exit 1; }; \
	done
	$(call check_env,rto_engine) CHECK_CASE=tests/cases/floorplan_bad_engine.tcl $(CHECK_RUN) \
	    > $(ENGINE_DIR)/check_floorplan_bad.log 2>&1; test $$? -ne 0
	@grep -E '^(FAIL|check_floorplan)' $(ENGINE_DIR)/check_floorplan_bad.log
	@for item in $$(cat tests/cases/floorplan_bad_engine.expected); do \
	    grep -q "^FAIL $$item" $(ENGINE_DIR)/check_floorplan_bad.log || { echo "check-floorplan-bad: $$item was not caught"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the bad cases failed as expected"

# Pictures
# The router's reader can't read the layout database, so OpenROAD draws them from the DEF, off screen. One routed
# picture per level, drawn coarse enough (um per pixel) to keep each file near 100 KB.
IMAGES := doc/images/rto_slice_routed.png doc/images/rto_engine_routed.png

doc/images/rto_slice_routed.png: $(SLICE_DIR)/9_final.odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_DIR)/9_final.def IMAGE_LEFS= IMAGE_PNG=$@ IMAGE_RESOLUTION=0.35 \
	    openroad -no_splash -exit flow/image.tcl > $(SLICE_DIR)/image_routed.log 2>&1 \
	    || { tail $(SLICE_DIR)/image_routed.log; exit 1; }

doc/images/rto_engine_routed.png: $(ENGINE_DIR)/9_final.odb $(SLICE_LEF) flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ENGINE_DIR)/9_final.def IMAGE_LEFS=$(SLICE_LEF) IMAGE_PNG=$@ \
	    IMAGE_RESOLUTION=1.0 openroad -no_splash -exit flow/image.tcl > $(ENGINE_DIR)/image_routed.log 2>&1 \
	    || { tail $(ENGINE_DIR)/image_routed.log; exit 1; }

images: $(IMAGES)

# Sign-off configurations of the release that the layout stages build
ifeq ($(RELEASE),1.4)
SLICE_CONFIG := signoff/rto_slice_r14.toml
ENGINE_CONFIG := signoff/rto_engine_r14.toml
else ifeq ($(RELEASE),1.3)
SLICE_CONFIG := signoff/rto_slice_r13.toml
ENGINE_CONFIG := signoff/rto_engine_r13.toml
else
SLICE_CONFIG := signoff/rto_slice.toml
ENGINE_CONFIG := signoff/rto_engine.toml
endif

# Early sign-off on the placed layouts
early-slice: $(SLICE_DIR)/4_place.odb
	signoff run $(SLICE_CONFIG) --early $(SLICE_DIR)/4_place.def

early-engine: $(ENGINE_DIR)/4_place.odb
	signoff run $(ENGINE_CONFIG) --early $(ENGINE_DIR)/4_place.def

# Continuous integration
# Each step runs even when an earlier one failed, so that a run shows every miss; the target fails if any did.
# Layout comes first, since the engine's configuration reads the slice's views. CI checks the design under work,
# release 1.4 (mk/r14.mk), and of the released designs release 1.3's lock, design and bench checks and the mend runs
# of releases 1.0 to 1.3 (mk/mends.mk), to keep within the time; make signoff rebuilds and signs off them all.
CI_STEPS := r14-ci-place r14-ci-equiv r14-ci-signoff-slice r14-ci-signoff-engine r14-ci-early-slice \
    r14-ci-early-engine r14-ci-check r14-bench-slice bench-r14-mends bench-r14-faults ci-signoff-engine-r13 \
    bench-mends bench-unmended

# From release 1.4 the slice's own draw of mutants runs too, since an RTL patch can move either draw.
ifeq ($(RELEASE),1.4)
CI_SLICE_CHECKS := lock,design,bench,mutants -j 12
else
CI_SLICE_CHECKS := lock,design,bench
endif

ci-signoff-slice: $(SOURCE_ROOT)applied
	signoff run $(SLICE_CONFIG) --only $(CI_SLICE_CHECKS)

# The engine's bench covers the slices where they stand, so its coverage and mutants take in the modules of both
# levels. Coverage joined at the RTL freeze.
ci-signoff-engine: $(SOURCE_ROOT)applied
	signoff run $(ENGINE_CONFIG) --only lock,design,bench,coverage,mutants -j 12

ci-place: slice-place engine-place

# The placed netlist carries the stitched chains; tools.mk proves it against the RTL with scan_en held low
PLACED_SLICE_NETLIST := $(SLICE_DIR)/4_place.v

ci-equiv: slice-place
	$(MAKE) --no-print-directory equiv-slice-placed PLACED_SLICE_NETLIST=$(PLACED_SLICE_NETLIST)

ci-early-slice: early-slice

ci-early-engine: early-engine

ci-check: check-floorplan check-floorplan-bad

ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed steps:$$failed"; fi; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

# Sign-off
# Rebuilds both levels of release 1.0 to GDS, runs the sign-off command on the slice and then on the engine (whose
# levels check reads the slice's report), flat timing across both levels, and the project's own checks on the final
# layouts, and then the same for release 1.1 on the ECO layouts (mk/eco.mk), release 1.2 on its top (mk/eco2.mk),
# whose slice is release 1.1's, release 1.3 on its new layouts of both levels (mk/r13.mk), and release 1.4 on its
# layouts at 833 ps (mk/r14.mk). It runs outside CI, and each step runs even when an earlier one failed.
SIGNOFF_STEPS := layout signoff-slice signoff-engine flat-timing signoff-own \
    eco-layout signoff-slice-eco signoff-engine-eco flat-timing-eco signoff-own-eco \
    eco2-layout signoff-engine-eco2 flat-timing-eco2 signoff-own-eco2
# Cores for the sign-off command, pinned so that runs repeat; SIGNOFF_ARGS=--record writes a run's figures to
# runs/signoff.csv, and without it the record check holds the figures to those already there
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

signoff-slice: r10-src
	signoff run signoff/rto_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-engine: r10-src
	signoff run signoff/rto_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-own:
	$(MAKE) --no-print-directory check-own CHECK_STAGE=9_final

signoff:
	@passed=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps:$$failed"; fi; \
	echo "signoff: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

# Hand-off views, maps, port budgets and BIST log
include mk/handoff.mk

# Release 1.1 engineering changes
include mk/eco.mk
include mk/spares.mk
include mk/bench_eco.mk

# Release 1.2: a new top over release 1.1's slice
include mk/eco2.mk
include mk/bench_eco2.mk

# Release 1.3: power recovery on a new layout of both levels
include mk/r13.mk
include mk/r13_proofs.mk

# Release 1.4: the 1.2 GHz grade on a new layout of both levels
include mk/r14.mk

# Mend runs of releases 1.0 to 1.3
include mk/mends.mk

FORCE:

.PHONY: FORCE slice-floorplan slice-scan slice-pdn slice-place slice-cts slice-groute slice-route slice-eco \
    slice-final slice-gds slice-views engine-floorplan engine-scan engine-pdn engine-place engine-cts engine-groute \
    engine-route engine-eco engine-final engine-gds engine-views place layout check-floorplan check-floorplan-bad images early-slice early-engine ci $(CI_STEPS) signoff handoff $(SIGNOFF_STEPS)
.PRECIOUS: %.digest $(PNR_DIR)/%.odb
