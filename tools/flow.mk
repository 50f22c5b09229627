GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
FLOW_DIR ?= $(BUILD)/flow
FLOW_THREADS ?= 8
export FLOW_DIR FLOW_THREADS

TOP := iodc
RTL_FILES := rtl/iodc_pkg.sv $(filter-out rtl/iodc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/iodc_func.sdc
SYNTH_NETLIST := $(FLOW_DIR)/$(TOP).synth.v
FLOW_COMMON := flow/settings.tcl flow/platform.tcl $(FUNC_SDC)
PLACED_ODB := $(FLOW_DIR)/5_place.odb
PLACED_DEF := $(FLOW_DIR)/5_place.def
PLACED_NETLIST := $(FLOW_DIR)/5_place.v
PLACED_IMAGE := runs/iodc_placed.png

.PHONY: synth floorplan tapcell pdn scan place place-reports irdrop picture check-floorplan check-floorplan-bad equivalence-place \
	equivalence-final

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
tapcell: $(FLOW_DIR)/2_tapcell.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(PLACED_ODB)
picture: $(PLACED_IMAGE)

# the RTL as synthesized is kept beside the netlist for the equivalence check
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FUNC_SDC)
	mkdir -p $(FLOW_DIR)/logs
	rm -rf $(FLOW_DIR)/rtl
	mkdir -p $(FLOW_DIR)/rtl
	cp $(RTL_FILES) $(FLOW_DIR)/rtl/
	$(GATESYN) tools/synth.tcl $(FLOW_DIR) $(FUNC_SDC) $(TOP) $(RTL_FILES) > $(FLOW_DIR)/logs/synth.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/logs/synth.log; exit 1)
	grep -h "FLOW-040\|cells" $(FLOW_DIR)/logs/synth.log | tail -3

# the same synthesis with the units kept, for the cell count of each unit
UNIT_MODULES := iodc_txn_table iodc_tag_bank iodc_req_queue iodc_dispatch iodc_snoop_if iodc_home_if iodc_cmp_arb \
	iodc_apb_if iodc_regs iodc_mbist
.PHONY: unit-cells
unit-cells: tools/synth.tcl $(RTL_FILES) $(FUNC_SDC)
	mkdir -p $(FLOW_DIR)/units/logs
	SYNTH_KEEP_UNITS="$(UNIT_MODULES)" $(GATESYN) tools/synth.tcl $(FLOW_DIR)/units $(FUNC_SDC) $(TOP) $(RTL_FILES) \
		> $(FLOW_DIR)/units/logs/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/units/logs/synth.log; exit 1)
	grep -h "^synth_cells" $(FLOW_DIR)/units/logs/synth.log
	awk '/^=== / {module = $$2} / cells$$/ {print module, $$1}' $(FLOW_DIR)/units/reports/synth_cell_usage.rpt

# one laypnr session a stage, each from the database of the stage before
define stage
$(FLOW_DIR)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_COMMON)
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(LAYPNR) -exit flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1)
endef
$(eval $(call stage,1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage,2_tapcell,tapcell,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_pdn,pdn,$(FLOW_DIR)/2_tapcell.odb))
$(eval $(call stage,4_scan,scan,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call stage,5_place,place,$(FLOW_DIR)/4_scan.odb))

# timing paths and a trial global route of the placed design
place-reports: $(PLACED_ODB) flow/report_place.tcl
	$(LAYPNR) -exit flow/report_place.tcl > $(FLOW_DIR)/logs/report_place.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/report_place.log; exit 1)
	grep -h "^figure\|GRT-0096\|overflow\|Design area" $(FLOW_DIR)/logs/report_place.log

# static drop of the grid on the placed design, from estimated power
irdrop: $(PLACED_ODB) flow/irdrop.tcl
	$(LAYPNR) -exit flow/irdrop.tcl > $(FLOW_DIR)/logs/irdrop.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/irdrop.log; exit 1)
	grep -h "^Net\|Total power\|Worstcase IR\|Percentage" $(FLOW_DIR)/logs/irdrop.log

# a small picture of the placed design
$(PLACED_IMAGE): $(PLACED_ODB) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/5_place_large.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/logs/picture.log; exit 1)
	convert $(FLOW_DIR)/5_place_large.png -resize 720x -colors 32 $@

# floorplan and scan targets on the placed design
CHECK_FLOORPLAN = $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
check-floorplan: $(PLACED_ODB)
	CHECK_DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN)

# the same check on a placement with planted faults, which it must name and fail
check-floorplan-bad: $(PLACED_ODB)
	mkdir -p $(FLOW_DIR)/bad
	$(LAYPNR) -exit tests/cases/floorplan_bad.tcl > $(FLOW_DIR)/logs/floorplan_bad.log 2>&1
	! CHECK_DEF=$(FLOW_DIR)/bad/5_place.def $(CHECK_FLOORPLAN) > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1
	cat $(FLOW_DIR)/logs/check_floorplan_bad.log
	for fault in $$(cat $(FLOW_DIR)/bad/planted.txt); do \
		grep -q "^FAIL $$fault" $(FLOW_DIR)/logs/check_floorplan_bad.log || { echo "not caught: $$fault"; exit 1; }; \
	done

# the placed netlist against the RTL, in functional mode with scan_en held low
# eqcheck refuses a path through a link and inputs in its own folder: it runs in
# the real build folder, with its inputs one folder below. Where the reference
# holds x (a read past an array's end, say), an x may take any value that serves.
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach kind,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)))
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma := ,
equivalence-place: $(PLACED_ODB)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/in/ref.v $(addprefix $(FLOW_DIR)/,$(RTL_FILES)) \
		> $(FLOW_DIR)/logs/eqcheck_ref.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/eqcheck_ref.log; exit 1)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[8:0\] scan_out;/ wire [8:0] scan_out;/' $(PLACED_NETLIST) > $(EQ_DIR)/in/net.v
	! grep -q "output .* scan_out;" $(EQ_DIR)/in/net.v
	cp -r $(FLOW_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > $(EQ_DIR)/eqcheck.log 2>&1; status=$$?; tail -5 $(EQ_DIR)/eqcheck.log; exit $$status

# the final netlist against the RTL by the same job, for changes made after
# placement (the scan chains are stitched again behind the clock tree)
equivalence-final: $(PLACED_ODB)
	test -s $(FINAL_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equivalence-place PLACED_NETLIST=$(FINAL_DIR)/$(TOP).v
