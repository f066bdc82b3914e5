.PHONY: check-scan check-reset-x check-vt check-hold-buffers check-clocks check-flat-timing check-level

# OWN CHECKS
# Each judges what the flow left for one level and stage, and builds nothing: a missing view fails.
# make check-scan LEVEL=rst_unit STAGE=final
LEVEL ?=
STAGE ?= place
CHECK_BUILD := build/$(LEVEL)
CHECK_WORK := build/checks/$(LEVEL)/$(STAGE)
CHECK_SPEF ?= $(CHECK_BUILD)/$(STAGE).spef
CHECK_SLICE_SPEF ?= $(SLICE)/$(STAGE).spef

# The top's checks also read the slice's views of the same stage.
check_slice = $(if $(filter rst_unit,$(LEVEL)),$(1))

check-level:
	@case "$(LEVEL)" in rst_slice|rst_unit) ;; *) echo "LEVEL must be rst_slice or rst_unit"; exit 2 ;; esac
	@case "$(STAGE)" in place|final) ;; *) echo "STAGE must be place or final"; exit 2 ;; esac

check-scan: check-level
	checks/scan_check $(LEVEL) $(CHECK_BUILD)/$(STAGE).v $(CHECK_BUILD)/scan_chains.txt $(CHECK_WORK)/scan \
	  $(call check_slice,$(SLICE)/$(STAGE).v $(SLICE)/scan_chains.txt)

check-reset-x: check-level
	checks/reset_x_check $(LEVEL) $(CHECK_BUILD)/$(STAGE).v $(CHECK_WORK)/reset $(call check_slice,$(SLICE)/$(STAGE).v)

check-vt: check-level
	checks/vt_check $(LEVEL) $(CHECK_BUILD)/$(STAGE).def

check-hold-buffers: check-level
	checks/hold_buffer_check $(LEVEL) $(CHECK_BUILD)/$(STAGE).def $(call check_slice,$(SLICE)/$(STAGE).def)

# At the top every slice instance of the netlist takes the slice's parasitics under its own name.
check-clocks: check-level
	checks/clock_check $(LEVEL) $(CHECK_BUILD)/$(STAGE).v $(CHECK_SPEF) $(call check_slice,$(SLICE)/$(STAGE).v \
	  $$(sed -n 's/^ *rst_slice \\\?\([^ ]*\) .*/\1=$(subst /,\/,$(CHECK_SLICE_SPEF))/p' $(CHECK_BUILD)/$(STAGE).v 2>/dev/null))

# Flat timing in both modes at SS and FF. At the top the slice's netlist is linked flat, and every slice instance
# takes the slice's parasitics under its own name, as for check-clocks.
check-flat-timing: check-level
	THREADS=$(THREADS) checks/flat_timing $(LEVEL) $(CHECK_BUILD)/$(STAGE).v $(CHECK_SPEF) \
	  $(if $(filter rst_unit,$(LEVEL)),$(UNIT_SDC),$(SLICE_SDC)) $(call check_slice,$(SLICE)/$(STAGE).v \
	  $$(sed -n 's/^ *rst_slice \\\?\([^ ]*\) .*/\1=$(subst /,\/,$(CHECK_SLICE_SPEF))/p' $(CHECK_BUILD)/$(STAGE).v 2>/dev/null))

# Flat static IR drop of the unit on its routed layout, with every slice's supply wires and cells in place. Each
# cell draws what the sign-off runs of both levels measured (their power reports), memories what the limits add.
.PHONY: check-flat-ir
check-flat-ir:
	THREADS=$(THREADS) checks/flat_ir $(UNIT)/final.def $(SLICE)/final.def $(SLICE_LEF) \
	  build/signoff/rst_unit/power/instances.tsv build/signoff/rst_slice/power/instances.tsv \
	  signoff/rst_slice.limits.toml signoff/rst_unit.limits.toml build/checks/rst_unit/final/flat_ir
