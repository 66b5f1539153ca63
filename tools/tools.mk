# ------------------------------------------------------------------
# tools.mk  recipes and names of the team's four tools
# ------------------------------------------------------------------

SYNTH_TOOL_FILES   := tools/tools.mk tools/synth.tcl
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
EQ_TOOL_VERSION    := $(shell eqcheck --version 2>/dev/null | head -1)

# Slow-corner restricted libraries, as synthesis and equivalence read them
SS_LIBS = $(sort $(wildcard $(LIBS_DIR)/asap7sc7p5t_*_SS_nldm_*.lib))

# ------------------------------------------------------------------
# laypnr
# ------------------------------------------------------------------

# The flow's stages run in laypnr, which takes OpenROAD's command line
PNR      := laypnr
PNR_ARGS := -no_init -exit -threads $(THREADS)

# ------------------------------------------------------------------
# gatesyn
# ------------------------------------------------------------------

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@test -n "$(SS_LIBS)" || { echo "synth: no restricted libraries in $(LIBS_DIR)"; exit 1; }
	SYNTH_TOP="$(TOP)" SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDE)" SYNTH_PARAMS="$(RTL_PARAMS)" \
	SYNTH_SDC="$(SDC_FUNC)" SYNTH_OUT="$(SYNTH_DIR)" SYNTH_THREADS="$(THREADS)" \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	tclsh scripts/check_cells.tcl -netlist $@ -approved $(APPROVED) -physical $(PHYSICAL) \
	    -macros "$(MACROS)" -top $(TOP) -max_slvt 100 > $(SYNTH_DIR)/cells_by_instance.rpt
	cat $(SYNTH_DIR)/cells_by_instance.rpt

# ------------------------------------------------------------------
# eqcheck
# ------------------------------------------------------------------

EQCHECK_DIR := build/eqcheck

# Proofs behind the Makefile's equivalence targets
EQUIVALENCE_SYNTH  := $(EQCHECK_DIR)/synth/PASS
EQUIVALENCE_PLACED := $(EQCHECK_DIR)/placed/PASS
EQUIVALENCE_FINAL  := $(EQCHECK_DIR)/final/PASS

# eqcheck refuses a path through a link and inputs in its working
# folder, so each job runs in the real folder with its inputs in in/.
# Scan outputs are taken off both designs and scan_en is held low,
# and with two clocks the control rule is off. Without the resets named
# the search found no register relation and ended without an answer.
define eqcheck_job
	@rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    $(foreach param,$(RTL_PARAMS),-G $(param)) $(foreach dir,$(RTL_INCLUDE),-I $(dir)) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/$(1)/in/ref.findings \
	    -o $(EQCHECK_DIR)/$(1)/in/ref.v $(RTL_FILES)
	tclsh scripts/remove_ports.tcl $(2) $(TOP) 'scan_out*' $(EQCHECK_DIR)/$(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/$(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(realpath $(lib))'))]"; \
	  echo "ignored_cells: [$(subst $() ,$(comma) ,$(foreach cell,$(file <$(PHYSICAL)),'$(cell)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_DIR)/$(1)/job.yaml
	cd $(realpath $(EQCHECK_DIR))/$(1) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -5 run.log; echo "eqcheck: $(2) is not proved equal to the RTL"; exit 1; }
	tail -1 $(EQCHECK_DIR)/$(1)/run.log
	touch $(EQCHECK_DIR)/$(1)/PASS
endef

comma := ,

$(EQCHECK_DIR)/synth/inputs.sha: FORCE $(SYNTH_NETLIST)
	$(call update_stamp,$(SYNTH_NETLIST) $(SYNTH_STAMP) tools/tools.mk scripts/remove_ports.tcl,$(EQ_TOOL_VERSION))

$(EQCHECK_DIR)/synth/PASS: $(EQCHECK_DIR)/synth/inputs.sha
	$(call eqcheck_job,synth,$(SYNTH_NETLIST))

# The flow's netlists are named after this file is read
.SECONDEXPANSION:

$(EQCHECK_DIR)/placed/inputs.sha: FORCE $$(FLOW_PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call update_stamp,$(FLOW_PLACED_NETLIST) $(SYNTH_STAMP) tools/tools.mk scripts/remove_ports.tcl,$(EQ_TOOL_VERSION))

$(EQCHECK_DIR)/placed/PASS: $(EQCHECK_DIR)/placed/inputs.sha
	$(call eqcheck_job,placed,$(FLOW_PLACED_NETLIST))

$(EQCHECK_DIR)/final/inputs.sha: FORCE $$(FLOW_FINAL_NETLIST) $(SYNTH_NETLIST)
	$(call update_stamp,$(FLOW_FINAL_NETLIST) $(SYNTH_STAMP) tools/tools.mk scripts/remove_ports.tcl,$(EQ_TOOL_VERSION))

$(EQCHECK_DIR)/final/PASS: $(EQCHECK_DIR)/final/inputs.sha
	$(call eqcheck_job,final,$(FLOW_FINAL_NETLIST))

# ------------------------------------------------------------------
# poppy
# ------------------------------------------------------------------

# $(SIM_CMD) TOP FILES... compiles and runs a bench in four states and
# exits non-zero on $error or a failed assertion. The cell models run
# without their specify blocks, so a netlist simulates with zero delay.
SIM_CMD := poppy sim --threads 4 -nospecify --top
