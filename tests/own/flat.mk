# ============================================================================
# flat.mk : flat timing across both levels and slice budgets
# ============================================================================
# Included after rules.mk. Every session times one mode at one corner, on
# copies of the routed netlists and parasitics under build/flat/inputs/.

FLAT_DIR        = $(BUILD)/flat
FLAT_TOP_DIR   ?= $(BUILD)/lapis_dpu
FLAT_SLICE_DIR ?= $(BUILD)/dpu_slice
FLAT_PENDING   ?= signoff/pending
FLAT_MODES     ?= func shift
FLAT_CORNERS    = SS FF
FLAT_BUDGETS   ?= flow/dpu_slice/func.sdc
FLAT_SCRIPT     = $(OWN)/flat_timing.tcl
FLAT_INPUTS     = $(FLAT_DIR)/inputs
# Seconds to wait for a level whose route is still writing its files
FLAT_WAIT      ?= 1800
# Clock balance limits (ps)
FLAT_BALANCE_LIMIT ?= 5
FLAT_LITE_LIMIT    ?= 10
FLAT_CHIRP_LIMIT   ?= 10

# ---- Inputs -----------------------------------------------------------------
# A level is complete once its netlist ends, and each SPEF, written after the
# netlist, ends with *END. The files are copied only then, and the copy is
# kept only if no file changed meanwhile, so that a level rebuilt during a
# session cannot mix two layouts.
FLAT_FILES   = final.v $(foreach corner,$(FLAT_CORNERS),final_$(corner).spef)
FLAT_SOURCES = $(addprefix $(FLAT_TOP_DIR)/,$(FLAT_FILES)) $(addprefix $(FLAT_SLICE_DIR)/,$(FLAT_FILES))

define flat_copy_inputs
@complete() { \
  for level in $(FLAT_TOP_DIR) $(FLAT_SLICE_DIR); do \
    tail -c 200 $$level/final.v 2>/dev/null | grep -q endmodule || return 1; \
    for corner in $(FLAT_CORNERS); do \
      spef=$$level/final_$$corner.spef; \
      test -s $$spef && ! test $$spef -ot $$level/final.v || return 1; \
      test "$$(tail -n 1 $$spef)" = "*END" || return 1; \
    done; \
  done; \
}; \
waited=0; \
while :; do \
  if complete; then \
    before=$$(stat -c '%n %s %y' $(FLAT_SOURCES)); \
    rm -rf $(FLAT_INPUTS); \
    mkdir -p $(FLAT_INPUTS)/top $(FLAT_INPUTS)/slice; \
    cp $(addprefix $(FLAT_TOP_DIR)/,$(FLAT_FILES)) $(FLAT_INPUTS)/top/; \
    cp $(addprefix $(FLAT_SLICE_DIR)/,$(FLAT_FILES)) $(FLAT_INPUTS)/slice/; \
    after=$$(stat -c '%n %s %y' $(FLAT_SOURCES)); \
    if [ "$$before" = "$$after" ] && complete; then echo "$$after" > $(FLAT_INPUTS)/files.txt; break; fi; \
  fi; \
  if [ $$waited -ge $(FLAT_WAIT) ]; then \
    echo "flat: $(FLAT_TOP_DIR) and $(FLAT_SLICE_DIR) have no complete routed netlist and SPEF after $$waited s"; \
    exit 1; \
  fi; \
  echo "flat: waiting for the routed files of $(FLAT_TOP_DIR) and $(FLAT_SLICE_DIR)"; \
  sleep 30; \
  waited=$$((waited + 30)); \
done
endef

# ---- One session ------------------------------------------------------------
# Shell text of one session, for a recipe line that may loop over modes and
# corners. $(call flat_session,MODE,CORNER,CHECKS,SDC,BUDGETS,PENDING,RUN_DIR)
flat_session = run=$(7); case $$run in /*) ;; *) run=$$PWD/$$run;; esac; \
  rm -rf $$run; mkdir -p $$run; start=$$(date +%s); \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS="$(3)" FLAT_SDC=$(4) FLAT_BUDGETS=$(5) FLAT_PENDING=$(6) FLAT_OUT=$$run \
  FLAT_BALANCE_LIMIT=$(FLAT_BALANCE_LIMIT) FLAT_LITE_LIMIT=$(FLAT_LITE_LIMIT) FLAT_CHIRP_LIMIT=$(FLAT_CHIRP_LIMIT) \
  FLAT_TOP_NETLIST=$(FLAT_INPUTS)/top/final.v FLAT_SLICE_NETLIST=$(FLAT_INPUTS)/slice/final.v \
  FLAT_TOP_SPEF=$(FLAT_INPUTS)/top/final_$(2).spef FLAT_SLICE_SPEF=$(FLAT_INPUTS)/slice/final_$(2).spef \
  $(PNR_RUN) $(PNR_LOG) $$run/session.log $(FLAT_SCRIPT) > $$run/session.out 2>&1 \
    || echo "flat: the $(1) $(2) session stopped, see $$run/session.log" >> $$run/summary.txt; \
  echo "$(1) $(2) session: $$(( $$(date +%s) - start )) s" >> $$run/summary.txt; \
  cat $$run/summary.txt; echo

# Every session's result.txt must hold the verdict line given.
# $(call flat_verdict,RUN_DIRS,VERDICT)
define flat_verdict
@grep -h '^LISTED' $(addsuffix /result.txt,$(1)) 2>/dev/null || true
@grep -h '^FAIL' $(addsuffix /result.txt,$(1)) 2>/dev/null || true
@for run in $(1); do \
  grep -q '^$(2) PASS' $$run/result.txt 2>/dev/null || { echo "$(2) FAIL ($$run)"; exit 1; }; \
done
@echo "$(2) PASS"
endef

# ============================================================================
# Flat timing
# ============================================================================

FLAT_TIMING_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)))

own-flat-timing:
	$(flat_copy_inputs)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,$$mode,$$corner,timing,flow/lapis_dpu/$$mode.sdc,,$(FLAT_PENDING),$(FLAT_DIR)/$${mode}_$$corner); \
	done; done
	@cat $(addsuffix /figures.txt,$(FLAT_TIMING_RUNS)) > $(FLAT_DIR)/figures.txt 2>/dev/null || true
	$(call flat_verdict,$(FLAT_TIMING_RUNS),FLAT-TIMING)

# The clock cut from 694 to 500 ps, read with no pending list: setup must
# fail at SS. Then the range-FFT inputs 60 ps later (340 ps), which the
# ports against the top's own reference register must fail.
FLAT_FAULT_DIR = $(FLAT_DIR)/fault

own-flat-timing-fault:
	$(flat_copy_inputs)
	@mkdir -p $(FLAT_FAULT_DIR)
	sed 's/-period 694 /-period 500 /' flow/lapis_dpu/func.sdc > $(FLAT_FAULT_DIR)/func_500ps.sdc
	@grep -q -- '-name clk .*-period 500 ' $(FLAT_FAULT_DIR)/func_500ps.sdc || { echo "flat: no 694 ps clock to cut in flow/lapis_dpu/func.sdc"; exit 1; }
	@$(call flat_session,func,SS,timing,$(FLAT_FAULT_DIR)/func_500ps.sdc,,,$(FLAT_FAULT_DIR)/timing_SS)
	@result=$(FLAT_FAULT_DIR)/timing_SS/result.txt; \
	if grep -q '^FAIL   own-flat-timing.setup_SS ' $$result && grep -q '^FLAT-TIMING FAIL' $$result; then \
	  echo "flat timing failed with the clock at 500 ps, as it must"; \
	else \
	  echo "flat timing did not fail with the clock at 500 ps (see $$result)"; exit 1; \
	fi
	sed 's/^\(set_input_delay .* -max \)280\( \[get_ports {rfft_\)/\1340\2/' flow/lapis_dpu/func.sdc > $(FLAT_FAULT_DIR)/func_rfft_340ps.sdc
	@grep -q -- '-max 340 \[get_ports {rfft_' $(FLAT_FAULT_DIR)/func_rfft_340ps.sdc || { echo "flat: no 280 ps range-FFT input delay in flow/lapis_dpu/func.sdc"; exit 1; }
	@$(call flat_session,func,SS,timing,$(FLAT_FAULT_DIR)/func_rfft_340ps.sdc,,,$(FLAT_FAULT_DIR)/ports_SS)
	@result=$(FLAT_FAULT_DIR)/ports_SS/result.txt; \
	if grep -q '^FAIL   own-flat-timing.ports_top_setup_SS ' $$result && grep -q '^FLAT-TIMING FAIL' $$result; then \
	  echo "flat port timing against the top's reference failed with the range-FFT inputs at 340 ps, as it must"; \
	else \
	  echo "flat port timing against the top's reference did not fail with the range-FFT inputs at 340 ps (see $$result)"; exit 1; \
	fi

# ============================================================================
# Slice budgets in every placement
# ============================================================================

FLAT_BUDGET_RUNS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/budgets_$(corner))

own-slice-budgets:
	$(flat_copy_inputs)
	@for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,func,$$corner,budgets,flow/lapis_dpu/func.sdc,$(FLAT_BUDGETS),$(FLAT_PENDING),$(FLAT_DIR)/budgets_$$corner); \
	done
	@cat $(addsuffix /figures.txt,$(FLAT_BUDGET_RUNS)) > $(FLAT_DIR)/budget_figures.txt 2>/dev/null || true
	$(call flat_verdict,$(FLAT_BUDGET_RUNS),SLICE-BUDGETS)

# A budget list with a 100 ps outside share, read with no pending list: the
# setup margin of every placement must fail.
own-slice-budgets-fault:
	$(flat_copy_inputs)
	@$(call flat_session,func,SS,budgets,flow/lapis_dpu/func.sdc,tests/cases/flat/slice_budgets_100ps.sdc,,$(FLAT_FAULT_DIR)/budgets_SS)
	@result=$(FLAT_FAULT_DIR)/budgets_SS/result.txt; \
	slices=$$(grep -c 'own-slice-budgets\.[^ ]*\.setup_SS ' $$result); \
	failed=$$(grep -c '^FAIL   own-slice-budgets\.[^ ]*\.setup_SS ' $$result); \
	if [ "$$slices" -gt 0 ] && [ "$$failed" -eq "$$slices" ] && grep -q '^SLICE-BUDGETS FAIL' $$result; then \
	  echo "slice budgets failed in all $$slices placements at a 100 ps share, as they must"; \
	else \
	  echo "slice budgets failed in $$failed of $$slices placements at a 100 ps share (see $$result)"; exit 1; \
	fi

# ============================================================================
# Clock balance
# ============================================================================

FLAT_CLOCK_RUNS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clocks_$(corner))

own-flat-clocks:
	$(flat_copy_inputs)
	@for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,func,$$corner,clocks,flow/lapis_dpu/func.sdc,,$(FLAT_PENDING),$(FLAT_DIR)/clocks_$$corner); \
	done
	@cat $(addsuffix /figures.txt,$(FLAT_CLOCK_RUNS)) > $(FLAT_DIR)/clock_figures.txt 2>/dev/null || true
	$(call flat_verdict,$(FLAT_CLOCK_RUNS),FLAT-CLOCKS)

# Release 1.3's top with its ECO'd slice, read with no pending list: the
# chirp table, clocked 17 ps after its registers at SS, must fail. Its
# balance (4.9 ps) is within the limit, so the balance must fail on the same
# layout with the slices' cells derated 10% slower, and lite_clk (9.1 ps at
# FF) at a limit of 5 ps.
FLAT_CLOCKS_FAULT_TOP   ?= $(BUILD)/lapis_dpu
FLAT_CLOCKS_FAULT_SLICE ?= $(BUILD)/eco/dpu_slice

own-flat-clocks-fault: override FLAT_TOP_DIR   = $(FLAT_CLOCKS_FAULT_TOP)
own-flat-clocks-fault: override FLAT_SLICE_DIR = $(FLAT_CLOCKS_FAULT_SLICE)
own-flat-clocks-fault: override FLAT_INPUTS    = $(FLAT_FAULT_DIR)/release_1_3
own-flat-clocks-fault:
	$(flat_copy_inputs)
	@mkdir -p $(FLAT_FAULT_DIR)
	@$(call flat_session,func,SS,clocks,flow/lapis_dpu/func.sdc,,,$(FLAT_FAULT_DIR)/clocks_SS)
	@result=$(FLAT_FAULT_DIR)/clocks_SS/result.txt; \
	if grep -q '^FAIL   own-flat-clocks.chirp_table_SS ' $$result && grep -q '^FLAT-CLOCKS FAIL' $$result; then \
	  echo "flat clocks failed on release 1.3's chirp table, as they must"; \
	else \
	  echo "flat clocks did not fail on release 1.3's chirp table (see $$result)"; exit 1; \
	fi
	cat flow/lapis_dpu/func.sdc tests/cases/flat/slices_clock_late.sdc > $(FLAT_FAULT_DIR)/func_slices_late.sdc
	@$(call flat_session,func,SS,clocks,$(FLAT_FAULT_DIR)/func_slices_late.sdc,,,$(FLAT_FAULT_DIR)/clocks_late_SS)
	@result=$(FLAT_FAULT_DIR)/clocks_late_SS/result.txt; \
	if grep -q '^FAIL   own-flat-clocks.balance_SS ' $$result && grep -q '^FLAT-CLOCKS FAIL' $$result; then \
	  echo "flat clocks failed with the slices 10% slower, as they must"; \
	else \
	  echo "flat clocks did not fail with the slices 10% slower (see $$result)"; exit 1; \
	fi
	@$(subst FLAT_LITE_LIMIT=$(FLAT_LITE_LIMIT) ,FLAT_LITE_LIMIT=5 ,$(call flat_session,func,FF,clocks,flow/lapis_dpu/func.sdc,,,$(FLAT_FAULT_DIR)/clocks_lite_FF))
	@result=$(FLAT_FAULT_DIR)/clocks_lite_FF/result.txt; \
	if grep -q '^FAIL   own-flat-clocks.lite_clk_FF ' $$result && grep -q '^FLAT-CLOCKS FAIL' $$result; then \
	  echo "flat clocks failed on release 1.3's lite_clk at a 5 ps limit, as they must"; \
	else \
	  echo "flat clocks did not fail on release 1.3's lite_clk at a 5 ps limit (see $$result)"; exit 1; \
	fi

.PHONY: own-flat-timing own-flat-timing-fault own-flat-clocks own-flat-clocks-fault own-slice-budgets own-slice-budgets-fault
