# functional ECO 1: synthesis of the patched RTL, laypnr on the release's routed
# database, and eqcheck of the ECO netlist against the patched RTL

ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).synth.v
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_FLOW := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_DIR)/final
ECO_EDITS := $(ECO_DIR)/patch/edits.tcl

$(ECO_SYNTH): tools/synth.tcl $(ECO_RTL_PATCH) $(RTL_FILES) $(FUNC_SDC) | $(ECO_SRC)/design.json
	mkdir -p $(ECO_DIR)/synth/logs
	$(GATESYN) tools/synth.tcl $(ECO_DIR)/synth $(FUNC_SDC) $(TOP) $(ECO_RTL_FILES) > $(ECO_DIR)/synth/logs/synth.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/synth/logs/synth.log; exit 1)
	grep -h "^synth_cells" $(ECO_DIR)/synth/logs/synth.log

# the edits on a copy of the release's database; the final views are then made
# from it as from the release's own ECO stage
$(ECO_FLOW)/8_eco.odb: flow/eco_snoop_slot.tcl $(ECO_EDITS) $(FINAL_ODB) $(FLOW_COMMON) $(BACKEND_SCRIPTS)
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FLOW)/logs
	FLOW_DIR=$(ECO_FLOW) ECO_START=$(FINAL_ODB) ECO_EDITS=$(ECO_EDITS) $(LAYPNR) -exit flow/eco_snoop_slot.tcl \
		> $(ECO_FLOW)/logs/8_eco.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/8_eco.log; exit 1)
	grep "^eco" $(ECO_FLOW)/reports/8_eco.rpt

# the ECO netlist against the patched RTL, as equivalence-place does for the release
ECO_EQ_DIR = $(realpath $(ECO_DIR))/eqcheck
.PHONY: eco-equivalence
eco-equivalence: $(ECO_FINAL)/$(TOP).v $(ECO_SYNTH)
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $(ECO_EQ_DIR)/findings.txt -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL_FILES) \
		> $(ECO_EQ_DIR)/ref.log 2>&1 || (tail -20 $(ECO_EQ_DIR)/ref.log; exit 1)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[8:0\] scan_out;/ wire [8:0] scan_out;/' $(ECO_FINAL)/$(TOP).v > $(ECO_EQ_DIR)/in/net.v
	! grep -q "output .* scan_out;" $(ECO_EQ_DIR)/in/net.v
	cp -r $(ECO_DIR)/synth/stages $(ECO_EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(ECO_EQ_DIR)/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; } > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(EQCHECK) --config job.yaml > $(ECO_EQ_DIR)/eqcheck.log 2>&1; status=$$?; tail -5 $(ECO_EQ_DIR)/eqcheck.log; exit $$status

# floorplan and scan targets on the ECO's final layout, and the same check on a
# copy of it with planted faults
.PHONY: eco-check-floorplan eco-check-floorplan-bad
eco-check-floorplan: $(ECO_FINAL)/$(TOP).def
	CHECK_DEF=$(ECO_FINAL)/$(TOP).def $(CHECK_FLOORPLAN)
eco-check-floorplan-bad: $(ECO_FLOW)/8_eco.odb
	mkdir -p $(ECO_FLOW)/bad
	FLOW_DIR=$(ECO_FLOW) PLANT_STAGE=8_eco $(LAYPNR) -exit tests/cases/floorplan_bad.tcl > $(ECO_FLOW)/logs/floorplan_bad.log 2>&1
	! CHECK_DEF=$(ECO_FLOW)/bad/5_place.def $(CHECK_FLOORPLAN) > $(ECO_FLOW)/logs/check_floorplan_bad.log 2>&1
	cat $(ECO_FLOW)/logs/check_floorplan_bad.log
	for fault in $$(cat $(ECO_FLOW)/bad/planted.txt); do \
		grep -q "^FAIL $$fault" $(ECO_FLOW)/logs/check_floorplan_bad.log || { echo "not caught: $$fault"; exit 1; }; \
	done

# the new bench test of the flooded bank on the release RTL, where it must fail
ECO_STORM_RUN := +test=snoop_storm +seed=1 +error_limit=100000
.PHONY: eco-bench-release
eco-bench-release: $(ECO_RELEASE_SRC)/design.json
	$(MAKE) --no-print-directory SIM_DESIGN=$(ECO_RELEASE_SRC)/design.json SIM_DIR=$(ECO_DIR)/release_tb $(ECO_DIR)/release_tb/rtl.f
	$(POPPY) sim --threads $(POPPY_THREADS) -f $(ECO_DIR)/release_tb/rtl.f --top iodc_tb --seed 1 --timescale 1ns/1ps \
		$(ECO_STORM_RUN) +period_ns=1.176 > $(ECO_DIR)/release_tb/storm.log 2>&1; true
	grep -m 3 "BENCH ERROR" $(ECO_DIR)/release_tb/storm.log
	grep "^FIGURE request_wait_max" $(ECO_DIR)/release_tb/storm.log
	test "$$(grep -v '^- ' $(ECO_DIR)/release_tb/storm.log | tail -n 1)" = "BENCH FAIL"
