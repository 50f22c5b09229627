# testbench runs: Poppy (four-state) and Verilator (--binary --timing, as sign-off builds the bench),
# on the RTL and on a gate-level netlist

SIM_DIR := $(BUILD)/tb2
SIM_TOP := iodc_tb
SIM_PERIOD_NS := 1.176
SIM_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_PYTHON := $(or $(PYTHON),python3)

# sources and runs come from design.json, so that a change of table depth there reaches every run;
# SIM_DESIGN names the patched copy of an ECO
SIM_DESIGN ?= design.json
sim_design = $(shell $(SIM_PYTHON) -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print(" ".join($(1)))')
SIM_RTL := $(call sim_design,d["files"])
SIM_BENCH := $(call sim_design,d["bench"]["files"])
SIM_MACROS := $(sort $(wildcard tb/macros/*.sv))

# one entry a run, named as sign-off names it: the plusargs without their plus signs, joined by commas
SIM_RUNS := $(call sim_design,[a.replace("+", "").replace(" ", ",") for a in d["bench"]["plusargs"]])

# gate-level netlist for sim-gate
SIM_NETLIST ?= $(BUILD)/final/iodc.v

# a run passes when the simulator exits 0, reports no error or failed assertion, and the last line that
# Verilator's own report does not print is BENCH PASS
define sim_judge
	@pass=0; fail=0; for log in $(1)/*.log; do \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && grep -q '^- exit 0$$' $$log && \
	     ! grep -qiE 'BENCH FAIL|assertion failed|%Error' $$log; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "FAILED $$log: $$last"; fi; \
	done; echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]
endef

# one run: its log, its exit status as a last report line, and its time
define sim_run
	  plusargs=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s%N); \
	  $(1) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $(2)/$$run.log 2>&1; \
	  echo "- exit $$?" >> $(2)/$$run.log; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	  echo "$$run: $$(grep -v '^- ' $(2)/$$run.log | tail -n 1) ($$took ms)";
endef

.PHONY: sim sim-fourstate sim-verilator sim-gate

sim: sim-fourstate sim-verilator

$(SIM_DIR)/rtl.f: $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
	  $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) > $@

sim-fourstate: $(SIM_DIR)/rtl.f
	@rm -rf $(SIM_DIR)/poppy && mkdir -p $(SIM_DIR)/poppy
	@total=0; for run in $(SIM_RUNS); do \
	  $(call sim_run,poppy sim -f $(SIM_DIR)/rtl.f --top $(SIM_TOP) --seed 1 --timescale 1ns/1ps,$(SIM_DIR)/poppy) \
	done; echo "all runs: $$total ms"
	$(call sim_judge,$(SIM_DIR)/poppy)

$(SIM_DIR)/verilator/sim: $(SIM_DIR)/rtl.f
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) -f $(SIM_DIR)/rtl.f \
	  --Mdir $(SIM_DIR)/verilator/obj -o ../sim -j $(SIM_THREADS) > $(SIM_DIR)/verilator/build.log 2>&1 || \
	  (tail -n 20 $(SIM_DIR)/verilator/build.log; exit 1)

# the bench with the dispatch, home picker, window and pool probes bound in, for the seed studies
SIM_PROBES := scripts/dispatch_probe.sv scripts/home_picker_probe.sv scripts/window_probe.sv scripts/pool_probe.sv
SIM_PROBE_SIM := $(SIM_DIR)/probes/sim

$(SIM_PROBE_SIM): $(SIM_DIR)/rtl.f $(SIM_PROBES)
	@mkdir -p $(SIM_DIR)/probes
	@cat $(SIM_DIR)/rtl.f > $(SIM_DIR)/probes/files.f
	@printf '%s\n' $(SIM_PROBES) >> $(SIM_DIR)/probes/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) -f $(SIM_DIR)/probes/files.f \
	  --Mdir $(SIM_DIR)/probes/obj -o ../sim -j $(SIM_THREADS) > $(SIM_DIR)/probes/build.log 2>&1 || \
	  (tail -n 20 $(SIM_DIR)/probes/build.log; exit 1)

# the same bench at a table depth of 64
SIM_PROBE64_SIM := $(SIM_DIR)/probes64/sim

$(SIM_PROBE64_SIM): $(SIM_DIR)/rtl.f $(SIM_PROBES)
	@mkdir -p $(SIM_DIR)/probes64
	@cat $(SIM_DIR)/rtl.f > $(SIM_DIR)/probes64/files.f
	@printf '%s\n' $(SIM_PROBES) >> $(SIM_DIR)/probes64/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) +define+IODC_TABLE_DEPTH=64 \
	  -f $(SIM_DIR)/probes64/files.f --Mdir $(SIM_DIR)/probes64/obj -o ../sim -j $(SIM_THREADS) \
	  > $(SIM_DIR)/probes64/build.log 2>&1 || (tail -n 20 $(SIM_DIR)/probes64/build.log; exit 1)

sim-verilator: $(SIM_DIR)/verilator/sim
	@rm -rf $(SIM_DIR)/verilator/runs && mkdir -p $(SIM_DIR)/verilator/runs
	@total=0; for run in $(SIM_RUNS); do \
	  $(call sim_run,$(SIM_DIR)/verilator/sim,$(SIM_DIR)/verilator/runs) \
	done; echo "all runs: $$total ms"
	$(call sim_judge,$(SIM_DIR)/verilator/runs)

# the same runs on a netlist, with the kit's cell models and no timing; the kit ships models for its RVT cells
# only, so the LVT and SLVT models are made from them by renaming, in the build folder
sim-gate: $(SIM_NETLIST)
	@rm -rf $(SIM_DIR)/gate && mkdir -p $(SIM_DIR)/gate/cells
	@for model in $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$model); \
	  cp $$model $(SIM_DIR)/gate/cells/$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SIM_DIR)/gate/cells/$${name%.v}_L.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(SIM_DIR)/gate/cells/$${name%.v}_SL.v; \
	done
	@printf '%s\n' $(SIM_DIR)/gate/cells/*.v $(SIM_NETLIST) $(SIM_MACROS) $(SIM_BENCH) > $(SIM_DIR)/gate/gate.f
	@total=0; for run in $(SIM_RUNS); do \
	  $(call sim_run,poppy sim -f $(SIM_DIR)/gate/gate.f --top $(SIM_TOP) --seed 1 --timescale 1ns/1ps -nospecify,$(SIM_DIR)/gate) \
	done; echo "all runs: $$total ms"
	$(call sim_judge,$(SIM_DIR)/gate)
