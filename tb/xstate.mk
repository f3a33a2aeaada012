# ============================================================================
# xstate.mk
# Four-state reset simulation targets
# ============================================================================

XSTATE_PYTHON ?= python3
XSTATE_BUILD  := build/h_cov
XSTATE_CASE   := tests/cases/xstate

.PHONY: check-xstate cases-xstate

check-xstate:
	$(XSTATE_PYTHON) tb/xstate/check_xstate.py

# The check must fail on the wrapper whose rec_valid flop has no reset.
cases-xstate:
	@mkdir -p $(XSTATE_BUILD)
	@if XSTATE_TOP=xs_bad_top XSTATE_OUT=$(XSTATE_BUILD)/xstate_case \
	    XSTATE_FILES="$(XSTATE_CASE)/xs_unreset.sv $(XSTATE_CASE)/xs_bad_top.sv" \
	    $(XSTATE_PYTHON) tb/xstate/check_xstate.py > $(XSTATE_BUILD)/xstate_case.log 2>&1; then \
	    echo "cases-xstate: check_xstate.py passed a wrapper with an unreset rec_valid"; exit 1; \
	elif ! grep -q "^FAIL xs_bad_top: .*unknown outputs: rec_valid$$" $(XSTATE_BUILD)/xstate_case.log; then \
	    echo "cases-xstate: check_xstate.py stopped without judging, see $(XSTATE_BUILD)/xstate_case.log"; exit 1; \
	else echo "cases-xstate: check_xstate.py fails on $(XSTATE_CASE), as it must"; fi
