# ECO revision on the routed base: synthesis of the patched sources, then the metal-only patch on the
# base's spare cells as a flow variant of its own, its final report and GDS, the count of changed
# cells and rerouted nets, and the slack of the new paths on sign-off's parasitics

ECO_VARIANT ?= blanking
# the base is the layout that signoff/mps.toml judges
ECO_BASE ?= closure
ECO_SOURCE_DB ?= $(MPS_WORK)/results/ihp-sg13g2/mps/$(ECO_BASE)/6_final.odb
ECO_THREADS ?= 4
# a metal-only change adds, moves, removes and resizes no cell
ECO_CELL_LIMIT ?= 0
ECO_RESULTS = $(MPS_WORK)/results/ihp-sg13g2/mps/$(ECO_VARIANT)
ECO_REPORTS = $(MPS_WORK)/reports/ihp-sg13g2/mps/$(ECO_VARIANT)
ECO_LOGS = $(MPS_WORK)/logs/ihp-sg13g2/mps/$(ECO_VARIANT)
ECO_NETLIST = $(ECO_RESULTS)/1_2_yosys.v
# the patched database before its route, its DEF and the scratch route
ECO_WORK = $(MPS_WORK)/eco/$(ECO_VARIANT)
# hold and antenna mends on spares, from the timing and antenna reports of a routed try
ECO_MEND ?=
# the revision keeps the release's functional constraints; the faster grade's SDC sources its
# neighbour by a relative path, which breaks once ORFS copies it into the results
ECO_SDC ?= $(MPS_ROOT)/constraints/mps_func.sdc

.PHONY: eco-synth eco-blanking eco-blanking-route eco-check-cells eco-check-wires eco-blanking-parasitics \
	eco-blanking-timing

eco-synth: MPS_FILE_LIST = $(CURDIR)/$(ECO_SOURCE)/files.f
eco-synth: MPS_CORES = $(ECO_THREADS)
eco-synth: eco-source
	$(call mps_orfs,$(MPS_WORK)) FLOW_VARIANT=$(ECO_VARIANT) SDC_FILE=$(ECO_SDC) synth

$(ECO_NETLIST):
	$(MAKE) eco-synth

eco-blanking:
	$(MAKE) eco-blanking-route
	$(MAKE) eco-check-cells
	$(MAKE) eco-check-wires
	$(MAKE) eco-blanking-parasitics
	$(MAKE) eco-blanking-timing

# The patch connects spares in a session on the base's database and leaves the changed nets
# unrouted. A scratch session from its DEF routes those nets alone, with every other net held as
# special wiring, and their wires are copied into the patched database, which keeps fill. Held
# nets on the pins of connected spares are routed with them, and a held net that the router
# cannot clear joins the routed nets in the next round, up to three rounds.
# The antenna rule is judged on the detailed routes. Each gate pin over it gets a spare diode
# (a "diode INST/PIN" line added to the mends, which start as ECO_MEND), and the patch is made and
# routed again from the base, up to ECO_ANTENNA_PASSES passes in all. The route stops when a pass
# leaves no gate over the rule or no gate that can be given a diode it has not had; sign-off's
# antenna check judges what is left.
ECO_ANTENNA_PASSES ?= 4
ECO_DIODE_REACH ?= 50
ECO_MENDS = $(ECO_WORK)/mends.txt

eco-blanking-route: MPS_CORES = $(ECO_THREADS)
eco-blanking-route: $(ECO_NETLIST)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_WORK)
	if [ -n "$(ECO_MEND)" ]; then cp $(ECO_MEND) $(ECO_MENDS); else : > $(ECO_MENDS); fi
	for pass in $$(seq 1 $(ECO_ANTENNA_PASSES)); do \
	  echo "eco antenna pass $$pass, mends:"; cat $(ECO_MENDS); \
	  MPS_DB_IN=$(ECO_SOURCE_DB) MPS_ECO_NETLIST=$(ECO_NETLIST) MPS_ECO_WORK=$(ECO_WORK) MPS_ECO_MEND=$(ECO_MENDS) \
	    MPS_ECO_DIODE_REACH=$(ECO_DIODE_REACH) MPS_SDC_FILE=$(ECO_SDC) MPS_SDC_OUT=$(ECO_RESULTS)/6_1_fill.sdc \
	    MPS_THREADS=$(ECO_THREADS) MPS_REPORTS=$(ECO_REPORTS) \
	    openroad -no_init -threads $(ECO_THREADS) -exit $(MPS_ROOT)/flow/eco_metal.tcl \
	    2>&1 | tee $(ECO_LOGS)/6_0_eco_metal_$$pass.log; [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	  routed=0; \
	  for round in 1 2 3; do \
	    rm -f $(ECO_REPORTS)/eco_route_release.txt $(ECO_REPORTS)/eco_route_antenna_pins.txt; \
	    openroad -python -exit $(MPS_ROOT)/flow/eco_route.py --def $(ECO_WORK)/patched.def --nets $(ECO_REPORTS)/eco_nets.txt \
	      --out $(ECO_WORK)/scratch.odb --threads $(ECO_THREADS) --reports $(ECO_REPORTS) \
	      2>&1 | tee $(ECO_LOGS)/6_0_eco_route_$${pass}_$$round.log; status=$${PIPESTATUS[0]}; \
	    [ ! -f $(ECO_REPORTS)/eco_route_release.txt ] || \
	      sort -u $(ECO_REPORTS)/eco_nets.txt $(ECO_REPORTS)/eco_route_release.txt -o $(ECO_REPORTS)/eco_nets.txt; \
	    if [ $$status -eq 0 ]; then routed=1; break; fi; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; \
	  [ $$routed -eq 1 ] || exit 1; \
	  [ -f $(ECO_REPORTS)/eco_route_antenna_pins.txt ] || { echo "eco: the route wrote no list of antenna pins"; exit 1; }; \
	  [ -s $(ECO_REPORTS)/eco_route_antenna_pins.txt ] || { echo "eco: no gate over the antenna rule after pass $$pass"; break; }; \
	  new=$$(awk -v mends=$(ECO_MENDS) 'BEGIN { while ((getline line < mends) > 0) { split(line, word); \
	    if (word[1] == "diode") seen[word[2]] = 1 } } !($$2 in seen) { print "diode " $$2 }' \
	    $(ECO_REPORTS)/eco_route_antenna_pins.txt); \
	  if [ -z "$$new" ]; then echo "eco: gates over the antenna rule after pass $$pass have had their diodes:"; \
	    cat $(ECO_REPORTS)/eco_route_antenna_pins.txt; break; fi; \
	  if [ $$pass -eq $(ECO_ANTENNA_PASSES) ]; then echo "eco: gates over the antenna rule after the last pass:"; \
	    cat $(ECO_REPORTS)/eco_route_antenna_pins.txt; break; fi; \
	  echo "$$new" >> $(ECO_MENDS); \
	done
	cp $(ECO_MENDS) $(ECO_REPORTS)/eco_mends.txt
	openroad -python -exit $(MPS_ROOT)/flow/eco_splice.py --patched $(ECO_WORK)/patched.odb --scratch $(ECO_WORK)/scratch.odb \
		--nets $(ECO_REPORTS)/eco_nets.txt --out $(ECO_RESULTS)/6_1_fill.odb \
		2>&1 | tee $(ECO_LOGS)/6_0_eco_splice.log; exit $${PIPESTATUS[0]}
	$(call mps_orfs,$(MPS_WORK)) FLOW_VARIANT=$(ECO_VARIANT) SDC_FILE=$(ECO_SDC) do-6_report do-gds

eco-check-cells:
	openroad -python -exit $(MPS_ROOT)/scripts/check_eco_cells.py --base $(ECO_SOURCE_DB) --eco $(ECO_RESULTS)/6_final.odb \
		--limit $(ECO_CELL_LIMIT) --keep-fill --list $(ECO_REPORTS)/eco_cells_changed.txt \
		2>&1 | tee $(ECO_REPORTS)/check_eco_cells.txt; exit $${PIPESTATUS[0]}

# wiring compared net by net with the base: exactly the patch's nets may differ
eco-check-wires:
	openroad -python -exit $(MPS_ROOT)/scripts/check_eco_wires.py --base $(ECO_SOURCE_DB) --eco $(ECO_RESULTS)/6_final.odb \
		--nets $(ECO_REPORTS)/eco_nets.txt --list $(ECO_REPORTS)/eco_nets_changed.txt \
		2>&1 | tee $(ECO_REPORTS)/check_eco_wires.txt; exit $${PIPESTATUS[0]}

# slack from the parasitics that sign-off extracts from the ECO's layout
ECO_SIGNOFF ?= $(MPS_ROOT)/build/signoff/$(ECO_VARIANT)-parasitics

eco-blanking-parasitics:
	signoff run signoff/mps_eco.toml -D flow=$(MPS_WORK) -D variant=$(ECO_VARIANT) -D base=$(ECO_BASE) --only parasitics --out $(ECO_SIGNOFF) -j 2

# both modes of the requirements' grade at both corners
ECO_TIMING_MODES = func shift

eco-blanking-timing:
	status=0; for mode in $(ECO_TIMING_MODES); do \
	  MPS_DB=$(ECO_RESULTS)/6_final.odb MPS_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    MPS_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    MPS_SDC_FILE=$(MPS_ROOT)/constraints/mps_$$mode.sdc MPS_ECO_CELLS=$(ECO_REPORTS)/eco_cells.txt \
	    openroad -no_init -threads $(ECO_THREADS) -exit $(MPS_ROOT)/flow/eco_report.tcl \
	    > $(ECO_REPORTS)/timing_eco_$$mode.txt 2>&1 || status=1; \
	  echo "mode $$mode:"; grep -E '^(slow|fast|new|report:|Error)' $(ECO_REPORTS)/timing_eco_$$mode.txt; \
	done; exit $$status

# hand-off views of the ECO revision in a folder of their own, from its layout and the parasitics of
# its sign-off run (make signoff-eco), and their read-back; the netlist bench runs in the patched
# copy with the revision's vectors
ECO_VIEWS ?= $(CURDIR)/build/views/$(ECO_VARIANT)
ECO_VIEW_SIGNOFF ?= $(CURDIR)/build/signoff/mps_eco
# the revision is judged at the requirements' grade only, so its SDC views are those two modes
ECO_VIEW_MODES = func:mps_func.sdc:$(ECO_VIEW_SIGNOFF):func shift:mps_shift.sdc:$(ECO_VIEW_SIGNOFF):shift

.PHONY: views-eco

views-eco:
	$(MAKE) eco-vectors
	$(MAKE) views MPS_VIEWS=$(ECO_VIEWS) MPS_VIEW_SOURCE=$(ECO_RESULTS) MPS_VIEW_SIGNOFF=$(ECO_VIEW_SIGNOFF) \
		MPS_VIEW_MODES='$(ECO_VIEW_MODES)'
	$(MAKE) views-check MPS_VIEWS=$(ECO_VIEWS) MPS_VIEW_SOURCE=$(ECO_RESULTS) MPS_VIEW_SIGNOFF=$(ECO_VIEW_SIGNOFF) \
		MPS_VIEW_MODES='$(ECO_VIEW_MODES)' \
		MPS_VIEW_BENCH_ROOT=$(CURDIR)/$(ECO_SOURCE)
