# ============================================================================
# timing.mk
# Flat timing check and its planted faults
# ============================================================================

TIMING_PYTHON ?= python3
TIMING_CHECK  := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) $(TIMING_PYTHON) scripts/timing/check_timing.py
TIMING_STA    := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) sta -no_init -no_splash -threads 1 -exit
TIMING_CASES  := build/h_sta/cases

.PHONY: check-timing cases-timing

# ============================================================================
# Real design
# ============================================================================

# Final netlists and SPEF of both levels, four sessions, two at a time.
check-timing: build/grade/grade.tcl
	$(TIMING_CHECK) --out build/h_sta/flat --handoff build/handoff

# ============================================================================
# Planted faults
# ============================================================================

# Inputs of a run on the tiny design in $(1)
timing_case_inputs = TIMING_TOP_NETLIST=$(1)/wb_top.v TIMING_SLICE_NETLIST=$(1)/wb_slice.v \
    TIMING_TOP_SPEF=$(1)/wb_top.spef TIMING_SLICE_SPEF=$(1)/wb_slice.spef \
    TIMING_SDC_FUNC=tests/cases/timing/tiny.sdc TIMING_SDC_SHIFT=tests/cases/timing/tiny.sdc \
    TIMING_FLOW_LOGS=$(TIMING_CASES)/stage.log

# timing_case name, design, extra inputs, expected line, fault
define timing_case
	@if env $(call timing_case_inputs,$(TIMING_CASES)/$(2)) $(3) $(TIMING_CHECK) --out $(TIMING_CASES)/$(1)/run \
	    --handoff $(TIMING_CASES)/$(1)/handoff > $(TIMING_CASES)/$(1).log 2>&1; then \
	    echo "cases-timing: the check passed $(5)"; exit 1; \
	elif ! grep -Eq '$(4)' $(TIMING_CASES)/$(1).log; then \
	    echo "cases-timing: the check failed on $(1) for another reason, see $(TIMING_CASES)/$(1).log"; exit 1; \
	else echo "cases-timing: the check fails on $(1), as it must"; fi
endef

# The clean tiny design must pass, and each fault must fail for its reason.
cases-timing: build/grade/grade.tcl
	@mkdir -p $(TIMING_CASES)
	@for design in clean skew_over spef_missing; do \
	    $(TIMING_PYTHON) tests/cases/timing/make_case.py $$design --out $(TIMING_CASES)/$$design > /dev/null; \
	done
	@CASE_DIR=$(TIMING_CASES)/clean $(TIMING_STA) tests/cases/timing/stage.tcl > $(TIMING_CASES)/stage.log 2>&1
	@grep -v '^derate ' $(TIMING_CASES)/stage.log > $(TIMING_CASES)/stage_plain.log
	@if env $(call timing_case_inputs,$(TIMING_CASES)/clean) $(TIMING_CHECK) --out $(TIMING_CASES)/clean/run \
	    --handoff $(TIMING_CASES)/clean/handoff > $(TIMING_CASES)/clean.log 2>&1; then \
	    echo "cases-timing: the check passes the clean tiny design"; \
	else echo "cases-timing: the check fails the clean tiny design, see $(TIMING_CASES)/clean.log"; exit 1; fi
	$(call timing_case,grade_low,clean,TIMING_GRADE=tests/cases/timing/grade_low.tcl,^FAIL derate cell late 1\.05[0-9]+ below,a late cell derate of 1.05)
	$(call timing_case,spef_missing,spef_missing,TIMING_SLICE_SPEF_u_slice2=$(TIMING_CASES)/spef_missing/wb_slice_partial.spef,^FAIL .*parasitics u_slice2. [1-9][0-9]* drivers without,a SPEF for u_slice2 that holds one net)
	$(call timing_case,skew_over,skew_over,,^FAIL .*core_clk skew [0-9.]+ ps \(cap 100\),a core_clk skew over 100 ps)
	$(call timing_case,flow_log_plain,clean,TIMING_FLOW_LOGS=$(TIMING_CASES)/stage_plain.log,^FAIL derate cell late: no measurement in $(TIMING_CASES)/stage_plain.log,a stage log without derate lines)
