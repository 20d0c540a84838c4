# Release 1.4: the 1.2 GHz grade on a new layout of both levels
#
# The patches in eco/1.4/ are applied in name order to a copy of the release 1.3 sources without that release's
# mends (R13_BASE in mk/sources.mk), since release 1.4 carries mends of its own. Both levels are synthesized at
# 833 ps and laid out anew by the stages of the Makefile, called with RELEASE=1.4, into build/synth14 and
# build/pnr14. Outline and pins are those of release 1.3.

R14_SRC := build/r14/src
R14_PATCHES := $(sort $(wildcard eco/1.4/*.patch))
R14_SLICE_DIR := build/pnr14/rto_slice
R14_ENGINE_DIR := build/pnr14/rto_engine

# Patched sources
# The marker holds the digest of every patched file, so that a change in an earlier release's patches reaches the
# sources built on them.
$(R14_SRC)/sources.digest: $(R14_PATCHES) $(R13_BASE)/applied

$(R14_SRC)/applied: $(R14_SRC)/sources.digest
	rm -rf $(R14_SRC)/rtl $(R14_SRC)/tb $(R14_SRC)/model
	cp -r $(R13_BASE)/rtl $(R13_BASE)/tb $(R13_BASE)/model $(R14_SRC)/
	for patch in $(R14_PATCHES); do \
	    patch -d $(R14_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "r14-src: $$patch does not apply"; exit 1; }; \
	done
	cd $(R14_SRC) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum > applied.new && mv applied.new applied

# The top's layout sources: every patch but those that a metal-only change makes on the final layout of run 34.
# The hold of the slices in test mode after bist_mode falls (60-bist-drain-rtl) is such a change, made from spare
# cells of the top (flow/r14_drain_rto_engine.tcl, below), and the slice has no part in it.
R14_ECO_PATCHES := eco/1.4/60-bist-drain-rtl.patch
R14_LAYOUT_SRC := build/r14/layout_src
R14_LAYOUT_PATCHES := $(filter-out $(R14_ECO_PATCHES),$(R14_PATCHES))

$(R14_LAYOUT_SRC)/sources.digest: $(R14_LAYOUT_PATCHES) $(R13_BASE)/applied

$(R14_LAYOUT_SRC)/applied: $(R14_LAYOUT_SRC)/sources.digest
	rm -rf $(R14_LAYOUT_SRC)/rtl $(R14_LAYOUT_SRC)/tb $(R14_LAYOUT_SRC)/model
	cp -r $(R13_BASE)/rtl $(R13_BASE)/tb $(R13_BASE)/model $(R14_LAYOUT_SRC)/
	for patch in $(R14_LAYOUT_PATCHES); do \
	    patch -d $(R14_LAYOUT_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "r14-src: $$patch does not apply"; exit 1; }; \
	done
	cd $(R14_LAYOUT_SRC) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum > applied.new && mv applied.new applied

r14-src: $(R14_SRC)/applied $(R14_LAYOUT_SRC)/applied

# Each mend's testbench run, at the core clock period of the sign-off bench. The sign-off command takes at most 12
# runs of a bench, which the locked bench's list fills, so these runs stand outside that list: bench-r14-mends runs
# them on release 1.4's sources, where each must pass, and bench-r14-unmended on the sources with every patch but
# that mend, where it must fail.
# An entry is run:patch, and a third field names a later patch built on that one, which the copy leaves out too:
# the hold of the slices in test mode reads the bist_mode history that the mend of the record ports adds.
R14_MENDS := quantile_walk:20-quantile-walk-rtl bist_pulse_ports:30-bist-pulse-ports-rtl:60-bist-drain-rtl \
    ack_backlog_order:40-send-ack-order-rtl bist_pulse_drain:60-bist-drain-rtl
# ack_behind_held_send covers the distributor's ACK hold, histogram_edges buckets that the locked runs leave empty and
# samples on one bucket in back-to-back cycles, and bist_core_reset a core reset during a BIST run; none has a mend of
# its own.
R14_MEND_RUNS := $(foreach mend,$(R14_MENDS),$(firstword $(subst :, ,$(mend)))) ack_behind_held_send histogram_edges \
    bist_core_reset
R14_UNMENDED := build/r14/unmended
R14_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/rto_engine_r14.json)
R14_BENCH_PERIOD_NS = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk"))' designs/rto_engine_r14.json)

bench-r14-mends: r14-src
	@test -n "$(R14_BENCH_PERIOD_NS)" || { echo "bench-r14-mends: no clk period in designs/rto_engine_r14.json"; exit 1; }
	@for run in $(R14_MEND_RUNS); do \
	    $(MAKE) --no-print-directory sim-bench TEST=$$run BENCH_DESIGN=rto_engine_r14 BENCH_DIR=build/r14/mends \
	        BENCH_PLUSARGS=+period_ns=$(R14_BENCH_PERIOD_NS) || exit 1; \
	done

bench-r14-unmended: $(R13_BASE)/applied
	@test -n "$(R14_BENCH_PERIOD_NS)" || { echo "bench-r14-unmended: no clk period in designs/rto_engine_r14.json"; exit 1; }
	@for mend in $(R14_MENDS); do \
	    run=$$(echo $$mend | cut -d: -f1); patch_name=$$(echo $$mend | cut -d: -f2); also=$$(echo $$mend | cut -d: -f3); \
	    source=$(R14_UNMENDED)/$$run; \
	    for name in $$patch_name $$also; do \
	        test -f eco/1.4/$$name.patch || { echo "bench-r14-unmended: no eco/1.4/$$name.patch"; exit 1; }; \
	    done; \
	    rm -rf $$source; mkdir -p $$source; cp -r $(R13_BASE)/rtl $(R13_BASE)/tb $(R13_BASE)/model $$source/; \
	    for patch in $(R14_PATCHES); do \
	        test "$$patch" = "eco/1.4/$$patch_name.patch" && continue; \
	        test -n "$$also" && test "$$patch" = "eco/1.4/$$also.patch" && continue; \
	        patch -d $$source -p1 -s --no-backup-if-mismatch < $$patch || { echo "bench-r14-unmended: $$patch does not apply"; exit 1; }; \
	    done; \
	    $(MAKE) --no-print-directory sim-bench TEST=$$run BENCH_DIR=$$source/logs BENCH_PLUSARGS=+period_ns=$(R14_BENCH_PERIOD_NS) \
	        BENCH_FILES="$(subst $(R14_SRC),$$source,$(R14_BENCH_FILES))" > $$source/make.log 2>&1; \
	    last="$$(tail -1 $$source/logs/$$run.log)"; \
	    case "$$last" in "BENCH FAIL"*) echo "$$run without $$patch_name$${also:+ and $$also}: $$last, as expected";; \
	        *) echo "bench-r14-unmended: $$run without $$patch_name$${also:+ and $$also} ended with: $$last"; exit 1;; esac; \
	done

# Faults that only one run can see, each on a copy of release 1.4's sources, where that run must fail with its own
# message. The memory test controller's state without its reset: after a core reset in a BIST run the controller
# still waits for the drain, and then runs without a start, or for the slices' done, and then ignores the next start.
R14_FAULTS := build/r14/faults
R14_STATE_RESET_SED := s/^      state <= IDLE;$$/      ;/

bench-r14-faults: r14-src
	@test -n "$(R14_BENCH_PERIOD_NS)" || { echo "bench-r14-faults: no clk period in designs/rto_engine_r14.json"; exit 1; }
	rm -rf $(R14_FAULTS)/mbist_state_reset
	mkdir -p $(R14_FAULTS)/mbist_state_reset
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(R14_SRC)/model $(R14_FAULTS)/mbist_state_reset/
	sed -i '$(R14_STATE_RESET_SED)' $(R14_FAULTS)/mbist_state_reset/rtl/rto_mbist_ctrl.sv
	test $$(diff $(R14_SRC)/rtl/rto_mbist_ctrl.sv $(R14_FAULTS)/mbist_state_reset/rtl/rto_mbist_ctrl.sv | grep -c '^>') -eq 1
	$(MAKE) --no-print-directory sim-bench TEST=bist_core_reset BENCH_DIR=$(R14_FAULTS)/mbist_state_reset/logs \
	    BENCH_PLUSARGS=+period_ns=$(R14_BENCH_PERIOD_NS) \
	    BENCH_FILES="$(subst $(R14_SRC),$(R14_FAULTS)/mbist_state_reset,$(R14_BENCH_FILES))" \
	    > $(R14_FAULTS)/mbist_state_reset/make.log 2>&1; \
	log=$(R14_FAULTS)/mbist_state_reset/logs/bist_core_reset.log; \
	case "$$(tail -1 $$log)" in "BENCH FAIL"*) ;; \
	    *) echo "bench-r14-faults: bist_core_reset on the state without reset ended with: $$(tail -1 $$log)"; exit 1;; esac; \
	grep -m 1 'bist_core_reset/drain+0: bist_done rose' $$log && grep -m 1 'bist_core_reset/run+200: no bist_done' $$log

# Any target of the Makefile on release 1.4, for example make r14-slice-place or make r14-layout
r14-%: r14-src
	$(MAKE) --no-print-directory RELEASE=1.4 $*

# CI's steps on release 1.4 are named here, since make applies no pattern rule to a phony target
R14_CI_STEPS := $(addprefix r14-,ci-place ci-equiv ci-signoff-slice ci-signoff-engine ci-early-slice ci-early-engine \
    ci-check bench-slice)

$(R14_CI_STEPS): r14-src
	$(MAKE) --no-print-directory RELEASE=1.4 $(patsubst r14-%,%,$@)

# The top's ECO stages on the final layout of run 34
# The start is the top's final DEF from the layout sources. First the hold of the slices in test mode, in metal: a cut
# takes slice_bist_mode's D pin off the old next state with only the wiring that led to it, the ECO routes the touched
# and new nets in a scratch database in which every other net is held, and the splice puts their wiring into the
# start DEF. Then the first repeater of the scan_in[26] feedthrough moves beside its pin and the clock leaf buffer of
# a late port register of the merge is upsized, with their nets routed the same way and the fill placed again. The final stage extracts and reports the result without
# placing anything. The reference of sign-off's equivalence check is synthesized from every source.
R14_SYNTH_DIR := build/synth14
R14_KIT_CELL_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
R14_DRAIN_DIR := build/pnr14/rto_engine_drain
R14_DRAIN_START_DEF := $(R14_ENGINE_DIR)/9_final.def
R14_DRAIN_CUTS := net4333/slice_bist_mode$$_DFF_P_/D
R14_DRAIN_LAYERS := ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M6
# The scan input feedthrough's moved repeater: its two nets from M5 up, so that the 48 um from the pin's column to
# the climb over the slice run on M6. With M2 allowed that run took M2 and the path missed by 3.2 ps in the flow;
# from M4 it met by 8.7 ps (0.4 ps at sign-off), and from M5 by 21.0 ps.
R14_FEED_LAYERS := ECO_BOTTOM_LAYER=M5 ECO_TOP_LAYER=M7
R14_FEED_CELL := feed_start18017
R14_FEED_RESIZED := clkbuf_leaf_88_clk=BUFx12f_ASAP7_75t_SL
R14_SLICE_VIEWS := $(R14_SLICE_DIR)/rto_slice.lef $(foreach corner,SS TT FF,$(R14_SLICE_DIR)/rto_slice_$(corner).lib)
R14_DRAIN_STAGE = FLOW_RELEASE=1.4 DESIGN=rto_engine BUILD_DIR=$(R14_DRAIN_DIR) VIEWS_DIR=$(R14_SYNTH_DIR)/macros \
    NETLIST=$(R14_SYNTH_DIR)/rto_engine_drain/synth.v SDC=constraints/rto_engine_r14.func.sdc SLICE_VIEWS=$(R14_SLICE_DIR)

$(R14_SYNTH_DIR)/rto_engine_drain/synth.v: $(R14_SRC)/applied $(R14_SLICE_DIR)/rto_slice_SS.lib \
    constraints/rto_engine_r14.func.sdc constraints/rto_engine_r14.sdc

# mk/r14.mk holds the stages' cut, layers and cell, so it counts among their inputs
$(R14_DRAIN_DIR)/8_eco.digest: flow/eco2_prune.py flow/r14_drain_rto_engine.tcl flow/eco2_splice.py flow/spares.tcl \
    flow/r14_feed_rto_engine.tcl flow/r14_feed_splice.py mk/r14.mk \
    flow/rto_engine.cfg.tcl flow/kit.tcl flow/chip.cfg.tcl flow/r13.cfg.tcl flow/r14.cfg.tcl $(R14_DRAIN_START_DEF) \
    $(R14_SLICE_VIEWS) | $(R14_ENGINE_DIR)/9_final.odb
$(R14_DRAIN_DIR)/9_final.digest: flow/eco2_final.tcl flow/rto_engine.cfg.tcl flow/kit.tcl flow/chip.cfg.tcl \
    flow/r13.cfg.tcl flow/r14.cfg.tcl constraints/rto_engine_r14.sdc constraints/rto_engine_r14.func.sdc \
    constraints/rto_engine_r14.shift.sdc constraints/rto_engine_r14.bist.sdc $(R14_DRAIN_DIR)/8_eco.def $(R14_SLICE_VIEWS)

$(R14_DRAIN_DIR)/8_eco.def: $(R14_DRAIN_DIR)/8_eco.digest
	@start=$$(date +%s); mkdir -p $(@D); \
	python3 flow/eco2_prune.py $(addprefix --lef ,$(R14_KIT_CELL_LEFS)) $(foreach cut,$(R14_DRAIN_CUTS),--cut '$(cut)') \
	    $(R14_DRAIN_START_DEF) $(@D)/8_eco_cut.def > $(@D)/8_eco.log 2>&1 || { cat $(@D)/8_eco.log; exit 1; }; \
	$(R14_DRAIN_LAYERS) ECO_THREADS=$(PNR_THREADS) START_DEF=$(@D)/8_eco_cut.def $(R14_DRAIN_STAGE) \
	    $(PNR_RUN) flow/r14_drain_rto_engine.tcl >> $(@D)/8_eco.log 2>&1 || { tail -20 $(@D)/8_eco.log; exit 1; }; \
	python3 flow/eco2_splice.py $(@D)/8_eco_cut.def $(@D)/8_eco_drain.def $(@D)/8_eco_scratch1.def $(@D)/drain_eco_nets.txt \
	    >> $(@D)/8_eco.log 2>&1 || { tail -5 $(@D)/8_eco.log; exit 1; }; \
	$(R14_FEED_LAYERS) ECO_THREADS=$(PNR_THREADS) START_DEF=$(@D)/8_eco_drain.def $(R14_DRAIN_STAGE) \
	    $(PNR_RUN) flow/r14_feed_rto_engine.tcl >> $(@D)/8_eco.log 2>&1 || { tail -20 $(@D)/8_eco.log; exit 1; }; \
	python3 flow/r14_feed_splice.py $(@D)/8_eco_drain.def $@ $(@D)/8_eco_feed_scratch.def $(@D)/feed_eco_nets.txt \
	    $(R14_FEED_CELL) $(R14_FEED_RESIZED) >> $(@D)/8_eco.log 2>&1 || { tail -5 $(@D)/8_eco.log; exit 1; }; \
	echo "rto_engine_drain 8_eco: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/times.txt
	@grep -E '^(drain_eco|feed_eco|eco2_prune|eco2_splice|r14_feed_splice)' $(@D)/8_eco.log

$(R14_DRAIN_DIR)/9_final.odb: $(R14_DRAIN_DIR)/9_final.digest
	@start=$$(date +%s); $(R14_DRAIN_STAGE) $(PNR_RUN) flow/eco2_final.tcl > $(@D)/9_final.log 2>&1 \
	    || { tail -20 $(@D)/9_final.log; exit 1; }; \
	echo "rto_engine_drain 9_final: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/times.txt
	@grep -E '^9_final:' $(@D)/9_final.log

$(R14_DRAIN_DIR)/rto_engine.gds: $(R14_DRAIN_DIR)/9_final.odb $(R14_SLICE_DIR)/rto_slice.gds flow/gds.py
	$(call stream_gds,$(R14_DRAIN_DIR)/9_final.def,$@,$(R14_SLICE_DIR)/rto_slice.lef,$(R14_SLICE_DIR)/rto_slice.gds)

# Called with RELEASE=1.4, from r14-all-layout
drain-layout: $(R14_DRAIN_DIR)/rto_engine.gds $(R14_SYNTH_DIR)/rto_engine_drain/synth.v

# The final top's abstract and timing views, each corner in a session of its own (make r14-drain-views)
R14_DRAIN_VIEWS := $(R14_DRAIN_DIR)/rto_engine.lef $(foreach corner,SS TT FF,$(R14_DRAIN_DIR)/rto_engine_$(corner).lib)

$(R14_DRAIN_DIR)/views.digest: flow/abstract.tcl flow/rto_engine.cfg.tcl flow/kit.tcl flow/chip.cfg.tcl flow/r13.cfg.tcl \
    flow/r14.cfg.tcl constraints/rto_engine_r14.sdc constraints/rto_engine_r14.views.sdc $(R14_DRAIN_DIR)/9_final.odb \
    $(R14_SLICE_VIEWS)

$(R14_DRAIN_VIEWS) &: $(R14_DRAIN_DIR)/views.digest
	@for corner in SS TT FF; do \
	    start=$$(date +%s); \
	    CORNER=$$corner $(R14_DRAIN_STAGE) $(PNR_RUN) flow/abstract.tcl > $(R14_DRAIN_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(R14_DRAIN_DIR)/views_$$corner.log; exit 1; }; \
	    echo "rto_engine_drain views_$$corner: $$(( $$(date +%s) - start )) s" | tee -a $(R14_DRAIN_DIR)/times.txt; \
	done

drain-views: $(R14_DRAIN_VIEWS)

.PHONY: drain-layout drain-views

# Sign-off of release 1.4
# The sign-off command on the slice and then on the top (whose levels check reads the slice's report), flat timing
# across both levels at 833 ps, and the project's own checks on the final layouts.
R14_CHECK_SETTINGS = RELEASE=1.4 CHECK_STAGE=9_final CHECKS_DIR=build/checks14 ENGINE_DIR=$(R14_DRAIN_DIR) \
    IR_SPLIT_REPORTS="build/signoff/rto_slice-r14/report.json build/signoff/rto_engine-r14/report.json" \
    PORT_SKEW_LIMIT_SS=40 CHECK_SLICE_SDC=rto_slice_r14 CHECK_ENGINE_SDC=rto_engine_r14 OWN_CHECKS="$(OWN_CHECKS) check-spares-r14 check-spares-r14-bad"

r14-all-layout: r14-src
	$(MAKE) --no-print-directory RELEASE=1.4 layout engine-gds drain-layout

R14_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# The frozen check compares each level's final DEF with release 1.3's, so those layouts are built first; in make
# signoff they already stand, and the steps rerun nothing.
signoff-slice-r14: r14-src r13-src
	$(MAKE) --no-print-directory RELEASE=1.3 slice-final
	signoff run signoff/rto_slice_r14.toml -j $(SIGNOFF_JOBS) $(R14_SIGNOFF_ARGS)

signoff-engine-r14: r14-src r13-src
	$(MAKE) --no-print-directory RELEASE=1.3 engine-final
	signoff run signoff/rto_engine_r14.toml -j $(SIGNOFF_JOBS) $(R14_SIGNOFF_ARGS)

flat-timing-r14:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat14 FLAT_ENGINE_BUILD=$(R14_DRAIN_DIR) \
	    FLAT_SLICE_BUILD=$(R14_SLICE_DIR) FLAT_SDC_NAME=rto_engine_r14 RELEASE=1.4

signoff-own-r14: r14-src
	$(MAKE) --no-print-directory check-own $(R14_CHECK_SETTINGS)

# Release 1.4 alone, from its layouts to its own checks
R14_SIGNOFF_STEPS := r14-all-layout signoff-slice-r14 signoff-engine-r14 flat-timing-r14 signoff-own-r14
SIGNOFF_STEPS += $(R14_SIGNOFF_STEPS)

signoff-r14:
	@passed=0; failed=""; \
	for step in $(R14_SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-r14: failed steps:$$failed"; fi; \
	echo "signoff-r14: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

.PHONY: r14-src bench-r14-mends bench-r14-unmended bench-r14-faults r14-all-layout signoff-slice-r14 signoff-engine-r14 flat-timing-r14 signoff-own-r14 signoff-r14

# Pictures of the release 1.4 layouts
R14_IMAGES := doc/images/rto_slice_r14_routed.png doc/images/rto_engine_r14_routed.png

doc/images/rto_slice_r14_routed.png: $(R14_SLICE_DIR)/9_final.odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R14_SLICE_DIR)/9_final.def IMAGE_LEFS= IMAGE_PNG=$@ IMAGE_RESOLUTION=0.35 \
	    openroad -no_splash -exit flow/image.tcl > $(R14_SLICE_DIR)/image_routed.log 2>&1 \
	    || { tail $(R14_SLICE_DIR)/image_routed.log; exit 1; }

doc/images/rto_engine_r14_routed.png: $(R14_DRAIN_DIR)/9_final.odb $(R14_SLICE_DIR)/rto_slice.lef flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R14_DRAIN_DIR)/9_final.def IMAGE_LEFS=$(R14_SLICE_DIR)/rto_slice.lef \
	    IMAGE_PNG=$@ IMAGE_RESOLUTION=1.0 openroad -no_splash -exit flow/image.tcl > $(R14_DRAIN_DIR)/image_routed.log 2>&1 \
	    || { tail $(R14_DRAIN_DIR)/image_routed.log; exit 1; }

# The metal-only change on the top: the spares taken into use in bright green, the other spares in yellow and the
# change's routed nets in dark green, round spare group 44 and the port state's registers
doc/images/rto_engine_r14_drain_change.png: $(R14_DRAIN_DIR)/9_final.odb $(R14_SLICE_DIR)/rto_slice.lef flow/image_eco2.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R14_DRAIN_DIR)/9_final.def IMAGE_LEFS=$(R14_SLICE_DIR)/rto_slice.lef \
	    IMAGE_USED=$(R14_DRAIN_DIR)/spares_used.txt IMAGE_NETS=$(R14_DRAIN_DIR)/drain_eco_nets.txt \
	    IMAGE_WINDOW="112 40 160 88" IMAGE_PNG=$@ IMAGE_RESOLUTION=0.04 \
	    openroad -no_splash -exit flow/image_eco2.tcl > $(R14_DRAIN_DIR)/image_change.log 2>&1 \
	    || { tail $(R14_DRAIN_DIR)/image_change.log; exit 1; }

# The moved repeater of scan_in[26] and the upsized clock leaf, with their routed nets, beside the south edge
$(R14_DRAIN_DIR)/feed_eco_cells.txt: $(R14_DRAIN_DIR)/9_final.odb
	printf '%s\n' $(R14_FEED_CELL) $(firstword $(subst =, ,$(R14_FEED_RESIZED))) > $@

doc/images/rto_engine_r14_feed_change.png: $(R14_DRAIN_DIR)/9_final.odb $(R14_DRAIN_DIR)/feed_eco_cells.txt \
    $(R14_SLICE_DIR)/rto_slice.lef flow/image_eco2.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R14_DRAIN_DIR)/9_final.def IMAGE_LEFS=$(R14_SLICE_DIR)/rto_slice.lef \
	    IMAGE_USED=$(R14_DRAIN_DIR)/feed_eco_cells.txt IMAGE_NETS=$(R14_DRAIN_DIR)/feed_eco_nets.txt \
	    IMAGE_WINDOW="255 0 375 120" IMAGE_PNG=$@ IMAGE_RESOLUTION=0.1 \
	    openroad -no_splash -exit flow/image_eco2.tcl > $(R14_DRAIN_DIR)/image_feed.log 2>&1 \
	    || { tail $(R14_DRAIN_DIR)/image_feed.log; exit 1; }

R14_IMAGES += doc/images/rto_engine_r14_drain_change.png doc/images/rto_engine_r14_feed_change.png

images-r14: $(R14_IMAGES)

.PHONY: images-r14
