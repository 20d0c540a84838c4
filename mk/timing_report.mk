# Endpoint timing of both levels and of the flat design, by path class, from existing builds

TIMING_DIR ?= build/timing
TIMING_SLICE_BUILD ?= build/pnr13/rto_slice
TIMING_ENGINE_BUILD ?= build/pnr13/rto_engine
# The placed top, where the routed one comes from ECO stages in a folder of their own (release 1.4)
TIMING_ENGINE_PLACE_BUILD ?= $(TIMING_ENGINE_BUILD)
TIMING_SLICE_SDC ?= rto_slice_r14
TIMING_ENGINE_SDC ?= rto_engine_r14
TIMING_SYNTH_DIR ?= build/synth13
TIMING_THREADS ?= 4

TIMING_MACRO_LIBS = $(TIMING_SYNTH_DIR)/macros/fakeregfile_128x64.lib $(TIMING_SYNTH_DIR)/macros/fakeregfile_64x64.lib
TIMING_SCRIPTS := scripts/timing

# Runs: level, stage, mode and corner
# Routed layouts in every mode at both corners, and the slow corner of function mode as synthesis and placement saw it
TIMING_ROUTED := $(foreach level,slice engine flat,$(foreach mode,func bist shift,$(foreach corner,SS FF,\
    $(level)_routed_$(mode)_$(corner))))
TIMING_EARLY := $(foreach level,slice engine,$(level)_synth_func_SS $(level)_place_func_SS)
TIMING_RUNS := $(TIMING_ROUTED) $(TIMING_EARLY)

# Inputs by level and stage
timing_top_slice := rto_slice
timing_top_engine := rto_engine
timing_top_flat := rto_engine
timing_sdc_slice = $(TIMING_SLICE_SDC)
timing_sdc_engine = $(TIMING_ENGINE_SDC)
timing_sdc_flat = $(TIMING_ENGINE_SDC)
timing_build_slice = $(TIMING_SLICE_BUILD)
timing_build_engine = $(TIMING_ENGINE_BUILD)
timing_build_flat = $(TIMING_ENGINE_BUILD)
timing_place_build_slice = $(TIMING_SLICE_BUILD)
timing_place_build_engine = $(TIMING_ENGINE_PLACE_BUILD)

# $(call timing_env,LEVEL,STAGE,MODE,CORNER)
timing_env = TIMING_LEVEL=$(1) TIMING_STAGE=$(2) TIMING_MODE=$(3) TIMING_CORNER=$(4) TIMING_TOP=$(timing_top_$(1)) \
    TIMING_SDC=constraints/$(timing_sdc_$(1)).$(3).sdc MACRO_LIBS="$(TIMING_MACRO_LIBS)" \
    SLICE_LIB=$(TIMING_SLICE_BUILD)/rto_slice_$(4).lib \
    $(if $(filter routed,$(2)),TIMING_NETLIST=$(timing_build_$(1))/9_final.v TIMING_SPEF=$(timing_build_$(1))/9_final.spef) \
    $(if $(filter synth,$(2)),TIMING_NETLIST=$(TIMING_SYNTH_DIR)/$(timing_top_$(1))/synth.v) \
    $(if $(filter place,$(2)),TIMING_DB=$(timing_place_build_$(1))/4_place.odb) \
    $(if $(filter flat,$(1)),SLICE_NETLIST=$(TIMING_SLICE_BUILD)/9_final.v SLICE_SPEF=$(TIMING_SLICE_BUILD)/9_final.spef)

# Layouts, netlists and views read
# They are no prerequisites, so that the report never starts synthesis or a layout stage. Their digest, rewritten
# only when a content or a path changes, reruns the timing instead, and a missing file fails it.
TIMING_SOURCES = $(TIMING_MACRO_LIBS) $(foreach corner,SS FF,$(TIMING_SLICE_BUILD)/rto_slice_$(corner).lib) \
    $(foreach build,$(TIMING_SLICE_BUILD) $(TIMING_ENGINE_BUILD),$(build)/9_final.v $(build)/9_final.spef) \
    $(foreach build,$(TIMING_SLICE_BUILD) $(TIMING_ENGINE_PLACE_BUILD),$(build)/4_place.odb) \
    $(TIMING_SYNTH_DIR)/rto_slice/synth.v $(TIMING_SYNTH_DIR)/rto_engine/synth.v
TIMING_CONSTRAINTS = constraints/$(TIMING_SLICE_SDC).sdc constraints/$(TIMING_ENGINE_SDC).sdc \
    $(foreach mode,func bist shift,constraints/$(TIMING_SLICE_SDC).$(mode).sdc constraints/$(TIMING_ENGINE_SDC).$(mode).sdc)

$(TIMING_DIR)/inputs.digest: timing-inputs-changed
	mkdir -p $(@D)
	sha256sum $(TIMING_SOURCES) > $@.new || { rm -f $@.new; echo "timing-report: missing inputs"; exit 1; }
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One run, one corner loaded
$(TIMING_DIR)/runs/%.ends: $(TIMING_DIR)/inputs.digest $(TIMING_CONSTRAINTS) $(TIMING_SCRIPTS)/endpoints.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call timing_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(word 4,$(subst _, ,$*))) \
	TIMING_OUT=$@.new $(PNR) -threads $(TIMING_THREADS) -exit $(TIMING_SCRIPTS)/endpoints.tcl > $(@:.ends=.log) 2>&1 \
	    || { tail -5 $(@:.ends=.log); echo "$*: the timer stopped"; exit 1; }
	mv $@.new $@
	mv $@.paths $(@:.ends=.paths)

TIMING_ENDS = $(addprefix $(TIMING_DIR)/runs/,$(addsuffix .ends,$(TIMING_RUNS)))

$(TIMING_DIR)/report.txt: $(TIMING_ENDS) $(TIMING_SCRIPTS)/report.py
	python3 $(TIMING_SCRIPTS)/report.py --out $(TIMING_DIR) $(TIMING_ENDS)

timing-report: $(TIMING_DIR)/report.txt
	@sed -n '/^run /,/^$$/p' $<

timing-report-1.3-at-833:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-report TIMING_DIR=build/timing13_833 TIMING_SLICE_BUILD=build/pnr13/rto_slice \
	    TIMING_ENGINE_BUILD=build/pnr13/rto_engine TIMING_SLICE_SDC=rto_slice_r14 TIMING_ENGINE_SDC=rto_engine_r14 \
	    TIMING_SYNTH_DIR=build/synth13

# Release 1.4's final layouts, timed the same way
timing-report-1.4:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-report TIMING_DIR=build/timing14 TIMING_SLICE_BUILD=build/pnr14/rto_slice \
	    TIMING_ENGINE_BUILD=build/pnr14/rto_engine_drain TIMING_ENGINE_PLACE_BUILD=build/pnr14/rto_engine \
	    TIMING_SLICE_SDC=rto_slice_r14 TIMING_ENGINE_SDC=rto_engine_r14 TIMING_SYNTH_DIR=build/synth14

# Bad inputs
# A run's file cut before its hold section, and one with a line that the report cannot read, must both be refused.
TIMING_CASES := tests/cases/timing

timing-report-bad:
	@$(call expect_failure,python3 $(TIMING_SCRIPTS)/report.py --out $(TIMING_DIR)/bad $(TIMING_CASES)/cut_section.ends,no endpoints hold section)
	@$(call expect_failure,python3 $(TIMING_SCRIPTS)/report.py --out $(TIMING_DIR)/bad $(TIMING_CASES)/bad_line.ends,unparsed line)
	@echo "timing-report-bad: both bad inputs failed as expected"

.PHONY: timing-report timing-report-1.3-at-833 timing-report-1.4 timing-report-bad timing-inputs-changed
