# ============================================================================
# model.mk
# Rumur checks of the protocol and pipeline models
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC      := gcc -std=gnu11 -O2 -mcx16

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# Each run is a model and the constants it overrides. The protocol model is
# checked at four sizes, because no single size holding every collision ends
# within the time limit.
MODEL_RUNS := pipeline protocol_set protocol_streams protocol_slices protocol_idle

pipeline_SOURCE          := wb_pipeline
pipeline_CONSTANTS       :=
protocol_set_SOURCE      := wb_protocol
protocol_set_CONSTANTS   :=
protocol_streams_SOURCE  := wb_protocol
protocol_streams_CONSTANTS := STREAMS=2 SKID_DEPTH=1 ADDRESSES=2 WAYS=1 \
                              QUARTER_LINES=1 PU_LINES=2
protocol_slices_SOURCE   := wb_protocol
protocol_slices_CONSTANTS := SKID_DEPTH=1 ADDRESSES=2 SLICE0_ADDRESSES=1 WAYS=1
protocol_idle_SOURCE     := wb_protocol
protocol_idle_CONSTANTS  := SKID_DEPTH=1 ADDRESSES=2 SLICE0_ADDRESSES=1 WAYS=1 \
                            IDLE_CLOSE=true

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

.PHONY: model model-tools

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).pass)
	@echo "model: $(words $(MODEL_RUNS)) passed, 0 failed"

model-tools:
	apt-get update
	apt-get install -y rumur

define MODEL_RUN
$(MODEL_BUILD)/$(1).m: model/$($(1)_SOURCE).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@
	for setting in $($(1)_CONSTANTS); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -Eq "^  $$$$name +: " $$@ || { echo "model: no constant $$$$name"; exit 1; }; \
	  sed -i -E "s/^(  $$$$name +: ).*;/\1$$$$value;/" $$@; \
	done

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (make model-tools)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread

$(MODEL_BUILD)/$(1).pass: $(MODEL_BUILD)/$(1)
	rm -f $$@
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1).log 2>&1 || { \
	  grep -A3 "error trace for\|violated" $(MODEL_BUILD)/$(1).log; \
	  tail -n 3 $(MODEL_BUILD)/$(1).log; \
	  echo "model: $(1) failed"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$(1).log | tail -n 1 | tee $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RUN,$(run))))
