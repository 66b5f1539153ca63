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

# The ECO's netlists are proved equal to the patched RTL with the job of
# the release targets, whose reference and hints then come from the
# patched sources and their synthesis. The overrides are private, so the
# release 1.0 synthesis that the layout starts from never sees them.
#   $(1) job name, $(2) netlist
define eco_equivalence
$(EQCHECK_DIR)/$(1)/inputs.sha: FORCE $(2) $(ECO_SYNTH_NETLIST)
	$$(call update_stamp,$(2) $(ECO_SYNTH_STAMP) tools/tools.mk tools/eco.mk scripts/remove_ports.tcl,$$(EQ_TOOL_VERSION))

$(EQCHECK_DIR)/$(1)/PASS: private RTL_FILES := $(ECO_RTL_FILES)
$(EQCHECK_DIR)/$(1)/PASS: private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(EQCHECK_DIR)/$(1)/PASS: $(EQCHECK_DIR)/$(1)/inputs.sha
	$$(call eqcheck_job,$(1),$(2))
endef

$(eval $(call eco_equivalence,eco_synth,$(ECO_SYNTH_NETLIST)))
$(eval $(call eco_equivalence,eco_placed,$(ECO_PLACED_NETLIST)))
$(eval $(call eco_equivalence,eco_final,$(ECO_DIR)/final.v))

.PHONY: eco-equivalence eco-equivalence-synth eco-equivalence-placed
eco-equivalence-synth:  $(EQCHECK_DIR)/eco_synth/PASS
eco-equivalence-placed: $(EQCHECK_DIR)/eco_placed/PASS
eco-equivalence:        $(EQCHECK_DIR)/eco_final/PASS
