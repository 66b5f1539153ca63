# ------------------------------------------------------------------
# eco.mk  gatesyn recipe of the spare-cell patches
# ------------------------------------------------------------------

ECO_SYNTH_TOOL_FILES := tools/eco.mk tools/eco_synth.tcl

# RVT slow-corner views, the flavour of every spare cell
ECO_SYNTH_LIBS = $(sort $(wildcard $(LIBS_DIR)/asap7sc7p5t_*_RVT_SS_nldm_*.lib))

$(ECO_SYNTH_DIR)/%.v: $(ECO_SYNTH_DIR)/%.sha
	@test -n "$(ECO_SYNTH_LIBS)" || { echo "eco: no restricted libraries in $(LIBS_DIR)"; exit 1; }
	@mkdir -p $(ECO_SYNTH_DIR)/$*
	ECO_SYNTH_TOP="$(ECO_TOP_$*)" ECO_SYNTH_LIBS="$(ECO_SYNTH_LIBS)" ECO_SYNTH_CELLS="$(ECO_SPARE_CELLS)" \
	ECO_SYNTH_SOURCES="$(ECO_SOURCES_$*)" ECO_SYNTH_OUT="$(ECO_SYNTH_DIR)/$*" ECO_SYNTH_PERIOD="$(ECO_SYNTH_PERIOD)" \
	    gatesyn tools/eco_synth.tcl > $(ECO_SYNTH_DIR)/$*.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/$*.log; exit 1; }
	cp $(ECO_SYNTH_DIR)/$*/$(ECO_TOP_$*).v $@
	grep -E "FLOW-040" $(ECO_SYNTH_DIR)/$*.log

# ------------------------------------------------------------------
# eqcheck
# ------------------------------------------------------------------

# The ECO's netlist keeps release 1.2's structure, whose registers of the
# twins are spare flops under spare names. Proved against the RTL in one
# job the search found no register relation in 600 s, so the proof runs
# in two steps: the synthesized netlist against the RTL (make
# equivalence), then the ECO's netlist against the synthesized one, both
# with scan_out taken off.
$(EQCHECK_DIR)/eco/inputs.sha: FORCE $(ECO_DIR)/final.v $(SYNTH_NETLIST)
	$(call update_stamp,$(ECO_DIR)/final.v $(SYNTH_NETLIST) $(SYNTH_STAMP) tools/tools.mk tools/eco.mk scripts/remove_ports.tcl,$(EQ_TOOL_VERSION))

$(EQCHECK_DIR)/eco/PASS: $(EQCHECK_DIR)/eco/inputs.sha $(EQUIVALENCE_SYNTH)
	@rm -rf $(EQCHECK_DIR)/eco && mkdir -p $(EQCHECK_DIR)/eco/in
	tclsh scripts/remove_ports.tcl $(SYNTH_NETLIST) $(TOP) 'scan_out*' $(EQCHECK_DIR)/eco/in/golden.v
	tclsh scripts/remove_ports.tcl $(ECO_DIR)/final.v $(TOP) 'scan_out*' $(EQCHECK_DIR)/eco/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/eco/in/stages
	cp -r $(RELEASE_1_2_TREE)/build/synth/stages $(EQCHECK_DIR)/eco/in/stages_1_2
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(realpath $(lib))'))]"; \
	  echo "ignored_cells: [$(subst $() ,$(comma) ,$(foreach cell,$(file <$(PHYSICAL)),'$(cell)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: false"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages', 'in/stages_1_2']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_DIR)/eco/job.yaml
	cd $(realpath $(EQCHECK_DIR))/eco && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -5 run.log; echo "eqcheck: $(ECO_DIR)/final.v is not proved equal to $(SYNTH_NETLIST)"; exit 1; }
	tail -1 $(EQCHECK_DIR)/eco/run.log
	touch $(EQCHECK_DIR)/eco/PASS

.PHONY: equivalence-eco
equivalence-eco: $(EQCHECK_DIR)/eco/PASS
