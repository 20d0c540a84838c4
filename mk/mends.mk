# Mend runs of releases 1.0 to 1.3
#
# Each release's mends (eco/mend/RELEASE) carry bench patches with the runs below. bench-mends runs them on every
# release's mended sources, where each must pass, and bench-unmended on a copy of each release's sources as they
# were before the mends, with only the bench patches applied, where each mend run must fail. histogram_edges, for
# buckets that the locked runs leave empty and samples on one bucket in back-to-back cycles, has no mend of its own
# and passes before the mends too.
MEND_RUNS := quantile_walk bist_pulse_ports ack_backlog_order ack_behind_held_send bist_pulse_drain
MEND_EXTRA_RUNS := histogram_edges
MEND_RELEASES := 1.0 1.1 1.2 1.3
# Release 1.1's design file has one place beside its eleven locked runs, which walk_and_edges takes: quantile_walk
# and then histogram_edges in one run. It fails before the mends, as quantile_walk does.
mend_more_runs_1.1 := walk_and_edges
MEND_DIR := build/mends

# Per release: the engine's design file, the mended tree and the tree before the mends
mend_design_1.0 := rto_engine
mend_design_1.1 := rto_engine_eco
mend_design_1.2 := rto_engine_eco2
mend_design_1.3 := rto_engine_r13
mend_tree_1.0 := $(R10_SRC)
mend_tree_1.1 := $(ECO_SRC)
mend_tree_1.2 := $(ECO2_SRC)
mend_tree_1.3 := $(R13_SRC)
mend_base_1.0 := .
mend_base_1.1 := $(ECO_BASE)
mend_base_1.2 := $(ECO2_BASE)
mend_base_1.3 := $(R13_BASE)
mend_bench_patches = $(filter %-bench.patch,$(call mend_patches,$(1)))
design_bench_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/$(1).json)
design_period_ns = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk"))' designs/$(1).json)

# $(call mend_release_runs,RELEASE)
define mend_release_runs
	@test -n "$(call mend_bench_patches,$(1))" || { echo "bench-mends: no bench patch in eco/mend/$(1)"; exit 1; }
	@for run in $(MEND_RUNS) $(MEND_EXTRA_RUNS) $(mend_more_runs_$(1)); do \
	    $(MAKE) --no-print-directory sim-bench TEST=$$run BENCH_DESIGN=$(mend_design_$(1)) BENCH_DIR=$(MEND_DIR)/$(1)/mended \
	        BENCH_PLUSARGS=+period_ns=$(call design_period_ns,$(mend_design_$(1))) > $(MEND_DIR)/$(1)/make_$$run.log 2>&1; \
	    last="$$(tail -1 $(MEND_DIR)/$(1)/mended/$$run.log 2>/dev/null)"; \
	    test "$$last" = "BENCH PASS" || { tail -5 $(MEND_DIR)/$(1)/make_$$run.log; \
	        echo "bench-mends: release $(1) run $$run ended with: $$last"; exit 1; }; \
	    echo "release $(1), $$run: $$last"; \
	done
endef

# $(call unmended_release_runs,RELEASE)
define unmended_release_runs
	@test -n "$(call mend_bench_patches,$(1))" || { echo "bench-unmended: no bench patch in eco/mend/$(1)"; exit 1; }
	rm -rf $(MEND_DIR)/$(1)/unmended
	mkdir -p $(MEND_DIR)/$(1)/unmended
	cp -r $(mend_base_$(1))/rtl $(mend_base_$(1))/tb $(mend_base_$(1))/model $(MEND_DIR)/$(1)/unmended/
	for patch in $(call mend_bench_patches,$(1)); do \
	    patch -d $(MEND_DIR)/$(1)/unmended -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@for run in $(MEND_RUNS) $(mend_more_runs_$(1)); do \
	    $(MAKE) --no-print-directory sim-bench TEST=$$run BENCH_DIR=$(MEND_DIR)/$(1)/unmended/logs \
	        BENCH_PLUSARGS=+period_ns=$(call design_period_ns,$(mend_design_$(1))) \
	        BENCH_FILES="$(subst $(mend_tree_$(1))/,$(MEND_DIR)/$(1)/unmended/,$(call design_bench_files,$(mend_design_$(1))))" \
	        > $(MEND_DIR)/$(1)/unmended/make_$$run.log 2>&1; \
	    last="$$(tail -1 $(MEND_DIR)/$(1)/unmended/logs/$$run.log 2>/dev/null)"; \
	    case "$$last" in "BENCH FAIL"*) echo "release $(1) before its mends, $$run: $$last, as expected";; \
	        *) tail -5 $(MEND_DIR)/$(1)/unmended/make_$$run.log; \
	           echo "bench-unmended: release $(1) before its mends, $$run ended with: $$last"; exit 1;; esac; \
	done
endef

# make applies no pattern rule to a phony target, so the per-release targets are not declared phony
bench-mends-%: r10-src eco-src eco2-src r13-src
	@mkdir -p $(MEND_DIR)/$*
	$(call mend_release_runs,$*)

bench-unmended-%: base-src
	$(call unmended_release_runs,$*)

bench-mends: $(addprefix bench-mends-,$(MEND_RELEASES))

bench-unmended: $(addprefix bench-unmended-,$(MEND_RELEASES))

.PHONY: bench-mends bench-unmended
