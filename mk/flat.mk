# Flat timing of rto_engine over both levels' netlists and extracted parasitics, in every mode

FLAT_DIR := build/flat
FLAT_THREADS ?= 4
FLAT_MODES := func shift bist
FLAT_CORNERS := SS FF
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Layout stages timed; an engine stage without a netlist of its own gets one written from its database
FLAT_ENGINE_STAGE ?= 9_final
FLAT_SLICE_STAGE ?= 9_final
FLAT_ENGINE_BUILD := build/pnr/rto_engine
FLAT_SLICE_BUILD := build/pnr/rto_slice
FLAT_ENGINE_OWN_NETLIST := $(wildcard $(FLAT_ENGINE_BUILD)/$(FLAT_ENGINE_STAGE).v)
FLAT_ENGINE_SOURCE := $(or $(FLAT_ENGINE_OWN_NETLIST),$(FLAT_ENGINE_BUILD)/$(FLAT_ENGINE_STAGE).odb)
FLAT_ENGINE_NETLIST := $(or $(FLAT_ENGINE_OWN_NETLIST),$(FLAT_DIR)/netlists/rto_engine_$(FLAT_ENGINE_STAGE).v)
FLAT_ENGINE_SPEF := $(FLAT_ENGINE_BUILD)/$(FLAT_ENGINE_STAGE).spef
FLAT_SLICE_NETLIST := $(FLAT_SLICE_BUILD)/$(FLAT_SLICE_STAGE).v
FLAT_SLICE_SPEF := $(FLAT_SLICE_BUILD)/$(FLAT_SLICE_STAGE).spef
# Constraints by name (constraints/NAME.MODE.sdc), and the file that they read
FLAT_SDC_NAME ?= rto_engine
FLAT_SDC_BASE = $(if $(filter rto_engine_r14,$(FLAT_SDC_NAME)),rto_engine_r14,rto_engine)

# Layout results and constraints read
# They are no prerequisites, so that flat timing never starts a layout stage or synthesis. Their digest, rewritten
# only when a content or a path changes, reruns the timing instead, and a missing file fails it.
FLAT_SOURCES = $(FLAT_ENGINE_SOURCE) $(FLAT_ENGINE_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(MACRO_LIBS) \
    constraints/$(FLAT_SDC_BASE).sdc $(foreach mode,$(FLAT_MODES),constraints/$(FLAT_SDC_NAME).$(mode).sdc)

$(FLAT_DIR)/inputs.digest: flat-inputs-changed
	mkdir -p $(@D)
	sha256sum $(FLAT_SOURCES) > $@.new || { rm -f $@.new; echo "flat-timing: missing inputs"; exit 1; }
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT_DIR)/netlists/rto_engine_%.v: $(FLAT_DIR)/inputs.digest scripts/flat/netlist.tcl
	mkdir -p $(@D)
	MACRO_LIBS="$(MACRO_LIBS)" SLICE_LIB=$(FLAT_SLICE_BUILD)/rto_slice_SS.lib STAGE_DB=$(FLAT_ENGINE_BUILD)/$*.odb \
	    STAGE_NETLIST=$@ $(PNR) -threads $(FLAT_THREADS) -exit scripts/flat/netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -5 $(@:.v=.log); exit 1; }

# Report sections that every run must write
FLAT_SECTIONS := annotation reference setup hold "setup paths" "hold paths" \
    "setup, top into the slices" "hold, top into the slices" "setup, slices into the top" "hold, slices into the top" \
    "setup, slice to slice" "hold, slice to slice" "setup, ports into the slices" "hold, ports into the slices" \
    "setup, slices to the ports" "hold, slices to the ports" "setup, inside the slices" "hold, inside the slices" \
    hops "setup failing endpoints" "hold failing endpoints" summary

# $(call flat_sections,REPORT): fails on the first section that the report lacks
flat_sections = for section in $(FLAT_SECTIONS); do \
	    grep -q -x -F "== $$section" $(1) || { echo "$(1): no section '$$section'"; exit 1; }; \
	done

# One mode at one corner
# The session ends with 2 where it has timed and reported everything but slack is negative. The run then stands, and
# flat-timing fails on it once all runs are in.
$(FLAT_DIR)/runs/%.result: $(FLAT_DIR)/inputs.digest $(filter $(FLAT_DIR)/%,$(FLAT_ENGINE_NETLIST)) scripts/flat/timing.tcl
	mkdir -p $(@D)
	rm -f $@ $(@:.result=.rpt)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$(@:.result=.rpt) \
	MACRO_LIBS="$(MACRO_LIBS)" CONSTRAINTS_DIR=constraints FLAT_SDC_NAME=$(FLAT_SDC_NAME) \
	ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	/usr/bin/time -f '%e %M' -o $(@:.result=.time) $(PNR) -threads $(FLAT_THREADS) -exit scripts/flat/timing.tcl \
	    > $(@:.result=.log) 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 2 ]; then tail -5 $(@:.result=.log); echo "$*: the run failed"; exit 1; fi; \
	$(call flat_sections,$(@:.result=.rpt)); \
	line=$$(grep -A1 -x '== summary' $(@:.result=.rpt) | tail -1); \
	verdict=$$([ $$status -eq 0 ] && echo meets || echo fails); \
	tail -1 $(@:.result=.time) | awk -v line="$$line" -v verdict=$$verdict \
	    '{ printf "%s %8.0f %6.1f  %s\n", line, $$1, $$2 / 1048576, verdict }' > $@
	grep -A1 -x '== hops' $(@:.result=.rpt) | tail -1 > $(@:.result=.hops)

FLAT_HEADER := mode  corner  setup WNS setup TNS  top/slice  hold WNS  hold TNS  top/slice  seconds     GB  result
FLAT_HOP_HEADER := printf '%-12s %-15s %-15s %-15s %-15s %-15s %s\n%-12s%s\n' "" "top to slice" "slice to top" \
    "slice to slice" "port to slice" "slice to port" "in slice" "mode  corner" \
    "$$(for hop in 1 2 3 4 5 6; do printf '%8s%8s' setup hold; done)"

flat-timing: $(addprefix $(FLAT_DIR)/runs/,$(addsuffix .result,$(FLAT_RUNS)))
	@{ echo "Flat timing of rto_engine"; \
	   echo "Top: $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF)"; \
	   echo "Slices: $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)"; \
	   echo; echo "Worst slack and TNS in ps, with the failing endpoints in the top and in the slices"; echo; \
	   echo "$(FLAT_HEADER)"; cat $^; \
	   echo; echo "Worst slack in ps of the paths across the slice pins, and of those inside the slices"; echo; \
	   $(FLAT_HOP_HEADER); cat $(^:.result=.hops); } > $(FLAT_DIR)/summary.txt
	@echo "$(FLAT_HEADER)"
	@cat $^
	@if grep -q ' fails$$' $^; then \
	    echo "flat-timing: negative slack in $$(grep -l ' fails$$' $^ | xargs -n1 basename | sed 's/\.result//' | xargs)"; \
	    exit 1; \
	fi

# Bad inputs
# The first run takes a slice SPEF without one of its loaded nets and must stop on the unannotated driver. The
# second takes a good report without one section, which the section check must refuse.
FLAT_BAD := $(FLAT_DIR)/bad

flat-timing-bad: $(FLAT_DIR)/runs/func_SS.result
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	awk -f tests/cases/flat_drop_net.awk $(FLAT_SLICE_SPEF) > $(FLAT_BAD)/slice.spef
	FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORT=$(FLAT_BAD)/func_SS.rpt MACRO_LIBS="$(MACRO_LIBS)" \
	CONSTRAINTS_DIR=constraints FLAT_SDC_NAME=$(FLAT_SDC_NAME) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_BAD)/slice.spef \
	$(PNR) -threads $(FLAT_THREADS) -exit scripts/flat/timing.tcl > $(FLAT_BAD)/func_SS.log 2>&1; \
	status=$$?; test $$status -ne 0 -a $$status -ne 2 || { echo "flat-timing-bad: a missing net passed"; exit 1; }
	grep -q 'drivers have no parasitics' $(FLAT_BAD)/func_SS.log
	sed '/^== setup, slice to slice$$/d' $(FLAT_DIR)/runs/func_SS.rpt > $(FLAT_BAD)/no_section.rpt
	! ( $(call flat_sections,$(FLAT_BAD)/no_section.rpt) )
	@echo "flat-timing-bad: both bad inputs failed as expected"

.PHONY: flat-timing flat-timing-bad flat-inputs-changed
