# ------------------------------------------------------------------
# eco.mk  release 1.3, a spare-cell ECO on the release 1.2 layout
# ------------------------------------------------------------------

ECO_DIR         := build/eco
ECO_LOGS        := $(ECO_DIR)/logs
ECO_RELEASE     := $(RELEASE_1_2_DIR)
ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_PATCHES     := 1_quiesce 2_init
ECO_SPARE_CELLS := INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
                   AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R

# Each patch is synthesized from its wrapper and the RTL it instantiates
ECO_SOURCES_1_quiesce := eco/quiesce_patch.v
ECO_SOURCES_2_init    := eco/init_patch.v rtl/dir_init_twin.v
ECO_TOP_1_quiesce     := quiesce_patch
ECO_TOP_2_init        := init_patch
ECO_PREFIX_1_quiesce  := eco13q_
ECO_PREFIX_2_init     := eco13_

# The patches are mapped at a clock of 400 ps, since their gates are
# spread over the spare groups and the x1 cells drive long wires.
ECO_SYNTH_PERIOD := 400

# ------------------------------------------------------------------
# Spare-cell patches
# ------------------------------------------------------------------

$(ECO_SYNTH_DIR)/%.sha: FORCE $(APPROVED)
	$(call update_stamp,$(ECO_SOURCES_$*) $(ECO_SYNTH_TOOL_FILES) $(LIBS_STAMP),$(ECO_SPARE_CELLS) $(ECO_SYNTH_PERIOD) $(SYNTH_TOOL_VERSION))

# The map of a patch onto the spares, and the odb edits that build it.
# A patch may use nets that an earlier one made.
define eco_patch
$(ECO_DIR)/patch_$(1).sha: FORCE $(ECO_SYNTH_DIR)/$(1).v $(RELEASE_1_2_DIR)/final.def
	$$(call update_stamp,$(ECO_SYNTH_DIR)/$(1).v eco/spare_patch.py eco/$(subst 1_,,$(subst 2_,,$(1)))_patch.ports \
	    $(RELEASE_1_2_DIR)/final.def $(RELEASE_1_2_DIR)/final.v $(2),$(ECO_PREFIX_$(1)))

$(ECO_DIR)/patch_$(1).tcl: $(ECO_DIR)/patch_$(1).sha
	@mkdir -p $(ECO_LOGS)
	python3 eco/spare_patch.py --netlist $(RELEASE_1_2_DIR)/final.v --def $(RELEASE_1_2_DIR)/final.def \
	    --patch $(ECO_SYNTH_DIR)/$(1).v --ports eco/$(subst 1_,,$(subst 2_,,$(1)))_patch.ports \
	    --net-prefix $(ECO_PREFIX_$(1)) $(foreach report,$(2),--after $(report)) \
	    --tcl $$@ --nets $(ECO_DIR)/patch_$(1).nets --report $(ECO_DIR)/patch_$(1).json \
	    2>&1 | tee $(ECO_LOGS)/patch_$(1).log

$(ECO_DIR)/patch_$(1).json $(ECO_DIR)/patch_$(1).nets: $(ECO_DIR)/patch_$(1).tcl
	@test -s $$@
endef

$(eval $(call eco_patch,1_quiesce,))
$(eval $(call eco_patch,2_init,$(ECO_DIR)/patch_1_quiesce.json))

ECO_PATCH_FILES := $(foreach patch,$(ECO_PATCHES),$(ECO_DIR)/patch_$(patch).tcl $(ECO_DIR)/patch_$(patch).nets)

.SECONDARY: $(foreach patch,$(ECO_PATCHES),$(ECO_SYNTH_DIR)/$(patch).sha $(ECO_SYNTH_DIR)/$(patch).v)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

ECO_PROCS := eco/common.tcl $(FLOW_COMMON)
ECO_ENV    = $(FLOW_ENV) ECO_BUILD_DIR=$(abspath $(ECO_DIR)) ECO_RELEASE_DIR=$(abspath $(RELEASE_1_2_DIR))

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

$(eval $(call eco_stage,13_eco_patch,eco_patch,$(RELEASE_1_2_DIR)/12_finish.odb $(ECO_PATCH_FILES) $(SDC_FUNC)))
$(eval $(call eco_stage,14_eco_route,eco_route,$(ECO_DIR)/13_eco_patch.odb))
$(eval $(call eco_stage,15_eco_finish,eco_finish,$(ECO_DIR)/14_eco_route.odb))

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/15_eco_finish.odb
	@test -s $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py
	klayout -zz -rd def=$(abspath $<) -rd gds=$(abspath $@) \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/merge_gds.py \
	    > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

# Cells and wires against release 1.2
$(ECO_DIR)/layout_diff.json: $(ECO_DIR)/final.def eco/layout_diff.py
	python3 eco/layout_diff.py --before $(RELEASE_1_2_DIR)/final.def --after $< --figures $@

# Mask layers whose shapes differ from release 1.2's GDS
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(ECO_DIR)/gds_layers.txt: $(ECO_DIR)/final.gds $(RELEASE_1_2_DIR)/final.gds scripts/gds_layers.py
	$(KLAYOUT_PYTHON) scripts/gds_layers.py --lyp $(KIT)/KLayout/asap7.lyp $(RELEASE_1_2_DIR)/final.gds $< > $@
	tail -1 $@

# Spares that the patches took, for the floorplan check
$(ECO_DIR)/spares_used.txt: $(ECO_DIR)/final.def
	python3 -c 'import json, sys; print("\n".join(sorted(v for f in sys.argv[1:] for v in json.load(open(f))["assigned"].values())))' \
	    $(foreach patch,$(ECO_PATCHES),$(ECO_DIR)/patch_$(patch).json) > $@

.PHONY: eco-patches eco-final eco-gds eco-figures eco-masks
eco-patches: $(ECO_PATCH_FILES)
eco-final: $(ECO_DIR)/final.def $(ECO_DIR)/spares_used.txt
eco-gds: $(ECO_DIR)/final.gds
eco-figures: $(ECO_DIR)/layout_diff.json
eco-masks: $(ECO_DIR)/gds_layers.txt

# ------------------------------------------------------------------
# Floorplan check of the ECO layout
# ------------------------------------------------------------------

# The floorplan and scan check judges the ECO's DEF against release
# 1.2's floorplan. The spares that the patches took must be connected
# and drive a net, so a list that names one more, untouched spare must
# fail first.
ECO_CHECK_ENV = FLOW_BUILD_DIR=$(abspath $(RELEASE_1_2_TREE)/build/flow) FLOW_THREADS=$(THREADS) \
                CHECK_DEF=$(abspath $(ECO_DIR)/final.def)

.PHONY: check-floorplan-eco
check-floorplan-eco: $(ECO_DIR)/final.def $(ECO_DIR)/spares_used.txt scripts/check_floorplan.tcl $(FLOW_COMMON)
	@test -s $(RELEASE_1_2_TREE)/build/flow/1_floorplan.odb || { echo "check-floorplan-eco: run make release-1.2 first"; exit 1; }
	{ cat $(ECO_DIR)/spares_used.txt; echo spare_200_nand0; } > $(ECO_LOGS)/spares_used_bad.txt
	if $(ECO_CHECK_ENV) CHECK_SPARES_USED=$(abspath $(ECO_LOGS)/spares_used_bad.txt) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(ECO_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-eco: the list with an untouched spare passed"; exit 1; fi
	grep -q "^FAIL  spare_used .*spare_200_nand0/A not connected" $(ECO_LOGS)/check_floorplan_bad.log
	$(ECO_CHECK_ENV) CHECK_SPARES_USED=$(abspath $(ECO_DIR)/spares_used.txt) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	    | tee $(ECO_LOGS)/check_floorplan.log | grep -E "^(PASS|FAIL)|check_floorplan"
