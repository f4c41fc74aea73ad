# ============================================================================
# handoff.mk : hand-off views read back as chip integration reads them
# ============================================================================
# Included after rules.mk, and after the Makefile's hand-off rules.

HANDOFF_VIEWS    ?= $(BUILD)/handoff
HANDOFF_CHECKS    = $(CHECKS)/handoff
HANDOFF_TOP_DEF  ?= $(BUILD)/lapis_dpu/final.def
HANDOFF_SLICE_DEF ?= $(HANDOFF_FROM_$(SLICE))/$(SLICE)/final.def
# Largest difference between the slice's view and its netlist, in ps. It is
# kept below the 8 ps hold uncertainty, so that an error of the view cannot
# use up the hold margin of the design that places it.
HANDOFF_TOLERANCE = 5
HANDOFF_TIMEOUT  ?= 1800
OPENROAD         ?= openroad
STA              ?= sta

# ---- Sessions ---------------------------------------------------------------
# Shell text of every session on the views in $(1), with results in $(2).
# A session that stops leaves no DONE line, which fails the verdict. The
# slice's view is compared with its netlist at SS and FF.
# $(call handoff_sessions,VIEWS,OUT)
handoff_env = HANDOFF_VIEWS=$(1) HANDOFF_OUT=$(2) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
              HANDOFF_COMPARE="SS FF" HANDOFF_SDC=flow/$(SLICE)/func.sdc
handoff_sta  = timeout $(HANDOFF_TIMEOUT) $(STA) -no_init -exit $(OWN)/handoff_timing.tcl

# The top's abstract is also checked against the keep-out and the supply
# straps, since the SoC places it.
# $(call handoff_abstract_top,VIEWS,OUT)
define handoff_abstract_top
HANDOFF_LEVEL=$(TOP) HANDOFF_DEF=$(HANDOFF_TOP_DEF) HANDOFF_BLOCKS=$(SLICE) HANDOFF_SOC=1 $(handoff_env) \
  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) $(OWN)/handoff_abstract.tcl \
  > $(2)/abstract_$(TOP).log 2>&1
endef

define handoff_sessions
rm -rf $(2); mkdir -p $(2); \
HANDOFF_LEVEL=$(SLICE) HANDOFF_DEF=$(HANDOFF_SLICE_DEF) HANDOFF_BLOCKS= $(handoff_env) \
  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) $(OWN)/handoff_abstract.tcl \
  > $(2)/abstract_$(SLICE).log 2>&1; \
$(call handoff_abstract_top,$(1),$(2)); \
for corner in SS FF; do \
  HANDOFF_STEP=netlist HANDOFF_LEVEL=$(SLICE) HANDOFF_CORNER=$$corner $(handoff_env) $(handoff_sta) \
    > $(2)/netlist_$(SLICE)_$$corner.log 2>&1; \
done; \
for corner in $(CORNERS); do \
  for level in $(SLICE) $(TOP); do \
    for step in link view; do \
      HANDOFF_STEP=$$step HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner $(handoff_env) $(handoff_sta) \
        > $(2)/$${step}_$${level}_$$corner.log 2>&1; \
    done; \
  done; \
done; \
timeout $(HANDOFF_TIMEOUT) $(GDS_RUN) $(OWN)/handoff_gds.py -rd gds=$(1)/$(TOP)/$(TOP).gds \
  -rd top_def=$(HANDOFF_TOP_DEF) -rd slice_def=$(HANDOFF_SLICE_DEF) \
  -rd lefs="$(1)/$(SLICE)/$(SLICE).lef $(SRAM_LEFS)" -rd memories="$(SRAM_MACROS)" -rd out=$(2)/gds_$(TOP).txt \
  > $(2)/gds_$(TOP).log 2>&1; \
true
endef

# Result files that every run must leave, each ending in its DONE line
HANDOFF_RESULTS = $(foreach level,$(SLICE) $(TOP),abstract_$(level)) \
                  $(foreach corner,SS FF,netlist_$(SLICE)_$(corner)) \
                  $(foreach corner,$(CORNERS),$(foreach level,$(SLICE) $(TOP),link_$(level)_$(corner) view_$(level)_$(corner))) \
                  gds_$(TOP)

# Prints every result and the verdict, and fails unless it is PASS.
# $(call handoff_verdict,OUT)
define handoff_verdict
@cd $(1); verdict=PASS; \
for name in $(HANDOFF_RESULTS); do \
  if [ -f $$name.txt ]; then grep -v DONE $$name.txt; fi; \
  grep -q DONE $$name.txt 2>/dev/null || { echo "FAIL   $$name did not finish (see $(1)/$$name.log)"; verdict=FAIL; }; \
  ! grep -q '^FAIL' $$name.txt 2>/dev/null || verdict=FAIL; \
done; \
echo "HANDOFF $$verdict"; test $$verdict = PASS
endef

# ============================================================================
# Views of make handoff
# ============================================================================

own-handoff:
	@for level in $(SLICE) $(TOP); do \
	  test -f $(HANDOFF_VIEWS)/$$level/SHA256SUMS || { echo "handoff: no views in $(HANDOFF_VIEWS)/$$level, run make handoff"; exit 1; }; \
	done
	@$(call handoff_sessions,$(abspath $(HANDOFF_VIEWS)),$(HANDOFF_CHECKS)/views)
	$(call handoff_verdict,$(HANDOFF_CHECKS)/views)

# ============================================================================
# Faulty copy
# ============================================================================

# A copy of the views with five faults, each of which one part must report:
# the slice's SS view cut in half, its FF view holding the SS figures (the
# slow clock-to-output in the fast view), the top's abstract 4 um too low,
# driving cells of a library that no corner has in the top's constraints,
# and the slice's GDS in place of the top's. The other files are links.
# A sixth fault, the top's abstract obstructed over the keep-out, needs a
# second copy of that file, which the top's abstract session reads alone.
HANDOFF_FAULT = $(HANDOFF_CHECKS)/fault
HANDOFF_KEEPOUT_FAULT = $(HANDOFF_FAULT)/keepout
HANDOFF_FAULT_KEYS = outline.$(TOP) read.$(SLICE)_SS accuracy.FF sdc.$(TOP)_func_TT \
                     gds.top_cell gds.outline gds.top_placements gds.slices

own-handoff-fault:
	@for level in $(SLICE) $(TOP); do \
	  test -f $(HANDOFF_VIEWS)/$$level/SHA256SUMS || { echo "handoff: no views in $(HANDOFF_VIEWS)/$$level, run make handoff"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)/views/$(SLICE) $(HANDOFF_FAULT)/views/$(TOP)
	@for level in $(SLICE) $(TOP); do ln -s $(abspath $(HANDOFF_VIEWS))/$$level/* $(HANDOFF_FAULT)/views/$$level/; done
	@cd $(HANDOFF_FAULT)/views/$(SLICE) && rm $(SLICE)_SS.lib $(SLICE)_FF.lib && \
	  head -c $$(( $$(stat -c %s $(abspath $(HANDOFF_VIEWS))/$(SLICE)/$(SLICE)_SS.lib) / 2 )) \
	    $(abspath $(HANDOFF_VIEWS))/$(SLICE)/$(SLICE)_SS.lib > $(SLICE)_SS.lib && \
	  sed 's/^library ($(SLICE)_SS)/library ($(SLICE)_FF)/' $(abspath $(HANDOFF_VIEWS))/$(SLICE)/$(SLICE)_SS.lib > $(SLICE)_FF.lib
	@cd $(HANDOFF_FAULT)/views/$(TOP) && rm $(TOP).lef $(TOP).gds $(TOP)_func.sdc && \
	  ln -s $(abspath $(HANDOFF_VIEWS))/$(SLICE)/$(SLICE).gds $(TOP).gds && \
	  sed 's/^set_driving_cell /set_driving_cell -library $(TOP)_no_such_library /' \
	    $(abspath $(HANDOFF_VIEWS))/$(TOP)/$(TOP)_func.sdc > $(TOP)_func.sdc && \
	  awk '/^MACRO $(TOP)/ { inside = 1 } inside && $$1 == "SIZE" && !done { $$4 = sprintf("%.3f", $$4 - 4); $$0 = "  " $$0; done = 1 } { print }' \
	    $(abspath $(HANDOFF_VIEWS))/$(TOP)/$(TOP).lef > $(TOP).lef
	@grep -q '^library ($(SLICE)_FF)' $(HANDOFF_FAULT)/views/$(SLICE)/$(SLICE)_FF.lib || { echo "handoff: the FF fault was not made"; exit 1; }
	@$(call handoff_sessions,$(abspath $(HANDOFF_FAULT)/views),$(HANDOFF_FAULT)/run)
	@if $(MAKE) --no-print-directory handoff-verdict HANDOFF_RUN=$(HANDOFF_FAULT)/run > $(HANDOFF_FAULT)/verdict.txt 2>&1; then \
	  cat $(HANDOFF_FAULT)/verdict.txt; echo "hand-off check passed the faulty views"; exit 1; \
	fi
	@cat $(HANDOFF_FAULT)/verdict.txt
	@for key in $(HANDOFF_FAULT_KEYS); do \
	  grep -q "^FAIL   $$key " $(HANDOFF_FAULT)/verdict.txt || { echo "hand-off check did not report $$key"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_KEEPOUT_FAULT)/views/$(SLICE) $(HANDOFF_KEEPOUT_FAULT)/views/$(TOP) $(HANDOFF_KEEPOUT_FAULT)/run
	@ln -s $(abspath $(HANDOFF_VIEWS))/$(SLICE)/$(SLICE).lef $(HANDOFF_KEEPOUT_FAULT)/views/$(SLICE)/
	@awk -f $(OWN)/faults/abstract_keepout_closed.awk $(abspath $(HANDOFF_VIEWS))/$(TOP)/$(TOP).lef \
	  > $(HANDOFF_KEEPOUT_FAULT)/views/$(TOP)/$(TOP).lef
	@$(call handoff_abstract_top,$(abspath $(HANDOFF_KEEPOUT_FAULT)/views),$(HANDOFF_KEEPOUT_FAULT)/run); true
	@result=$(HANDOFF_KEEPOUT_FAULT)/run/abstract_$(TOP).txt; \
	grep -q DONE $$result 2>/dev/null || { echo "FAIL   abstract_$(TOP) did not finish (see $(HANDOFF_KEEPOUT_FAULT)/run)"; exit 1; }; \
	grep '^FAIL' $$result; \
	grep -q "^FAIL   keepout.$(TOP) " $$result || { echo "hand-off check did not report keepout.$(TOP)"; exit 1; }
	@echo "hand-off check failed on each of the six faulty views, as it must"

handoff-verdict:
	$(call handoff_verdict,$(HANDOFF_RUN))

.PHONY: own-handoff own-handoff-fault handoff-verdict

# ---- Clock crossings on the views -------------------------------------------
# The slack between clk and lite_clk at SS and FF, from which the integration
# notes give the skew that the SoC may leave between the two clock pins.
handoff-crossings: handoff
	@mkdir -p $(HANDOFF_CHECKS)
	@for corner in SS FF; do \
	  CROSS_CORNER=$$corner HANDOFF_VIEWS=$(HANDOFF_VIEWS) timeout $(HANDOFF_TIMEOUT) $(STA) -no_init -exit \
	    $(OWN)/handoff_crossings.tcl > $(HANDOFF_CHECKS)/crossings_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECKS)/crossings_$$corner.log; exit 1; }; \
	  grep '^CROSS' $(HANDOFF_CHECKS)/crossings_$$corner.log; \
	done

.PHONY: handoff-crossings
