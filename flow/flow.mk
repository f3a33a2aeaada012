# ============================================================================
# flow.mk
# Synthesis and placement targets of both levels
# ============================================================================

# Targets run from the repository root. A stage is redone when the checksum
# of its inputs changes: each stage has a .sum file that is rewritten only
# when its content differs, and the stage's outputs depend on that file
# alone. The .sum rule lists the earlier stage's outputs as prerequisites,
# so that they are built before their checksum is taken.

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
# At most 8 threads for any run, whatever THREADS asks for.
FLOW_THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
FLOW_PYTHON  ?= python3
FLOW_BUILD   := build
FLOW_KIT     := $(FLOW_HOME)/platforms/asap7
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A stage repeats its layout exactly only at the thread count that made it.
# The signed-off slice (run R15) was placed at 8 threads and made at 6 from
# its tree stage on; at 8 threads its global route stage wrote another
# layout (run R20). Those stages are pinned to 6 threads, whatever THREADS
# asks for, so that make builds that slice again.
FLOW_PINNED_wb_slice         := 5_1_cts 5_2_grt 5_3_route 5_4_swap 5_5_eco 5_6_clean 6_final
FLOW_PINNED_THREADS_wb_slice := 6
flow_threads = $(if $(filter $(2),$(FLOW_PINNED_$(1))),$(FLOW_PINNED_THREADS_$(1)),$(FLOW_THREADS))

# openroad for level $(1) and stage $(2)
FLOW_OPENROAD = FLOW_LEVEL=$(1) FLOW_THREADS=$(call flow_threads,$(1),$(2)) QT_QPA_PLATFORM=offscreen \
                openroad -no_init -threads $(call flow_threads,$(1),$(2)) -exit

# Runs a step quietly into its log and shows the log's end on failure.
define flow_run
	@mkdir -p $(dir $(2))
	@echo "flow: $(3)"
	@start=$$(date +%s); \
	if $(1) > $(2) 2>&1; then \
	    echo "flow: $(3) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -40 $(2); echo "flow: $(3) failed, see $(2)"; exit 1; \
	fi
endef

# Writes the checksum of a list of files, touching the file only on change.
# Each make writes its own candidate, so that the steps of 'make signoff',
# which run side by side, never read each other's half-written file.
define flow_sum
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; cat /dev/null $(2) | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

.PHONY: grade check-grade synth-slice synth-top floorplan-slice pdn-slice gpl-slice place-slice \
        cts-slice grt-slice route-slice eco-slice final-slice cts-top grt-top route-top eco-top final-top final \
        abstract-slice floorplan-top pdn-top gpl-top place-top place ci-flow check-floorplan check-cases check-gating check-corners FORCE

FLOW_COMMON := flow/scripts/libraries.tcl flow/scripts/checks.tcl flow/scripts/extract.tcl flow/scripts/scan.tcl flow/scripts/placement.tcl scripts/timing/derates.tcl
FLOW_SDC_wb_slice := flow/sdc/wb_slice.tcl flow/sdc/wb_slice_func.sdc flow/sdc/wb_slice_shift.sdc
FLOW_SDC_wb_top   := flow/sdc/wb_top.tcl flow/sdc/wb_top_func.sdc flow/sdc/wb_top_shift.sdc

# ============================================================================
# Grade
# ============================================================================

FLOW_GRADE := $(FLOW_BUILD)/grade/grade.tcl

$(FLOW_BUILD)/grade/grade.sum: FORCE
	$(call flow_sum,$@,flow/grade.py $(shell find $(FLOW_KIT) -maxdepth 3 -type f \( -name '*.tcl' -o -name '*.sdc' -o -name '*.mk' -o -name '*.lib' -o -name '*.lib.gz' \) | sort))

$(FLOW_GRADE): $(FLOW_BUILD)/grade/grade.sum
	$(FLOW_PYTHON) flow/grade.py --kit $(FLOW_KIT) --output $@

grade: $(FLOW_GRADE)

check-grade: $(FLOW_GRADE)
	$(FLOW_PYTHON) scripts/check_grade.py $(FLOW_GRADE)

# ============================================================================
# Synthesis
# ============================================================================

# ORFS stops at the Yosys netlist. Its own work folder is cleared first, so
# that its date-based rules cannot skip a run that the checksum asked for.
define flow_synth
$(FLOW_BUILD)/$(1)/1_synth.sum: $(3) FORCE
	$$(call flow_sum,$$@,flow/$(1)/config.mk flow/rtl_files.py $(FLOW_SDC_$(1)) $$(shell $(FLOW_PYTHON) flow/rtl_files.py $(1) $(2) 2>/dev/null || echo rtl/$(1).sv) $(3))

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.sum
	@rm -rf $(FLOW_BUILD)/$(1)/orfs
	$$(call flow_run,$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs SLICE_VIEWS=$(CURDIR)/$(FLOW_BUILD)/wb_slice/early NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    $(CURDIR)/$(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v,$(FLOW_BUILD)/$(1)/logs/1_synth.log,$(1) synthesis)
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/1_synth_stat.txt
	@grep -m1 -E '^ +[0-9]+ .* cells$$$$' $(FLOW_BUILD)/$(1)/1_synth_stat.txt
endef

$(eval $(call flow_synth,wb_slice,,))
$(eval $(call flow_synth,wb_top,--black-box wb_slice,$(FLOW_BUILD)/wb_slice/early/wb_slice.lef $(FLOW_BUILD)/wb_slice/early/wb_slice_ss.lib))

synth-slice: $(FLOW_BUILD)/wb_slice/1_synth.v
synth-top: $(FLOW_BUILD)/wb_top/1_synth.v

# ============================================================================
# OpenROAD stages
# ============================================================================

# flow_stage level, stage, script, inputs, environment
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).sum: $(4) FORCE
	$$(call flow_sum,$$@,$(3) $(4) $(FLOW_COMMON) $(FLOW_SDC_$(1)) flow/$(1)/settings.tcl)

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sum
	$$(call flow_run,$(5) $$(call FLOW_OPENROAD,$(1),$(2)) $(3),$(FLOW_BUILD)/$(1)/logs/$(2).log,$(1) $(2))
endef

FLOW_REPAIR_CORNERS := FLOW_CORNERS="SS FF"

# The repair round (5_5_eco) takes the swap stage's database, repairs what
# the swaps left, legalizes and reroutes only what it changed. Each level's
# final stage takes the round's database where FLOW_ECO_<level> is 1; a
# round that does not converge leaves the swap stage's database there
# unchanged. Where FLOW_ECO_<level> is 0, the final stage takes the swap
# stage's database, and the swap stage repairs hold by slower flavours
# (vt_swap.tcl). The slice's round upsized two drivers in place and
# rerouted 33 nets with no router marker, setup +3.6 ps and hold +5.3 ps
# on its extraction (run R22). The top's round on run R22's route stopped
# on a scan-enable pin without an access point in each of its two
# sessions; a trial with four sessions left one router marker, and the
# clean-up 25 (run R23), so the top's final takes the swap stage.
FLOW_ECO_wb_slice ?= 1
FLOW_ECO_wb_top   ?= 0
export FLOW_ECO_wb_slice FLOW_ECO_wb_top
# A round that ends with router markers keeps its layout, and the clean-up
# stage (5_6_clean) routes the nets at the markers again in a session of
# its own; it passes the round's database through otherwise.
# The clean-up runs in up to FLOW_CLEAN_CYCLES sessions; each one that
# leaves fewer markers than it found hands its layout to the next.
FLOW_CLEAN_CYCLES ?= 3
# The round runs in up to two sessions: a router stopped by a pin without an
# access point hands that pin's cell to a second session (eco_sessions.sh).
FLOW_ECO_SESSIONS_wb_slice = $(FLOW_REPAIR_CORNERS) flow/scripts/eco_sessions.sh 2 $(FLOW_BUILD)/wb_slice/reports/5_5_eco.rpt
FLOW_ECO_SESSIONS_wb_top   = $(FLOW_REPAIR_CORNERS) flow/scripts/eco_sessions.sh 2 $(FLOW_BUILD)/wb_top/reports/5_5_eco.rpt

# Each level's round setting as a file that changes only with it, since the
# swap stage repairs hold only where no round follows it.
$(FLOW_BUILD)/wb_slice/flow_eco.txt $(FLOW_BUILD)/wb_top/flow_eco.txt: FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; echo "FLOW_ECO=$(FLOW_ECO_$(notdir $(patsubst %/,%,$(dir $@))))" > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# flow_clean level, inputs
define flow_clean
$(FLOW_BUILD)/$(1)/5_6_clean.sum: $(2) FORCE
	$$(call flow_sum,$$@,flow/scripts/eco_clean.tcl flow/scripts/eco_clean_cycles.sh $(2) $(FLOW_COMMON) $(FLOW_SDC_$(1)) flow/$(1)/settings.tcl)

$(FLOW_BUILD)/$(1)/5_6_clean.odb: $(FLOW_BUILD)/$(1)/5_6_clean.sum
	$$(call flow_run,$(FLOW_REPAIR_CORNERS) flow/scripts/eco_clean_cycles.sh $(FLOW_CLEAN_CYCLES) $(FLOW_BUILD)/$(1)/reports/5_6_clean.rpt \
	    $$(call FLOW_OPENROAD,$(1),5_6_clean) flow/scripts/eco_clean.tcl,$(FLOW_BUILD)/$(1)/logs/5_6_clean.log,$(1) 5_6_clean)
endef

FLOW_FINAL_wb_slice := $(if $(filter 1,$(FLOW_ECO_wb_slice)),5_6_clean,5_4_swap)
FLOW_FINAL_wb_top   := $(if $(filter 1,$(FLOW_ECO_wb_top)),5_6_clean,5_4_swap)

$(eval $(call flow_stage,wb_slice,2_floorplan,flow/scripts/wb_slice_floorplan.tcl,$(FLOW_BUILD)/wb_slice/1_synth.v $(FLOW_GRADE)))
$(eval $(call flow_stage,wb_slice,3_pdn,flow/scripts/wb_slice_pdn.tcl,$(FLOW_BUILD)/wb_slice/2_floorplan.odb))
$(eval $(call flow_stage,wb_slice,4_gpl,flow/scripts/global_place.tcl,$(FLOW_BUILD)/wb_slice/3_pdn.odb $(FLOW_GRADE)))
$(eval $(call flow_stage,wb_slice,5_place,flow/scripts/detail_place.tcl,$(FLOW_BUILD)/wb_slice/4_gpl.odb $(FLOW_GRADE)))
$(eval $(call flow_stage,wb_slice,5_1_cts,flow/scripts/clock_tree.tcl,flow/wb_slice/closure.tcl $(FLOW_BUILD)/wb_slice/5_place.odb $(FLOW_GRADE),$(FLOW_REPAIR_CORNERS)))
$(eval $(call flow_stage,wb_slice,5_2_grt,flow/scripts/global_route.tcl,flow/scripts/clock_nets.tcl flow/wb_slice/closure.tcl $(FLOW_BUILD)/wb_slice/5_1_cts.odb $(FLOW_GRADE),$(FLOW_REPAIR_CORNERS)))
$(eval $(call flow_stage,wb_slice,5_3_route,flow/scripts/detail_route.tcl,flow/wb_slice/closure.tcl $(FLOW_BUILD)/wb_slice/5_2_grt.odb $(FLOW_GRADE)))
$(eval $(call flow_stage,wb_slice,5_4_swap,flow/scripts/vt_swap.tcl,flow/wb_slice/closure.tcl $(FLOW_BUILD)/wb_slice/flow_eco.txt $(FLOW_BUILD)/wb_slice/5_3_route.odb $(FLOW_GRADE),$(FLOW_REPAIR_CORNERS)))
$(eval $(call flow_stage,wb_slice,5_5_eco,flow/scripts/eco.tcl,flow/scripts/eco_sessions.sh flow/scripts/clock_nets.tcl flow/wb_slice/closure.tcl $(FLOW_BUILD)/wb_slice/5_4_swap.odb $(FLOW_GRADE),$(FLOW_ECO_SESSIONS_wb_slice)))
$(eval $(call flow_clean,wb_slice,flow/scripts/eco.tcl flow/scripts/clock_nets.tcl flow/wb_slice/closure.tcl $(FLOW_BUILD)/wb_slice/5_5_eco.odb $(FLOW_BUILD)/wb_slice/reports/5_5_eco.rpt $(wildcard $(FLOW_BUILD)/wb_slice/5_5_eco_markers.odb) $(FLOW_GRADE)))
$(eval $(call flow_stage,wb_slice,6_final,flow/scripts/final.tcl,flow/wb_slice/closure.tcl $(FLOW_BUILD)/wb_slice/$(FLOW_FINAL_wb_slice).odb $(FLOW_GRADE),FLOW_SOURCE=$(FLOW_FINAL_wb_slice)))

# The repair round writes its report beside its database.
$(FLOW_BUILD)/wb_slice/reports/5_5_eco.rpt: $(FLOW_BUILD)/wb_slice/5_5_eco.odb ;
$(FLOW_BUILD)/wb_top/reports/5_5_eco.rpt: $(FLOW_BUILD)/wb_top/5_5_eco.odb ;

# The final stage writes its extraction beside its database.
$(FLOW_BUILD)/wb_slice/6_final.spef: $(FLOW_BUILD)/wb_slice/6_final.odb ;
$(FLOW_BUILD)/wb_top/6_final.spef: $(FLOW_BUILD)/wb_top/6_final.odb ;

# The stitch writes the chain list beside the slice's placed database.
$(FLOW_BUILD)/wb_slice/scan_chains.txt: $(FLOW_BUILD)/wb_slice/4_gpl.odb ;

FLOW_SLICE_VIEWS := $(FLOW_BUILD)/wb_slice/wb_slice.lef $(FLOW_BUILD)/wb_slice/wb_slice_ss.lib $(FLOW_BUILD)/wb_slice/wb_slice_ff.lib

# The top is placed on the early views of the placed slice, whose abstract
# blocks M1 to M6 over the whole slice as the routed one does, and builds its
# tree on the routed slice's views.
FLOW_EARLY_VIEWS := $(FLOW_BUILD)/wb_slice/early/wb_slice.lef $(FLOW_BUILD)/wb_slice/early/wb_slice_ss.lib
FLOW_EARLY_SLICE := FLOW_SLICE_VIEWS=$(FLOW_BUILD)/wb_slice/early

$(eval $(call flow_stage,wb_top,2_floorplan,flow/scripts/wb_top_floorplan.tcl,$(FLOW_BUILD)/wb_top/1_synth.v $(FLOW_GRADE) $(FLOW_EARLY_VIEWS),$(FLOW_EARLY_SLICE)))
$(eval $(call flow_stage,wb_top,3_pdn,flow/scripts/wb_top_pdn.tcl,$(FLOW_BUILD)/wb_top/2_floorplan.odb,$(FLOW_EARLY_SLICE)))
$(eval $(call flow_stage,wb_top,4_gpl,flow/scripts/global_place.tcl,$(FLOW_BUILD)/wb_top/3_pdn.odb $(FLOW_GRADE) $(FLOW_EARLY_VIEWS) $(FLOW_BUILD)/wb_slice/scan_chains.txt,$(FLOW_EARLY_SLICE)))
$(eval $(call flow_stage,wb_top,5_place,flow/scripts/detail_place.tcl,$(FLOW_BUILD)/wb_top/4_gpl.odb $(FLOW_GRADE) $(FLOW_EARLY_VIEWS),$(FLOW_EARLY_SLICE)))
$(eval $(call flow_stage,wb_top,5_1_cts,flow/scripts/clock_tree.tcl,flow/scripts/slice_trunk.tcl flow/scripts/ring_leaves.tcl flow/wb_top/closure.tcl $(FLOW_BUILD)/wb_top/5_place.odb $(FLOW_GRADE) $(FLOW_SLICE_VIEWS),$(FLOW_REPAIR_CORNERS)))
$(eval $(call flow_stage,wb_top,5_2_grt,flow/scripts/global_route.tcl,flow/scripts/clock_nets.tcl flow/wb_top/closure.tcl $(FLOW_BUILD)/wb_top/5_1_cts.odb $(FLOW_GRADE) $(FLOW_SLICE_VIEWS),$(FLOW_REPAIR_CORNERS)))
$(eval $(call flow_stage,wb_top,5_3_route,flow/scripts/detail_route.tcl,flow/wb_top/closure.tcl $(FLOW_BUILD)/wb_top/5_2_grt.odb $(FLOW_GRADE) $(FLOW_SLICE_VIEWS)))
$(eval $(call flow_stage,wb_top,5_4_swap,flow/scripts/vt_swap.tcl,flow/wb_top/closure.tcl $(FLOW_BUILD)/wb_top/flow_eco.txt $(FLOW_BUILD)/wb_top/5_3_route.odb $(FLOW_GRADE) $(FLOW_SLICE_VIEWS),$(FLOW_REPAIR_CORNERS)))
$(eval $(call flow_stage,wb_top,5_5_eco,flow/scripts/eco.tcl,flow/scripts/eco_sessions.sh flow/scripts/clock_nets.tcl flow/wb_top/closure.tcl $(FLOW_BUILD)/wb_top/5_4_swap.odb $(FLOW_GRADE) $(FLOW_SLICE_VIEWS),$(FLOW_ECO_SESSIONS_wb_top)))
$(eval $(call flow_clean,wb_top,flow/scripts/eco.tcl flow/scripts/clock_nets.tcl flow/wb_top/closure.tcl $(FLOW_BUILD)/wb_top/5_5_eco.odb $(FLOW_BUILD)/wb_top/reports/5_5_eco.rpt $(wildcard $(FLOW_BUILD)/wb_top/5_5_eco_markers.odb) $(FLOW_GRADE) $(FLOW_SLICE_VIEWS)))
$(eval $(call flow_stage,wb_top,6_final,flow/scripts/final.tcl,flow/wb_top/closure.tcl $(FLOW_BUILD)/wb_top/$(FLOW_FINAL_wb_top).odb $(FLOW_GRADE) $(FLOW_SLICE_VIEWS),FLOW_SOURCE=$(FLOW_FINAL_wb_top)))

# ============================================================================
# GDS
# ============================================================================

# KLayout streams the DEF with the kit's cell GDS; the fakeram macros have
# no layout of their own, so they are let through empty.
FLOW_KLAYOUT_PYTHON ?= python3
FLOW_GDS_wb_slice := $(wildcard $(FLOW_KIT)/gds/asap7sc7p5t_28_*_220121a.gds)
FLOW_GDS_wb_top   := $(FLOW_GDS_wb_slice) $(FLOW_BUILD)/wb_slice/6_final.gds
FLOW_LEF_wb_slice := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                     $(FLOW_KIT)/lef/fakeram_256x64.lef $(FLOW_KIT)/lef/fakeram7_64x256.lef
FLOW_LEF_wb_top   := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                     $(FLOW_KIT)/lef/fakeram_256x128.lef $(FLOW_KIT)/lef/fakeregfile_128x64.lef $(FLOW_BUILD)/wb_slice/wb_slice.lef

define flow_gds
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb $(filter $(FLOW_BUILD)/%,$(FLOW_GDS_$(1)))
	$(FLOW_KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_KIT)/KLayout/asap7.lyt \
	    --output $(FLOW_BUILD)/$(1)/klayout.lyt --lef-files $(FLOW_LEF_$(1)) --reference-dir $(FLOW_BUILD)/$(1)
	$$(call flow_run,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/6_final.def \
	    -rd in_files="$(FLOW_GDS_$(1))" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,$(FLOW_BUILD)/$(1)/logs/6_gds.log,$(1) GDS)
endef

$(eval $(call flow_gds,wb_slice))
$(eval $(call flow_gds,wb_top))

# ============================================================================
# Slice views for the top
# ============================================================================

# Abstract LEF and Liberty at SS, TT and FF from the routed and extracted
# slice, one corner per session. Top synthesis needs only the slice's pins,
# so it reads early views of the placed slice and need not wait for routing.
define flow_views
$(3)/views.sum: $(FLOW_BUILD)/wb_slice/$(1).odb $(2) FORCE
	$$(call flow_sum,$$@,flow/scripts/abstract.tcl $(FLOW_BUILD)/wb_slice/$(1).odb $(2) $(FLOW_COMMON) $(FLOW_SDC_wb_slice))

$(3)/wb_slice.lef $(foreach corner,$(4),$(3)/wb_slice_$(corner).lib) &: $(3)/views.sum
	$(foreach corner,$(4),$$(call flow_run,FLOW_SOURCE=$(1) FLOW_VIEWS=$(3) FLOW_CORNER=$(shell echo $(corner) | tr a-z A-Z) \
	    $$(call FLOW_OPENROAD,wb_slice) flow/scripts/abstract.tcl,$(FLOW_BUILD)/wb_slice/logs/views_$(1)_$(corner).log,wb_slice $(corner) view of $(1))
	)
endef

# The final views' setup and hold constraints carry the grade's derates,
# measured by scripts/handoff/input_margins.tcl (abstract.tcl).
$(eval $(call flow_views,6_final,$(FLOW_BUILD)/wb_slice/6_final.spef scripts/handoff/input_margins.tcl,$(FLOW_BUILD)/wb_slice,ss tt ff))
$(eval $(call flow_views,5_place,,$(FLOW_BUILD)/wb_slice/early,ss))

floorplan-slice: $(FLOW_BUILD)/wb_slice/2_floorplan.odb
pdn-slice:       $(FLOW_BUILD)/wb_slice/3_pdn.odb
gpl-slice:       $(FLOW_BUILD)/wb_slice/4_gpl.odb
place-slice:     $(FLOW_BUILD)/wb_slice/5_place.odb
cts-slice:       $(FLOW_BUILD)/wb_slice/5_1_cts.odb
grt-slice:       $(FLOW_BUILD)/wb_slice/5_2_grt.odb
route-slice:     $(FLOW_BUILD)/wb_slice/5_3_route.odb
eco-slice:       $(FLOW_BUILD)/wb_slice/5_6_clean.odb
final-slice:     $(FLOW_BUILD)/wb_slice/6_final.odb $(FLOW_BUILD)/wb_slice/6_final.gds
abstract-slice:  $(FLOW_BUILD)/wb_slice/wb_slice.lef $(FLOW_BUILD)/wb_slice/wb_slice_ss.lib $(FLOW_BUILD)/wb_slice/wb_slice_tt.lib $(FLOW_BUILD)/wb_slice/wb_slice_ff.lib
floorplan-top:   $(FLOW_BUILD)/wb_top/2_floorplan.odb
pdn-top:         $(FLOW_BUILD)/wb_top/3_pdn.odb
gpl-top:         $(FLOW_BUILD)/wb_top/4_gpl.odb
place-top:       $(FLOW_BUILD)/wb_top/5_place.odb
cts-top:         $(FLOW_BUILD)/wb_top/5_1_cts.odb
grt-top:         $(FLOW_BUILD)/wb_top/5_2_grt.odb
route-top:       $(FLOW_BUILD)/wb_top/5_3_route.odb
eco-top:         $(FLOW_BUILD)/wb_top/5_6_clean.odb
final-top:       $(FLOW_BUILD)/wb_top/6_final.odb $(FLOW_BUILD)/wb_top/6_final.gds

place: place-slice place-top
final: final-slice abstract-slice final-top

# ============================================================================
# Checks
# ============================================================================

FLOW_CHECK_FLOORPLAN = FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/wb_slice/4_gpl.odb
	CHECK_LEVEL=wb_slice CHECK_DESIGN=$(FLOW_BUILD)/wb_slice/4_gpl.odb CHECK_SETTINGS=flow/wb_slice/settings.tcl $(FLOW_CHECK_FLOORPLAN)
	@if [ -f $(FLOW_BUILD)/wb_top/4_gpl.odb ]; then \
	    echo "check-floorplan: wb_top at $(FLOW_BUILD)/wb_top/4_gpl.odb"; \
	    CHECK_LEVEL=wb_top CHECK_DESIGN=$(FLOW_BUILD)/wb_top/4_gpl.odb CHECK_SETTINGS=flow/wb_top/settings.tcl $(FLOW_CHECK_FLOORPLAN); \
	else \
	    echo "check-floorplan: wb_top not placed ($(FLOW_BUILD)/wb_top/4_gpl.odb missing), its check skipped"; \
	fi

# Slice synthesis, floorplan, grid and global placement. A name in the SDC
# that matches nothing, an unconstrained endpoint, an illegal macro and an
# unconnected supply each stop the stage that finds it.
ci-flow: check-grade check-cases $(FLOW_BUILD)/wb_slice/4_gpl.odb check-floorplan

# Share of flops behind clock gates on a placed level (at least 95%).
FLOW_CHECK_GATING = FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 1 -exit scripts/check_gated_flops.tcl

check-gating: $(FLOW_BUILD)/wb_slice/5_place.odb
	CHECK_DESIGN=$(FLOW_BUILD)/wb_slice/5_place.odb $(FLOW_CHECK_GATING)
	@if [ -f $(FLOW_BUILD)/wb_top/5_place.odb ]; then CHECK_DESIGN=$(FLOW_BUILD)/wb_top/5_place.odb $(FLOW_CHECK_GATING); fi

# Every session of a stage that repairs hold loads SS and FF.
check-corners:
	$(FLOW_PYTHON) scripts/check_corners.py

# The checkers must fail on the planted faults under tests/cases.
check-cases:
	@mkdir -p $(FLOW_BUILD)
	@if $(FLOW_PYTHON) scripts/check_corners.py 'FLOW_REPAIR_CORNERS=FLOW_CORNERS=SS' > $(FLOW_BUILD)/check_cases_corners.log 2>&1; then \
	    echo "check-cases: check_corners.py passed hold-repair stages with the slow corner alone"; exit 1; \
	elif [ "$$(grep -c '^FAIL wb_.* loads SS, not SS and FF' $(FLOW_BUILD)/check_cases_corners.log)" != 10 ]; then \
	    echo "check-cases: check_corners.py stopped without judging, see $(FLOW_BUILD)/check_cases_corners.log"; exit 1; \
	else echo "check-cases: check_corners.py fails with FLOW_REPAIR_CORNERS set to SS alone, as it must"; fi
	@if $(FLOW_PYTHON) scripts/check_grade.py tests/cases/grade_low_sram.tcl > $(FLOW_BUILD)/check_cases_grade.log 2>&1; then \
	    echo "check-cases: check_grade.py passed a low SRAM derate"; exit 1; \
	elif ! grep -q "^FAIL .*sram late derate" $(FLOW_BUILD)/check_cases_grade.log; then \
	    echo "check-cases: check_grade.py stopped without judging, see $(FLOW_BUILD)/check_cases_grade.log"; exit 1; \
	else echo "check-cases: check_grade.py fails on tests/cases/grade_low_sram.tcl, as it must"; fi
	@if CHECK_LEVEL=wb_slice CHECK_DESIGN=tests/cases/floorplan_bad/wb_slice.def \
	    CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl $(FLOW_CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_cases_floorplan.log 2>&1; then \
	    echo "check-cases: check_floorplan.tcl passed the faulty floorplan"; exit 1; \
	elif ! grep -q "^FAIL" $(FLOW_BUILD)/check_cases_floorplan.log; then \
	    echo "check-cases: check_floorplan.tcl stopped without judging, see $(FLOW_BUILD)/check_cases_floorplan.log"; exit 1; \
	else echo "check-cases: check_floorplan.tcl fails on tests/cases/floorplan_bad, as it must"; fi
	@if CHECK_LEVEL=wb_top CHECK_DESIGN=tests/cases/floorplan_top_bad/wb_top.def \
	    CHECK_SETTINGS=tests/cases/floorplan_top_bad/settings.tcl $(FLOW_CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_cases_floorplan_top.log 2>&1; then \
	    echo "check-cases: check_floorplan.tcl passed the top with misplaced ports"; exit 1; \
	fi
	@for line in '^FAIL store port on the west edge: 561 of 562 ports (worst st_ready ' \
	             '^FAIL record port on the north edge: 65 of 66 ports (worst rec_data\[63\] ' \
	             '^FAIL slice scan on the west edge: no port matches' '^FAIL slice scan on the east edge: no port matches' \
	             '^FAIL ports outside every group: 1 (test_mode)' '^PASS drain port on the east edge: 517 of 517 ports' \
	             '^PASS ring port on the south edge: 22 of 22 ports'; do \
	    if ! grep -q -- "$$line" $(FLOW_BUILD)/check_cases_floorplan_top.log; then \
	        echo "check-cases: check_floorplan.tcl lacks '$$line' on tests/cases/floorplan_top_bad, see $(FLOW_BUILD)/check_cases_floorplan_top.log"; exit 1; \
	    fi; \
	done
	@echo "check-cases: check_floorplan.tcl fails on tests/cases/floorplan_top_bad, as it must"
	@if CHECK_DESIGN=tests/cases/gating_low/gating_low.v CHECK_TOP=gating_low $(FLOW_CHECK_GATING) > $(FLOW_BUILD)/check_cases_gating.log 2>&1; then \
	    echo "check-cases: check_gated_flops.tcl passed a netlist with one gated flop in three"; exit 1; \
	elif ! grep -q "^FAIL 1 of 3" $(FLOW_BUILD)/check_cases_gating.log; then \
	    echo "check-cases: check_gated_flops.tcl stopped without judging, see $(FLOW_BUILD)/check_cases_gating.log"; exit 1; \
	else echo "check-cases: check_gated_flops.tcl fails on tests/cases/gating_low, as it must"; fi
	@FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 1 -exit tests/cases/scan_ports/run.tcl > $(FLOW_BUILD)/check_cases_scan_ports.log 2>&1 || \
	    { echo "check-cases: the scan-port case stopped, see $(FLOW_BUILD)/check_cases_scan_ports.log"; exit 1; }
	@if [ "$$(grep -c '^FAIL check_scan_' $(FLOW_BUILD)/check_cases_scan_ports.log)" != 2 ]; then \
	    echo "check-cases: a scan-port check passed its planted fault, see $(FLOW_BUILD)/check_cases_scan_ports.log"; exit 1; \
	else echo "check-cases: check_scan_inputs and check_scan_outputs fail on tests/cases/scan_ports, as they must"; fi
