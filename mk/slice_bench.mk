# Slice bench: the long-time cases at the slice's ports, its runs on bad expectations, and the survivors' checks

SLICE_BENCH_DIR := build/h_slice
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
