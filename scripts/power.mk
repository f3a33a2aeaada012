# ============================================================================
# power.mk
# Idle and full-load power windows of the workload
# ============================================================================

# The workload's two windows are simulated on the netlists of POWER_STAGE
# (6_final, or 5_place while the layout is not done) and judged on the
# databases of that stage. A level can take its own stage and folder, so
# that a slice with its clock tree can be judged under a placed top. Every
# run uses at most two threads.

POWER_STAGE       ?= 6_final
POWER_SLICE_STAGE ?= $(POWER_STAGE)
POWER_TOP_STAGE   ?= $(POWER_STAGE)
POWER_SLICE_DIR   ?= build/wb_slice
POWER_TOP_DIR     ?= build/wb_top
POWER_BUILD       ?= build/h_power
POWER_REPORT      ?= build/handoff/power_idle.txt
FLOW_HOME         ?= /opt/orfs/flow

POWER_KIT := $(FLOW_HOME)/platforms/asap7
POWER_SIM ?= $(POWER_BUILD)/sim_$(POWER_STAGE)

# The workload run of the design file, with the period that the sign-off adds
POWER_RUN := +test=workload +seed=1 +verilator+quiet +period_ns=1.25

# Window lengths in core cycles. The workload's idle tail after the flush
# is about 1,700 cycles, so the idle window is kept shorter than that.
POWER_FULL_CYCLES := 2048
POWER_IDLE_CYCLES := 1536

.PHONY: check-idle-power cases-power

# ============================================================================
# Cell models
# ============================================================================

POWER_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
                    $(firstword $(sort $(wildcard $(POWER_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))) \
                    $(POWER_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
POWER_LEF     = $(foreach flavour,L R SL,$(POWER_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(POWER_BUILD)/cells.v: scripts/power/liberty_models.py
	@mkdir -p $(dir $@)
	python3 scripts/power/liberty_models.py --output $@ $(addprefix --lef ,$(POWER_LEF)) $(POWER_LIBERTY)

# ============================================================================
# Gate-level simulation
# ============================================================================

POWER_NETLISTS := $(POWER_SLICE_DIR)/$(POWER_SLICE_STAGE).v $(POWER_TOP_DIR)/$(POWER_TOP_STAGE).v
POWER_BENCH    := model/wb_model.sv tb/wb_tb.sv scripts/power/power_tb.sv

# Yosys names most cells _NNNNN_, which the trace leaves out unless told.
$(POWER_SIM)/obj/Vpower_tb: $(POWER_BUILD)/cells.v $(POWER_NETLISTS) $(POWER_BENCH) $(wildcard rtl/macros/*.v) scripts/power.mk
	@mkdir -p $(POWER_SIM)
	verilator --binary --timing --trace-saif --trace-underscore -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module power_tb -Mdir $(POWER_SIM)/obj $(POWER_BUILD)/cells.v $(wildcard rtl/macros/*.v) \
	    $(POWER_NETLISTS) $(POWER_BENCH) > $(POWER_SIM)/build.log 2>&1 || { tail -20 $(POWER_SIM)/build.log; exit 1; }

# A window is the difference of a run stopped at its start and one stopped
# at its end. Both must end where the wrapper stops them, with no failure.
define power_window
$(POWER_SIM)/activity/$(1).saif $(POWER_SIM)/activity/$(1).txt &: $(POWER_SIM)/obj/Vpower_tb scripts/power/saif_window.py
	@mkdir -p $(POWER_SIM)/runs $(POWER_SIM)/activity
	for stop in start end; do \
	    $(POWER_SIM)/obj/Vpower_tb $(POWER_RUN) +power_window=$(1) +power_stop=$$$$stop +power_cycles=$(2) \
	        +power_dump=$(POWER_SIM)/runs/$(1)_$$$$stop.saif +power_summary=$(POWER_SIM)/runs/$(1)_$$$$stop.txt \
	        > $(POWER_SIM)/runs/$(1)_$$$$stop.log 2>&1; \
	    if grep -q "BENCH FAIL\|%Error\|Assertion failed" $(POWER_SIM)/runs/$(1)_$$$$stop.log \
	        || ! grep -q "^complete *1" $(POWER_SIM)/runs/$(1)_$$$$stop.txt; then \
	        tail -5 $(POWER_SIM)/runs/$(1)_$$$$stop.log; echo "power: the $(1) window did not run to its $$$$stop"; exit 1; \
	    fi; \
	done
	python3 scripts/power/saif_window.py --scope power_tb/bench/dut --output $(POWER_SIM)/activity/$(1).saif \
	    --before $(POWER_SIM)/runs/$(1)_start.saif --after $(POWER_SIM)/runs/$(1)_end.saif
	cp $(POWER_SIM)/runs/$(1)_end.txt $(POWER_SIM)/activity/$(1).txt
	echo $(POWER_NETLISTS) > $(POWER_SIM)/activity/netlists.txt
endef

$(eval $(call power_window,full,$(POWER_FULL_CYCLES)))
$(eval $(call power_window,idle,$(POWER_IDLE_CYCLES)))

# ============================================================================
# Checks
# ============================================================================

POWER_CHECK = openroad -no_init -threads 1 -exit scripts/check_idle_power.tcl

# Parasitics are read only with the final databases.
POWER_SPEF = $(if $(filter 6_final,$(2)),$(1)/6_final.spef,)

check-idle-power: $(POWER_SIM)/activity/full.saif $(POWER_SIM)/activity/idle.saif
	@mkdir -p $(dir $(POWER_REPORT))
	FLOW_HOME=$(FLOW_HOME) POWER_ACTIVITY=$(POWER_SIM)/activity \
	    POWER_SLICE_DB=$(POWER_SLICE_DIR)/$(POWER_SLICE_STAGE).odb POWER_TOP_DB=$(POWER_TOP_DIR)/$(POWER_TOP_STAGE).odb \
	    POWER_SLICE_SPEF=$(call POWER_SPEF,$(POWER_SLICE_DIR),$(POWER_SLICE_STAGE)) \
	    POWER_TOP_SPEF=$(call POWER_SPEF,$(POWER_TOP_DIR),$(POWER_TOP_STAGE)) \
	    POWER_SLICE_LIB=$(POWER_SLICE_DIR)/wb_slice_tt.lib \
	    $(POWER_CHECK) > $(POWER_REPORT).log 2>&1 && status=0 || status=$$?; \
	    grep -v "STA-1212" $(POWER_REPORT).log > $(POWER_REPORT); cat $(POWER_REPORT); exit $$status

# The faulty case must fail on the ratio, not on a missing input.
POWER_CASE := tests/cases/power/idle_busy

cases-power:
	@mkdir -p $(POWER_BUILD)/cases
	python3 tests/cases/power/make_idle_busy.py --output $(POWER_BUILD)/cases/idle_busy
	@if FLOW_HOME=$(FLOW_HOME) POWER_ACTIVITY=$(POWER_BUILD)/cases/idle_busy \
	    POWER_SLICE_DB=$(POWER_CASE)/wb_slice.v POWER_TOP_DB=$(POWER_CASE)/wb_top.v \
	    POWER_SLICE_SDC=$(POWER_CASE)/func.sdc POWER_TOP_SDC=$(POWER_CASE)/func.sdc \
	    $(POWER_CHECK) > $(POWER_BUILD)/cases/idle_busy.log 2>&1; then \
	    echo "cases-power: check_idle_power.tcl passed an idle window as busy as full load"; exit 1; \
	elif ! grep -q "^FAIL idle cell power .* above" $(POWER_BUILD)/cases/idle_busy.log; then \
	    echo "cases-power: check_idle_power.tcl stopped without judging, see $(POWER_BUILD)/cases/idle_busy.log"; exit 1; \
	else echo "cases-power: check_idle_power.tcl fails on tests/cases/power/idle_busy, as it must"; fi
