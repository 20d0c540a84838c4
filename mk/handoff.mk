# Hand-off of both levels: views, macro, chain and register maps, port budgets, insertion delays, spare cells and
# the BIST log

# Release 1.4 comes from its layouts of both levels at 833 ps, with the top's metal-only change, and patched sources
# (mk/r14.mk), 1.3 from its new layouts of both levels and patched sources (mk/r13.mk), 1.2 from its new top
# layout and its patched sources (mk/eco2.mk) over release 1.1's slice, 1.1 from the ECO layouts and patched sources
# (mk/eco.mk), 1.0 from its layouts and mended sources. eco.mk, eco2.mk, r13.mk and r14.mk are read after this file, so their folders are taken in
# recipes and deferred assignments only.
HANDOFF_RELEASE ?= 1.4

# Synthesis and constraints of the layout sessions
# Release 1.3's top has constraints of its own, and release 1.4 has its own at both levels. HANDOFF_SDC_BASE names
# the constraints that every mode's file of the level reads.
HANDOFF_SYNTH := build/synth
HANDOFF_SDC_rto_slice := rto_slice
HANDOFF_SDC_rto_engine := rto_engine
HANDOFF_SDC_BASE_rto_slice := rto_slice
HANDOFF_SDC_BASE_rto_engine := rto_engine
HANDOFF_FLOW_RELEASE := 1.0

ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF_DIR := build/handoff
HANDOFF_SLICE = $(R14_SLICE_DIR)
HANDOFF_ENGINE = $(R14_DRAIN_DIR)
HANDOFF_LAYOUT ?= r14-all-layout r14-drain-views
HANDOFF_SOURCES := r14-src
HANDOFF_RTL = $(R14_SRC)/rtl
HANDOFF_BENCH := rto_engine_r14
HANDOFF_BENCH_SOURCES = bench and RTL of $(R14_SRC) with $(notdir $(ECO_PATCHES) $(ECO2_PATCHES) $(R13_PATCHES) \
    $(R14_PATCHES))
HANDOFF_SPARES_USED = $(R14_DRAIN_DIR)/spares_used.txt
HANDOFF_NO_SPARES :=
HANDOFF_SYNTH := build/synth14
HANDOFF_SDC_rto_slice := rto_slice_r14
HANDOFF_SDC_rto_engine := rto_engine_r14
HANDOFF_SDC_BASE_rto_slice := rto_slice_r14
HANDOFF_SDC_BASE_rto_engine := rto_engine_r14
HANDOFF_FLOW_RELEASE := 1.4
HANDOFF_SIGNOFF_rto_slice := rto_slice-r14
HANDOFF_SIGNOFF_rto_engine := rto_engine-r14
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_DIR := build/handoff_1.3
HANDOFF_SLICE = $(R13_SLICE_DIR)
HANDOFF_ENGINE = $(R13_ENGINE_DIR)
HANDOFF_LAYOUT ?= r13-all-layout r13-engine-views
HANDOFF_SOURCES := r13-src
HANDOFF_RTL = $(R13_SRC)/rtl
HANDOFF_BENCH := rto_engine_r13
HANDOFF_BENCH_SOURCES = bench and RTL of $(R13_SRC) with $(notdir $(ECO_PATCHES) $(ECO2_PATCHES) $(R13_PATCHES)) \
    and $(call mend_patches,1.3)
HANDOFF_SPARES_USED :=
HANDOFF_NO_SPARES :=
HANDOFF_SYNTH := build/synth13
HANDOFF_SDC_rto_engine := rto_engine_r13
HANDOFF_FLOW_RELEASE := 1.3
HANDOFF_SIGNOFF_rto_slice := rto_slice-r13
HANDOFF_SIGNOFF_rto_engine := rto_engine-r13
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_DIR := build/handoff_1.2
HANDOFF_SLICE = $(ECO_SLICE_DIR)
HANDOFF_ENGINE = $(ECO2_ENGINE_DIR)
HANDOFF_LAYOUT ?= eco2-layout eco2-engine-views
HANDOFF_SOURCES := eco2-src
HANDOFF_RTL = $(ECO2_SRC)/rtl
HANDOFF_BENCH := rto_engine_eco2
HANDOFF_BENCH_SOURCES = bench and RTL of $(ECO2_SRC) with $(notdir $(ECO_PATCHES) $(ECO2_PATCHES)) and $(call mend_patches,1.2)
HANDOFF_SPARES_USED :=
HANDOFF_NO_SPARES :=
HANDOFF_SYNTH_rto_engine := build/synth12
HANDOFF_FLOW_RELEASE := 1.2
# The new top places its spare groups with a scan flop on a chain, and the slice keeps release 1.1's plain flops
HANDOFF_SPARE_SCAN := --scan-levels rto_engine
HANDOFF_SIGNOFF_rto_slice := rto_slice-eco
HANDOFF_SIGNOFF_rto_engine := rto_engine-eco2
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_DIR := build/handoff_1.1
HANDOFF_SLICE = $(ECO_SLICE_DIR)
HANDOFF_ENGINE = $(ECO_ENGINE_DIR)
HANDOFF_LAYOUT ?= eco-layout eco-engine-views
HANDOFF_SOURCES := eco-src
HANDOFF_RTL = $(ECO_SRC)/rtl
HANDOFF_BENCH := rto_engine_eco
HANDOFF_BENCH_SOURCES = bench and RTL of $(ECO_SRC) with $(notdir $(ECO_PATCHES)) and $(call mend_patches,1.1)
HANDOFF_SPARES_USED :=
HANDOFF_NO_SPARES :=
HANDOFF_SIGNOFF_rto_slice := rto_slice-eco
HANDOFF_SIGNOFF_rto_engine := rto_engine-eco
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_DIR := build/handoff_1.0
HANDOFF_SLICE = $(SLICE_DIR)
HANDOFF_ENGINE = $(ENGINE_DIR)
HANDOFF_LAYOUT ?= layout engine-views
HANDOFF_SOURCES := r10-src
HANDOFF_RTL = $(R10_SRC)/rtl
HANDOFF_BENCH := rto_engine
HANDOFF_BENCH_SOURCES = bench and RTL of $(R10_SRC), which is tb/, model/ and rtl/ with $(call mend_patches,1.0)
HANDOFF_SPARES_USED :=
HANDOFF_NO_SPARES := --no-spares
HANDOFF_SIGNOFF_rto_slice := rto_slice
HANDOFF_SIGNOFF_rto_engine := rto_engine
else
$(error HANDOFF_RELEASE is 1.0, 1.1, 1.2, 1.3 or 1.4, not $(HANDOFF_RELEASE))
endif

HANDOFF_BUILD_rto_slice = $(HANDOFF_SLICE)
HANDOFF_BUILD_rto_engine = $(HANDOFF_ENGINE)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_CASES := tests/cases/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PNR = $(PNR) -threads $(HANDOFF_THREADS) -exit
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := SS TT FF

# $(call handoff_views,LEVEL): the level's abstract and timing views
handoff_views = $(HANDOFF_BUILD_$(1))/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD_$(1))/$(1)_$(corner).lib)

# $(call handoff_env,LEVEL[,SLICE_VIEWS]): the layout scripts' settings for one level of the release
handoff_env = FLOW_RELEASE=$(HANDOFF_FLOW_RELEASE) DESIGN=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) \
	VIEWS_DIR=$(HANDOFF_SYNTH)/macros NETLIST=$(or $(HANDOFF_SYNTH_$(1)),$(HANDOFF_SYNTH))/$(1)/synth.v \
	SDC=constraints/$(HANDOFF_SDC_$(1)).func.sdc SLICE_VIEWS=$(or $(2),$(HANDOFF_SLICE))

# $(call handoff_log,COMMAND,LOG): runs a generator into its log, shows its verdict, and fails with it
handoff_log = $(1) > $(2) 2>&1; status=$$?; grep -E '^[a-z-]+: (PASS|FAIL)' $(2) || tail -5 $(2); exit $$status

# Layout and views that the steps read
# Only this step starts layout targets, which are digest-based, so an unchanged layout is not rebuilt. The steps
# after it read what stands in the build and fail on a missing file. HANDOFF_LAYOUT is set with the release above.
handoff-layout: $(HANDOFF_LAYOUT) $(HANDOFF_SOURCES)

# Views
# $(call handoff_constraints,LEVEL): the level's shared constraints and those of each mode in the release
handoff_constraints = constraints/$(HANDOFF_SDC_BASE_$(1)).sdc $(wildcard constraints/$(HANDOFF_SDC_$(1)).*.sdc)

# The flow extracts once, with the kit's one set of RC rules, so each level has one SPEF for every corner. The GDS
# check holds the slice merged into the engine to the release's own slice layout.
handoff-views:
	rm -rf $(HANDOFF_DIR)/rto_slice $(HANDOFF_DIR)/rto_engine
	mkdir -p $(HANDOFF_DIR)/rto_slice $(HANDOFF_DIR)/rto_engine $(HANDOFF_WORK)
	cp $(HANDOFF_SLICE)/rto_slice.gds $(call handoff_views,rto_slice) $(HANDOFF_DIR)/rto_slice/
	cp $(HANDOFF_SLICE)/9_final.v $(HANDOFF_DIR)/rto_slice/rto_slice.v
	cp $(HANDOFF_SLICE)/9_final.spef $(HANDOFF_DIR)/rto_slice/rto_slice.spef
	cp $(HANDOFF_ENGINE)/rto_engine.gds $(call handoff_views,rto_engine) $(HANDOFF_DIR)/rto_engine/
	cp $(HANDOFF_ENGINE)/9_final.v $(HANDOFF_DIR)/rto_engine/rto_engine.v
	cp $(HANDOFF_ENGINE)/9_final.spef $(HANDOFF_DIR)/rto_engine/rto_engine.spef
	mkdir -p $(HANDOFF_DIR)/rto_slice/constraints $(HANDOFF_DIR)/rto_engine/constraints
	cp $(call handoff_constraints,rto_slice) $(HANDOFF_DIR)/rto_slice/constraints/
	cp $(call handoff_constraints,rto_engine) $(HANDOFF_DIR)/rto_engine/constraints/
	@$(call handoff_log,klayout -zz -r $(HANDOFF_SCRIPTS)/gds_check.py -rd gds=$(HANDOFF_DIR)/rto_engine/rto_engine.gds \
	    -rd top=rto_engine -rd block=rto_slice -rd copies=8 -rd block_gds=$(HANDOFF_DIR)/rto_slice/rto_slice.gds \
	    ,$(HANDOFF_WORK)/gds_check.log)

# Power in the timing views
# The router writes the views without power. Each corner's view gets the leakage of the final layout from the timer
# and the level's power on the workload from the run record. The engine's session reads the slice views written
# just before, so its leakage takes in the eight slices, and the generator holds that share to the slice views.
HANDOFF_RECORD := runs/signoff.csv

# $(call liberty_power,LEVEL,CORNER,WORK,OUT,SLICE_VIEWS,BLOCK_VIEWS): the view into OUT, read with the slice views
# of SLICE_VIEWS and held to those of BLOCK_VIEWS
liberty_power = $(call handoff_env,$(1),$(5)) CORNER=$(2) HANDOFF_OUT=$(3)/power_$(1)_$(2).json \
	$(HANDOFF_PNR) $(HANDOFF_SCRIPTS)/leakage.tcl > $(3)/power_$(1)_$(2).log 2>&1 \
	    || { tail -5 $(3)/power_$(1)_$(2).log; exit 1; }; \
	python3 $(HANDOFF_SCRIPTS)/liberty_power.py --level $(1) --corner $(2) --view $(HANDOFF_BUILD_$(1))/$(1)_$(2).lib \
	    --report $(3)/power_$(1)_$(2).json --record $(HANDOFF_RECORD) --config $(HANDOFF_SIGNOFF_$(1)) \
	    $(if $(6),--block $(6)/rto_slice_$(2).lib --copies 8) --out $(4)/$(1)_$(2).lib

define liberty_power_run
@$(call liberty_power,rto_slice,$(1),$(HANDOFF_WORK),$(HANDOFF_DIR)/rto_slice,$(HANDOFF_SLICE),)
@$(call liberty_power,rto_engine,$(1),$(HANDOFF_WORK),$(HANDOFF_DIR)/rto_engine,$(HANDOFF_DIR)/rto_slice,$(HANDOFF_DIR)/rto_slice)

endef

handoff-liberty-power:
	mkdir -p $(HANDOFF_WORK)
	$(foreach corner,$(HANDOFF_CORNERS),$(call liberty_power_run,$(corner)))

# SDC of each mode
# The committed constraints source the sign-off's helper, which sets each port budget against the register nearest
# the mean clock arrival. The timer writes them out as read on the final layout, with that register named.
# $(call mode_sdc,LEVEL,MODE,CONSTRAINTS,OUT): fails where the written SDC has no port delay
mode_sdc = $(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_CONSTRAINTS=$(3) HANDOFF_OUT=$(4) \
	$(HANDOFF_PNR) $(HANDOFF_SCRIPTS)/mode_sdc.tcl > $(HANDOFF_WORK)/sdc_$(notdir $(4:.sdc=.log)) 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/sdc_$(notdir $(4:.sdc=.log)); exit 1; }; \
	grep -q '^set_input_delay' $(4) || { echo "handoff-sdc: FAIL, no port delays in $(4)"; exit 1; }

define mode_sdc_run
$(call mode_sdc,$(1),$(2),constraints,$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc)

endef

handoff-sdc:
	mkdir -p $(HANDOFF_WORK)
	$(foreach level,rto_slice rto_engine,$(foreach mode,$(HANDOFF_MODES),$(call mode_sdc_run,$(level),$(mode))))

# Macro map
# $(call block_places,LEVEL,OUT,CASE): hard blocks of a level's final database
block_places = test -f $(HANDOFF_BUILD_$(1))/9_final.odb \
	    || { echo "no database $(HANDOFF_BUILD_$(1))/9_final.odb"; exit 1; }; \
	HANDOFF_DB=$(HANDOFF_BUILD_$(1))/9_final.odb HANDOFF_OUT=$(2) HANDOFF_CASE=$(3) $(HANDOFF_PNR) \
	    $(HANDOFF_SCRIPTS)/block_places.tcl > $(2:.tsv=.log) 2>&1 || { tail -5 $(2:.tsv=.log); exit 1; }

handoff-blocks:
	mkdir -p $(HANDOFF_WORK)
	$(call block_places,rto_slice,$(HANDOFF_WORK)/rto_slice_blocks.tsv,)
	$(call block_places,rto_engine,$(HANDOFF_WORK)/rto_engine_blocks.tsv,)

handoff-macro-map: handoff-blocks
	@$(call handoff_log,python3 $(HANDOFF_SCRIPTS)/macro_map.py --slice $(HANDOFF_WORK)/rto_slice_blocks.tsv \
	    --engine $(HANDOFF_WORK)/rto_engine_blocks.tsv --rtl $(HANDOFF_RTL) --out $(HANDOFF_DIR)/macro_map.txt \
	    ,$(HANDOFF_WORK)/macro_map.log)

# Chain map, traced in the stitched netlists and held to the scan shift simulation's count
CHAIN_MAP_ARGS = --engine $(HANDOFF_ENGINE)/9_final.v --slice $(HANDOFF_SLICE)/9_final.v --lef $(KIT_LEFS)

handoff-chain-map:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_log,python3 $(HANDOFF_SCRIPTS)/chain_map.py $(CHAIN_MAP_ARGS) --out $(HANDOFF_DIR)/chain_map.txt,$(HANDOFF_WORK)/chain_map.log)

handoff-scan-match:
	@mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory check-scan CHECK_STAGE=9_final CHECKS_DIR=$(HANDOFF_WORK)/checks SLICE_DIR=$(HANDOFF_SLICE) \
	    ENGINE_DIR=$(HANDOFF_ENGINE) > $(HANDOFF_WORK)/check_scan.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/check_scan.log; exit 1; }
	@simulated=$$(grep -o 'rto_engine: .*' $(HANDOFF_WORK)/check_scan.log | cut -d' ' -f2-); \
	traced=$$(tail -1 $(HANDOFF_DIR)/chain_map.txt | sed 's/^# //'); \
	echo "scan shift simulation: $$simulated"; echo "chain map:             $$traced"; \
	test -n "$$simulated" && test "$$simulated" = "$$traced" || { echo "handoff-scan-match: FAIL, the two differ"; exit 1; }

# Port budgets, from the committed constraints
handoff-budgets:
	@mkdir -p $(HANDOFF_DIR)/rto_slice $(HANDOFF_DIR)/rto_engine $(HANDOFF_WORK)
	@$(call handoff_log,python3 $(HANDOFF_SCRIPTS)/port_budgets.py --design rto_slice --name $(HANDOFF_SDC_rto_slice) \
	    --lef $(HANDOFF_SLICE)/rto_slice.lef --complete --table $(HANDOFF_DIR)/rto_slice/port_budgets.txt \
	    --sdc $(HANDOFF_DIR)/rto_slice/rto_slice_budgets.MODE.sdc \
	    && python3 $(HANDOFF_SCRIPTS)/port_budgets.py --design rto_engine --name $(HANDOFF_SDC_rto_engine) \
	    --lef $(HANDOFF_ENGINE)/rto_engine.lef --table $(HANDOFF_DIR)/rto_engine/port_budgets.txt,$(HANDOFF_WORK)/port_budgets.log)

# Insertion delay and port arcs in the timing views
handoff-insertion:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_log,python3 $(HANDOFF_SCRIPTS)/clock_insertion.py \
	    $(foreach level,rto_slice rto_engine,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD_$(level))/$(level)_$(corner).lib)) \
	    --out $(HANDOFF_DIR)/clock_insertion.txt,$(HANDOFF_WORK)/clock_insertion.log)

# Testbench BIST log
# bist-log (mk/bist_log.mk) writes $(HANDOFF_DIR)/bist_log.txt from the release's bench and RTL.
HANDOFF_BIST_LOG := $(HANDOFF_DIR)/bist_log.txt

bist-log: $(HANDOFF_SOURCES)

handoff-bist-log:
	rm -f $(HANDOFF_BIST_LOG)
	$(MAKE) --no-print-directory bist-log
	@python3 $(HANDOFF_SCRIPTS)/bist_log_check.py $(HANDOFF_BIST_LOG) --macro-map $(HANDOFF_DIR)/macro_map.txt

# Register map, from the interface's Registers table and held to the offsets that the release's RTL decodes
# Release 1.0 is built from the same table, so its rows marked for a later release are left out.
REGISTER_MAP = python3 $(HANDOFF_SCRIPTS)/register_map.py --release $(HANDOFF_RELEASE)

handoff-register-map: $(HANDOFF_SOURCES)
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_log,$(REGISTER_MAP) --interface doc/interface.rst --rtl $(HANDOFF_RTL) \
	    --out $(HANDOFF_DIR)/register_map.txt,$(HANDOFF_WORK)/register_map.log)

# Spare cells of both levels, free or in use, held to the release's list of spares that its ECO took into use
# Release 1.1 added the groups and uses none of them. Release 1.0 has none, and the step passes once it has found no
# spare cell in either layout.
SPARE_LIST = python3 $(HANDOFF_SCRIPTS)/spare_list.py --release $(HANDOFF_RELEASE) $(HANDOFF_SPARE_SCAN)
SPARE_LIST_DEFS = --engine $(HANDOFF_ENGINE)/9_final.def --slice $(HANDOFF_SLICE)/9_final.def
SPARE_LIST_USED = $(HANDOFF_NO_SPARES) $(if $(HANDOFF_SPARES_USED),--used rto_engine=$(HANDOFF_SPARES_USED))

handoff-spare-list:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_log,$(SPARE_LIST) $(SPARE_LIST_DEFS) $(SPARE_LIST_USED) --out $(HANDOFF_DIR)/spare_list.txt \
	    ,$(HANDOFF_WORK)/spare_list.log)

# Every step runs even when an earlier one failed, so that one run shows each miss; the target fails if any did.
HANDOFF_STEPS := handoff-layout handoff-views handoff-liberty-power handoff-sdc handoff-macro-map handoff-chain-map \
    handoff-scan-match handoff-budgets handoff-insertion handoff-bist-log handoff-register-map handoff-spare-list

handoff:
	@passed=0; failed=""; \
	for step in $(HANDOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	find $(HANDOFF_DIR) -path $(HANDOFF_WORK) -prune -o -type f -print | sort; \
	if [ -n "$$failed" ]; then echo "handoff: failed steps:$$failed"; fi; \
	echo "handoff: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

# Each generator on a bad input
# A database without one macro, a stitched netlist with one chain cut, slice netlists with a spare flop in use or a
# plain flop that is not a spare (mk/checks.mk), constraints without one port group or any, RTL with two fail flags
# swapped, a timing view without its insertion delay, BIST logs without a clean run or with a macro named for the
# wrong flag, a merged GDS without its slices, one whose slice is not the release's slice layout, RTL with one register
# moved, an interface without one register row, the release 1.1 table against the release 1.0 RTL, a used list
# naming a free spare, a top DEF with a spare in use that no list names, a used list that is missing, the release
# 1.1 top layout given as release 1.0, a top DEF of release 1.3 or 1.4 in which a working gate takes a spare scan
# flop's output, the engine's power read against slice views without leakage, and a view that already carries its
# leakage. Each must fail and say why. Release 1.0 has no free spare to build the two spare cases from, so they are
# left out there, and only releases 1.3 and 1.4 have spare scan flops. The constraint cases edit the release's own
# slice constraints.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

chain_map_spare_case = python3 $(HANDOFF_SCRIPTS)/chain_map.py --engine $(HANDOFF_ENGINE)/9_final.v \
	--slice $(HANDOFF_BAD)/$(1).v --lef $(KIT_LEFS) --out $(HANDOFF_BAD)/$(1)_chain_map.txt

# $(call handoff_expect,COMMAND,TEXT): the command must fail and say TEXT
handoff_expect = output=$$($(1) 2>&1); status=$$?; echo "$$output" | grep -E '^[a-z-]+: (PASS|FAIL)' || echo "$$output" | tail -3; \
	test $$status -ne 0 || { echo "handoff-selftest: passed where it must fail"; exit 1; }; \
	echo "$$output" | grep -q -F -- '$(2)' || { echo "handoff-selftest: failed without '$(2)'"; exit 1; }

handoff-selftest: handoff-blocks $(HANDOFF_SOURCES)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(call block_places,rto_slice,$(HANDOFF_BAD)/rto_slice_blocks.tsv,$(HANDOFF_CASES)/macro_missing.tcl)
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/macro_map.py --slice $(HANDOFF_BAD)/rto_slice_blocks.tsv \
	    --engine $(HANDOFF_WORK)/rto_engine_blocks.tsv --rtl $(HANDOFF_RTL) --out $(HANDOFF_BAD)/macro_map.txt \
	    ,missing hist bank 2)
	cp -r $(HANDOFF_RTL) $(HANDOFF_BAD)/rtl
	sed -i -f $(HANDOFF_CASES)/flag_swap.sed $(HANDOFF_BAD)/rtl/rto_slice.sv
	! cmp -s $(HANDOFF_RTL)/rto_slice.sv $(HANDOFF_BAD)/rtl/rto_slice.sv
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/macro_map.py --slice $(HANDOFF_WORK)/rto_slice_blocks.tsv \
	    --engine $(HANDOFF_WORK)/rto_engine_blocks.tsv --rtl $(HANDOFF_BAD)/rtl --out $(HANDOFF_BAD)/macro_map.txt,differ from the interface)
	sed -f $(HANDOFF_CASES)/chain_cut.sed $(HANDOFF_SLICE)/9_final.v > $(HANDOFF_BAD)/rto_slice.v
	! cmp -s $(HANDOFF_SLICE)/9_final.v $(HANDOFF_BAD)/rto_slice.v
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/chain_map.py --engine $(HANDOFF_ENGINE)/9_final.v \
	    --slice $(HANDOFF_BAD)/rto_slice.v --lef $(KIT_LEFS) --out $(HANDOFF_BAD)/chain_map.txt,the chain is cut after)
	$(call spare_case_netlists,$(HANDOFF_BAD))
	@$(call handoff_expect,$(call chain_map_spare_case,spare_qn_used),$(SPARE_FAULT_spare_qn_used))
	@$(call handoff_expect,$(call chain_map_spare_case,spare_d_untied),$(SPARE_FAULT_spare_d_untied))
	@$(call handoff_expect,$(call chain_map_spare_case,plain_flop_added),$(SPARE_FAULT_plain_flop_added))
	cp -r constraints $(HANDOFF_BAD)/constraints
	sed -i -f $(HANDOFF_CASES)/budget_group_missing.sed $(HANDOFF_BAD)/constraints/$(HANDOFF_SDC_BASE_rto_slice).sdc
	! cmp -s constraints/$(HANDOFF_SDC_BASE_rto_slice).sdc $(HANDOFF_BAD)/constraints/$(HANDOFF_SDC_BASE_rto_slice).sdc
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/port_budgets.py --design rto_slice --name $(HANDOFF_SDC_rto_slice) \
	    --lef $(HANDOFF_SLICE)/rto_slice.lef --complete --constraints $(HANDOFF_BAD)/constraints \
	    --table $(HANDOFF_BAD)/port_budgets.txt,has no max budget)
	sed -i -f $(HANDOFF_CASES)/no_port_delays.sed $(HANDOFF_BAD)/constraints/$(HANDOFF_SDC_BASE_rto_slice).sdc
	@$(call handoff_expect,$(call mode_sdc,rto_slice,func,$(HANDOFF_BAD)/constraints,$(HANDOFF_BAD)/rto_slice_func.sdc),no port delays)
	sed -f $(HANDOFF_CASES)/no_insertion.sed $(HANDOFF_ENGINE)/rto_engine_SS.lib > $(HANDOFF_BAD)/rto_engine_SS.lib
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/clock_insertion.py $(HANDOFF_BAD)/rto_engine_SS.lib \
	    --out $(HANDOFF_BAD)/clock_insertion.txt,carries no insertion delay)
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/bist_log_check.py $(HANDOFF_CASES)/bist_log_no_clean_run.txt,no clean run)
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/bist_log_check.py $(HANDOFF_BAD)/no_such_log.txt,no BIST log)
	python3 $(HANDOFF_SCRIPTS)/macro_map.py --slice $(HANDOFF_WORK)/rto_slice_blocks.tsv \
	    --engine $(HANDOFF_WORK)/rto_engine_blocks.tsv --rtl $(HANDOFF_RTL) --out $(HANDOFF_BAD)/macro_map.txt
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/bist_log_check.py $(HANDOFF_CASES)/bist_log_wrong_macro.txt \
	    --macro-map $(HANDOFF_BAD)/macro_map.txt,the macro map)
	klayout -zz -r $(HANDOFF_CASES)/gds_unmerged.py -rd gds=$(HANDOFF_ENGINE)/rto_engine.gds -rd out=$(HANDOFF_BAD)/rto_engine.gds
	@$(call handoff_expect,klayout -zz -r $(HANDOFF_SCRIPTS)/gds_check.py -rd gds=$(HANDOFF_BAD)/rto_engine.gds -rd top=rto_engine \
	    -rd block=rto_slice -rd copies=8,holds no shapes of its own)
	klayout -zz -r $(HANDOFF_CASES)/gds_slice_edited.py -rd gds=$(HANDOFF_ENGINE)/rto_engine.gds \
	    -rd out=$(HANDOFF_BAD)/rto_engine_edited.gds
	@$(call handoff_expect,klayout -zz -r $(HANDOFF_SCRIPTS)/gds_check.py -rd gds=$(HANDOFF_BAD)/rto_engine_edited.gds \
	    -rd top=rto_engine -rd block=rto_slice -rd copies=8 -rd block_gds=$(HANDOFF_SLICE)/rto_slice.gds,is not the layout in)
	cp -r $(HANDOFF_RTL) $(HANDOFF_BAD)/rtl_moved
	sed -i -f $(HANDOFF_CASES)/register_moved.sed $(HANDOFF_BAD)/rtl_moved/rto_reg_file.sv
	! cmp -s $(HANDOFF_RTL)/rto_reg_file.sv $(HANDOFF_BAD)/rtl_moved/rto_reg_file.sv
	@$(call handoff_expect,$(REGISTER_MAP) --interface doc/interface.rst --rtl $(HANDOFF_BAD)/rtl_moved \
	    --out $(HANDOFF_BAD)/register_map.txt \
	    ,PATH_TIMEOUT is 0x054 in the interface and 0x05C in the RTL)
	sed -f $(HANDOFF_CASES)/register_row_missing.sed doc/interface.rst > $(HANDOFF_BAD)/interface.rst
	! cmp -s doc/interface.rst $(HANDOFF_BAD)/interface.rst
	@$(call handoff_expect,$(REGISTER_MAP) --interface $(HANDOFF_BAD)/interface.rst --rtl $(HANDOFF_RTL) \
	    --out $(HANDOFF_BAD)/register_map.txt,the RTL decodes STALE_ACK at 0x038 (ADDRESS_STALE_ACK))
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/register_map.py --release 1.1 --rtl rtl \
	    --out $(HANDOFF_BAD)/register_map.txt,RTX_HELD (0x04C) has no address in the RTL)
	$(SPARE_LIST) $(SPARE_LIST_DEFS) $(SPARE_LIST_USED) --out $(HANDOFF_BAD)/spare_list.txt
ifneq ($(HANDOFF_RELEASE),1.0)
	awk '$$1 == "rto_engine" && $$7 == "free" {print $$NF; exit}' $(HANDOFF_BAD)/spare_list.txt > $(HANDOFF_BAD)/spare_free.txt
	test -s $(HANDOFF_BAD)/spare_free.txt
	cat $(HANDOFF_SPARES_USED) $(HANDOFF_BAD)/spare_free.txt > $(HANDOFF_BAD)/spares_used_free.txt
	@$(call handoff_expect,$(SPARE_LIST) $(SPARE_LIST_DEFS) --used rto_engine=$(HANDOFF_BAD)/spares_used_free.txt \
	    --out $(HANDOFF_BAD)/spare_list_bad.txt,is listed as used in $(HANDOFF_BAD)/spares_used_free.txt and is free)
	python3 $(HANDOFF_CASES)/spare_in_use.py $(HANDOFF_ENGINE)/9_final.def $$(cat $(HANDOFF_BAD)/spare_free.txt) \
	    $(HANDOFF_BAD)/rto_engine_spare_in_use.def
	@$(call handoff_expect,$(SPARE_LIST) --engine $(HANDOFF_BAD)/rto_engine_spare_in_use.def \
	    --slice $(HANDOFF_SLICE)/9_final.def $(SPARE_LIST_USED) --out $(HANDOFF_BAD)/spare_list_bad.txt,not on the tie)
endif
	@$(call handoff_expect,$(SPARE_LIST) $(SPARE_LIST_DEFS) --used rto_engine=$(HANDOFF_BAD)/no_such_list.txt \
	    --out $(HANDOFF_BAD)/spare_list_bad.txt,no used list $(HANDOFF_BAD)/no_such_list.txt)
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/spare_list.py --release 1.0 --no-spares \
	    --engine $(ECO_ENGINE_DIR)/9_final.def --slice $(SLICE_DIR)/9_final.def --out $(HANDOFF_BAD)/spare_list_bad.txt \
	    ,release 1.0 has no spare cells)
ifneq ($(filter 1.3 1.4,$(HANDOFF_RELEASE)),)
	awk '$$1 == "rto_engine" && $$3 == "SDFF" && $$7 == "free" {print $$NF; exit}' $(HANDOFF_BAD)/spare_list.txt \
	    > $(HANDOFF_BAD)/spare_scan_free.txt
	test -s $(HANDOFF_BAD)/spare_scan_free.txt
	python3 $(HANDOFF_CASES)/spare_scan_tapped.py $(HANDOFF_ENGINE)/9_final.def $$(cat $(HANDOFF_BAD)/spare_scan_free.txt) \
	    $(HANDOFF_BAD)/rto_engine_spare_scan_tapped.def
	@$(call handoff_expect,$(SPARE_LIST) --engine $(HANDOFF_BAD)/rto_engine_spare_scan_tapped.def \
	    --slice $(HANDOFF_SLICE)/9_final.def $(SPARE_LIST_USED) --out $(HANDOFF_BAD)/spare_list_bad.txt,besides the chain)
endif
	$(call liberty_power,rto_slice,TT,$(HANDOFF_BAD),$(HANDOFF_BAD),,)
	@$(call handoff_expect,$(call liberty_power,rto_engine,TT,$(HANDOFF_BAD),$(HANDOFF_BAD),$(HANDOFF_SLICE),$(HANDOFF_BAD)) \
	    ,the timer gives the blocks 0 W of leakage)
	@$(call handoff_expect,python3 $(HANDOFF_SCRIPTS)/liberty_power.py --level rto_slice --corner TT \
	    --view $(HANDOFF_BAD)/rto_slice_TT.lib --report $(HANDOFF_BAD)/power_rto_slice_TT.json --record $(HANDOFF_RECORD) \
	    --config $(HANDOFF_SIGNOFF_rto_slice) --out $(HANDOFF_BAD)/rto_slice_TT_again.lib,already carries a cell_leakage_power)
	@echo "handoff-selftest: every bad input failed as expected"

.PHONY: handoff handoff-selftest handoff-blocks $(HANDOFF_STEPS)
