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
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

check-early:
	$(SIGNOFF) --early build/ci-flow/results/ihp-sg13g2/mps/base/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

# the whole level from a clean checkout: the layout to GDS, the timing ECO on the routed database
# with sign-off's extracted parasitics, the whole sign-off run in both modes, then the project's own
# checks; every step runs, and the target fails if any of them fails
SIGNOFF_OUT ?= build/signoff/mps

.PHONY: layout signoff

layout:
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) final

signoff: layout
	status=0; \
	$(SIGNOFF) -D variant=base --only parasitics --out build/signoff/base-parasitics -j $(JOBS) || status=1; \
	$(MAKE) eco-timing MPS_ECO_SIGNOFF=$(CURDIR)/build/signoff/base-parasitics || status=1; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) -j $(JOBS) || status=1; \
	$(MAKE) -k own-checks SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status
