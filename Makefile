# Candytuft-MF build and check targets
THREADS ?= 8
PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/candytuft_mf.toml

.PHONY: test test-model test-scripts check-generated signoff-function signoff-early cases rom

include flow/flow.mk
include scripts/checks.mk

# CI: model, generated files, bench with mutants, flow to global placement
test: test-model check-generated signoff-function flow-ci signoff-early check-floorplan check-power-sources

test-model:
	$(PYTHON) -m pytest -q tests

check-generated:
	$(PYTHON) scripts/gen_twiddle_rom.py --check

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

signoff-early: build/candytuft_mf/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/candytuft_mf/3_place.odb -j $(THREADS) --out build/signoff/early

cases:
	$(PYTHON) model/gen_cases.py

rom:
	$(PYTHON) scripts/gen_twiddle_rom.py
