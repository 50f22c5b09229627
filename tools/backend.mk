# layout after placement: laypnr on flow/*.tcl for the clock tree, routing, the
# ECO and the hand-off views; KLayout merges the GDS

FINAL_DIR ?= $(BUILD)/final
LOG_DIR ?= $(FLOW_DIR)/logs
PYTHON_EXE ?= /opt/eda/bin/python3
KLAYOUT ?= klayout
export FINAL_DIR

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BACKEND_SCRIPTS := scripts/timing_summary.tcl scripts/clock_sinks.tcl
FINAL_ODB := $(FINAL_DIR)/$(TOP).odb
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_SCAN_DEF := $(FINAL_DIR)/$(TOP)_scan.def
VIEW_CORNERS := ss tt ff
# timing models by mode: iodc_<corner>.lib in func, iodc_shift_<corner>.lib in shift
MODEL_MODES := func shift
model_tag = $(if $(filter-out func,$(1)),_$(1))
model_lib = $(FINAL_DIR)/$(TOP)$(call model_tag,$(2))_$(1).lib
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(TOP)_$(corner).lib $(FINAL_DIR)/$(TOP)_$(corner).spef) \
	$(FINAL_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(call model_lib,$(corner),shift))

.PHONY: cts route eco final views gds

cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/8_eco.odb
final: $(FINAL_GDS) views
views: $(VIEW_FILES)
gds: $(FINAL_GDS)

$(eval $(call stage,6_cts,cts,$(PLACED_ODB) $(BACKEND_SCRIPTS)))
$(eval $(call stage,7_route,route,$(FLOW_DIR)/6_cts.odb $(BACKEND_SCRIPTS) tools/route_clock_layers.tcl))
$(FLOW_DIR)/7_route.odb: export ROUTE_HOOK := tools/route_clock_layers.tcl
$(eval $(call stage,8_eco,eco,$(FLOW_DIR)/7_route.odb $(BACKEND_SCRIPTS)))

# database, DEF, netlist, constraints by mode and the final reports
$(FINAL_ODB): flow/final.tcl $(FLOW_DIR)/8_eco.odb $(BACKEND_SCRIPTS) constraints/iodc_shift.sdc $(FLOW_COMMON)
	mkdir -p $(FINAL_DIR) $(LOG_DIR)
	$(LAYPNR) -exit flow/final.tcl > $(LOG_DIR)/final.log 2>&1 || (tail -20 $(LOG_DIR)/final.log; exit 1)
	grep "^final " $(LOG_DIR)/final.log

# written by the same session; the recipe makes make read their new dates
$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_ODB)
	test -s $@

# Parasitics and the abstract come from laypnr, one session a corner. Its
# write_timing_model left the clock tree's latency out of the clock-to-output
# arcs (306 ps for hom_req_data[18], against 588 ps from the clock pin in flat
# timing), so OpenROAD writes the timing models from the final DEF and each
# corner's SPEF, one session a corner and mode: first the edges that the driving
# cells give the inputs, then the model at those edges, with an early arc for
# each output and derated setup and hold arcs.
view_corner = $(word $(2),slow typical fast)
define view
$(FINAL_DIR)/$(TOP)_$(1).spef: $(FINAL_ODB) flow/views.tcl scripts/corner_libraries.tcl
	VIEW_CORNER=$(call view_corner,$(1),$(2)) $(LAYPNR) -exit flow/views.tcl > $(LOG_DIR)/views_$(1).log 2>&1 \
		|| (tail -20 $(LOG_DIR)/views_$(1).log; exit 1)
endef
# corner, its index, mode
define timing_model
$(FINAL_DIR)/model_edges$(call model_tag,$(3))_$(1).txt: $(FINAL_DEF) $(FINAL_DIR)/$(TOP)_$(1).spef flow/timing_model_edges.tcl \
		scripts/corner_libraries.tcl constraints/$(TOP)_$(3).sdc
	VIEW_CORNER=$(call view_corner,$(1),$(2)) MODEL_MODE=$(3) MODEL_EDGES=$$@.partial \
		$(OPENROAD) -no_init -exit flow/timing_model_edges.tcl > $(LOG_DIR)/timing_model_edges$(call model_tag,$(3))_$(1).log 2>&1 \
		|| (tail -20 $(LOG_DIR)/timing_model_edges$(call model_tag,$(3))_$(1).log; exit 1)
	mv $$@.partial $$@
$(call model_lib,$(1),$(3)): $(FINAL_DEF) $(FINAL_DIR)/$(TOP)_$(1).spef $(FINAL_DIR)/model_edges$(call model_tag,$(3))_$(1).txt \
		flow/timing_model.tcl scripts/corner_libraries.tcl constraints/$(TOP)_$(3).sdc
	VIEW_CORNER=$(call view_corner,$(1),$(2)) MODEL_MODE=$(3) MODEL_EDGES=$(FINAL_DIR)/model_edges$(call model_tag,$(3))_$(1).txt \
		$(OPENROAD) -no_init -exit flow/timing_model.tcl > $(LOG_DIR)/timing_model$(call model_tag,$(3))_$(1).log 2>&1 \
		|| (tail -20 $(LOG_DIR)/timing_model$(call model_tag,$(3))_$(1).log; exit 1)
	grep "^model " $(LOG_DIR)/timing_model$(call model_tag,$(3))_$(1).log
	test -s $$@
endef
$(eval $(call view,ss,1))
$(eval $(call view,tt,2))
$(eval $(call view,ff,3))
$(foreach mode,$(MODEL_MODES),$(eval $(call timing_model,ss,1,$(mode))) $(eval $(call timing_model,tt,2,$(mode))) \
	$(eval $(call timing_model,ff,3,$(mode))))
$(FINAL_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP)_tt.spef

# scan chains as they are wired in the final database, with spare flip-flops apart
$(FINAL_SCAN_DEF): $(FINAL_ODB) scripts/scan_def.tcl flow/settings.tcl
	mkdir -p $(LOG_DIR)
	SCAN_ODB=$(FINAL_ODB) SCAN_DEF=$@ $(LAYPNR) -exit scripts/scan_def.tcl > $(LOG_DIR)/scan_def.log 2>&1 \
		|| (grep "FAIL\|rror" $(LOG_DIR)/scan_def.log | head; exit 1)
	grep "^chain\|^spare" $(LOG_DIR)/scan_def.log

# GDS merge
# The kit has no layout for the fakeram and fakeregfile macros, so their cells
# stay empty in the merged GDS. ASAP7 draws pins on datatype 251, so no copy of
# pin shapes between datatypes is needed.
GDS_CELL_FILES := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
$(FINAL_DIR)/klayout.lyt:
	mkdir -p $(FINAL_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(GDS_LEF_FILES) --reference-dir $(FINAL_DIR)

$(FINAL_GDS): $(FINAL_DEF) $(FINAL_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DEF) \
		-rd in_files="$(GDS_CELL_FILES)" -rd seal_file="" -rd out_file=$(FINAL_DIR)/partial_$(TOP).gds \
		-rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 \
		|| (grep -v INFO $(LOG_DIR)/gds.log | tail -20; exit 1)
	mv $(FINAL_DIR)/partial_$(TOP).gds $@

# own checks on the final layout and netlist, each with a planted fault that it must fail
CHECK_DIR ?= $(BUILD)/backend/checks
POPPY ?= poppy
POPPY_THREADS ?= 4
CHECK_PYTHON := /usr/bin/python3 -B
CHECK_RUN = $(LAYPNR) -exit
SIM_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
BENCH_FILES = $(SIM_MACROS) $(SIM_BENCH)

.PHONY: checks checks-bad check-clock check-clock-bad check-gating check-gating-bad check-vt check-vt-bad \
	check-utilization check-utilization-bad check-spares check-spares-bad check-power check-power-bad check-sram check-sram-bad \
	check-scan check-scan-bad check-reset check-reset-bad check-bist check-bist-bad

checks: check-clock check-gating check-vt check-utilization check-spares check-power check-sram check-scan check-reset check-bist
checks-bad: check-clock-bad check-gating-bad check-vt-bad check-utilization-bad check-spares-bad check-power-bad check-sram-bad \
	check-scan-bad check-reset-bad check-bist-bad

# fail the check on a planted fault, and show the lines that name it
define expect_failure
	! ($(1)) > $(CHECK_DIR)/$(2).log 2>&1 || (cat $(CHECK_DIR)/$(2).log; echo "$(2): not caught"; exit 1)
	grep "FAIL" $(CHECK_DIR)/$(2).log
endef

# clock insertion and skew at the slow corner
CLOCK_SKEW_LIMIT ?= 80
check-clock: $(FINAL_ODB)
	mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(FINAL_ODB) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(CHECK_RUN) scripts/check_clock.tcl > $(CHECK_DIR)/clock.log 2>&1 \
		|| (grep "FAIL\|^clock\|^insertion\|^skew" $(CHECK_DIR)/clock.log; exit 1)
	grep "PASS\|^insertion\|^skew" $(CHECK_DIR)/clock.log
check-clock-bad: $(FINAL_ODB)
	mkdir -p $(CHECK_DIR)
	$(CHECK_RUN) tests/cases/clock_bad.tcl > $(CHECK_DIR)/clock_plant.log 2>&1
	$(call expect_failure,env CHECK_ODB=$(FINAL_DIR)/bad/clock_bad.odb CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(LAYPNR) -exit scripts/check_clock.tcl,clock_bad)

# gated flip-flops and SLVT share, from the final netlist
check-gating: $(FINAL_NETLIST)
	$(CHECK_PYTHON) scripts/check_gating.py $(FINAL_NETLIST)
check-gating-bad:
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_gating.py tests/cases/gating_bad.v,gating_bad)
check-vt: $(FINAL_NETLIST)
	$(CHECK_PYTHON) scripts/check_vt.py $(FINAL_NETLIST)
check-vt-bad:
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_vt.py tests/cases/vt_bad.v,vt_bad)

# utilization of the final layout
check-utilization: $(FINAL_ODB)
	mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(FINAL_ODB) $(CHECK_RUN) scripts/check_utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1 \
		|| (grep "FAIL\|^utilization" $(CHECK_DIR)/utilization.log; exit 1)
	grep "PASS\|area_um2" $(CHECK_DIR)/utilization.log
check-utilization-bad: $(FINAL_ODB)
	mkdir -p $(CHECK_DIR)
	$(CHECK_RUN) tests/cases/utilization_bad.tcl > $(CHECK_DIR)/utilization_plant.log 2>&1
	$(call expect_failure,env CHECK_ODB=$(FINAL_DIR)/bad/utilization_bad.odb $(LAYPNR) -exit scripts/check_utilization.tcl,utilization_bad)

# spare cell groups of the final layout: content, ties, open outputs, clock,
# used spares apart and reach; the planted layout must fail on each fault that
# it lists and pass the group of a properly used spare
CHECK_SPARES = $(OPENROAD) -no_init -exit scripts/check_spares.tcl
check-spares: $(FINAL_DEF) scripts/check_spares.tcl
	mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(FINAL_DEF) $(CHECK_SPARES) > $(CHECK_DIR)/spares.log 2>&1 || (grep "FAIL\|^spare" $(CHECK_DIR)/spares.log; exit 1)
	grep "^spare\|^PASS reach\|^PASS spread\|^check_spares" $(CHECK_DIR)/spares.log
check-spares-bad: $(FINAL_ODB)
	mkdir -p $(CHECK_DIR)
	$(CHECK_RUN) tests/cases/spares_bad.tcl > $(CHECK_DIR)/spares_plant.log 2>&1 || (tail -5 $(CHECK_DIR)/spares_plant.log; exit 1)
	! CHECK_DEF=$(FINAL_DIR)/bad/spares_bad.def $(CHECK_SPARES) > $(CHECK_DIR)/spares_bad.log 2>&1
	test -s $(FINAL_DIR)/bad/spares_planted.txt
	while read -r fault; do \
		grep -q "^FAIL $$fault" $(CHECK_DIR)/spares_bad.log || { echo "spares_bad: not caught: $$fault"; exit 1; }; \
	done < $(FINAL_DIR)/bad/spares_planted.txt
	grep "^FAIL" $(CHECK_DIR)/spares_bad.log
	grep -q "^spare_used_cell $$(cut -d' ' -f1 $(FINAL_DIR)/bad/spares_used.txt) " $(CHECK_DIR)/spares_bad.log
	grep -q "^PASS group: spare_07 " $(CHECK_DIR)/spares_bad.log
	grep "^spare_used" $(CHECK_DIR)/spares_bad.log

# netlist runs of the bench: the cell models in every flavour, the window of
# each run from its RTL run, then the netlist run with an SRAM trace and the
# activity of that window
$(CHECK_DIR)/cells.v: scripts/cell_models.py
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/cell_models.py $@ $(SIM_CELL_MODELS)
$(CHECK_DIR)/sram_monitor.sv $(CHECK_DIR)/sram_macros.txt &: $(FINAL_NETLIST) scripts/sram_monitor.py
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/sram_monitor.py $(FINAL_NETLIST) $(CHECK_DIR)/sram_monitor.sv $(CHECK_DIR)/sram_macros.txt
$(CHECK_DIR)/gate.f: $(CHECK_DIR)/cells.v $(FINAL_NETLIST) $(BENCH_FILES)
	printf '%s\n' $(abspath $(CHECK_DIR)/cells.v $(FINAL_NETLIST) $(BENCH_FILES) $(CHECK_DIR)/sram_monitor.sv) > $@

# the bench's own plusargs for its full-load, quarter-load and idle runs
comma := ,
bench_run = $(subst $(comma), +,+$(firstword $(filter test=$(1)$(comma)% test=$(1),$(SIM_RUNS))))
WORKLOAD_full = $(call bench_run,workload)
WORKLOAD_quarter = $(call bench_run,quarter)
WORKLOAD_idle = $(call bench_run,idle)
define workload
$(CHECK_DIR)/$(1)/window.txt: $(SIM_DIR)/rtl.f
	mkdir -p $(CHECK_DIR)/$(1)
	$(POPPY) sim --threads $(POPPY_THREADS) -f $(SIM_DIR)/rtl.f --top iodc_tb --seed 1 --timescale 1ns/1ps $(WORKLOAD_$(1)) +period_ns=1.176 \
		> $(CHECK_DIR)/$(1)/rtl.log 2>&1 || (tail -5 $(CHECK_DIR)/$(1)/rtl.log; exit 1)
	test "$$$$(grep -v '^- ' $(CHECK_DIR)/$(1)/rtl.log | tail -n 1)" = "BENCH PASS"
	grep "^FIGURE window_start_ns\|^FIGURE window_end_ns" $(CHECK_DIR)/$(1)/rtl.log > $$@
	test $$$$(wc -l < $$@) -eq 2
$(CHECK_DIR)/$(1)/activity.saif $(CHECK_DIR)/$(1)/sram_trace.txt &: $(CHECK_DIR)/$(1)/window.txt $(CHECK_DIR)/gate.f \
		$(CHECK_DIR)/sram_monitor.sv
	start=$$$$(awk '/window_start_ns/ {printf "%d", $$$$3 * 1000}' $(CHECK_DIR)/$(1)/window.txt); \
	end=$$$$(awk '/window_end_ns/ {printf "%d", $$$$3 * 1000 + 1000}' $(CHECK_DIR)/$(1)/window.txt); \
	cd $(CHECK_DIR)/$(1) && $(POPPY) sim --threads $(POPPY_THREADS) -f ../gate.f --top iodc_tb --top sram_monitor --seed 1 --timescale 1ns/1ps \
		-nospecify $(WORKLOAD_$(1)) +period_ns=1.176 --activity activity.saif --activity-scope iodc_tb.dut \
		--activity-from $$$$start -timeout $$$$end > gate.log 2>&1; true
	! grep -q "BENCH ERROR\|BENCH FAIL\|error:" $(CHECK_DIR)/$(1)/gate.log || (grep -m5 "BENCH\|error" $(CHECK_DIR)/$(1)/gate.log; exit 1)
	grep "^FIGURE window_start_ns\|^FIGURE window_end_ns" $(CHECK_DIR)/$(1)/gate.log | diff - $(CHECK_DIR)/$(1)/window.txt
$(CHECK_DIR)/$(1)/power.log: $(CHECK_DIR)/$(1)/activity.saif $(FINAL_ODB) scripts/power_report.tcl scripts/saif_pins.py
	$(CHECK_PYTHON) scripts/saif_pins.py $(FINAL_NETLIST) $(CHECK_DIR)/$(1)/activity.saif $(CHECK_DIR)/$(1)/pins.saif
	CHECK_ODB=$(FINAL_ODB) CHECK_ACTIVITY=$(CHECK_DIR)/$(1)/pins.saif CHECK_REPORT=$(CHECK_DIR)/$(1)/power.txt \
		$(LAYPNR) -exit scripts/power_report.tcl > $$@.partial 2>&1 || (tail -5 $$@.partial; exit 1)
	mv $$@.partial $$@
endef
$(eval $(call workload,full))
$(eval $(call workload,quarter))
$(eval $(call workload,idle))

# standard-cell power at the typical corner against full load
check-power: $(CHECK_DIR)/full/power.log $(CHECK_DIR)/quarter/power.log $(CHECK_DIR)/idle/power.log
	$(CHECK_PYTHON) scripts/check_power.py $^
check-power-bad:
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_power.py $(addprefix tests/cases/power_bad/,full.log quarter.log idle.log),power_bad)

# SRAM enables against accesses in the three netlist runs
check-sram: $(foreach run,full quarter idle,$(CHECK_DIR)/$(run)/sram_trace.txt) $(CHECK_DIR)/sram_macros.txt
	$(CHECK_PYTHON) scripts/check_sram_enables.py $(CHECK_DIR)/full/sram_trace.txt $(CHECK_DIR)/sram_macros.txt
	$(CHECK_PYTHON) scripts/check_sram_enables.py $(CHECK_DIR)/quarter/sram_trace.txt $(CHECK_DIR)/sram_macros.txt
	$(CHECK_PYTHON) scripts/check_sram_enables.py --idle $(CHECK_DIR)/idle/sram_trace.txt $(CHECK_DIR)/sram_macros.txt
check-sram-bad:
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_sram_enables.py tests/cases/sram_bad_trace.txt tests/cases/sram_bad_macros.txt,sram_bad)

# scan shift through every chain of a chain file, on a netlist in shift mode at
# 100 MHz: the file as the layout tool reads it back, the file against the
# netlist, then each flip-flop's state after every pattern and the scan_out
# stream in the simulator
scan_shift = mkdir -p $(3) && \
	SCAN_ODB=$(FINAL_ODB) SCAN_DEF=$(1) SCAN_READ=$(3)/read.txt $(LAYPNR) -exit scripts/scan_def_read.tcl > $(3)/read.log 2>&1 \
		|| (tail -3 $(3)/read.log; echo "FAIL the layout tool cannot read $(1)"; exit 1) && \
	$(CHECK_PYTHON) scripts/scan_chains.py $(1) $(2) $(3)/scan_flops.svh --read $(3)/read.txt && \
	$(POPPY) sim --threads $(POPPY_THREADS) $(CHECK_DIR)/cells.v $(2) $(SIM_MACROS) scripts/scan_shift_tb.sv +incdir+$(3) \
		--top scan_shift_tb --seed 1 --timescale 1ns/1ps -nospecify
check-scan: $(FINAL_SCAN_DEF) $(FINAL_NETLIST) $(CHECK_DIR)/cells.v
	($(call scan_shift,$(FINAL_SCAN_DEF),$(FINAL_NETLIST),$(CHECK_DIR)/scan)) > $(CHECK_DIR)/scan.log 2>&1 \
		|| (grep "FAIL\|rror" $(CHECK_DIR)/scan.log | head; exit 1)
	grep "^chain\|^spare\|PASS" $(CHECK_DIR)/scan.log
	grep -q "^SCAN PASS" $(CHECK_DIR)/scan.log

# Three planted faults: a final netlist with one flop's scan enable tied low,
# the chain file with two flip-flops of chain 3 in each other's places (places
# 100 and 612, whose codes differ in one bit, so that one coded pattern alone
# tells them apart), and the final layout with one spare flip-flop wrongly
# connected. The first two must fail in the simulator, the
# third in the chain file's writer and in the netlist check, and neither may
# fault the proper spares.
check-scan-bad: $(FINAL_ODB) $(FINAL_SCAN_DEF) $(CHECK_DIR)/cells.v
	mkdir -p $(CHECK_DIR)
	$(CHECK_RUN) tests/cases/scan_bad.tcl > $(CHECK_DIR)/scan_plant.log 2>&1
	$(call expect_failure,$(call scan_shift,$(FINAL_SCAN_DEF),$(FINAL_DIR)/bad/scan_bad.v,$(CHECK_DIR)/scan_bad),scan_bad)
	grep -q "SCAN FAIL" $(CHECK_DIR)/scan_bad.log
	$(CHECK_PYTHON) tests/cases/scan_swap.py $(FINAL_SCAN_DEF) $(CHECK_DIR)/scan_swapped.def chain_3 100 612
	$(call expect_failure,$(call scan_shift,$(CHECK_DIR)/scan_swapped.def,$(FINAL_NETLIST),$(CHECK_DIR)/scan_swapped),scan_swapped)
	grep -q "SCAN FAIL" $(CHECK_DIR)/scan_swapped.log
	$(CHECK_RUN) tests/cases/scan_spare_bad.tcl > $(CHECK_DIR)/scan_spare_plant.log 2>&1
	$(call expect_failure,env SCAN_ODB=$(FINAL_DIR)/bad/scan_spare.odb SCAN_DEF=$(CHECK_DIR)/scan_spare.def \
		$(LAYPNR) -exit scripts/scan_def.tcl,scan_spare_layout)
	$(call expect_failure,$(CHECK_PYTHON) scripts/scan_chains.py $(FINAL_SCAN_DEF) $(FINAL_DIR)/bad/scan_spare.v \
		$(CHECK_DIR)/scan_spare.svh,scan_spare_netlist)
	grep "^spare flip-flops: [1-9]" $(CHECK_DIR)/scan_spare_layout.log $(CHECK_DIR)/scan_spare_netlist.log | test $$(wc -l) -eq 2
	grep -q "FAIL.*spare_01_sdfh_0" $(CHECK_DIR)/scan_spare_layout.log
	grep -q "FAIL.*spare_01_sdfh_0" $(CHECK_DIR)/scan_spare_netlist.log
	! grep "FAIL.*spare_00" $(CHECK_DIR)/scan_spare_layout.log $(CHECK_DIR)/scan_spare_netlist.log

# the bench's BIST run on the final netlist, and on a copy whose tag SRAM model
# reads bit 0 of its last word stuck at 0, a word that the run's traffic leaves alone
check-bist: $(CHECK_DIR)/gate.f
	mkdir -p $(CHECK_DIR)/bist
	cd $(CHECK_DIR)/bist && $(POPPY) sim --threads $(POPPY_THREADS) -f ../gate.f --top iodc_tb --top sram_monitor --seed 1 \
		--timescale 1ns/1ps -nospecify $(call bench_run,bist) +period_ns=1.176 > bist.log 2>&1 \
		|| (grep -m5 "BENCH\|rror" bist.log; exit 1)
	test "$$(grep -v '^- ' $(CHECK_DIR)/bist/bist.log | tail -n 1)" = "BENCH PASS"
	grep "^test\|^checks\|BENCH PASS" $(CHECK_DIR)/bist/bist.log
check-bist-bad: $(CHECK_DIR)/gate.f
	mkdir -p $(CHECK_DIR)/bist_bad
	sed 's/rd_out <= mem\[addr_in\];/rd_out <= mem[addr_in] \& ~{127'"'"'b0, \&addr_in};/' tb/macros/fakeram_256x128.sv \
		> $(CHECK_DIR)/bist_bad/fakeram_256x128.sv
	! cmp -s tb/macros/fakeram_256x128.sv $(CHECK_DIR)/bist_bad/fakeram_256x128.sv
	sed 's|.*/tb/macros/fakeram_256x128.sv$$|$(abspath $(CHECK_DIR))/bist_bad/fakeram_256x128.sv|' $(CHECK_DIR)/gate.f > $(CHECK_DIR)/bist_bad/gate.f
	$(call expect_failure,cd $(CHECK_DIR)/bist_bad && $(POPPY) sim --threads $(POPPY_THREADS) -f gate.f --top iodc_tb --top sram_monitor \
		--seed 1 --timescale 1ns/1ps -nospecify $(call bench_run,bist) +period_ns=1.176 > run.log 2>&1; \
		tail -n 3 run.log; test "$$(grep -v '^- ' run.log | tail -n 1)" = "BENCH PASS",bist_bad)

# mean clock arrival at the registers, and the timing model's ports against the budgets
$(FINAL_DIR)/port_timing.txt: $(FINAL_ODB) $(FINAL_DIR)/$(TOP)_ss.lib scripts/clock_arrival.tcl scripts/port_timing.py
	CHECK_ODB=$(FINAL_ODB) $(LAYPNR) -exit scripts/clock_arrival.tcl > $(FINAL_DIR)/clock_arrival.log 2>&1 \
		|| (tail -5 $(FINAL_DIR)/clock_arrival.log; exit 1)
	$(CHECK_PYTHON) scripts/port_timing.py $(FINAL_DIR)/$(TOP)_ss.lib $(FINAL_DIR)/clock_arrival.log > $@.partial
	mv $@.partial $@
	cat $@

# four-state reset of the final netlist: no control output unknown
check-reset: $(FINAL_NETLIST) $(CHECK_DIR)/cells.v scripts/reset_x_tb.sv
	$(POPPY) sim --threads $(POPPY_THREADS) $(CHECK_DIR)/cells.v $(FINAL_NETLIST) $(SIM_MACROS) scripts/reset_x_tb.sv --top reset_x_tb \
		--timescale 1ns/1ps -nospecify > $(CHECK_DIR)/reset.log 2>&1 || (grep "FAIL" $(CHECK_DIR)/reset.log | head; exit 1)
	grep "RESET" $(CHECK_DIR)/reset.log
check-reset-bad:
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,$(POPPY) sim --threads $(POPPY_THREADS) tests/cases/reset_bad.sv scripts/reset_x_tb.sv --top reset_x_tb --timescale 1ns/1ps,reset_bad)
