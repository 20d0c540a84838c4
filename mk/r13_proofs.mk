# Equivalence proofs of the release 1.3 clock enables
#
# PDR proves each changed unit equal to its release 1.2 version on a miter in formal/r13, and must fail on a copy
# with a wrong enable. A proof still undecided after R13_PROOF_SECONDS fails the target.

R13_PROOF_DIR := build/r13/proofs
R13_PROOF_SECONDS := 1200
R13_PROOF_UNITS := ring histogram

# Wrong enables: the ring's rows miss the state clear, and the first sample register loads with its own stage's valid
R13_PROOF_ring_BAD := s/row_load = !rst_n || state_clear || /row_load = !rst_n || /
R13_PROOF_histogram_BAD := s/if (sample_valid) begin/if (s1_valid) begin/

# $(call r13_unit_sources,UNIT): the renamed release 1.2 module and the wrong-enable copy of release 1.3, each of which
# must differ from its source in exactly one line
define r13_unit_sources
	sed -e 's/^module rto_$(1)$$/module rto_$(1)_r12/' $(ECO2_SRC)/rtl/rto_$(1).sv > $(R13_PROOF_DIR)/rto_$(1)_r12.sv
	test $$(diff $(ECO2_SRC)/rtl/rto_$(1).sv $(R13_PROOF_DIR)/rto_$(1)_r12.sv | grep -c '^>') -eq 1
	sed -e "$(R13_PROOF_$(1)_BAD)" $(R13_SRC)/rtl/rto_$(1).sv > $(R13_PROOF_DIR)/rto_$(1)_bad.sv
	test $$(diff $(R13_SRC)/rtl/rto_$(1).sv $(R13_PROOF_DIR)/rto_$(1)_bad.sv | grep -c '^>') -eq 1

endef

# $(call r13_proof,TASK,RESULT): the task must end with DONE (RESULT
r13_proof = cd $(R13_PROOF_DIR) && timeout $$(( $(R13_PROOF_SECONDS) + 300 )) sby -f units.sby $(1) > $(1).log 2>&1; \
    grep -h 'Elapsed clock\|failed assertion\|DONE' $(1).log; grep -q 'DONE ($(2)' $(1).log

prove-r13-units: $(ECO2_SRC)/applied $(R13_SRC)/applied
	rm -rf $(R13_PROOF_DIR)
	mkdir -p $(R13_PROOF_DIR)
	$(foreach unit,$(R13_PROOF_UNITS),$(call r13_unit_sources,$(unit)))
	sed -e 's#^\(.*: \)\{0,1\}R12/#\1$(abspath $(ECO2_SRC))/rtl/#' \
	    -e 's#^\(.*: \)\{0,1\}R13/#\1$(abspath $(R13_SRC))/rtl/#' \
	    -e 's#^\(.*: \)\{0,1\}FORMAL/#\1$(CURDIR)/formal/r13/#' -e 's#^\(.*: \)\{0,1\}PROOF/#\1#' \
	    -e 's#^timeout [0-9]*$$#timeout $(R13_PROOF_SECONDS)#' formal/r13/units.sby > $(R13_PROOF_DIR)/units.sby
	$(call r13_proof,ring,PASS)
	$(call r13_proof,ring_bad,FAIL)
	$(call r13_proof,histogram,PASS)
	$(call r13_proof,histogram_bad,FAIL)

.PHONY: prove-r13-units
