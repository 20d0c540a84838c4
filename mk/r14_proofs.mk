# Equivalence proof of the release 1.4 distributor against release 1.3

R14_PROOF_DIR := build/r14/proofs
R14_PROOF_SECONDS := 600

# Release 1.3 is renamed by sed, and the wrong copy of release 1.4 is made the same way. Each must differ from its
# source in exactly one line.

# Wrong dispatch: the skid register's ACK term decodes the slice from the port's record
R14_PROOF_BAD := s/(ack_skid_path\[SLICE_BITS-1:0\] == SLICE_BITS'(i))/(ack_data[SLICE_BITS-1:0] == SLICE_BITS'(i))/
# Wrong credit count: a send's count for the outcome where the ACK moves is taken on the send's selection for the
# outcome where it stays
R14_PROOF_BAD2 := s/send_credits_if_ack_moves\[i\] = send_go_if_ack_moves\[i\]/send_credits_if_ack_moves[i] = send_go_if_ack_stays[i]/

# $(call r14_proof,TASK,RESULT): the task must end with DONE (RESULT, so a proof that times out fails the target
r14_proof = cd $(R14_PROOF_DIR) && timeout $$(( $(R14_PROOF_SECONDS) + 300 )) sby -f units.sby $(1) > $(1).log 2>&1; \
    grep -h 'Elapsed clock\|failed assertion\|DONE' $(1).log; grep -q 'DONE ($(2)' $(1).log

prove-r14-units: $(R13_SRC)/applied $(R14_SRC)/applied
	rm -rf $(R14_PROOF_DIR)
	mkdir -p $(R14_PROOF_DIR)
	sed -e 's/^module rto_distributor$$/module rto_distributor_r13/' $(R13_SRC)/rtl/rto_distributor.sv \
	    > $(R14_PROOF_DIR)/rto_distributor_r13.sv
	test $$(diff $(R13_SRC)/rtl/rto_distributor.sv $(R14_PROOF_DIR)/rto_distributor_r13.sv | grep -c '^>') -eq 1
	sed -e "$(R14_PROOF_BAD)" $(R14_SRC)/rtl/rto_distributor.sv > $(R14_PROOF_DIR)/rto_distributor_bad.sv
	test $$(diff $(R14_SRC)/rtl/rto_distributor.sv $(R14_PROOF_DIR)/rto_distributor_bad.sv | grep -c '^>') -eq 1
	sed -e "$(R14_PROOF_BAD2)" $(R14_SRC)/rtl/rto_distributor.sv > $(R14_PROOF_DIR)/rto_distributor_bad2.sv
	test $$(diff $(R14_SRC)/rtl/rto_distributor.sv $(R14_PROOF_DIR)/rto_distributor_bad2.sv | grep -c '^>') -eq 1
	sed -e 's#^\(.*: \)\{0,1\}R13/#\1$(abspath $(R13_SRC))/rtl/#' \
	    -e 's#^\(.*: \)\{0,1\}R14/#\1$(abspath $(R14_SRC))/rtl/#' \
	    -e 's#^\(.*: \)\{0,1\}FORMAL/#\1$(CURDIR)/formal/r14/#' -e 's#^\(.*: \)\{0,1\}PROOF/#\1#' \
	    -e 's#^timeout [0-9]*$$#timeout $(R14_PROOF_SECONDS)#' formal/r14/units.sby > $(R14_PROOF_DIR)/units.sby
	$(call r14_proof,distributor,PASS)
	$(call r14_proof,distributor_bad,FAIL)
	$(call r14_proof,distributor_bad2,FAIL)

.PHONY: prove-r14-units
