# ------------------------------------------------------------------
# Makefile  build, check and sign-off targets of dir_slice
# ------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
KIT       := $(FLOW_HOME)/platforms/asap7
THREADS   ?= 8
WAYS      ?=

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

design_key = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(" ".join(v) if isinstance(v, list) else v)')

TOP         := $(call design_key,["top"])
RTL_FILES   := $(call design_key,["files"])
RTL_INCLUDE := $(call design_key,["inc"])
MACROS      := $(call design_key,["macros"])
MACRO_LIBS  := $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
RTL_PARAMS  := $(if $(WAYS),WAYS=$(WAYS))

SDC_FUNC  := constraints/dir_slice_func.sdc
SDC_SHIFT := constraints/dir_slice_shift.sdc
SIGNOFF   := signoff/dir_slice.toml

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp holds the hash of its input files and settings. It is
# rewritten only when that hash changes, so a stage reruns when the
# content of an input changes and never for a new date alone.
define update_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------
# Restricted libraries
# ------------------------------------------------------------------

LIBS_DIR      := build/libs
LIBS_STAMP    := $(LIBS_DIR)/inputs.sha
APPROVED      := $(LIBS_DIR)/approved_cells.txt
PHYSICAL      := $(LIBS_DIR)/physical_cells.txt
KIT_FAMILIES  := AO INVBUF OA SEQ SIMPLE
KIT_LIBERTY   := $(sort $(foreach family,$(KIT_FAMILIES),$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(family)_*VT_*_nldm_*.lib*)))

$(LIBS_STAMP): FORCE
	$(call update_stamp,scripts/restricted_libs.tcl $(KIT_LIBERTY),$(KIT))

$(APPROVED): $(LIBS_STAMP)
	tclsh scripts/restricted_libs.tcl $(KIT)/lib/NLDM $(KIT)/lef $(LIBS_DIR)

.PHONY: libs
libs: $(APPROVED)

# ------------------------------------------------------------------
# Tools, flow and model
# ------------------------------------------------------------------

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAMP   := $(SYNTH_DIR)/inputs.sha

# Release 1.1 is built as a functional ECO on the routed database of
# release 1.0, from the patched sources that eco/design.json lists.
ECO_DIR           := build/eco
ECO_DESIGN        := eco/design.json
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_STAMP   := $(ECO_SYNTH_DIR)/inputs.sha
eco_key = $(shell test -f $(ECO_DESIGN) && python3 -c 'import json; v = json.load(open("$(ECO_DESIGN)"))$(1); print(" ".join(v) if isinstance(v, list) else v)')
ECO_RTL_FILES     := $(call eco_key,["files"])
# The ECO's placed database is the one after its repair, whose buffers
# bound the scan enable fan-out that the new flops raised.
ECO_PLACED_DEF     := $(ECO_DIR)/15_eco_repair.def
ECO_PLACED_NETLIST := $(ECO_DIR)/15_eco_repair.v

# The hand-off views describe release 1.1's layout
VIEWS_ODB := $(ECO_DIR)/19_eco_finish.odb
VIEWS_DEF := $(ECO_DIR)/final.def
VIEWS_GDS := $(ECO_DIR)/final.gds

# The tools come first, because the flow takes the router's name from
# them. What the tools need from the flow is read at second expansion.
-include tools/tools.mk
-include tools/eco.mk
-include flow/flow.mk
-include model/murphi/model.mk
-include eco/eco.mk

# Names the tools may set
EQUIVALENCE_SYNTH  ?= build/equivalence/synth/PASS
EQUIVALENCE_PLACED ?= build/equivalence/placed/PASS
EQUIVALENCE_FINAL  ?= build/equivalence/final/PASS

# Names the flow may set
FLOW_CI_TARGET      ?= place
FLOW_CHECK_TARGET   ?= check-floorplan
FLOW_FINAL_TARGET   ?= final
FLOW_GDS_TARGET     ?= gds
FLOW_PLACED_DEF     ?= build/flow/place.def
FLOW_PLACED_NETLIST ?= build/flow/place.v
FLOW_FINAL_NETLIST  ?= build/flow/final.v

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(SYNTH_STAMP): FORCE $(APPROVED)
	$(call update_stamp,design.json $(RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES) $(LIBS_STAMP),$(RTL_PARAMS) $(SYNTH_TOOL_VERSION))

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------
# Cell list
# ------------------------------------------------------------------

# Release 1.1's synthesis unless the caller names another netlist
CHECK_NETLIST ?= $(ECO_SYNTH_NETLIST)

# Both copies of every duplicated port register must survive synthesis
PORT_COPIES := u_ingress.u_req_lead.u_port u_ingress.u_req_check.u_port \
               u_ingress.u_rsp_lead.u_port u_ingress.u_rsp_check.u_port \
               u_outq.u_cmp.u_port_a       u_outq.u_cmp.u_port_b \
               u_outq.u_snp.u_port_a       u_outq.u_snp.u_port_b \
               u_outq.u_l3.u_port_a        u_outq.u_l3.u_port_b

.PHONY: check-cells
check-cells: $(APPROVED)
	tclsh scripts/check_cells.tcl -netlist $(CHECK_NETLIST) -approved $(APPROVED) \
	    -physical $(PHYSICAL) -macros "$(MACROS)" -top $(TOP) -max_slvt 35 -copies "$(PORT_COPIES)"

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

OWN_DIR       := build/own
CELL_MODELS   := $(KIT)/verilog/stdcell
MACRO_MODELS  := $(foreach macro,$(MACROS),tb/models/$(macro).v)

# The own checks judge release 1.1, its patched sources and its ECO
# layout. Release 1.0's sources are the bad input of the twin upsets.
OWN_RTL       ?= $(ECO_RTL_FILES)
OWN_DESIGN    ?= $(ECO_DESIGN)
OWN_NETLIST   ?= $(ECO_DIR)/final.v
SCAN_NETLIST  ?= $(OWN_NETLIST)
XRESET_BROKEN := $(filter %/dir_port_reg.v,$(OWN_RTL))

own_sim_args = -cells $(CELL_MODELS) -macros "$(MACRO_MODELS)" -out $(OWN_DIR)/$(1)

# Each check must first fail on its broken input, with exit code 1 and
# the expected finding, and must then pass on the design itself.
.PHONY: scan-sim xreset-sim bench-assert upset-sim
scan-sim:
	@mkdir -p $(OWN_DIR)
	for pin in si se; do \
	    tclsh tests/cases/scan_break.tcl $$pin $(SCAN_NETLIST) $(OWN_DIR)/scan_broken_$$pin.v; \
	    status=0; \
	    SIM_CMD="$(SIM_CMD)" tclsh scripts/scan_shift_sim.tcl -netlist $(OWN_DIR)/scan_broken_$$pin.v \
	        $(call own_sim_args,scan_broken_$$pin) > $(OWN_DIR)/scan_broken_$$pin.rpt 2>&1 || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "scan-sim: the broken $$pin netlist gave exit $$status"; exit 1; fi; \
	done
	grep -q "FAIL (trace)" $(OWN_DIR)/scan_broken_si.rpt
	grep -q "FAIL (first mismatch" $(OWN_DIR)/scan_broken_se.rpt
	SIM_CMD="$(SIM_CMD)" tclsh scripts/scan_shift_sim.tcl -netlist $(SCAN_NETLIST) \
	    $(call own_sim_args,scan) 2>&1 | tee $(OWN_DIR)/scan_shift_sim.rpt

xreset-sim: $(ECO_SRC)/patched
	@mkdir -p $(OWN_DIR)
	tclsh tests/cases/xreset_break.tcl $(XRESET_BROKEN) $(OWN_DIR)/xreset_broken/$(notdir $(XRESET_BROKEN))
	status=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/xreset_sim.tcl \
	    -sources "$(patsubst $(XRESET_BROKEN),$(OWN_DIR)/xreset_broken/$(notdir $(XRESET_BROKEN)),$(OWN_RTL))" \
	    $(call own_sim_args,xreset_broken) > $(OWN_DIR)/xreset_broken.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "xreset-sim: the broken RTL gave exit $$status"; exit 1; fi
	grep -q "^cmp_valid .* FAIL$$" $(OWN_DIR)/xreset_broken.rpt
	rtl=0; netlist=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/xreset_sim.tcl -sources "$(OWN_RTL)" \
	    $(call own_sim_args,xreset_rtl) 2>&1 | tee $(OWN_DIR)/xreset_rtl.rpt || rtl=$$?; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/xreset_sim.tcl -sources $(OWN_NETLIST) \
	    $(call own_sim_args,xreset_final) 2>&1 | tee $(OWN_DIR)/xreset_final.rpt || netlist=$$?; \
	echo "xreset-sim: RTL exit $$rtl, routed netlist exit $$netlist"; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

# The sign-off bench builds without the RTL's assertions, so the bench
# runs again in the four-state simulator, which evaluates them.
ASSERT_BROKEN := $(filter %/dir_replay.v,$(OWN_RTL))

bench-assert: $(ECO_SRC)/patched
	@mkdir -p $(OWN_DIR)
	tclsh tests/cases/replay_port_break.tcl $(ASSERT_BROKEN) $(OWN_DIR)/assert_broken/$(notdir $(ASSERT_BROKEN))
	status=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/bench_assert_sim.tcl -cells $(CELL_MODELS) -design $(OWN_DESIGN) \
	    -replace "$(ASSERT_BROKEN) $(OWN_DIR)/assert_broken/$(notdir $(ASSERT_BROKEN))" \
	    -out $(OWN_DIR)/assert_broken > $(OWN_DIR)/assert_broken.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "bench-assert: the broken RTL gave exit $$status"; exit 1; fi
	grep -q "test=replay .*failed assertions" $(OWN_DIR)/assert_broken.rpt
	SIM_CMD="$(SIM_CMD)" tclsh scripts/bench_assert_sim.tcl -cells $(CELL_MODELS) -design $(OWN_DESIGN) \
	    -out $(OWN_DIR)/assert 2>&1 | tee $(OWN_DIR)/bench_assert.rpt; \
	exit $${PIPESTATUS[0]}

# The bench forces one upset per case into the ingress, the comparator
# or the replay sequence, and judges the outcome at the ports. Release
# 1.0 has no twin of the comparator or of the sequence, so every twin
# case must end there silently wrong with the finding listed for it.
# The broken ingress copy has no handshake check, so the request that
# the port takes in case 1 is lost without a fault. The design's own
# run then prints the outcomes of both releases side by side.
UPSET_RTL         ?= $(OWN_RTL)
UPSET_BENCH       ?= $(ECO_SRC)/tb/upset_tb.sv
UPSET_RELEASE_RTL ?= $(RTL_FILES)
UPSET_BROKEN      := $(filter %/dir_ingress.v,$(UPSET_RTL))
UPSET_FINDINGS    := tests/cases/upset_findings.txt

upset-sim: $(ECO_SRC)/patched
	@mkdir -p $(OWN_DIR)
	@test -n "$(UPSET_RELEASE_RTL)" || { echo "upset-sim: UPSET_RELEASE_RTL lists no release 1.0 sources"; exit 1; }
	@test -n "$(UPSET_BROKEN)" || { echo "upset-sim: UPSET_RTL holds no dir_ingress.v"; exit 1; }
	status=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) -sources "$(UPSET_RELEASE_RTL)" \
	    $(call own_sim_args,upset_release) > $(OWN_DIR)/upset_release.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "upset-sim: release 1.0 gave exit $$status"; exit 1; fi
	grep -v '^#' $(UPSET_FINDINGS) | while read -r number finding; do \
	    [ -n "$$number" ] || continue; \
	    grep -Eq "^$$number +FAIL .*$$finding" $(OWN_DIR)/upset_release.rpt || \
	        { echo "upset-sim: case $$number on release 1.0 does not show '$$finding'"; exit 1; }; \
	done
	tclsh tests/cases/handshake_break.tcl $(UPSET_BROKEN) $(OWN_DIR)/upset_broken/$(notdir $(UPSET_BROKEN))
	status=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) \
	    -sources "$(patsubst $(UPSET_BROKEN),$(OWN_DIR)/upset_broken/$(notdir $(UPSET_BROKEN)),$(UPSET_RTL))" \
	    $(call own_sim_args,upset_broken) > $(OWN_DIR)/upset_broken.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "upset-sim: the broken RTL gave exit $$status"; exit 1; fi
	grep -q "^1 *FAIL .*taken and never completed" $(OWN_DIR)/upset_broken.rpt
	SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) -sources "$(UPSET_RTL)" \
	    $(call own_sim_args,upset) -name "release 1.1" \
	    -before $(OWN_DIR)/upset_release -before-name "release 1.0" 2>&1 | tee $(OWN_DIR)/upset_sim.rpt

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

.PHONY: equivalence equivalence-placed equivalence-final
equivalence:        $(EQUIVALENCE_SYNTH)
equivalence-placed: $(EQUIVALENCE_PLACED)
equivalence-final:  $(EQUIVALENCE_FINAL)

# ------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------

CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench early signoff-run
bench:
	signoff run $(SIGNOFF) -j $(THREADS) --only $(CI_CHECKS) --out build/bench

# Release 1.1's placement is the ECO's placed database
EARLY_DEF ?= $(ECO_PLACED_DEF)

early: $(EARLY_DEF)
	signoff run $(SIGNOFF) -j $(THREADS) --early $(EARLY_DEF)

SIGNOFF_ARGS ?=

signoff-run:
	signoff run $(SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

# ------------------------------------------------------------------
# Releases
# ------------------------------------------------------------------

# Release 1.0 is the layout that the flow builds from rtl/ at 8 threads.
# Its final DEF must keep the md5 that its sign-off run recorded.
RELEASE_1_0_MD5 := 1b79b98f051fb21be73adffedf503b60

.PHONY: release-1.0 release-1.1
release-1.0: $(FLOW_DIR)/final.def
	@test "$(THREADS)" = 8 || { echo "release-1.0: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	echo "$(RELEASE_1_0_MD5)  $(FLOW_DIR)/final.def" | md5sum --check
	@echo "release-1.0: $(FLOW_DIR)/final.def is the signed release 1.0 layout"

# Release 1.1 is the ECO on release 1.0's routed database. CI stops at
# its placement, whose netlist it proves equal to the patched RTL.
release-1.1: $(ECO_DIR)/final.gds

$(ECO_PLACED_DEF): $(ECO_DIR)/15_eco_repair.odb
	@test -s $@

$(ECO_PLACED_NETLIST): $(ECO_DIR)/15_eco_repair.odb eco/eco_netlist.tcl
	$(ECO_ENV) ECO_STAGE=15_eco_repair $(PNR) $(PNR_ARGS) eco/eco_netlist.tcl > $(ECO_LOGS)/eco_netlist.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_netlist.log; exit 1; }

.PHONY: eco-place
eco-place: $(ECO_PLACED_DEF) $(ECO_PLACED_NETLIST)

# ------------------------------------------------------------------
# Aggregates
# ------------------------------------------------------------------

# CI runs the bench and the upset cases on release 1.1's sources, both
# syntheses, the release 1.0 flow that the ECO starts from, the ECO
# through placement, equivalence of the placed ECO netlist, early sign-off
# on its DEF and the floorplan check. The steps run one after another to
# keep to two heavy jobs.
.PHONY: ci signoff
ci:
	$(MAKE) eco-src
	$(MAKE) bench
	$(MAKE) bench-assert
	$(MAKE) upset-sim
	$(MAKE) synth
	$(MAKE) eco-synth
	$(MAKE) check-cells
	$(MAKE) release-1.0
	$(MAKE) eco-place
	$(MAKE) eco-equivalence-placed
	$(MAKE) early
	$(MAKE) $(FLOW_CHECK_TARGET) CHECK_DEF=$(ECO_PLACED_DEF)
	$(MAKE) power-sources POWER_DEF=$(ECO_PLACED_DEF)

signoff:
	$(MAKE) release-1.0
	$(MAKE) eco-src
	$(MAKE) eco-synth
	$(MAKE) eco-gds
	status=0; \
	for check in eco-equivalence-synth "check-cells CHECK_NETLIST=$(OWN_NETLIST)" bench-assert \
	             scan-sim xreset-sim upset-sim eco-equivalence "$(FLOW_CHECK_TARGET) CHECK_DEF=$(ECO_DIR)/final.def" \
	             "power-sources POWER_DEF=$(ECO_DIR)/final.def" signoff-run; do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
