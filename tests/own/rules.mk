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
# The RTL bench's file list and runs
OWN_FILES         ?= tb/files.f
OWN_DESIGN        ?= design.json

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

# ============================================================================
# Random start state
# ============================================================================

# Every run of the top bench, as design.json lists them, with the registers
# and memories of lapis_dpu starting from random states: in the simulator
# once for each seed, and in Verilator, which sign-off uses, from all ones and
# from each seed. The bench holds the RTL's assertions off until rst_n has
# acted.
OWN_RANDOM_SEEDS ?= 1 2 3
RANDOM_DIR        = $(CHECKS)/random_start
RANDOM_BENCH      = $(RANDOM_DIR)/verilator/bench
RANDOM_SOURCES    = $(filter-out +%,$(shell cat $(OWN_FILES))) \
                    $(wildcard $(patsubst +incdir+%,%/tb/top/*.svh,$(filter +incdir+%,$(shell cat $(OWN_FILES)))))
RANDOM_VERILATOR  = verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                    -Wno-fatal -Wno-lint -Wno-style -j 4

$(RANDOM_DIR)/runs.txt: $(OWN_DESIGN)
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

$(RANDOM_BENCH): $(RANDOM_SOURCES)
	@mkdir -p $(@D)
	@$(RANDOM_VERILATOR) --Mdir $(@D) --top-module lapis_dpu_tb -o bench -f $(OWN_FILES) > $(RANDOM_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(RANDOM_DIR)/verilator.log; echo "Verilator build failed"; exit 1; }

# $(call random_judge,LOG,LABEL) appends PASS or FAIL to the results: a run
# passes on exit 0 with BENCH PASS and no BENCH FAIL.
random_judge = if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then \
	         echo "PASS $(2)"; else echo "FAIL $(2) (see $(1))"; fi | tee -a $(RANDOM_DIR)/results.txt

own-random-start: $(RANDOM_DIR)/runs.txt $(RANDOM_BENCH)
	@rm -f $(RANDOM_DIR)/results.txt
	@while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  for seed in $(OWN_RANDOM_SEEDS); do \
	    log=$(RANDOM_DIR)/sim_$${name}_$$seed.log; \
	    $(SIM_RUN) -f $(OWN_FILES) $(SIM_TOP) lapis_dpu_tb $(call SIM_RANDOM_START,$$seed,lapis_dpu) $$run \
	      > $$log 2>&1 < /dev/null; status=$$?; \
	    $(call random_judge,$$log,simulator random $$seed $$name); \
	  done; \
	  log=$(RANDOM_DIR)/verilator_$${name}_ones.log; \
	  $(RANDOM_BENCH) +verilator+rand+reset+1 $$run > $$log 2>&1 < /dev/null; status=$$?; \
	  $(call random_judge,$$log,Verilator ones $$name); \
	  for seed in $(OWN_RANDOM_SEEDS); do \
	    log=$(RANDOM_DIR)/verilator_$${name}_$$seed.log; \
	    $(RANDOM_BENCH) +verilator+rand+reset+2 +verilator+seed+$$seed $$run > $$log 2>&1 < /dev/null; status=$$?; \
	    $(call random_judge,$$log,Verilator random $$seed $$name); \
	  done; \
	done < $(RANDOM_DIR)/runs.txt
	@passed=$$(grep -c '^PASS' $(RANDOM_DIR)/results.txt || true); \
	 failed=$$(grep -c '^FAIL' $(RANDOM_DIR)/results.txt || true); \
	 echo "random start: $$passed runs passed, $$failed failed"; \
	 test "$$passed" -gt 0 && test "$$failed" -eq 0

# The workload with +assert_from_start, which leaves the RTL's assertions on
# from time 0: every seed in the simulator and the all-ones start in
# Verilator must fire one of them.
RANDOM_MESSAGES = xbar hub:|map unit:|read port:

own-random-start-fault: $(RANDOM_BENCH)
	@mkdir -p $(RANDOM_DIR)
	@fired=0; missed=0; \
	for seed in $(OWN_RANDOM_SEEDS); do \
	  log=$(RANDOM_DIR)/fault_sim_$$seed.log; \
	  $(SIM_RUN) -f $(OWN_FILES) $(SIM_TOP) lapis_dpu_tb $(call SIM_RANDOM_START,$$seed,lapis_dpu) \
	    +test=workload +assert_from_start > $$log 2>&1 < /dev/null; status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq '$(RANDOM_MESSAGES)' $$log; then \
	    echo "simulator random $$seed: $$(grep -Eo '($(RANDOM_MESSAGES)).*' $$log | head -1)"; fired=$$((fired + 1)); \
	  else echo "simulator random $$seed: no RTL assertion fired (see $$log)"; missed=$$((missed + 1)); fi; \
	done; \
	log=$(RANDOM_DIR)/fault_verilator_ones.log; \
	$(RANDOM_BENCH) +verilator+rand+reset+1 +test=workload +assert_from_start > $$log 2>&1 < /dev/null; status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq '$(RANDOM_MESSAGES)' $$log; then \
	  echo "Verilator ones: $$(grep -Eo '($(RANDOM_MESSAGES)).*' $$log | head -1)"; fired=$$((fired + 1)); \
	else echo "Verilator ones: no RTL assertion fired (see $$log)"; missed=$$((missed + 1)); fi; \
	if [ $$missed -eq 0 ] && [ $$fired -gt 0 ]; then \
	  echo "random starts fired the RTL's assertions with the hold-off left out, as they must"; \
	else echo "$$missed random starts fired no RTL assertion with the hold-off left out"; exit 1; fi

.PHONY: own-reset-x own-reset-x-fault own-latency own-latency-fault own-slvt own-slvt-fault
.PHONY: own-random-start own-random-start-fault FORCE
FORCE:
