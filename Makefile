SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN := l2p
THREADS ?= 8
BUILD := build
SYNTH := $(BUILD)/synth
export SYNTH_DIR = $(SYNTH)
CI := $(BUILD)/ci

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# ABC hangs where TMPDIR is long and TERM is unset or dumb.
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := THREADS=$(THREADS) openroad -no_init -no_splash
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)

RTL := $(shell sed -e 's/\#.*//' rtl/FILES 2>/dev/null)

# A stage runs again only when the hash of its inputs' names and contents
# changes, because every checkout is laid anew while build/ is kept.
# $(call stage,STAMP,INPUTS,COMMANDS)
define stage
	@mkdir -p $(dir $(1))
	@hash=$$(set -o pipefail; sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(1); \
		$(3) && echo $$hash > $(1); \
	fi
endef

.PHONY: all synth synth-units synth-timing signoff model clean ci ci-sources ci-synth ci-place ci-early ci-layout ci-floorplan

all: synth

# Synthesis

SYNTH_INPUTS := rtl/FILES $(RTL) flow/synth/synth.tcl flow/synth/scan.tcl flow/l2p/setup.tcl flow/lib/libraries.tcl

synth: $(SYNTH)/$(DESIGN).v synth-timing

$(SYNTH)/$(DESIGN).v: FORCE
	$(call stage,$(SYNTH)/synth.sha,$(SYNTH_INPUTS), \
		{ $(YOSYS) -q -l $(SYNTH)/yosys.log -c flow/synth/synth.tcl > /dev/null 2>&1 || { tail -20 $(SYNTH)/yosys.log; false; }; } && \
		$(OPENROAD) -log $(SYNTH)/scan.log -exit flow/synth/scan.tcl > /dev/null && \
		grep -E '^(scan replacement|cells):' $(SYNTH)/scan.log)

synth-timing: $(SYNTH)/$(DESIGN).v
	$(call stage,$(SYNTH)/timing.sha,$(SYNTH)/$(DESIGN).v constraints/*.sdc flow/synth/timing.tcl, \
		MODE=func $(OPENROAD) -log $(SYNTH)/timing_func.log -exit flow/synth/timing.tcl > /dev/null && \
		MODE=shift $(OPENROAD) -log $(SYNTH)/timing_shift.log -exit flow/synth/timing.tcl > /dev/null && \
		grep -H '^worst slack' $(SYNTH)/timing_func.txt $(SYNTH)/timing_shift.txt)

# Cell count by unit, with each unit flattened on its own
synth-units:
	$(call stage,$(SYNTH)/units/units.sha,$(SYNTH_INPUTS), \
		SYNTH_BY_UNIT=1 SYNTH_DIR=$(SYNTH)/units $(YOSYS) -q -l $(SYNTH)/units/yosys.log -c flow/synth/synth.tcl > /dev/null 2>&1 || \
			{ tail -20 $(SYNTH)/units/yosys.log; false; })
	@awk '/design hierarchy/ {on = 1} on && /^ +[0-9]+ / {print; rows = 1} rows && /^$$/ {exit}' $(SYNTH)/units/units.txt

# Floorplan, power grid and placement
-include flow/physical.mk
PLACED_ODB ?= $(BUILD)/pnr/placed.odb

-include flow/handoff.mk
-include flow/checks.mk
-include flow/power.mk

# Sign-off
# Every result from the sources to the GDS and the hand-off views, then the
# sign-off command and the project's own checks. Each item runs even when an
# earlier one failed, unless it needs the output of a failed one, and the
# summary goes to $(SIGNOFF_DIR)/summary.tsv.
SIGNOFF_DIR := $(BUILD)/signoff_summary
SIGNOFF_ITEMS := synth final:synth handoff:final signoff:handoff scan-sim:final scan-sim-bad:final \
	four-state engine-gate-bad hit-bound hit-bound-room hit-bound-stall room-replay stage1-order lookup-order lookup-history write-rate full-table layout-metrics:final clock-report:final power-ratio:final

signoff:
	@mkdir -p $(SIGNOFF_DIR); printf 'item\tseconds\tresult\n' > $(SIGNOFF_DIR)/summary.tsv; failed=""; \
	for entry in $(SIGNOFF_ITEMS); do \
		item=$${entry%%:*}; needs=$${entry#$$item}; needs=$${needs#:}; \
		start=$$(date +%s); \
		if [ -n "$$needs" ] && [[ " $$failed " == *" $$needs "* ]]; then result="blocked by $$needs"; failed="$$failed $$item"; \
		elif $(MAKE) --no-print-directory signoff-$$item; then result=pass; \
		else result=FAIL; failed="$$failed $$item"; fi; \
		printf '%s\t%s\t%s\n' $$item $$(( $$(date +%s) - start )) "$$result" >> $(SIGNOFF_DIR)/summary.tsv; \
	done; \
	cat $(SIGNOFF_DIR)/summary.tsv; \
	[ -z "$$failed" ]

signoff-synth: synth
signoff-final: final
signoff-handoff: handoff
signoff-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(PNR)/final.odb
signoff-scan-sim-bad:
	$(MAKE) --no-print-directory scan-sim-bad SCAN_LAYOUT=$(PNR)/final.odb
signoff-four-state: four-state
signoff-engine-gate-bad: engine-gate-bad
signoff-hit-bound: hit-bound
signoff-hit-bound-room: hit-bound-room
signoff-hit-bound-stall: hit-bound-stall
signoff-room-replay: room-replay
signoff-stage1-order: stage1-order
signoff-lookup-order: lookup-order
signoff-lookup-history: lookup-history
signoff-write-rate: write-rate
signoff-full-table: full-table
signoff-layout-metrics: layout-metrics
# The clock and power figures of the routed block come from its extracted
# parasitics. Without SPEF, both read placement estimates: signoff-2's clock
# report gave the tree stage's estimate of 121.1 ps of skew that way. The
# hand-off runs both on its own SPEF and keeps their reports, so these items
# only judge the verdicts.
signoff-clock-report: handoff-clock
	@grep -E ' limit |^clock-report: ' $(HANDOFF)/reports/clock_report.txt
	@grep -q '^clock-report: PASS$$' $(HANDOFF)/reports/clock_report.txt
signoff-power-ratio: handoff-power
	@grep '^idle to load: ' $(HANDOFF)/reports/power_ratio.txt
	@grep -q '^idle to load: .*: pass$$' $(HANDOFF)/reports/power_ratio.txt

# The whole sign-off run, recorded in runs/signoff.csv
signoff-signoff:
	$(SIGNOFF) --record

# Protocol models
-include model/murphi/model.mk
-include model/stage1/stage1.mk
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model: model/murphi/model.mk is missing" >&2; exit 1
endif

# Cycle model of the lookup history (not part of CI)
# The present rules and the two weakened rule sets must fail.
HISTORY_MODEL := python3 model/lookup_history.py
.PHONY: model-history
model-history:
	$(HISTORY_MODEL) --rules current --ops 2 --foreign 1 --expect fault
	$(HISTORY_MODEL) --rules proposed --ops 2 --foreign 1
	$(HISTORY_MODEL) --rules current --ops 3 --foreign 0 --expect fault
	$(HISTORY_MODEL) --rules proposed --ops 3 --foreign 0
	$(HISTORY_MODEL) --rules proposed --ops 3 --foreign 0 --depth 1
	$(HISTORY_MODEL) --rules proposed --ops 3 --foreign 0 --no-unfill --expect fault
	$(HISTORY_MODEL) --rules proposed --ops 3 --foreign 0 --depth 1 --no-reserve --expect fault

# Continuous integration
# The source checks run beside synthesis and global placement. Once the block
# is placed, the early check runs beside the floorplan and layout checks. A
# stage runs even when another failed, unless it needs the output of a failed
# one, and its start, time and result go to $(CI)/times.tsv.
CI_CHECKS := lock,design,bench,coverage,mutants
CI_STAGES := sources synth place early floorplan layout

# THREADS is the budget of the whole run. Synthesis and placement keep four
# and the layout check two. The source checks take the rest, and the early
# check takes what the source checks have given back when it starts.
CI_FLOW_THREADS := 4
CI_LAYOUT_THREADS := 2

ci:
	@rm -rf $(CI)/stages; mkdir -p $(CI)/stages; begin=$$(date +%s); \
	run() { \
		local stage=$$1 needs=$$2 threads=$$3 start=$$(date +%s) result; \
		if [ -n "$$needs" ] && [ "$$(cat $(CI)/stages/$$needs.result)" != pass ]; then result="blocked by $$needs"; : > $(CI)/stages/$$stage.log; \
		elif $(MAKE) --no-print-directory ci-$$stage THREADS=$$threads > $(CI)/stages/$$stage.log 2>&1; then result=pass; \
		else result=FAIL; fi; \
		printf '%s\t%s\t%s\t%s\n' $$stage $$(( start - begin )) $$(( $$(date +%s) - start )) "$$result" > $(CI)/stages/$$stage.row; \
		echo "$$result" > $(CI)/stages/$$stage.result; \
		{ echo "== $$stage: $$result"; cat $(CI)/stages/$$stage.log; } | flock $(CI)/stages/print.lock cat; \
	}; \
	source_threads=$$(( $(THREADS) - $(CI_FLOW_THREADS) > 0 ? $(THREADS) - $(CI_FLOW_THREADS) : 1 )); \
	run sources "" $$source_threads & \
	run synth "" $(CI_FLOW_THREADS); \
	run place synth $(CI_FLOW_THREADS); \
	early_threads=$$(( $(THREADS) - $(CI_LAYOUT_THREADS) )); \
	[ -f $(CI)/stages/sources.result ] || early_threads=$$(( early_threads - source_threads )); \
	run early place $$(( early_threads > 0 ? early_threads : 1 )) & \
	run floorplan place $(CI_LAYOUT_THREADS); \
	run layout place $(CI_LAYOUT_THREADS); \
	wait; \
	printf 'stage\tstart\tseconds\tresult\n' > $(CI)/times.tsv; \
	cat $(addprefix $(CI)/stages/,$(addsuffix .row,$(CI_STAGES))) >> $(CI)/times.tsv; \
	printf 'total\t0\t%s\t\n' $$(( $$(date +%s) - begin )) >> $(CI)/times.tsv; \
	cat $(CI)/times.tsv; \
	failed=$$(cat $(addprefix $(CI)/stages/,$(addsuffix .result,$(CI_STAGES))) | grep -c -v -x pass); \
	echo "$$(( $(words $(CI_STAGES)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# design.json must name exactly the files of rtl/FILES, in that order.
ci-sources:
	@python3 -c 'import json, sys; files = json.load(open("design.json"))["files"]; \
		order = "$(RTL)".split(); \
		sys.exit(0 if files == order else "design.json files differ from rtl/FILES")'
	$(SIGNOFF) --only $(CI_CHECKS) --out $(CI)/sources

ci-synth: $(SYNTH)/$(DESIGN).v

# CI takes the flow through global placement only; make signoff goes on.
GLOBAL_ODB := $(BUILD)/pnr/place_global.odb

ci-place: place-global

ci-early: place-global
	$(SIGNOFF) --early $(GLOBAL_ODB) --out $(CI)/early

# Macros, taps and supply connections of the legalized global placement
ci-layout: place-legal
	$(SIGNOFF) --only placement,macros,grid -D layout=$(BUILD)/pnr/place_legal.odb --out $(CI)/layout

ci-floorplan: check-floorplan-bad place-global
	LAYOUT=$(GLOBAL_ODB) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
		$(PNR_OPENROAD) -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(SYNTH) $(CI) $(BUILD)/signoff $(CLEAN_DIRS)

FORCE:
