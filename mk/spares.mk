# Spare cell groups on the final layout of each level

SPARE_SLICE_DEF ?= $(ECO_SLICE_DIR)/9_final.def
SPARE_ENGINE_DEF ?= $(ECO_ENGINE_DIR)/9_final.def
SPARE_LEFS = $(KIT_LEFS) $(ECO_SLICE_DIR)/rto_slice.lef
SPARE_CHECK = python3 scripts/checks/spares.py $(addprefix --lef ,$(SPARE_LEFS))

check-spares:
	$(SPARE_CHECK) $(SPARE_SLICE_DEF) $(SPARE_ENGINE_DEF)

# Bad copies of the slice's final DEF, each of which must fail with its own message
SPARES_BAD_DIR ?= $(ECO_SLICE_DIR)/spares_bad
SPARES_BAD_CASES := missing_xor2 moved_group driven_output floating_input unclocked_flop

check-spares-bad:
	test -f $(SPARE_SLICE_DEF) || { echo "check-spares-bad: FAIL, no slice DEF $(SPARE_SLICE_DEF)"; exit 1; }
	mkdir -p $(SPARES_BAD_DIR)
	for case in $(SPARES_BAD_CASES); do \
	    python3 tests/cases/spares_bad.py $(SPARE_SLICE_DEF) $$case $(SPARES_BAD_DIR)/$$case.def || exit 1; \
	done
	@$(call expect_failure,$(SPARE_CHECK) $(SPARES_BAD_DIR)/missing_xor2.def,group 1 incomplete: XOR2 0 of 1)
	@$(call expect_failure,$(SPARE_CHECK) $(SPARES_BAD_DIR)/moved_group.def,have no complete group within 50 um)
	@$(call expect_failure,$(SPARE_CHECK) $(SPARES_BAD_DIR)/driven_output.def,spare_2_NAND2_0/Y is connected)
	@$(call expect_failure,$(SPARE_CHECK) $(SPARES_BAD_DIR)/floating_input.def,spare_3_AOI21_0/B is not tied to spare_3_TIELO_0)
	@$(call expect_failure,$(SPARE_CHECK) $(SPARES_BAD_DIR)/unclocked_flop.def,spare_4_DFF_0/CLK is not on a clock net)
	@$(call expect_failure,$(SPARE_CHECK) $(SPARES_BAD_DIR)/no_such_layout.def,No such file)
	@echo "check-spares-bad: every bad case failed as expected"

# Release 1.3: groups placed with the layout, each with a scan flop on a chain
SPARE_R13_LEFS = $(KIT_LEFS) $(R13_SLICE_DIR)/rto_slice.lef
SPARE_R13_CHECK = python3 scripts/checks/spares.py $(addprefix --lef ,$(SPARE_R13_LEFS))

check-spares-r13:
	$(MAKE) --no-print-directory check-spares SPARE_SLICE_DEF=$(R13_SLICE_DIR)/9_final.def \
	    SPARE_ENGINE_DEF=$(R13_ENGINE_DIR)/9_final.def SPARE_LEFS="$(SPARE_R13_LEFS)"

# Bad copies of the 1.3 slice's final DEF for the rules of the scan flop
SPARES_R13_BAD_DIR ?= $(R13_SLICE_DIR)/spares_bad
SPARES_R13_BAD_CASES := scan_enable_tied off_chain gated_clock

check-spares-r13-bad:
	test -f $(R13_SLICE_DIR)/9_final.def || { echo "check-spares-r13-bad: FAIL, no slice DEF $(R13_SLICE_DIR)/9_final.def"; exit 1; }
	mkdir -p $(SPARES_R13_BAD_DIR)
	for case in $(SPARES_R13_BAD_CASES); do \
	    python3 tests/cases/spares_bad.py $(R13_SLICE_DIR)/9_final.def $$case $(SPARES_R13_BAD_DIR)/$$case.def || exit 1; \
	done
	@$(call expect_failure,$(SPARE_R13_CHECK) $(SPARES_R13_BAD_DIR)/scan_enable_tied.def,spare_1_SDFF_0/SE is on spare_1_tielo$(comma) which scan_en does not drive)
	@$(call expect_failure,$(SPARE_R13_CHECK) $(SPARES_R13_BAD_DIR)/off_chain.def,spare_2_SDFF_0/SI is not reached from a scan_in port)
	@$(call expect_failure,$(SPARE_R13_CHECK) $(SPARES_R13_BAD_DIR)/gated_clock.def,spare_3_SDFF_0/CLK is behind clock gate)
	@echo "check-spares-r13-bad: every bad case failed as expected"

# Release 1.4: the same rules on its layouts. The top's final layout has the spares that the hold of the slices in
# test mode took into use (mk/r14.mk), which the list written by that stage names.
SPARE_R14_LEFS = $(KIT_LEFS) $(R14_SLICE_DIR)/rto_slice.lef
SPARE_R14_CHECK = python3 scripts/checks/spares.py $(addprefix --lef ,$(SPARE_R14_LEFS))

check-spares-r14:
	$(SPARE_R14_CHECK) $(R14_SLICE_DIR)/9_final.def
	$(SPARE_R14_CHECK) --used $(R14_DRAIN_DIR)/spares_used.txt $(R14_DRAIN_DIR)/9_final.def

SPARES_R14_BAD_DIR ?= $(R14_SLICE_DIR)/spares_bad

check-spares-r14-bad:
	test -f $(R14_SLICE_DIR)/9_final.def || { echo "check-spares-r14-bad: FAIL, no slice DEF $(R14_SLICE_DIR)/9_final.def"; exit 1; }
	mkdir -p $(SPARES_R14_BAD_DIR)
	for case in $(SPARES_R13_BAD_CASES); do \
	    python3 tests/cases/spares_bad.py $(R14_SLICE_DIR)/9_final.def $$case $(SPARES_R14_BAD_DIR)/$$case.def || exit 1; \
	done
	@$(call expect_failure,$(SPARE_R14_CHECK) $(SPARES_R14_BAD_DIR)/scan_enable_tied.def,spare_1_SDFF_0/SE is on spare_1_tielo$(comma) which scan_en does not drive)
	@$(call expect_failure,$(SPARE_R14_CHECK) $(SPARES_R14_BAD_DIR)/off_chain.def,spare_2_SDFF_0/SI is not reached from a scan_in port)
	@$(call expect_failure,$(SPARE_R14_CHECK) $(SPARES_R14_BAD_DIR)/gated_clock.def,spare_3_SDFF_0/CLK is behind clock gate)
	@echo "check-spares-r14-bad: every bad case failed as expected"

.PHONY: check-spares check-spares-bad check-spares-r13 check-spares-r13-bad check-spares-r14 check-spares-r14-bad
