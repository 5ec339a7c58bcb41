# Floorplan, power grid and placement

PNR := $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH)/$(DESIGN).v
PNR_SDC ?= constraints/$(DESIGN)_func.sdc

# Four threads, always: placement and repair give the same result only at the
# same thread count.
PNR_THREADS := 4

# Routing layers. M8 and M9 carry the chip's supply, and the tree runs on M5
# and above.
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M5-M7

PNR_ENV := PNR_DIR=$(PNR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) THREADS=$(PNR_THREADS) \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS)
PNR_OPENROAD := openroad -no_init -no_splash -threads $(PNR_THREADS)
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PYTHON_EXE ?= python3

FLOORPLAN_INPUTS := $(PNR_NETLIST) flow/l2p/floorplan.tcl flow/l2p/pdn.tcl flow/l2p/setup.tcl \
	flow/lib/libraries.tcl flow/lib/floorplan.tcl
PLACE_INPUTS := $(PNR)/floorplan.sha $(PNR_SDC) constraints/$(DESIGN)_interface.sdc flow/l2p/place.tcl flow/l2p/setup.tcl \
	flow/lib/libraries.tcl flow/lib/floorplan.tcl flow/lib/place.tcl flow/physical.mk

CLEAN_DIRS += $(PNR)

.PHONY: floorplan place-global place picture check-floorplan check-floorplan-bad

floorplan: $(PNR_NETLIST)
	$(call stage,$(PNR)/floorplan.sha,$(FLOORPLAN_INPUTS), \
		$(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/floorplan.log -exit flow/l2p/floorplan.tcl > /dev/null && \
		grep '^outline:' $(PNR)/floorplan.log)

# Global placement alone, for CI
place-global: floorplan
	$(call stage,$(PNR)/place_global.sha,$(PLACE_INPUTS), \
		STOP_AFTER_GLOBAL=1 $(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/place_global.log -exit flow/l2p/place.tcl > /dev/null && \
		cat $(PNR)/reports/density_global.txt)

place: floorplan
	$(call stage,$(PNR)/place.sha,$(PLACE_INPUTS), \
		$(PNR_ENV) $(PNR_OPENROAD) -log $(PNR)/place.log -exit flow/l2p/place.tcl > /dev/null && \
		cat $(PNR)/reports/density.txt && grep -A1 -E '^(worst slack|tns)' $(PNR)/reports/timing.txt)

picture: place
	$(PYTHON_EXE) scripts/layout_picture.py $(PNR)/placed.def $(PNR)/l2p.png --lef-dir $(LEF_DIR)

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
