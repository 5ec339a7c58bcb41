# Cycle model of the stage-1 rules for the hit bound (not part of CI)
# It must find the 6-cycle hits under the RTL's present rules and pass under
# the intake rules proposed for it (doc/design_review.rst, Review of intake
# rules for the hit bound), which are not built. One thread.

STAGE1_BUILD := build/stage1
STAGE1_TIMEOUT := 300

.PHONY: stage1-model

stage1-model:
	@mkdir -p $(STAGE1_BUILD)
	@status=0; timeout $(STAGE1_TIMEOUT) python3 model/stage1/stage1_model.py --rules both > $(STAGE1_BUILD)/stage1.log 2>&1 || status=$$?; \
	grep -E '^(Current|Proposed|  case|  search|RESULT)' $(STAGE1_BUILD)/stage1.log; \
	echo "  log in $(STAGE1_BUILD)/stage1.log"; \
	[ $$status -eq 0 ] && grep -q '^RESULT PASS' $(STAGE1_BUILD)/stage1.log
