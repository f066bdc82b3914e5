.PHONY: signoff signoff-design-bench signoff-early check-floorplan

SIGNOFF_JOBS := 4
SIGNOFF_RUN = signoff run -j $(SIGNOFF_JOBS)

# CONSTRAINTS, SOURCES AND BENCH
# Coverage and mutants run from the first landing whose bench passes. The two levels can run side by side.
.PHONY: signoff-design-bench-rst_slice signoff-design-bench-rst_unit
signoff-design-bench: signoff-design-bench-rst_slice signoff-design-bench-rst_unit

# The unit's mutant check is the longest step of CI, so its run gets eight jobs.
signoff-design-bench-rst_unit: SIGNOFF_JOBS := 8
signoff-design-bench-rst_slice signoff-design-bench-rst_unit: signoff-design-bench-%:
	$(SIGNOFF_RUN) signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/$*.ci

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
# The runs go one after the other: the unit's check 'levels' wants the slice's run ended in PASS, and side by side
# the slice's RTL check (24 GB) and the unit's run passed the machine's 47 GB, so that the kernel stopped the
# slice's (run r24). The slice's run took 3.2 hours at four jobs (r42), the unit's 1.3 at eight (r43).
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FAILED := build/signoff/failed.txt
SIGNOFF_ARGS ?=

# $(call own_check,key,command)
define own_check
	@if $(2); then echo "OWN PASS $(1)"; \
	elif grep -q '^$(1)[[:space:]]' signoff/pending; then echo "OWN OPEN $(1)"; \
	else echo "OWN FAIL $(1)"; echo "$(1)" >> $(SIGNOFF_FAILED); fi
endef

# The two halves run one after the other in 'make signoff'; each can also run alone, on a checkout whose slice
# sources and layout equal those of the other half's (the check 'levels' compares the slice's GDS and RTL).
.PHONY: signoff-slice signoff-unit signoff-start
signoff-start:
	@mkdir -p build/signoff; rm -f $(SIGNOFF_FAILED)
	signoff lock

signoff-slice:
	@mkdir -p build/signoff
	$(MAKE) slice-final slice-abstract
	$(SIGNOFF_RUN) signoff/rst_slice.toml $(SIGNOFF_ARGS) || echo "signoff-rst_slice" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks LEVEL=rst_slice STAGE=final
	@$(call signoff_verdict,rst_slice)

# The unit's run alone fits the machine at eight jobs (r43).
signoff-unit: SIGNOFF_JOBS := 8
signoff-unit:
	@mkdir -p build/signoff
	$(MAKE) slice-final slice-abstract unit-final
	$(SIGNOFF_RUN) signoff/rst_unit.toml $(SIGNOFF_ARGS) || echo "signoff-rst_unit" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks LEVEL=rst_unit STAGE=final
	@$(call signoff_verdict,rst_unit)

# $(call signoff_verdict,level): fail when a step of that level failed
signoff_verdict = if grep -q '$(1)' $(SIGNOFF_FAILED) 2>/dev/null; then echo "failed:"; grep '$(1)' $(SIGNOFF_FAILED); exit 1; fi

signoff:
	$(MAKE) --no-print-directory signoff-start
	-$(MAKE) --no-print-directory signoff-slice
	-$(MAKE) --no-print-directory signoff-unit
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
