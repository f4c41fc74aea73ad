# ============================================================================
# equiv.mk : equivalence of each level's netlist against its RTL
# ============================================================================
# Included after the level rules of the Makefile, since the prerequisites
# below name their netlists.
#
# make equiv-slice [NETLIST=...]   slice netlist against the RTL (synthesized by default)
# make equiv-top [NETLIST=...]     top netlist, the slice as a black box
# make equiv-fault [NETLIST=...]   the slice check on a copy with one swapped gate input must fail

EQUIV_CHECK    = tools/equiv/check.sh
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

# Scan outputs are tied low in the RTL and driven by the chains in layout,
# so they are compared by the scan simulation, not here.
EQUIV_ENV = SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) \
            LIB_FILES="$(LIB_FILES_SS)" LIBRARY_DIRS=rtl INCLUDE_DIRS=rtl \
            CONSTANTS="scan_en test_mode" REMOVE_PORTS=scan_out \
            THREADS=$(EQUIV_THREADS) BUDGET_S=$(EQUIV_BUDGET)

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
	@if $(EQUIV_SLICE_ENV) WORK_DIR=$(EQUIV_DIR)/$(SLICE)_fault FAULT=1 $(EQUIV_CHECK); \
	then echo "equivalence check passed a faulty netlist"; exit 1; \
	elif [ $$? -ne 1 ]; then echo "equivalence check gave no verdict on the faulty netlist"; exit 1; \
	else echo "equivalence check found the fault, as it must"; fi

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

.PHONY: equiv-slice equiv-top equiv-fault
