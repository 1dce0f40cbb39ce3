# Reference model: regenerate the vector cases and the filter tables, and run the checks

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1
CASES := ../tests/cases

.PHONY: all cases tables check

all: cases tables check

cases:
	$(PYTHON) gen_cases.py --verbose --out $(CASES)

tables:
	$(PYTHON) gen_filter_tables.py

check:
	$(PYTHON) check_model.py --cases $(CASES)
	$(PYTHON) gen_filter_tables.py --check
