PYTHON ?= python3
CASES_DIR := tests/cases
CASES_CHECK_DIR := build/model/cases

.PHONY: cases cases-check

cases:
	$(PYTHON) -B -m model.gen_cases $(CASES_DIR)

cases-check:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) -B -m model.gen_cases $(CASES_CHECK_DIR)
	diff -r -q $(CASES_DIR) $(CASES_CHECK_DIR)
