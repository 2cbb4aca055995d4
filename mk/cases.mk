# Test vectors from the reference models
PYTHON ?= python3

.PHONY: cases cases-part

cases: cases-part

cases-part:
	$(PYTHON) model/gen_part_cases.py

.PHONY: cases-top

cases: cases-top

cases-top:
	$(PYTHON) model/gen_top_cases.py
