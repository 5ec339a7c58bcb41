# Cycle model of the stage-1 rules for the hit bound (not part of CI, one thread)
# The former rules, from before the intake rules, must give a 6-cycle hit. The
# built rules are those of l2p_pipe, l2p_intake and l2p_commit, and every
# search must pass under them. stage1-model-ablations takes each rule out alone, and each
# must then fail a search.

STAGE1_BUILD := build/stage1
STAGE1_TIMEOUT := 1200

.PHONY: stage1-model stage1-model-ablations

stage1-model:
	@mkdir -p $(STAGE1_BUILD)
	@status=0; timeout $(STAGE1_TIMEOUT) python3 model/stage1/stage1_model.py --rules both > $(STAGE1_BUILD)/stage1.log 2>&1 || status=$$?; \
	grep -E '^(Former|Built|  case|  search|RESULT)' $(STAGE1_BUILD)/stage1.log; \
	echo "  log in $(STAGE1_BUILD)/stage1.log"; \
	[ $$status -eq 0 ] && grep -q '^RESULT PASS' $(STAGE1_BUILD)/stage1.log

stage1-model-ablations:
	@mkdir -p $(STAGE1_BUILD)
	@status=0; timeout $(STAGE1_TIMEOUT) python3 model/stage1/stage1_model.py --ablations > $(STAGE1_BUILD)/ablations.log 2>&1 || status=$$?; \
	cat $(STAGE1_BUILD)/ablations.log; \
	[ $$status -eq 0 ] && grep -q '^RESULT PASS' $(STAGE1_BUILD)/ablations.log
