# Hand-off: GDS, views, reports and maps for chip integration
# Included after flow/physical.mk, whose PNR folder holds the final database.
# Everything delivered lies in $(HANDOFF) and is listed in its MANIFEST; logs
# and intermediate files stay in $(HANDOFF_WORK).

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_PARTS := $(HANDOFF_WORK)/manifest
HANDOFF_THREADS := 2
FINAL_DEF ?= $(PNR)/final.def
FINAL_ODB ?= $(PNR)/final.odb
FINAL_GDS ?= $(PNR)/final.gds

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS)

# Libraries as the flow reads them (Vt flavours and macros of flow/l2p/setup.tcl)
library_query = $(shell echo 'source flow/l2p/setup.tcl; source flow/lib/libraries.tcl; $(1)' | tclsh)
HANDOFF_LEFS = $(call library_query,puts [lef_files])
CELL_GDS = $(call library_query,foreach vt $$vt_plan {puts $$platform_dir/gds/asap7sc7p5t_28_$${vt}_220121a.gds})

# The SRAM macros ship no layout and stream as empty cells. ASAP7 has no GDS
# layer map file, so the LEF/DEF layer map inside the platform's .lyt applies.
GDS_ALLOW_EMPTY := fake.*
GDS_LAYER_MAP ?= $(wildcard $(PLATFORM_DIR)/*map)

CLEAN_DIRS += $(HANDOFF)

.PHONY: gds views handoff handoff-gds handoff-clock handoff-power pin-map register-map register-map-bad manifest check-gds-bad

handoff: register-map handoff-gds views pin-map handoff-clock handoff-power
	@$(MAKE) --no-print-directory manifest

# $(call manifest_entry,FILE,MAKER,CORNER_OR_MODE,ESTIMATE,CONTENTS), one line of a manifest part
comma := ,
manifest_entry = printf '%s\t%s\t%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" "$(4)" "$(5)"

# GDS
# The .lyt names its LEFs relative to the folder given as the reference, and
# KLayout resolves them from the DEF's folder. A LEF that is not found costs
# the GDS its LEF vias and cells with only a warning, which the check below
# turns into a failure, along with any other unknown line of the log, an
# unexpected empty cell, and every cell or via count that differs from the DEF.
# The GDS is written under a partial_ name and renamed once it has passed.
partial = $(dir $(1))partial_$(notdir $(1))

# $(call stream_gds,DEF,GDS,CELL_GDS_FILES,FOLDER,LEF_REFERENCE_FOLDER)
define stream_gds
	{ mkdir -p $(4) && rm -f $(call partial,$(2)) && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(4)/klayout.lyt --lef-files $(HANDOFF_LEFS) --reference-dir $(5) --map-files $(GDS_LAYER_MAP) && \
	{ GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$$(realpath $(1)) \
		-rd in_files="$(3)" -rd seal_file= -rd out_file=$(abspath $(call partial,$(2))) -rd tech_file=$(abspath $(4))/klayout.lyt \
		-rd layer_map=$(GDS_LAYER_MAP) -r $(FLOW_HOME)/util/def2stream.py > $(4)/stream.log 2>&1; \
	stream=$$?; \
	$(PYTHON_EXE) scripts/check_gds.py --def $(1) --gds $(call partial,$(2)) --tech $(4)/klayout.lyt --log $(4)/stream.log \
		--allow-empty '$(GDS_ALLOW_EMPTY)' > $(4)/check.txt 2>&1; \
	check=$$?; \
	cat $(4)/check.txt; \
	[ $$stream -eq 0 ] || echo "FAIL klayout stopped with status $$stream"; \
	[ $$stream -eq 0 ] && [ $$check -eq 0 ] && mv $(call partial,$(2)) $(2); }; }
endef

GDS_INPUTS := $(FINAL_DEF) scripts/check_gds.py flow/handoff.mk flow/l2p/setup.tcl flow/lib/libraries.tcl \
	$(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py

gds: $(FINAL_DEF)
	@test -f $(FINAL_GDS) || rm -f $(HANDOFF_WORK)/gds.sha
	$(call stage,$(HANDOFF_WORK)/gds.sha,$(GDS_INPUTS), \
		$(call stream_gds,$(FINAL_DEF),$(FINAL_GDS),$(CELL_GDS),$(HANDOFF_WORK)/gds,$$(dirname $$(realpath $(FINAL_DEF)))))

# The hand-off's copy is a hard link where the file system allows one.
handoff-gds: gds
	@mkdir -p $(HANDOFF_PARTS)
	@rm -f $(HANDOFF)/$(DESIGN).gds
	@ln $(FINAL_GDS) $(HANDOFF)/$(DESIGN).gds 2> /dev/null || cp $(FINAL_GDS) $(HANDOFF)/$(DESIGN).gds
	@$(call manifest_entry,$(DESIGN).gds,KLayout def2stream.py of the platform (make gds) from $(FINAL_DEF) and the cell GDS of every Vt flavour in use,-,-,\
		layout with the platform's layer map; SRAM macros are empty cells named as in the LEF; $$(grep -E '^(instances|vias|gds check):' $(HANDOFF_WORK)/gds/check.txt | paste -sd ';' | sed 's/;/; /g')) \
		> $(HANDOFF_PARTS)/gds.tsv

# The stream must fail on a .lyt made for another folder, which the
# platform's script passes with warnings only, and on a cell library left out
# (SLVT). For the first, the DEF's own VIA23_* vias are turned into VIA23,
# which only the tech LEF defines, as the router's vias are.
BAD_GDS := $(HANDOFF_WORK)/bad

check-gds-bad: $(FINAL_DEF)
	@mkdir -p $(BAD_GDS)/lef $(BAD_GDS)/cells
	@sed -E '/^ *- /!s/ VIA23_[0-9_]+\b/ VIA23/' $(FINAL_DEF) > $(BAD_GDS)/lef/lef_via.def
	@grep -q ' VIA23$$' $(BAD_GDS)/lef/lef_via.def || { echo "check-gds-bad: no via of the DEF was replaced" >&2; exit 1; }
	@if $(call stream_gds,$(BAD_GDS)/lef/lef_via.def,$(BAD_GDS)/lef/bad.gds,$(CELL_GDS),$(BAD_GDS)/lef,$(CURDIR)) > $(BAD_GDS)/lef.txt; then \
		echo "check-gds-bad: a .lyt made for another folder passed" >&2; exit 1; \
	fi
	@for item in 'FAIL via VIA23: ' 'FAIL stream log.*Macro not found in LEF' 'FAIL stream log.*Invalid via name: VIA23'; do \
		grep -q "$$item" $(BAD_GDS)/lef.txt || { echo "check-gds-bad: no '$$item' in $(BAD_GDS)/lef.txt" >&2; exit 1; }; \
	done
	@if $(call stream_gds,$(FINAL_DEF),$(BAD_GDS)/cells/bad.gds,$(filter-out %_SL_220121a.gds,$(CELL_GDS)),$(BAD_GDS)/cells,$$(dirname $$(realpath $(FINAL_DEF)))) > $(BAD_GDS)/cells.txt; then \
		echo "check-gds-bad: a stream without the SLVT cells passed" >&2; exit 1; \
	fi
	@for item in 'FAIL cell .*_ASAP7_75t_SL is empty' "FAIL stream log: \[ERROR\] LEF Cell '.*_ASAP7_75t_SL' has no matching GDS" 'FAIL klayout stopped'; do \
		grep -q "$$item" $(BAD_GDS)/cells.txt || { echo "check-gds-bad: no '$$item' in $(BAD_GDS)/cells.txt" >&2; exit 1; }; \
	done
	@test ! -e $(BAD_GDS)/lef/bad.gds && test ! -e $(BAD_GDS)/cells/bad.gds || { echo "check-gds-bad: a failed stream left its GDS" >&2; exit 1; }
	@rm -f $(BAD_GDS)/lef/partial_bad.gds $(BAD_GDS)/cells/partial_bad.gds
	@for case in lef cells; do \
		echo "$$case: $$(grep -c '^FAIL' $(BAD_GDS)/$$case.txt) failures, among them"; \
		grep '^FAIL' $(BAD_GDS)/$$case.txt | sort -t' ' -k2,2 -u | cut -c1-120 | sed 's/^/  /'; \
	done
	@echo "check-gds-bad: failed as expected"

# Views
# Netlists, abstract, scan chains and parasitics in one session, then the
# timing model of each corner and the constraints of each mode in a session of
# its own.
VIEWS_INPUTS := $(FINAL_ODB) constraints/*.sdc flow/l2p/views.tcl flow/l2p/setup.tcl flow/lib/libraries.tcl \
	flow/handoff.mk
VIEWS_SESSIONS := layout func shift SS TT FF
VIEWS_ENV := HANDOFF_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK) LAYOUT=$(FINAL_ODB) THREADS=$(HANDOFF_THREADS)

views: $(FINAL_ODB)
	@for session in $(VIEWS_SESSIONS); do test -f $(HANDOFF_PARTS)/views_$$session.tsv || rm -f $(HANDOFF_WORK)/views.sha; done
	$(call stage,$(HANDOFF_WORK)/views.sha,$(VIEWS_INPUTS), \
		rm -rf $(HANDOFF)/views $(HANDOFF)/reports/scan_chains.txt $(HANDOFF_PARTS)/views_* && \
		mkdir -p $(HANDOFF)/views $(HANDOFF)/reports $(HANDOFF_PARTS) && \
		for session in $(VIEWS_SESSIONS); do \
			start=$$(date +%s); \
			$(VIEWS_ENV) SESSION=$$session MANIFEST=$(HANDOFF_PARTS)/views_$$session.tsv $(HANDOFF_OPENROAD) \
				-log $(HANDOFF_WORK)/views_$$session.log -exit flow/l2p/views.tcl > /dev/null || \
				{ tail -20 $(HANDOFF_WORK)/views_$$session.log; rm -f $(HANDOFF_PARTS)/views_$$session.tsv; exit 1; }; \
			echo "views: session $$session in $$(( $$(date +%s) - start )) s"; \
		done && \
		cut -f1,5 $(HANDOFF_PARTS)/views_*.tsv)

# Clock report
# make clock-report, first on its bad case, on the final database with the
# hand-off's own SPEF at SS and FF. A missed target still gives a complete
# report, which is delivered with its verdict; a report that did not finish
# stops the hand-off.
CLOCK_REPORT_INPUTS = $(FINAL_ODB) $(CLOCK_BAD_LAYOUT) $(HANDOFF)/views/$(DESIGN)_SS.spef scripts/clock_report.tcl \
	tests/cases/clock_skew.tcl constraints/*.sdc flow/lib/timing.tcl flow/l2p/setup.tcl flow/lib/libraries.tcl flow/checks.mk

handoff-clock: views
	@test -f $(HANDOFF_PARTS)/clock.tsv || rm -f $(HANDOFF_WORK)/clock.sha
	$(call stage,$(HANDOFF_WORK)/clock.sha,$(CLOCK_REPORT_INPUTS), \
		rm -f $(CHECKS)/clock_report.txt $(CHECKS)/clock_report.log $(HANDOFF)/reports/clock_report.txt $(HANDOFF_PARTS)/clock.tsv && \
		{ $(MAKE) --no-print-directory clock-report LAYOUT=$(FINAL_ODB) \
			SPEF="SS $(HANDOFF)/views/$(DESIGN)_SS.spef FF $(HANDOFF)/views/$(DESIGN)_FF.spef" || true; } && \
		verdict=$$(grep -E '^clock-report: (PASS|FAIL \(.*\))$$' $(CHECKS)/clock_report.log) && \
		grep -q '^clock-report: ' $(CHECKS)/clock_report.txt && \
		cp $(CHECKS)/clock_report.txt $(HANDOFF)/reports/clock_report.txt && \
		$(call manifest_entry,reports/clock_report.txt,scripts/clock_report.tcl (make clock-report) on $(FINAL_ODB) with views/$(DESIGN)_SS.spef and views/$(DESIGN)_FF.spef,SS and FF$(comma) func mode,\
			yes$(comma) for the SRAM clock pins$(comma) whose pin loads come from the typical-only macro models,\
			clock arrival by sink type (flops$(comma) clock gates$(comma) each SRAM clock pin) for clk and reg_clk$(comma) skew against 80 ps and insertion delay against 350 ps; $$verdict) \
			> $(HANDOFF_PARTS)/clock.tsv && \
		echo "handoff-clock: report complete and delivered with its verdict: $$verdict")

# Idle-to-load power
# make power-ratio, first on its bad case, on the final database with the
# hand-off's SPEF at TT, delivered with its verdict as the clock report is.
POWER_REPORT_INPUTS = $(FINAL_ODB) $(HANDOFF)/views/$(DESIGN)_TT.spef scripts/power_ratio.tcl $(POWER_SIM_INPUTS) flow/power.mk

handoff-power: views
	@test -f $(HANDOFF_PARTS)/power.tsv || rm -f $(HANDOFF_WORK)/power.sha
	$(call stage,$(HANDOFF_WORK)/power.sha,$(POWER_REPORT_INPUTS), \
		rm -f $(POWER)/power_ratio.txt $(HANDOFF)/reports/power_ratio.txt $(HANDOFF_PARTS)/power.tsv && \
		{ $(MAKE) --no-print-directory power-ratio POWER_LAYOUT=$(FINAL_ODB) SPEF=$(HANDOFF)/views/$(DESIGN)_TT.spef || true; } && \
		verdict=$$(grep -E '^idle to load: .*: (pass|FAIL)$$' $(POWER)/power_ratio.txt) && \
		mkdir -p $(HANDOFF)/reports && cp $(POWER)/power_ratio.txt $(HANDOFF)/reports/power_ratio.txt && \
		$(call manifest_entry,reports/power_ratio.txt,scripts/power_ratio.tcl (make power-ratio): the testbench's workload run on the netlist of $(FINAL_ODB)$(comma) its activity in the load and idle windows$(comma) and OpenROAD's power on views/$(DESIGN)_TT.spef,TT$(comma) func mode,\
			yes$(comma) for the macro column$(comma) from the typical-only macro power models; the standard-cell figures carry only the macros' typical pin loads,\
			standard-cell power of the workload's idle and load windows with clock$(comma) internal$(comma) switching and leakage apart$(comma) and their ratio against 15%; $$verdict) \
			> $(HANDOFF_PARTS)/power.tsv && \
		echo "handoff-power: report complete and delivered with its verdict: $$verdict")

# Pin map
# From the routed DEF, the RTL's ports, the specification's port table and
# the constraints of each mode as the views wrote them.
pin-map: views
	@mkdir -p $(HANDOFF)/maps $(HANDOFF_PARTS)
	@rm -f $(HANDOFF)/maps/pin_map.txt $(HANDOFF_PARTS)/pin_map.tsv
	@python3 scripts/pin_map.py --def $(FINAL_DEF) --rtl rtl/$(DESIGN).v --spec doc/interface.rst \
		--sdc func=$(HANDOFF)/views/$(DESIGN)_func.sdc --sdc shift=$(HANDOFF)/views/$(DESIGN)_shift.sdc --out $(HANDOFF)/maps/pin_map.txt
	@$(call manifest_entry,maps/pin_map.txt,scripts/pin_map.py (make pin-map) from $(FINAL_DEF)$(comma) rtl/$(DESIGN).v$(comma) the port table of doc/interface.rst and views/$(DESIGN)_func.sdc and views/$(DESIGN)_shift.sdc,func and shift modes,-,\
		every port with its interface$(comma) edge$(comma) layer$(comma) position$(comma) direction$(comma) clock and budget$(comma) and the supply straps) > $(HANDOFF_PARTS)/pin_map.tsv

# Register map
# From the register block and the core's configuration unit, with the names
# of the specification's register table, which it must agree with. The check
# is first seen to fail on a register block with a register moved, two status
# bits swapped and a reset value changed (tests/cases/register_map_bad.patch).
REGISTER_MAP_BAD := $(HANDOFF_WORK)/register_map_bad

# $(call register_map,REGISTER_BLOCK,MAP)
register_map = python3 scripts/register_map.py --top rtl/$(DESIGN).v --regs $(1) --config rtl/$(DESIGN)_config.v \
	--spec doc/interface.rst --out $(2)

register-map: register-map-bad
	@mkdir -p $(HANDOFF)/maps $(HANDOFF_PARTS)
	@rm -f $(HANDOFF)/maps/register_map.txt $(HANDOFF_PARTS)/register_map.tsv
	@$(call register_map,rtl/$(DESIGN)_regs.v,$(HANDOFF)/maps/register_map.txt)
	@$(call manifest_entry,maps/register_map.txt,scripts/register_map.py (make register-map) from rtl/$(DESIGN)_regs.v and rtl/$(DESIGN)_config.v$(comma) with the names of doc/interface.rst,-,-,\
		every register with its address$(comma) fields$(comma) access$(comma) reset value and clock domain; agrees with the register table of doc/interface.rst) \
		> $(HANDOFF_PARTS)/register_map.tsv

register-map-bad:
	@rm -rf $(REGISTER_MAP_BAD) && mkdir -p $(REGISTER_MAP_BAD)
	@cp rtl/$(DESIGN)_regs.v $(REGISTER_MAP_BAD)/
	@patch -s -d $(REGISTER_MAP_BAD) $(DESIGN)_regs.v < tests/cases/register_map_bad.patch || \
		{ echo "register-map-bad: tests/cases/register_map_bad.patch does not apply to rtl/$(DESIGN)_regs.v" >&2; exit 1; }
	@if $(call register_map,$(REGISTER_MAP_BAD)/$(DESIGN)_regs.v,$(REGISTER_MAP_BAD)/register_map.txt) > $(REGISTER_MAP_BAD)/check.log 2>&1; then \
		echo "register-map-bad: the check passed a register block that differs from the specification" >&2; exit 1; \
	fi
	@for item in '0x004 CTRL reset: ' '0x00C MAP_BASE_HI: in the specification, not in the RTL' '0x01C: in the RTL' \
		'0x014 STATUS \[1\]: ARMED' '0x014 STATUS \[2\]: IDLE'; do \
		grep -q "^FAIL $$item" $(REGISTER_MAP_BAD)/check.log || { echo "register-map-bad: no 'FAIL $$item' in $(REGISTER_MAP_BAD)/check.log" >&2; exit 1; }; \
	done
	@test ! -e $(REGISTER_MAP_BAD)/register_map.txt || { echo "register-map-bad: a map was written from a register block that failed" >&2; exit 1; }
	@grep 'FAIL' $(REGISTER_MAP_BAD)/check.log
	@echo "register-map-bad: failed as expected"

# Manifest
# Every delivered file must be listed in exactly one part, and every listed file
# must exist.
manifest:
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --parts $(HANDOFF_PARTS) --layout $(FINAL_ODB) \
		--commit "$$(git describe --always --dirty 2> /dev/null || echo unknown)" --out $(HANDOFF)/MANIFEST
