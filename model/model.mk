# =============================================================================
# model.mk : builds and runs the protocol and traffic models
# =============================================================================

MODEL_SOURCE  ?= model
MODEL_BUILD   ?= build/model
MODEL_SECONDS ?= 300
MODEL_THREADS ?= 4

RUMUR         ?= rumur
MODEL_PYTHON  ?= python3
MODEL_GRANT   ?= 96
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck \
                 --pack-state off --counterexample-trace diff

# Each run is name:source:constant=value,... run one after another.
# LIVENESS=0 drops the liveness property, whose proof takes too long there.
MODEL_PASS := \
  messages:messages.m: \
  messages_contexts:messages.m:CONTEXTS=2,PAGES=1,WAYS=1 \
  pipeline:pipeline.m: \
  pipeline_halves:pipeline.m:WIDE_CLIENTS=2,WRITES=0 \
  pipeline_contexts:pipeline.m:CLIENTS=1,CONTEXTS=2,LIVENESS=0 \
  pipeline_conflict:pipeline.m:CLIENTS=1,PAGES=4,SETS=1,WAYS=1

# The walker rules as written, kept to hold the counterexample
MODEL_FAIL := \
  messages_as_written:messages.m:STALE_WAITS_FILL=0 \
  pipeline_as_written:pipeline.m:STALE_WAITS_FILL=0,LIVENESS=0
MODEL_FAIL_TEXT := fill_done with no fill waiting

.PHONY: model model-tool

model: model-tool
	@set -e; \
	for run in $(MODEL_PASS) $(MODEL_FAIL); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; sets=$${rest#*:}; \
	  expect=pass; \
	  case " $(MODEL_FAIL) " in *" $$run "*) expect=fail;; esac; \
	  model=$(MODEL_BUILD)/$$name.m; \
	  cp $(MODEL_SOURCE)/$$source $$model; \
	  liveness=1; \
	  for set in $$(echo $$sets | tr ',' ' '); do \
	    key=$${set%%=*}; value=$${set#*=}; \
	    if [ $$key = LIVENESS ]; then liveness=$$value; continue; fi; \
	    grep -q "^  $$key *: " $$model || { echo "model: $$key not in $$source"; exit 1; }; \
	    sed -i "s/^\(  $$key *: \).*;/\1$$value;/" $$model; \
	  done; \
	  if [ $$liveness = 0 ]; then sed -i '/^liveness/,/;$$/d' $$model; fi; \
	  $(RUMUR) -q $(RUMUR_FLAGS) $$model -o $(MODEL_BUILD)/$$name.c; \
	  $(MODEL_CC) $(MODEL_CFLAGS) $(MODEL_BUILD)/$$name.c -o $(MODEL_BUILD)/$$name -lpthread; \
	  echo "model: $$name ($$source $$sets), expected to $$expect"; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -v 'states explored in' $(MODEL_BUILD)/$$name.log | grep -E 'states, .* rules fired|error\(s\) found|No error found' || true; \
	  if [ $$status = 124 ]; then echo "model: $$name ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$expect = pass ] && [ $$status != 0 ]; then \
	    echo "model: $$name failed, see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	  if [ $$expect = fail ]; then \
	    if [ $$status = 0 ]; then echo "model: $$name lost its counterexample"; exit 1; fi; \
	    grep -q "$(MODEL_FAIL_TEXT)" $(MODEL_BUILD)/$$name.log || \
	      { echo "model: $$name failed for another reason"; exit 1; }; \
	  fi; \
	done
	@echo "model: arbitration, expected grant share >= $(MODEL_GRANT)%"; \
	log=$(MODEL_BUILD)/arbitration.log; \
	if $(MODEL_PYTHON) $(MODEL_SOURCE)/arbitration.py --min-grant $(MODEL_GRANT) > $$log 2>&1; \
	then cat $$log; else cat $$log; echo "model: arbitration failed, see $$log"; exit 1; fi

model-tool:
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) > /dev/null
