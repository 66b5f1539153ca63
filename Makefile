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
SIGNOFF   := signoff/dir_slice_950.toml

# A grade's own constraint files read the shared ones, so stamps hash
# both
SDC_SHARED_FUNC  := constraints/dir_slice_func.sdc
SDC_SHARED_SHIFT := constraints/dir_slice_shift.sdc
SDC_FUNC_FILES    = $(SDC_FUNC) $(filter-out $(SDC_FUNC),$(SDC_SHARED_FUNC))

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

# The tools come first, because the flow takes the router's name from
# them. What the tools need from the flow is read at second expansion.
-include tools/tools.mk
-include flow/flow.mk
-include model/murphi/model.mk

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
	$(call update_stamp,design.json $(RTL_FILES) $(SDC_FUNC_FILES) $(SYNTH_TOOL_FILES) $(LIBS_STAMP),$(RTL_PARAMS) $(SYNTH_TOOL_VERSION))

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------
# Cell list
# ------------------------------------------------------------------

# The synthesized netlist unless the caller names another
CHECK_NETLIST ?= $(SYNTH_NETLIST)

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

OWN_RTL       ?= $(RTL_FILES)
OWN_DESIGN    ?= design.json
OWN_NETLIST   ?= $(FLOW_FINAL_NETLIST)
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

xreset-sim:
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

bench-assert:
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

# The bench forces one upset per case into the ingress, the comparator,
# the replay sequence, the coded stores' read paths, writes and clears,
# the output queues, the R0 load enable, the reset synchronizers, the
# fatal flags, the initialization controllers, the retained words, the
# quiesce flops, the ring access's held fields or the completion port's
# sent registers, and judges the outcome at the ports. Release 1.1 has
# no address in its codes and one fatal flag, release 1.2 one
# initialization controller and one quiesce flop, and release 1.3 no
# epoch in the replay record and slot status, no address check in the
# directory word, no parity over the ring access and one pair of sent
# registers, so every case listed in each release's findings file must
# end there silently wrong with the finding given for it. The three
# releases' sources are rebuilt from rtl/ by committed patches. The
# broken ingress copy has no handshake check, so the request that the
# port takes in case 1 is lost without a fault. The design's own run then
# prints its outcomes beside those of release 1.3.
UPSET_RTL               ?= $(OWN_RTL)
UPSET_BENCH             ?= tb/upset_tb.sv
UPSET_OLD_DIR           := $(OWN_DIR)/release_1_1
UPSET_PREVIOUS_DIR      := $(OWN_DIR)/release_1_2
UPSET_LAST_DIR          := $(OWN_DIR)/release_1_3
UPSET_BROKEN            := $(filter %/dir_ingress.v,$(UPSET_RTL))
UPSET_FINDINGS          := tests/cases/upset_findings.txt
UPSET_PREVIOUS_FINDINGS := tests/cases/upset_findings_1_2.txt
UPSET_LAST_FINDINGS     := tests/cases/upset_findings_1_3.txt
UPSET_MUTANTS           := tests/cases/upset_mutants.txt

# Sources of a patched copy of rtl/ in design order, without the files
# it lacks
patched_rtl = $$(for file in $(RTL_FILES); do test -f $(1)/$$file && echo $(1)/$$file; done)

# $(call check_findings,FINDINGS,REPORT,RELEASE)
define check_findings
	grep -v '^#' $(1) | while read -r number finding; do \
	    [ -n "$$number" ] || continue; \
	    grep -Eq "^$$number +FAIL .*$$finding" $(2) || \
	        { echo "upset-sim: case $$number on release $(3) does not show '$$finding'"; exit 1; }; \
	done
endef

# Patch refuses a patch that holds no file, which leaves the copy as it
# is. Release 1.3's patch holds none while rtl/ is release 1.3's.
$(OWN_DIR)/release_%/patched: tests/cases/release_%_rtl.patch $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	if grep -q '^+++ ' $<; then \
	    cd $(@D) && patch -p1 -E --no-backup-if-mismatch --forward --quiet < $(abspath $<); \
	fi
	touch $@

upset-sim: $(UPSET_OLD_DIR)/patched $(UPSET_PREVIOUS_DIR)/patched $(UPSET_LAST_DIR)/patched
	@mkdir -p $(OWN_DIR)
	@test -n "$(UPSET_BROKEN)" || { echo "upset-sim: UPSET_RTL holds no dir_ingress.v"; exit 1; }
	status=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) \
	    -sources "$(call patched_rtl,$(UPSET_OLD_DIR))" \
	    -release 1.1 $(call own_sim_args,upset_release) > $(OWN_DIR)/upset_release.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "upset-sim: release 1.1 gave exit $$status"; exit 1; fi
	$(call check_findings,$(UPSET_FINDINGS),$(OWN_DIR)/upset_release.rpt,1.1)
	status=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) \
	    -sources "$(call patched_rtl,$(UPSET_PREVIOUS_DIR))" \
	    -release 1.2 $(call own_sim_args,upset_release_1_2) > $(OWN_DIR)/upset_release_1_2.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "upset-sim: release 1.2 gave exit $$status"; exit 1; fi
	$(call check_findings,$(UPSET_PREVIOUS_FINDINGS),$(OWN_DIR)/upset_release_1_2.rpt,1.2)
	status=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) \
	    -sources "$(call patched_rtl,$(UPSET_LAST_DIR))" \
	    -release 1.3 $(call own_sim_args,upset_release_1_3) > $(OWN_DIR)/upset_release_1_3.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "upset-sim: release 1.3 gave exit $$status"; exit 1; fi
	$(call check_findings,$(UPSET_LAST_FINDINGS),$(OWN_DIR)/upset_release_1_3.rpt,1.3)
	tclsh tests/cases/handshake_break.tcl $(UPSET_BROKEN) $(OWN_DIR)/upset_broken/$(notdir $(UPSET_BROKEN))
	status=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) \
	    -sources "$(patsubst $(UPSET_BROKEN),$(OWN_DIR)/upset_broken/$(notdir $(UPSET_BROKEN)),$(UPSET_RTL))" \
	    $(call own_sim_args,upset_broken) > $(OWN_DIR)/upset_broken.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "upset-sim: the broken RTL gave exit $$status"; exit 1; fi
	grep -q "^1 *FAIL .*taken and never completed" $(OWN_DIR)/upset_broken.rpt
	SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) -sources "$(UPSET_RTL)" \
	    $(call own_sim_args,upset) -name "release 1.6" \
	    -before $(OWN_DIR)/upset_release_1_3 -before-name "release 1.3" 2>&1 | tee $(OWN_DIR)/upset_sim.rpt

# The bad-input patches turn rtl/ back into each earlier release, so they
# are written again whenever rtl/ changes.

.PHONY: upset-patches
upset-patches:
	scripts/release_1_1_rtl.sh $$(git rev-parse --short $(RELEASE_COMMIT)) tests/cases/release_1_1_rtl.patch
	scripts/release_1_2_rtl.sh $$(git rev-parse --short $(RELEASE_1_2_COMMIT)) tests/cases/release_1_2_rtl.patch
	scripts/release_1_3_rtl.sh $$(git rev-parse --short $(RELEASE_1_3_COMMIT)) tests/cases/release_1_3_rtl.patch

# Mutants 11 and 104 of the sign-off mutant check survive the bench,
# because no bench run gives an uncorrectable word at the L3 queue's read
# or at the ingress's reload. Each mutant's patch is applied to a copy of
# rtl/, where the upset case named for it must fail with its finding.
# The case must then pass on the design.
.PHONY: upset-mutants
upset-mutants:
	@mkdir -p $(OWN_DIR)
	grep -v '^#' $(UPSET_MUTANTS) | while read -r mutant number finding; do \
	    [ -n "$$mutant" ] || continue; \
	    copy=$(OWN_DIR)/mutant_$$mutant; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
	    (cd $$copy && patch -p1 --no-backup-if-mismatch --forward --quiet \
	        < $(abspath tests/cases)/mutant_$$mutant.patch); \
	    status=0; \
	    SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) -sources "$(call patched_rtl,$$copy)" \
	        $(call own_sim_args,upset_mutant_$$mutant) > $(OWN_DIR)/upset_mutant_$$mutant.rpt 2>&1 || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "upset-mutants: mutant $$mutant gave exit $$status"; exit 1; fi; \
	    grep -E "^$$number +FAIL .*$$finding" $(OWN_DIR)/upset_mutant_$$mutant.rpt || \
	        { echo "upset-mutants: case $$number on mutant $$mutant does not show '$$finding'"; exit 1; }; \
	done
	status=0; \
	SIM_CMD="$(SIM_CMD)" tclsh scripts/upset_sim.tcl -bench $(UPSET_BENCH) -sources "$(UPSET_RTL)" \
	    $(call own_sim_args,upset_mutants_design) > $(OWN_DIR)/upset_mutants_design.rpt 2>&1 || status=$$?; \
	if [ $$status -gt 1 ]; then echo "upset-mutants: the design's run gave exit $$status"; exit 1; fi
	grep -v '^#' $(UPSET_MUTANTS) | while read -r mutant number finding; do \
	    [ -n "$$mutant" ] || continue; \
	    grep -E "^$$number +PASS " $(OWN_DIR)/upset_mutants_design.rpt || \
	        { echo "upset-mutants: case $$number fails on the design"; exit 1; }; \
	done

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

EARLY_DEF ?= $(FLOW_PLACED_DEF)

early: $(EARLY_DEF)
	signoff run $(SIGNOFF) -j $(THREADS) --early $(EARLY_DEF)

SIGNOFF_ARGS ?=

signoff-run:
	signoff run $(SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

# ------------------------------------------------------------------
# Earlier releases
# ------------------------------------------------------------------

# Releases 1.0 and 1.1 are rebuilt from the commit that last held their
# sources and scripts: release 1.0 by its own flow, release 1.1 as the
# functional ECO on release 1.0's routed database. Each must reproduce
# the md5 of its signed final DEF, at 8 threads.
RELEASE_COMMIT  := f8c081be7e2d086169c302a443b191c97473fd7e
RELEASES_DIR    := build/releases
RELEASE_TREE    := $(RELEASES_DIR)/tree
RELEASE_1_0_MD5 := 1b79b98f051fb21be73adffedf503b60
RELEASE_1_1_MD5 := 9b93e4b0ae5598ecea1b760e00cc7fb2

$(RELEASE_TREE)/Makefile:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "releases: commit $(RELEASE_COMMIT) is not in this checkout's history"; exit 1; }
	rm -rf $(RELEASE_TREE) && mkdir -p $(RELEASE_TREE)
	git archive --format=tar $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE)

.PHONY: release-1.0 release-1.1
release-1.0: $(RELEASE_TREE)/Makefile
	@test "$(THREADS)" = 8 || { echo "release-1.0: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	$(MAKE) -C $(RELEASE_TREE) release-1.0 THREADS=8
	echo "$(RELEASE_1_0_MD5)  $(RELEASE_TREE)/build/flow/final.def" | md5sum --check
	mkdir -p $(RELEASES_DIR)/release-1.0
	cp $(RELEASE_TREE)/build/flow/final.def $(RELEASE_TREE)/build/flow/final.v $(RELEASES_DIR)/release-1.0/

release-1.1: $(RELEASE_TREE)/Makefile
	@test "$(THREADS)" = 8 || { echo "release-1.1: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	$(MAKE) -C $(RELEASE_TREE) release-1.0 THREADS=8
	$(MAKE) -C $(RELEASE_TREE) eco-src eco-synth eco-gds THREADS=8
	echo "$(RELEASE_1_1_MD5)  $(RELEASE_TREE)/build/eco/final.def" | md5sum --check
	mkdir -p $(RELEASES_DIR)/release-1.1
	cp $(RELEASE_TREE)/build/eco/final.def $(RELEASE_TREE)/build/eco/final.v \
	    $(RELEASE_TREE)/build/eco/final.gds $(RELEASES_DIR)/release-1.1/

# Release 1.2 is rebuilt by its own flow from the commit on which it
# was released.
RELEASE_1_2_COMMIT := f18e29af448fea47d0f9d8db20fc27978ea79fa4
RELEASE_1_2_TREE   := $(RELEASES_DIR)/tree-1.2
RELEASE_1_2_MD5    := 4063c738913108df2f435141ea8a49e4
RELEASE_1_2_DIR    := $(RELEASES_DIR)/release-1.2

$(RELEASE_1_2_TREE)/Makefile:
	@git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} 2>/dev/null \
	    || { echo "releases: commit $(RELEASE_1_2_COMMIT) is not in this checkout's history"; exit 1; }
	rm -rf $(RELEASE_1_2_TREE) && mkdir -p $(RELEASE_1_2_TREE)
	git archive --format=tar $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_TREE)

.PHONY: release-1.2
release-1.2: $(RELEASE_1_2_TREE)/Makefile
	@test "$(THREADS)" = 8 || { echo "release-1.2: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	$(MAKE) -C $(RELEASE_1_2_TREE) final THREADS=8
	echo "$(RELEASE_1_2_MD5)  $(RELEASE_1_2_TREE)/build/flow/final.def" | md5sum --check
	mkdir -p $(RELEASE_1_2_DIR)
	for file in final.def final.v 12_finish.odb; do \
	    cmp -s $(RELEASE_1_2_TREE)/build/flow/$$file $(RELEASE_1_2_DIR)/$$file \
	        || cp $(RELEASE_1_2_TREE)/build/flow/$$file $(RELEASE_1_2_DIR)/$$file; \
	done

# Release 1.3, the spare-cell ECO on release 1.2's routed database, is
# rebuilt from the commit of its release run, which still holds the
# ECO's scripts. That tree rebuilds release 1.2 inside itself first.
RELEASE_1_3_COMMIT := 8f60c9ef5c2a5097c0e336668e90264cb4508e6d
RELEASE_1_3_TREE   := $(RELEASES_DIR)/tree-1.3
RELEASE_1_3_MD5    := f4a460c86d62640abf4b179fa66e49ff
RELEASE_1_3_DIR    := $(RELEASES_DIR)/release-1.3

# An unpacked tree is no git checkout, so release 1.2's tree, which the
# inner make would take from git, is unpacked into it here.
$(RELEASE_1_3_TREE)/Makefile:
	@for commit in $(RELEASE_1_3_COMMIT) $(RELEASE_1_2_COMMIT); do \
	    git cat-file -e $$commit^{commit} 2>/dev/null \
	        || { echo "releases: commit $$commit is not in this checkout's history"; exit 1; }; \
	done
	rm -rf $(RELEASE_1_3_TREE) && mkdir -p $(RELEASE_1_3_TREE)/$(RELEASE_1_2_TREE)
	git archive --format=tar $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_3_TREE)/$(RELEASE_1_2_TREE)
	git archive --format=tar $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3_TREE)

.PHONY: release-1.3
release-1.3: $(RELEASE_1_3_TREE)/Makefile
	@test "$(THREADS)" = 8 || { echo "release-1.3: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	$(MAKE) -C $(RELEASE_1_3_TREE) release-1.2 THREADS=8
	$(MAKE) -C $(RELEASE_1_3_TREE) eco-final THREADS=8
	echo "$(RELEASE_1_3_MD5)  $(RELEASE_1_3_TREE)/build/eco/final.def" | md5sum --check
	mkdir -p $(RELEASE_1_3_DIR)
	for file in final.def final.v; do \
	    cmp -s $(RELEASE_1_3_TREE)/build/eco/$$file $(RELEASE_1_3_DIR)/$$file \
	        || cp $(RELEASE_1_3_TREE)/build/eco/$$file $(RELEASE_1_3_DIR)/$$file; \
	done

# Release 1.4 is rebuilt by its own flow from the commit of its release
# run. Its synthesized netlist, routed DEF and netlist and GDS are kept,
# and both grades' frozen boundary is judged against its DEF.
RELEASE_1_4_COMMIT := a3ad357c58562d97674f34f0c2ddc7932d10ee0c
RELEASE_1_4_TREE   := $(RELEASES_DIR)/tree-1.4
RELEASE_1_4_MD5    := e2a79c4a27172a94b9b281a3d40b9f8c
RELEASE_1_4_DIR    := $(RELEASES_DIR)/release-1.4

$(RELEASE_1_4_TREE)/Makefile:
	@git cat-file -e $(RELEASE_1_4_COMMIT)^{commit} 2>/dev/null \
	    || { echo "releases: commit $(RELEASE_1_4_COMMIT) is not in this checkout's history"; exit 1; }
	rm -rf $(RELEASE_1_4_TREE) && mkdir -p $(RELEASE_1_4_TREE)
	git archive --format=tar $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4_TREE)

.PHONY: release-1.4
release-1.4: $(RELEASE_1_4_TREE)/Makefile
	@test "$(THREADS)" = 8 || { echo "release-1.4: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	$(MAKE) -C $(RELEASE_1_4_TREE) synth gds THREADS=8
	echo "$(RELEASE_1_4_MD5)  $(RELEASE_1_4_TREE)/build/flow/final.def" | md5sum --check
	mkdir -p $(RELEASE_1_4_DIR)
	for file in synth/$(TOP).v flow/final.def flow/final.v flow/final.gds flow/12_finish.odb; do \
	    cmp -s $(RELEASE_1_4_TREE)/build/$$file $(RELEASE_1_4_DIR)/$$(basename $$file) \
	        || cp $(RELEASE_1_4_TREE)/build/$$file $(RELEASE_1_4_DIR)/$$(basename $$file); \
	done

# ------------------------------------------------------------------
# 850 MHz grade
# ------------------------------------------------------------------

# The 850 MHz grade is built from the same RTL in a worktree of the
# checkout's HEAD commit, with the grade's constraints. Its synthesis,
# layout, own checks and hand-off set stay inside the worktree's build,
# and signoff/dir_slice.toml signs them from here.
GRADE_850_TREE := build/grade-850
GRADE_850_ARGS := SDC_FUNC=constraints/dir_slice_850_func.sdc SDC_SHIFT=constraints/dir_slice_850_shift.sdc \
                  VIEWS_SDC=constraints/dir_slice_850_views.sdc SIGNOFF=signoff/dir_slice.toml THREADS=$(THREADS)
GRADE_850_OWN  := equivalence "check-cells CHECK_NETLIST=build/flow/final.v" scan-sim xreset-sim \
                  equivalence-final "check-floorplan CHECK_DEF=build/flow/final.def" \
                  "power-sources POWER_DEF=build/flow/final.def"

.PHONY: grade-850-tree grade-850 grade-850-checks grade-850-handoff signoff-850
grade-850-tree:
	@test -z "$$(git status --porcelain --untracked-files=no)" \
	    || echo "grade-850: uncommitted changes are not in the grade's worktree"
	if [ -e $(GRADE_850_TREE)/.git ]; then \
	    git -C $(GRADE_850_TREE) checkout -q --detach $$(git rev-parse HEAD); \
	else \
	    git worktree prune; rm -rf $(GRADE_850_TREE); \
	    git worktree add -q --detach $(GRADE_850_TREE) HEAD; \
	fi
	git -C $(GRADE_850_TREE) log -1 --format='grade-850: worktree at %h %s'

grade-850: grade-850-tree
	$(MAKE) -C $(GRADE_850_TREE) synth $(FLOW_GDS_TARGET) $(GRADE_850_ARGS)

grade-850-checks: grade-850
	status=0; \
	for check in $(GRADE_850_OWN); do \
	    $(MAKE) -C $(GRADE_850_TREE) $$check $(GRADE_850_ARGS) || { echo "grade-850: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The RTL's own checks (bench with assertions, upset cases, mutant
# cases) are the same for both grades and run in make signoff.
signoff-850: release-1.4
	$(MAKE) grade-850-checks
	signoff run signoff/dir_slice.toml -j $(THREADS) $(SIGNOFF_ARGS)

grade-850-handoff: grade-850
	$(MAKE) -C $(GRADE_850_TREE) handoff $(GRADE_850_ARGS) \
	    HANDOFF_REPORT=$(abspath build/signoff/dir_slice/report.json)

# Release 1.1's timing models, built from its commit, against this
# release's models: the worst model slack of each port group at each
# corner, as the integration notes give them.
MODELS_COMPARED := build/views/against_1_1

.PHONY: models-against-1.1
models-against-1.1: $(RELEASE_TREE)/Makefile $(VIEWS_DIR)/checked
	$(MAKE) -C $(RELEASE_TREE) release-1.0 THREADS=8
	$(MAKE) -C $(RELEASE_TREE) eco-src eco-synth eco-gds views THREADS=8
	@mkdir -p $(MODELS_COMPARED)
	for corner in $(VIEWS_CORNERS); do \
	    python3 scripts/compare_models.py $(RELEASE_TREE)/build/views/arcs_$$corner.rpt $(VIEWS_DIR)/arcs_$$corner.rpt \
	        "1.1 $$corner" "1.6 $$corner" > $(MODELS_COMPARED)/arcs_$$corner.txt; \
	    tail -1 $(MODELS_COMPARED)/arcs_$$corner.txt; \
	done

# Release 1.2's timing models, built from its commit, against this
# release's, port group by port group
MODELS_AGAINST_1_2 := build/views/against_1_2

.PHONY: models-against-1.2
models-against-1.2: $(RELEASE_1_2_TREE)/Makefile $(VIEWS_DIR)/checked
	@test "$(THREADS)" = 8 || { echo "models-against-1.2: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	$(MAKE) -C $(RELEASE_1_2_TREE) views THREADS=8
	@mkdir -p $(MODELS_AGAINST_1_2)
	for corner in $(VIEWS_CORNERS); do \
	    python3 scripts/compare_models.py $(RELEASE_1_2_TREE)/build/views/arcs_$$corner.rpt $(VIEWS_DIR)/arcs_$$corner.rpt \
	        "1.2 $$corner" "1.6 $$corner" > $(MODELS_AGAINST_1_2)/arcs_$$corner.txt; \
	    tail -1 $(MODELS_AGAINST_1_2)/arcs_$$corner.txt; \
	done

# Release 1.3's timing models, built from its commit on its ECO layout,
# against this release's
MODELS_AGAINST_1_3 := build/views/against_1_3

.PHONY: models-against-1.3
models-against-1.3: $(RELEASE_1_3_TREE)/Makefile $(VIEWS_DIR)/checked
	@test "$(THREADS)" = 8 || { echo "models-against-1.3: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	$(MAKE) -C $(RELEASE_1_3_TREE) release-1.2 THREADS=8
	$(MAKE) -C $(RELEASE_1_3_TREE) eco-final eco-gds views THREADS=8
	@mkdir -p $(MODELS_AGAINST_1_3)
	for corner in $(VIEWS_CORNERS); do \
	    python3 scripts/compare_models.py $(RELEASE_1_3_TREE)/build/views/arcs_$$corner.rpt $(VIEWS_DIR)/arcs_$$corner.rpt \
	        "1.3 $$corner" "1.6 $$corner" > $(MODELS_AGAINST_1_3)/arcs_$$corner.txt; \
	    tail -1 $(MODELS_AGAINST_1_3)/arcs_$$corner.txt; \
	done

# Release 1.4's timing models at 850 MHz, built from its commit, against
# the 950 MHz grade's, port group by port group
MODELS_AGAINST_1_4 := build/views/against_1_4

.PHONY: models-against-1.4
models-against-1.4: $(RELEASE_1_4_TREE)/Makefile $(VIEWS_DIR)/checked
	@test "$(THREADS)" = 8 || { echo "models-against-1.4: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	$(MAKE) -C $(RELEASE_1_4_TREE) gds views THREADS=8
	@mkdir -p $(MODELS_AGAINST_1_4)
	for corner in $(VIEWS_CORNERS); do \
	    python3 scripts/compare_models.py $(RELEASE_1_4_TREE)/build/views/arcs_$$corner.rpt $(VIEWS_DIR)/arcs_$$corner.rpt \
	        "1.4 $$corner" "1.6 $$corner" > $(MODELS_AGAINST_1_4)/arcs_$$corner.txt; \
	    tail -1 $(MODELS_AGAINST_1_4)/arcs_$$corner.txt; \
	done

# Release 1.4's timing models against the 850 MHz grade's, which make
# grade-850-handoff builds first
MODELS_850_AGAINST_1_4 := build/views/850_against_1_4

.PHONY: models-850-against-1.4
models-850-against-1.4: $(RELEASE_1_4_TREE)/Makefile
	@test "$(THREADS)" = 8 || { echo "models-850-against-1.4: built at THREADS=8 only, not $(THREADS)"; exit 1; }
	@test -f $(GRADE_850_TREE)/build/views/checked \
	    || { echo "models-850-against-1.4: the 850 MHz grade has no checked views, run make grade-850-handoff"; exit 1; }
	$(MAKE) -C $(RELEASE_1_4_TREE) gds views THREADS=8
	@mkdir -p $(MODELS_850_AGAINST_1_4)
	for corner in $(VIEWS_CORNERS); do \
	    python3 scripts/compare_models.py $(RELEASE_1_4_TREE)/build/views/arcs_$$corner.rpt \
	        $(GRADE_850_TREE)/build/views/arcs_$$corner.rpt \
	        "1.4 $$corner" "1.6 $$corner" > $(MODELS_850_AGAINST_1_4)/arcs_$$corner.txt; \
	    tail -1 $(MODELS_850_AGAINST_1_4)/arcs_$$corner.txt; \
	done

# ------------------------------------------------------------------
# Aggregates
# ------------------------------------------------------------------

# CI runs the sign-off command's lock, design, bench, coverage and
# mutant checks, the bench with the RTL's assertions, the upset cases on
# releases 1.1 to 1.3 and on the design, the two mutants' cases,
# synthesis with its cell list and equivalence, the flow through
# placement, the floorplan and scan check, early sign-off and
# equivalence of the placed layout, and the feed points of the placed
# DEF, all for the 950 MHz grade. It rebuilds no earlier release. Left
# to make signoff are release 1.4's rebuild, routing and the GDS, the cell list, scan shift,
# four-state reset, equivalence, floorplan check and feed points of the
# routed layout, and the whole sign-off run. The steps run one after
# another to keep to two heavy jobs.
.PHONY: ci signoff
ci:
	$(MAKE) bench
	$(MAKE) bench-assert
	$(MAKE) upset-sim
	$(MAKE) upset-mutants
	$(MAKE) synth
	$(MAKE) check-cells
	$(MAKE) equivalence
	$(MAKE) $(FLOW_CI_TARGET)
	$(MAKE) $(FLOW_CHECK_TARGET)
	$(MAKE) early
	$(MAKE) equivalence-placed
	$(MAKE) power-sources

# The frozen boundary is judged against release 1.4's final DEF, so
# release 1.4 is rebuilt first. The own checks then judge the flow's
# routed netlist and DEF.
signoff: release-1.4
	$(MAKE) synth
	$(MAKE) $(FLOW_GDS_TARGET)
	status=0; \
	for check in equivalence "check-cells CHECK_NETLIST=$(OWN_NETLIST)" bench-assert \
	             scan-sim xreset-sim upset-sim upset-mutants equivalence-final \
	             "$(FLOW_CHECK_TARGET) CHECK_DEF=$(FLOW_DIR)/final.def" \
	             "power-sources POWER_DEF=$(FLOW_DIR)/final.def" signoff-run; do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
