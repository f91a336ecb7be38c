SIGNOFF_CONFIG := signoff/stronsay_bft.toml
PYTHON ?= python3

.PHONY: all vectors bench ci-function early check-floorplan ci signoff clean

all: ci

vectors:
	$(PYTHON) tests/cases/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

include flow/flow.mk

clean:
	rm -rf build/flow build/signoff
