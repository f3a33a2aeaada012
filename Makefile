# ============================================================================
# Makefile
# Build, flow, models and sign-off of the write buffer
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS    ?= 8
SIGNOFF    ?= signoff
# Flags of the two full sign-off runs of 'make signoff': --release for a
# release, or --record to write runs/signoff.csv. The sign-off takes only
# one of them in a run, since a release compares its figures with the
# record.
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-function ci-layout ci-early ci-checks model signoff signoff-wb_slice signoff-wb_top clean

all: final

include flow/flow.mk
-include model/model.mk
-include tb/scan.mk tb/xstate.mk scripts/timing.mk scripts/layout.mk scripts/power.mk scripts/scan_paths.mk scripts/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench and mutant checks run beside the flow, each on its own cores
ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-layout ci-checks

ci-layout: ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/wb_slice.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_wb_slice
	$(SIGNOFF) run signoff/wb_top.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_wb_top

# The own checks must fail on their planted inputs; the four-state run is
# short enough to run on every landing.
ci-checks: $(FLOW_BUILD)/wb_slice/5_place.odb
	$(MAKE) --no-print-directory cases-timing cases-layout cases-power cases-scan cases-scan-paths cases-xstate check-xstate

ci-early: ci-flow synth-top check-gating
	$(SIGNOFF) run signoff/wb_slice.toml -j 4 --early build/wb_slice/4_gpl.odb --out build/signoff/early_wb_slice
	$(SIGNOFF) run signoff/wb_top.toml -j 4 --early build/wb_top/1_synth.v --out build/signoff/early_wb_top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level to GDS, then both full runs and the own checks side by side,
# SIGNOFF_JOBS at a time: the slice's run on 4 threads, the top's on
# THREADS, each own check on the one or two threads it takes. In sequence
# they took about 2 h 50 min (run R16); the top's run alone takes about
# 80 min of it. A failing step does not stop the rest: each step's verdict
# is kept in build/signoff/steps, its output is shown whole when it ends,
# and the target fails at the end if any step failed or left no verdict.
SIGNOFF_CHECKS := check-floorplan check-corners check-gating check-scan check-scan-paths check-xstate check-timing check-layout check-ir check-idle-power check-handoff-model
SIGNOFF_STEPS  := signoff-wb_top signoff-wb_slice $(SIGNOFF_CHECKS)
SIGNOFF_JOBS   ?= 3
SIGNOFF_THREADS_wb_slice ?= 4
SIGNOFF_THREADS_wb_top   ?= $(THREADS)

signoff: final
	@rm -rf build/signoff/steps && mkdir -p build/signoff/steps
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff-step-,$(SIGNOFF_STEPS)) || true; \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    verdict=$$(cat build/signoff/steps/$$step 2>/dev/null || echo "no verdict"); \
	    echo "signoff: $$step: $$verdict"; \
	    [ "$$verdict" = pass ] || failed="$$failed $$step"; \
	done; \
	echo "signoff: the steps took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

signoff-step-%:
	@echo "signoff: step $* started $$(date -u +%H:%M:%S)"; \
	if $(MAKE) --no-print-directory $*; then echo pass > build/signoff/steps/$*; else echo fail > build/signoff/steps/$*; fi; \
	echo "signoff: step $* ended $$(date -u +%H:%M:%S): $$(cat build/signoff/steps/$*)"

# One level's full sign-off run
signoff-wb_slice signoff-wb_top: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/wb_slice build/wb_top build/grade build/signoff
