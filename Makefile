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

# the whole level from a clean checkout: the layout to GDS, three rounds of the timing ECO on the
# routed database, each with the parasitics that sign-off extracted from the layout before it
# (variants closure, closure2 and closure3), the whole sign-off run in both modes on closure3, then
# the project's own checks; every step runs, and the target fails if any of them fails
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
	$(MAKE) eco-timing MPS_ECO_SOURCE=base MPS_ECO_VARIANT=closure MPS_ECO_SIGNOFF=$(CURDIR)/build/signoff/base-parasitics || status=1; \
	$(SIGNOFF) -D variant=closure --only parasitics --out build/signoff/closure-parasitics -j $(JOBS) || status=1; \
	$(MAKE) eco-timing MPS_ECO_SOURCE=closure MPS_ECO_VARIANT=closure2 MPS_ECO_SIGNOFF=$(CURDIR)/build/signoff/closure-parasitics || status=1; \
	$(SIGNOFF) -D variant=closure2 --only parasitics --out build/signoff/closure2-parasitics -j $(JOBS) || status=1; \
	$(MAKE) eco-timing MPS_ECO_SOURCE=closure2 MPS_ECO_VARIANT=closure3 MPS_ECO_SIGNOFF=$(CURDIR)/build/signoff/closure2-parasitics || status=1; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) -j $(JOBS) || status=1; \
	$(MAKE) -k own-checks SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status
