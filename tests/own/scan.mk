# ============================================================================
# scan.mk : scan shift simulation of the routed slice and top
# ============================================================================
# Included after rules.mk, whose cell model copies and file lists it uses.

SCAN_NETLIST ?= $(BUILD)/dpu_slice/final.v
SCAN_DIR      = $(CHECKS)/scan
SCAN_CHAINS   = $(PYTHON) $(OWN)/scan_chains.py
SCAN_FAULT    = 2

SCAN_TOP_NETLIST ?= $(BUILD)/lapis_dpu/final.v
SCAN_TOP_DIR      = $(CHECKS)/scan_top
SCAN_TOP_FAULT    = 5

# $(call scan_sim,NETLIST,RUN_DIR,PLUSARGS)
define scan_sim
@printf '%s\n' $(call netlist_list,$(1)) $(OWN)/scan_shift_tb.sv > $(2)/files.f
$(SIM_RUN) $(SIM_NETLIST) -f $(2)/files.f $(SIM_TOP) scan_shift_tb $(3) > $(2)/scan_shift_tb.log 2>&1 || true
@grep '^SCAN chain' $(2)/scan_shift_tb.log | head -24
@grep -h 'SCAN \(PASS\|FAIL\) dpu_slice' $(2)/scan_shift_tb.log || echo "no verdict in $(2)/scan_shift_tb.log"
endef

# ---- Shift through every chain ----------------------------------------------
# Each chain's length and polarity are counted from the netlist, then the
# simulator shifts a random pattern through all four chains with scan_en and
# test_mode high.
own-scan-slice: $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	@test -f $(SCAN_NETLIST) || { echo "missing netlist $(SCAN_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_DIR)/good
	@mkdir -p $(SCAN_DIR)/good
	$(SCAN_CHAINS) $(SCAN_NETLIST) > $(SCAN_DIR)/good/plusargs
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/good,$$(cat $(SCAN_DIR)/good/plusargs))
	@grep -q '^SCAN PASS dpu_slice' $(SCAN_DIR)/good/scan_shift_tb.log

# ---- Broken link ------------------------------------------------------------
# A copy of the netlist has the SI of one flop in the middle of a chain tied
# low. The bench, given the lengths of the intact netlist, must fail on that
# chain and pass the others.
own-scan-slice-fault: $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	@test -f $(SCAN_NETLIST) || { echo "missing netlist $(SCAN_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_DIR)/fault
	@mkdir -p $(SCAN_DIR)/fault
	$(SCAN_CHAINS) $(SCAN_NETLIST) --break $(SCAN_FAULT) --copy $(SCAN_DIR)/fault/final.v > $(SCAN_DIR)/fault/plusargs
	$(call scan_sim,$(SCAN_DIR)/fault/final.v,$(SCAN_DIR)/fault,$$(cat $(SCAN_DIR)/fault/plusargs))
	@log=$(SCAN_DIR)/fault/scan_shift_tb.log; \
	if grep -q '^SCAN FAIL chain $(SCAN_FAULT) ' $$log && ! grep -q '^SCAN FAIL chain [^$(SCAN_FAULT)] ' $$log \
	   && grep -q 'SCAN FAIL dpu_slice' $$log && ! grep -q '^SCAN PASS' $$log; then \
	  echo "scan check failed on the broken chain $(SCAN_FAULT), as it must"; \
	else \
	  echo "scan check did not find the broken chain $(SCAN_FAULT) (see $$log)"; exit 1; \
	fi

# ============================================================================
# Top
# ============================================================================

# $(call scan_top_sim,TOP_NETLIST,RUN_DIR,PLUSARGS)
define scan_top_sim
@printf '%s\n' $(call netlist_list,$(SCAN_NETLIST) $(1)) $(OWN)/scan_top_tb.sv > $(2)/files.f
$(SIM_RUN) $(SIM_NETLIST) -f $(2)/files.f $(SIM_TOP) scan_top_tb $(3) > $(2)/scan_top_tb.log 2>&1 || true
@grep '^SCAN chain' $(2)/scan_top_tb.log | tail -9
@grep -h 'SCAN \(PASS\|FAIL\) lapis_dpu' $(2)/scan_top_tb.log || echo "no verdict in $(2)/scan_top_tb.log"
endef

scan_top_inputs = @for netlist in $(SCAN_NETLIST) $(SCAN_TOP_NETLIST); do \
	  test -f $$netlist || { echo "missing netlist $$netlist"; exit 1; }; \
	done

# ---- Shift through every chain ----------------------------------------------
# The top's nine chains are traced through the slice netlist placed in each
# slice instance, and the simulator shifts a random pattern through all of
# them with both clocks at the shift period.
own-scan-top: $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	$(scan_top_inputs)
	@rm -rf $(SCAN_TOP_DIR)/good
	@mkdir -p $(SCAN_TOP_DIR)/good
	$(SCAN_CHAINS) $(SCAN_TOP_NETLIST) --block $(SCAN_NETLIST) > $(SCAN_TOP_DIR)/good/plusargs
	$(call scan_top_sim,$(SCAN_TOP_NETLIST),$(SCAN_TOP_DIR)/good,$$(cat $(SCAN_TOP_DIR)/good/plusargs))
	@grep -q '^SCAN PASS lapis_dpu' $(SCAN_TOP_DIR)/good/scan_top_tb.log

# ---- Broken link ------------------------------------------------------------
# A copy of the top netlist has the SI of the middle top flop of one chain
# tied low. Given the lengths of the intact netlists, the bench must fail on
# that chain alone.
own-scan-top-fault: $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	$(scan_top_inputs)
	@rm -rf $(SCAN_TOP_DIR)/fault
	@mkdir -p $(SCAN_TOP_DIR)/fault
	$(SCAN_CHAINS) $(SCAN_TOP_NETLIST) --block $(SCAN_NETLIST) --break $(SCAN_TOP_FAULT) \
	  --copy $(SCAN_TOP_DIR)/fault/final.v > $(SCAN_TOP_DIR)/fault/plusargs
	$(call scan_top_sim,$(SCAN_TOP_DIR)/fault/final.v,$(SCAN_TOP_DIR)/fault,$$(cat $(SCAN_TOP_DIR)/fault/plusargs))
	@log=$(SCAN_TOP_DIR)/fault/scan_top_tb.log; \
	others=$$(grep '^SCAN FAIL chain ' $$log | grep -vc '^SCAN FAIL chain $(SCAN_TOP_FAULT) '); \
	if grep -q '^SCAN FAIL chain $(SCAN_TOP_FAULT) ' $$log && [ "$$others" -eq 0 ] \
	   && grep -q 'SCAN FAIL lapis_dpu' $$log && ! grep -q '^SCAN PASS' $$log; then \
	  echo "scan check failed on the broken chain $(SCAN_TOP_FAULT) alone, as it must"; \
	else \
	  echo "scan check did not find the broken chain $(SCAN_TOP_FAULT) alone (see $$log)"; exit 1; \
	fi

.PHONY: own-scan-slice own-scan-slice-fault own-scan-top own-scan-top-fault
