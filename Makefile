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

# hand-off views: GDS, netlist, LEF, Liberty and SPEF by corner, SDC by mode, the
# scan chains in DEF, and the timing model's ports against the budgets
HANDOFF_FILES = $(FINAL_GDS) $(FINAL_NETLIST) $(VIEW_FILES) $(FINAL_DIR)/$(TOP)_func.sdc $(FINAL_DIR)/$(TOP)_shift.sdc \
	$(FINAL_SCAN_DEF) $(FINAL_DIR)/port_timing.txt
$(FINAL_DIR)/$(TOP)_func.sdc $(FINAL_DIR)/$(TOP)_shift.sdc: $(FINAL_ODB)
.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# Every stage from the sources to GDS and views, then the sign-off command and
# the own checks. All of them run whatever one of them gives, and the target
# fails when any fails.
SIGNOFF_OUT ?= $(BUILD)/signoff/iodc
SIGNOFF_ARGS ?=
OWN_CHECKS := checks checks-bad check-floorplan check-floorplan-bad output-timing output-timing-bad all-miss-seeds
signoff: final handoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -D final=$(FINAL_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		|| failed="sign-off"; \
	for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -k $$target || failed="$$failed $$target"; \
	done; \
	echo "make signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

# the routed database, DEF and netlist without GDS and views
.PHONY: final-layout
final-layout: $(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST)

# a small picture of the final layout, with a white circle round each spare group
# and, for the metal-only change, a white line along each moved macro clock feed
FINAL_IMAGE ?= runs/iodc_final.png
PICTURE_FEEDS ?=
.PHONY: final-picture
final-picture: $(FINAL_DEF) flow/picture.tcl
	mkdir -p $(LOG_DIR)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/final_large.png PICTURE_MARKS=$(FINAL_DIR)/final_marks.txt \
		PICTURE_FEEDS="$(PICTURE_FEEDS)" \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LOG_DIR)/final_picture.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/final_picture.log; exit 1)
	test -s $(FINAL_DIR)/final_marks.txt
	convert $(FINAL_DIR)/final_large.png -fill none -stroke white -strokewidth 8 \
		-draw "$$(cat $(FINAL_DIR)/final_marks.txt)" -resize 720x -colors 32 $(FINAL_IMAGE)

# bump feed points of the final layout, spliced into the sign-off configuration
BUMP_SOURCES = BUMP_DEF=$(FINAL_DEF) BUMP_OUT=$(1) $(OPENROAD) -no_init -exit scripts/bump_sources.tcl
.PHONY: sources check-sources check-sources-bad
sources: $(FINAL_DEF) scripts/bump_sources.tcl
	$(call BUMP_SOURCES,$(FINAL_DIR)/sources.toml) > $(LOG_DIR)/sources.log 2>&1 \
		|| (tail -5 $(LOG_DIR)/sources.log; exit 1)
	grep "^bump sources" $(LOG_DIR)/sources.log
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
		--cells $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --cells $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
		--out $(SEEDS_DIR) --threads $(SIM_THREADS)

# the full-load run without writebacks over 40 seeds, and the home picker meetings of the full-load run over
# the same seeds, with the probes built into the bench; each fails on a run below the full rate
LOAD_SEEDS = $(PYTHON) scripts/load_seeds.py --simulator $(SIM_PROBE_SIM) --threads $(SIM_THREADS)
.PHONY: no-writeback-seeds picker-seeds
no-writeback-seeds: $(SIM_PROBE_SIM) scripts/load_seeds.py
	$(LOAD_SEEDS) --test no_writeback --out $(BUILD)/no-writeback-seeds

picker-seeds: $(SIM_PROBE_SIM) scripts/load_seeds.py
	$(LOAD_SEEDS) --test workload --out $(BUILD)/picker-seeds

# The load in which every request misses, in both mixes: 40 seeds of 40,000 cycles, then 16 seeds of the mix
# and 24 of snapshot reads alone over 400,000 cycles, since a loss at the full rate grows with the length of the
# run. Each set fails on a run below the full rate; every set runs, and the target fails when any failed.
LONG_WINDOW := window=400000 --plusarg watchdog_us=4000
LONG_SEEDS = $(PYTHON) scripts/load_seeds.py --simulator $(SIM_PROBE_SIM) --threads 8
.PHONY: all-miss-seeds
all-miss-seeds: $(SIM_PROBE_SIM) scripts/load_seeds.py
	@failed=""; \
	$(LOAD_SEEDS) --test all_miss --figure-prefix all_miss_ --out $(BUILD)/all-miss-seeds || failed="$$failed mixed"; \
	$(LOAD_SEEDS) --test all_miss --figure-prefix all_miss_ --plusarg mix=rdcur --out $(BUILD)/all-miss-rdcur-seeds \
		|| failed="$$failed rdcur"; \
	$(LONG_SEEDS) --test all_miss --figure-prefix all_miss_ --seeds 16 --plusarg $(LONG_WINDOW) \
		--out $(BUILD)/all-miss-long-seeds || failed="$$failed mixed-long"; \
	$(LONG_SEEDS) --test all_miss --figure-prefix all_miss_ --seeds 24 --plusarg mix=rdcur --plusarg $(LONG_WINDOW) \
		--out $(BUILD)/all-miss-rdcur-long-seeds || failed="$$failed rdcur-long"; \
	echo "all-miss-seeds: failed:$${failed:- none}"; test -z "$$failed"

# snapshot reads alone at a table depth of 64, where the I/O stack's limit of 60 and not the pool bounds the
# requests in flight
.PHONY: all-miss-depth64
all-miss-depth64: $(SIM_PROBE64_SIM) scripts/load_seeds.py
	$(PYTHON) scripts/load_seeds.py --simulator $(SIM_PROBE64_SIM) --threads 4 --test all_miss --figure-prefix all_miss_ \
		--seeds 4 --plusarg mix=rdcur --plusarg $(LONG_WINDOW) --out $(BUILD)/all-miss-depth64

# standard-cell area of the final layout by cause (run area-01)
.PHONY: area-report
area-report: $(FINAL_NETLIST) scripts/area_by_cause.py scripts/netlist.py
	$(PYTHON) scripts/area_by_cause.py --platform $(FLOW_HOME)/platforms/asap7 --synth $(SYNTH_NETLIST) \
		--stages $(foreach stage,1_floorplan 2_tapcell 4_scan 5_place 6_cts 7_route 8_eco,$(stage)=$(FLOW_DIR)/$(stage).def) \
		--final-netlist $(FINAL_NETLIST) | tee $(FINAL_DIR)/area_by_cause.txt

# worst setup at SS and hold at FF of each unit's endpoints, on sign-off's own
# extraction of the last sign-off run
.PHONY: unit-slack
unit-slack: $(FINAL_DEF) scripts/unit_slack.tcl
	for corner in slow fast; do \
		SPEF_DIR=$(SIGNOFF_OUT)/parasitics VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit scripts/unit_slack.tcl \
			> $(FINAL_DIR)/unit_slack_$$corner.log 2>&1 || { tail -5 $(FINAL_DIR)/unit_slack_$$corner.log; exit 1; }; \
		grep "^unit" $(FINAL_DIR)/unit_slack_$$corner.log; \
	done

clean:
	rm -rf $(BUILD)/*

# The shipped timing models beside the block's flat timing (runs views-02 and
# views-03), in both modes. For each mode and corner: flat timing of the ports
# from the final DEF, the corner's SPEF and the mode's constraints; the model of
# FINAL_DIR for that mode timed as a chip times it; and the report, which fails
# when a port group's worst slack in the chip's timing of the model is more than
# 5 ps from flat timing at output setup (SS, TT, FF), output hold (FF), input
# setup (SS) or input hold (FF). OUTPUT_TIMING_DIR takes the files elsewhere
# when FINAL_DIR must stay untouched.
STA ?= sta
OUTPUT_TIMING_DIR ?= $(FINAL_DIR)
OUTPUT_WORK = $(OUTPUT_TIMING_DIR)/output_timing
OUTPUT_CORNERS := ss tt ff
output_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))
OUTPUT_FLAT_SCRIPTS := scripts/output_timing.tcl scripts/output_groups.tcl scripts/path_terms.tcl scripts/corner_libraries.tcl \
	$(FLOW_COMMON)
# the model as a chip times it: mode, corner, model, result
define output_chip
	test -s $(3) && test -s $(FINAL_NETLIST)
	VIEW_CORNER=$(call output_corner,$(2)) OUTPUT_MODE=$(1) MODEL_LIB=$(3) NETLIST=$(FINAL_NETLIST) \
		FLAT_RESULT=$(OUTPUT_WORK)/flat_$(1)_$(2).txt OUTPUT_RESULT=$(4).partial \
		$(STA) -no_init -exit scripts/output_model.tcl > $(4).log 2>&1 || (tail -20 $(4).log; exit 1)
	mv $(4).partial $(4)
endef
# mode, corner
define output_timing_corner
$(OUTPUT_WORK)/flat_$(1)_$(2).txt: $(OUTPUT_FLAT_SCRIPTS) constraints/$(TOP)_$(1).sdc
	mkdir -p $(OUTPUT_WORK)
	test -s $(FINAL_DEF) && test -s $(FINAL_DIR)/$(TOP)_$(2).spef
	FINAL_DIR=$(FINAL_DIR) VIEW_CORNER=$(call output_corner,$(2)) OUTPUT_MODE=$(1) OUTPUT_RESULT=$$@.partial \
		$(OPENROAD) -no_init -exit scripts/output_timing.tcl > $(OUTPUT_WORK)/flat_$(1)_$(2).log 2>&1 \
		|| (tail -20 $(OUTPUT_WORK)/flat_$(1)_$(2).log; exit 1)
	! grep -q "STA-16[45][0-9]" $(OUTPUT_WORK)/flat_$(1)_$(2).log || (echo "the SPEF does not fit the DEF"; exit 1)
	mv $$@.partial $$@
$(OUTPUT_WORK)/chip_$(1)_$(2).txt: $(OUTPUT_WORK)/flat_$(1)_$(2).txt $(call model_lib,$(2),$(1)) scripts/output_model.tcl \
		scripts/output_groups.tcl
	$(call output_chip,$(1),$(2),$(call model_lib,$(2),$(1)),$$@)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(OUTPUT_CORNERS),$(eval $(call output_timing_corner,$(mode),$(corner)))))
# mode, corner, folder of the chip result, model
output_report_arg = $(1):$(2):$(OUTPUT_WORK)/flat_$(1)_$(2).txt:$(3)/chip_$(1)_$(2).txt:$(4)
OUTPUT_REPORT_ARGS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(OUTPUT_CORNERS),\
	$(call output_report_arg,$(mode),$(corner),$(OUTPUT_WORK),$(call model_lib,$(corner),$(mode)))))
OUTPUT_CHIP_RESULTS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(OUTPUT_CORNERS),$(OUTPUT_WORK)/chip_$(mode)_$(corner).txt))
$(OUTPUT_TIMING_DIR)/output_timing.txt: scripts/output_report.py scripts/port_timing.py $(OUTPUT_CHIP_RESULTS)
	$(PYTHON) -B scripts/output_report.py $@.partial $(OUTPUT_REPORT_ARGS) > /dev/null \
		|| (grep "FAIL\|^output timing" $@.partial; exit 1)
	mv $@.partial $@
	awk '/^Model less flat/, /^  \(positive/' $@
	grep "^output timing" $@

# Planted faults, each of which must fail the report: the functional FF model
# with its early arcs unmarked, so that sta keeps one arc of each pair, and the
# shift FF model with the clock-to-output arcs of scan_out[*] 10 ps earlier.
OUTPUT_BAD = $(OUTPUT_WORK)/bad
.PHONY: output-timing output-timing-bad
output-timing: $(OUTPUT_TIMING_DIR)/output_timing.txt
output-timing-bad: $(OUTPUT_CHIP_RESULTS)
	mkdir -p $(OUTPUT_BAD) $(CHECK_DIR)
	sed '/sdf_cond : "early";/d' $(FINAL_DIR)/$(TOP)_ff.lib > $(OUTPUT_BAD)/$(TOP)_ff.lib
	grep -q 'sdf_cond : "early";' $(FINAL_DIR)/$(TOP)_ff.lib && ! cmp -s $(FINAL_DIR)/$(TOP)_ff.lib $(OUTPUT_BAD)/$(TOP)_ff.lib
	$(call output_chip,func,ff,$(OUTPUT_BAD)/$(TOP)_ff.lib,$(OUTPUT_BAD)/chip_func_ff.txt)
	$(call expect_failure,$(PYTHON) -B scripts/output_report.py $(OUTPUT_BAD)/output_timing_func.txt \
		$(call output_report_arg,func,ss,$(OUTPUT_WORK),$(FINAL_DIR)/$(TOP)_ss.lib) \
		$(call output_report_arg,func,tt,$(OUTPUT_WORK),$(FINAL_DIR)/$(TOP)_tt.lib) \
		$(call output_report_arg,func,ff,$(OUTPUT_BAD),$(OUTPUT_BAD)/$(TOP)_ff.lib),output_timing_bad)
	grep -q "^FAIL func .* output hold FF" $(CHECK_DIR)/output_timing_bad.log \
		|| (echo "output_timing_bad: the planted fault is not named"; exit 1)
	awk -v amount=-10 '/^ *pin\("/ { scan = /pin\("scan_out\[/ } /^ *cell_(rise|fall)\(/ { delay = 1 } \
		/^ *(rise|fall)_transition\(/ { delay = 0 } \
		scan && delay && /^ *values\("/ { \
			start = index($$0, "\""); rest = substr($$0, start + 1); stop = index(rest, "\""); \
			count = split(substr(rest, 1, stop - 1), values, ","); line = substr($$0, 1, start); \
			for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + amount); \
			$$0 = line substr(rest, stop) } { print }' \
		$(FINAL_DIR)/$(TOP)_shift_ff.lib > $(OUTPUT_BAD)/$(TOP)_shift_ff.lib
	test $$(diff $(FINAL_DIR)/$(TOP)_shift_ff.lib $(OUTPUT_BAD)/$(TOP)_shift_ff.lib | grep -c "^>") -eq 36
	$(call output_chip,shift,ff,$(OUTPUT_BAD)/$(TOP)_shift_ff.lib,$(OUTPUT_BAD)/chip_shift_ff.txt)
	$(call expect_failure,$(PYTHON) -B scripts/output_report.py $(OUTPUT_BAD)/output_timing_shift.txt \
		$(call output_report_arg,shift,ss,$(OUTPUT_WORK),$(FINAL_DIR)/$(TOP)_shift_ss.lib) \
		$(call output_report_arg,shift,tt,$(OUTPUT_WORK),$(FINAL_DIR)/$(TOP)_shift_tt.lib) \
		$(call output_report_arg,shift,ff,$(OUTPUT_BAD),$(OUTPUT_BAD)/$(TOP)_shift_ff.lib),output_timing_bad_shift)
	grep -q "^FAIL shift scan_\*\[0:7\] output setup FF" $(CHECK_DIR)/output_timing_bad_shift.log \
		|| (echo "output_timing_bad_shift: the planted fault is not named"; exit 1)
