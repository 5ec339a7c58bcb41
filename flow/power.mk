# Idle-to-load power ratio
# The workload run of the testbench is simulated on the netlist of a layout
# database, with the engine's activity dumped up to each edge of the load and
# idle windows that the run reports. OpenROAD then gives the standard-cell
# power of each window at the typical corner, and the ratio is held to the
# specification's 15%.

POWER := $(BUILD)/power
POWER_LAYOUT ?= $(BUILD)/pnr/final.odb
SPEF ?=
POWER_LIMIT_PCT := 15
POWER_THREADS := 4

POWER_NETLIST := $(POWER)/$(DESIGN).v
POWER_SIM := $(POWER)/obj/power_bench
POWER_DUMPS := $(POWER)/dump
POWER_OPENROAD := openroad -no_init -no_splash -threads $(POWER_THREADS)

# The workload run and the first clock's period, as the testbench's runs take them
POWER_PLUSARGS = $(shell python3 -c 'import json; design = json.load(open("design.json")); \
	print([run for run in design["bench"]["plusargs"] if "workload" in run][0], "+period_ns=%s" % design["clocks"][0]["period_ns"])')
POWER_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Macros take models in which a write replaces the word, because the kit's
# models OR it into the old one and the testbench then fails.
POWER_MODELS := model/fakeram_256x128.v model/fakeram_256x64.v model/fakeram7_256x34.v model/fakeregfile_128x64.v

# -fno-gate avoids an internal error of Verilator 5.046 with tracing on.
POWER_VERILATOR := verilator --binary --timing --trace-saif --trace-underscore -fno-gate -j $(POWER_THREADS) \
	--top-module power_bench -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

POWER_SIM_INPUTS = $(POWER_LAYOUT) scripts/scan_netlist.tcl scripts/power_cells.tcl scripts/power_bench.v scripts/power_bench.vlt \
	flow/l2p/setup.tcl flow/lib/libraries.tcl $(POWER_MODELS) $(POWER_BENCH) design.json

CLEAN_DIRS += $(POWER)

.PHONY: power-sim power-activity power-ratio power-ratio-bad

# Netlist, cell models and the simulator
power-sim:
	@test -f $(POWER_LAYOUT) || { echo "power-sim: no layout database $(POWER_LAYOUT)" >&2; exit 1; }
	$(call stage,$(POWER)/sim.sha,$(POWER_SIM_INPUTS), \
		LAYOUT=$(POWER_LAYOUT) NETLIST=$(POWER_NETLIST) $(POWER_OPENROAD) -log $(POWER)/netlist.log -exit scripts/scan_netlist.tcl > /dev/null && \
		NETLIST=$(POWER_NETLIST) MODELS=$(POWER)/cells.v yosys -q -l $(POWER)/cells.log -c scripts/power_cells.tcl > /dev/null && \
		{ $(POWER_VERILATOR) --Mdir $(POWER)/obj -o power_bench scripts/power_bench.vlt scripts/power_bench.v $(POWER)/cells.v \
			$(POWER_NETLIST) $(POWER_MODELS) $(POWER_BENCH) > $(POWER)/verilator.log 2>&1 || \
			{ grep -m 10 '%Error' $(POWER)/verilator.log; false; }; })

# The whole run must pass, and its figures give the windows.
define power_windows
	$(POWER_SIM) $(POWER_PLUSARGS) > $(POWER)/workload.log 2>&1 && \
	grep -q '^BENCH PASS' $(POWER)/workload.log && ! grep -q 'BENCH FAIL' $(POWER)/workload.log && \
	awk 'BEGIN { split("load_start_ns load_end_ns idle_start_ns idle_end_ns", wanted) } \
		$$1 == "FIGURE" { figure[$$2] = $$3 } \
		END { for (name in wanted) if (!(wanted[name] in figure)) { print "power-activity: no FIGURE " wanted[name] > "/dev/stderr"; exit 1 } \
			print "load", figure["load_start_ns"], figure["load_end_ns"]; print "idle", figure["idle_start_ns"], figure["idle_end_ns"] }' \
		$(POWER)/workload.log > $(POWER)/windows.txt
endef

# One dump from time 0 to each window edge, POWER_THREADS runs at once
define power_dumps
	rm -rf $(POWER_DUMPS) && mkdir -p $(POWER_DUMPS) && \
	times=$$(awk '{ print $$2; print $$3 }' $(POWER)/windows.txt | sort -u) && \
	failed=0 && set -- $$times && while [ $$# -gt 0 ]; do \
		processes=""; \
		for slot in $$(seq $(POWER_THREADS)); do \
			[ $$# -gt 0 ] || break; \
			$(POWER_SIM) $(POWER_PLUSARGS) +dump_file=$(POWER_DUMPS)/to_$$1.saif +dump_to_ns=$$1 > $(POWER_DUMPS)/to_$$1.log 2>&1 & \
			processes="$$processes $$!"; \
			shift; \
		done; \
		for process in $$processes; do wait $$process || failed=1; done; \
	done; \
	for time in $$times; do \
		grep -q '^power dump: to' $(POWER_DUMPS)/to_$$time.log || { echo "power-activity: the dump to $$time ns did not finish" >&2; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]
endef

power-activity: power-sim
	$(call stage,$(POWER)/activity.sha,$(POWER)/sim.sha, \
		{ $(power_windows) || { echo "power-activity: the workload run failed or gave no windows ($(POWER)/workload.log)" >&2; false; }; } && \
		cat $(POWER)/windows.txt && { $(power_dumps); })

# $(call power_ratio,WINDOWS,FOLDER)
define power_ratio
	LAYOUT=$(POWER_LAYOUT) SPEF=$(SPEF) WINDOWS=$(1) ACTIVITY=$(POWER_DUMPS) SCOPE=power_bench/tb/dut LIMIT_PCT=$(POWER_LIMIT_PCT) \
		REPORT=$(2)/power_ratio.txt THREADS=$(POWER_THREADS) $(POWER_OPENROAD) -exit scripts/power_ratio.tcl > $(2)/power_ratio.log 2>&1
endef

power-ratio: power-ratio-bad power-activity
	@rm -f $(POWER)/power_ratio.txt
	@$(call power_ratio,$(POWER)/windows.txt,$(POWER)); status=$$?; \
		if [ -f $(POWER)/power_ratio.txt ]; then cat $(POWER)/power_ratio.txt; else grep -m 5 '^\(Error\|\[ERROR\)' $(POWER)/power_ratio.log; fi; \
		exit $$status

# The same check with the idle window replaced by the load window. It must
# fail on the ratio, and it runs ahead of every check of the real windows.
power-ratio-bad: power-activity
	@mkdir -p $(POWER)/bad
	@rm -f $(POWER)/bad/power_ratio.txt
	@awk '$$1 == "load" { print; print "idle", $$2, $$3 }' $(POWER)/windows.txt > $(POWER)/bad/windows.txt
	@if $(call power_ratio,$(POWER)/bad/windows.txt,$(POWER)/bad); then \
		echo "power-ratio-bad: the check passed an idle window taken from the load window" >&2; exit 1; \
	fi
	@grep -q '^idle to load: .*: FAIL$$' $(POWER)/bad/power_ratio.txt || { echo "power-ratio-bad: no failed ratio in the report" >&2; exit 1; }
	@grep '^idle to load' $(POWER)/bad/power_ratio.txt
	@echo "power-ratio-bad: failed as expected"
