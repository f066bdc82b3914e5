.PHONY: handoff

# HAND-OFF VIEWS
# What chip integration takes: the unit's GDS with the slices in it, its LEF, one Liberty view a corner in mode
# func, the routed netlists and SPEF of both levels, the constraints of each mode, each level's scan chains, the
# flat clock report, and the slice's own views. A manifest lists every file with its checksum.
HANDOFF := build/handoff
HANDOFF_RUN ?= unrecorded build in $(realpath build)
UNIT_ABSTRACT := $(UNIT)/abstract
unit_corner_libs = $(subst _SS_,_$(shell echo $(1) | tr a-z A-Z)_,$(filter-out $(SLICE_VIEWS),$(LIB_FILES))) \
  $(SLICE_ABSTRACT)/rst_slice_$(1).lib
unit_abstract = DESIGN=rst_unit BUILD_DIR=$(UNIT) SDC_FILE=$(UNIT_SDC) SDC_MODE=func SDC_DRIVERS=off \
  ABSTRACT_STAGE=final ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(UNIT_ABSTRACT) LIB_FILES="$(call unit_corner_libs,$(1))" \
  LEF_FILES="$(UNIT_LEF_FILES)"
SLICE_ABSTRACT_LIBS := $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE_ABSTRACT)/rst_slice_$(corner).lib)

$(UNIT_ABSTRACT)/abstract.stamp: $(UNIT)/final.odb $(SLICE_ABSTRACT_LIBS) FORCE
	$(call stamp,flow/abstract.tcl flow/load.tcl tools/layout_hooks.tcl flow/rst_unit.tcl $(UNIT_SDC) $(UNIT)/final.odb $(UNIT)/final.spef $(SLICE_ABSTRACT_LIBS),$(TOOL_VERSIONS) $(LIB_FILES))

# Each corner in a session of its own. The slow one also writes the LEF.
$(UNIT_ABSTRACT)/rst_unit_%.lib: $(UNIT_ABSTRACT)/abstract.stamp
	$(call timed,$(call unit_abstract,$*) $(call layout,flow/abstract.tcl,$(UNIT)/logs/abstract_$*.log),$(UNIT)/logs/abstract_$*.log)

$(UNIT_ABSTRACT)/rst_unit.lef: $(UNIT_ABSTRACT)/rst_unit_ss.lib ;
$(SLICE_ABSTRACT)/rst_slice_%.latency.rpt: $(SLICE_ABSTRACT)/rst_slice_%.lib ;

# CONSTRAINTS OF EACH MODE
# Both levels' constraints as their routed layouts read them, the slice's budgets included, so that the slice's pins
# can be timed without this repository's scripts.
$(UNIT_ABSTRACT)/rst_unit_%.sdc: $(UNIT)/final.odb $(UNIT_SDC) flow/write_sdc.tcl
	$(call timed,$(unit_layout) SDC_MODE=$* SDC_OUT=$@ $(call layout,flow/write_sdc.tcl,$(UNIT)/logs/sdc_$*.log),$(UNIT)/logs/sdc_$*.log)

$(SLICE_ABSTRACT)/rst_slice_%.sdc: $(SLICE)/final.odb $(SLICE_SDC) flow/write_sdc.tcl
	$(call timed,$(slice_layout) SDC_MODE=$* SDC_OUT=$@ $(call layout,flow/write_sdc.tcl,$(SLICE)/logs/sdc_$*.log),$(SLICE)/logs/sdc_$*.log)

# SCAN CHAINS
# Traced on each routed database and held to the order that placement stitched. The unit's order runs through
# the slices' chains, so that it lists every flop of the unit.
$(SLICE)/scan_chains.txt: $(SLICE)/scan_stitch.odb ;
$(UNIT)/scan_chains.txt: $(UNIT)/place.odb ;

$(SLICE)/scan_order.txt: $(SLICE)/final.odb $(SLICE)/scan_chains.txt flow/scan_order.tcl
	$(call timed,$(slice_layout) SCAN_STITCH_ORDER=$(SLICE)/scan_chains.txt SCAN_ORDER_OUT=$@ \
	  $(call layout,flow/scan_order.tcl,$(SLICE)/logs/scan_order.log),$(SLICE)/logs/scan_order.log)

$(UNIT)/scan_order.txt: $(UNIT)/final.odb $(UNIT)/scan_chains.txt $(SLICE)/scan_order.txt flow/scan_order.tcl
	$(call timed,$(unit_layout) SCAN_STITCH_ORDER=$(UNIT)/scan_chains.txt SCAN_BLOCK_ORDER=$(SLICE)/scan_order.txt \
	  SCAN_ORDER_OUT=$@ $(call layout,flow/scan_order.tcl,$(UNIT)/logs/scan_order.log),$(UNIT)/logs/scan_order.log)

# FLAT CLOCK REPORT
# The clock check at SS and FF, side by side, with every slice instance on the slice's parasitics. The report
# judges both logs, so a check that stopped or failed fails it too. It names the commit and the run, which the
# stamp holds with its inputs.
CLOCK_REPORT := $(UNIT)/reports/clock_report.txt
CLOCK_REPORT_INPUTS := $(UNIT)/final.v $(UNIT)/final.spef $(SLICE)/final.v $(SLICE)/final.spef \
  checks/clock_check checks/clock_check.tcl checks/clock_report checks/design_data.py
slice_spef_map = $$(sed -n 's/^ *rst_slice \\\?\([^ ]*\) .*/\1=$(subst /,\/,$(SLICE)/final.spef)/p' $(UNIT)/final.v)
clock_check_at = LIB_FILES="$(call corner_libs,$(1))" CHECK_CORNER=$(1) checks/clock_check rst_unit $(UNIT)/final.v \
  $(UNIT)/final.spef $(SLICE)/final.v $(slice_spef_map) > $(UNIT)/reports/clocks_$(1).log 2>&1

$(UNIT)/reports/clock_report.stamp: $(CLOCK_REPORT_INPUTS) FORCE
	$(call stamp,$(CLOCK_REPORT_INPUTS) $(LIB_FILES) $(call corner_libs,ff),$(HANDOFF_RUN) $(shell git rev-parse HEAD) $(shell git status --porcelain --untracked-files=no | sha256sum))

$(CLOCK_REPORT): $(UNIT)/reports/clock_report.stamp
	@mkdir -p $(@D)
	@start=$$(date +%s); { $(call clock_check_at,ss) & $(call clock_check_at,ff) & wait; }; \
	  echo "clock_report: $$(( $$(date +%s) - start )) s" | tee -a $(UNIT)/logs/times.txt
	checks/clock_report $(UNIT)/final.v "$(HANDOFF_RUN)" ss=$(UNIT)/reports/clocks_ss.log \
	  ff=$(UNIT)/reports/clocks_ff.log > $@ || { cat $@; exit 1; }

# VIEWS
# Each entry is the file's name in the hand-off and its source. The unit's own latency reports stay out: they
# count each slice's clk pin as a sink, and the clock report gives the unit's figures flat.
HANDOFF_VIEWS := rst_unit.gds=$(UNIT)/final.gds rst_unit.lef=$(UNIT_ABSTRACT)/rst_unit.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),rst_unit_$(corner).lib=$(UNIT_ABSTRACT)/rst_unit_$(corner).lib) \
  $(foreach mode,func shift,rst_unit_$(mode).sdc=$(UNIT_ABSTRACT)/rst_unit_$(mode).sdc) \
  rst_unit.v=$(UNIT)/final.v rst_unit.spef=$(UNIT)/final.spef rst_unit_scan_chains.txt=$(UNIT)/scan_order.txt \
  rst_unit_clocks.txt=$(CLOCK_REPORT) \
  rst_slice.gds=$(SLICE)/final.gds rst_slice.lef=$(SLICE_ABSTRACT)/rst_slice.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),rst_slice_$(corner).lib=$(SLICE_ABSTRACT)/rst_slice_$(corner).lib \
    rst_slice_$(corner).latency.rpt=$(SLICE_ABSTRACT)/rst_slice_$(corner).latency.rpt) \
  $(foreach mode,func shift,rst_slice_$(mode).sdc=$(SLICE_ABSTRACT)/rst_slice_$(mode).sdc) \
  rst_slice.v=$(SLICE)/final.v rst_slice.spef=$(SLICE)/final.spef rst_slice_scan_chains.txt=$(SLICE)/scan_order.txt

# A view that is missing or empty, a Liberty view without the clock-port latency, constraints that still source
# a script, or a unit LEF that blocks the whole of M7 stop the hand-off before anything is copied, and leave no
# folder of an earlier hand-off behind.
handoff: $(foreach view,$(HANDOFF_VIEWS),$(lastword $(subst =, ,$(view))))
	@rm -rf $(HANDOFF)
	@failed=0; for view in $(HANDOFF_VIEWS); do name=$${view%%=*}; file=$${view#*=}; \
	  if [ ! -e $$file ]; then echo "handoff: view $$name is missing ($$file)"; failed=1; \
	  elif [ ! -s $$file ]; then echo "handoff: view $$name is empty ($$file)"; failed=1; \
	  else case $$name in \
	    *.lib) for type in min_clock_tree_path max_clock_tree_path; do grep -q "timing_type : $$type;" $$file || \
	      { echo "handoff: view $$name has no $$type on its clock pin ($$file)"; failed=1; }; done ;; \
	    *.sdc) if grep -q '^source' $$file || ! grep -q '^create_clock' $$file; then \
	      echo "handoff: view $$name is not a plain written SDC ($$file)"; failed=1; fi ;; \
	    rst_unit.lef) grep -q '^    LAYER M7 DESIGNRULEWIDTH' $$file || \
	      { echo "handoff: view $$name leaves no M7 track free ($$file)"; failed=1; } ;; \
	  esac; fi; done; [ $$failed -eq 0 ]
	@mkdir -p $(HANDOFF)
	@for view in $(HANDOFF_VIEWS); do cp $${view#*=} $(HANDOFF)/$${view%%=*}; done
	cd $(HANDOFF) && sha256sum $(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst =, ,$(view)))) > MANIFEST.sha256
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF), $$(grep '^verdict' $(HANDOFF)/rst_unit_clocks.txt)"
