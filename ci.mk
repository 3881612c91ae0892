# CONTINUOUS INTEGRATION
# Every step runs, also after an earlier one failed, and the last line counts them.
CI_STEPS := ci-model ci-bench ci-place ci-equivalence ci-early ci-floorplan ci-own-checks
CI_PLACED_DEF := build/flow/placed.def

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "Failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# REFERENCE MODEL
ci-model:
	python3 -m pytest -q model

# DESIGN DESCRIPTION AND TESTBENCH
ci-bench:
	signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants -j 8

# LAYOUT THROUGH GLOBAL PLACEMENT
ci-place:
	$(MAKE) --no-print-directory place

# EQUIVALENCE OF THE PLACED NETLIST
ci-equivalence:
	$(MAKE) --no-print-directory equivalence

# CONSTRAINTS AND TAPS ON THE PLACED LAYOUT
ci-early:
	signoff run signoff/acq.toml --early $(CI_PLACED_DEF) -j 8

# FLOORPLAN AND SCAN TARGETS
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# OWN CHECKS ON THE PLACED LAYOUT
ci-own-checks:
	$(MAKE) --no-print-directory own-checks
