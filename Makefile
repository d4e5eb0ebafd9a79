SHELL := /bin/bash
JOBS ?= 8
SIGNOFF = signoff run signoff/mps.toml

.PHONY: all test check-function check-early

all: place

include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

# landing checks: sources and bench, the flow through global placement, and constraints on that database
test: check-function ci-flow check-early

check-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

check-early:
	$(SIGNOFF) --early build/ci-flow/results/ihp-sg13g2/mps/base/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

# the whole level from a clean checkout: the layout to GDS, four rounds of the timing ECO on the
# routed database, each with the parasitics that sign-off extracted from the layout before it
# (variants closure, closure2, closure3 and closure4), the whole sign-off run in both modes on
# closure4, then the project's own checks; every step runs, and the target fails if any of them
# fails
SIGNOFF_OUT ?= build/signoff/mps
MPS_ECO_ROUNDS = base:closure closure:closure2 closure2:closure3 closure3:closure4

.PHONY: layout signoff

layout:
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) final

signoff: layout
	status=0; \
	for round in $(MPS_ECO_ROUNDS); do \
	  source=$${round%%:*}; variant=$${round#*:}; \
	  $(SIGNOFF) -D variant=$$source --only parasitics --out build/signoff/$$source-parasitics -j $(JOBS) || status=1; \
	  $(MAKE) eco-timing MPS_ECO_SOURCE=$$source MPS_ECO_VARIANT=$$variant MPS_ECO_SIGNOFF=$(CURDIR)/build/signoff/$$source-parasitics || status=1; \
	done; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) -j $(JOBS) || status=1; \
	$(MAKE) -k own-checks SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status
