.PHONY: signoff signoff-design-bench signoff-early check-floorplan

SIGNOFF_JOBS := 4
SIGNOFF_RUN = signoff run -j $(SIGNOFF_JOBS)

# CONSTRAINTS, SOURCES AND BENCH
# Coverage and mutants run from the first landing whose bench passes.
signoff-design-bench:
	$(SIGNOFF_RUN) signoff/rst_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/rst_slice.ci
	$(SIGNOFF_RUN) signoff/rst_unit.toml --only lock,design,bench,coverage,mutants --out build/signoff/rst_unit.ci

# The slice is judged on its placed layout, the unit on its synthesized netlist.
signoff-early:
	$(SIGNOFF_RUN) signoff/rst_slice.toml --early build/rst_slice/place.def --out build/signoff/rst_slice.early
	$(SIGNOFF_RUN) signoff/rst_unit.toml --early build/rst_unit/synth/rst_unit.v --out build/signoff/rst_unit.early

check-floorplan:
	checks/floorplan_check rst_slice build/rst_slice/place.def flow/rst_slice.tcl
	checks/floorplan_check rst_unit build/rst_unit/place.def flow/rst_unit.tcl build/rst_slice/abstract/rst_slice.lef

# FULL SIGN-OFF
# Every level is built to GDS, judged by the sign-off command, then by each of the project's own checks on its
# routed views. A failing step is noted and the rest still run; the target fails at the end if any failed. An own
# check that fails counts as open while signoff/pending lists its key, as the command does for its own.
#
# The two runs go side by side: the unit's check 'levels' reads the slice's verdict when the unit's run ends, and
# the slice's run (about 2.2 hours, most of it its RTL check on one core) ends first if the unit's (about 1.9 hours)
# starts SIGNOFF_UNIT_DELAY seconds after it. Should the slice's run end last all the same, the target fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FAILED := build/signoff/failed.txt
SIGNOFF_UNIT_DELAY ?= 2400
SIGNOFF_ARGS ?=

# $(call own_check,key,command)
define own_check
	@if $(2); then echo "OWN PASS $(1)"; \
	elif grep -q '^$(1)[[:space:]]' signoff/pending; then echo "OWN OPEN $(1)"; \
	else echo "OWN FAIL $(1)"; echo "$(1)" >> $(SIGNOFF_FAILED); fi
endef

signoff:
	@mkdir -p build/signoff; rm -f $(SIGNOFF_FAILED) build/signoff/rst_slice/report.json build/signoff/rst_unit/report.json
	signoff lock
	$(MAKE) slice-final slice-abstract
	$(MAKE) unit-final
	{ $(SIGNOFF_RUN) signoff/rst_slice.toml $(SIGNOFF_ARGS) > build/signoff/rst_slice.out 2>&1 \
	    || echo "signoff-rst_slice" >> $(SIGNOFF_FAILED); } & \
	  sleep $(SIGNOFF_UNIT_DELAY); \
	  $(SIGNOFF_RUN) signoff/rst_unit.toml $(SIGNOFF_ARGS) > build/signoff/rst_unit.out 2>&1 \
	    || echo "signoff-rst_unit" >> $(SIGNOFF_FAILED); \
	  wait
	@tail -n 1 build/signoff/rst_slice.out build/signoff/rst_unit.out
	@if [ ! build/signoff/rst_slice/report.json -ot build/signoff/rst_unit/report.json ]; then \
	  echo "the slice's run ended after the unit's, whose check 'levels' read it unfinished"; \
	  echo "signoff-order" >> $(SIGNOFF_FAILED); fi
	$(MAKE) --no-print-directory own-checks LEVEL=rst_slice STAGE=final
	$(MAKE) --no-print-directory own-checks LEVEL=rst_unit STAGE=final
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "make signoff: every step passed or is listed in signoff/pending"

.PHONY: own-checks
own-checks: check-level
	$(call own_check,floorplan-$(LEVEL),checks/floorplan_check $(LEVEL) $(CHECK_BUILD)/$(STAGE).def flow/$(LEVEL).tcl \
	  $(call check_slice,$(SLICE)/abstract/rst_slice.lef))
	$(call own_check,scan-$(LEVEL),$(MAKE) --no-print-directory check-scan)
	$(call own_check,reset-x-$(LEVEL),$(MAKE) --no-print-directory check-reset-x)
	$(call own_check,vt-$(LEVEL),$(MAKE) --no-print-directory check-vt)
	$(call own_check,hold-buffers-$(LEVEL),$(MAKE) --no-print-directory check-hold-buffers)
	$(call own_check,clocks-$(LEVEL),$(MAKE) --no-print-directory check-clocks)
	$(call own_check,flat-timing-$(LEVEL),$(MAKE) --no-print-directory check-flat-timing)
	$(if $(filter rst_unit,$(LEVEL)),$(MAKE) --no-print-directory own-check-flat-ir)

.PHONY: own-check-flat-ir
own-check-flat-ir:
	$(call own_check,flat-ir-rst_unit,$(MAKE) --no-print-directory check-flat-ir)
