# ============================================================================
# handoff.mk
# Hand-off set of the signed-off build and its model check
# ============================================================================

HANDOFF_PYTHON ?= python3
HANDOFF_HOME   := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)
HANDOFF_WORK   := build/h_handoff
HANDOFF_CASES  := $(HANDOFF_WORK)/cases
HANDOFF_INPUTS := tests/cases/handoff
HANDOFF_COLLECT = $(HANDOFF_HOME) $(HANDOFF_PYTHON) scripts/handoff/collect.py
HANDOFF_MODEL   = $(HANDOFF_HOME) $(HANDOFF_PYTHON) scripts/handoff/check_model.py

.PHONY: handoff handoff-slice check-handoff-model cases-handoff

# ============================================================================
# Set
# ============================================================================

# The flow's checksum of each stage that wrote a view, with the inputs it
# sums, in the flow's order
HANDOFF_SLICE_SUMS = \
    --sum "$(FLOW_BUILD)/wb_slice/views.sum=flow/scripts/abstract.tcl $(FLOW_BUILD)/wb_slice/6_final.odb \
           $(FLOW_BUILD)/wb_slice/6_final.spef $(FLOW_COMMON) $(FLOW_SDC_wb_slice)" \
    --sum "$(FLOW_BUILD)/wb_slice/6_final.sum=flow/scripts/final.tcl flow/wb_slice/closure.tcl \
           $(FLOW_BUILD)/wb_slice/$(FLOW_FINAL_wb_slice).odb $(FLOW_GRADE) $(FLOW_COMMON) $(FLOW_SDC_wb_slice) flow/wb_slice/settings.tcl"
HANDOFF_TOP_SUMS = \
    --sum "$(FLOW_BUILD)/wb_top/6_final.sum=flow/scripts/final.tcl flow/wb_top/closure.tcl \
           $(FLOW_BUILD)/wb_top/$(FLOW_FINAL_wb_top).odb $(FLOW_GRADE) $(FLOW_SLICE_VIEWS) $(FLOW_COMMON) $(FLOW_SDC_wb_top) \
           flow/wb_top/settings.tcl"

# The set is taken from the build as it stands. Nothing is rebuilt, so a
# missing view, database or report stops the target by name. With
# HANDOFF_TOP_SUMS set empty the top's checksum is not checked, and the
# manifest says so.
handoff:
	$(HANDOFF_COLLECT) --out build/handoff/set --work $(HANDOFF_WORK)/collect $(HANDOFF_SLICE_SUMS) $(HANDOFF_TOP_SUMS)

# The slice's views and reports alone, while the top is still being built
handoff-slice:
	$(HANDOFF_COLLECT) --scope slice --out build/handoff/set_slice --work $(HANDOFF_WORK)/collect_slice $(HANDOFF_SLICE_SUMS)

# ============================================================================
# Model check
# ============================================================================

# Four sta sessions (SS and FF, each with the SDC's input driver and with
# an ideal input), at most three at once.
check-handoff-model: build/grade/grade.tcl
	$(HANDOFF_MODEL) --work $(HANDOFF_WORK)/model --report build/handoff/model_wb_slice.txt --jobs 3

# ============================================================================
# Planted faults
# ============================================================================

# handoff_case name, command, pattern that a FAIL line must match, fault
define handoff_case
	@if $(2) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	    echo "cases-handoff: the check passed $(4)"; exit 1; \
	elif ! grep -Eq '$(3)' $(HANDOFF_CASES)/$(1).log; then \
	    echo "cases-handoff: the check failed on $(1) for another reason, see $(HANDOFF_CASES)/$(1).log"; exit 1; \
	else echo "cases-handoff: the check fails on $(1), as it must"; fi
endef

# The model cases judge altered copies of the SS model against the flat
# figures of the last check-handoff-model run, which must have passed. The
# collection cases stop before any session.
cases-handoff:
	@mkdir -p $(HANDOFF_CASES)
	@grep -q '^Verdict: PASS' build/handoff/model_wb_slice.txt 2>/dev/null || \
	    { echo "cases-handoff: run check-handoff-model first, its report must pass"; exit 1; }
	@$(HANDOFF_PYTHON) $(HANDOFF_INPUTS)/alter_model.py build/wb_slice/wb_slice_ss.lib --pin 'st_addr[3]' \
	    --timing-type setup_rising --table rise_constraint --add 20 --output $(HANDOFF_CASES)/setup_shifted.lib
	@$(HANDOFF_PYTHON) $(HANDOFF_INPUTS)/alter_model.py build/wb_slice/wb_slice_ss.lib --pin 'rec_data[5]' \
	    --timing-type rising_edge --table cell_fall --add 3 --output $(HANDOFF_CASES)/output_shifted.lib
	@head -c 500000 build/wb_slice/wb_slice_ss.lib > $(HANDOFF_CASES)/truncated.lib
	@rm -rf $(HANDOFF_CASES)/empty $(HANDOFF_CASES)/stale && mkdir -p $(HANDOFF_CASES)/empty $(HANDOFF_CASES)/stale
	@cp build/handoff/layout_wb_slice.txt build/handoff/model_wb_slice.txt $(HANDOFF_CASES)/stale/
	@touch -d 2000-01-01 $(HANDOFF_CASES)/stale/layout_wb_slice.txt
	@if $(HANDOFF_MODEL) --reuse --work $(HANDOFF_WORK)/model --corners SS \
	        --report $(HANDOFF_CASES)/clean.txt > $(HANDOFF_CASES)/clean.log 2>&1; then \
	    echo "cases-handoff: the check passes the signed-off SS model"; \
	else echo "cases-handoff: the check fails the signed-off SS model, see $(HANDOFF_CASES)/clean.log"; exit 1; fi
	$(call handoff_case,setup_shifted,$(HANDOFF_MODEL) --reuse --work $(HANDOFF_WORK)/model --corners SS \
	    --model SS=$(HANDOFF_CASES)/setup_shifted.lib --report $(HANDOFF_CASES)/setup_shifted.txt,^FAIL SS: setup rise at st_addr\[3\] model 67\.01 ps lies,a setup arc 20 ps above the flat timing)
	$(call handoff_case,output_shifted,$(HANDOFF_MODEL) --reuse --work $(HANDOFF_WORK)/model --corners SS \
	    --model SS=$(HANDOFF_CASES)/output_shifted.lib --report $(HANDOFF_CASES)/output_shifted.txt,^FAIL SS: clock-to-output fall at rec_data\[5\] model,a clock-to-output arc 3 ps late)
	$(call handoff_case,truncated,$(HANDOFF_MODEL) --reuse --work $(HANDOFF_WORK)/model --corners SS \
	    --model SS=$(HANDOFF_CASES)/truncated.lib --report $(HANDOFF_CASES)/truncated.txt,^FAIL SS: model .* unreadable,a truncated model)
	$(call handoff_case,no_sessions,$(HANDOFF_MODEL) --reuse --work $(HANDOFF_CASES)/empty --corners SS \
	    --report $(HANDOFF_CASES)/no_sessions.txt,^FAIL flat_SS_sdc: the session did not finish,flat figures that were never run)
	$(call handoff_case,collect_missing,$(HANDOFF_COLLECT) --build $(HANDOFF_CASES)/empty --reports $(HANDOFF_CASES)/empty \
	    --out $(HANDOFF_CASES)/set --work $(HANDOFF_CASES)/collect,^handoff: FAIL for [0-9]+ missing inputs,a build folder without views)
	$(call handoff_case,collect_stale,$(HANDOFF_COLLECT) --scope slice --reports $(HANDOFF_CASES)/stale \
	    --out $(HANDOFF_CASES)/set --work $(HANDOFF_CASES)/collect,^handoff: stale .*layout_wb_slice.txt is older than,a layout report older than the slice's database)
	@if $(HANDOFF_PYTHON) $(HANDOFF_INPUTS)/merge_case.py --out $(HANDOFF_CASES)/merge > $(HANDOFF_CASES)/merge.log 2>&1 \
	    && grep -q '^merged: wb_slice merged' $(HANDOFF_CASES)/merge.log && grep -q '^FAIL wb_slice is empty' $(HANDOFF_CASES)/merge.log; then \
	    echo "cases-handoff: the merge check passes a merged top and fails one with an empty slice cell, as it must"; \
	else echo "cases-handoff: the merge check judged a top wrongly, see $(HANDOFF_CASES)/merge.log"; exit 1; fi
