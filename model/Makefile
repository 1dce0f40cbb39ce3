# Reference model: regenerate the vector cases and run the model's self-test

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1
CASES := ../tests/cases

.PHONY: all cases check

all: cases check

cases:
	$(PYTHON) gen_cases.py --verbose --out $(CASES)

check:
	$(PYTHON) check_model.py --cases $(CASES)
