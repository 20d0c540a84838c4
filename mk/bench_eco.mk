# The release 1.1 bench's runs on bad expectations: each must end with BENCH FAIL and give its error

ECO_BENCH_DIR := build/eco/bench
ECO_BENCH_BIN := $(ECO_BENCH_DIR)/obj/Vrto_engine_tb
ECO_BENCH_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/rto_engine_eco.json) \
    $(ECO_SRC)/rtl/models/fakeregfile_128x64.v $(ECO_SRC)/rtl/models/fakeregfile_64x64.v $(SLICE_BENCH_CELLS)
ECO_BENCH_VERILATOR = $(VERILATOR) --binary --timing -j 4 --top-module rto_engine_tb -Wno-fatal -Wno-lint -Wno-style

# Run/fault and the error that it must give; rtx_age23 takes minutes and stays out
ECO_BENCH_FAULTS := rtx_telemetry/held_ready rtx_telemetry/age_last rtx_telemetry/decode rtx_telemetry/clear_ignored \
    rtx_telemetry/reset_kept rtx_telemetry/short_holds rtx_telemetry/no_loss ack_burst/burst_latency \
    ack_burst/lone_latency ack_burst/thin_burst limits/bad_path
rtx_telemetry/held_ready.expect := RTX_HELD reads
rtx_telemetry/age_last.expect := RTX_AGE_MAX reads
rtx_telemetry/decode.expect := read of 05c: done 1 slverr 1, expected slverr 0
rtx_telemetry/clear_ignored.expect := RTX_HELD reads
rtx_telemetry/reset_kept.expect := register 04c reads 00000000, expected
rtx_telemetry/short_holds.expect := the traffic lacked runs of rtx_ready low
rtx_telemetry/no_loss.expect := requests under traffic
ack_burst/burst_latency.expect := ACK_LATENCY_MAX 11, expected 7 to 7
ack_burst/lone_latency.expect := lone ACK on bank
ack_burst/thin_burst.expect := bursts filled their ACK queue
limits/bad_path.expect := never expired

$(ECO_BENCH_BIN): $(ECO_SRC)/applied designs/rto_engine_eco.json
	mkdir -p $(ECO_BENCH_DIR)
	rm -rf $(ECO_BENCH_DIR)/obj
	$(ECO_BENCH_VERILATOR) --Mdir $(ECO_BENCH_DIR)/obj $(ECO_BENCH_SOURCES) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	    || { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }

# $(call eco_fault_check,RUN/FAULT)
eco_fault_check = log=$(ECO_BENCH_DIR)/$(subst /,.,$(1)).log; \
    timeout 120 $(ECO_BENCH_BIN) +test=$(patsubst %/,%,$(dir $(1))) +fault=$(notdir $(1)) > $$log 2>&1; \
    if grep -q '^BENCH FAIL' $$log && grep -q -F -- '$($(1).expect)' $$log; then passed=$$((passed + 1)); \
    else failed="$$failed $(1)"; fi;

bench-faults-eco: $(ECO_BENCH_BIN)
	@passed=0; failed=""; \
	$(foreach item,$(ECO_BENCH_FAULTS),$(call eco_fault_check,$(item))) \
	if [ -n "$$failed" ]; then echo "bench-faults-eco: failed:$$failed"; fi; \
	echo "bench-faults-eco: $$passed of $(words $(ECO_BENCH_FAULTS)) bad expectations failed as listed"; \
	test -z "$$failed"

.PHONY: bench-faults-eco
