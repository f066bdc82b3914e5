.PHONY: slice-abstract unit-synth unit-floorplan unit-place unit-picture unit-reports unit-cts unit-route unit-final

# SLICE ABSTRACT
# The top sees the slice through a LEF and one Liberty view for each corner, written from the routed slice.
ABSTRACT_STAGE ?= final
ABSTRACT_CORNERS := ss tt ff
SLICE_ABSTRACT := $(SLICE)/abstract
corner_libs = $(subst _SS_,_$(shell echo $(1) | tr a-z A-Z)_,$(LIB_FILES))
slice_abstract = DESIGN=rst_slice BUILD_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) SDC_MODE=flow SDC_DRIVERS=off \
  ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(SLICE_ABSTRACT) LIB_FILES="$(call corner_libs,$(1))"

slice-abstract: $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE_ABSTRACT)/rst_slice_$(corner).lib)

$(SLICE_ABSTRACT)/abstract.stamp: $(SLICE)/$(ABSTRACT_STAGE).odb FORCE
	$(call stamp,flow/abstract.tcl flow/load.tcl tools/layout_hooks.tcl flow/rst_slice.tcl $(SLICE_SDC) $(SLICE)/$(ABSTRACT_STAGE).odb,$(TOOL_VERSIONS) $(LIB_FILES))

# Each corner in a session of its own. The slow one also writes the LEF.
$(SLICE_ABSTRACT)/rst_slice_%.lib: $(SLICE_ABSTRACT)/abstract.stamp
	$(call timed,$(call slice_abstract,$*) $(call layout,flow/abstract.tcl,$(SLICE)/logs/abstract_$*.log),$(SLICE)/logs/abstract_$*.log)

$(SLICE_ABSTRACT)/rst_slice.lef: $(SLICE_ABSTRACT)/rst_slice_ss.lib ;

# UNIT
UNIT := build/rst_unit
UNIT_SDC ?= constraints/rst_unit.sdc
UNIT_FILES ?= $(call design_files,designs/rst_unit.json)
UNIT_NETLIST := $(UNIT)/synth/rst_unit.v
SLICE_LEF ?= $(SLICE_ABSTRACT)/rst_slice.lef
SLICE_LIB ?= $(SLICE_ABSTRACT)/rst_slice_ss.lib
SLICE_VIEWS := $(filter %fakeram_256x128.lib %fakeregfile_64x64.lib %fakeram_256x128.lef %fakeregfile_64x64.lef,$(LIB_FILES) $(LEF_FILES))
UNIT_LIB_FILES := $(filter-out $(SLICE_VIEWS),$(LIB_FILES)) $(SLICE_LIB)
UNIT_LEF_FILES := $(filter-out $(SLICE_VIEWS),$(LEF_FILES)) $(SLICE_LEF)
unit_layout = DESIGN=rst_unit BUILD_DIR=$(UNIT) NETLIST=$(UNIT_NETLIST) SDC_FILE=$(UNIT_SDC) \
  LIB_FILES="$(UNIT_LIB_FILES)" LEF_FILES="$(UNIT_LEF_FILES)"

unit-synth: $(UNIT_NETLIST)
unit-floorplan: $(UNIT)/pdn.odb
unit-place: $(UNIT)/place.odb $(UNIT)/place.def
unit-picture: $(UNIT)/place.png $(UNIT)/final.png
unit-reports: $(foreach mode,$(SDC_MODES),$(UNIT)/reports/place_$(mode)_figures.txt)

# SYNTHESIS
# The slice stays a black box, timed by its slow view (UNIT_SYNTH_LIB= leaves it untimed). The skid
# buffers keep their hierarchy, so that layout finds each slice's result and miss buffers by name.
UNIT_SYNTH_LIB ?= $(SLICE_LIB)
UNIT_KEEP_MODULES := rst_skid_buffer

$(UNIT)/synth.stamp: $(UNIT_SYNTH_LIB) FORCE
	$(call stamp,$(UNIT_FILES) $(UNIT_SDC) tools/synth_unit.tcl $(LIB_FILES) $(UNIT_SYNTH_LIB),$(TOOL_VERSIONS) $(DONT_USE) $(UNIT_KEEP_MODULES))

$(UNIT_NETLIST): $(UNIT)/synth.stamp
	@rm -rf $(UNIT)/synth && mkdir -p $(UNIT)/synth $(UNIT)/logs
	$(call timed,SYNTH_TOP=rst_unit SYNTH_FILES="$(UNIT_FILES)" SYNTH_SDC=$(UNIT_SDC) SYNTH_RESET=rst_n \
	  SYNTH_OUT=$(UNIT)/synth SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(filter-out $(SLICE_VIEWS),$(LIB_FILES))" \
	  SYNTH_LEFS="$(filter-out $(SLICE_VIEWS),$(LEF_FILES))" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_PARTITION=rst_slice \
	  SYNTH_PARTITION_LIB="$(UNIT_SYNTH_LIB)" SYNTH_KEEP_MODULES="$(UNIT_KEEP_MODULES)" THREADS=$(THREADS) \
	  $(SYNTHESIS) tools/synth_unit.tcl > $(UNIT)/logs/synth.log 2>&1,$(UNIT)/logs/synth.log)

# LAYOUT
# $(call unit_stage,stage,script,inputs)
define unit_stage
$(UNIT)/$(1).stamp: $(3) FORCE
	$$(call stamp,flow/$(2).tcl flow/load.tcl tools/layout_hooks.tcl flow/rst_unit.tcl $(UNIT_SDC) $(3),$$(TOOL_VERSIONS) $$(UNIT_LIB_FILES) $$(DONT_USE))

$(UNIT)/$(1).odb: $(UNIT)/$(1).stamp
	$$(call timed,$$(unit_layout) $$(call layout,flow/$(2).tcl,$(UNIT)/logs/$(1).log),$(UNIT)/logs/$(1).log)

$(UNIT)/$(1).def: $(UNIT)/$(1).odb ;
endef

$(eval $(call unit_stage,floorplan,unit_floorplan,$(UNIT_NETLIST) $(UNIT_LEF_FILES) $(SLICE_LIB)))
$(eval $(call unit_stage,pdn,unit_pdn,$(UNIT)/floorplan.odb))
$(eval $(call unit_stage,scan_swap,scan_swap,$(UNIT)/pdn.odb))
$(eval $(call unit_stage,place,unit_place,$(UNIT)/scan_swap.odb flow/unit_scan_stitch.tcl flow/bus_nets.tcl $(SLICE_LIB)))

# CLOCK TREE, ROUTING AND GDS
# As in the slice: setup is repaired at the slow corner and hold at the fast one, in one session, with the
# slice's view of each corner. The GDS takes in the routed slice's.
UNIT_FAST_LIB_FILES := $(subst _SS_,_FF_,$(filter-out $(SLICE_VIEWS),$(LIB_FILES))) $(SLICE_ABSTRACT)/rst_slice_ff.lib
unit_corner_layout = $(unit_layout) FAST_LIB_FILES="$(UNIT_FAST_LIB_FILES)" BLOCK_GDS=$(SLICE)/final.gds

unit-cts: $(UNIT)/cts.odb
unit-route: $(UNIT)/route.odb
unit-final: $(UNIT)/final.odb

# $(call unit_corner_stage,stage,inputs)
define unit_corner_stage
$(UNIT)/$(1).stamp: $(2) FORCE
	$$(call stamp,flow/$(1).tcl flow/load_corners.tcl tools/layout_hooks.tcl flow/rst_unit.tcl $(UNIT_SDC) $(2),$$(TOOL_VERSIONS) $$(UNIT_LIB_FILES) $$(UNIT_FAST_LIB_FILES) $$(DONT_USE))

$(UNIT)/$(1).odb: $(UNIT)/$(1).stamp
	$$(call timed,$$(unit_corner_layout) $$(call layout,flow/$(1).tcl,$(UNIT)/logs/$(1).log),$(UNIT)/logs/$(1).log)

$(UNIT)/$(1).def: $(UNIT)/$(1).odb ;
endef

$(eval $(call unit_corner_stage,cts,$(UNIT)/place.odb $(SLICE_ABSTRACT)/rst_slice_ff.lib))
$(eval $(call unit_corner_stage,route,$(UNIT)/cts.odb))
$(eval $(call unit_corner_stage,final,$(UNIT)/route.odb flow/gds_merge.py $(SLICE_CELL_GDS) $(SLICE)/final.gds $(UNIT_LEF_FILES)))

$(UNIT)/final.gds $(UNIT)/final.v $(UNIT)/final.spef: $(UNIT)/final.odb ;

# REPORTS
# The unit's own report script times with the estimates that its placement repaired against.
$(UNIT)/reports/place_%_figures.txt: $(UNIT)/place.odb flow/report.tcl
	$(call timed,$(unit_layout) REPORT_STAGE=place SDC_MODE=$* \
	  $(call layout,flow/report.tcl,$(UNIT)/logs/report_place_$*.log),$(UNIT)/logs/report_place_$*.log)

$(UNIT)/%.png: $(UNIT)/%.def flow/unit_picture.tcl
	$(call timed,BUILD_DIR=$(UNIT) PICTURE_STAGE=$* LEF_FILES="$(UNIT_LEF_FILES)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/unit_picture.tcl > $(UNIT)/logs/picture_$*.log 2>&1,$(UNIT)/logs/picture_$*.log)

# PICTURES FOR THE RECORDS
# runs/ keeps the routed layout of each level, scaled down from the pictures above.
.PHONY: run-pictures
run-pictures: $(SLICE)/final.png $(UNIT)/final.png
	convert $(SLICE)/final.png -resize 640x runs/rst_slice_final.png
	convert $(UNIT)/final.png -resize 1200x runs/rst_unit_final.png
