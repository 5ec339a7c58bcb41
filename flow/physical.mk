# Floorplan, power grid and placement

include flow/settings.mk

PNR_ENV := PNR_DIR=$(PNR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) THREADS=$(PNR_THREADS) \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS)
PNR_OPENROAD := openroad -no_init -no_splash -threads $(PNR_THREADS)

# Detailed routing repeats exactly at a fixed thread count too. It runs alone
# on the machine and takes twelve.
ROUTE_THREADS := 12
ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(ROUTE_THREADS)
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PYTHON_EXE ?= python3

FLOORPLAN_INPUTS := $(PNR_NETLIST) flow/l2p/floorplan.tcl flow/l2p/pdn.tcl flow/l2p/setup.tcl \
	flow/lib/libraries.tcl flow/lib/floorplan.tcl
PLACE_INPUTS := $(PNR)/floorplan.sha $(PNR_SDC) constraints/$(DESIGN)_interface.sdc flow/l2p/place.tcl flow/l2p/setup.tcl \
	flow/lib/libraries.tcl flow/lib/floorplan.tcl flow/lib/place.tcl flow/lib/scan_chains.tcl flow/settings.mk

CTS_INPUTS := $(PNR)/place.sha $(PNR_SDC) constraints/$(DESIGN)_interface.sdc flow/l2p/cts.tcl flow/l2p/cts_repair.tcl flow/l2p/setup.tcl \
	flow/lib/libraries.tcl flow/lib/floorplan.tcl flow/lib/place.tcl flow/lib/clock_tree.tcl flow/lib/gate_cloning.tcl flow/lib/scan_chains.tcl flow/lib/scan_reorder.tcl \
	flow/lib/timing.tcl flow/settings.mk

GRT_INPUTS := $(PNR)/cts.sha $(PNR_SDC) constraints/$(DESIGN)_interface.sdc flow/l2p/grt.tcl flow/l2p/setup.tcl \
	flow/lib/libraries.tcl flow/lib/floorplan.tcl flow/lib/place.tcl flow/lib/timing.tcl flow/settings.mk
ROUTE_INPUTS := $(PNR)/grt.sha flow/l2p/route.tcl flow/l2p/setup.tcl flow/lib/libraries.tcl flow/lib/place.tcl flow/settings.mk
ECO_INPUTS := $(PNR)/route.sha $(PNR_SDC) constraints/$(DESIGN)_interface.sdc flow/l2p/extract.tcl flow/l2p/clock_slew.tcl flow/l2p/eco.tcl flow/l2p/eco.sh \
	flow/l2p/setup.tcl flow/lib/libraries.tcl flow/lib/floorplan.tcl flow/lib/place.tcl flow/lib/timing.tcl flow/lib/eco_sizing.tcl flow/settings.mk
ECO_SETUP_INPUTS := $(PNR)/eco.sha $(PNR_SDC) constraints/$(DESIGN)_interface.sdc flow/l2p/extract.tcl flow/l2p/eco_setup.tcl \
	flow/l2p/setup.tcl flow/lib/libraries.tcl flow/lib/floorplan.tcl flow/lib/place.tcl flow/lib/timing.tcl flow/lib/eco_sizing.tcl flow/settings.mk
FINAL_INPUTS := $(PNR)/eco_setup.sha $(PNR_SDC) constraints/$(DESIGN)_interface.sdc flow/l2p/extract.tcl \
	flow/l2p/setup.tcl flow/lib/libraries.tcl flow/lib/timing.tcl

CLEAN_DIRS += $(PNR)

.PHONY: floorplan place-global place-legal place cts grt route eco eco-setup final picture check-floorplan check-floorplan-bad

floorplan: $(PNR_NETLIST)
	$(call stage,$(PNR)/floorplan.sha,$(FLOORPLAN_INPUTS), \
		$(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/floorplan.log -exit flow/l2p/floorplan.tcl > /dev/null && \
		grep '^outline:' $(PNR)/floorplan.log)

# Global placement alone, for CI
place-global: floorplan
	$(call stage,$(PNR)/place_global.sha,$(PLACE_INPUTS), \
		STOP_AFTER_GLOBAL=1 $(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/place_global.log -exit flow/l2p/place.tcl > /dev/null && \
		cat $(PNR)/reports/density_global.txt)

# Global placement made legal without repair, for the layout check of CI
place-legal: place-global
	$(call stage,$(PNR)/place_legal.sha,$(PNR)/place_global.sha flow/l2p/place_legal.tcl flow/lib/place.tcl, \
		$(PNR_ENV) THREADS=$(THREADS) openroad -no_init -no_splash -threads $(THREADS) -log $(PNR)/place_legal.log \
			-exit flow/l2p/place_legal.tcl > /dev/null)

place: floorplan
	$(call stage,$(PNR)/place.sha,$(PLACE_INPUTS), \
		$(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/place.log -exit flow/l2p/place.tcl > /dev/null && \
		cat $(PNR)/reports/density.txt && grep -A1 -E '^(worst slack|tns)' $(PNR)/reports/timing.txt)

# Clock tree with setup and hold repair
cts: place
	$(call stage,$(PNR)/cts.sha,$(CTS_INPUTS), \
		$(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/cts.log -exit flow/l2p/cts.tcl > $(PNR)/cts.out && \
		$(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/cts_repair.log -exit flow/l2p/cts_repair.tcl > $(PNR)/cts_repair.out && \
		head -4 $(PNR)/reports/cts.txt)

# Global routing with repair on its parasitics
grt: cts
	$(call stage,$(PNR)/grt.sha,$(GRT_INPUTS), \
		$(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/grt.log -exit flow/l2p/grt.tcl > $(PNR)/grt.out && \
		head -4 $(PNR)/reports/grt.txt)

# Detailed routing and fill
route: grt
	$(call stage,$(PNR)/route.sha,$(ROUTE_INPUTS), \
		$(PNR_ENV) THREADS=$(ROUTE_THREADS) $(ROUTE_OPENROAD) -log $(PNR)/route.log -exit flow/l2p/route.tcl > $(PNR)/route.out && \
		grep -E '^(Design area|\[INFO DRT-0199\])' $(PNR)/route.out)

# Repair on the routed block: the route is extracted at SS, the clock pins'
# slew is read at TT, and the ECO upsizes the clock drivers over the limit and
# repairs slew and hold on the route's parasitics, then reroutes the nets it
# touched.
eco: route
	$(call stage,$(PNR)/eco.sha,$(ECO_INPUTS), \
		$(PNR_ENV) CORNER=SS STAGE=route $(PNR_OPENROAD) -log $(PNR)/extract_route.log -exit flow/l2p/extract.tcl > $(PNR)/extract_route.out && \
		$(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/clock_slew.log -exit flow/l2p/clock_slew.tcl > $(PNR)/clock_slew.out && \
		$(PNR_ENV) THREADS=$(ROUTE_THREADS) flow/l2p/eco.sh $(ROUTE_OPENROAD) && \
		grep -h -E '^(routed|clock slew|eco:|\[INFO DRT-0199\])' $(PNR)/extract_route.out $(PNR)/clock_slew.out $(PNR)/eco.out)

# Setup sizing on the ECO's extracted parasitics, with the resized cells'
# nets routed again
eco-setup: eco
	$(call stage,$(PNR)/eco_setup.sha,$(ECO_SETUP_INPUTS), \
		$(PNR_ENV) CORNER=SS STAGE=eco $(PNR_OPENROAD) -log $(PNR)/extract_eco.log -exit flow/l2p/extract.tcl > $(PNR)/extract_eco.out && \
		$(PNR_ENV) THREADS=$(ROUTE_THREADS) $(ROUTE_OPENROAD) -log $(PNR)/eco_setup.log -exit flow/l2p/eco_setup.tcl > $(PNR)/eco_setup.out && \
		grep -h -E '^(routed|eco setup:|\[INFO DRT-0199\])' $(PNR)/extract_eco.out $(PNR)/eco_setup.out)

# Extraction and the timing of the final block, one corner a session
final: eco-setup
	$(call stage,$(PNR)/final.sha,$(FINAL_INPUTS), \
		$(PNR_ENV) CORNER=SS STAGE=eco_setup $(PNR_OPENROAD) -log $(PNR)/extract_SS.log -exit flow/l2p/extract.tcl > $(PNR)/extract_SS.out && \
		$(PNR_ENV) CORNER=FF STAGE=eco_setup $(PNR_OPENROAD) -log $(PNR)/extract_FF.log -exit flow/l2p/extract.tcl > $(PNR)/extract_FF.out && \
		cp $(PNR)/eco_setup.odb $(PNR)/final.odb && cp $(PNR)/eco_setup.def $(PNR)/final.def && cp $(PNR)/eco_setup.spef $(PNR)/final.spef && \
		grep -h '^routed' $(PNR)/extract_SS.out $(PNR)/extract_FF.out)

# Feed points for the drop analysis, from the floorplan into the sign-off
# configuration. check-power-sources fails when the committed copy is stale.
POWER_SOURCES := signoff/$(DESIGN)_power.toml
define power_sources_text
	{ echo "# Feed points of the supply nets where the chip's M8 straps cross the block's M7 straps, written by flow/l2p/pdn.tcl from the floorplan and copied here by make power-sources"; \
	echo "[power]"; cat $(PNR)/power_sources.toml; }
endef

.PHONY: power-sources check-power-sources
power-sources: floorplan
	$(power_sources_text) > $(POWER_SOURCES)

check-power-sources: floorplan
	@$(power_sources_text) | diff -q - $(POWER_SOURCES) > /dev/null || \
		{ echo "check-power-sources: $(POWER_SOURCES) differs from the floorplan's feed points; run make power-sources" >&2; exit 1; }
	@echo "check-power-sources: $(POWER_SOURCES) matches the floorplan"

picture: final
	$(PYTHON_EXE) scripts/layout_picture.py $(PNR)/final.def $(PNR)/l2p.png --lef-dir $(LEF_DIR)

# Floorplan and scan targets on the placed database, after the check has been
# seen to fail on the bad case
check-floorplan: check-floorplan-bad place
	LAYOUT=$(PNR)/placed.odb SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
		$(PNR_OPENROAD) -exit scripts/check_floorplan.tcl

# The same check on a floorplan with a rotated macro, a macro in a channel, a
# pin on the wrong side and the signal routing up to M8. It must fail, and name
# each of them.
check-floorplan-bad:
	@mkdir -p $(PNR)
	@if LAYOUT=tests/cases/floorplan_bad.def SIGNAL_LAYERS=M2-M8 CLOCK_LAYERS=$(CLOCK_LAYERS) \
		$(PNR_OPENROAD) -exit scripts/check_floorplan.tcl > $(PNR)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a bad floorplan" >&2; exit 1; \
	fi
	@for item in 'orientation R90' 'um apart' 'expected west' 'layers '; do \
		grep -q "$$item" $(PNR)/check_floorplan_bad.log || { echo "check-floorplan-bad: no '$$item' in the report" >&2; exit 1; }; \
	done
	@grep '^FAIL' $(PNR)/check_floorplan_bad.log

# Scan shift simulation
# Shifts a pattern through every chain of a netlist, written from the placed
# database unless SCAN_NETLIST names one, and checks each scan_out against the
# lengths in the chain report of the stitching step.
SCAN_SIM := $(PNR)/scan_sim
SCAN_LAYOUT ?= $(PNR)/placed.odb
SCAN_NETLIST ?= $(SCAN_SIM)/$(DESIGN).v
SCAN_CHAINS ?= $(PNR)/reports/scan_chains.txt
SCAN_VERILATOR := verilator --binary -j $(PNR_THREADS) --top-module scan_shift -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(call scan_shift,NETLIST,FOLDER)
define scan_shift
	NETLIST=$(1) MODELS=$(2)/cells.v yosys -q -l $(2)/cells.log -c scripts/scan_shift.tcl > /dev/null
	$(SCAN_VERILATOR) --Mdir $(2)/obj -o scan_shift scripts/scan_shift.v $(2)/cells.v $(1) > $(2)/verilator.log 2>&1 || \
		{ grep -m 10 '%Error' $(2)/verilator.log; false; }
	$(2)/obj/scan_shift $$(awk 'NR > 1 {printf "+length%d=%d ", $$1, $$3}' $(SCAN_CHAINS)) > $(2)/shift.log 2>&1; \
		status=$$?; grep -E '^(chain|scan)' $(2)/shift.log; exit $$status
endef

.PHONY: scan-sim scan-sim-bad

scan-sim:
	@mkdir -p $(SCAN_SIM)/good
	@test -s $(SCAN_CHAINS) || { echo "scan-sim: no chain report $(SCAN_CHAINS)" >&2; exit 1; }
	@if [ "$(SCAN_NETLIST)" = "$(SCAN_SIM)/$(DESIGN).v" ]; then \
		LAYOUT=$(SCAN_LAYOUT) NETLIST=$(SCAN_NETLIST) $(PNR_OPENROAD) -log $(SCAN_SIM)/netlist.log -exit scripts/scan_netlist.tcl > /dev/null; \
	fi
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_SIM)/good)

# The same simulation on a copy with chain 3 cut in the middle. It must fail,
# and name that chain.
scan-sim-bad:
	@mkdir -p $(SCAN_SIM)/bad
	LAYOUT=$(SCAN_LAYOUT) NETLIST=$(SCAN_SIM)/bad/$(DESIGN).v $(PNR_OPENROAD) -log $(SCAN_SIM)/bad/netlist.log \
		-exit tests/cases/scan_break.tcl > /dev/null
	@if $(MAKE) --no-print-directory scan-sim-run SCAN_RUN_NETLIST=$(SCAN_SIM)/bad/$(DESIGN).v SCAN_RUN_DIR=$(SCAN_SIM)/bad; then \
		echo "scan-sim-bad: the simulation passed a broken chain" >&2; exit 1; \
	fi
	@grep -q '^chain 3: FAIL' $(SCAN_SIM)/bad/shift.log || { echo "scan-sim-bad: chain 3 not reported" >&2; exit 1; }
	@echo "scan-sim-bad: failed as expected"

.PHONY: scan-sim-run
scan-sim-run:
	$(call scan_shift,$(SCAN_RUN_NETLIST),$(SCAN_RUN_DIR))
