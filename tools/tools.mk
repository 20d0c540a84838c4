# Tool commands and the logic-side targets, included by the Makefile from the project's root

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# The routed repair rounds of the layout's ECO stage, for the levels whose settings ask for them
ECO_ROUTED_HOOK := tools/eco_routed.tcl

# The kit's home, from the environment where it is set; the synthesis script and the sign-off configurations read it
# from the environment too
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Release 1.0's sources: rtl/, tb/ and model/ with the release's mends (mk/sources.mk)
R10_SRC := build/r10/src

# Releases 1.3 and 1.4 are new implementations of both levels from their patched sources, in folders of their own
# (mk/r13.mk and mk/r14.mk call make with RELEASE=1.3 or 1.4). Their synthesis turns conditional loads into clock gates.
# Release 1.2's top is laid out anew on release 1.1's slice (mk/eco2.mk calls make with RELEASE=1.2), without them.
ifeq ($(RELEASE),1.4)
SYNTH_DIR := build/synth14
SOURCE_ROOT := build/r14/src/
SYNTH_GATING := CLOCK_GATING=1 CLOCK_GATE_MIN_BITS=4 CLOCK_GATE_MAX_BITS=64 CLOCK_GATE_NOT_NESTED=1
SYNTH_GATING_ENGINE := CLOCK_GATE_EXCEPT="u_merge.output_* u_merge.skid_*"
# The top's tree of about 440 ps (53 ps for 35 registers, growing by 0.4 for each doubling), whose 5% derates the
# paths from its ports and between its registers lose
SYNTH_TIMING_ENGINE := SYNTH_EFFORT=high SYNTH_FIGURES="latency 53 skew 0.1 skew_in 0.15 skew_out 0.15 aim 0.85" \
    SYNTH_KEEP_MODULES=rto_late_select
else ifeq ($(RELEASE),1.3)
SYNTH_DIR := build/synth13
SOURCE_ROOT := build/r13/src/
SYNTH_GATING := CLOCK_GATING=1 CLOCK_GATE_MIN_BITS=4 CLOCK_GATE_MAX_BITS=64 CLOCK_GATE_NOT_NESTED=1
# The merge's registers in the east strip keep an ungated clock, as the merge's floorplan assumes
SYNTH_GATING_ENGINE := CLOCK_GATE_EXCEPT="u_merge.output_* u_merge.skid_*"
else ifeq ($(RELEASE),1.2)
SYNTH_DIR := build/synth12
SOURCE_ROOT := build/eco2/src/
SYNTH_GATING :=
SYNTH_GATING_ENGINE :=
else
SYNTH_DIR := build/synth
SOURCE_ROOT := $(R10_SRC)/
SYNTH_GATING :=
SYNTH_GATING_ENGINE :=
endif

# Run-time macro views
MACRO_LIBS := $(SYNTH_DIR)/macros/fakeregfile_128x64.lib $(SYNTH_DIR)/macros/fakeregfile_64x64.lib

$(SYNTH_DIR)/macros/%.lib: $(KIT_LIB_DIR)/%.lib scripts/macro_liberty.tcl
	mkdir -p $(@D)
	tclsh scripts/macro_liberty.tcl $< $@

macro-libs: $(MACRO_LIBS)

# Sources, as the design files list them; release 1.4's own design files name its sources with their folder.
# SLICE_NAMES and ENGINE_NAMES are the same files within any release's source tree.
design_names = $(patsubst $(R10_SRC)/%,%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
ifeq ($(RELEASE),1.4)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)_r14.json)
else
design_files = $(addprefix $(SOURCE_ROOT),$(call design_names,$(1)))
endif
SLICE_NAMES := $(call design_names,rto_slice)
ENGINE_NAMES := $(call design_names,rto_engine)
SLICE_FILES := $(call design_files,rto_slice)
ENGINE_FILES := $(call design_files,rto_engine)

# Release 1.4's top is laid out from its sources without the patches that a metal-only change makes on its final
# layout (R14_ECO_PATCHES in mk/r14.mk), and its sign-off reference is synthesized from all of them
ifeq ($(RELEASE),1.4)
ENGINE_LAYOUT_FILES := $(subst build/r14/src/,build/r14/layout_src/,$(ENGINE_FILES))
else
ENGINE_LAYOUT_FILES := $(ENGINE_FILES)
endif

# Slice timing view for the top's synthesis; none until the slice has been laid out
SLICE_LIB ?= none

# Synthesis
$(SYNTH_DIR)/rto_slice/synth.v: tools/synth.tcl designs/rto_slice.json $(SLICE_FILES) constraints/rto_slice.sdc \
                                constraints/rto_slice.func.sdc $(MACRO_LIBS)
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_GATING) SYNTH_SDC=$(call level_sdc,rto_slice) $(SYNTH) tools/synth.tcl rto_slice $(@D) none "$(MACRO_LIBS)" $(SLICE_FILES) > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)

$(SYNTH_DIR)/rto_engine/synth.v: tools/synth.tcl designs/rto_engine.json $(ENGINE_LAYOUT_FILES) constraints/rto_engine.sdc \
                                 $(call level_sdc,rto_engine) $(MACRO_LIBS)
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_GATING) $(SYNTH_GATING_ENGINE) $(SYNTH_TIMING_ENGINE) SYNTH_SDC=$(or $(SYNTH_SDC_rto_engine),$(call level_sdc,rto_engine)) $(SYNTH) tools/synth.tcl rto_engine $(@D) $(SLICE_LIB) "$(MACRO_LIBS)" $(ENGINE_LAYOUT_FILES) > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)

# Release 1.4's sign-off reference of the top (mk/r14.mk): every source, with the layout's settings
$(SYNTH_DIR)/rto_engine_drain/synth.v: tools/synth.tcl designs/rto_engine.json $(ENGINE_FILES) constraints/rto_engine.sdc \
                                       $(MACRO_LIBS)
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_GATING) $(SYNTH_GATING_ENGINE) $(SYNTH_TIMING_ENGINE) SYNTH_SDC=$(or $(SYNTH_SDC_rto_engine),$(call level_sdc,rto_engine)) $(SYNTH) tools/synth.tcl rto_engine $(@D) $(SLICE_LIB) "$(MACRO_LIBS)" $(ENGINE_FILES) > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)

synth-slice: $(SYNTH_DIR)/rto_slice/synth.v

synth-engine: $(SYNTH_DIR)/rto_engine/synth.v

# Equivalence of a slice netlist with its RTL
# The checker refuses inputs in its working folder and paths through a link, so each job runs in the real build
# folder with its inputs one level below. The reference holds x where the RTL leaves a value open (its findings list
# each), so such an x may match any value, and the proof starts from four cycles of reset. A netlist with stitched
# chains is compared in function mode, without its scan outputs.
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(abspath $(MACRO_LIBS))
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equiv_slice,FOLDER,NETLIST,REMOVED_PORTS)
EQUIV_ROOT = $(realpath $(SYNTH_DIR))

define equiv_slice
	test -n "$(EQUIV_ROOT)"
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top rto_slice $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(3)) \
	    --findings $(1)/in/ref.found -o $(1)/in/ref.v $(SLICE_FILES) > $(1)/ref.log 2>&1 || (tail -5 $(1)/ref.log; exit 1)
	tclsh tools/equiv_netlist.tcl $(2) $(1)/in/netlist.v $(3)
	cp -r $(SYNTH_DIR)/rto_slice/stages $(1)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'rto_slice'" \
	    "verilog_design2_top: 'rto_slice'" \
	    "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))']" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 4" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" \
	    "threads: 8" \
	    "budget_wall_s: 3600" > $(1)/job.yaml
	cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -1 $(1)/run.log
endef

PLACED_SLICE_NETLIST ?= build/pnr/rto_slice/4_place.v

equiv-slice: $(SYNTH_DIR)/rto_slice/synth.v
	$(call equiv_slice,$(EQUIV_ROOT)/rto_slice/equiv,$(SYNTH_DIR)/rto_slice/synth.v,)

equiv-slice-placed: $(PLACED_SLICE_NETLIST) $(SYNTH_DIR)/rto_slice/synth.v
	$(call equiv_slice,$(EQUIV_ROOT)/rto_slice/equiv_placed,$(PLACED_SLICE_NETLIST),scan_out)

.PHONY: macro-libs synth-slice synth-engine equiv-slice equiv-slice-placed

# One bench run in the four-state simulator
# The simulator exits with 0 after a run whose checks failed, so the run's last line decides.
# RANDOM_START=1 starts the design from a random two-state value instead of unknowns. BENCH_DESIGN=rto_engine_eco
# runs the patched bench and RTL of release 1.1 (mk/eco.mk, make eco-src), BENCH_DIR takes the logs elsewhere, and
# BENCH_PLUSARGS adds plusargs such as +period_ns=0.832.
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_DESIGN ?= rto_engine
BENCH_DIR ?= build/sim
BENCH_THREADS ?= 4
BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/$(BENCH_DESIGN).json)
BENCH_MODELS = $(addprefix $(dir $(firstword $(BENCH_FILES)))models/,fakeregfile_128x64.v fakeregfile_64x64.v)
TEST ?= workload
SEED ?= 1
RANDOM_START ?= 0
BENCH_PLUSARGS ?=
SIM_START = $(if $(filter 1,$(RANDOM_START)),--two-state=random:$(SEED) --two-state-module rto_engine,)

sim-bench: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(SIM) sim $(BENCH_FILES) $(BENCH_MODELS) $(KIT_SEQ_MODEL) --threads $(BENCH_THREADS) \
	    --top rto_engine_tb --seed $(SEED) $(SIM_START) +test=$(TEST) $(BENCH_PLUSARGS) > $(BENCH_DIR)/$(TEST).log 2>&1 \
	    || (tail -20 $(BENCH_DIR)/$(TEST).log; exit 1)
	tail -1 $(BENCH_DIR)/$(TEST).log
	@test "$$(tail -1 $(BENCH_DIR)/$(TEST).log)" = "BENCH PASS" || { echo "sim-bench: run $(TEST) did not pass"; exit 1; }

.PHONY: sim-bench

# Idle power run (mk/power.mk): $(call power_sim,TOP,SAIF,SCOPE,FROM) writes the activity of every net below SCOPE
# from time FROM (ps) on
power_sim = $(SIM) sim -nospecify --seed 1 --threads 4 -initreg random:1 --top $(1) --activity $(2) \
    --activity-scope $(3) --activity-from $(4)

# Stage power runs (mk/power.mk): the workload in two states from a random start, as sign-off's bench runs
power_stage_sim = $(SIM) sim -nospecify --seed 1 --threads 1 --two-state=random:1 --two-state-module rto_engine \
    --top $(1) --activity $(2) --activity-scope $(3) --activity-from $(4)

# Simulator options for the project's own checks (mk/checks.mk)
CHECK_SIM = $(SIM) sim --seed 1 --threads 4
CHECK_NETLIST_OPTIONS := -nospecify

# The slice bench's runs in the four-state simulator (SLICE_RUNS in mk/slice_bench.mk)
SLICE_SIM_FILES = $(SLICE_FILES) rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v $(KIT_SEQ_MODEL) \
                  $(shell cat tb/rto_slice_tb.f)

sim-slice-bench:
	mkdir -p build/slice_bench
	for run in $(SLICE_RUNS); do \
	    $(SIM) sim $(SLICE_SIM_FILES) --top rto_slice_tb --seed 1 --threads 4 +test=$$run \
	        > build/slice_bench/sim_$$run.log 2>&1 && grep -q '^BENCH PASS' build/slice_bench/sim_$$run.log \
	        || { tail -20 build/slice_bench/sim_$$run.log; exit 1; }; \
	    echo "$$run: BENCH PASS"; \
	done

.PHONY: sim-slice-bench

# Synthesis of the patched sources of release 1.1 (mk/eco.mk), against the slice views of release 1.0
ECO_ENGINE_FILES = $(addprefix $(ECO_SRC)/,$(ENGINE_NAMES))

# mk/eco.mk adds the patched sources and the slice view, which are known only once it is read.
$(SYNTH_DIR)/rto_engine_eco/synth.v: tools/synth.tcl constraints/rto_engine.sdc constraints/rto_engine.func.sdc \
                                     $(MACRO_LIBS)
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH) tools/synth.tcl rto_engine $(@D) $(SLICE_LIB) "$(MACRO_LIBS)" $(ECO_ENGINE_FILES) > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)

synth-engine-eco: $(SYNTH_DIR)/rto_engine_eco/synth.v

.PHONY: synth-engine-eco

# Synthesis of the patched sources of release 1.2 (mk/eco2.mk), the reference of its equivalence check
ECO2_ENGINE_FILES = $(addprefix $(ECO2_SRC)/,$(ENGINE_NAMES))

$(SYNTH_DIR)/rto_engine_eco2/synth.v: tools/synth.tcl constraints/rto_engine.sdc constraints/rto_engine.func.sdc \
                                      $(MACRO_LIBS)
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH) tools/synth.tcl rto_engine $(@D) $(SLICE_LIB) "$(MACRO_LIBS)" $(ECO2_ENGINE_FILES) > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)

synth-engine-eco2: $(SYNTH_DIR)/rto_engine_eco2/synth.v

.PHONY: synth-engine-eco2
