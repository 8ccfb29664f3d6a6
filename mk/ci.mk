# continuous integration
SIGNOFF_CONFIG = signoff/alnus_agg.toml
CI_PLACED = $(RESULTS)/3_3_place_gp.odb

.PHONY: ci ci-signoff ci-verify ci-checks-fail

ci: ci-signoff ci-flow ci-early ci-verify ci-checks-fail ci-eco-report
	@echo "CI PASS"

# bench, coverage and mutants on the RTL; the goals wait for the full run, since the
# outline goal needs a layout
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# scan shift through the chains stitched at global placement, and the four-state reset check
ci-verify: ci-flow
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(CI_PLACED)
	$(MAKE) --no-print-directory four-state

# each own check must fail on its bad input
ci-checks-fail: ci-flow
	@for check in check-floorplan-bad check-placement-bad four-state-bad; do \
	  if $(MAKE) --no-print-directory $$check CHECK_ODB=$(CI_PLACED) >build/$$check.log 2>&1; then \
	    echo "$$check passed, but it must fail"; exit 1; \
	  else echo "$$check failed as it must"; fi; \
	done

# the ECO stage's slew report reader on a good report and on damaged ones, which it must
# refuse (the test exits non-zero if the reader accepts one)
.PHONY: ci-eco-report
ci-eco-report:
	tclsh tests/cases/eco_slew_report_test.tcl
