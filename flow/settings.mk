# Settings of the physical flow that every stage reads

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
