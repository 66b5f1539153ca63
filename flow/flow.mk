# ------------------------------------------------------------------
# flow.mk  physical flow stages of dir_slice
# ------------------------------------------------------------------

# The router is named in tools/tools.mk, which is read after this file
# and overrides these, so the stage rules expand them only when they run.
PNR      ?= openroad
PNR_ARGS ?= -no_init -exit -threads $(THREADS)
OPENROAD ?= openroad

FLOW_DIR     := build/flow
FLOW_LOGS    := $(FLOW_DIR)/logs
FLOW_PROCS   := flow/common.tcl flow/queries.tcl
FLOW_COMMON  := flow/settings.tcl $(FLOW_PROCS)
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= $(SDC_FUNC)
FLOW_SHIFT_SDC ?= $(SDC_SHIFT)
FLOW_SDC_FILES       = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(SDC_SHARED_FUNC))
FLOW_SHIFT_SDC_FILES = $(FLOW_SHIFT_SDC) $(filter-out $(FLOW_SHIFT_SDC),$(SDC_SHARED_SHIFT))

# Frozen boundary of release 1.4
FROZEN_PINS      := flow/frozen/pins.txt
FROZEN_FLOORPLAN := flow/frozen/floorplan.txt

FLOW_ENV = FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
           FLOW_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC)) \
           FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) FLOW_THREADS=$(THREADS)

# Names the top Makefile reads
FLOW_CI_TARGET      := place
FLOW_CHECK_TARGET   := check-floorplan
FLOW_FINAL_TARGET   := final
FLOW_PLACED_DEF     := $(FLOW_DIR)/place.def
FLOW_PLACED_NETLIST := $(FLOW_DIR)/place.v
FLOW_FINAL_NETLIST  := $(FLOW_DIR)/final.v

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# A stage reruns when the content of its script, the shared procedures,
# the settings sections that it reads, its input database or the router
# changes. Its stamp holds the hash of all of these and is rewritten
# only when the hash differs. Settings of other stages reach it only
# through its input database.
#   $(1) stage name, $(2) script, $(3) inputs, $(4) settings sections
settings_of = $(shell awk -v want='|Design and files|Technology|$(1)|' \
    '/^\# -----/ { rule = 1; next } rule && /^\# / { title = substr($$0, 3); rule = 0; next } \
     { rule = 0 } index(want, "|" title "|")' flow/settings.tcl | sha256sum | cut -c1-16)

define flow_stage
$(FLOW_DIR)/$(1).sha: FORCE $(3)
	$$(call update_stamp,flow/$(2).tcl $(FLOW_PROCS) $(3),$$(PNR) $$(THREADS) $$(call settings_of,$(4)))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@start=$$$$(date +%s); \
	$$(FLOW_ENV) $$(PNR) $$(PNR_ARGS) flow/$(2).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }; \
	echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_LOGS)/$(1).time
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(FLOW_NETLIST) $(FLOW_SDC_FILES) $(APPROVED) $(FROZEN_PINS),Floorplan|Pins|Spare cells))
$(eval $(call flow_stage,2_grid,power_grid,$(FLOW_DIR)/1_floorplan.odb,Floorplan|Power grid))
$(eval $(call flow_stage,3_scan_swap,scan_swap,$(FLOW_DIR)/2_grid.odb,Scan))
$(eval $(call flow_stage,4_global_place,global_place,$(FLOW_DIR)/3_scan_swap.odb $(FLOW_SDC_FILES),Placement|Routing layers and clock tree))
$(eval $(call flow_stage,5_scan_stitch,scan_stitch,$(FLOW_DIR)/4_global_place.odb,Scan))
$(eval $(call flow_stage,6_place,place_repair,$(FLOW_DIR)/5_scan_stitch.odb $(FLOW_SDC_FILES),Placement|Routing layers and clock tree))
$(eval $(call flow_stage,7_cts,clock_tree,$(FLOW_DIR)/6_place.odb $(FLOW_SDC_FILES),Floorplan|Placement|Routing layers and clock tree))
$(eval $(call flow_stage,8_cts_repair,clock_repair,$(FLOW_DIR)/7_cts.odb $(FLOW_SDC_FILES),Placement|Routing layers and clock tree))
$(eval $(call flow_stage,9_shift_repair,shift_repair,$(FLOW_DIR)/8_cts_repair.odb $(FLOW_SHIFT_SDC_FILES),Placement|Routing layers and clock tree))
$(eval $(call flow_stage,10_global_route,global_route,$(FLOW_DIR)/9_shift_repair.odb $(FLOW_SDC_FILES),Placement|Routing layers and clock tree))
$(eval $(call flow_stage,11_detail_route,detail_route,$(FLOW_DIR)/10_global_route.odb,Routing layers and clock tree))
$(eval $(call flow_stage,12_finish,finish,$(FLOW_DIR)/11_detail_route.odb,Routing layers and clock tree))

# Files that a stage writes beside its database
$(FLOW_PLACED_DEF) $(FLOW_PLACED_NETLIST): $(FLOW_DIR)/6_place.odb
	@test -s $@

$(FLOW_DIR)/final.def $(FLOW_FINAL_NETLIST): $(FLOW_DIR)/12_finish.odb
	@test -s $@

# ------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/merge_gds.py
	klayout -zz -rd def=$(abspath $<) -rd gds=$(abspath $@) \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/merge_gds.py \
	    > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }

PICTURE_DEF ?= $(FLOW_DIR)/final.def
PICTURE_PNG ?= $(FLOW_DIR)/layout.png

.PHONY: picture
picture: $(PICTURE_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_PNG=$(abspath $(PICTURE_PNG)) \
	    FLOW_THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: floorplan global-place place cts route final gds check-floorplan
floorplan: $(FLOW_DIR)/2_grid.odb
global-place: $(FLOW_DIR)/5_scan_stitch.odb
place: $(FLOW_PLACED_DEF)
cts: $(FLOW_DIR)/9_shift_repair.odb
route: $(FLOW_DIR)/11_detail_route.odb
final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

CHECK_DEF ?= $(FLOW_PLACED_DEF)
CHECK_ENV  = FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) FLOW_THREADS=$(THREADS) CHECK_DEF=$(abspath $(CHECK_DEF))

# The check must first fail on the broken copy of the layout, and must
# then pass on the layout itself, where an item that fails must stand in
# signoff/pending as floorplan-ITEM with its figure and reason.
check-floorplan: $(CHECK_DEF) $(FLOW_DIR)/1_floorplan.odb scripts/check_floorplan.tcl tests/cases/floorplan_bad.tcl \
                 $(FLOW_COMMON) $(FROZEN_PINS) $(FROZEN_FLOORPLAN)
	@mkdir -p $(FLOW_LOGS)
	if $(CHECK_ENV) CHECK_EDIT=$(abspath tests/cases/floorplan_bad.tcl) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan: the broken layout passed"; exit 1; fi
	grep -q "^FAIL  pin_sides" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  macro_orientation" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  region_lead" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  frozen_macros .*u_replay.u_rec3.u_ram moved" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  frozen_pins .*(clk)" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  frozen_straps .* 1 new (VDD M8 " $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  spare_groups .*spare_4_flop missing" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  spare_ties .*spare_5_inv1/A not tied" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  spare_outputs .*spare_5_buf/Y drives" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  spare_fixed .*spare_6_mux PLACED" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  spare_ties .*spare_7_flop/D not tied" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  spare_clocks .*spare_8_flop/CLK not on a clk leaf" $(FLOW_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  spare_chains .*spare_9_flop on no chain" $(FLOW_LOGS)/check_floorplan_bad.log
	if scripts/listed_misses.sh $(FLOW_LOGS)/check_floorplan_bad.log signoff/pending floorplan; then \
	    echo "check-floorplan: the broken layout's failures passed as listed misses"; exit 1; fi
	status=0; \
	$(CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL)|check_floorplan" $(FLOW_LOGS)/check_floorplan.log; \
	[ $$status -eq 0 ] || scripts/listed_misses.sh $(FLOW_LOGS)/check_floorplan.log signoff/pending floorplan

# The frozen tables are generated from release 1.4's final DEF and
# committed with their generator. This writes them again.
FROZEN_DEF ?= build/releases/release-1.4/final.def

.PHONY: frozen-references
frozen-references: $(FROZEN_DEF) scripts/frozen_boundary.tcl
	tclsh scripts/frozen_boundary.tcl pins $(FROZEN_DEF) > $(FROZEN_PINS)
	tclsh scripts/frozen_boundary.tcl floorplan $(FROZEN_DEF) $(MACROS) > $(FROZEN_FLOORPLAN)

# The sign-off configuration feeds each supply at the crossings of the
# chip's Pad straps with the M9 straps. The check regenerates the points
# from the layout and compares them with the committed ones, after it has
# seen a copy with one point moved fail.
POWER_DEF     ?= $(FLOW_PLACED_DEF)
POWER_OUT     := build/own/power_sources
power_committed = sed -n '/^\# begin generated sources/,/^\# end generated sources/p' $(1) | sed '1d;$$d'

.PHONY: power-sources
power-sources: $(POWER_DEF) scripts/power_sources.tcl
	@mkdir -p $(POWER_OUT)
	tclsh scripts/power_sources.tcl $(POWER_DEF) > $(POWER_OUT)/built.toml
	sed '0,/\["M9", /s//["M9", 1/' $(SIGNOFF) > $(POWER_OUT)/moved.toml
	$(call power_committed,$(POWER_OUT)/moved.toml) > $(POWER_OUT)/moved_sources.toml
	if cmp -s $(POWER_OUT)/moved_sources.toml $(POWER_OUT)/built.toml; then \
	    echo "power-sources: a moved point was not seen"; exit 1; fi
	$(call power_committed,$(SIGNOFF)) > $(POWER_OUT)/committed.toml
	test -s $(POWER_OUT)/committed.toml
	diff $(POWER_OUT)/committed.toml $(POWER_OUT)/built.toml
	@echo "power-sources: PASS, $$(grep -c 'M9' $(POWER_OUT)/built.toml) lines of feed points match $(POWER_DEF)"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

STA ?= sta

VIEWS_DIR     := build/views
VIEWS_LOGS    := $(VIEWS_DIR)/logs
VIEWS_BROKEN  := $(VIEWS_DIR)/broken
VIEWS_SDC     := constraints/dir_slice_views.sdc
VIEWS_CORNERS := SS TT FF
VIEWS_LAYOUT  := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .spef _func.sdc _shift.sdc)
VIEWS_TIMING  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_FILES   := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_LAYOUT) $(VIEWS_TIMING)
VIEWS_ARCS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/arcs_$(corner).tsv)
VIEWS_CHECKS  := flow/views_check_lef.tcl flow/views_check_timing.tcl flow/views_check_arcs.tcl

# The layout that the views describe, the flow's own unless the caller
# names another (an ECO's)
VIEWS_ODB ?= $(FLOW_DIR)/12_finish.odb
VIEWS_DEF ?= $(FLOW_DIR)/final.def
VIEWS_GDS ?= $(FLOW_DIR)/final.gds

VIEWS_ENV = $(FLOW_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
            VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DEF=$(abspath $(VIEWS_DEF))

# $(1) script, $(2) log name, $(3) extra environment
define views_run
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(2)"
	@start=$$(date +%s); \
	$(VIEWS_ENV) $(3) $(PNR) $(PNR_ARGS) $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/$(2).log; echo "views: $(2) failed, see $(VIEWS_LOGS)/$(2).log"; exit 1; }; \
	echo "views: $(2) took $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/$(2).time
endef

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_LAYOUT) &: $(VIEWS_ODB) flow/views.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT)
	$(call views_run,flow/views.tcl,layout)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP).spef flow/views_timing.tcl $(FLOW_COMMON) $(VIEWS_SDC) $(SDC_FUNC) $(APPROVED)
	$(call views_run,flow/views_timing.tcl,timing_$*,VIEWS_CORNER=$*)

# The block's own port slacks at one corner, which the model of that
# corner must reproduce
$(VIEWS_DIR)/arcs_%.tsv: $(VIEWS_DIR)/$(TOP).spef flow/views_check_arcs.tcl flow/settings.tcl $(VIEWS_SDC) $(SDC_FUNC) $(APPROVED)
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_ARCS_SIDE=block $(STA) -no_init -no_splash -exit flow/views_check_arcs.tcl \
	    > $(VIEWS_LOGS)/arcs_block_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/arcs_block_$*.log; exit 1; }

# Each check must first fail on broken copies of the views, one fault
# in each kind, and must then pass on the views themselves.
$(VIEWS_DIR)/checked: $(VIEWS_FILES) $(VIEWS_ARCS) $(VIEWS_CHECKS) tests/cases/model_arc_break.tcl
	@rm -f $@
	rm -rf $(VIEWS_BROKEN) && mkdir -p $(VIEWS_BROKEN)
	for view in $(TOP).v $(TOP)_shift.sdc $(TOP)_TT.lib arcs_FF.tsv; do \
	    ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BROKEN)/$$view; done
	tclsh tests/cases/model_arc_break.tcl $(VIEWS_DIR)/$(TOP)_FF.lib $(VIEWS_BROKEN)/$(TOP)_FF.lib l3_valid -50
	sed -e '/^  PIN clk$$/,/^  END clk$$/d' -e 's/^  SIZE [0-9.]* BY/  SIZE 300 BY/' \
	    -e '/^  PIN VSS$$/,/^  END VSS$$/s/USE GROUND/USE SIGNAL/' -e '/^  OBS/,/^  END/{/LAYER M3 ;/{n;d}}' \
	    $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BROKEN)/$(TOP).lef
	sed 's/pin("l3_ready")/pin("l3_readx")/' $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEWS_BROKEN)/$(TOP)_SS.lib
	sed 's/get_ports {l3_ready}/get_ports {l3_readx}/' $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEWS_BROKEN)/$(TOP)_func.sdc
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	    $(VIEWS_DIR)/$(TOP).spef > $(VIEWS_BROKEN)/$(TOP).spef
	if $(VIEWS_ENV) VIEWS_DIR=$(abspath $(VIEWS_BROKEN)) $(OPENROAD) -no_init -exit flow/views_check_lef.tcl \
	    > $(VIEWS_LOGS)/check_lef_broken.log 2>&1; then echo "views: the broken abstract passed"; exit 1; fi
	for item in lef_size lef_pins lef_pin_edges lef_supply lef_obstructions; do \
	    grep -q "^FAIL  $$item " $(VIEWS_LOGS)/check_lef_broken.log; done
	if $(VIEWS_ENV) VIEWS_DIR=$(abspath $(VIEWS_BROKEN)) $(STA) -no_init -no_splash -exit flow/views_check_timing.tcl \
	    > $(VIEWS_LOGS)/check_timing_broken.log 2>&1; then echo "views: the broken timing views passed"; exit 1; fi
	for item in liberty_SS sdc_func spef; do \
	    grep -q "^FAIL  $$item " $(VIEWS_LOGS)/check_timing_broken.log; done
	if $(VIEWS_ENV) VIEWS_DIR=$(abspath $(VIEWS_BROKEN)) VIEWS_CORNER=FF VIEWS_ARCS_SIDE=model \
	    $(STA) -no_init -no_splash -exit flow/views_check_arcs.tcl > $(VIEWS_LOGS)/check_arcs_broken.log 2>&1; then \
	    echo "views: the broken timing model passed"; exit 1; fi
	grep -q "^FAIL  arcs_FF .* l3_valid max: " $(VIEWS_LOGS)/check_arcs_broken.log
	$(VIEWS_ENV) $(OPENROAD) -no_init -exit flow/views_check_lef.tcl 2>&1 \
	    | tee $(VIEWS_LOGS)/check_lef.log | grep -E "^(PASS|FAIL)|views_check"
	$(VIEWS_ENV) $(STA) -no_init -no_splash -exit flow/views_check_timing.tcl 2>&1 \
	    | tee $(VIEWS_LOGS)/check_timing.log | grep -E "^(PASS|FAIL)|views_check"
	grep -q "^views_check_lef: .* 0 failed$$" $(VIEWS_LOGS)/check_lef.log
	grep -q "^views_check_timing: .* 0 failed$$" $(VIEWS_LOGS)/check_timing.log
	for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_ARCS_SIDE=model $(STA) -no_init -no_splash -exit flow/views_check_arcs.tcl 2>&1 \
	        | tee $(VIEWS_LOGS)/check_arcs_$$corner.log | grep -E "^(PASS|FAIL)|views_check"; \
	    grep -q "^views_check_arcs: .* 0 failed$$" $(VIEWS_LOGS)/check_arcs_$$corner.log; \
	done
	touch $@

.PHONY: views
views: $(VIEWS_DIR)/checked

# ------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------

HANDOFF_DIR    := build/handoff
HANDOFF_REPORT := build/signoff/$(basename $(notdir $(SIGNOFF)))/report.json
HANDOFF_LIBS   := $(LIBS_DIR)/asap7sc7p5t_*.lib $(APPROVED) $(PHYSICAL) $(LIBS_DIR)/removed_cells.txt \
                  scripts/restricted_libs.tcl

# The set is copied anew on every call, so that its manifest always
# names the checkout and the signing run that stand behind it.
.PHONY: handoff
handoff: $(VIEWS_DIR)/checked $(VIEWS_DEF) $(VIEWS_ODB) $(APPROVED) scripts/handoff_manifest.py
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/libs $(HANDOFF_DIR)/checks
	cp $(VIEWS_ODB) $(HANDOFF_DIR)/$(TOP).odb
	cp $(VIEWS_DEF) $(HANDOFF_DIR)/$(TOP).def
	cp $(VIEWS_FILES) $(HANDOFF_DIR)/
	cp $(HANDOFF_LIBS) $(HANDOFF_DIR)/libs/
	cp $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/arcs_$(corner).rpt) $(HANDOFF_DIR)/checks/
	grep -h -E "^(PASS|FAIL)" $(VIEWS_LOGS)/check_lef.log $(VIEWS_LOGS)/check_timing.log \
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/check_arcs_$(corner).log) > $(HANDOFF_DIR)/checks/views.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_REPORT)
