# Kermesite-IODC build
# The tool-specific rules live in tools/*.mk; this file holds the stages and the checks.

PYTHON ?= /usr/bin/python3
BUILD ?= build
SIGNOFF_CONFIG := signoff/iodc.toml
# the shared part of the configuration, bump feed points included
COMMON_CONFIG := signoff/iodc_common.toml

.PHONY: all help model sim synth floorplan place cts route eco final views signoff ci-signoff early \
        check-floorplan check-floorplan-bad equivalence-place clean

all: place

help:
	@echo "targets: model sim synth floorplan place cts route eco final views handoff output-timing checks signoff"

include tools/sim.mk
include tools/flow.mk
include tools/backend.mk
include model/model.mk

# sign-off groups that need only the sources
SIGNOFF_CORES ?= $(shell nproc)
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci

# constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# hand-off views: GDS, netlist, LEF, Liberty and SPEF by corner, SDC by mode, and
# the timing model's ports against the budgets
HANDOFF_FILES = $(FINAL_GDS) $(FINAL_NETLIST) $(VIEW_FILES) $(FINAL_DIR)/$(TOP)_func.sdc $(FINAL_DIR)/$(TOP)_shift.sdc \
	$(FINAL_DIR)/port_timing.txt
$(FINAL_DIR)/$(TOP)_func.sdc $(FINAL_DIR)/$(TOP)_shift.sdc: $(FINAL_ODB)
.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# Every stage from the sources to GDS and views, then the sign-off command and
# the own checks. All of them run whatever one of them gives, and the target
# fails when any fails.
SIGNOFF_OUT ?= $(BUILD)/signoff/iodc
SIGNOFF_ARGS ?=
OWN_CHECKS := checks checks-bad check-floorplan check-floorplan-bad
signoff: final handoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -D final=$(FINAL_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		|| failed="sign-off"; \
	for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -k $$target || failed="$$failed $$target"; \
	done; \
	echo "make signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

# a small picture of the final layout
FINAL_IMAGE := runs/iodc_final.png
.PHONY: final-picture
final-picture: $(FINAL_DEF) flow/picture.tcl
	mkdir -p $(FLOW_DIR)/logs
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/final_large.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/final_picture.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/logs/final_picture.log; exit 1)
	convert $(FINAL_DIR)/final_large.png -resize 720x -colors 32 $(FINAL_IMAGE)

# bump feed points of the final layout, spliced into the sign-off configuration
BUMP_SOURCES = BUMP_DEF=$(FINAL_DEF) BUMP_OUT=$(1) $(OPENROAD) -no_init -exit scripts/bump_sources.tcl
.PHONY: sources check-sources check-sources-bad
sources: $(FINAL_DEF) scripts/bump_sources.tcl
	$(call BUMP_SOURCES,$(FINAL_DIR)/sources.toml) > $(FLOW_DIR)/logs/sources.log 2>&1 \
		|| (tail -5 $(FLOW_DIR)/logs/sources.log; exit 1)
	grep "^bump sources" $(FLOW_DIR)/logs/sources.log
	$(PYTHON) scripts/splice_sources.py write $(FINAL_DIR)/sources.toml $(COMMON_CONFIG)

# the configuration's feed points against the layout; the planted fault drops one point
check-sources: $(FINAL_DEF) scripts/bump_sources.tcl
	mkdir -p $(CHECK_DIR)
	$(call BUMP_SOURCES,$(CHECK_DIR)/sources.toml) > $(CHECK_DIR)/sources.log 2>&1 \
		|| (tail -5 $(CHECK_DIR)/sources.log; exit 1)
	$(PYTHON) scripts/splice_sources.py check $(CHECK_DIR)/sources.toml $(COMMON_CONFIG)
check-sources-bad: check-sources
	sed '0,/^    \["M9"/{/^    \["M9"/d}' $(COMMON_CONFIG) > $(CHECK_DIR)/sources_bad.toml
	! $(PYTHON) scripts/splice_sources.py check $(CHECK_DIR)/sources.toml $(CHECK_DIR)/sources_bad.toml
checks: check-sources
checks-bad: check-sources-bad

# the full-load run over 40 seeds, with the dispatch probe bound in
SEEDS_DIR ?= $(BUILD)/seeds
.PHONY: workload-seeds
workload-seeds: design.json $(RTL_FILES) $(wildcard tb/*.sv) scripts/dispatch_probe.sv scripts/workload_seeds.py
	$(PYTHON) scripts/workload_seeds.py --design release2=design.json --probe scripts/dispatch_probe.sv \
		--cells $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --out $(SEEDS_DIR) --threads $(SIM_THREADS)

clean:
	rm -rf $(BUILD)/*

# The outputs of the timing models beside the block's flat timing (run views-02).
# For each corner: flat timing of the outputs from the final DEF, the corner's
# SPEF and the functional constraints; a model written with the edges that
# sign-off's driving cells give the inputs; the release model and that one, each
# timed as a chip times it; and the report. It times what FINAL_DIR holds and
# builds nothing there, so that it runs on any layout, and OUTPUT_TIMING_DIR takes
# its files elsewhere when FINAL_DIR must stay untouched.
STA ?= sta
OUTPUT_TIMING_DIR ?= $(FINAL_DIR)
OUTPUT_WORK = $(OUTPUT_TIMING_DIR)/output_timing
OUTPUT_CORNERS ?= ss tt ff
output_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))
OUTPUT_FLAT_SCRIPTS := scripts/output_timing.tcl scripts/path_terms.tcl scripts/corner_libraries.tcl $(FLOW_COMMON)
define output_timing_corner
$(OUTPUT_WORK)/flat_$(1).txt: $(OUTPUT_FLAT_SCRIPTS)
	mkdir -p $(OUTPUT_WORK)
	test -s $(FINAL_DEF) && test -s $(FINAL_DIR)/$(TOP)_$(1).spef
	FINAL_DIR=$(FINAL_DIR) VIEW_CORNER=$(call output_corner,$(1)) OUTPUT_RESULT=$$@.partial \
		$(OPENROAD) -no_init -exit scripts/output_timing.tcl > $(OUTPUT_WORK)/flat_$(1).log 2>&1 \
		|| (tail -20 $(OUTPUT_WORK)/flat_$(1).log; exit 1)
	! grep -q "STA-16[45][0-9]" $(OUTPUT_WORK)/flat_$(1).log || (echo "the SPEF does not fit the DEF"; exit 1)
	mv $$@.partial $$@
$(OUTPUT_WORK)/$(TOP)_$(1)_edges.lib: $(OUTPUT_WORK)/flat_$(1).txt flow/timing_model_edges.tcl scripts/corner_libraries.tcl $(FLOW_COMMON)
	FINAL_DIR=$(FINAL_DIR) VIEW_CORNER=$(call output_corner,$(1)) MODEL_PORT_EDGES=$$< MODEL_LIB=$$@.partial \
		$(OPENROAD) -no_init -exit flow/timing_model_edges.tcl > $(OUTPUT_WORK)/model_edges_$(1).log 2>&1 \
		|| (tail -20 $(OUTPUT_WORK)/model_edges_$(1).log; exit 1)
	mv $$@.partial $$@
$(OUTPUT_WORK)/chip_release_$(1).txt: $(OUTPUT_WORK)/flat_$(1).txt scripts/output_model.tcl
	test -s $(FINAL_DIR)/$(TOP)_$(1).lib && test -s $(FINAL_NETLIST)
	VIEW_CORNER=$(call output_corner,$(1)) MODEL_LIB=$(FINAL_DIR)/$(TOP)_$(1).lib NETLIST=$(FINAL_NETLIST) FLAT_RESULT=$$< \
		OUTPUT_RESULT=$$@.partial $(STA) -no_init -exit scripts/output_model.tcl > $(OUTPUT_WORK)/chip_release_$(1).log 2>&1 \
		|| (tail -20 $(OUTPUT_WORK)/chip_release_$(1).log; exit 1)
	mv $$@.partial $$@
$(OUTPUT_WORK)/chip_edges_$(1).txt: $(OUTPUT_WORK)/flat_$(1).txt $(OUTPUT_WORK)/$(TOP)_$(1)_edges.lib scripts/output_model.tcl
	VIEW_CORNER=$(call output_corner,$(1)) MODEL_LIB=$(OUTPUT_WORK)/$(TOP)_$(1)_edges.lib NETLIST=$(FINAL_NETLIST) FLAT_RESULT=$$< \
		OUTPUT_RESULT=$$@.partial $(STA) -no_init -exit scripts/output_model.tcl > $(OUTPUT_WORK)/chip_edges_$(1).log 2>&1 \
		|| (tail -20 $(OUTPUT_WORK)/chip_edges_$(1).log; exit 1)
	mv $$@.partial $$@
endef
$(foreach corner,$(OUTPUT_CORNERS),$(eval $(call output_timing_corner,$(corner))))
output_report_arg = $(1):$(OUTPUT_WORK)/flat_$(1).txt:release=$(OUTPUT_WORK)/chip_release_$(1).txt:$(FINAL_DIR)/$(TOP)_$(1).lib,edges=$(OUTPUT_WORK)/chip_edges_$(1).txt:$(OUTPUT_WORK)/$(TOP)_$(1)_edges.lib
$(OUTPUT_TIMING_DIR)/output_timing.txt: scripts/output_report.py scripts/port_timing.py \
		$(foreach corner,$(OUTPUT_CORNERS),$(OUTPUT_WORK)/chip_release_$(corner).txt $(OUTPUT_WORK)/chip_edges_$(corner).txt)
	$(PYTHON) -B scripts/output_report.py $@.partial $(foreach corner,$(OUTPUT_CORNERS),$(call output_report_arg,$(corner))) > /dev/null
	mv $@.partial $@
	cat $@
.PHONY: output-timing
output-timing: $(OUTPUT_TIMING_DIR)/output_timing.txt
