# ECO revision on the routed base: synthesis of the patched sources, then the netlist patch on the
# base's final database as a flow variant of its own, its final report and GDS, the count of changed
# cells, and the slack of the new paths on sign-off's parasitics

ECO_VARIANT ?= blanking
# the base is the layout that signoff/mps.toml judges
ECO_BASE ?= closure
ECO_SOURCE_DB ?= $(MPS_WORK)/results/ihp-sg13g2/mps/$(ECO_BASE)/6_final.odb
ECO_THREADS ?= 4
ECO_CELL_LIMIT ?= 300
ECO_RESULTS = $(MPS_WORK)/results/ihp-sg13g2/mps/$(ECO_VARIANT)
ECO_REPORTS = $(MPS_WORK)/reports/ihp-sg13g2/mps/$(ECO_VARIANT)
ECO_LOGS = $(MPS_WORK)/logs/ihp-sg13g2/mps/$(ECO_VARIANT)
ECO_NETLIST = $(ECO_RESULTS)/1_2_yosys.v
# the revision keeps the release's functional constraints; the faster grade's SDC sources its
# neighbour by a relative path, which breaks once ORFS copies it into the results
ECO_SDC ?= $(MPS_ROOT)/constraints/mps_func.sdc

.PHONY: eco-synth eco-blanking eco-blanking-route eco-check-cells eco-blanking-parasitics eco-blanking-timing

eco-synth: MPS_FILE_LIST = $(CURDIR)/$(ECO_SOURCE)/files.f
eco-synth: MPS_CORES = $(ECO_THREADS)
eco-synth: eco-source
	$(call mps_orfs,$(MPS_WORK)) FLOW_VARIANT=$(ECO_VARIANT) SDC_FILE=$(ECO_SDC) synth

$(ECO_NETLIST):
	$(MAKE) eco-synth

eco-blanking:
	$(MAKE) eco-blanking-route
	$(MAKE) eco-check-cells
	$(MAKE) eco-blanking-parasitics
	$(MAKE) eco-blanking-timing

eco-blanking-route: MPS_CORES = $(ECO_THREADS)
eco-blanking-route: $(ECO_NETLIST)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	MPS_DB_IN=$(ECO_SOURCE_DB) MPS_DB_OUT=$(ECO_RESULTS)/6_1_fill.odb MPS_ECO_NETLIST=$(ECO_NETLIST) \
		MPS_SDC_FILE=$(ECO_SDC) MPS_THREADS=$(ECO_THREADS) MPS_REPORTS=$(ECO_REPORTS) \
		openroad -no_init -threads $(ECO_THREADS) -exit $(MPS_ROOT)/flow/eco_blanking.tcl \
		2>&1 | tee $(ECO_LOGS)/6_0_eco_blanking.log; exit $${PIPESTATUS[0]}
	$(call mps_orfs,$(MPS_WORK)) FLOW_VARIANT=$(ECO_VARIANT) SDC_FILE=$(ECO_SDC) do-6_report do-gds

eco-check-cells:
	openroad -python -exit $(MPS_ROOT)/scripts/check_eco_cells.py --base $(ECO_SOURCE_DB) --eco $(ECO_RESULTS)/6_final.odb \
		--limit $(ECO_CELL_LIMIT) --list $(ECO_REPORTS)/eco_cells_changed.txt \
		2>&1 | tee $(ECO_REPORTS)/check_eco_cells.txt; exit $${PIPESTATUS[0]}

# slack from the parasitics that sign-off extracts from the ECO's layout
ECO_SIGNOFF ?= $(MPS_ROOT)/build/signoff/$(ECO_VARIANT)-parasitics

eco-blanking-parasitics:
	signoff run signoff/mps_eco.toml -D variant=$(ECO_VARIANT) --only parasitics --out $(ECO_SIGNOFF) -j 2

eco-blanking-timing:
	MPS_DB=$(ECO_RESULTS)/6_final.odb MPS_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		MPS_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		MPS_SDC_FILE=$(ECO_SDC) MPS_ECO_CELLS=$(ECO_REPORTS)/eco_cells.txt \
		openroad -no_init -threads $(ECO_THREADS) -exit $(MPS_ROOT)/flow/eco_report.tcl \
		> $(ECO_REPORTS)/timing_eco.txt 2>&1; status=$$?; \
		grep -E '^(slow|fast|new|report:|Error)' $(ECO_REPORTS)/timing_eco.txt; exit $$status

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
