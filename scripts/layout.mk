# ============================================================================
# layout.mk
# Layout and IR drop checks of both levels for the hand-off
# ============================================================================

# LAYOUT_STAGE=5_place runs the checks on the placed databases.
FLOW_HOME     ?= /opt/orfs/flow
LAYOUT_STAGE  ?= 6_final
LAYOUT_LEVELS := wb_slice wb_top
LAYOUT_OUT    := build/handoff
LAYOUT_WORK   := build/h_layout
LAYOUT_CASES  := tests/cases/layout
LAYOUT_CASE_DB ?= build/wb_slice/5_place.odb

# Extracted wires come with the final databases, and earlier stages
# estimate them.
LAYOUT_SPEF = $(if $(filter 6_final,$(LAYOUT_STAGE)),build/$(1)/6_final.spef)

# A file of feed points (net, x, y and pad in um) replaces the planned ones,
# such as the package's bump map for the top.
LAYOUT_FEED_wb_slice ?=
LAYOUT_FEED_wb_top   ?=

LAYOUT_OPENROAD = FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_init -threads 2 -exit

.PHONY: check-layout check-ir cases-layout

# ============================================================================
# Real design
# ============================================================================

# Both levels are checked before the target fails, so that each report is
# written.
check-layout:
	@mkdir -p $(LAYOUT_OUT) $(LAYOUT_WORK)
	@failed=0; \
	for level in $(LAYOUT_LEVELS); do \
	    rm -f $(LAYOUT_OUT)/layout_$$level.txt; \
	    CHECK_LEVEL=$$level CHECK_DESIGN=build/$$level/$(LAYOUT_STAGE).odb CHECK_REPORT=$(LAYOUT_OUT)/layout_$$level.txt \
	        $(LAYOUT_OPENROAD) scripts/check_layout.tcl > $(LAYOUT_WORK)/layout_$$level.log 2>&1 || true; \
	    if tail -1 $(LAYOUT_OUT)/layout_$$level.txt 2>/dev/null | grep -q '^PASS check_layout'; then \
	        echo "check-layout: $$level passes, see $(LAYOUT_OUT)/layout_$$level.txt"; \
	    else \
	        grep -h '^FAIL' $(LAYOUT_OUT)/layout_$$level.txt 2>/dev/null || tail -20 $(LAYOUT_WORK)/layout_$$level.log; \
	        echo "check-layout: $$level fails, see $(LAYOUT_OUT)/layout_$$level.txt"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The slice is fed where the top's M7 straps cross its M6 pins, and the top
# at its bump sites on M9; both come from the top's database. The top's run
# takes the slice's power from the slice's report, so the slice goes first.
check-ir:
	@mkdir -p $(LAYOUT_OUT) $(LAYOUT_WORK)
	@failed=0; \
	for level in $(LAYOUT_LEVELS); do \
	    rm -f $(LAYOUT_OUT)/ir_$$level.txt $(LAYOUT_WORK)/feed_$$level.txt; \
	    case $$level in \
	        wb_slice) feed="$(LAYOUT_FEED_wb_slice)"; spef="$(call LAYOUT_SPEF,wb_slice)";; \
	        *)        feed="$(LAYOUT_FEED_wb_top)";   spef="$(call LAYOUT_SPEF,wb_top)";; \
	    esac; \
	    if [ -z "$$feed" ]; then \
	        feed=$(LAYOUT_WORK)/feed_$$level.txt; \
	        FEED_LEVEL=$$level FEED_DESIGN=build/wb_top/$(LAYOUT_STAGE).odb FEED_OUT=$$feed \
	            $(LAYOUT_OPENROAD) scripts/layout/feed_points.tcl > $(LAYOUT_WORK)/feed_$$level.log 2>&1 || true; \
	    fi; \
	    IR_LEVEL=$$level IR_DESIGN=build/$$level/$(LAYOUT_STAGE).odb IR_FEED=$$feed \
	    IR_SPEF=$$spef IR_SLICE_REPORT=$(LAYOUT_OUT)/ir_wb_slice.txt IR_REPORT=$(LAYOUT_OUT)/ir_$$level.txt IR_SCRATCH=$(LAYOUT_WORK) \
	        $(LAYOUT_OPENROAD) scripts/check_ir.tcl > $(LAYOUT_WORK)/ir_$$level.log 2>&1 || true; \
	    if tail -1 $(LAYOUT_OUT)/ir_$$level.txt 2>/dev/null | grep -q '^PASS check_ir'; then \
	        echo "check-ir: $$level passes, see $(LAYOUT_OUT)/ir_$$level.txt"; \
	    else \
	        grep -h '^FAIL' $(LAYOUT_WORK)/feed_$$level.log $(LAYOUT_OUT)/ir_$$level.txt 2>/dev/null || tail -20 $(LAYOUT_WORK)/ir_$$level.log; \
	        echo "check-ir: $$level fails, see $(LAYOUT_OUT)/ir_$$level.txt"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ============================================================================
# Planted faults
# ============================================================================

# layout_expect name, environment and script, report, patterns that must
# all stand in the report
define layout_expect
	@rm -f $(3)
	@if $(2) > $(LAYOUT_WORK)/case_$(1).log 2>&1; then \
	    echo "cases-layout: $(1) passed, but must fail"; exit 1; \
	fi
	@for pattern in $(4); do \
	    if ! grep -q -- "$$pattern" $(3); then \
	        echo "cases-layout: $(1) lacks '$$pattern', see $(3)"; exit 1; \
	    fi; \
	done
	@echo "cases-layout: $(1) fails for the expected reasons"
endef

cases-layout:
	@mkdir -p $(LAYOUT_WORK)
	$(call layout_expect,trunk_on_m2,CHECK_LEVEL=wb_top CHECK_DESIGN=$(LAYOUT_CASES)/trunk_on_m2/wb_top.def \
	    CHECK_REPORT=$(LAYOUT_WORK)/case_trunk_on_m2.txt $(LAYOUT_OPENROAD) scripts/check_layout.tcl,$(LAYOUT_WORK)/case_trunk_on_m2.txt,\
	    '^FAIL SLVT share 75.0%' '^clk_trunk .* FAIL$$' '^FAIL 1 trunk nets with wire off M6/M7' '^PASS 0 trunk nets without wires')
	$(call layout_expect,sparse_slice,CHECK_LEVEL=wb_slice CHECK_DESIGN=$(LAYOUT_CASES)/sparse_slice/wb_slice.def \
	    CHECK_REPORT=$(LAYOUT_WORK)/case_sparse_slice.txt $(LAYOUT_OPENROAD) scripts/check_layout.tcl,$(LAYOUT_WORK)/case_sparse_slice.txt,\
	    '^FAIL utilization 0.0%' '^PASS SLVT share' '^PASS 0 trunk nets with wire off M5/M6')
	$(call layout_expect,feed_no_vss,IR_LEVEL=wb_slice IR_DESIGN=$(LAYOUT_CASE_DB) IR_FEED=$(LAYOUT_CASES)/feed_no_vss.txt \
	    IR_REPORT=$(LAYOUT_WORK)/case_feed_no_vss.txt IR_SCRATCH=$(LAYOUT_WORK) $(LAYOUT_OPENROAD) scripts/check_ir.tcl,$(LAYOUT_WORK)/case_feed_no_vss.txt,\
	    '^FAIL VSS has 0 feed points' '^PASS VDD has 4 feed points')
	@# The router's own wires: the trunk must pass on M5-M6 and fail on M2-M4.
	@for layers in M5-M6 M2-M4; do \
	    rm -f $(LAYOUT_WORK)/case_routed_$$layers.odb; \
	    ROUTE_CLOCK_LAYERS=$$layers ROUTE_OUT=$(LAYOUT_WORK)/case_routed_$$layers.odb \
	        $(LAYOUT_OPENROAD) $(LAYOUT_CASES)/routed/route.tcl > $(LAYOUT_WORK)/case_routed_$$layers.route.log 2>&1 || \
	        { echo "cases-layout: routing the clock tree case on $$layers failed, see $(LAYOUT_WORK)/case_routed_$$layers.route.log"; exit 1; }; \
	done
	$(call layout_expect,routed_on_pair,CHECK_LEVEL=wb_slice CHECK_DESIGN=$(LAYOUT_WORK)/case_routed_M5-M6.odb \
	    CHECK_REPORT=$(LAYOUT_WORK)/case_routed_on_pair.txt $(LAYOUT_OPENROAD) scripts/check_layout.tcl,$(LAYOUT_WORK)/case_routed_on_pair.txt,\
	    '^FAIL utilization' '^PASS 2 trunk nets found' '^PASS 0 trunk nets with wire off M5/M6')
	$(call layout_expect,routed_low,CHECK_LEVEL=wb_slice CHECK_DESIGN=$(LAYOUT_WORK)/case_routed_M2-M4.odb \
	    CHECK_REPORT=$(LAYOUT_WORK)/case_routed_low.txt $(LAYOUT_OPENROAD) scripts/check_layout.tcl,$(LAYOUT_WORK)/case_routed_low.txt,\
	    '^clk_trunk .* FAIL$$' '^core_clk .* FAIL$$' '^FAIL 2 trunk nets with wire off M5/M6')
