# Power breakdown of a release's sign-off results, and its idle power on the final netlists
# (make power-breakdown-1.2, make power-idle-1.2; the same with 1.3 and 1.4 once their layouts and sign-off exist)

POWER_DIR = build/power/$*
POWER_STA = sta -no_init -no_splash -exit

# Sign-off folders, final layouts and constraints of each release. The slice of release 1.2 is release 1.1's.
POWER_SLICE_SIGNOFF_1.2 ?= build/signoff/rto_slice-eco
POWER_ENGINE_SIGNOFF_1.2 ?= build/signoff/rto_engine-eco2
POWER_SLICE_PNR_1.2 ?= build/pnr/rto_slice_eco
POWER_ENGINE_PNR_1.2 ?= build/pnr12/rto_engine
POWER_SLICE_SDC_1.2 ?= constraints/rto_slice.func.sdc
POWER_ENGINE_SDC_1.2 ?= constraints/rto_engine.func.sdc

POWER_SLICE_SIGNOFF_1.3 ?= build/signoff/rto_slice-r13
POWER_ENGINE_SIGNOFF_1.3 ?= build/signoff/rto_engine-r13
POWER_SLICE_PNR_1.3 ?= build/pnr13/rto_slice
POWER_ENGINE_PNR_1.3 ?= build/pnr13/rto_engine
POWER_SLICE_SDC_1.3 ?= constraints/rto_slice.func.sdc
POWER_ENGINE_SDC_1.3 ?= constraints/rto_engine_r13.func.sdc

POWER_SLICE_SIGNOFF_1.4 ?= build/signoff/rto_slice-r14
POWER_ENGINE_SIGNOFF_1.4 ?= build/signoff/rto_engine-r14
POWER_SLICE_PNR_1.4 ?= build/pnr14/rto_slice
POWER_ENGINE_PNR_1.4 ?= build/pnr14/rto_engine_drain
POWER_SLICE_SDC_1.4 ?= constraints/rto_slice_r14.func.sdc
POWER_ENGINE_SDC_1.4 ?= constraints/rto_engine_r14.func.sdc

# Proposed clock gate banks, NAME<TAB>REGEX a line (the regex is searched in flop instance names)
POWER_BANKS ?=

power_expect_failure = output=$$($(1) 2>&1); status=$$?; echo "$$output" | tail -3; \
	test $$status -ne 0 || { echo "$(1): passed where it must fail"; exit 1; }; \
	echo "$$output" | grep -q -F -- '$(2)' || { echo "$(1): failed without '$(2)'"; exit 1; }

# Breakdown
POWER_BREAKDOWN = python3 scripts/power/breakdown.py --liberty $(call corner_libs,TT)

# The macros' fixed power of the 1.2 GHz grade (its limits)
POWER_MACROS_1.4 := --macro-mw fakeregfile_128x64=2.4 fakeregfile_64x64=1.44

# The Liberty list names the run-time macro views, which are built here when no synthesis has built them
power-breakdown-%: $(MACRO_LIBS)
	mkdir -p $(POWER_DIR)
	$(POWER_BREAKDOWN) --slice $(POWER_SLICE_SIGNOFF_$*) --top $(POWER_ENGINE_SIGNOFF_$*) $(POWER_MACROS_$*) \
	    $(if $(POWER_BANKS),--banks $(POWER_BANKS)) --title "Power breakdown of release $*" \
	    --command "make power-breakdown-$*" --out $(POWER_DIR)/breakdown.rst

# Bad inputs: copies of the slice's folder with instances.tsv cut after a line and within one, the same without its
# activity, and a bank that matches no flop
POWER_BAD_DIR = build/power/bad
POWER_BAD_SOURCE ?= $(POWER_SLICE_SIGNOFF_1.2)

power-breakdown-bad:
	test -f $(POWER_BAD_SOURCE)/power/instances.tsv || { echo "power-breakdown-bad: FAIL, no $(POWER_BAD_SOURCE)"; exit 1; }
	rm -rf $(POWER_BAD_DIR)
	for case in truncated cut_line no_activity; do \
	    mkdir -p $(POWER_BAD_DIR)/$$case/power $(POWER_BAD_DIR)/$$case/layout $(POWER_BAD_DIR)/$$case/activity; \
	    ln -s $(abspath $(POWER_BAD_SOURCE))/report.json $(POWER_BAD_DIR)/$$case/report.json; \
	    ln -s $(abspath $(POWER_BAD_SOURCE))/layout/final.v $(POWER_BAD_DIR)/$$case/layout/final.v; \
	    for lib in $(abspath $(POWER_BAD_SOURCE))/power/macro*.lib; do ln -s $$lib $(POWER_BAD_DIR)/$$case/power/; done; \
	done
	head -n 40000 $(POWER_BAD_SOURCE)/power/instances.tsv > $(POWER_BAD_DIR)/truncated/power/instances.tsv
	head -c 3000000 $(POWER_BAD_SOURCE)/power/instances.tsv > $(POWER_BAD_DIR)/cut_line/power/instances.tsv
	for case in truncated cut_line; do \
	    ln -s $(abspath $(POWER_BAD_SOURCE))/activity/activity.tcl $(POWER_BAD_DIR)/$$case/activity/activity.tcl; \
	done
	ln -s $(abspath $(POWER_BAD_SOURCE))/power/instances.tsv $(POWER_BAD_DIR)/no_activity/power/instances.tsv
	@$(call power_expect_failure,$(POWER_BREAKDOWN) --slice $(POWER_BAD_DIR)/truncated \
	    --out $(POWER_BAD_DIR)/truncated.rst,netlist instances have no power)
	@$(call power_expect_failure,$(POWER_BREAKDOWN) --slice $(POWER_BAD_DIR)/cut_line \
	    --out $(POWER_BAD_DIR)/cut_line.rst,is incomplete)
	@$(call power_expect_failure,$(POWER_BREAKDOWN) --slice $(POWER_BAD_DIR)/no_activity \
	    --out $(POWER_BAD_DIR)/no_activity.rst,missing input $(POWER_BAD_DIR)/no_activity/activity/activity.tcl)
	@$(call power_expect_failure,$(POWER_BREAKDOWN) --slice $(POWER_BAD_SOURCE) \
	    --banks tests/cases/power/banks_unmatched.tsv --out $(POWER_BAD_DIR)/banks.rst,banks that match no flip-flop)
	@echo "power-breakdown-bad: every bad input failed as expected"

# Idle run
# Both levels' final netlists run together from a random start of their flops, with clocks running and the record
# ports idle. The stimulus opens the window once STATUS.READY has been read, and the simulator writes the activity of
# every net from the window's first clock edge, in ps.
POWER_IDLE_FROM ?= 2000
POWER_IDLE_CYCLES ?= 5000
POWER_SLICES := 0 1 2 3 4 5 6 7
POWER_MACRO_MODELS ?= $(MACRO_MODELS)
POWER_TT_LIBS = $(call corner_libs,TT)

power_idle_inputs = $(POWER_ENGINE_PNR_$(1))/9_final.v $(POWER_SLICE_PNR_$(1))/9_final.v \
    $(POWER_SLICE_PNR_$(1))/rto_slice_TT.lib $(POWER_ENGINE_SIGNOFF_$(1))/parasitics/TT.spef \
    $(POWER_SLICE_SIGNOFF_$(1))/parasitics/TT.spef $(POWER_ENGINE_SIGNOFF_$(1))/report.json \
    $(POWER_SLICE_SIGNOFF_$(1))/report.json

# The simulator's command stands with the tools: $(call power_sim,TOP,SAIF,SCOPE,FROM) writes the activity of every net
# below SCOPE from FROM ps on, with every flop starting from a random value.
power-idle-%: $(CELL_MODELS)
	@test -n '$(value power_sim)' || { echo "power-idle-$*: FAIL, no simulator command power_sim"; exit 1; }
	@for file in $(call power_idle_inputs,$*); do \
	    test -f $$file || { echo "power-idle-$*: FAIL, no $$file"; exit 1; }; \
	done
	rm -rf $(POWER_DIR)/idle
	mkdir -p $(POWER_DIR)/idle
	$(call power_sim,idle_tb,$(POWER_DIR)/idle/nets.saif,idle_tb.dut,$$(( $(POWER_IDLE_FROM) * 1000 - 500 ))) \
	    $(POWER_ENGINE_PNR_$*)/9_final.v $(POWER_SLICE_PNR_$*)/9_final.v $(POWER_MACRO_MODELS) $(CELL_MODELS) \
	    tests/cases/power/idle_tb.sv +window_from=$(POWER_IDLE_FROM) +window_cycles=$(POWER_IDLE_CYCLES) > $(POWER_DIR)/idle/sim.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/idle/sim.log; exit 1; }
	@grep '^idle:' $(POWER_DIR)/idle/sim.log
	@grep -q '^idle: PASS' $(POWER_DIR)/idle/sim.log || { echo "power-idle-$*: FAIL, the idle run did not pass"; exit 1; }

	python3 scripts/power/saif_pins.py --saif $(POWER_DIR)/idle/nets.saif --scope idle_tb/dut --top rto_engine \
	    --netlist $(POWER_ENGINE_PNR_$*)/9_final.v $(POWER_SLICE_PNR_$*)/9_final.v --out $(POWER_DIR)/idle/rto_engine.saif
	for index in $(POWER_SLICES); do \
	    python3 scripts/power/saif_pins.py --saif $(POWER_DIR)/idle/nets.saif --scope idle_tb/dut/u_slice_$$index \
	        --top rto_slice --netlist $(POWER_SLICE_PNR_$*)/9_final.v --out $(POWER_DIR)/idle/u_slice_$$index.saif \
	        || exit 1; \
	done

	LIBS="$(POWER_TT_LIBS) $(POWER_SLICE_PNR_$*)/rto_slice_TT.lib" NETLISTS=$(POWER_ENGINE_PNR_$*)/9_final.v \
	    TOP=rto_engine SPEF=$(POWER_ENGINE_SIGNOFF_$*)/parasitics/TT.spef SDC=$(POWER_ENGINE_SDC_$*) \
	    SAIFS="rto_engine=$(POWER_DIR)/idle/rto_engine.saif" OUT=$(POWER_DIR)/idle/top.tsv \
	    $(POWER_STA) scripts/power/idle_power.tcl > $(POWER_DIR)/idle/top.log 2>&1 & top=$$!; \
	LIBS="$(POWER_TT_LIBS)" NETLISTS=$(POWER_SLICE_PNR_$*)/9_final.v TOP=rto_slice \
	    SPEF=$(POWER_SLICE_SIGNOFF_$*)/parasitics/TT.spef SDC=$(POWER_SLICE_SDC_$*) \
	    SAIFS="$(foreach index,$(POWER_SLICES),u_slice_$(index)=$(POWER_DIR)/idle/u_slice_$(index).saif)" \
	    OUT=$(POWER_DIR)/idle/slices.tsv $(POWER_STA) scripts/power/idle_power.tcl > $(POWER_DIR)/idle/slices.log 2>&1; \
	slices=$$?; wait $$top; top=$$?; \
	grep -h '^idle_power:' $(POWER_DIR)/idle/top.log $(POWER_DIR)/idle/slices.log; \
	test $$top -eq 0 && test $$slices -eq 0 || { echo "power-idle-$*: FAIL, STA ended with $$top and $$slices"; exit 1; }

	python3 scripts/power/idle_summary.py --top-table $(POWER_DIR)/idle/top.tsv --slice-table $(POWER_DIR)/idle/slices.tsv \
	    --slice-netlist $(POWER_SLICE_PNR_$*)/9_final.v --top-report $(POWER_ENGINE_SIGNOFF_$*)/report.json \
	    --slice-report $(POWER_SLICE_SIGNOFF_$*)/report.json --cycles $(POWER_IDLE_CYCLES) \
	    --command "make power-idle-$*" --out $(POWER_DIR)/idle.rst

# Bad inputs of the idle run, on release 1.2's: a window that opens before the record ports, a net left out of the
# simulator's activity, and an instance left out of the pin activity
POWER_IDLE_BAD = build/power/bad_idle
POWER_IDLE_GOOD = build/power/1.2/idle

power-idle-bad: $(CELL_MODELS)
	test -f $(POWER_IDLE_GOOD)/u_slice_0.saif || { echo "power-idle-bad: FAIL, run make power-idle-1.2 first"; exit 1; }
	rm -rf $(POWER_IDLE_BAD)
	mkdir -p $(POWER_IDLE_BAD)
	$(call power_sim,idle_tb,$(POWER_IDLE_BAD)/early.saif,idle_tb.dut,99500) \
	    $(POWER_ENGINE_PNR_1.2)/9_final.v $(POWER_SLICE_PNR_1.2)/9_final.v $(POWER_MACRO_MODELS) $(CELL_MODELS) \
	    tests/cases/power/idle_tb.sv +window_from=100 +window_cycles=100 > $(POWER_IDLE_BAD)/early.log 2>&1 || true
	grep '^idle:' $(POWER_IDLE_BAD)/early.log
	! grep -q '^idle: PASS' $(POWER_IDLE_BAD)/early.log
	grep -q '^idle: FAIL, setup ran past the window start' $(POWER_IDLE_BAD)/early.log
	grep -v '^(clknet_leaf_0_clk ' $(POWER_IDLE_GOOD)/nets.saif > $(POWER_IDLE_BAD)/nets.saif
	@$(call power_expect_failure,python3 scripts/power/saif_pins.py --saif $(POWER_IDLE_BAD)/nets.saif \
	    --scope idle_tb/dut/u_slice_0 --top rto_slice --netlist $(POWER_SLICE_PNR_1.2)/9_final.v \
	    --out $(POWER_IDLE_BAD)/u_slice_0.saif,no activity for net clknet_leaf_0_clk)
	awk '/^\(INSTANCE u_ring\.compare_valid\$$/ { skip = 1 } \
	    skip { if ($$0 == ")") { count++; if (count == 2) skip = 0 }; next } { print }' \
	    $(POWER_IDLE_GOOD)/u_slice_0.saif > $(POWER_IDLE_BAD)/u_slice_0.saif
	! cmp -s $(POWER_IDLE_GOOD)/u_slice_0.saif $(POWER_IDLE_BAD)/u_slice_0.saif
	@$(call power_expect_failure,env LIBS="$(POWER_TT_LIBS)" NETLISTS=$(POWER_SLICE_PNR_1.2)/9_final.v TOP=rto_slice \
	    SPEF=$(POWER_SLICE_SIGNOFF_1.2)/parasitics/TT.spef SDC=$(POWER_SLICE_SDC_1.2) \
	    SAIFS=u_slice_0=$(POWER_IDLE_BAD)/u_slice_0.saif OUT=$(POWER_IDLE_BAD)/slices.tsv \
	    $(POWER_STA) scripts/power/idle_power.tcl,pins on a net without activity)
	@echo "power-idle-bad: every bad input failed as expected"

.PHONY: power-breakdown-bad power-idle-bad

# Power at a layout stage
# make power-stage-1.0 STAGE=6_groute writes both levels' netlists from the stage's databases, runs the workload on
# them, and estimates each level's power in the router at TT with the parasitics that the stage knows. Release 1.0 is
# the reference of release 1.3 at every stage. The activity covers the whole run, from time 0 to the bench's finish,
# as sign-off's power does.
STAGE ?= 9_final
POWER_STAGES := 5_cts 6_groute 9_final
POWER_STAGE_RELEASES := 1.0 1.3
POWER_STAGE_ROOT = build/power/stage
POWER_STAGE_DIR = $(POWER_STAGE_ROOT)/$*/$(STAGE)
POWER_STAGE_THREADS ?= 4

POWER_STAGE_PNR_1.0 ?= build/pnr
POWER_STAGE_PNR_1.3 ?= build/pnr13
POWER_STAGE_VIEWS_1.0 ?= build/synth/macros
POWER_STAGE_VIEWS_1.3 ?= build/synth13/macros
POWER_STAGE_SOURCES_1.0 ?=
POWER_STAGE_SOURCES_1.3 ?= build/r13/src/
POWER_STAGE_SLICE_SDC ?= constraints/rto_slice.func.sdc
POWER_STAGE_ENGINE_SDC_1.0 ?= constraints/rto_engine.func.sdc
POWER_STAGE_ENGINE_SDC_1.3 ?= constraints/rto_engine_r13.func.sdc
POWER_STAGE_SIGNOFF_1.0 ?= build/signoff/rto_slice build/signoff/rto_engine
POWER_STAGE_SIGNOFF_1.3 ?= build/signoff/rto_slice-r13 build/signoff/rto_engine-r13

# Inputs of a stage run
# The layout files are copied into the run's folder first, since the layout folders may be written again while the
# run goes on. The DEF is not read, but its digest names the layout, as sign-off's report names it.
power_stage_layout = $(foreach level,rto_slice rto_engine,$(addprefix $(POWER_STAGE_PNR_$(1))/$(level)/$(STAGE).,\
    odb def $(if $(filter 9_final,$(STAGE)),spef))) \
    $(foreach corner,SS TT,$(POWER_STAGE_PNR_$(1))/rto_slice/rto_slice_$(corner).lib)
power_stage_bench = $(addprefix $(POWER_STAGE_SOURCES_$(1)),rtl/rto_pkg.sv model/rto_model_pkg.sv tb/rto_engine_tb.sv)
power_stage_views = $(addprefix $(POWER_STAGE_VIEWS_$(1))/,fakeregfile_128x64.lib fakeregfile_64x64.lib)
power_stage_rest = $(call power_stage_bench,$(1)) $(call power_stage_views,$(1)) $(POWER_STAGE_SLICE_SDC) \
    $(POWER_STAGE_ENGINE_SDC_$(1))
POWER_STAGE_COPY = $(POWER_STAGE_DIR)/layout/$(POWER_STAGE_PNR_$*)

# The simulator's command stands with the tools (power_stage_sim). The netlists run in two states from a random
# start, as sign-off's bench runs: in four states, a register without reset whose gate's enable read its own value kept
# an unknown for good in one build of release 1.3 (u_histogram.bp_c_data).

# $(call power_stage_env,LAYOUT,RELEASE,LEVEL,SDC): the settings of one level that the flow's scripts read, with the
# level's layout files in LAYOUT/LEVEL
power_stage_env = FLOW_RELEASE=$(2) DESIGN=$(3) BUILD_DIR=$(1)/$(3) VIEWS_DIR=$(POWER_STAGE_VIEWS_$(2)) NETLIST=none \
    SDC=$(4) SLICE_VIEWS=$(1)/rto_slice

power-stage-%: $(CELL_MODELS)
	@case " $(POWER_STAGES) " in *" $(STAGE) "*) ;; \
	    *) echo "power-stage-$*: FAIL, STAGE $(STAGE) is none of $(POWER_STAGES)"; exit 1;; esac
	@test -n "$(POWER_STAGE_PNR_$*)" || { echo "power-stage-$*: FAIL, no release $*"; exit 1; }
	@for file in $(call power_stage_layout,$*) $(call power_stage_rest,$*); do \
	    test -f $$file || { echo "power-stage-$*: FAIL, no $$file"; exit 1; }; \
	done
	rm -rf $(POWER_STAGE_DIR)
	mkdir -p $(POWER_STAGE_DIR)/layout
	cp --parents $(call power_stage_layout,$*) $(POWER_STAGE_DIR)/layout/
	cd $(POWER_STAGE_DIR)/layout && sha256sum $(call power_stage_layout,$*) > ../inputs.sha256
	sha256sum $(call power_stage_rest,$*) >> $(POWER_STAGE_DIR)/inputs.sha256

	MACRO_LIBS="$(call power_stage_views,$*)" SLICE_LIB= STAGE_DB=$(POWER_STAGE_COPY)/rto_slice/$(STAGE).odb \
	    STAGE_NETLIST=$(POWER_STAGE_DIR)/rto_slice.v $(PNR) -threads $(POWER_STAGE_THREADS) -exit \
	    scripts/flat/netlist.tcl > $(POWER_STAGE_DIR)/rto_slice_netlist.log 2>&1 \
	    || { tail -5 $(POWER_STAGE_DIR)/rto_slice_netlist.log; exit 1; }
	MACRO_LIBS="$(call power_stage_views,$*)" SLICE_LIB=$(POWER_STAGE_COPY)/rto_slice/rto_slice_SS.lib \
	    STAGE_DB=$(POWER_STAGE_COPY)/rto_engine/$(STAGE).odb STAGE_NETLIST=$(POWER_STAGE_DIR)/rto_engine.v \
	    $(PNR) -threads $(POWER_STAGE_THREADS) -exit scripts/flat/netlist.tcl \
	    > $(POWER_STAGE_DIR)/rto_engine_netlist.log 2>&1 || { tail -5 $(POWER_STAGE_DIR)/rto_engine_netlist.log; exit 1; }

	$(call power_stage_sim,rto_engine_tb,$(POWER_STAGE_DIR)/nets.saif,rto_engine_tb.dut,0) $(call power_stage_bench,$*) \
	    $(POWER_STAGE_DIR)/rto_engine.v $(POWER_STAGE_DIR)/rto_slice.v $(POWER_MACRO_MODELS) $(CELL_MODELS) \
	    +test=workload > $(POWER_STAGE_DIR)/sim.log 2>&1 || { tail -20 $(POWER_STAGE_DIR)/sim.log; exit 1; }
	@grep -E 'steady window|^BENCH' $(POWER_STAGE_DIR)/sim.log
	@grep -q -x 'BENCH PASS' $(POWER_STAGE_DIR)/sim.log \
	    || { echo "power-stage-$*: FAIL, the workload did not pass"; exit 1; }

	python3 scripts/power/saif_pins.py --saif $(POWER_STAGE_DIR)/nets.saif --scope rto_engine_tb/dut/u_slice_0 \
	    --top rto_slice --netlist $(POWER_STAGE_DIR)/rto_slice.v --out $(POWER_STAGE_DIR)/rto_slice.saif
	python3 scripts/power/saif_pins.py --saif $(POWER_STAGE_DIR)/nets.saif --scope rto_engine_tb/dut --top rto_engine \
	    --netlist $(POWER_STAGE_DIR)/rto_engine.v $(POWER_STAGE_DIR)/rto_slice.v --out $(POWER_STAGE_DIR)/rto_engine.saif

	$(call power_stage_env,$(POWER_STAGE_COPY),$*,rto_slice,$(POWER_STAGE_SLICE_SDC)) STAGE=$(STAGE) \
	    SAIF=$(POWER_STAGE_DIR)/rto_slice.saif OUT=$(POWER_STAGE_DIR)/slice.tsv \
	    $(PNR) -threads $(POWER_STAGE_THREADS) -exit scripts/power/stage_power.tcl > $(POWER_STAGE_DIR)/slice.log 2>&1 \
	    || { grep '^stage_power:' $(POWER_STAGE_DIR)/slice.log; tail -3 $(POWER_STAGE_DIR)/slice.log; exit 1; }
	$(call power_stage_env,$(POWER_STAGE_COPY),$*,rto_engine,$(POWER_STAGE_ENGINE_SDC_$*)) STAGE=$(STAGE) \
	    SAIF=$(POWER_STAGE_DIR)/rto_engine.saif OUT=$(POWER_STAGE_DIR)/top.tsv \
	    $(PNR) -threads $(POWER_STAGE_THREADS) -exit scripts/power/stage_power.tcl > $(POWER_STAGE_DIR)/top.log 2>&1 \
	    || { grep '^stage_power:' $(POWER_STAGE_DIR)/top.log; tail -3 $(POWER_STAGE_DIR)/top.log; exit 1; }
	@grep -h '^stage_power:' $(POWER_STAGE_DIR)/slice.log $(POWER_STAGE_DIR)/top.log

	python3 scripts/power/stage_table.py --run $* $(STAGE) $(POWER_STAGE_DIR) --signoff $* $(POWER_STAGE_SIGNOFF_$*) \
	    --command "make power-stage-$* STAGE=$(STAGE)" --out $(POWER_STAGE_DIR)/summary.rst

# Every stage of both releases, then the table of them all
power-stages:
	for release in $(POWER_STAGE_RELEASES); do \
	    for stage in $(POWER_STAGES); do \
	        $(MAKE) --no-print-directory power-stage-$$release STAGE=$$stage || exit 1; \
	    done; \
	done
	$(MAKE) --no-print-directory power-stage-table

# Sign-off folders given on the command line, which the table's header names
power_stage_overrides = $(strip $(foreach release,$(POWER_STAGE_RELEASES),\
    $(if $(filter command line,$(origin POWER_STAGE_SIGNOFF_$(release))),\
        POWER_STAGE_SIGNOFF_$(release)='$(POWER_STAGE_SIGNOFF_$(release))')))

power-stage-table:
	python3 scripts/power/stage_table.py \
	    $(foreach release,$(POWER_STAGE_RELEASES),$(foreach stage,$(POWER_STAGES),\
	        --run $(release) $(stage) $(POWER_STAGE_ROOT)/$(release)/$(stage)) \
	        --signoff $(release) $(POWER_STAGE_SIGNOFF_$(release))) \
	    --command "make power-stage-table$(if $(power_stage_overrides), $(power_stage_overrides))" \
	    --out $(POWER_STAGE_ROOT)/stages.rst

# Bad inputs of the stage estimate, on release 1.0 at 5_cts: a layout folder without the stage's database, a stage
# that the estimate does not know, a flop taken out of the slice's activity, and the activity of the stage before
# (5_cts) on the database after global route, whose new hold and repair buffers have none
POWER_STAGE_BAD = $(POWER_STAGE_ROOT)/bad
POWER_STAGE_GOOD = $(POWER_STAGE_ROOT)/1.0/5_cts

power-stage-bad:
	test -f $(POWER_STAGE_GOOD)/rto_slice.saif \
	    || { echo "power-stage-bad: FAIL, run make power-stage-1.0 STAGE=5_cts first"; exit 1; }
	rm -rf $(POWER_STAGE_BAD)
	mkdir -p $(POWER_STAGE_BAD)/pnr/rto_slice $(POWER_STAGE_BAD)/pnr/rto_engine
	@$(call power_expect_failure,$(MAKE) --no-print-directory power-stage-1.0 STAGE=5_cts \
	    POWER_STAGE_PNR_1.0=$(POWER_STAGE_BAD)/pnr,FAIL$(comma) no $(POWER_STAGE_BAD)/pnr/rto_slice/5_cts.odb)
	@$(call power_expect_failure,$(MAKE) --no-print-directory power-stage-1.0 STAGE=7_route,STAGE 7_route is none of)
	awk '/^\(INSTANCE u_ring\.compare_valid\$$_SDFF_PP0_$$/ { skip = 1 } \
	    skip { if ($$0 == ")") { count++; if (count == 2) skip = 0 }; next } { print }' \
	    $(POWER_STAGE_GOOD)/rto_slice.saif > $(POWER_STAGE_BAD)/rto_slice.saif
	! cmp -s $(POWER_STAGE_GOOD)/rto_slice.saif $(POWER_STAGE_BAD)/rto_slice.saif
	@$(call power_expect_failure,env $(call power_stage_env,$(POWER_STAGE_PNR_1.0),1.0,rto_slice,$(POWER_STAGE_SLICE_SDC))\
	    STAGE=5_cts SAIF=$(POWER_STAGE_BAD)/rto_slice.saif OUT=$(POWER_STAGE_BAD)/flop.tsv \
	    $(PNR) -threads $(POWER_STAGE_THREADS) -exit scripts/power/stage_power.tcl,pins on a net without activity)
	@$(call power_expect_failure,env $(call power_stage_env,$(POWER_STAGE_PNR_1.0),1.0,rto_slice,$(POWER_STAGE_SLICE_SDC))\
	    STAGE=6_groute SAIF=$(POWER_STAGE_GOOD)/rto_slice.saif OUT=$(POWER_STAGE_BAD)/stage.tsv \
	    $(PNR) -threads $(POWER_STAGE_THREADS) -exit scripts/power/stage_power.tcl,pins on a net without activity)
	@echo "power-stage-bad: every bad input failed as expected"

.PHONY: power-stages power-stage-table power-stage-bad
