# ------------------------------------------------------------------
# eco.mk  functional ECO of release 1.1 on the routed release 1.0
# ------------------------------------------------------------------

ECO_PATCH    := eco/release_1_1.patch
ECO_SRC      := $(ECO_DIR)/src
ECO_COPIED   := rtl tb model tests/cases
ECO_LOGS     := $(ECO_DIR)/logs

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

$(ECO_DIR)/src.sha: FORCE
	$(call update_stamp,$(ECO_PATCH) eco/eco_design.py design.json $(shell find $(ECO_COPIED) -type f | sort),$(ECO_COPIED))

# The patch is applied to a copy, so the release 1.0 sources stay as
# they are. Its file list decides what the design description gains.
$(ECO_SRC)/patched: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward < $(abspath $(ECO_PATCH))
	python3 eco/eco_design.py design.json $(ECO_PATCH) $(ECO_SRC) "$(ECO_COPIED)" $(ECO_DESIGN)
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

$(ECO_SYNTH_STAMP): FORCE $(ECO_SRC)/patched $(APPROVED)
	$(call update_stamp,$(ECO_DESIGN) $(ECO_RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES) $(LIBS_STAMP),$(RTL_PARAMS) $(SYNTH_TOOL_VERSION))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# ------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------

ECO_LEFS := $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
ECO_FUNCTIONS = $(wildcard $(LIBS_DIR)/asap7sc7p5t_*_RVT_SS_nldm_*.lib)
ECO_RELEASE   = $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def
ECO_PATCH_IN  = $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_RELEASE) eco/netlist_patch.py \
                flow/settings.tcl eco/settings.tcl $(ECO_LEFS) $(ECO_FUNCTIONS)

$(ECO_DIR)/netlist_patch.sha: FORCE $(ECO_SYNTH_NETLIST)
	$(call update_stamp,$(ECO_PATCH_IN),$(TOP))

# The patch compares the two syntheses, proves the nets it reuses and
# writes the edits of the routed database as a script.
$(ECO_DIR)/netlist_patch.tcl: $(ECO_DIR)/netlist_patch.sha
	@mkdir -p $(ECO_LOGS) $(ECO_DIR)/proofs
	python3 eco/netlist_patch.py --top $(TOP) --release $(SYNTH_NETLIST) --eco $(ECO_SYNTH_NETLIST) \
	    --db-netlist $(FLOW_DIR)/final.v --db-def $(FLOW_DIR)/final.def \
	    --settings flow/settings.tcl eco/settings.tcl --lef $(ECO_LEFS) --liberty $(ECO_FUNCTIONS) \
	    --work $(ECO_DIR)/proofs --threads $(THREADS) --start-cells $(ECO_DIR)/start_cells.txt \
	    --report $(ECO_DIR)/netlist_patch.json --tcl $@ 2>&1 | tee $(ECO_LOGS)/netlist_patch.log

$(ECO_DIR)/start_cells.txt $(ECO_DIR)/netlist_patch.json: $(ECO_DIR)/netlist_patch.tcl
	@test -s $@

.PHONY: eco-patch
eco-patch: $(ECO_DIR)/netlist_patch.tcl

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

ECO_PROCS := eco/common.tcl eco/settings.tcl $(FLOW_COMMON)
ECO_ENV    = $(FLOW_ENV) ECO_BUILD_DIR=$(abspath $(ECO_DIR))

# A stage reruns when its script, the shared procedures and settings,
# its inputs or the router change, as the flow's stages do.
#   $(1) stage name, $(2) script, $(3) inputs
define eco_stage
$(ECO_DIR)/$(1).sha: FORCE $(3)
	$$(call update_stamp,eco/$(2).tcl $(ECO_PROCS) $(3),$$(PNR) $$(THREADS))

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).sha
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1)"
	@start=$$$$(date +%s); \
	$$(ECO_ENV) $$(PNR) $$(PNR_ARGS) eco/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/$(1).log; echo "eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }; \
	echo "eco: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO_LOGS)/$(1).time
endef

$(eval $(call eco_stage,13_eco_patch,eco_patch,$(FLOW_DIR)/12_finish.odb $(ECO_DIR)/netlist_patch.tcl $(ECO_DIR)/start_cells.txt))
$(eval $(call eco_stage,14_eco_place,eco_place,$(ECO_DIR)/13_eco_patch.odb))
$(eval $(call eco_stage,15_eco_repair,eco_repair,$(ECO_DIR)/14_eco_place.odb $(SDC_FUNC)))
$(eval $(call eco_stage,16_eco_shift,eco_shift,$(ECO_DIR)/15_eco_repair.odb $(SDC_SHIFT)))
$(eval $(call eco_stage,17_eco_route,eco_route,$(ECO_DIR)/16_eco_shift.odb $(ECO_DIR)/reroute_nets.txt))
$(eval $(call eco_stage,18_eco_hold_fast,eco_hold_fast,$(ECO_DIR)/17_eco_route.odb $(SDC_SHIFT) eco/eco_hold_body.tcl))
$(eval $(call eco_stage,18_eco_hold_slow,eco_hold_slow,$(ECO_DIR)/18_eco_hold_fast.odb $(SDC_SHIFT) eco/eco_hold_body.tcl))
$(eval $(call eco_stage,19_eco_finish,eco_finish,$(ECO_DIR)/18_eco_hold_slow.odb))

# Nets whose pins changed or moved against the release layout
$(ECO_DIR)/reroute_nets.txt: $(ECO_DIR)/16_eco_shift.odb eco/layout_diff.py
	python3 eco/layout_diff.py --before $(FLOW_DIR)/final.def --after $(ECO_DIR)/16_eco_shift.def --reroute $@

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/19_eco_finish.odb
	@test -s $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py
	klayout -zz -rd def=$(abspath $<) -rd gds=$(abspath $@) \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/merge_gds.py \
	    > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

# Figures of the whole change against the release layout
$(ECO_DIR)/layout_diff.json: $(ECO_DIR)/final.def eco/layout_diff.py
	python3 eco/layout_diff.py --before $(FLOW_DIR)/final.def --after $< --figures $@

.PHONY: eco-final eco-gds eco-figures
eco-final: $(ECO_DIR)/final.def
eco-gds: $(ECO_DIR)/final.gds
eco-figures: $(ECO_DIR)/layout_diff.json
