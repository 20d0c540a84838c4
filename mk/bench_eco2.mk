# The release 1.2 bench's runs on bad expectations, each of which must end with BENCH FAIL and give its error, and its
# PATH_TIMEOUT run on the release 1.1 sources, which must fail the same way

ECO2_BENCH_DIR := build/eco2/bench
ECO2_BENCH_BIN := $(ECO2_BENCH_DIR)/obj/Vrto_engine_tb
ECO2_BENCH_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/rto_engine_eco2.json) \
    $(ECO2_SRC)/rtl/models/fakeregfile_128x64.v $(ECO2_SRC)/rtl/models/fakeregfile_64x64.v $(SLICE_BENCH_CELLS)
ECO2_BENCH_VERILATOR = $(VERILATOR) --binary --timing -j 4 --top-module rto_engine_tb -Wno-fatal -Wno-lint -Wno-style

# Run/fault and the error that it must give
ECO2_BENCH_FAULTS := path_timeout/served_in_bist path_timeout/refused_after_ready path_timeout/refused_data \
    path_timeout/write_refused path_timeout/windows path_timeout/setup_reference ack_burst/spread
path_timeout/served_in_bist.expect := BIST mode, before the run: PATH_TIMEOUT read refused, expected served
path_timeout/refused_after_ready.expect := READY after BIST: PATH_TIMEOUT read served with 00001388, expected apb_slverr
path_timeout/refused_data.expect := PATH_TIMEOUT of path 3 refused with 80120000
path_timeout/write_refused.expect := write to 054: done 1 slverr 0, expected slverr 1
path_timeout/windows.expect := pulse of 1 cycles: PATH_TIMEOUT read refused, expected served
path_timeout/setup_reference.expect := back to back, rise -5 cycles after the take-up: PATH_TIMEOUT read refused, expected served
ack_burst/spread.expect := only 0 of 32 deep bursts ran out of ACK credits

$(ECO2_BENCH_BIN): $(ECO2_SRC)/applied designs/rto_engine_eco2.json
	mkdir -p $(ECO2_BENCH_DIR)
	rm -rf $(ECO2_BENCH_DIR)/obj
	$(ECO2_BENCH_VERILATOR) --Mdir $(ECO2_BENCH_DIR)/obj $(ECO2_BENCH_SOURCES) > $(ECO2_BENCH_DIR)/build.log 2>&1 \
	    || { tail -20 $(ECO2_BENCH_DIR)/build.log; exit 1; }

# $(call eco2_fault_check,RUN/FAULT)
eco2_fault_check = log=$(ECO2_BENCH_DIR)/$(subst /,.,$(1)).log; \
    timeout 120 $(ECO2_BENCH_BIN) +test=$(patsubst %/,%,$(dir $(1))) +fault=$(notdir $(1)) > $$log 2>&1; \
    if grep -q '^BENCH FAIL' $$log && grep -q -F -- '$($(1).expect)' $$log; then passed=$$((passed + 1)); \
    else failed="$$failed $(1)"; fi;

bench-faults-eco2: $(ECO2_BENCH_BIN)
	@passed=0; failed=""; \
	$(foreach item,$(ECO2_BENCH_FAULTS),$(call eco2_fault_check,$(item))) \
	if [ -n "$$failed" ]; then echo "bench-faults-eco2: failed:$$failed"; fi; \
	echo "bench-faults-eco2: $$passed of $(words $(ECO2_BENCH_FAULTS)) bad expectations failed as listed"; \
	test -z "$$failed"

# The release 1.1 sources with the release 1.2 bench patch alone, so PATH_TIMEOUT is served in BIST mode
ECO2_R11_DIR := $(ECO2_BENCH_DIR)/release_1.1
ECO2_R11_BIN := $(ECO2_R11_DIR)/obj/Vrto_engine_tb
ECO2_BENCH_PATCH := eco/1.2/60-path-timeout-bench.patch
ECO2_R11_EXPECT := BIST mode, before the run: PATH_TIMEOUT read served with 80000120, expected apb_slverr

$(ECO2_R11_BIN): $(ECO_SRC)/applied $(ECO2_BENCH_PATCH) designs/rto_engine_eco2.json
	rm -rf $(ECO2_R11_DIR)
	mkdir -p $(ECO2_R11_DIR)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO2_R11_DIR)/
	patch -d $(ECO2_R11_DIR) -p1 -s --no-backup-if-mismatch < $(ECO2_BENCH_PATCH)
	$(ECO2_BENCH_VERILATOR) --Mdir $(ECO2_R11_DIR)/obj $(subst $(ECO2_SRC)/,$(ECO2_R11_DIR)/,$(ECO2_BENCH_SOURCES)) \
	    > $(ECO2_R11_DIR)/build.log 2>&1 || { tail -20 $(ECO2_R11_DIR)/build.log; exit 1; }

bench-path-timeout-r11: $(ECO2_R11_BIN)
	timeout 120 $(ECO2_R11_BIN) +test=path_timeout > $(ECO2_R11_DIR)/path_timeout.log 2>&1; \
	    grep -q '^BENCH FAIL' $(ECO2_R11_DIR)/path_timeout.log
	grep -m 1 -F -- '$(ECO2_R11_EXPECT)' $(ECO2_R11_DIR)/path_timeout.log

.PHONY: bench-faults-eco2 bench-path-timeout-r11
