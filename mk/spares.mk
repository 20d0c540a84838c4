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

.PHONY: check-spares check-spares-bad
