# ============================================================================
# Makefile : Lapis-DPU implementation flow by level and stage
# ============================================================================

include tools/tools.mk
include tools/sim.mk

LEVEL        ?= dpu_slice
BUILD        ?= build
SLICE         = dpu_slice
TOP           = lapis_dpu

export NUM_CORES

# ---- Platform ---------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

# Cell libraries of one corner and threshold: $(call cell_libs,CORNER,VT)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib

# RVT first: it gives the flops and clock buffers.
VT_FLAVOURS   = RVT LVT SLVT
LIB_FILES_SS  = $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,SS,$(vt)))
LIB_FILES_TT  = $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,TT,$(vt)))
LIB_FILES_FF  = $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,FF,$(vt)))
TECH_LEF      = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS       = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_MACROS   = fakeram_256x128 fakeregfile_128x64 fakeram7_128x64
SRAM_LEFS     = $(foreach m,$(SRAM_MACROS),$(LEF_DIR)/$(m).lef)
SRAM_LIBS     = $(foreach m,$(SRAM_MACROS),$(LIB_DIR)/$(m).lib)
GDS_FILES     = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*
SYNTH_LEAK_PRICE ?= 0.04

export PLATFORM_DIR TECH_LEF SC_LEFS SRAM_LEFS SRAM_LIBS
export LIB_FILES_SS LIB_FILES_TT LIB_FILES_FF DONT_USE_CELLS

# ---- Design -----------------------------------------------------------------
# Each level reads the RTL files that its design description lists.
SLICE_JSON    = designs/$(SLICE).json
TOP_JSON      = design.json
SLICE_RTL    ?= $(shell jq -r '.files[]' $(SLICE_JSON))
TOP_RTL      ?= $(shell jq -r '.files[]' $(TOP_JSON))
RTL_INCLUDES  = $(sort $(wildcard rtl/*.svh))
RTL_ALL       = $(sort $(wildcard rtl/*.sv rtl/*.svh))

# ---- Hash stamps ------------------------------------------------------------
# $(B)/LEVEL/STAGE.hash holds the hash of the stage's inputs and of the stage
# before it. It is rewritten only when that hash changes, so the date of a
# stage's output is compared with the last change of its inputs.
# Several makes can read one level at once (the CI lanes), so each writes its
# own copy of the hash, and an unchanged hash is left untouched.
# $(call stamp,LEVEL,STAGE,FILES,WORDS)
define stamp
$(BUILD)/$(1)/$(2).hash: $(filter %.hash %.stamp,$(3)) FORCE
	@mkdir -p $$(@D)/logs
	@new=$$@.new.$$$$$$$$; { cat $(3) /dev/null; echo '$(4)'; } | sha256sum | cut -c1-64 > $$$$new; \
	 if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1) $(2): inputs changed"; fi
endef

FLOW_COMMON   = $(filter-out flow/common/check_floorplan.tcl,$(sort $(wildcard flow/common/*.tcl)))
B_SLICE       = $(BUILD)/$(SLICE)
B_TOP         = $(BUILD)/$(TOP)

# Variables that every layout stage reads
STAGE_ENV = BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow

# One layout stage, flow/LEVEL/STAGE.tcl, logged to LEVEL/logs/STAGE.log. The
# stage's checks and figures of an earlier run are removed first, so that
# the flow gate never reads them for a stage that failed.
# $(call run_stage,LEVEL,STAGE)
run_stage = rm -f $(BUILD)/$(1)/$(2)_checks.txt $(BUILD)/$(1)/$(2)_figures.txt; \
            $(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(BUILD)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null

# ---- Slice ------------------------------------------------------------------
SLICE_SYNTH_IN = $(SLICE_RTL) $(RTL_INCLUDES) $(SLICE_JSON) flow/$(SLICE)/func.sdc $(SYNTH_SCRIPT) tools/tools.mk
$(eval $(call stamp,$(SLICE),synth,$(SLICE_SYNTH_IN),$(LIB_FILES_SS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE)))
$(eval $(call stamp,$(SLICE),floorplan,$(B_SLICE)/synth.hash $(FLOW_COMMON) $(addprefix flow/$(SLICE)/,setup.tcl floorplan.tcl pdn.tcl),))
$(eval $(call stamp,$(SLICE),place,$(B_SLICE)/floorplan.hash $(addprefix flow/$(SLICE)/,place.tcl func.sdc shift.sdc),))
$(eval $(call stamp,$(SLICE),cts,$(B_SLICE)/place.hash flow/$(SLICE)/cts.tcl tools/pnr_options.tcl,))
$(eval $(call stamp,$(SLICE),grt,$(B_SLICE)/cts.hash flow/$(SLICE)/grt.tcl,))
$(eval $(call stamp,$(SLICE),route,$(B_SLICE)/grt.hash flow/$(SLICE)/route.tcl,))
$(eval $(call stamp,$(SLICE),gds,$(B_SLICE)/route.hash flow/common/gds_merge.py,$(GDS_FILES)))
$(eval $(call stamp,$(SLICE),views,$(B_SLICE)/route.hash flow/common/handoff/views.tcl,))

$(B_SLICE)/synth.v: $(B_SLICE)/synth.hash
	DESIGN=$(SLICE) NETLIST=$@ REPORT_DIR=$(B_SLICE)/reports \
	LIB_FILES="$(LIB_FILES_SS)" MACRO_LIB_FILES="$(SRAM_LIBS)" \
	LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)" \
	RTL_FILES="$(SLICE_RTL)" INCLUDE_DIRS=rtl SDC_FILE=flow/$(SLICE)/func.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(B_SLICE)/logs/synth.log 2>&1 || { tail -20 $(B_SLICE)/logs/synth.log; exit 1; }

$(B_SLICE)/floorplan.odb: $(B_SLICE)/floorplan.hash | $(B_SLICE)/synth.v
	$(call run_stage,$(SLICE),floorplan)

$(B_SLICE)/place.odb: $(B_SLICE)/place.hash | $(B_SLICE)/floorplan.odb
	$(call run_stage,$(SLICE),place)

$(B_SLICE)/cts.odb: $(B_SLICE)/cts.hash | $(B_SLICE)/place.odb
	$(call run_stage,$(SLICE),cts)

$(B_SLICE)/grt.odb: $(B_SLICE)/grt.hash | $(B_SLICE)/cts.odb
	$(call run_stage,$(SLICE),grt)

# The routed database, its DEF, netlist and parasitics. A route that ends
# with router violations has written its files for a look, but its database
# is removed, so that make takes it up again.
SLICE_FINAL = $(addprefix $(B_SLICE)/final.,odb def v) $(foreach c,SS TT FF,$(B_SLICE)/final_$(c).spef)
$(B_SLICE)/final.odb: $(B_SLICE)/route.hash | $(B_SLICE)/grt.odb
	$(call run_stage,$(SLICE),route) || { rm -f $@; exit 1; }
$(filter-out %.odb,$(SLICE_FINAL)): $(B_SLICE)/final.odb

# Memories have no layout in the kit and stay empty cells in the GDS.
$(B_SLICE)/final.gds: $(B_SLICE)/gds.hash | $(B_SLICE)/final.odb
	$(GDS_RUN) flow/common/gds_merge.py -rd def_file=$(B_SLICE)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)" -rd gds_files="$(GDS_FILES)" \
	  > $(B_SLICE)/logs/gds.log 2>&1 || { tail -20 $(B_SLICE)/logs/gds.log; exit 1; }

# One session per corner: with several corners loaded, every view would get
# the slow corner's clock-to-output.
# $(call write_views,LEVEL)
define write_views
for corner in SS TT FF; do \
  $(STAGE_ENV) LEVEL=$(1) VIEW_CORNER=$$corner $(PNR_RUN) $(PNR_LOG) $(BUILD)/$(1)/logs/views_$$corner.log \
    flow/common/handoff/views.tcl > /dev/null || exit 1; \
done
cat $(BUILD)/$(1)/$(1).lef $(foreach c,SS TT FF,$(BUILD)/$(1)/$(1)_$(c).lib) | sha256sum > $@
endef

$(B_SLICE)/views.stamp: $(B_SLICE)/views.hash | $(B_SLICE)/final.odb
	$(call write_views,$(SLICE))

# Mean clock arrival at the slice's registers by corner and pin slew, from
# its extraction, which the top's clock tree balances against
$(eval $(call stamp,$(SLICE),insertion,$(B_SLICE)/route.hash flow/common/handoff/insertion.tcl,))
$(B_SLICE)/insertion.txt: $(B_SLICE)/insertion.hash | $(B_SLICE)/final.odb
	$(STAGE_ENV) LEVEL=$(SLICE) $(PNR_RUN) $(PNR_LOG) $(B_SLICE)/logs/insertion.log flow/common/handoff/insertion.tcl > /dev/null

# ---- Top --------------------------------------------------------------------
# The top's stage rules ($(B_TOP)/synth.v, floorplan.odb, place.odb) come
# with its scripts.
-include flow/lapis_dpu/rules.mk

# ---- ECO --------------------------------------------------------------------
# The patched slice on release 1.2's databases, with its own build folder
include eco/rules.mk
include eco/clocks.mk
include eco/response.mk
include eco/gates.mk

# ---- Stage targets ----------------------------------------------------------
synth:     $(BUILD)/$(LEVEL)/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
place:     $(BUILD)/$(LEVEL)/place.odb
cts:       $(BUILD)/$(LEVEL)/cts.odb
grt:       $(BUILD)/$(LEVEL)/grt.odb
route:     $(BUILD)/$(LEVEL)/final.odb
slice-views: $(B_SLICE)/views.stamp

slice: $(SLICE_FINAL) $(B_SLICE)/views.stamp
slice-route: $(SLICE_FINAL) $(B_SLICE)/final.gds
top:   $(B_TOP)/place.odb

# ---- Floorplan check --------------------------------------------------------
CHECK_STAGE ?= place
check-floorplan: $(BUILD)/$(LEVEL)/$(CHECK_STAGE).odb
	$(STAGE_ENV) LEVEL=$(LEVEL) CHECK_DB=$< CHECK_FAULT=$(CHECK_FAULT) \
	  $(PNR_RUN) $(PNR_LOG) $(BUILD)/$(LEVEL)/logs/check_floorplan.log flow/common/check_floorplan.tcl > /dev/null \
	  || { grep -E '^(FAIL|PASS)' $(BUILD)/$(LEVEL)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|PASS)' $(BUILD)/$(LEVEL)/logs/check_floorplan.log

# The same check on the slice with a deliberate fault: it must fail.
check-floorplan-fault: $(B_SLICE)/place.odb
	@if $(MAKE) --no-print-directory check-floorplan LEVEL=$(SLICE) \
	    CHECK_FAULT=$(CURDIR)/tests/cases/floorplan_fault.tcl; then \
	  echo "floorplan check passed a faulty layout"; exit 1; \
	else echo "floorplan check failed on the faulty layout, as it must"; fi

clean-level:
	rm -rf $(BUILD)/$(LEVEL)

# ---- Hand-off views ---------------------------------------------------------
# Each routed level is handed off as GDS, abstract, netlist, a timing view
# and parasitics per corner, and the constraints of each mode as applied to
# the routed design. The files come from the level's build folder, and a
# file that is missing there fails the target.
HANDOFF  = $(BUILD)/handoff
CORNERS  = SS TT FF
MODES    = func shift

# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach c,$(CORNERS),_$(c).lib _$(c).spef) \
                  $(foreach m,$(MODES),_$(m).sdc))

# $(call copy_file,SOURCE)
define copy_file
@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
@mkdir -p $(@D)
cp $(1) $@
endef

# Release 1.5 is handed off: the slice's views are the ECO'd slice's of
# release 1.3, and the top's are those of the write response ECO on release
# 1.4's top. HANDOFF_ECO3= hands off release 1.4, HANDOFF_ECO2= release 1.3,
# whose top is release 1.2's layout merged with the ECO'd slice, and
# HANDOFF_ECO= release 1.2's levels alone.
HANDOFF_ECO  ?= $(if $(ECO_PATCHES),1)
HANDOFF_ECO2 ?= $(if $(HANDOFF_ECO),$(wildcard flow/$(TOP)/eco_clocks.tcl))
HANDOFF_ECO3 ?= $(if $(HANDOFF_ECO2),$(wildcard flow/$(TOP)/eco_response.tcl))
HANDOFF_TOP_DIR       = $(if $(HANDOFF_ECO3),$(ECO3_DIR),$(if $(HANDOFF_ECO2),$(ECO2_DIR),$(BUILD)))
HANDOFF_FROM_$(SLICE) = $(if $(HANDOFF_ECO),$(ECO_DIR),$(BUILD))
HANDOFF_FROM_$(TOP)   = $(HANDOFF_TOP_DIR)
HANDOFF_GDS_$(SLICE)  = $(HANDOFF_FROM_$(SLICE))/$(SLICE)
HANDOFF_GDS_$(TOP)    = $(if $(HANDOFF_ECO2),$(HANDOFF_TOP_DIR)/$(TOP),$(if $(HANDOFF_ECO),$(ECO_TOP),$(B_TOP)))
HANDOFF_TOP_DEF       = $(HANDOFF_FROM_$(TOP))/$(TOP)/final.def
# The top's ECO releases write its constraints on its extracted wires, so
# that the port delays count from the same register as in sign-off.
HANDOFF_SDC_$(SLICE)  = flow/common/handoff/sdc.tcl
HANDOFF_SDC_$(TOP)    = $(if $(HANDOFF_ECO2),flow/common/handoff/sdc_extracted.tcl,flow/common/handoff/sdc.tcl)

# The views of the top come from the same script as the slice's, and from
# the ECO stage's database, so they follow that stage's stamp.
$(eval $(call stamp,$(TOP),views,$(B_TOP)/eco.hash flow/common/handoff/views.tcl,))
$(B_TOP)/views.stamp: $(B_TOP)/views.hash | $(B_TOP)/final.odb
	$(call write_views,$(TOP))

# A hardened block that stayed an empty cell in a level's GDS fails the copy.
# $(call handoff_rules,LEVEL)
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))/final.gds
	$$(call copy_file,$$<)
	@! grep -q '^gds: $(SLICE) has no layout' $(HANDOFF_GDS_$(1))/logs/gds.log || \
	  { rm -f $$@; echo "handoff: $(SLICE) is not merged into $$<"; exit 1; }
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FROM_$(1))/$(1)/final.v
	$$(call copy_file,$$<)
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_FROM_$(1))/$(1)/final_%.spef
	$$(call copy_file,$$<)
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_FROM_$(1))/$(1)/views.stamp
	$$(call copy_file,$(HANDOFF_FROM_$(1))/$(1)/$(1).lef)
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_FROM_$(1))/$(1)/views.stamp
	$$(call copy_file,$(HANDOFF_FROM_$(1))/$(1)/$(1)_$$*.lib)
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_FROM_$(1))/$(1)/final.odb flow/$(1)/%.sdc $(HANDOFF_SDC_$(1))
	@mkdir -p $$(@D)
	BUILD_DIR=$(abspath $(HANDOFF_FROM_$(1))) FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) SDC_MODE=$$* SDC_OUT=$(abspath $$@) \
	  $(PNR_RUN) $(PNR_LOG) $(HANDOFF_FROM_$(1))/$(1)/logs/handoff_$$*.log $(HANDOFF_SDC_$(1)) > /dev/null
	@test -s $$@ || { echo "handoff: $$@ was not written"; exit 1; }
endef
$(eval $(call handoff_rules,$(SLICE)))
$(eval $(call handoff_rules,$(TOP)))

# The top is taken only once its route has written its database, and after
# the slice, whose GDS its own GDS merges. Like every target, the hand-off
# first remakes a level whose inputs have changed, the top's route included.
handoff:
	@$(MAKE) --no-print-directory handoff-slice
	@$(MAKE) --no-print-directory handoff-top

handoff-slice: $(call handoff_files,$(SLICE))
	cd $(HANDOFF)/$(SLICE) && sha256sum $(notdir $^) > SHA256SUMS

handoff-top:
	@test -f $(B_TOP)/final.odb || { echo "handoff: $(B_TOP)/final.odb is missing, so the top is not routed"; exit 1; }
	@test -f $(HANDOFF_GDS_$(SLICE))/final.gds || { echo "handoff: $(HANDOFF_GDS_$(SLICE))/final.gds is missing"; exit 1; }
	@$(if $(HANDOFF_ECO2),$(MAKE) --no-print-directory $(HANDOFF_TOP_DIR)/$(TOP)/final.gds $(HANDOFF_TOP_DIR)/$(TOP)/views.stamp,\
	  $(if $(HANDOFF_ECO),$(MAKE) --no-print-directory $(ECO_TOP)/final.gds,true))
	@$(MAKE) --no-print-directory handoff-top-files

handoff-top-files: $(call handoff_files,$(TOP))
	cd $(HANDOFF)/$(TOP) && sha256sum $(notdir $^) > SHA256SUMS

# The views of release 1.5 against those of release 1.4, file by file: the
# SoC takes again those that changed.
HANDOFF_BASE = $(BUILD)/handoff_1_4
handoff-changes: handoff
	@$(MAKE) --no-print-directory handoff HANDOFF_ECO3= HANDOFF=$(HANDOFF_BASE)
	@for level in $(SLICE) $(TOP); do \
	  for file in $$(cd $(HANDOFF)/$$level && ls | grep -v SHA256SUMS); do \
	    if cmp -s $(HANDOFF)/$$level/$$file $(HANDOFF_BASE)/$$level/$$file; then echo "unchanged  $$level/$$file"; \
	    else echo "changed    $$level/$$file"; fi; \
	  done; \
	done | tee $(HANDOFF)/changes.txt

# ---- Sign-off ---------------------------------------------------------------
# Every level from a clean build to GDS, the slice first, then each level's
# sign-off run, the project's own checks on the routed netlists, and the
# hand-off views with their own check. Every step runs even after a failure,
# and the summary fails if any step failed or a level did not reach SIGNOFF
# PASS. SIGNOFF_CLEAN=0 keeps the level builds and lets make bring them up to
# date.
SIGNOFF        ?= signoff
SIGNOFF_DIR     = $(BUILD)/signoff
SIGNOFF_RESULTS = $(SIGNOFF_DIR)/results.txt
SIGNOFF_STEP    = .ci/step.sh $(SIGNOFF_RESULTS)
SIGNOFF_JOBS   ?= 8
# Extra words for each sign-off run, such as --record after a change that
# moves the recorded figures
SIGNOFF_FLAGS  ?=
SIGNOFF_CLEAN  ?= 1
SIGNOFF_LEVELS  = $(SLICE) $(TOP)

# ECO stages: eco3 builds release 1.5 on release 1.4's top, eco2 builds
# that on release 1.3, and eco builds release 1.3 on the levels of release
# 1.2. Release 1.5 is signed off with the releases that it is built on:
# both levels of release 1.2 and release 1.3's slice. The tops of releases
# 1.3 and 1.4 are not signed off again, since release 1.5's top replaces
# them; signoff/lapis_dpu_eco.toml and signoff/lapis_dpu_eco2.toml stay for
# a build at their releases' commits.
SIGNOFF_ECO     = eco
SIGNOFF_CONFIGS = $(SIGNOFF_LEVELS) $(SLICE)_eco $(TOP)_eco3

OWN_FINAL   = OWN_SOURCE=netlist OWN_TOP_NETLIST=$(B_TOP)/final.v OWN_SLICE_NETLIST=$(B_SLICE)/final.v \
              SCAN_NETLIST=$(B_SLICE)/final.v SCAN_TOP_NETLIST=$(B_TOP)/final.v
OWN_SIGNOFF = own-reset-x own-reset-x-fault own-latency own-latency-fault own-slvt own-slvt-fault \
              own-scan-slice own-scan-slice-fault own-scan-top own-scan-top-fault \
              own-flat-timing own-flat-timing-fault \
              own-slice-budgets own-slice-budgets-fault own-random-start own-random-start-fault full-frame
# The hand-off views, read back once make handoff has written them
OWN_HANDOFF = own-handoff own-handoff-fault

signoff:
	@if [ "$(SIGNOFF_CLEAN)" = 1 ]; then rm -rf $(B_SLICE) $(B_TOP) $(ECO_DIR) $(ECO2_DIR) $(ECO3_DIR) $(HANDOFF) $(HANDOFF_BASE); fi
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_RESULTS)
	@$(SIGNOFF_STEP) build-$(SLICE) $(MAKE) --no-print-directory slice slice-route
	@$(SIGNOFF_STEP) build-$(TOP)   $(MAKE) --no-print-directory top-route
	@$(SIGNOFF_STEP) build-eco $(MAKE) --no-print-directory eco
	@$(SIGNOFF_STEP) build-eco2 $(MAKE) --no-print-directory eco2
	@$(SIGNOFF_STEP) build-eco3 $(MAKE) --no-print-directory eco3
	@for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF_STEP) signoff-$$config $(MAKE) --no-print-directory signoff-level SIGNOFF_CONFIG=$$config; \
	done
	@for check in $(OWN_SIGNOFF); do \
	  $(SIGNOFF_STEP) $$check $(MAKE) --no-print-directory $$check $(OWN_FINAL); \
	done
	@for check in $(ECO3_OWN_CHECKS); do \
	  $(SIGNOFF_STEP) eco3-$$check $(MAKE) --no-print-directory $$check $(ECO3_OWN); \
	done
	@for check in own-flat-clocks-fault eco2-gates eco2-gates-fault eco3-gates-fault eco3-gates-timing-fault; do \
	  $(SIGNOFF_STEP) $$check $(MAKE) --no-print-directory $$check; \
	done
	@$(SIGNOFF_STEP) handoff $(MAKE) --no-print-directory handoff
	@for check in $(OWN_HANDOFF); do \
	  $(SIGNOFF_STEP) $$check $(MAKE) --no-print-directory $$check; \
	done
	@$(SIGNOFF_STEP) handoff-changes $(MAKE) --no-print-directory handoff-changes
	@echo; echo "Sign-off summary"
	@.ci/step.sh --summary $(SIGNOFF_RESULTS)

# One sign-off run, which passes on SIGNOFF PASS only: OPEN leaves items on
# the pending list, and a design with open items is not signed off.
signoff-level:
	@test -n "$(SIGNOFF_CONFIG)" || { echo "signoff-level needs SIGNOFF_CONFIG"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(SIGNOFF_CONFIG) \
	  > $(SIGNOFF_DIR)/$(SIGNOFF_CONFIG).log 2>&1 || true
	@tail -3 $(SIGNOFF_DIR)/$(SIGNOFF_CONFIG).log
	@tail -1 $(SIGNOFF_DIR)/$(SIGNOFF_CONFIG).log | grep -q '^SIGNOFF PASS'

.PHONY: synth floorplan place cts grt route slice-views slice slice-route top check-floorplan check-floorplan-fault clean-level FORCE
.PHONY: handoff handoff-slice handoff-top handoff-top-files handoff-changes signoff signoff-level
FORCE:

# ---- Pictures for the documents ---------------------------------------------
# The routed layouts as the README and the run records show them, those of
# release 1.5: ECO 1's slice and ECO 3's top. The top's picture script serves
# both levels.
DOC_SLICE_DEF = $(ECO_SLICE)/final.def
DOC_TOP_DEF   = $(ECO3_TOP)/final.def
doc-pictures: $(DOC_SLICE_DEF) $(DOC_TOP_DEF)
	PICTURE_DEF=$(DOC_SLICE_DEF) PICTURE_WIDTH=600 PICTURE_OUT=doc/images/dpu_slice.png \
	  $(STAGE_ENV) $(VIEWER_RUN) flow/$(TOP)/picture.tcl > $(BUILD)/doc_pictures.log 2>&1
	PICTURE_DEF=$(DOC_TOP_DEF) PICTURE_WIDTH=800 PICTURE_OUT=doc/images/lapis_dpu.png \
	  $(STAGE_ENV) $(VIEWER_RUN) flow/$(TOP)/picture.tcl >> $(BUILD)/doc_pictures.log 2>&1

# The top's pin table in the integration notes, from the routed DEF
doc-pins: $(B_TOP)/final.def
	{ echo '.. ============================================================================'; \
	  echo '.. lapis_dpu_pins.inc : pins of the routed top by edge, from make doc-pins'; \
	  echo '.. ============================================================================'; \
	  echo; $(PYTHON) scripts/pin_table.py $<; } > doc/lapis_dpu_pins.inc.new
	mv doc/lapis_dpu_pins.inc.new doc/lapis_dpu_pins.inc

.PHONY: doc-pictures doc-pins

# ---- Equivalence, own checks and the test command ---------------------------
include tools/equiv.mk
include tests/own/rules.mk
include tests/own/scan.mk
include tests/own/flat.mk
include tests/own/handoff.mk
-include tests/own/full_frame.mk
include .ci/ci.mk
