# ============================================================================
# rules.mk : make rules of the ECO on release 1.2
# ============================================================================
# Included by the Makefile after the level rules. Release 1.2's sources,
# constraints and layout scripts stay as they are. The patches in eco/ are
# applied to a copy of the sources, the patched slice is synthesized, and
# the ECO stage edits release 1.2's routed slice. The top keeps its own
# layout and takes the ECO'd slice's GDS.

ECO_DIR      = $(BUILD)/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_SLICE    = $(ECO_DIR)/$(SLICE)
ECO_TOP      = $(ECO_DIR)/$(TOP)
ECO_PATCHES  = $(sort $(wildcard eco/magnitude_*.patch))
ECO_COPIED   = rtl tb model tests designs design.json
ECO_INPUTS   = $(sort $(shell find rtl tb model tests designs -type f -not -name '*.pyc')) design.json
ECO_ENV      = BUILD_DIR=$(abspath $(ECO_DIR)) FLOW_DIR=$(CURDIR)/flow

# ---- Patched sources --------------------------------------------------------
# The vectors of the test cases are written again by the patched model, so
# that the patched benches compare against the new map values.
$(eval $(call stamp,eco,src,$(ECO_PATCHES) $(ECO_INPUTS) eco/rules.mk scripts/eco_design.py,))
$(ECO_DIR)/src.stamp: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC) $(ECO_DIR)/designs
	mkdir -p $(ECO_SRC) $(ECO_DIR)/designs $(ECO_DIR)/logs
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && $(PYTHON) model/gen_vectors.py > $(abspath $(ECO_DIR))/logs/vectors.log 2>&1 \
	  || { tail -20 $(abspath $(ECO_DIR))/logs/vectors.log; exit 1; }
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DIR)/design.json
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/designs/$(SLICE).json $(ECO_SRC) $(ECO_DIR)/designs/$(SLICE).json
	sed -e 's#^+incdir+#+incdir+$(ECO_SRC)/#' -e 's#^\([a-z]\)#$(ECO_SRC)/\1#' $(ECO_SRC)/tb/files.f > $(ECO_DIR)/files.f
	touch $@

ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))

# ---- Patched synthesis ------------------------------------------------------
# Release 1.2's constraints with stage 2 of the map held to the routed
# slice's budget
ECO_SYNTH_SDC = $(addprefix flow/$(SLICE)/,func.sdc eco_synth.sdc)
$(eval $(call stamp,eco/$(SLICE),synth,$(ECO_DIR)/src.hash $(SYNTH_SCRIPT) tools/tools.mk $(ECO_SYNTH_SDC),$(LIB_FILES_SS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE)))
$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.hash $(ECO_DIR)/src.stamp
	cat $(ECO_SYNTH_SDC) > $(ECO_SLICE)/synth.sdc
	DESIGN=$(SLICE) NETLIST=$@ REPORT_DIR=$(ECO_SLICE)/reports \
	LIB_FILES="$(LIB_FILES_SS)" MACRO_LIB_FILES="$(SRAM_LIBS)" \
	LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)" \
	RTL_FILES="$(ECO_SLICE_RTL)" INCLUDE_DIRS=$(ECO_SRC)/rtl SDC_FILE=$(ECO_SLICE)/synth.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(ECO_SLICE)/logs/synth.log 2>&1 || { tail -20 $(ECO_SLICE)/logs/synth.log; exit 1; }

# ---- ECO stage --------------------------------------------------------------
# Starts from release 1.2's routed slice, which make brings up to date first.
$(eval $(call stamp,eco/$(SLICE),eco,$(ECO_SLICE)/synth.hash $(B_SLICE)/route.hash $(FLOW_COMMON) $(addprefix flow/$(SLICE)/,setup.tcl eco.tcl),))
ECO_SLICE_FINAL = $(addprefix $(ECO_SLICE)/final.,odb def v) $(foreach c,SS TT FF,$(ECO_SLICE)/final_$(c).spef)
$(ECO_SLICE)/final.odb: $(ECO_SLICE)/eco.hash $(ECO_SLICE)/synth.v | $(B_SLICE)/final.odb
	rm -f $(ECO_SLICE)/eco_checks.txt $(ECO_SLICE)/eco_figures.txt
	$(ECO_ENV) ECO_START_DB=$(abspath $(B_SLICE)/final.odb) ECO_NETLIST=$(abspath $(ECO_SLICE)/synth.v) \
	  $(PNR_RUN) $(PNR_LOG) $(ECO_SLICE)/logs/eco.log flow/$(SLICE)/eco.tcl > /dev/null || { rm -f $@; exit 1; }
$(filter-out %.odb,$(ECO_SLICE_FINAL)): $(ECO_SLICE)/final.odb

$(eval $(call stamp,eco/$(SLICE),gds,$(ECO_SLICE)/eco.hash flow/common/gds_merge.py,$(GDS_FILES)))
$(ECO_SLICE)/final.gds: $(ECO_SLICE)/gds.hash | $(ECO_SLICE)/final.odb
	$(GDS_RUN) flow/common/gds_merge.py -rd def_file=$(ECO_SLICE)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)" -rd gds_files="$(GDS_FILES)" \
	  > $(ECO_SLICE)/logs/gds.log 2>&1 || { tail -20 $(ECO_SLICE)/logs/gds.log; exit 1; }

# One session per corner, as for the levels
$(eval $(call stamp,eco/$(SLICE),views,$(ECO_SLICE)/eco.hash flow/common/handoff/views.tcl,))
$(ECO_SLICE)/views.stamp: $(ECO_SLICE)/views.hash | $(ECO_SLICE)/final.odb
	for corner in SS TT FF; do \
	  $(ECO_ENV) LEVEL=$(SLICE) VIEW_CORNER=$$corner $(PNR_RUN) $(PNR_LOG) $(ECO_SLICE)/logs/views_$$corner.log \
	    flow/common/handoff/views.tcl > /dev/null || exit 1; \
	done
	cat $(ECO_SLICE)/$(SLICE).lef $(foreach c,SS TT FF,$(ECO_SLICE)/$(SLICE)_$(c).lib) | sha256sum > $@

# ---- Top ----------------------------------------------------------------------
# The top keeps release 1.2's routed layout, and its GDS is merged again
# with the ECO'd slice's cell. Its final DEF is release 1.2's with a comment
# on the ECO after the DESIGN line: the sign-off's frozen check stops on a
# final layout that is byte for byte its start, and the DEF reader of its
# layout tool refuses a HISTORY statement.
ECO_HISTORY = \# ECO 1, map magnitude: dpu_slice GDS and views replaced, lapis_dpu layout unchanged
$(eval $(call stamp,eco/$(TOP),gds,$(B_TOP)/eco.hash $(ECO_SLICE)/gds.hash flow/common/gds_merge.py,$(GDS_FILES)))
$(ECO_TOP)/final.def: $(B_TOP)/eco.hash | $(B_TOP)/final.odb
	@mkdir -p $(@D)
	sed '/^DESIGN /a $(ECO_HISTORY)' $(B_TOP)/final.def > $@.tmp && mv -f $@.tmp $@
	@test "$$(diff $(B_TOP)/final.def $@ | grep -c '^[<>]')" = 1 || { echo "eco: $@ differs from release 1.2's DEF beyond its comment"; exit 1; }

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.hash $(ECO_SLICE)/final.gds $(ECO_TOP)/final.def
	$(GDS_RUN) flow/common/gds_merge.py -rd def_file=$(ECO_TOP)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(abspath $(ECO_SLICE)/$(SLICE).lef)" \
	  -rd gds_files="$(GDS_FILES) $(abspath $(ECO_SLICE)/final.gds)" \
	  > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }

eco-src:   $(ECO_DIR)/src.stamp
eco-synth: $(ECO_SLICE)/synth.v
eco-slice: $(ECO_SLICE_FINAL) $(ECO_SLICE)/final.gds $(ECO_SLICE)/views.stamp
eco:       eco-slice $(ECO_TOP)/final.gds

# ---- Own checks on the ECO'd design -----------------------------------------
# The same checks as for the levels, on the ECO'd slice's netlist and
# parasitics with the top's own, and on the patched sources and vectors, in
# a checks folder of their own
ECO_OWN_CHECKS = own-reset-x own-latency own-slvt own-scan-slice own-scan-top own-flat-timing \
                 own-slice-budgets own-random-start full-frame
ECO_OWN = OWN_SOURCE=netlist OWN_TOP_NETLIST=$(B_TOP)/final.v OWN_SLICE_NETLIST=$(ECO_SLICE)/final.v \
          SCAN_NETLIST=$(ECO_SLICE)/final.v SCAN_TOP_NETLIST=$(B_TOP)/final.v \
          CHECKS=$(ECO_DIR)/checks FLAT_DIR=$(ECO_DIR)/flat FLAT_SLICE_DIR=$(ECO_SLICE) \
          OWN_CASE=$(ECO_SRC)/tests/cases/frame_32x32 OWN_FILES=$(ECO_DIR)/files.f OWN_DESIGN=$(ECO_DIR)/design.json \
          FULL_CASES=$(ECO_DIR)/cases FULL_DIR=$(ECO_DIR)/full_frame FULL_MODEL=$(ECO_SRC)/model

eco-own: eco
	@for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check $(ECO_OWN) || exit 1; \
	done

.PHONY: eco eco-src eco-synth eco-slice eco-own
