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

# Mutants of release 1.3's sign-off draws that the locked bench lets through, where they fall in a unit with a proof
# (runs/power_1_3.rst, run 12), and the P6 enable held closed. Each copy differs from the 1.3 source in one line and
# must fail the proof against release 1.2 on a copy of the miter that asserts only the outputs, which shows that the
# change reaches the unit's outputs. The ring row's
# enable held open, which the sign-off proved equivalent in the slice's draw, must pass: it is the bad input of this
# check, and the target fails if any copy ends otherwise.
R13_MUTANT_DIR := build/r13/mutant_proofs
R13_MUTANTS_CAUGHT := ring_pending_bit histogram_sp_b_hot histogram_bg_e_closed histogram_walk_accept
R13_MUTANTS_EQUIVALENT := ring_row_open
# The unchanged histogram through the steps that model the held-closed register (formal/r13/units.sby)
R13_MUTANT_CONTROLS := histogram_setundef
R13_MUTANT_ring_pending_bit := s/(ack_hit \&\& compare_key\[4:0\] == pending_slot)/(ack_hit \&\& {compare_key[4:2], ~compare_key[1], compare_key[0]} == pending_slot)/
R13_MUTANT_ring_row_open := s/row_load = !rst_n || state_clear || /row_load = 1'b1 || state_clear || /
R13_MUTANT_histogram_sp_b_hot := s/if (|sp_b_hot) begin/if (!(|sp_b_hot)) begin/
R13_MUTANT_histogram_bg_e_closed := s/if (|bg_d_hot) begin/if (1'b0) begin/
R13_MUTANT_histogram_walk_accept := s/assign walk_accept = walk_request \& ~sweep_active \&/assign walk_accept = walk_request \& 1'b1 \&/

# $(call r13_mutant_source,MUTANT): the unit is the mutant's first word
define r13_mutant_source
	sed -e "$(R13_MUTANT_$(1))" $(R13_SRC)/rtl/rto_$(firstword $(subst _, ,$(1))).sv > $(R13_MUTANT_DIR)/rto_$(1).sv
	test $$(diff $(R13_SRC)/rtl/rto_$(firstword $(subst _, ,$(1))).sv $(R13_MUTANT_DIR)/rto_$(1).sv | grep -c '^>') -eq 1 \
	    || { echo "prove-r13-mutants: $(1) does not change exactly one line"; exit 1; }

endef

r13_mutant_proof = (cd $(R13_MUTANT_DIR) && timeout $$(( $(R13_PROOF_SECONDS) + 300 )) sby -f units.sby $(1) > $(1).log 2>&1); \
    grep -h 'Elapsed clock\|DONE' $(R13_MUTANT_DIR)/$(1).log; \
    if grep -q 'DONE ($(2)' $(R13_MUTANT_DIR)/$(1).log; then echo "prove-r13-mutants: $(1) $(3)"; \
    else echo "prove-r13-mutants: FAIL, $(1) did not end with $(2)"; status=1; fi

prove-r13-mutants: $(ECO2_SRC)/applied $(R13_SRC)/applied
	rm -rf $(R13_MUTANT_DIR)
	mkdir -p $(R13_MUTANT_DIR)
	for unit in ring histogram; do \
	    sed -e "s/^module rto_$${unit}$$/module rto_$${unit}_r12/" $(ECO2_SRC)/rtl/rto_$${unit}.sv > $(R13_MUTANT_DIR)/rto_$${unit}_r12.sv; \
	done
	$(foreach mutant,$(R13_MUTANTS_CAUGHT) $(R13_MUTANTS_EQUIVALENT),$(call r13_mutant_source,$(mutant)))
	for miter in ring histogram; do \
	    sed -e '/assert (outputs_agree)/b' -e '/^ *assert (/d' formal/r13/$${miter}_equal.sv \
	        > $(R13_MUTANT_DIR)/$${miter}_equal_outputs.sv; \
	    test $$(grep -c 'assert (' $(R13_MUTANT_DIR)/$${miter}_equal_outputs.sv) -eq 1 \
	        || { echo "prove-r13-mutants: the outputs-only copy of $${miter}_equal.sv keeps other assertions"; exit 1; }; \
	done
	sed -e 's#^\(.*: \)\{0,1\}R12/#\1$(abspath $(ECO2_SRC))/rtl/#' \
	    -e 's#^\(.*: \)\{0,1\}R13/#\1$(abspath $(R13_SRC))/rtl/#' \
	    -e 's#^\(.*: \)\{0,1\}FORMAL/#\1$(CURDIR)/formal/r13/#' -e 's#^\(.*: \)\{0,1\}PROOF/#\1#' \
	    -e 's#^timeout [0-9]*$$#timeout $(R13_PROOF_SECONDS)#' formal/r13/units.sby > $(R13_MUTANT_DIR)/units.sby
	status=0; \
	$(foreach mutant,$(R13_MUTANTS_CAUGHT),$(call r13_mutant_proof,$(mutant),FAIL,reaches the outputs: caught);) \
	$(foreach mutant,$(R13_MUTANTS_EQUIVALENT),$(call r13_mutant_proof,$(mutant),PASS,leaves the outputs as they are: equivalent);) \
	$(foreach control,$(R13_MUTANT_CONTROLS),$(call r13_mutant_proof,$(control),PASS,the unchanged source passes with the same steps);) \
	exit $$status

# The check on a bad input: the ring row's enable held open, which leaves the outputs as they are, counted among the
# mutants that must be caught
prove-r13-mutants-bad: $(ECO2_SRC)/applied $(R13_SRC)/applied
	@$(call expect_failure,$(MAKE) --no-print-directory prove-r13-mutants R13_MUTANT_DIR=build/r13/mutant_proofs_bad \
	    R13_MUTANTS_CAUGHT=ring_row_open R13_MUTANTS_EQUIVALENT= R13_MUTANT_CONTROLS= 2>&1,FAIL$(comma) ring_row_open did not end with FAIL)

.PHONY: prove-r13-units prove-r13-mutants prove-r13-mutants-bad
