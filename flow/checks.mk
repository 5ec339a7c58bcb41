# Checks of our own: four-state simulation, layout figures and clock report
# Each good target runs only after its bad case has been seen to fail.

CHECKS := $(BUILD)/checks
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 2
LAYOUT ?= $(BUILD)/pnr/final.odb
SPEF ?=
CLEAN_DIRS += $(CHECKS)

.PHONY: checks four-state four-state-bad engine-gate-bad layout-metrics layout-metrics-bad clock-report clock-report-bad

checks: four-state layout-metrics clock-report

# $(call verdict,NAME,LOG,STATUS): prints the result lines of a check, and
# fails unless it exited cleanly and said PASS
define verdict
	grep -E ' limit |not judged|^  |^$(1): |^Error|^\[ERROR|FATAL' $(2); \
	[ $(3) -eq 0 ] && grep -q '^$(1): PASS$$' $(2)
endef

# Four-state simulation
# Icarus runs the RTL from an unknown start with the kit's SRAM models as they
# lie, filtered into the build folder: their specify blocks are dropped, which
# Icarus cannot read, and their writes store the data. As shipped they OR the
# data into the word, so the clear pass would leave an unknown row unknown.
FOUR_STATE := $(CHECKS)/four_state
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
FOUR_STATE_RAMS := fakeram_256x128 fakeram_256x64 fakeram7_256x34

# $(call four_state,RTL_FILES,FOLDER), one shell command
define four_state
( command -v iverilog > /dev/null || { echo "four-state: iverilog is not installed (apt package iverilog)" >&2; exit 1; }; \
	mkdir -p $(2) && \
	for ram in $(FOUR_STATE_RAMS); do \
		sed -e '/^ *specify/,/^ *endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
			$(KIT_VERILOG)/$$ram.v > $(2)/$$ram.v && \
		grep -q 'mem\[addr_in\] <= wd_in;' $(2)/$$ram.v && ! grep -q specify $(2)/$$ram.v || \
			{ echo "four-state: $(KIT_VERILOG)/$$ram.v is not as expected" >&2; exit 1; }; \
	done; \
	iverilog -g2012 -s four_state -o $(2)/four_state.vvp $(1) model/fakeregfile_128x64.v \
		$(foreach ram,$(FOUR_STATE_RAMS),$(2)/$(ram).v) scripts/clock_gate_model.v scripts/four_state.sv > $(2)/compile.log 2>&1 || \
		{ head -20 $(2)/compile.log; exit 1; }; \
	vvp -n $(2)/four_state.vvp > $(2)/sim.log 2>&1; status=$$?; \
	$(call verdict,four-state,$(2)/sim.log,$$status) )
endef

four-state: four-state-bad
	@$(call four_state,$(RTL),$(FOUR_STATE)/good)

# The same run on a copy of the RTL in which the register block's access
# state has lost its reset. It must fail, and name reg_ack.
four-state-bad:
	@mkdir -p $(FOUR_STATE)/bad/rtl
	@cp $(RTL) $(FOUR_STATE)/bad/rtl/
	@sed -e '/if (reset) begin/,/end else begin/{/access_state <= ACCESS_IDLE;/d}' rtl/l2p_regs.v > $(FOUR_STATE)/bad/rtl/l2p_regs.v
	@! cmp -s rtl/l2p_regs.v $(FOUR_STATE)/bad/rtl/l2p_regs.v || \
		{ echo "four-state-bad: no reset of access_state found to remove" >&2; exit 1; }
	@if $(call four_state,$(addprefix $(FOUR_STATE)/bad/,$(RTL)),$(FOUR_STATE)/bad) > $(FOUR_STATE)/bad/run.log 2>&1; then \
		echo "four-state-bad: the simulation passed an RTL with a reset removed" >&2; exit 1; \
	fi
	@grep -q '^reg_ack unknown cycles .*FAIL' $(FOUR_STATE)/bad/sim.log || \
		{ echo "four-state-bad: reg_ack not reported" >&2; exit 1; }
	@grep 'FAIL' $(FOUR_STATE)/bad/sim.log
	@echo "four-state-bad: failed as expected"

# Engine clock check
# The units assert that no clock gate or macro on engine_clk is enabled at an
# edge that the engine gate holds back, and the bench fails on any assertion.
# Here the bench runs the workload on a copy of the RTL whose engine_busy has
# lost the term of an operation taken at the port. The first operation after
# idle then finds engine_clk stopped, and the run must stop on that check.
ENGINE_GATE := $(CHECKS)/engine_gate
ENGINE_GATE_MODELS := model/fakeram_256x128.v model/fakeram_256x64.v model/fakeram7_256x34.v model/fakeregfile_128x64.v \
	scripts/clock_gate_model.v
BENCH_FILES := model/l2p_model.sv tb/l2p_axi_slave.sv tb/l2p_flash_model.sv tb/l2p_tb.sv

engine-gate-bad:
	@rm -rf $(ENGINE_GATE) && mkdir -p $(ENGINE_GATE)/rtl
	@cp $(RTL) $(ENGINE_GATE)/rtl/
	@patch -s -p1 -d $(ENGINE_GATE) < tests/cases/engine_busy_bad.patch
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(ENGINE_GATE)/obj \
		$(ENGINE_GATE_MODELS) $(addprefix $(ENGINE_GATE)/,$(RTL)) $(BENCH_FILES) > $(ENGINE_GATE)/verilator.log 2>&1 || \
		{ tail -20 $(ENGINE_GATE)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(ENGINE_GATE)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(ENGINE_GATE)/build.log 2>&1 || { tail -20 $(ENGINE_GATE)/build.log; exit 1; }
	@if $(ENGINE_GATE)/obj/bench +test=workload > $(ENGINE_GATE)/workload.log 2>&1; then \
		echo "engine-gate-bad: the workload passed with an operation's term missing from engine_busy" >&2; exit 1; \
	fi
	@grep -m 1 'Assertion failed in l2p_tb\.dut\..*_clocked' $(ENGINE_GATE)/workload.log || \
		{ echo "engine-gate-bad: the run did not stop on a check of engine_clk" >&2; tail -5 $(ENGINE_GATE)/workload.log; exit 1; }
	@echo "engine-gate-bad: failed as expected"

# Utilization, SLVT share and hold-buffer share
layout-metrics: layout-metrics-bad
	@mkdir -p $(CHECKS)
	@LAYOUT=$(LAYOUT) $(CHECKS_OPENROAD) -exit scripts/layout_metrics.tcl > $(CHECKS)/layout_metrics.log 2>&1; status=$$?; \
		$(call verdict,layout-metrics,$(CHECKS)/layout_metrics.log,$$status)

# The same check on one crafted row that misses all three figures. It must
# fail, and name each of them.
layout-metrics-bad:
	@mkdir -p $(CHECKS)
	@if LAYOUT=tests/cases/layout_metrics_bad.def $(CHECKS_OPENROAD) -exit scripts/layout_metrics.tcl \
		> $(CHECKS)/layout_metrics_bad.log 2>&1; then \
		echo "layout-metrics-bad: the check passed a bad layout" >&2; exit 1; \
	fi
	@for item in 'utilization with macros' 'SLVT share' 'hold buffer share'; do \
		grep -q "^$$item.*FAIL" $(CHECKS)/layout_metrics_bad.log || \
			{ echo "layout-metrics-bad: no failing '$$item' in the report" >&2; exit 1; }; \
	done
	@grep 'FAIL' $(CHECKS)/layout_metrics_bad.log
	@echo "layout-metrics-bad: failed as expected"

# Clock arrival by sink type, skew and insertion delay at SS and FF
# SPEF="SS slow.spef FF fast.spef" reads extracted parasitics instead of the
# placement estimate.
CLOCK_BAD_LAYOUT ?= $(BUILD)/pnr/placed.odb

clock-report: clock-report-bad
	@mkdir -p $(CHECKS)
	@LAYOUT=$(LAYOUT) SPEF="$(SPEF)" REPORT=$(CHECKS)/clock_report.txt $(CHECKS_OPENROAD) -exit scripts/clock_report.tcl \
		> $(CHECKS)/clock_report.log 2>&1; status=$$?; \
		echo "  table in $(CHECKS)/clock_report.txt"; \
		$(call verdict,clock-report,$(CHECKS)/clock_report.log,$$status)

# The same report with one SRAM clock pin made late, on the placed database
# with placement parasitics. It must fail on skew, and name that pin.
clock-report-bad:
	@mkdir -p $(CHECKS)
	@if LAYOUT=$(CLOCK_BAD_LAYOUT) SPEF= CLOCK_CASE=tests/cases/clock_skew.tcl REPORT=$(CHECKS)/clock_report_bad.txt \
		$(CHECKS_OPENROAD) -exit scripts/clock_report.tcl > $(CHECKS)/clock_report_bad.log 2>&1; then \
		echo "clock-report-bad: the report passed a skewed clock" >&2; exit 1; \
	fi
	@grep -q '^clk skew .*FAIL.*latest u_merge.u_record2.u_macro/clk' $(CHECKS)/clock_report_bad.log || \
		{ echo "clock-report-bad: u_merge.u_record2.u_macro/clk not named" >&2; exit 1; }
	@grep 'FAIL' $(CHECKS)/clock_report_bad.log
	@echo "clock-report-bad: failed as expected"

# Bad cases of the bench
# Each tests/cases/bench_*.patch breaks a copy of the sources, and the run that
# it names must fail with the message that it gives.
BENCH_CASES := $(wildcard tests/cases/bench_*.patch)

.PHONY: bench-cases

bench-cases:
	@[ -n "$(BENCH_CASES)" ] || { echo "bench-cases: no tests/cases/bench_*.patch" >&2; exit 1; }
	@failed=""; for case in $(BENCH_CASES); do \
		THREADS=$(THREADS) scripts/bench_case.sh $$case $(CHECKS)/bench_cases/$$(basename $$case .patch) || failed="$$failed $$case"; \
	done; \
	[ -z "$$failed" ] || { echo "bench-cases: no expected failure from$$failed" >&2; exit 1; }

# Hit bound with two reserved slots in a row
# test=hit_bound puts two displacing UPDATEs, two displacing WRITEs and two
# fill installs into consecutive stage-1 cycles among hits offered every
# cycle. It is not one of the runs in design.json, because sign-off takes
# twelve at most and all twelve are in use. It runs after its bad case.
HIT_BOUND := $(CHECKS)/hit_bound

.PHONY: hit-bound hit-bound-bad

hit-bound-bad:
	@THREADS=$(THREADS) scripts/bench_case.sh tests/cases/bench_hit_bound.patch $(CHECKS)/bench_cases/bench_hit_bound

hit-bound: hit-bound-bad
	@rm -rf $(HIT_BOUND) && mkdir -p $(HIT_BOUND)
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(HIT_BOUND)/obj \
		$(ENGINE_GATE_MODELS) $(RTL) $(BENCH_FILES) > $(HIT_BOUND)/verilator.log 2>&1 || \
		{ tail -20 $(HIT_BOUND)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(HIT_BOUND)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(HIT_BOUND)/build.log 2>&1 || { tail -20 $(HIT_BOUND)/build.log; exit 1; }
	@$(HIT_BOUND)/obj/bench +test=hit_bound > $(HIT_BOUND)/run.log 2>&1; status=$$?; \
		grep -E '^(FIGURE hit_bound|BENCH )' $(HIT_BOUND)/run.log; \
		echo "  trace in $(HIT_BOUND)/run.log"; \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(HIT_BOUND)/run.log && ! grep -q '^BENCH FAIL' $(HIT_BOUND)/run.log

# Hit bound behind an UPDATE that waits for room
# test=hit_bound_room holds awready low until an UPDATE among hits offered
# every cycle waits for room in the map write path, then releases it at
# once, 8 and 32 cycles later. Every hit must respond within 5 cycles, the
# intake must take operations again, and every operation taken must be
# answered. Like hit-bound, it is not one of the runs in design.json, and it
# runs after its bad case.
HIT_BOUND_ROOM := $(CHECKS)/hit_bound_room

.PHONY: hit-bound-room hit-bound-room-bad

# Two bad cases: the bound taken at 3 cycles, which the hits before the wait
# exceed, and an RTL copy that refuses UPDATEs for good once the path was full
HIT_BOUND_ROOM_CASES := bench_hit_bound_room bench_hit_bound_room_stuck

hit-bound-room-bad:
	@for case in $(HIT_BOUND_ROOM_CASES); do \
		THREADS=$(THREADS) scripts/bench_case.sh tests/cases/$$case.patch $(CHECKS)/bench_cases/$$case || exit 1; \
	done

hit-bound-room: hit-bound-room-bad
	@rm -rf $(HIT_BOUND_ROOM) && mkdir -p $(HIT_BOUND_ROOM)
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(HIT_BOUND_ROOM)/obj \
		$(ENGINE_GATE_MODELS) $(RTL) $(BENCH_FILES) > $(HIT_BOUND_ROOM)/verilator.log 2>&1 || \
		{ tail -20 $(HIT_BOUND_ROOM)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(HIT_BOUND_ROOM)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(HIT_BOUND_ROOM)/build.log 2>&1 || { tail -20 $(HIT_BOUND_ROOM)/build.log; exit 1; }
	@$(HIT_BOUND_ROOM)/obj/bench +test=hit_bound_room > $(HIT_BOUND_ROOM)/run.log 2>&1; status=$$?; \
		grep -E '^(hit bound behind a waiting UPDATE, .*(waiting at|from it)|FIGURE hit_bound_room|BENCH )' $(HIT_BOUND_ROOM)/run.log; \
		echo "  trace in $(HIT_BOUND_ROOM)/run.log"; \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(HIT_BOUND_ROOM)/run.log && ! grep -q '^BENCH FAIL' $(HIT_BOUND_ROOM)/run.log

# Hit bound beside commits and replays of a WRITE's bank
# test=room_replay releases completions of bank 2 among hits offered every
# cycle, in some cases with a WRITE waiting for each of their merge slots,
# and shows one or two WRITEs of bank 2 from 0 to 19 cycles after the
# release. Every hit must respond within 5 cycles. The build binds
# tb/l2p_stage1_check.sv, which rebuilds each write's load, so a wrong mark or
# room term fails the run, and the run must reach a load that only a write
# replay of the bank raises to two or more and a marked write that meets a
# commit, install or replay in its first slot. Like hit-bound, it is not one
# of the runs in design.json, and it runs after its two bad cases, the write
# replay term of the bank load and the mark each stuck at 0.
ROOM_REPLAY := $(CHECKS)/room_replay
ROOM_REPLAY_CASES := bench_room_replay_term bench_room_replay_mark

.PHONY: room-replay room-replay-bad

room-replay-bad:
	@for case in $(ROOM_REPLAY_CASES); do \
		THREADS=$(THREADS) scripts/bench_case.sh tests/cases/$$case.patch $(CHECKS)/bench_cases/$$case || exit 1; \
	done

room-replay: room-replay-bad
	@rm -rf $(ROOM_REPLAY) && mkdir -p $(ROOM_REPLAY)
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(ROOM_REPLAY)/obj \
		$(ENGINE_GATE_MODELS) $(RTL) $(BENCH_FILES) tb/l2p_stage1_check.sv > $(ROOM_REPLAY)/verilator.log 2>&1 || \
		{ tail -20 $(ROOM_REPLAY)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(ROOM_REPLAY)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(ROOM_REPLAY)/build.log 2>&1 || { tail -20 $(ROOM_REPLAY)/build.log; exit 1; }
	@$(ROOM_REPLAY)/obj/bench +test=room_replay > $(ROOM_REPLAY)/run.log 2>&1; status=$$?; \
		grep -E '^(hit bound beside replays, .*worst hit [6-9]|stage-1 check|BENCH )' $(ROOM_REPLAY)/run.log; \
		echo "  trace in $(ROOM_REPLAY)/run.log"; \
		reached=$$(sed -n 's/^stage-1 check, room: \([0-9]*\) loads .*, \([0-9]*\) marked writes .*/\1 \2/p' $(ROOM_REPLAY)/run.log); \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(ROOM_REPLAY)/run.log && ! grep -q '^BENCH FAIL' $(ROOM_REPLAY)/run.log || exit 1; \
		case "$$reached" in \
			[1-9]*\ [1-9]*) ;; \
			*) echo "room-replay: the run did not reach both cases of the load (counts: '$$reached')" >&2; exit 1;; \
		esac

# Lookups accepted just before a completion of their IU
# test=lookup_order holds a merge of IU X at the back end, shows a WRITE or
# UPDATE of X and then one or two lookups of X in consecutive cycles, and has
# the merge's completion taken one or two cycles after the last lookup, with
# X's line present or displaced. Each lookup was accepted before the
# completion, so it must return the old address. The reference model lets a
# lookup that waits behind another operation of its IU see commits accepted
# after it, so the runs in design.json do not judge this case. Like hit-bound,
# it is not one of them, and it runs after its bad case.
LOOKUP_ORDER := $(CHECKS)/lookup_order

.PHONY: lookup-order lookup-order-bad

lookup-order-bad:
	@THREADS=$(THREADS) scripts/bench_case.sh tests/cases/bench_lookup_order.patch $(CHECKS)/bench_cases/bench_lookup_order

lookup-order: lookup-order-bad
	@rm -rf $(LOOKUP_ORDER) && mkdir -p $(LOOKUP_ORDER)
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(LOOKUP_ORDER)/obj \
		$(ENGINE_GATE_MODELS) $(RTL) $(BENCH_FILES) > $(LOOKUP_ORDER)/verilator.log 2>&1 || \
		{ tail -20 $(LOOKUP_ORDER)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(LOOKUP_ORDER)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(LOOKUP_ORDER)/build.log 2>&1 || { tail -20 $(LOOKUP_ORDER)/build.log; exit 1; }
	@$(LOOKUP_ORDER)/obj/bench +test=lookup_order > $(LOOKUP_ORDER)/run.log 2>&1; status=$$?; \
		grep -E '^(lookup order, .*(PASS|FAIL)$$|BENCH )' $(LOOKUP_ORDER)/run.log; \
		echo "  trace in $(LOOKUP_ORDER)/run.log"; \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(LOOKUP_ORDER)/run.log && ! grep -q '^BENCH FAIL' $(LOOKUP_ORDER)/run.log

# Lookup history
# test=lookup_history holds a merge of one IU at the back end and shows a
# lookup of it from 7 cycles before to 7 after the merge's completion, behind
# nothing, one or two WRITE or UPDATE operations or a WRITE of mask 0, then
# two to four lookups that wait for one another, two to four that wait behind
# a WRITE or UPDATE held back by another IU's claim on the merge slot, and a
# core reset while two wait. Every response must follow from one commit point
# among the IU's operations that the ordering rules allow, and the intake must
# take at most two, one or no operation in three cycles while two, three or
# four lookups wait. A case whose handshakes miss their planned cycles counts
# as a failure. It is not one of the runs in design.json, which has all twelve
# that sign-off takes, but signoff/l2p.toml runs it as an extra bench for the
# mutant check. It runs after its three bad cases: the old address expected
# off by one bit, an RTL copy whose core reset leaves the history's entries
# taken, and one whose history room counts the port register the wrong way
# round, on which the intake takes two operations in three cycles while three
# lookups wait. That last copy also trips the history's entry_for_wait
# assertion later in the run, which ends it without a BENCH FAIL line, so the
# case is judged here rather than by scripts/bench_case.sh.
LOOKUP_HISTORY := $(CHECKS)/lookup_history
LOOKUP_HISTORY_ROOM := $(CHECKS)/lookup_history_room
LOOKUP_HISTORY_CASES := bench_lookup_history bench_lookup_history_reset

.PHONY: lookup-history lookup-history-bad lookup-history-room-bad

lookup-history-bad: lookup-history-room-bad
	@for case in $(LOOKUP_HISTORY_CASES); do \
		THREADS=$(THREADS) scripts/bench_case.sh tests/cases/$$case.patch $(CHECKS)/bench_cases/$$case || exit 1; \
	done

lookup-history-room-bad:
	@rm -rf $(LOOKUP_HISTORY_ROOM) && mkdir -p $(LOOKUP_HISTORY_ROOM)/rtl
	@cp $(RTL) $(LOOKUP_HISTORY_ROOM)/rtl/
	@patch -s -p1 -d $(LOOKUP_HISTORY_ROOM) < tests/cases/lookup_history_room_bad.patch
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(LOOKUP_HISTORY_ROOM)/obj \
		$(ENGINE_GATE_MODELS) $(addprefix $(LOOKUP_HISTORY_ROOM)/,$(RTL)) $(BENCH_FILES) > $(LOOKUP_HISTORY_ROOM)/verilator.log 2>&1 || \
		{ tail -20 $(LOOKUP_HISTORY_ROOM)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(LOOKUP_HISTORY_ROOM)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(LOOKUP_HISTORY_ROOM)/build.log 2>&1 || { tail -20 $(LOOKUP_HISTORY_ROOM)/build.log; exit 1; }
	@if $(LOOKUP_HISTORY_ROOM)/obj/bench +test=lookup_history > $(LOOKUP_HISTORY_ROOM)/run.log 2>&1 && \
		grep -qx 'BENCH PASS' $(LOOKUP_HISTORY_ROOM)/run.log; then \
		echo "lookup-history-room-bad: the run passed with the port register counted the wrong way round" >&2; exit 1; \
	fi
	@grep -E '^lookup history, three lookups wait behind a WRITE: .*, FAIL$$' $(LOOKUP_HISTORY_ROOM)/run.log | \
		sed 's/.*; \([0-9]* operations taken\)/lookup history, three lookups wait behind a WRITE: \1/' || \
		{ echo "lookup-history-room-bad: the case with three lookups waiting did not fail" >&2; exit 1; }
	@grep -m 1 'Assertion failed' $(LOOKUP_HISTORY_ROOM)/run.log || true
	@echo "lookup-history-room-bad: failed as expected"

lookup-history: lookup-history-bad
	@rm -rf $(LOOKUP_HISTORY) && mkdir -p $(LOOKUP_HISTORY)
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(LOOKUP_HISTORY)/obj \
		$(ENGINE_GATE_MODELS) $(RTL) $(BENCH_FILES) > $(LOOKUP_HISTORY)/verilator.log 2>&1 || \
		{ tail -20 $(LOOKUP_HISTORY)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(LOOKUP_HISTORY)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(LOOKUP_HISTORY)/build.log 2>&1 || { tail -20 $(LOOKUP_HISTORY)/build.log; exit 1; }
	@$(LOOKUP_HISTORY)/obj/bench +test=lookup_history > $(LOOKUP_HISTORY)/run.log 2>&1; status=$$?; \
		grep -E '^(lookup history|BENCH )' $(LOOKUP_HISTORY)/run.log; \
		echo "  trace in $(LOOKUP_HISTORY)/run.log"; \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(LOOKUP_HISTORY)/run.log && ! grep -q '^BENCH FAIL' $(LOOKUP_HISTORY)/run.log && \
			grep -q '^lookup history: [0-9]* cases, [0-9]* pass, 0 fail, 0 not run as planned, 0 kinds' $(LOOKUP_HISTORY)/run.log

# Stage-1 priority and late completions
# test=stage1_order offers hits every cycle around an install and a replay,
# which must take stage 1 ahead of the port register's operation, and lets
# sixteen completions of one bank fall behind a stream of lookups of that
# bank. The build binds tb/l2p_stage1_check.sv into the engine. It follows
# the order of stage 1 cycle by cycle, keeps the age of every completion from
# its handshake to its commit in stage 1, and compares that with
# completion_late and op_ready, and rebuilds the bank load of every WRITE and
# UPDATE taken, to check the room rule's op_ready term and that nothing waits
# in the intake behind a write short of room. The sign-off bench may not look
# inside the engine, so the check runs only here, on test=stage1_order,
# same_bank and random, after its six bad cases.
STAGE1_ORDER := $(CHECKS)/stage1_order
STAGE1_CASES := order choice late counter room room_wait
STAGE1_TESTS := stage1_order same_bank random

.PHONY: stage1-order stage1-order-bad

stage1-order-bad:
	@for case in $(STAGE1_CASES); do \
		THREADS=$(THREADS) scripts/bench_case.sh tests/cases/bench_stage1_$$case.patch $(CHECKS)/bench_cases/bench_stage1_$$case || exit 1; \
	done

stage1-order: stage1-order-bad
	@rm -rf $(STAGE1_ORDER) && mkdir -p $(STAGE1_ORDER)
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(STAGE1_ORDER)/obj \
		$(ENGINE_GATE_MODELS) $(RTL) $(BENCH_FILES) tb/l2p_stage1_check.sv > $(STAGE1_ORDER)/verilator.log 2>&1 || \
		{ tail -20 $(STAGE1_ORDER)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(STAGE1_ORDER)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(STAGE1_ORDER)/build.log 2>&1 || { tail -20 $(STAGE1_ORDER)/build.log; exit 1; }
	@failed=""; for test in $(STAGE1_TESTS); do \
		$(STAGE1_ORDER)/obj/bench +test=$$test > $(STAGE1_ORDER)/$$test.log 2>&1; status=$$?; \
		echo "test=$$test:"; \
		grep -E '^(stage-1 (priority|check)|BENCH )' $(STAGE1_ORDER)/$$test.log | sed 's/^/  /'; \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(STAGE1_ORDER)/$$test.log && ! grep -q '^BENCH FAIL' $(STAGE1_ORDER)/$$test.log || \
			failed="$$failed $$test"; \
	done; \
	echo "  logs in $(STAGE1_ORDER)"; \
	[ -z "$$failed" ] || { echo "stage1-order: failed:$$failed" >&2; exit 1; }

# Hit bound behind a WRITE that waits for merge request queue room
# test=hit_bound_stall holds fbe_req_ready low until the merge request queue
# is full, shows a WRITE that must wait for a place with hits of other IUs
# behind it, and raises fbe_req_ready 1, 4, 16 or 64 cycles after the WRITE
# was taken. The first hit follows the WRITE at once, 1 or 3 cycles later, or
# behind a second WRITE. Every hit must respond within 5 cycles, and the
# WRITE must have waited. Like hit-bound, it is not one of the runs in
# design.json, and it runs after its two bad cases: the bound taken at 3
# cycles, which hits away from the stall exceed, and fbe_req_ready raised
# before the WRITE is shown, so that it does not wait.
HIT_BOUND_STALL := $(CHECKS)/hit_bound_stall
HIT_BOUND_STALL_CASES := bench_hit_bound_stall bench_hit_bound_stall_early

.PHONY: hit-bound-stall hit-bound-stall-bad

hit-bound-stall-bad:
	@for case in $(HIT_BOUND_STALL_CASES); do \
		THREADS=$(THREADS) scripts/bench_case.sh tests/cases/$$case.patch $(CHECKS)/bench_cases/$$case || exit 1; \
	done

hit-bound-stall: hit-bound-stall-bad
	@rm -rf $(HIT_BOUND_STALL) && mkdir -p $(HIT_BOUND_STALL)
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(HIT_BOUND_STALL)/obj \
		$(ENGINE_GATE_MODELS) $(RTL) $(BENCH_FILES) > $(HIT_BOUND_STALL)/verilator.log 2>&1 || \
		{ tail -20 $(HIT_BOUND_STALL)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(HIT_BOUND_STALL)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(HIT_BOUND_STALL)/build.log 2>&1 || { tail -20 $(HIT_BOUND_STALL)/build.log; exit 1; }
	@$(HIT_BOUND_STALL)/obj/bench +test=hit_bound_stall > $(HIT_BOUND_STALL)/run.log 2>&1; status=$$?; \
		grep -E '^(hit bound behind a stalled merge queue(, .*WRITE answered|: worst)|FIGURE hit_bound_stall_max|BENCH )' $(HIT_BOUND_STALL)/run.log; \
		echo "  trace in $(HIT_BOUND_STALL)/run.log"; \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(HIT_BOUND_STALL)/run.log && ! grep -q '^BENCH FAIL' $(HIT_BOUND_STALL)/run.log

# WRITE rate on one merge bank
# test=write_same_bank offers 3,000 WRITEs of cached IUs of one merge bank
# with op_valid always high and merges completing in 300 to 900 cycles, and
# the stream must take at most two cycles per WRITE and one per commit. It
# misses (signoff/pending, write_rate_pct), so this target fails on the
# present RTL. The same stream over the four banks is test=write_four_banks,
# which signoff/l2p.toml runs as an extra bench.
WRITE_RATE := $(CHECKS)/write_rate

.PHONY: write-rate

write-rate:
	@rm -rf $(WRITE_RATE) && mkdir -p $(WRITE_RATE)
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(WRITE_RATE)/obj \
		$(ENGINE_GATE_MODELS) $(RTL) $(BENCH_FILES) > $(WRITE_RATE)/verilator.log 2>&1 || \
		{ tail -20 $(WRITE_RATE)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(WRITE_RATE)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(WRITE_RATE)/build.log 2>&1 || { tail -20 $(WRITE_RATE)/build.log; exit 1; }
	@$(WRITE_RATE)/obj/bench +test=write_same_bank > $(WRITE_RATE)/run.log 2>&1; status=$$?; \
		grep -E '^(FIGURE write_|BENCH )' $(WRITE_RATE)/run.log; \
		echo "  trace in $(WRITE_RATE)/run.log"; \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(WRITE_RATE)/run.log && ! grep -q '^BENCH FAIL' $(WRITE_RATE)/run.log

# Lookups and hits against a full match table
# test=full_table holds axi_arready low so that lookups of lines of their own
# fill the match table until the intake stops taking operations. A hit on an
# IU with nothing open is shown behind 53, 54 and 55 such misses. The port
# may hold it back while the table is at its limit, but once taken it must
# respond within 5 cycles with rsp_ready high. In two passes, a miss and a
# lookup of an IU whose merge is in flight are shown in consecutive cycles,
# up to a lookup taken as the 54th operation held, and the merge's completion
# follows the lookup, so each lookup must answer the old address and its
# pending sub-unit. Throughout, the operations accepted and not answered,
# less the five responses that may wait in the block, must never pass 54. It
# is not one of the runs in design.json, and it runs after its bad case, an
# RTL copy whose op_ready ignores the table.
FULL_TABLE := $(CHECKS)/full_table

.PHONY: full-table full-table-bad

full-table-bad:
	@THREADS=$(THREADS) scripts/bench_case.sh tests/cases/bench_full_table.patch $(CHECKS)/bench_cases/bench_full_table

full-table: full-table-bad
	@rm -rf $(FULL_TABLE) && mkdir -p $(FULL_TABLE)
	@verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module l2p_tb --prefix Vbench -o bench --Mdir $(FULL_TABLE)/obj \
		$(ENGINE_GATE_MODELS) $(RTL) $(BENCH_FILES) > $(FULL_TABLE)/verilator.log 2>&1 || \
		{ tail -20 $(FULL_TABLE)/verilator.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(FULL_TABLE)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(FULL_TABLE)/build.log 2>&1 || { tail -20 $(FULL_TABLE)/build.log; exit 1; }
	@$(FULL_TABLE)/obj/bench +test=full_table > $(FULL_TABLE)/run.log 2>&1; status=$$?; \
		grep -E '^(full table|FIGURE full_table|BENCH )' $(FULL_TABLE)/run.log; \
		echo "  trace in $(FULL_TABLE)/run.log"; \
		[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(FULL_TABLE)/run.log && ! grep -q '^BENCH FAIL' $(FULL_TABLE)/run.log
