# Slice bench: the long-time cases at the slice's ports, its runs on bad expectations, and the survivors' checks

SLICE_BENCH_DIR := build/slice_bench$(if $(filter 1.3,$(RELEASE)),13)
SLICE_BENCH_BIN := $(SLICE_BENCH_DIR)/obj/Vrto_slice_tb
SLICE_BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SLICE_BENCH_MODELS := rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v
SLICE_BENCH_SOURCES = $(SLICE_FILES) $(SLICE_BENCH_MODELS) $(SLICE_BENCH_CELLS) $(shell cat tb/rto_slice_tb.f)
VERILATOR ?= verilator
SLICE_BENCH_VERILATOR = $(VERILATOR) --binary --timing -j 4 --top-module rto_slice_tb -Wno-fatal -Wno-lint -Wno-style

SLICE_RUNS := wrap age23 sample23 clamp ack_burst

# Bad expectations: run, fault and the error that it must give
SLICE_FAULTS := wrap/wrap age23/age23 wrap/latency sample23/sample23 clamp/clamp age23/jump
wrap/wrap.expect := less than 4 cycles before rtx
age23/age23.expect := expired with age 8388608, expected 8388640
wrap/latency.expect := latency 6, expected 5
sample23/sample23.expect := learned 0, model 6291456 learned 1
clamp/clamp.expect := model 8388608 learned 1
age23/jump.expect := overdue: no request

$(SLICE_BENCH_BIN): $(SLICE_FILES) $(SLICE_BENCH_MODELS) tb/rto_slice_tb.f $(shell cat tb/rto_slice_tb.f)
	mkdir -p $(SLICE_BENCH_DIR)
	rm -rf $(SLICE_BENCH_DIR)/obj
	$(SLICE_BENCH_VERILATOR) --Mdir $(SLICE_BENCH_DIR)/obj $(SLICE_BENCH_SOURCES) > $(SLICE_BENCH_DIR)/build.log 2>&1 \
	    || { tail -20 $(SLICE_BENCH_DIR)/build.log; exit 1; }

# $(call slice_fault_check,RUN/FAULT): the run must end with BENCH FAIL and give its error
slice_fault_check = log=$(SLICE_BENCH_DIR)/$(subst /,.,$(1)).log; \
    timeout 60 $(SLICE_BENCH_BIN) +test=$(patsubst %/,%,$(dir $(1))) +fault=$(notdir $(1)) > $$log 2>&1; \
    if grep -q '^BENCH FAIL' $$log && grep -q -F -- '$($(1).expect)' $$log; then passed=$$((passed + 1)); \
    else failed="$$failed $(1)"; fi;

# Every run must end with BENCH PASS, and every fault run must fail as listed.
bench-slice: $(SLICE_BENCH_BIN)
	@passed=0; failed=""; \
	for run in $(SLICE_RUNS); do \
	    timeout 60 $(SLICE_BENCH_BIN) +test=$$run > $(SLICE_BENCH_DIR)/$$run.log 2>&1; \
	    if grep -q '^BENCH PASS' $(SLICE_BENCH_DIR)/$$run.log; then passed=$$((passed + 1)); \
	    else failed="$$failed $$run"; grep -m 5 ERROR $(SLICE_BENCH_DIR)/$$run.log; fi; \
	done; \
	$(foreach item,$(SLICE_FAULTS),$(call slice_fault_check,$(item))) \
	if [ -n "$$failed" ]; then echo "bench-slice: failed:$$failed"; fi; \
	echo "bench-slice: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

.PHONY: bench-slice

# Surviving mutants
# Each proof takes a harness from formal/ twice, as the design and as the mutant, and proves them equal by
# induction over the matched signals (formal/mutant_equiv.tcl). Each also runs once on a mutant of the same place
# that is seen at the ports, and that run must fail with unproven signals.
PROOF_DIR := $(SLICE_BENCH_DIR)/proofs
HIST_PROOF_SOURCES := $(SOURCE_ROOT)rtl/rto_pkg.sv $(SOURCE_ROOT)rtl/rto_histogram.sv formal/hist_reads_copy.sv
RING_PROOF_SOURCES := $(SOURCE_ROOT)rtl/rto_pkg.sv $(SOURCE_ROOT)rtl/rto_ring.sv $(SOURCE_ROOT)rtl/rto_head_scanner.sv formal/ring_reads_copy.sv

# $(call mutant_proof,NAME,SOURCES,TOP,MUTANT_PARAMETERS,BLACKLIST,SEQ)
mutant_proof = mkdir -p $(PROOF_DIR); rm -f $(PROOF_DIR)/$(1).status; start=$$(date +%s); \
    PROOF_SOURCES="$(2)" PROOF_TOP=$(3) PROOF_GOLD="-G MUTANT=0" PROOF_GATE="-G MUTANT=1 $(4)" \
    PROOF_BLACKLIST=$(5) PROOF_SEQ=$(6) PROOF_STATUS=$(PROOF_DIR)/$(1).status \
    timeout 1800 yosys -q -c formal/mutant_equiv.tcl > $(PROOF_DIR)/$(1).log 2>&1; status=$$?; \
    echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -h 'are proven' $(PROOF_DIR)/$(1).status 2>/dev/null)"

# Extra reads of a histogram macro (banks 0 and 1 as the survivors), and the macro that never reads
prove-hist-reads:
	@$(call mutant_proof,hist_reads_bank0,$(HIST_PROOF_SOURCES),hist_reads_copy,-G MUTANT_BANK=0,formal/hist_reads_bank0.blacklist,1); \
	test $$status -eq 0
	@$(call mutant_proof,hist_reads_bank1,$(HIST_PROOF_SOURCES),hist_reads_copy,-G MUTANT_BANK=1,formal/hist_reads_bank1.blacklist,1); \
	test $$status -eq 0
	@$(call mutant_proof,hist_reads_never,$(HIST_PROOF_SOURCES),hist_reads_copy,-G MUTANT_BANK=1 -G NEVER=1,formal/hist_reads_bank1.blacklist,1); \
	test $$status -ne 0 && grep -q ' and [1-9][0-9]* are unproven' $(PROOF_DIR)/hist_reads_never.status

# Extra reads of ring bank 2, and the bank that never reads
prove-ring-reads:
	@$(call mutant_proof,ring_reads_bank2,$(RING_PROOF_SOURCES),ring_reads_copy,-G MUTANT_BANK=2,formal/ring_reads.blacklist,2); \
	test $$status -eq 0
	@$(call mutant_proof,ring_reads_never,$(RING_PROOF_SOURCES),ring_reads_copy,-G MUTANT_BANK=2 -G NEVER=1,formal/ring_reads.blacklist,2); \
	test $$status -ne 0 && grep -q ' and [1-9][0-9]* are unproven' $(PROOF_DIR)/ring_reads_never.status

# Extra writes of the March sequencer in the last step of the mask element, and writes of ones in its first
# element, which must fail; then a 64-word collar that writes in every cycle in which it holds the macro, and one
# that writes bit 0 inverted, which must fail. Each runs PDR on a miter of the two with the macro followed at one
# address (formal/bist_writes.sv).
BIST_PROOF_DIR := $(PROOF_DIR)/bist_writes
BIST_MASK_STEP_SED := s/op_write = step != 2'd2;/op_write = 1'b1;/
BIST_FIRST_ONES_SED := /3'd0: begin/,/end/ s/op_write = 1'b1;/op_write = 1'b1; write_value = 1'b1;/
BIST_RENAME_SED := s/^module rto_mbist_seq (/module rto_mbist_seq_mutant (/

# $(call bist_proof,TASK,RESULT): the task must end with DONE (RESULT
bist_proof = cd $(BIST_PROOF_DIR) && timeout 1800 sby -f bist_writes.sby $(1) > $(1).log 2>&1; \
    grep -h 'Elapsed clock\|DONE' $(1).log; grep -q 'DONE ($(2)' $(1).log

prove-bist-writes:
	rm -rf $(BIST_PROOF_DIR)
	mkdir -p $(BIST_PROOF_DIR)
	sed -e "$(BIST_RENAME_SED)" -e "$(BIST_MASK_STEP_SED)" rtl/rto_mbist_seq.sv > $(BIST_PROOF_DIR)/mask_step_write.sv
	sed -e "$(BIST_RENAME_SED)" -e "$(BIST_FIRST_ONES_SED)" rtl/rto_mbist_seq.sv > $(BIST_PROOF_DIR)/first_element_ones.sv
	sed -e "$(BIST_RENAME_SED)" rtl/rto_mbist_seq.sv > $(BIST_PROOF_DIR)/same_sequencer.sv
	test $$(diff rtl/rto_mbist_seq.sv $(BIST_PROOF_DIR)/mask_step_write.sv | grep -c '^>') -eq 2
	test $$(diff rtl/rto_mbist_seq.sv $(BIST_PROOF_DIR)/first_element_ones.sv | grep -c '^>') -eq 2
	sed -e 's#^RTL/#$(CURDIR)/rtl/#' -e 's#^FORMAL/#$(CURDIR)/formal/#' -e 's#^PROOF/##' formal/bist_writes.sby \
	    > $(BIST_PROOF_DIR)/bist_writes.sby
	$(call bist_proof,prove,PASS)
	$(call bist_proof,first_element_ones,FAIL)

# The collar's test write enable held at 1 is still undecided after 25 minutes, so it stays out of prove-survivors.
prove-collar-writes: prove-bist-writes
	$(call bist_proof,collar_data_flip,FAIL)
	$(call bist_proof,collar_write,PASS)

# The ACK queue's shift condition held at 1 for the storage move: the slice bench's ack_burst run must fail on it.
ACK_QUEUE_MUTANT := $(PROOF_DIR)/ack_queue_shift
ACK_QUEUE_SED := s/^      if (shift) begin$$/      if (shift || (i + 1 < DEPTH \&\& entry_valid[(i + 1) % DEPTH])) begin/

test-ack-queue-shift:
	rm -rf $(ACK_QUEUE_MUTANT)
	mkdir -p $(ACK_QUEUE_MUTANT)
	cp -r rtl $(ACK_QUEUE_MUTANT)/
	sed -i '$(ACK_QUEUE_SED)' $(ACK_QUEUE_MUTANT)/rtl/rto_slice_inq.sv
	! cmp -s rtl/rto_slice_inq.sv $(ACK_QUEUE_MUTANT)/rtl/rto_slice_inq.sv
	$(SLICE_BENCH_VERILATOR) --Mdir $(ACK_QUEUE_MUTANT)/obj $(addprefix $(ACK_QUEUE_MUTANT)/,$(SLICE_NAMES) \
	    $(SLICE_BENCH_MODELS)) $(SLICE_BENCH_CELLS) $(shell cat tb/rto_slice_tb.f) > $(ACK_QUEUE_MUTANT)/build.log 2>&1 \
	    || { tail -20 $(ACK_QUEUE_MUTANT)/build.log; exit 1; }
	timeout 60 $(ACK_QUEUE_MUTANT)/obj/Vrto_slice_tb +test=ack_burst > $(ACK_QUEUE_MUTANT)/run.log 2>&1; \
	    grep -q '^BENCH FAIL' $(ACK_QUEUE_MUTANT)/run.log
	grep -m 1 'ACKs cleared their entries' $(ACK_QUEUE_MUTANT)/run.log

# A 64-word collar that never takes a test read and so never compares: the engine bench's bist_faults run, which
# plants a fault in every macro, must fail on it. The read range is held at 0 in every 64-word collar.
COLLAR_RANGE_MUTANT := $(PROOF_DIR)/collar_read_range
COLLAR_RANGE_SED := s/assign test_read_in_range = test_read_address\[6:ADDRESS_BITS\] == '0;/assign test_read_in_range = 1'b0;/
ENGINE_BENCH_SOURCES = $(ENGINE_NAMES) $(SLICE_BENCH_MODELS)

test-collar-read-range:
	rm -rf $(COLLAR_RANGE_MUTANT)
	mkdir -p $(COLLAR_RANGE_MUTANT)
	cp -r rtl $(COLLAR_RANGE_MUTANT)/
	sed -i "$(COLLAR_RANGE_SED)" $(COLLAR_RANGE_MUTANT)/rtl/rto_sram_collar.sv
	! cmp -s rtl/rto_sram_collar.sv $(COLLAR_RANGE_MUTANT)/rtl/rto_sram_collar.sv
	$(VERILATOR) --binary --timing -j 4 --top-module rto_engine_tb -Wno-fatal -Wno-lint -Wno-style \
	    --Mdir $(COLLAR_RANGE_MUTANT)/obj $(addprefix $(COLLAR_RANGE_MUTANT)/,$(ENGINE_BENCH_SOURCES)) \
	    $(SLICE_BENCH_CELLS) $(shell cat tb/rto_engine_tb.f) > $(COLLAR_RANGE_MUTANT)/build.log 2>&1 \
	    || { tail -20 $(COLLAR_RANGE_MUTANT)/build.log; exit 1; }
	timeout 300 $(COLLAR_RANGE_MUTANT)/obj/Vrto_engine_tb +test=bist_faults > $(COLLAR_RANGE_MUTANT)/run.log 2>&1; \
	    grep -q '^BENCH FAIL' $(COLLAR_RANGE_MUTANT)/run.log
	grep -m 1 'bist_pass 1 with expected flags' $(COLLAR_RANGE_MUTANT)/run.log

# ACK queue bound: no slice's ACK queue ever holds a seventh record, which the entry 5 survivor needs
# ports_open is cut to a free input, which covers every ready, BIST and clear behaviour. test_mode is held at 0, as
# in func and bist modes, since it switches core_rst_n between rst_n and core_reset_flop_n. Later core resets must
# last the interface's 16 cycles: one of one or two cycles reaches the distributor two cycles before the slices, and
# the credits of pops in between then add to the refilled counters. Six records are reachable, and a ninth credit
# per slice gives a seventh, so both bad cases must fail.
ACK_BOUND_DIR := $(PROOF_DIR)/ack_queue_bound
ACK_BOUND_NINE_SED := s/ack_credits\[i\] <= CREDIT_BITS'(INPUT_QUEUE_DEPTH);/ack_credits[i] <= CREDIT_BITS'(INPUT_QUEUE_DEPTH + 1);/

# $(call ack_bound_proof,TASK,RESULT): the task must end with DONE (RESULT
ack_bound_proof = cd $(ACK_BOUND_DIR) && timeout 1800 sby -j 1 -f ack_queue_bound.sby $(1) > $(1).log 2>&1; \
    grep -h 'Elapsed clock\|failed assertion\|DONE' $(1).log; grep -q 'DONE ($(2)' $(1).log

prove-ack-queue-bound:
	rm -rf $(ACK_BOUND_DIR)
	mkdir -p $(ACK_BOUND_DIR)
	sed -e "$(ACK_BOUND_NINE_SED)" $(SOURCE_ROOT)rtl/rto_distributor.sv > $(ACK_BOUND_DIR)/nine_credits.sv
	test $$(diff $(SOURCE_ROOT)rtl/rto_distributor.sv $(ACK_BOUND_DIR)/nine_credits.sv | grep -c '^>') -eq 1
	printf '%s\n' $(addprefix $(CURDIR)/,$(ENGINE_FILES)) > $(ACK_BOUND_DIR)/engine.f
	sed -e 's#^$(CURDIR)/$(SOURCE_ROOT)rtl/rto_distributor.sv$$#$(CURDIR)/$(ACK_BOUND_DIR)/nine_credits.sv#' \
	    $(ACK_BOUND_DIR)/engine.f > $(ACK_BOUND_DIR)/nine_credits.f
	test $$(diff $(ACK_BOUND_DIR)/engine.f $(ACK_BOUND_DIR)/nine_credits.f | grep -c '^>') -eq 1
	sed -e 's#^FORMAL/#$(CURDIR)/formal/#' -e 's#^PROOF/##' formal/ack_queue_bound.sby \
	    > $(ACK_BOUND_DIR)/ack_queue_bound.sby
	$(call ack_bound_proof,prove,PASS)
	$(call ack_bound_proof,resets,PASS)
	$(call ack_bound_proof,six_entries,FAIL)
	$(call ack_bound_proof,nine_credits,FAIL)

prove-survivors: prove-hist-reads prove-ring-reads prove-bist-writes test-ack-queue-shift test-collar-read-range

.PHONY: prove-hist-reads prove-ring-reads prove-bist-writes prove-collar-writes test-ack-queue-shift test-collar-read-range \
        prove-ack-queue-bound prove-survivors
