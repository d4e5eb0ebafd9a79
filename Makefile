SHELL := /bin/bash
JOBS ?= 8
SIGNOFF = signoff run signoff/mps.toml

.PHONY: all test check-function check-early

all: place

include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk

# landing checks: sources and bench, the flow through global placement, and constraints on that database
test: check-function ci-flow check-early

check-function:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/function -j $(JOBS)

check-early:
	$(SIGNOFF) --early build/ci-flow/results/ihp-sg13g2/mps/base/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)
