# Testbench BIST log for the hand-off, from the bench's bist and bist_faults runs in the four-state simulator
# The hand-off's release (mk/handoff.mk) picks the folder, the bench and the RTL.

BIST_LOG = $(HANDOFF_DIR)/bist_log.txt
BIST_LOG_BENCH = $(HANDOFF_WORK)/bench
BIST_LOG_RUNS := bist bist_faults
BIST_LOG_LINES := bist/1 bist/2 $(addprefix bist_faults/,1 2 3 4 5 6 7 8 9 10 11 12)
# The bench runs at the core clock period of its design's sign-off bench
BIST_LOG_PERIOD_NS = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk"))' designs/$(HANDOFF_BENCH).json)
BIST_LOG_FORMAT := ^BIST_LOG run=[^ ]+ fault=[^ ]+ macro=[^ ]+ bit=[^ ]+ cycles=[0-9]+ status=[0-9a-f]{8} fail_lo=[0-9a-f]{8} fail_hi=[0-9a-f]{8} pass=[01]$$

# The simulator exits with 0 after a run that fails its checks, so each log's last line is read as well.
bist-log:
	test -n "$(BIST_LOG_PERIOD_NS)" || { echo "bist-log: no clk period in designs/$(HANDOFF_BENCH).json"; exit 1; }
	mkdir -p $(dir $(BIST_LOG))
	rm -f $(BIST_LOG) $(BIST_LOG).lines
	for test in $(BIST_LOG_RUNS); do \
	    $(MAKE) --no-print-directory sim-bench TEST=$$test SEED=1 BENCH_DESIGN=$(HANDOFF_BENCH) BENCH_DIR=$(BIST_LOG_BENCH) \
	        BENCH_PLUSARGS=+period_ns=$(BIST_LOG_PERIOD_NS) \
	        || exit 1; \
	    test "$$(tail -1 $(BIST_LOG_BENCH)/$$test.log)" = "BENCH PASS" || { echo "bist-log: run $$test failed"; exit 1; }; \
	    grep '^BIST_LOG ' $(BIST_LOG_BENCH)/$$test.log >> $(BIST_LOG).lines; \
	done

# One line of the stated format for every BIST run, and no other
	for run in $(BIST_LOG_LINES); do \
	    test "$$(grep -c " run=$$run " $(BIST_LOG).lines)" = 1 || { echo "bist-log: no single line for run $$run"; exit 1; }; \
	done
	test "$$(wc -l < $(BIST_LOG).lines)" = "$(words $(BIST_LOG_LINES))" || { echo "bist-log: unexpected lines"; exit 1; }
	! grep -E -v '$(BIST_LOG_FORMAT)' $(BIST_LOG).lines || { echo "bist-log: lines above break the format"; exit 1; }

	{ echo "# make bist-log, release $(HANDOFF_RELEASE) ($(HANDOFF_BENCH_SOURCES)), clk period $(BIST_LOG_PERIOD_NS) ns, at commit $$(git describe --always --dirty)"; \
	    cat $(BIST_LOG).lines; } > $(BIST_LOG)
	rm -f $(BIST_LOG).lines
	cat $(BIST_LOG)

.PHONY: bist-log
