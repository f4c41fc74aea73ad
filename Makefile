# ============================================================================
# Makefile : Lapis-DPU implementation flow by level and stage
# ============================================================================

include tools/tools.mk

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
# $(call stamp,LEVEL,STAGE,FILES,WORDS)
define stamp
$(BUILD)/$(1)/$(2).hash: $(filter %.hash %.stamp,$(3)) FORCE
	@mkdir -p $$(@D)/logs
	@{ cat $(3) /dev/null; echo '$(4)'; } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

FLOW_COMMON   = $(filter-out flow/common/check_floorplan.tcl,$(sort $(wildcard flow/common/*.tcl)))
B_SLICE       = $(BUILD)/$(SLICE)
B_TOP         = $(BUILD)/$(TOP)

# Variables that every layout stage reads
STAGE_ENV = BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow

# ---- Slice ------------------------------------------------------------------
SLICE_SYNTH_IN = $(SLICE_RTL) $(RTL_INCLUDES) $(SLICE_JSON) flow/$(SLICE)/func.sdc $(SYNTH_SCRIPT) tools/tools.mk
$(eval $(call stamp,$(SLICE),synth,$(SLICE_SYNTH_IN),$(LIB_FILES_SS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE)))
$(eval $(call stamp,$(SLICE),floorplan,$(B_SLICE)/synth.hash $(FLOW_COMMON) $(addprefix flow/$(SLICE)/,setup.tcl floorplan.tcl pdn.tcl),))
$(eval $(call stamp,$(SLICE),place,$(B_SLICE)/floorplan.hash $(addprefix flow/$(SLICE)/,place.tcl func.sdc shift.sdc),))
$(eval $(call stamp,$(SLICE),cts,$(B_SLICE)/place.hash flow/$(SLICE)/cts.tcl tools/pnr_options.tcl,))
$(eval $(call stamp,$(SLICE),grt,$(B_SLICE)/cts.hash flow/$(SLICE)/grt.tcl,))
$(eval $(call stamp,$(SLICE),route,$(B_SLICE)/grt.hash flow/$(SLICE)/route.tcl,))
$(eval $(call stamp,$(SLICE),gds,$(B_SLICE)/route.hash flow/common/gds_merge.py,$(GDS_FILES)))
$(eval $(call stamp,$(SLICE),views,$(B_SLICE)/route.hash flow/$(SLICE)/views.tcl,))

$(B_SLICE)/synth.v: $(B_SLICE)/synth.hash
	DESIGN=$(SLICE) NETLIST=$@ REPORT_DIR=$(B_SLICE)/reports \
	LIB_FILES="$(LIB_FILES_SS)" MACRO_LIB_FILES="$(SRAM_LIBS)" \
	LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)" \
	RTL_FILES="$(SLICE_RTL)" INCLUDE_DIRS=rtl SDC_FILE=flow/$(SLICE)/func.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(B_SLICE)/logs/synth.log 2>&1 || { tail -20 $(B_SLICE)/logs/synth.log; exit 1; }

$(B_SLICE)/floorplan.odb: $(B_SLICE)/floorplan.hash | $(B_SLICE)/synth.v
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_SLICE)/logs/floorplan.log flow/$(SLICE)/floorplan.tcl > /dev/null

$(B_SLICE)/place.odb: $(B_SLICE)/place.hash | $(B_SLICE)/floorplan.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_SLICE)/logs/place.log flow/$(SLICE)/place.tcl > /dev/null

$(B_SLICE)/cts.odb: $(B_SLICE)/cts.hash | $(B_SLICE)/place.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_SLICE)/logs/cts.log flow/$(SLICE)/cts.tcl > /dev/null

$(B_SLICE)/grt.odb: $(B_SLICE)/grt.hash | $(B_SLICE)/cts.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_SLICE)/logs/grt.log flow/$(SLICE)/grt.tcl > /dev/null

# The routed database, its DEF, netlist and parasitics
SLICE_FINAL = $(addprefix $(B_SLICE)/final.,odb def v) $(foreach c,SS TT FF,$(B_SLICE)/final_$(c).spef)
$(B_SLICE)/final.odb: $(B_SLICE)/route.hash | $(B_SLICE)/grt.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_SLICE)/logs/route.log flow/$(SLICE)/route.tcl > /dev/null
$(filter-out %.odb,$(SLICE_FINAL)): $(B_SLICE)/final.odb

# Memories have no layout in the kit and stay empty cells in the GDS.
$(B_SLICE)/final.gds: $(B_SLICE)/gds.hash | $(B_SLICE)/final.odb
	$(GDS_RUN) flow/common/gds_merge.py -rd def_file=$(B_SLICE)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)" -rd gds_files="$(GDS_FILES)" \
	  > $(B_SLICE)/logs/gds.log 2>&1 || { tail -20 $(B_SLICE)/logs/gds.log; exit 1; }

# One session per corner: with several corners loaded, every view would get
# the slow corner's clock-to-output.
SLICE_VIEWS = $(B_SLICE)/$(SLICE).lef $(foreach c,SS TT FF,$(B_SLICE)/$(SLICE)_$(c).lib)
$(B_SLICE)/views.stamp: $(B_SLICE)/views.hash | $(B_SLICE)/final.odb
	for corner in SS TT FF; do \
	  $(STAGE_ENV) VIEW_CORNER=$$corner $(PNR_RUN) $(PNR_LOG) $(B_SLICE)/logs/views_$$corner.log \
	    flow/$(SLICE)/views.tcl > /dev/null || exit 1; \
	done
	cat $(SLICE_VIEWS) | sha256sum > $@

# ---- Top --------------------------------------------------------------------
# The top's stage rules ($(B_TOP)/synth.v, floorplan.odb, place.odb) come
# with its scripts.
-include flow/lapis_dpu/rules.mk

# ---- Stage targets ----------------------------------------------------------
synth:     $(BUILD)/$(LEVEL)/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
place:     $(BUILD)/$(LEVEL)/place.odb
cts:       $(BUILD)/$(LEVEL)/cts.odb
grt:       $(BUILD)/$(LEVEL)/grt.odb
route:     $(BUILD)/$(LEVEL)/final.odb
slice-views: $(B_SLICE)/views.stamp

slice: $(B_SLICE)/place.odb $(B_SLICE)/views.stamp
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

.PHONY: synth floorplan place cts grt route slice-views slice slice-route top check-floorplan check-floorplan-fault clean-level FORCE
FORCE:

# ---- Equivalence, own checks and the test command ---------------------------
include tools/equiv.mk
include tests/own/rules.mk
include .ci/ci.mk
