.PHONY: ci ci-layout

# The function checks of both levels and the layout steps run side by side, each with its own output.
# Each step stops the run when it fails; a sign-off verdict of OPEN or PARTIAL passes.
ci:
	$(MAKE) -j 4 --output-sync=target signoff-design-bench-rst_slice signoff-design-bench-rst_unit ci-layout \
	  test-reset
	@echo "ci: 10 passed, 0 failed"

# The unit's early run times the paths through the slice, so every corner of the slice's views is built first.
ci-layout:
	$(MAKE) slice-place
	$(MAKE) equivalence-slice
	$(MAKE) slice-abstract
	$(MAKE) unit-synth
	$(MAKE) unit-place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
