# ============================================================================
# scan.mk
# Scan shift simulation of both levels
# ============================================================================

SCAN_PYTHON  ?= python3
SCAN_BUILD   ?= build/h_scan
SCAN_KIT     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SCAN_THREADS := $(if $(filter 1,$(THREADS)),1,2)
SCAN_CELLS   := $(SCAN_BUILD)/cells.v
SCAN_MACROS  := rtl/macros/fakeram_256x64.v rtl/macros/fakeram7_64x256.v \
                rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_128x64.v

# Inputs, overridable on the command line
SCAN_SLICE_NETLIST ?= build/wb_slice/6_final.v
SCAN_SLICE_CHAINS  ?= build/wb_slice/scan_chains.txt
SCAN_TOP_NETLIST   ?= build/wb_top/6_final.v
SCAN_TOP_CHAINS    ?= build/wb_top/scan_chains.txt

SCAN_RUN = $(SCAN_PYTHON) tb/scan/run_scan.py --cells $(SCAN_CELLS) --macros $(SCAN_MACROS) \
           --threads $(SCAN_THREADS)

.PHONY: check-scan check-scan-slice check-scan-top cases-scan

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(SCAN_CELLS): tb/scan/cell_models.py tb/cells/ICGx1_ASAP7_75t_R.v
	$(SCAN_PYTHON) tb/scan/cell_models.py --kit $(SCAN_KIT) --clock-gate tb/cells/ICGx1_ASAP7_75t_R.v --out $@

# ----------------------------------------------------------------------------
# Shift checks
# ----------------------------------------------------------------------------

# One level after the other, so that a parallel make stays on two threads.
# The top still runs when the slice fails.
check-scan:
	@status=0; \
	$(MAKE) --no-print-directory check-scan-slice || status=1; \
	$(MAKE) --no-print-directory check-scan-top || status=1; \
	exit $$status

check-scan-slice: $(SCAN_CELLS)
	$(SCAN_RUN) --level wb_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	    --work $(SCAN_BUILD)/wb_slice

# The top links the slice's netlist for its four hard instances.
check-scan-top: $(SCAN_CELLS)
	$(SCAN_RUN) --level wb_top --netlist $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	    --work $(SCAN_BUILD)/wb_top

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------

# scan_case.v has chain 2 cut, chain 5 one flop shorter than listed and a
# second driver on dout. The check must name all three, and must fail on a
# missing chain list without simulating.
SCAN_CASE := tests/cases/scan

cases-scan: $(SCAN_CELLS)
	@mkdir -p $(SCAN_BUILD)
	@if $(SCAN_RUN) --level wb_slice --top scan_case --netlist $(SCAN_CASE)/scan_case.v \
	    --chains $(SCAN_CASE)/scan_chains.txt --work $(SCAN_BUILD)/case > $(SCAN_BUILD)/case.log 2>&1; then \
	    echo "cases-scan: run_scan.py passed $(SCAN_CASE)/scan_case.v"; exit 1; \
	elif ! grep -q "^  chain 2: never toggles" $(SCAN_BUILD)/case.log || \
	     ! grep -q "^  chain 5: measured length 3, listed 4" $(SCAN_BUILD)/case.log || \
	     ! grep -q "^  netlist: dout\[0\] has more than one driver" $(SCAN_BUILD)/case.log || \
	     ! grep -q "^FAIL wb_slice: 2 of 8 chains wrong, 1 net with more than one driver" $(SCAN_BUILD)/case.log; then \
	    cat $(SCAN_BUILD)/case.log; echo "cases-scan: run_scan.py failed for another reason, see $(SCAN_BUILD)/case.log"; exit 1; \
	else cat $(SCAN_BUILD)/case.log; echo "cases-scan: run_scan.py fails on $(SCAN_CASE)/scan_case.v, as it must"; fi
	@if $(SCAN_RUN) --level wb_slice --top scan_case --netlist $(SCAN_CASE)/scan_case.v \
	    --chains $(SCAN_CASE)/missing.txt --work $(SCAN_BUILD)/case_missing > $(SCAN_BUILD)/case_missing.log 2>&1; then \
	    echo "cases-scan: run_scan.py passed without a chain list"; exit 1; \
	elif ! grep -q "^FAIL wb_slice: missing input $(SCAN_CASE)/missing.txt" $(SCAN_BUILD)/case_missing.log; then \
	    cat $(SCAN_BUILD)/case_missing.log; echo "cases-scan: run_scan.py failed for another reason, see $(SCAN_BUILD)/case_missing.log"; exit 1; \
	else echo "cases-scan: run_scan.py fails without a chain list, as it must"; fi
