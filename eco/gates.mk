# ============================================================================
# gates.mk : planted faults of ECO 3's timing gates
# ============================================================================
# Included by the Makefile after eco/response.mk. ECO 3's stage again on
# release 1.4's top, beside the ECO'd slice, with the slice's timing views
# made wrong: every clock-to-output arc of map_data is 700 ps slower in the
# SS view and 400 ps faster in the FF view. The top's registers behind those
# outputs then miss setup at SS and hold at FF, and both gates must fail.
ECO3_TIMING_FAULT = $(ECO3_GATES)/timing
ECO3_FAULT_PINS   = ^map_data\[

eco3-gates-timing-fault: $(ECO3_TOP)/synth.v $(ECO3_SLICE_VIEWS) | $(ECO2_TOP)/final.odb
	@mkdir -p $(ECO3_TIMING_FAULT)/$(TOP)
	@ln -sfn $(abspath $(ECO_SLICE)) $(ECO3_TIMING_FAULT)/$(SLICE)
	$(PYTHON) scripts/liberty_delay.py --pins '$(ECO3_FAULT_PINS)' --delta 700 \
	  $(ECO3_TOP)/$(SLICE)_layout_SS.lib $(ECO3_TIMING_FAULT)/$(TOP)/$(SLICE)_layout_SS.lib
	$(PYTHON) scripts/liberty_delay.py --pins '$(ECO3_FAULT_PINS)' --delta -400 \
	  $(ECO3_TOP)/$(SLICE)_layout_FF.lib $(ECO3_TIMING_FAULT)/$(TOP)/$(SLICE)_layout_FF.lib
	@if BUILD_DIR=$(abspath $(ECO3_TIMING_FAULT)) FLOW_DIR=$(CURDIR)/flow \
	    ECO_START_DB=$(abspath $(ECO2_TOP)/final.odb) ECO_START_DIR=$(abspath $(ECO2_TOP)) \
	    ECO_NETLIST=$(abspath $(ECO3_TOP)/synth.v) \
	    $(PNR_RUN) $(PNR_LOG) $(ECO3_GATES)/timing.log flow/$(TOP)/eco_response.tcl > /dev/null; then \
	  echo "eco3 gates: timing passed, but must fail"; exit 1; \
	fi
	@for gate in 'setup at SS' 'hold at FF'; do \
	  grep -q "^eco gate: $$gate" $(ECO3_GATES)/timing.log || { echo "eco3 gates: timing did not fail on '$$gate'"; exit 1; }; \
	done
	@echo "eco3 gates: timing failed, as it must:"; grep '^eco gate' $(ECO3_GATES)/timing.log

.PHONY: eco3-gates-timing-fault
