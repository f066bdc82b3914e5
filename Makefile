include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE slice-synth slice-floorplan slice-global-place slice-place slice-picture equivalence-slice

# KIT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
VTS := LVT SLVT
LIB_FILES := $(foreach vt,$(VTS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(KIT_LIB)/fakeram_256x128.lib \
  $(KIT_LIB)/fakeregfile_64x64.lib
LEF_FILES := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT)/lef/fakeram_256x128.lef \
  $(KIT)/lef/fakeregfile_64x64.lef
# The platform's congested small cells, latches, flops without a scan twin (DFFHQx4), flops with set
# or reset, falling-edge flops, and the scan flops and clock gates, which come only from the flow and the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
export PLATFORM_DIR := $(KIT)
export LIB_FILES LEF_FILES DONT_USE

# STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Each stamp holds the
# sums of the inputs and the settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a step and note its wall time in the log folder
define timed
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); ( $(1) ) || { echo "failed: see $(2)"; exit 1; }; \
	  echo "$(notdir $(basename $(2))): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))times.txt
endef

# SLICE
SLICE := build/rst_slice
SLICE_SDC ?= constraints/rst_slice.sdc
# The design file lists sources as patterns, the package first.
design_files = $(shell python3 -c 'import glob, json; files = []; \
  [files.append(f) for p in json.load(open("$(1)"))["files"] for f in sorted(glob.glob(p)) if f not in files]; \
  print(" ".join(files))')
SLICE_FILES ?= $(call design_files,designs/rst_slice.json)
SLICE_NETLIST := $(SLICE)/synth/rst_slice.v
SDC_MODES := func shift flow
slice_layout = DESIGN=rst_slice BUILD_DIR=$(SLICE) NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) SDC_MODE=flow

slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE)/pdn.odb
slice-global-place: $(SLICE)/global_place.odb
slice-place: $(SLICE)/place.odb $(foreach mode,$(SDC_MODES),$(SLICE)/reports/place_$(mode)_figures.txt)
slice-picture: $(SLICE)/place.png $(SLICE)/final.png

$(SLICE)/synth.stamp: FORCE
	$(call stamp,$(SLICE_FILES) $(SLICE_SDC) tools/synth.tcl $(LIB_FILES) $(LEF_FILES),$(TOOL_VERSIONS) $(DONT_USE))

$(SLICE_NETLIST): $(SLICE)/synth.stamp
	@rm -rf $(SLICE)/synth && mkdir -p $(SLICE)/synth
	$(call timed,$(call synthesize,rst_slice,$(SLICE_FILES),$(SLICE_SDC),rst_n,$(SLICE)/synth,$(SLICE)/logs/synth.log),$(SLICE)/logs/synth.log)

# $(call layout_stage,stage,inputs)
define layout_stage
$(SLICE)/$(1).stamp: $(2) FORCE
	$$(call stamp,flow/$(1).tcl flow/load.tcl tools/layout_hooks.tcl flow/rst_slice.tcl $(SLICE_SDC) $(2),$$(TOOL_VERSIONS) $$(LIB_FILES) $$(DONT_USE))

$(SLICE)/$(1).odb: $(SLICE)/$(1).stamp
	$$(call timed,$$(slice_layout) $$(call layout,flow/$(1).tcl,$(SLICE)/logs/$(1).log),$(SLICE)/logs/$(1).log)
endef

$(eval $(call layout_stage,floorplan,$(SLICE_NETLIST) $(LEF_FILES)))
$(eval $(call layout_stage,pdn,$(SLICE)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(SLICE)/pdn.odb))
$(eval $(call layout_stage,global_place,$(SLICE)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(SLICE)/global_place.odb))
$(eval $(call layout_stage,place,$(SLICE)/scan_stitch.odb))

$(SLICE)/place.def $(SLICE)/place.v: $(SLICE)/place.odb ;

# CLOCK TREE, ROUTING AND GDS
# These stages repair setup at the slow corner and hold at the fast one, in one session.
.PHONY: slice-cts slice-route slice-final slice-signoff
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
export FAST_LIB_FILES

slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.odb

# $(call corner_stage,stage,inputs)
define corner_stage
$(SLICE)/$(1).stamp: $(2) FORCE
	$$(call stamp,flow/$(1).tcl flow/load_corners.tcl tools/layout_hooks.tcl flow/rst_slice.tcl $(SLICE_SDC) $(2),$$(TOOL_VERSIONS) $$(LIB_FILES) $$(FAST_LIB_FILES) $$(DONT_USE))

$(SLICE)/$(1).odb: $(SLICE)/$(1).stamp
	$$(call timed,$$(slice_layout) $$(call layout,flow/$(1).tcl,$(SLICE)/logs/$(1).log),$(SLICE)/logs/$(1).log)

$(SLICE)/$(1).def: $(SLICE)/$(1).odb ;
endef

SLICE_CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(eval $(call corner_stage,cts,$(SLICE)/place.odb))
$(eval $(call corner_stage,route,$(SLICE)/cts.odb))
$(eval $(call corner_stage,final,$(SLICE)/route.odb flow/gds_merge.py $(SLICE_CELL_GDS) $(LEF_FILES)))

$(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb ;

# The top's check of levels reads this folder. A whole run takes over two hours and up to 14 GB, so it
# keeps to four jobs.
slice-signoff: $(SLICE)/final.odb
	signoff run -j 4 signoff/rst_slice.toml --out build/signoff/rst_slice

# REPORTS
$(SLICE)/reports/place_%_figures.txt: $(SLICE)/place.odb flow/report.tcl
	$(call timed,$(slice_layout) REPORT_STAGE=place SDC_MODE=$* \
	  $(call layout,flow/report.tcl,$(SLICE)/logs/report_place_$*.log),$(SLICE)/logs/report_place_$*.log)

$(SLICE)/%.png: $(SLICE)/%.def flow/picture.tcl
	$(call timed,BUILD_DIR=$(SLICE) PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(SLICE)/logs/picture_$*.log 2>&1,$(SLICE)/logs/picture_$*.log)

# EQUIVALENCE
SLICE_EQUIVALENCE := $(SLICE)/equivalence

equivalence-slice: $(SLICE)/equivalence.pass

$(SLICE)/equivalence.stamp: $(SLICE)/place.v FORCE
	$(call stamp,$(SLICE_FILES) $(SLICE)/place.v $(SLICE_NETLIST) tools/equivalence_job.tcl,$(TOOL_VERSIONS) $(LIB_FILES))

$(SLICE)/equivalence.pass: $(SLICE)/equivalence.stamp
	@rm -f $@
	$(call timed,$(call equivalence,rst_slice,$(SLICE_FILES),$(SLICE)/place.v,$(SLICE)/synth/stages,$(SLICE_EQUIVALENCE)),$(SLICE)/logs/equivalence.log)
	@tail -n 3 $(SLICE_EQUIVALENCE)/check.log
	@touch $@

# BENCH
.PHONY: bench bench-four-state test-reset
bench:
	tests/run_bench.sh verilator

# Resets of one to seven cycles in mid-traffic, with a slice stalled behind a full input queue
test-reset:
	tests/units/run_unit_reset.sh 1 2 3 4 5 6 7

bench-four-state:
	tests/run_bench.sh simulator

# LEVELS AND CHECKS
include model/protocol/model.mk
include mk/unit.mk
include mk/handoff.mk
include mk/signoff.mk
include mk/ci.mk
include mk/checks.mk
