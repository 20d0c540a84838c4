# The project's own checks of the targets that sign-off does not measure, and their runs on bad inputs

CHECKS_DIR := build/checks
comma := ,
CHECK_SCRIPTS := scripts/checks
CHECK_CASES := tests/cases/checks

# The layout stage whose netlist, DEF and parasitics the checks read
CHECK_STAGE ?= 4_place
STAGE_SLICE_NETLIST = $(SLICE_DIR)/$(CHECK_STAGE).v
STAGE_ENGINE_NETLIST = $(ENGINE_DIR)/$(CHECK_STAGE).v

CHECK_STA = sta -no_init -no_splash -exit

# Constraints that the checks read, by name (constraints/NAME.MODE.sdc), and the port skew bound at SS
CHECK_SLICE_SDC ?= rto_slice
CHECK_ENGINE_SDC ?= rto_engine
PORT_SKEW_LIMIT_SS ?= 50

# Kit cell models in every flavour
# The kit ships RVT models only; the LVT and SLVT copies differ in the cell names alone.
CELL_MODELS := $(foreach vt,R L SL,$(CHECKS_DIR)/cells/asap7_$(vt).v)
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v) $(KIT_MODEL_DIR)/empty.v
MACRO_MODELS := rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v

$(CHECKS_DIR)/cells/asap7_%.v: $(KIT_MODELS)
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Liberty of each corner
corner_libs = $(filter-out %_250407.lib %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,\
    $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) $(MACRO_LIBS)

# $(call expect_failure,COMMAND,TEXT): the command must fail and say TEXT
expect_failure = output=$$($(1)); status=$$?; echo "$$output"; \
	test $$status -ne 0 || { echo "$(1): passed where it must fail"; exit 1; }; \
	echo "$$output" | grep -q -F -- '$(2)' || { echo "$(1): failed without '$(2)'"; exit 1; }

# Unknown outputs after reset
XPROP_KIT_MODELS := $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_XPROP_SOURCES = $(ENGINE_FILES) $(MACRO_MODELS) $(XPROP_KIT_MODELS)
XPROP_NETLISTS ?= $(STAGE_ENGINE_NETLIST) $(STAGE_SLICE_NETLIST)

check-xprop:
	SIM_COMMAND="$(CHECK_SIM)" $(CHECK_SCRIPTS)/xprop.sh $(CHECKS_DIR)/xprop_rtl $(RTL_XPROP_SOURCES)

check-xprop-netlist: $(CELL_MODELS)
	SIM_COMMAND="$(CHECK_SIM)" NETLIST_OPTIONS="$(CHECK_NETLIST_OPTIONS)" $(CHECK_SCRIPTS)/xprop.sh \
	    $(CHECKS_DIR)/xprop_netlist $(XPROP_NETLISTS) $(MACRO_MODELS) $(CELL_MODELS)

# The bad cases run patched copies of the RTL. Queue counts of the merge without reset fail both cases, and fail
# flags of the collars that are neither reset nor cleared fail the BIST case, which alone reads them.
XPROP_BAD := $(CHECKS_DIR)/xprop_bad
XPROP_BAD_BIST := $(CHECKS_DIR)/xprop_bad_bist

# $(call xprop_bad_run,FOLDER,PATCH,CASES)
define xprop_bad_run
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	cd $(1) && patch -p1 -s < $(CURDIR)/$(CHECK_CASES)/$(2)
	XPROP_CASES="$(3)" SIM_COMMAND="$(CHECK_SIM)" $(CHECK_SCRIPTS)/xprop.sh $(1)/run \
	    $(addprefix $(1)/,$(ENGINE_NAMES) $(MACRO_MODELS)) $(XPROP_KIT_MODELS) > $(1)/result.txt; \
	    status=$$?; cat $(1)/result.txt; test $$status -ne 0
endef

check-xprop-bad:
	$(call xprop_bad_run,$(XPROP_BAD),xprop_no_reset.patch,traffic bist)
	grep -q 'unknown output samples' $(XPROP_BAD)/result.txt
	$(call xprop_bad_run,$(XPROP_BAD_BIST),xprop_bist_fail_flag.patch,bist)
	grep -q 'FAIL, bist: [0-9]* unknown output samples' $(XPROP_BAD_BIST)/result.txt

# Scan shift through every chain
check-scan: $(CELL_MODELS)
	SIM_COMMAND="$(CHECK_SIM)" NETLIST_OPTIONS="$(CHECK_NETLIST_OPTIONS)" $(CHECK_SCRIPTS)/scan.sh rto_slice \
	    $(CHECKS_DIR)/scan_slice $(STAGE_SLICE_NETLIST) -- $(MACRO_MODELS) $(CELL_MODELS)
	SIM_COMMAND="$(CHECK_SIM)" NETLIST_OPTIONS="$(CHECK_NETLIST_OPTIONS)" $(CHECK_SCRIPTS)/scan.sh rto_engine \
	    $(CHECKS_DIR)/scan_engine $(STAGE_ENGINE_NETLIST) $(STAGE_SLICE_NETLIST) -- $(MACRO_MODELS) $(CELL_MODELS)

SCAN_BAD := $(CHECKS_DIR)/scan_bad

check-scan-bad: $(CELL_MODELS)
	test -f $(STAGE_SLICE_NETLIST) || { echo "check-scan-bad: no stitched netlist $(STAGE_SLICE_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_BAD)
	sed -f $(CHECK_CASES)/scan_tied_input.sed $(STAGE_SLICE_NETLIST) > $(SCAN_BAD)/rto_slice.v
	! cmp -s $(STAGE_SLICE_NETLIST) $(SCAN_BAD)/rto_slice.v
	SIM_COMMAND="$(CHECK_SIM)" NETLIST_OPTIONS="$(CHECK_NETLIST_OPTIONS)" $(CHECK_SCRIPTS)/scan.sh rto_slice \
	    $(SCAN_BAD)/run $(SCAN_BAD)/rto_slice.v -- $(MACRO_MODELS) $(CELL_MODELS) > $(SCAN_BAD)/result.txt; \
	    status=$$?; cat $(SCAN_BAD)/result.txt; test $$status -ne 0
	grep -q '1 of 12 chains broken' $(SCAN_BAD)/result.txt
	$(call spare_case_netlists,$(SCAN_BAD))
	@$(call expect_failure,$(call scan_spare_case,spare_qn_used),$(SPARE_FAULT_spare_qn_used))
	@$(call expect_failure,$(call scan_spare_case,spare_d_untied),$(SPARE_FAULT_spare_d_untied))
	@$(call expect_failure,$(call scan_spare_case,plain_flop_added),$(SPARE_FAULT_plain_flop_added))

# Spare flops that a fix has taken into use, and a plain flop wired like a spare but named otherwise, each with the
# fault that the scan check and the chain map must give. The cases edit a slice netlist that holds spare groups.
SPARE_CASE_NETLIST ?= $(ECO_SLICE_DIR)/9_final.v
SPARE_CASES := spare_qn_used spare_d_untied plain_flop_added
SPARE_FAULT_spare_qn_used := spare flop spare_2_DFF_0 drives spare_2_fix from QN
SPARE_FAULT_spare_d_untied := spare flop spare_3_DFF_0 has D on spare_3_fix, which no tie cell drives
SPARE_FAULT_plain_flop_added := unscanned flop eco_fix_reg (DFFHQNx1_ASAP7_75t_R) is on no chain and is not a spare

# $(call spare_case_netlists,FOLDER): writes FOLDER/CASE.v for each case, and fails where one changes nothing
spare_case_netlists = \
	test -f $(SPARE_CASE_NETLIST) || { echo "no slice netlist with spare groups ($(SPARE_CASE_NETLIST))"; exit 1; }; \
	mkdir -p $(1); \
	for case in $(SPARE_CASES); do \
	    sed -f $(CHECK_CASES)/$$case.sed $(SPARE_CASE_NETLIST) > $(1)/$$case.v; \
	    ! cmp -s $(SPARE_CASE_NETLIST) $(1)/$$case.v || { echo "$$case.sed changes nothing"; exit 1; }; \
	done

scan_spare_case = SIM_COMMAND="$(CHECK_SIM)" NETLIST_OPTIONS="$(CHECK_NETLIST_OPTIONS)" $(CHECK_SCRIPTS)/scan.sh rto_slice \
	    $(SCAN_BAD)/$(1) $(SCAN_BAD)/$(1).v -- $(MACRO_MODELS) $(CELL_MODELS)

# SLVT share, the top's own cells and eight slices
check-slvt:
	python3 $(CHECK_SCRIPTS)/slvt.py $(ENGINE_DIR)/$(CHECK_STAGE).def --block $(SLICE_DIR)/$(CHECK_STAGE).def 8

check-slvt-synth:
	python3 $(CHECK_SCRIPTS)/slvt.py $(SYNTH_DIR)/rto_engine/synth.v --block $(SYNTH_DIR)/rto_slice/synth.v 8

check-slvt-bad:
	@$(call expect_failure,python3 $(CHECK_SCRIPTS)/slvt.py $(CHECK_CASES)/slvt_over.v,FAIL$(comma) 40.0% SLVT)

# Setup slack at the SRAM pins, slice level, function mode, slow corner
SRAM_DIR := $(CHECKS_DIR)/sram_slack
SRAM_SPEF = $(wildcard $(SLICE_DIR)/$(CHECK_STAGE).spef)

check-sram-slack: $(MACRO_LIBS)
	test -f $(STAGE_SLICE_NETLIST) || { echo "check-sram-slack: FAIL, no netlist $(STAGE_SLICE_NETLIST)"; exit 1; }
	mkdir -p $(SRAM_DIR)
	LIBS="$(call corner_libs,SS)" NETLISTS=$(STAGE_SLICE_NETLIST) TOP=rto_slice SDC=constraints/$(CHECK_SLICE_SDC).func.sdc \
	    SPEF="$(SRAM_SPEF)" $(CHECK_STA) $(CHECK_SCRIPTS)/sram_slack.tcl > $(SRAM_DIR)/report.txt 2>&1 \
	    || { tail -5 $(SRAM_DIR)/report.txt; echo "check-sram-slack: FAIL, the timer stopped"; exit 1; }
	python3 $(CHECK_SCRIPTS)/sram_slack.py $(SRAM_DIR)/report.txt

check-sram-slack-bad:
	@$(call expect_failure,python3 $(CHECK_SCRIPTS)/sram_slack.py $(CHECK_CASES)/sram_slack_30ps.rpt,slack 30.0 ps)
	@$(call expect_failure,python3 $(CHECK_SCRIPTS)/sram_slack.py $(CHECK_CASES)/sram_slack_no_section.rpt,no section)

# IR drop shares of the two levels
IR_SPLIT_REPORTS ?= build/signoff/rto_slice/report.json build/signoff/rto_engine/report.json

check-ir-split:
	python3 $(CHECK_SCRIPTS)/ir_split.py $(IR_SPLIT_REPORTS)

check-ir-split-bad:
	python3 $(CHECK_SCRIPTS)/ir_split.py $(CHECK_CASES)/ir_slice_ok.json $(CHECK_CASES)/ir_top_ok.json
	@$(call expect_failure,python3 $(CHECK_SCRIPTS)/ir_split.py $(CHECK_CASES)/ir_slice_over.json \
	    $(CHECK_CASES)/ir_top_ok.json,VDD slice over 1%)
	@$(call expect_failure,python3 $(CHECK_SCRIPTS)/ir_split.py $(CHECK_CASES)/ir_not_run.json \
	    $(CHECK_CASES)/ir_top_ok.json,did not run)
	@$(call expect_failure,python3 $(CHECK_SCRIPTS)/ir_split.py $(CHECK_CASES)/ir_slice_ok.json \
	    $(CHECKS_DIR)/no_such_report.json,no report)

# Clock-path slew, where an SDC limits it
clock_slew_env = LIBS_SS="$(call corner_libs,SS) $(1)" LIBS_TT="$(call corner_libs,TT) $(1)" \
    LIBS_FF="$(call corner_libs,FF) $(1)"

check-clock-slew: $(MACRO_LIBS)
	$(call clock_slew_env,) SPEF_SS="$(wildcard $(SLICE_DIR)/$(CHECK_STAGE).spef)" \
	    $(CHECK_SCRIPTS)/clock_slew.sh $(CHECKS_DIR)/clock_slew_slice rto_slice \
	    $(foreach mode,func shift bist,constraints/$(CHECK_SLICE_SDC).$(mode).sdc) -- $(STAGE_SLICE_NETLIST)
	$(call clock_slew_env,$(SLICE_LIB)) SPEF_SS="$(wildcard $(ENGINE_DIR)/$(CHECK_STAGE).spef)" \
	    $(CHECK_SCRIPTS)/clock_slew.sh $(CHECKS_DIR)/clock_slew_engine rto_engine \
	    $(foreach mode,func shift bist,constraints/$(CHECK_ENGINE_SDC).$(mode).sdc) -- $(STAGE_ENGINE_NETLIST)

check-clock-slew-bad: $(MACRO_LIBS)
	@$(call expect_failure,$(call clock_slew_env,) $(CHECK_SCRIPTS)/clock_slew.sh $(CHECKS_DIR)/clock_slew_bad \
	    rto_slice $(CHECK_CASES)/clock_slew_limit.sdc -- $(STAGE_SLICE_NETLIST),runs over 1 ps)

# Skew between the top's port registers and the slice registers they talk to, on the routed engine with its
# parasitics: at most 50 ps at SS (40 ps in the 1.2 GHz grade) and 30 ps at FF (specification, Clocks)
PORT_SKEW_DIR := $(CHECKS_DIR)/port_skew
port_skew_corner = CORNER=$(1) NETLIST=$(STAGE_ENGINE_NETLIST) SPEF=$(ENGINE_DIR)/$(CHECK_STAGE).spef \
	    SDC=constraints/$(CHECK_ENGINE_SDC).func.sdc LIBS="$(call corner_libs,$(1)) $(SLICE_DIR)/rto_slice_$(1).lib" \
	    $(PNR) -threads 2 -exit $(CHECK_SCRIPTS)/port_skew.tcl > $(PORT_SKEW_DIR)/$(1).txt 2>&1 \
	    || { tail -5 $(PORT_SKEW_DIR)/$(1).txt; echo "check-port-skew: FAIL, the timer stopped at $(1)"; exit 1; }; \
	python3 $(CHECK_SCRIPTS)/port_skew.py $(PORT_SKEW_DIR)/$(1).txt $(SLICE_DIR)/rto_slice_$(1).lib --limit $(2) || status=1

check-port-skew: $(MACRO_LIBS)
	test -f $(ENGINE_DIR)/$(CHECK_STAGE).spef || { echo "check-port-skew: FAIL, no parasitics for $(CHECK_STAGE)"; exit 1; }
	mkdir -p $(PORT_SKEW_DIR)
	status=0; \
	$(call port_skew_corner,SS,$(PORT_SKEW_LIMIT_SS)); \
	$(call port_skew_corner,FF,30); \
	exit $$status

check-port-skew-bad:
	@$(call expect_failure,python3 $(CHECK_SCRIPTS)/port_skew.py $(CHECK_CASES)/port_skew_late.txt \
	    $(CHECK_CASES)/port_skew_slice.lib --limit 30,skew 45.0 ps$(comma) above 30.0 ps)
	@$(call expect_failure,python3 $(CHECK_SCRIPTS)/port_skew.py $(CHECK_CASES)/port_skew_cut.txt \
	    $(CHECK_CASES)/port_skew_slice.lib --limit 30,no end marker)

# Every check on the current build, and every check on its bad input
# Each runs even when an earlier one failed, so that one run lists every miss.
OWN_CHECKS := check-xprop check-xprop-netlist check-scan check-slvt check-sram-slack check-ir-split check-clock-slew \
    check-port-skew
SELFTESTS := check-xprop-bad check-scan-bad check-slvt-bad check-sram-slack-bad check-ir-split-bad check-clock-slew-bad \
    check-port-skew-bad

run_checks = \
	passed=0; failed=""; \
	for check in $(1); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): failed:$$failed"; fi; \
	echo "$(2): $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

check-own:
	@$(call run_checks,$(OWN_CHECKS),check-own)

check-selftest:
	@$(call run_checks,$(SELFTESTS),check-selftest)

.PHONY: check-own check-selftest $(OWN_CHECKS) $(SELFTESTS) check-slvt-synth
