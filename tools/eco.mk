# ------------------------------------------------------------------
# eco.mk  gatesyn and eqcheck recipes of the functional ECO
# ------------------------------------------------------------------

# tools.mk stays as it is, because the release 1.0 synthesis stamp
# holds its content and would otherwise rebuild the signed layout.

# ------------------------------------------------------------------
# gatesyn
# ------------------------------------------------------------------

# The patched RTL is synthesized with the script and settings of
# release 1.0, so that its registers keep their names.
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_STAMP)
	@test -n "$(SS_LIBS)" || { echo "synth: no restricted libraries in $(LIBS_DIR)"; exit 1; }
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP="$(TOP)" SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_SOURCES="$(ECO_RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDE)" SYNTH_PARAMS="$(RTL_PARAMS)" \
	SYNTH_SDC="$(SDC_FUNC)" SYNTH_OUT="$(ECO_SYNTH_DIR)" SYNTH_THREADS="$(THREADS)" \
	    gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	tclsh scripts/check_cells.tcl -netlist $@ -approved $(APPROVED) -physical $(PHYSICAL) \
	    -macros "$(MACROS)" -top $(TOP) -max_slvt 100 > $(ECO_SYNTH_DIR)/cells_by_instance.rpt
	cat $(ECO_SYNTH_DIR)/cells_by_instance.rpt

# ------------------------------------------------------------------
# eqcheck
# ------------------------------------------------------------------

# The ECO netlist is proved equal to the patched RTL with the job of
# the release targets, whose reference and hints then come from the
# patched sources and their synthesis.
ECO_EQUIVALENCE := $(EQCHECK_DIR)/eco_final/PASS

$(EQCHECK_DIR)/eco_final/inputs.sha: FORCE $(ECO_DIR)/final.v $(ECO_SYNTH_NETLIST)
	$(call update_stamp,$(ECO_DIR)/final.v $(ECO_SYNTH_STAMP) tools/tools.mk tools/eco.mk scripts/remove_ports.tcl,$(EQ_TOOL_VERSION))

$(ECO_EQUIVALENCE): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_EQUIVALENCE): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_EQUIVALENCE): $(EQCHECK_DIR)/eco_final/inputs.sha
	$(call eqcheck_job,eco_final,$(ECO_DIR)/final.v)

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIVALENCE)
