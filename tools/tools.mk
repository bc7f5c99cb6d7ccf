SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# synthesis: netlist, stage files for the equivalence proof, cell report
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# layout stages: OpenROAD scripts run by the layout tool, with the procedures that stand on its own commands
LAYOUT = $(LAYOUT_TOOL) -exit
export LAYOUT_PROCS := $(CURDIR)/tools/layout.tcl

# equivalence of the placed netlist with the RTL; the checker refuses paths through links, so it runs in the real folder
EQUIV_DIR = $(realpath $(BUILD))/equiv
define equiv_recipe
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(TOP) -G LANES=$(LANES) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
		--findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp $(BUILD)/5_place.v $(EQUIV_DIR)/inputs/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PIN) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	tail -3 $(EQUIV_DIR)/equiv.log
endef
