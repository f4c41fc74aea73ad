# ============================================================================
# equiv.mk : equivalence of each level's netlist against its RTL
# ============================================================================
# Included after the level rules of the Makefile, since the prerequisites
# below name their netlists.
#
# make equiv-slice [NETLIST=...]       slice netlist against the RTL (synthesized by default)
# make equiv-top [NETLIST=...]         top netlist, the slice as a black box
# make equiv-fault [NETLIST=...]       the slice check on a copy with one swapped gate input must fail
# make equiv-eco-slice [NETLIST=...]   ECO 1's slice against the patched sources
# make equiv-eco3-top [NETLIST=...]    ECO 3's top against its patched sources, ECO 1's slice as a black box
# make equiv-eco-slice-fault, equiv-eco3-top-fault
#                                      the same on a copy with one gate input on a wrong net must fail

EQUIV_CHECK    = tools/equiv/check.sh
EQUIV_REWIRE   = tools/equiv/rewire_pin.py
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

# Scan outputs are tied low in the RTL and driven by the chains in layout,
# so they are compared by the scan simulation, not here.
EQUIV_COMMON = SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) LIB_FILES="$(LIB_FILES_SS)" \
               CONSTANTS="scan_en test_mode" REMOVE_PORTS=scan_out \
               THREADS=$(EQUIV_THREADS) BUDGET_S=$(EQUIV_BUDGET)
EQUIV_ENV    = $(EQUIV_COMMON) LIBRARY_DIRS=rtl INCLUDE_DIRS=rtl

# A fault check passes on exit 1 with the verdict line alone: a difference.
# Exit 2 (no answer) or a check that could not run fails it.
# $(call equiv_fault,ENVIRONMENT,WORK_DIR)
define equiv_fault
@mkdir -p $(2)
@status=0; $(1) WORK_DIR=$(2) $(EQUIV_CHECK) > $(2)/check.out 2>&1 || status=$$?; \
cat $(2)/check.out; \
if [ $$status -eq 0 ]; then echo "equivalence check passed a faulty netlist"; exit 1; \
elif [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(2)/check.out; then \
  echo "equivalence check gave no verdict on the faulty netlist"; exit 1; \
else echo "equivalence check found the fault, as it must"; fi
endef

# ---- Slice ------------------------------------------------------------------
EQUIV_SLICE_SYNTH  ?= $(B_SLICE)/synth.v
EQUIV_SLICE_NETLIST = $(or $(NETLIST),$(EQUIV_SLICE_SYNTH))
EQUIV_SLICE_STAGES ?= $(B_SLICE)/reports/stages
EQUIV_SLICE_ENV = $(EQUIV_ENV) DESIGN=$(SLICE) RTL_FILES="$(SLICE_RTL)" \
                  MACRO_LIB_FILES="$(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib" \
                  BLACKBOXES="fakeram_256x128 fakeregfile_128x64" CLOCKS=clk \
                  STAGES=$(EQUIV_SLICE_STAGES) NETLIST=$(EQUIV_SLICE_NETLIST)

equiv-slice: $(EQUIV_SLICE_NETLIST)
	@$(EQUIV_SLICE_ENV) WORK_DIR=$(EQUIV_DIR)/$(SLICE) $(EQUIV_CHECK)

equiv-fault: $(EQUIV_SLICE_NETLIST)
	$(call equiv_fault,$(EQUIV_SLICE_ENV) FAULT=1,$(EQUIV_DIR)/$(SLICE)_fault)

# ---- Top --------------------------------------------------------------------
# The slice is proven at its own level and stands here as its timing view.
EQUIV_TOP_SYNTH    ?= $(B_TOP)/synth.v
EQUIV_TOP_NETLIST   = $(or $(NETLIST),$(EQUIV_TOP_SYNTH))
EQUIV_TOP_STAGES   ?= $(B_TOP)/reports/stages
EQUIV_SLICE_LIB    ?= $(B_SLICE)/$(SLICE)_SS.lib
EQUIV_TOP_ENV = $(EQUIV_ENV) DESIGN=$(TOP) RTL_FILES="$(TOP_RTL)" \
                MACRO_LIB_FILES="$(LIB_DIR)/fakeram7_128x64.lib $(EQUIV_SLICE_LIB)" \
                BLACKBOXES="fakeram7_128x64 $(SLICE)" CLOCKS="clk lite_clk" \
                STAGES=$(EQUIV_TOP_STAGES) NETLIST=$(EQUIV_TOP_NETLIST)

equiv-top: $(EQUIV_TOP_NETLIST)
	@$(EQUIV_TOP_ENV) WORK_DIR=$(EQUIV_DIR)/$(TOP) $(EQUIV_CHECK)

# ---- ECO 1's slice -------------------------------------------------------------
# The ECO'd netlist keeps release 1.2's logic and takes the changed cones
# from the patched synthesis, whose stages guide the search.
EQUIV_ECO_SLICE_NETLIST = $(or $(NETLIST),$(ECO_SLICE)/final.v)
EQUIV_ECO_SLICE_STAGES ?= $(ECO_SLICE)/reports/stages
EQUIV_ECO_SLICE_ENV = $(EQUIV_COMMON) DESIGN=$(SLICE) RTL_FILES="$(ECO_SLICE_RTL)" \
                      LIBRARY_DIRS=$(ECO_SRC)/rtl INCLUDE_DIRS=$(ECO_SRC)/rtl \
                      MACRO_LIB_FILES="$(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib" \
                      BLACKBOXES="fakeram_256x128 fakeregfile_128x64" CLOCKS=clk \
                      STAGES=$(EQUIV_ECO_SLICE_STAGES)

equiv-eco-slice: $(EQUIV_ECO_SLICE_NETLIST) $(ECO_DIR)/src.stamp
	@$(EQUIV_ECO_SLICE_ENV) NETLIST=$(EQUIV_ECO_SLICE_NETLIST) WORK_DIR=$(EQUIV_DIR)/$(SLICE)_eco $(EQUIV_CHECK)

# One input of the gate that drives the first u_map.m2_mag register is put
# on another m2_mag register's output.
equiv-eco-slice-fault: $(EQUIV_ECO_SLICE_NETLIST) $(ECO_DIR)/src.stamp
	@mkdir -p $(EQUIV_DIR)/faults
	@$(PYTHON) $(EQUIV_REWIRE) --register 'u_map\.m2_mag\[' $(EQUIV_ECO_SLICE_NETLIST) $(EQUIV_DIR)/faults/$(SLICE)_eco.v
	$(call equiv_fault,$(EQUIV_ECO_SLICE_ENV) NETLIST=$(EQUIV_DIR)/faults/$(SLICE)_eco.v,$(EQUIV_DIR)/$(SLICE)_eco_fault)

# ---- ECO 3's top ----------------------------------------------------------------
# The top's sources with ECO 1's and ECO 3's patches, and ECO 1's slice as
# the black box
EQUIV_ECO3_TOP_NETLIST = $(or $(NETLIST),$(ECO3_TOP)/final.v)
EQUIV_ECO3_TOP_RTL    ?= $(ECO3_TOP_RTL)
EQUIV_ECO3_TOP_SRC    ?= $(ECO3_SRC)/rtl
EQUIV_ECO3_TOP_STAGES ?= $(ECO3_TOP)/reports/stages
EQUIV_ECO3_SLICE_LIB  ?= $(ECO_SLICE)/$(SLICE)_SS.lib
EQUIV_ECO3_TOP_ENV = $(EQUIV_COMMON) DESIGN=$(TOP) RTL_FILES="$(EQUIV_ECO3_TOP_RTL)" \
                     LIBRARY_DIRS=$(EQUIV_ECO3_TOP_SRC) INCLUDE_DIRS=$(EQUIV_ECO3_TOP_SRC) \
                     MACRO_LIB_FILES="$(LIB_DIR)/fakeram7_128x64.lib $(EQUIV_ECO3_SLICE_LIB)" \
                     BLACKBOXES="fakeram7_128x64 $(SLICE)" CLOCKS="clk lite_clk" \
                     STAGES=$(EQUIV_ECO3_TOP_STAGES)

equiv-eco3-top: $(EQUIV_ECO3_TOP_NETLIST) $(ECO3_DIR)/src.stamp $(ECO_SLICE)/views.stamp
	@$(EQUIV_ECO3_TOP_ENV) NETLIST=$(EQUIV_ECO3_TOP_NETLIST) WORK_DIR=$(EQUIV_DIR)/$(TOP)_eco3 $(EQUIV_CHECK)

# One input of the gate that drives the first u_regs.axil_bresp register is
# put on the other bit's output.
equiv-eco3-top-fault: $(EQUIV_ECO3_TOP_NETLIST) $(ECO3_DIR)/src.stamp $(ECO_SLICE)/views.stamp
	@mkdir -p $(EQUIV_DIR)/faults
	@$(PYTHON) $(EQUIV_REWIRE) --register 'u_regs\.axil_bresp\[' $(EQUIV_ECO3_TOP_NETLIST) $(EQUIV_DIR)/faults/$(TOP)_eco3.v
	$(call equiv_fault,$(EQUIV_ECO3_TOP_ENV) NETLIST=$(EQUIV_DIR)/faults/$(TOP)_eco3.v,$(EQUIV_DIR)/$(TOP)_eco3_fault)

.PHONY: equiv-slice equiv-top equiv-fault equiv-eco-slice equiv-eco-slice-fault equiv-eco3-top equiv-eco3-top-fault
