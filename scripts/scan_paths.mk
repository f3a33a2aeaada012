# ============================================================================
# scan_paths.mk
# Scan input false-path proof and its planted faults
# ============================================================================

SCAN_PATHS_PYTHON        ?= python3
SCAN_PATHS_TOP_NETLIST   ?= build/wb_top/6_final.v
SCAN_PATHS_SLICE_NETLIST ?= build/wb_slice/6_final.v
SCAN_PATHS_HANDOFF       ?= build/handoff
SCAN_PATHS_CASES         ?= build/h_scanpath/cases
SCAN_PATHS_INPUTS        := tests/cases/scan_paths
# A run takes seconds; a hung one fails here instead of holding the build.
SCAN_PATHS_CHECK         := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) timeout 120 \
                            $(SCAN_PATHS_PYTHON) scripts/timing/check_scan_paths.py

.PHONY: check-scan-paths cases-scan-paths

# ============================================================================
# Real design
# ============================================================================

# Both levels run even when the first fails, so both reports exist.
check-scan-paths:
	@mkdir -p $(SCAN_PATHS_HANDOFF)
	@status=0; \
	$(SCAN_PATHS_CHECK) --level wb_top --top-netlist $(SCAN_PATHS_TOP_NETLIST) \
	    --slice-netlist $(SCAN_PATHS_SLICE_NETLIST) --report $(SCAN_PATHS_HANDOFF)/scan_paths_wb_top.txt \
	    || { echo "check-scan-paths: wb_top exited $$?"; status=1; }; \
	$(SCAN_PATHS_CHECK) --level wb_slice --slice-netlist $(SCAN_PATHS_SLICE_NETLIST) \
	    --report $(SCAN_PATHS_HANDOFF)/scan_paths_wb_slice.txt \
	    || { echo "check-scan-paths: wb_slice exited $$?"; status=1; }; \
	exit $$status

# ============================================================================
# Planted faults
# ============================================================================

# scan_paths_case name, arguments, fault. Every line of name.expect must
# appear, and no other FAIL line but the summary.
define scan_paths_case
	@grep -v '^#' $(SCAN_PATHS_INPUTS)/$(1).expect > $(SCAN_PATHS_CASES)/$(1).patterns
	@if $(SCAN_PATHS_CHECK) $(2) > $(SCAN_PATHS_CASES)/$(1).log 2>&1; then \
	    echo "cases-scan-paths: the check passed $(3)"; exit 1; fi; \
	grep '^FAIL ' $(SCAN_PATHS_CASES)/$(1).log | grep -v '^FAIL check_scan_paths ' > $(SCAN_PATHS_CASES)/$(1).fails; \
	missing=0; \
	while read -r pattern; do \
	    grep -Eq "$$pattern" $(SCAN_PATHS_CASES)/$(1).fails || missing=1; \
	done < $(SCAN_PATHS_CASES)/$(1).patterns; \
	if [ $$missing = 1 ] || grep -Evq -f $(SCAN_PATHS_CASES)/$(1).patterns $(SCAN_PATHS_CASES)/$(1).fails \
	    || ! grep -q '^FAIL check_scan_paths ' $(SCAN_PATHS_CASES)/$(1).log; then \
	    echo "cases-scan-paths: the check failed on $(1) for another reason, see $(SCAN_PATHS_CASES)/$(1).log"; exit 1; \
	else echo "cases-scan-paths: the check fails on $(1), as it must"; fi
endef

# The clean tiny design must pass at both levels, and each fault must fail
# for its reason.
cases-scan-paths:
	@mkdir -p $(SCAN_PATHS_CASES)
	@rm -f $(SCAN_PATHS_CASES)/absent_slice.v
	@sed 's/^ wire se_n;$$/ wire se_n spare;/' $(SCAN_PATHS_INPUTS)/clean_slice.v > $(SCAN_PATHS_CASES)/unparsed_slice.v
	@if $(SCAN_PATHS_CHECK) --level wb_top --top-netlist $(SCAN_PATHS_INPUTS)/clean_top.v \
	        --slice-netlist $(SCAN_PATHS_INPUTS)/clean_slice.v > $(SCAN_PATHS_CASES)/clean_top.log 2>&1 \
	    && $(SCAN_PATHS_CHECK) --level wb_slice --slice-netlist $(SCAN_PATHS_INPUTS)/clean_slice.v \
	        > $(SCAN_PATHS_CASES)/clean_slice.log 2>&1; then \
	    echo "cases-scan-paths: the check passes the clean tiny design"; \
	else echo "cases-scan-paths: the check fails the clean tiny design, see $(SCAN_PATHS_CASES)/clean_*.log"; exit 1; fi
	$(call scan_paths_case,bad_top,--level wb_top --top-netlist $(SCAN_PATHS_INPUTS)/bad_top.v --slice-netlist $(SCAN_PATHS_INPUTS)/bad_slice.v,a top with a foreign SE and a D-pin endpoint)
	$(call scan_paths_case,bad_slice,--level wb_slice --slice-netlist $(SCAN_PATHS_INPUTS)/bad_slice.v,a slice whose scan_in[1] reaches D)
	$(call scan_paths_case,unparsed,--level wb_top --top-netlist $(SCAN_PATHS_INPUTS)/clean_top.v --slice-netlist $(SCAN_PATHS_CASES)/unparsed_slice.v,a netlist with an unparsed line)
	$(call scan_paths_case,missing,--level wb_slice --slice-netlist $(SCAN_PATHS_CASES)/absent_slice.v,a missing slice netlist)
