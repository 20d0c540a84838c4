# Spare cells of the top taken into use by the metal-only ECO of release 1.2

SPARE_USED_DIR ?= $(PNR_DIR)/rto_engine_eco2
SPARE_USED_DEF ?= $(SPARE_USED_DIR)/9_final.def
SPARE_USED_LIST ?= $(SPARE_USED_DIR)/spares_used.txt
SPARE_USED_LEFS ?= $(KIT_LEFS) $(ECO_SLICE_DIR)/rto_slice.lef
SPARE_USED_CHECK = python3 scripts/checks/spares.py $(addprefix --lef ,$(SPARE_USED_LEFS))

check-spares-used:
	$(SPARE_USED_CHECK) --used $(SPARE_USED_LIST) $(SPARE_USED_DEF)

# Bad copies of the layout and its list, each of which must fail with its own message: an unlisted spare in use, a
# listed spare still tied, and a group that alone reaches some cells taken into use
SPARES_USED_BAD_DIR ?= $(dir $(SPARE_USED_DEF))spares_used_bad

check-spares-used-bad:
	test -f $(SPARE_USED_DEF) || { echo "check-spares-used-bad: FAIL, no layout $(SPARE_USED_DEF)"; exit 1; }
	test -f $(SPARE_USED_LIST) || { echo "check-spares-used-bad: FAIL, no list $(SPARE_USED_LIST)"; exit 1; }
	mkdir -p $(SPARES_USED_BAD_DIR)
	for case in unlisted_used listed_tied lost_cover; do \
	    python3 tests/cases/spares_bad.py $(SPARE_USED_DEF) $$case $(SPARES_USED_BAD_DIR)/$$case.def \
	        $(SPARE_USED_LIST) $(SPARES_USED_BAD_DIR)/$$case.txt || exit 1; \
	done
	@$(call expect_failure,$(SPARE_USED_CHECK) --used $(SPARES_USED_BAD_DIR)/unlisted_used.txt \
	    $(SPARES_USED_BAD_DIR)/unlisted_used.def,is in use and not listed)
	@$(call expect_failure,$(SPARE_USED_CHECK) --used $(SPARES_USED_BAD_DIR)/listed_tied.txt \
	    $(SPARES_USED_BAD_DIR)/listed_tied.def,is listed as used and still tied)
	@$(call expect_failure,$(SPARE_USED_CHECK) --used $(SPARES_USED_BAD_DIR)/lost_cover.txt \
	    $(SPARES_USED_BAD_DIR)/lost_cover.def,have no complete group within 50 um)
	@$(call expect_failure,$(SPARE_USED_CHECK) --used $(SPARES_USED_BAD_DIR)/no_such_list.txt $(SPARE_USED_DEF),No such file)
	@echo "check-spares-used-bad: every bad case failed as expected"

.PHONY: check-spares-used check-spares-used-bad
