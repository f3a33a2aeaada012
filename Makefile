# ============================================================================
# Makefile
# Build, flow, models and sign-off of the write buffer
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS    ?= 8
SIGNOFF    ?= signoff

.PHONY: all ci ci-function ci-layout ci-early model signoff clean

all: place

include flow/flow.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench and mutant checks run beside the flow, each on its own cores
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-layout: ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/wb_slice.toml -j 6 --only lock,design,bench,mutants --out build/signoff/ci_wb_slice
	$(SIGNOFF) run signoff/wb_top.toml -j 6 --only lock,design,bench,mutants --out build/signoff/ci_wb_top

ci-early: ci-flow synth-top check-gating
	$(SIGNOFF) run signoff/wb_slice.toml -j 4 --early build/wb_slice/4_gpl.odb --out build/signoff/early_wb_slice
	$(SIGNOFF) run signoff/wb_top.toml -j 4 --early build/wb_top/1_synth.v --out build/signoff/early_wb_top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff: place
	$(SIGNOFF) run signoff/wb_slice.toml -j $(THREADS)
	$(SIGNOFF) run signoff/wb_top.toml -j $(THREADS)

clean:
	rm -rf build/wb_slice build/wb_top build/grade build/signoff
