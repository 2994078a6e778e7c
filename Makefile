SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cotillion_mc.toml

.PHONY: all cases check-cases test-model model bench mutants early signoff check ci-bench ci-early check-x check-scan check-targets picture

all: place

include flow/flow.mk

cases:
	$(PYTHON) model/gen_cases.py

# generated vectors must equal the generator's output
check-cases:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r build/cases-check tests/cases --exclude=README.rst

test-model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

early: build/flow/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.odb

check-x:
	checks/xcheck

check-scan: build/flow/3_place.odb
	checks/scan_shift build/flow/3_place.odb

check-targets: build/flow/3_place.odb
	DATABASE=build/flow/3_place.odb openroad -no_init -exit -threads 4 checks/targets.tcl

picture: build/flow/3_place.odb
	openroad -python -no_init -exit flow/picture.py build/flow/3_place.odb doc/images/placement.png

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# the early check reads the database that CI places
ci-early: build/flow/3_2_scan_stitch.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_2_scan_stitch.odb

signoff:
	$(SIGNOFF) run $(CONFIG)

# the test command
check:
	bash checks/ci_steps.sh
