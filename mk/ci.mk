.PHONY: ci

# Each step stops the run when it fails; a sign-off verdict of OPEN or PARTIAL passes.
# The unit's early run times the paths through the slice, so every corner of the slice's views is built first.
ci:
	$(MAKE) signoff-design-bench
	$(MAKE) slice-place
	$(MAKE) equivalence-slice
	$(MAKE) slice-abstract
	$(MAKE) unit-synth
	$(MAKE) unit-place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	@echo "ci: 8 passed, 0 failed"
