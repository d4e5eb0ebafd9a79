SHELL := /bin/bash
JOBS ?= 8
SIGNOFF = signoff run signoff/mps.toml

.PHONY: all test check-function check-early

all: place

include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include eco/layout.mk
include tests/mutants/proofs.mk

# landing checks: sources and bench, the reset proofs, the flow through global placement, and constraints on that database
test: check-function prove-read-hold prove-copy-guard ci-flow check-early

check-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

check-early:
	$(SIGNOFF) --early build/ci-flow/results/ihp-sg13g2/mps/base/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

# the whole level from a clean checkout: the layout to GDS, built against the 150 MHz grade with
# repair at the placement, tree and global route stages; one round of the timing ECO on the routed
# database with the parasitics that sign-off extracted from it (variant closure); then on closure
# three branches side by side: the whole sign-off run at the requirements' grade with the project's
# own checks, the whole sign-off run at the 150 MHz grade (build/signoff-150.log), and the ECO
# revision (signoff-eco below, build/signoff-eco.log). Both logs are printed at the end. Every step
# runs, and the target fails if any of them fails.
SIGNOFF_OUT ?= build/signoff/mps
SIGNOFF_150_OUT ?= build/signoff/mps_150
MPS_JUDGED = closure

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
	$(MAKE) eco-timing MPS_ECO_SOURCE=base MPS_ECO_VARIANT=$(MPS_JUDGED) \
	  MPS_ECO_SIGNOFF=$(CURDIR)/build/signoff/base-parasitics || status=1; \
	mkdir -p build; \
	$(MAKE) signoff-eco > build/signoff-eco.log 2>&1 & eco=$$!; \
	signoff run signoff/mps_150.toml --out $(SIGNOFF_150_OUT) -j $(JOBS) > build/signoff-150.log 2>&1 & grade=$$!; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) -j $(JOBS) || status=1; \
	$(MAKE) -k own-checks SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	wait $$grade || { echo "signoff run signoff/mps_150.toml failed"; status=1; }; \
	wait $$eco || { echo "make signoff-eco failed"; status=1; }; \
	echo "signoff run signoff/mps_150.toml, from build/signoff-150.log:"; cat build/signoff-150.log; \
	echo "make signoff-eco, from build/signoff-eco.log:"; cat build/signoff-eco.log; \
	exit $$status

# The ECO revision on the base's judged layout (ECO_BASE): synthesis of the patched sources, the
# netlist patch on the routed database, the revision's vectors, the whole sign-off run of
# signoff/mps_eco.toml from the repository's root, and the own checks on the ECO's layout. `make
# signoff` runs it beside the base's sign-off once the base is written, whatever the base's
# verdict; every step runs, and the target fails if any of them fails.
ECO_SIGNOFF_OUT ?= build/signoff/mps_eco
ECO_CHECKS_DIR ?= build/checks/eco

.PHONY: signoff-eco eco-own-checks

signoff-eco:
	status=0; \
	$(MAKE) eco-synth || status=1; \
	$(MAKE) eco-blanking || status=1; \
	$(MAKE) eco-vectors || status=1; \
	signoff run signoff/mps_eco.toml -D base=$(ECO_BASE) --out $(ECO_SIGNOFF_OUT) -j $(JOBS) || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

# reset X of the patched RTL, and the layout checks on the ECO's database with its own parasitics
eco-own-checks: eco-check-reset-x check-final-scan check-final-floorplan check-final-clock check-final-topmetal2 \
	check-final-spares check-eco-base-layers \
	check-final-reset-timing-base-grade
eco-own-checks: MPS_FINAL = build/flow/results/ihp-sg13g2/mps/$(ECO_VARIANT)
eco-own-checks: SIGNOFF_OUT = $(ECO_SIGNOFF_OUT)
eco-own-checks: CHECKS_DIR = $(ECO_CHECKS_DIR)
eco-own-checks: MPS_CLOCK_REVISION = blanking
eco-own-checks: MPS_ECO_SPARES = build/flow/reports/ihp-sg13g2/mps/$(ECO_VARIANT)/eco_spares.txt
eco-own-checks: MPS_SPARES_USED = build/flow/reports/ihp-sg13g2/mps/$(ECO_VARIANT)/eco_cells.txt
eco-own-checks: ECO_BASE_GDS = build/flow/results/ihp-sg13g2/mps/$(ECO_BASE)/6_final.gds
eco-own-checks: ECO_REVISION_GDS = build/flow/results/ihp-sg13g2/mps/$(ECO_VARIANT)/6_final.gds

.PHONY: eco-check-reset-x

eco-check-reset-x:
	python3 scripts/check_reset_x.py --root $(ECO_SOURCE) --out $(ECO_CHECKS_DIR)/reset_x
