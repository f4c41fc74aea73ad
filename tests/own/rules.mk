# ============================================================================
# rules.mk : make rules of the project's own checks
# ============================================================================

BUILD        ?= build
PYTHON       ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECKS        = $(BUILD)/checks
OWN           = tests/own

# ---- Simulator command line -------------------------------------------------
# These belong in tools/tools.mk. The definitions here stand in until it
# has them, and go once it does.
ifndef SIM_RUN
SIM_RUN       = $(SIMULATOR) sim --seed 1 --threads 4
SIM_TOP       = --top
SIM_NETLIST   = -nospecify
endif

# ---- Sources ----------------------------------------------------------------
# OWN_SOURCE=rtl simulates the RTL, OWN_SOURCE=netlist the two netlists below
# with the kit's cell models, for example
#   make own-latency OWN_SOURCE=netlist OWN_TOP_NETLIST=... OWN_SLICE_NETLIST=...
OWN_SOURCE        ?= rtl
OWN_TOP_NETLIST   ?= $(BUILD)/lapis_dpu/final.v
OWN_SLICE_NETLIST ?= $(BUILD)/dpu_slice/final.v
OWN_CASE          ?= tests/cases/frame_32x32

MACRO_MODELS  = tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_128x64.sv
CELL_MODELS   = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
SOURCE_DIR    = $(CHECKS)/$(OWN_SOURCE)

# File lists, written one word a line: $(call rtl_list,RTL_FOLDER)
rtl_list     = $(1)/dpu_pkg.sv $(1)/dpu_slice_pkg.sv -y $(1) -y tb/macros +libext+.sv +incdir+$(1)
netlist_list = rtl/dpu_pkg.sv $(addprefix -v ,$(CELL_MODELS) $(CHECKS)/cells/cells_L.v \
               $(CHECKS)/cells/cells_SL.v $(MACRO_MODELS)) $(1)

# $(call own_sim,FILE_LIST,TOP,LOG,PLUSARGS)
own_sim = $(SIM_RUN) $(if $(filter netlist,$(OWN_SOURCE)),$(SIM_NETLIST)) -f $(1) $(SIM_TOP) $(2) $(4) > $(3) 2>&1

# ============================================================================
# File lists
# ============================================================================

# The kit has models of its RVT cells only. The LVT and SLVT cells behave
# alike, so their models are the RVT ones under the other names.
$(CHECKS)/cells/cells_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@.$$$$ \
	  && mv -f $@.$$$$ $@ || { rm -f $@.$$$$; exit 1; }

$(CHECKS)/rtl/top.f $(CHECKS)/rtl/slice.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(call rtl_list,rtl) > $@

$(CHECKS)/netlist/top.f: FORCE $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	@mkdir -p $(@D)
	@test -f $(OWN_TOP_NETLIST) || { echo "missing netlist $(OWN_TOP_NETLIST)"; exit 1; }
	@test -f $(OWN_SLICE_NETLIST) || { echo "missing netlist $(OWN_SLICE_NETLIST)"; exit 1; }
	@printf '%s\n' $(call netlist_list,$(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST)) > $@

$(CHECKS)/netlist/slice.f: FORCE $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	@mkdir -p $(@D)
	@test -f $(OWN_SLICE_NETLIST) || { echo "missing netlist $(OWN_SLICE_NETLIST)"; exit 1; }
	@printf '%s\n' $(call netlist_list,$(OWN_SLICE_NETLIST)) > $@

# ============================================================================
# Four-state reset check
# ============================================================================

own-reset-x: $(SOURCE_DIR)/top.f $(SOURCE_DIR)/slice.f
	@echo "reset check on $(OWN_SOURCE)"
	@$(call own_sim,$(SOURCE_DIR)/top.f $(OWN)/reset_x_tb.sv,reset_x_tb,$(SOURCE_DIR)/reset_x_tb.log) || true
	@$(call own_sim,$(SOURCE_DIR)/slice.f $(OWN)/reset_x_slice_tb.sv,reset_x_slice_tb,$(SOURCE_DIR)/reset_x_slice_tb.log) || true
	@grep -h '^RESET-X' $(SOURCE_DIR)/reset_x_tb.log $(SOURCE_DIR)/reset_x_slice_tb.log
	@grep -q '^RESET-X PASS lapis_dpu' $(SOURCE_DIR)/reset_x_tb.log
	@grep -q '^RESET-X PASS dpu_slice' $(SOURCE_DIR)/reset_x_slice_tb.log

# The same benches on a copy of the RTL in which a counter of the read port
# and the write-back flags of the engine have lost their reset. Both benches
# must see an unknown output.
FAULT_DIR = $(CHECKS)/fault

own-reset-x-fault: FORCE
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	@cp -r rtl $(FAULT_DIR)/rtl
	patch -s -p1 -d $(FAULT_DIR) < $(OWN)/faults/reset_x_lost_reset.patch
	@printf '%s\n' $(call rtl_list,$(FAULT_DIR)/rtl) > $(FAULT_DIR)/rtl.f
	@$(call own_sim,$(FAULT_DIR)/rtl.f $(OWN)/reset_x_tb.sv,reset_x_tb,$(FAULT_DIR)/reset_x_tb.log) || true
	@$(call own_sim,$(FAULT_DIR)/rtl.f $(OWN)/reset_x_slice_tb.sv,reset_x_slice_tb,$(FAULT_DIR)/reset_x_slice_tb.log) || true
	@grep -h '^RESET-X' $(FAULT_DIR)/reset_x_tb.log $(FAULT_DIR)/reset_x_slice_tb.log | head -20
	@for bench in reset_x_tb reset_x_slice_tb; do \
	  log=$(FAULT_DIR)/$$bench.log; \
	  if grep -q '^RESET-X checked' $$log && grep -q '^RESET-X FAIL [a-z_]* is ' $$log \
	     && ! grep -q '^RESET-X PASS' $$log; then \
	    echo "$$bench failed on the faulty RTL, as it must"; \
	  else \
	    echo "$$bench did not find the lost reset (see $$log)"; exit 1; \
	  fi; \
	done

# ============================================================================
# Farthest-bank latency
# ============================================================================

own-latency: $(SOURCE_DIR)/top.f
	@echo "latency check on $(OWN_SOURCE)"
	@$(call own_sim,$(SOURCE_DIR)/top.f $(OWN)/latency_tb.sv,latency_tb,$(SOURCE_DIR)/latency_tb.log,+case=$(OWN_CASE)) || true
	@grep '^LATENCY\|^engine\|^ *[0-7] ' $(SOURCE_DIR)/latency_tb.log
	@grep -q '^LATENCY PASS' $(SOURCE_DIR)/latency_tb.log

# The bench expects 11 stages: every pair must then be reported.
own-latency-fault: $(SOURCE_DIR)/top.f
	@$(call own_sim,$(SOURCE_DIR)/top.f $(OWN)/latency_tb.sv,latency_tb,$(SOURCE_DIR)/latency_fault.log,+case=$(OWN_CASE) +expect_latency=11) || true
	@grep '^LATENCY\|^engine\|^ *[0-7] ' $(SOURCE_DIR)/latency_fault.log
	@if grep -q 'reads paired' $(SOURCE_DIR)/latency_fault.log && grep -q 'LATENCY FAIL' $(SOURCE_DIR)/latency_fault.log \
	    && ! grep -q '^LATENCY PASS' $(SOURCE_DIR)/latency_fault.log; then \
	  echo "latency check failed on the wrong expectation, as it must"; \
	else \
	  echo "latency check passed a wrong expectation"; exit 1; \
	fi

# ============================================================================
# SLVT share
# ============================================================================

# The slice alone, then the whole design with the slice counted in all eight
# placements.
own-slvt:
	$(PYTHON) scripts/slvt_share.py $(OWN_SLICE_NETLIST)
	$(PYTHON) scripts/slvt_share.py $(OWN_TOP_NETLIST) $(OWN_SLICE_NETLIST)

# Hand-written netlists at 40% SLVT (must fail) and 10% (must pass)
own-slvt-fault:
	@if $(PYTHON) scripts/slvt_share.py tests/cases/slvt_share_40.v; then \
	  echo "SLVT check passed a netlist at 40%"; exit 1; \
	else \
	  test $$? -eq 1 && echo "SLVT check failed the netlist at 40%, as it must"; \
	fi
	$(PYTHON) scripts/slvt_share.py tests/cases/slvt_share_10.v

.PHONY: own-reset-x own-reset-x-fault own-latency own-latency-fault own-slvt own-slvt-fault FORCE
FORCE:
