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

# The ECO's netlist is proved equal to the release 1.3 RTL by the job of
# the release targets.
$(EQCHECK_DIR)/eco/inputs.sha: FORCE $(ECO_DIR)/final.v $(SYNTH_NETLIST)
	$(call update_stamp,$(ECO_DIR)/final.v $(SYNTH_STAMP) tools/tools.mk tools/eco.mk scripts/remove_ports.tcl,$(EQ_TOOL_VERSION))

$(EQCHECK_DIR)/eco/PASS: $(EQCHECK_DIR)/eco/inputs.sha
	$(call eqcheck_job,eco,$(ECO_DIR)/final.v)

.PHONY: equivalence-eco
equivalence-eco: $(EQCHECK_DIR)/eco/PASS
