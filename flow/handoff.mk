# Hand-off: GDS and the views for chip integration
# Included after flow/physical.mk, whose PNR folder holds the final database.

HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(HANDOFF)/views
HANDOFF_THREADS := 2
FINAL_DEF ?= $(PNR)/final.def
FINAL_ODB ?= $(PNR)/final.odb
FINAL_GDS ?= $(PNR)/final.gds
HANDOFF_SDC ?= constraints/$(DESIGN)_func.sdc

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

.PHONY: gds views handoff check-gds-bad

handoff: gds views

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
	@test -f $(FINAL_GDS) || rm -f $(HANDOFF)/gds.sha
	$(call stage,$(HANDOFF)/gds.sha,$(GDS_INPUTS), \
		$(call stream_gds,$(FINAL_DEF),$(FINAL_GDS),$(CELL_GDS),$(HANDOFF)/gds,$$(dirname $$(realpath $(FINAL_DEF)))))

# The stream must fail on a .lyt made for another folder, which the
# platform's script passes with warnings only, and on a cell library left out
# (SLVT). For the first, the DEF's own VIA23_* vias are turned into VIA23,
# which only the tech LEF defines, as the router's vias are.
BAD_GDS := $(HANDOFF)/bad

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
# Netlists and abstract in one session, then the timing model and parasitics
# of each corner in a session of its own.
VIEWS_INPUTS := $(FINAL_ODB) $(HANDOFF_SDC) constraints/*.sdc flow/l2p/views.tcl flow/l2p/setup.tcl flow/lib/libraries.tcl \
	flow/handoff.mk
VIEWS_ENV := VIEWS_DIR=$(HANDOFF_VIEWS) HANDOFF_DIR=$(HANDOFF) MANIFEST=$(HANDOFF_VIEWS)/MANIFEST LAYOUT=$(FINAL_ODB) \
	SDC=$(HANDOFF_SDC) THREADS=$(HANDOFF_THREADS)
MODE_SDC := $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_interface.sdc

# $(call views_session,LOG,CORNER)
define views_session
	{ $(VIEWS_ENV) $(if $(2),CORNER=$(2)) $(HANDOFF_OPENROAD) -log $(HANDOFF)/$(1).log -exit flow/l2p/views.tcl > /dev/null || \
		{ tail -20 $(HANDOFF)/$(1).log; false; }; }
endef

views: $(FINAL_ODB)
	@test -f $(HANDOFF_VIEWS)/MANIFEST || rm -f $(HANDOFF)/views.sha
	$(call stage,$(HANDOFF)/views.sha,$(VIEWS_INPUTS), \
		rm -rf $(HANDOFF_VIEWS) && mkdir -p $(HANDOFF_VIEWS) && \
		printf '%s\n\n' "Hand-off views of $(DESIGN) from $(FINAL_ODB)" > $(HANDOFF_VIEWS)/MANIFEST && \
		$(call views_session,views) && \
		$(call views_session,views_SS,SS) && \
		$(call views_session,views_FF,FF) && \
		cp $(addprefix constraints/,$(MODE_SDC)) $(HANDOFF_VIEWS)/ && \
		printf '%-22s %s\n' $(DESIGN)_func.sdc "functional mode" $(DESIGN)_shift.sdc "scan shift mode" \
			$(DESIGN)_interface.sdc "ports and crossings of both modes (sourced by each; needs /opt/signoff/sdc.tcl)" \
			>> $(HANDOFF_VIEWS)/MANIFEST && \
		printf '\n%s\n%s\n' "GDS: $(FINAL_GDS) (make gds)" \
			"Timing through the SRAM macros rests on their typical view (10% derate in the SDC) and is an estimate." \
			>> $(HANDOFF_VIEWS)/MANIFEST && \
		cat $(HANDOFF_VIEWS)/MANIFEST)
