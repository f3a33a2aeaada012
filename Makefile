# ============================================================================
# Makefile
# Build, flow, models and sign-off of the write buffer
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS    ?= 8
SIGNOFF    ?= signoff
# Flags of the two full sign-off runs of 'make signoff', such as --release
# and --record for a release.
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-function ci-layout ci-early ci-checks model signoff clean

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

# Every level to GDS, both full runs, then the own checks. A failing step
# does not stop the rest; the target fails at the end if any step failed.
SIGNOFF_CHECKS := check-floorplan check-gating check-scan check-scan-paths check-xstate check-timing check-layout check-ir check-idle-power check-handoff-model

signoff: final
	@failed=""; \
	for config in wb_slice wb_top; do \
	    $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed $$config"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

clean:
	rm -rf build/wb_slice build/wb_top build/grade build/signoff
