# Murphi models of the merge, commit and fill ordering rules (not part of CI)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16

# name:source:deadlock mode:constant=value,...
MODEL_RUNS := \
  l2p_messages:l2p_messages:stuttering: \
  l2p_pipeline:l2p_pipeline:stuck: \
  l2p_pipeline_followup:l2p_pipeline:stuck:OPS_IU0=3,WRITES_IU0=2,OPS_IU2=0

# Each of these takes one fix out again and must find an error.
MODEL_COUNTEREXAMPLES := \
  cex_displace_before_fill:l2p_messages:stuttering:FIX_DISPLACE_WAITS_FOR_FILL=false \
  cex_reset_without_drain:l2p_messages:stuttering:FIX_RESET_DRAIN=false \
  cex_no_arming:l2p_messages:stuttering:FIX_ARMING=false \
  cex_no_slot_claim:l2p_messages:stuttering:SLOT_CLAIM=0 \
  cex_claim_while_waiting:l2p_messages:stuttering:SLOT_CLAIM=1 \
  cex_no_invalidate:l2p_messages:stuttering:FIX_DISPLACE_INVALIDATES=false \
  cex_no_fill_snapshot:l2p_messages:stuttering:FIX_FILL_SNAPSHOT=false \
  cex_duplicate_wrap:l2p_messages:stuttering:DUPLICATE_WINDOW=4 \
  cex_record_bypass_stage3:l2p_pipeline:stuck:RECORD_BYPASS=0 \
  cex_record_bypass_no_forward:l2p_pipeline:stuck:RECORD_BYPASS=1 \
  cex_tag_bypass_stage3:l2p_pipeline:stuck:TAG_BYPASS=0 \
  cex_pipe_displace_before_fill:l2p_pipeline:stuck:FIX_DISPLACE_WAITS_FOR_FILL=false \
  cex_pipe_no_invalidate:l2p_pipeline:stuck:FIX_DISPLACE_INVALIDATES=false \
  cex_slow_journal:l2p_pipeline:stuck:JOURNAL_CYCLES=8

# $(1) is the list of runs, $(2) is pass when no error may be found and
# error when one must be. A run cut off by the timeout fails either way.
define model_loop
	@set -e; mkdir -p $(MODEL_BUILD); \
	for run in $(1); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; rest=$${rest#*:}; \
	  mode=$${rest%%:*}; settings=$${rest#*:}; \
	  model=$(MODEL_BUILD)/$$name; \
	  cp $(MODEL_SOURCE)/$$source.m $$model.m; \
	  for setting in $$(echo $$settings | tr ',' ' '); do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^\([[:space:]]*$$constant\)[[:space:]]*:.*;/\1 : $$value;/" $$model.m; \
	    grep -q "^[[:space:]]*$$constant : $$value;" $$model.m || { echo "model $$name: FAIL, no constant $$constant"; exit 1; }; \
	  done; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$mode --output $$model.c $$model.m; \
	  $(MODEL_CC) -o $$model $$model.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$model > $$model.log 2>&1 || status=$$?; \
	  explored=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $$model.log | sed 's/^[[:space:]]*//' || true); \
	  found=$$(grep -m1 -E 'failed|violated|read of undefined|deadlock' $$model.log | sed 's/^[[:space:]]*//' || true); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, not finished in $(MODEL_TIMEOUT) s"; exit 1; \
	  elif [ "$(2)" = pass ] && [ $$status -eq 0 ] && grep -q 'No error found' $$model.log; then \
	    echo "model $$name: pass, $$explored"; \
	  elif [ "$(2)" = error ] && [ $$status -eq 1 ] && grep -q 'error(s) found' $$model.log; then \
	    echo "model $$name: error found as expected, $$found"; \
	  else \
	    echo "model $$name: FAIL (status $$status) $$found, see $$model.log"; exit 1; \
	  fi; \
	done
endef

.PHONY: model model-counterexamples

model:
	$(call model_loop,$(MODEL_RUNS),pass)

model-counterexamples:
	$(call model_loop,$(MODEL_COUNTEREXAMPLES),error)
