FLOW_HOME ?= /opt/orfs/flow
MPS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MPS_FILE_LIST ?= $(MPS_ROOT)/rtl/files.f
# Thread counts are pinned: placement, the tree and global routing repeat exactly only at a fixed
# count, and so do detailed routing and the timing ECO round. These are the counts that built run
# r11-e (4 through global routing, 14 in detailed routing, 10 in the ECO round), so that a clean
# `make signoff` rebuilds that layout; a run at other counts gives another, equally valid layout
# whose figures may leave the record's 2%.
MPS_CORES ?= 4
MPS_ROUTE_CORES ?= 14
MPS_ECO_CORES ?= 10
MPS_WORK ?= $(MPS_ROOT)/build/flow
MPS_CI_WORK ?= $(MPS_ROOT)/build/ci-flow
# the constraints that the layout is built against: the faster grade's functional mode
MPS_FLOW_SDC ?= $(MPS_ROOT)/constraints/mps_150_func.sdc

mps_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(MPS_ROOT)/flow/config.mk WORK_HOME=$(1) MPS_FLOORPLAN=$(1)/floorplan \
	MPS_FILE_LIST=$(MPS_FILE_LIST) NUM_CORES=$(MPS_CORES)
mps_results = $(1)/results/ihp-sg13g2/mps/base
mps_reports = $(1)/reports/ihp-sg13g2/mps/base

# floorplan generator, and the checks of a database against the floorplan and the constraints;
# the die is frozen with the RTL, and MPS_OUTLINE= derives it from the synthesized area instead
MPS_OUTLINE ?= 2115.36 1409.94
mps_plan = openroad -python -exit $(MPS_ROOT)/flow/floorplan.py \
	--db $(call mps_results,$(1))/1_synth.odb --out $(1)/floorplan $(if $(MPS_OUTLINE),--outline $(MPS_OUTLINE))
mps_check = openroad -python -exit $(MPS_ROOT)/scripts/check_floorplan.py \
	--db $(call mps_results,$(1))/$(2) --plan $(1)/floorplan/plan.json --pins $(1)/floorplan/pins.txt \
	--config $(MPS_ROOT)/flow/config.mk > $(call mps_reports,$(1))/check_floorplan.txt 2>&1; \
	status=$$?; cat $(call mps_reports,$(1))/check_floorplan.txt; exit $$status
mps_constraints = MPS_DB=$(call mps_results,$(1))/$(2) MPS_SDC_FILE=$(MPS_ROOT)/constraints/$(3) $(4) \
	openroad -no_init -exit $(MPS_ROOT)/flow/ci_checks.tcl > $(call mps_reports,$(1))/ci_checks_$(5).txt 2>&1; \
	status=$$?; grep -v "^\[INFO" $(call mps_reports,$(1))/ci_checks_$(5).txt; exit $$status

.PHONY: synth floorplan place ci-flow

synth:
	$(call mps_orfs,$(MPS_WORK)) synth
	MPS_DB=$(call mps_results,$(MPS_WORK))/1_synth.odb MPS_STAT=$(call mps_reports,$(MPS_WORK))/synth_stat.txt \
		openroad -no_init -exit $(MPS_ROOT)/flow/synth_report.tcl > $(call mps_reports,$(MPS_WORK))/synth_cells.txt
	cat $(call mps_reports,$(MPS_WORK))/synth_cells.txt

# cells and area by unit, from a hierarchical synthesis of its own (the flow synthesizes flat)
MPS_UNITS_WORK ?= $(MPS_ROOT)/build/synth-units

.PHONY: synth-units

synth-units:
	$(call mps_orfs,$(MPS_UNITS_WORK)) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 $(MPS_ROOT)/flow/synth_units.py $(call mps_reports,$(MPS_UNITS_WORK))/synth_stat.txt \
		| tee $(call mps_reports,$(MPS_UNITS_WORK))/synth_units.rst

floorplan: synth
	$(call mps_plan,$(MPS_WORK))
	$(call mps_orfs,$(MPS_WORK)) floorplan

place: floorplan
	$(call mps_orfs,$(MPS_WORK)) place
	$(call mps_check,$(MPS_WORK),3_place.odb)
	MPS_DB=$(call mps_results,$(MPS_WORK))/3_place.odb MPS_SDC_FILE=$(MPS_FLOW_SDC) \
		MPS_SCAN_ENABLE_FREE=1 openroad -no_init -threads $(MPS_CORES) -exit $(MPS_ROOT)/flow/timing_report.tcl \
		> $(call mps_reports,$(MPS_WORK))/timing_3_place.txt
	MPS_DB=$(call mps_results,$(MPS_WORK))/3_place.odb MPS_IMAGE=$(call mps_reports,$(MPS_WORK))/3_place.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(MPS_ROOT)/flow/layout_image.tcl

# through global placement, then the constraints of the flow and of both modes, the macros,
# the supplies and the floorplan and scan targets
ci-flow:
	$(call mps_orfs,$(MPS_CI_WORK)) synth
	$(call mps_plan,$(MPS_CI_WORK))
	$(call mps_orfs,$(MPS_CI_WORK)) $(call mps_results,$(MPS_CI_WORK))/3_3_place_gp.odb
	$(call mps_constraints,$(MPS_CI_WORK),3_3_place_gp.odb,mps_150_func.sdc,MPS_SCAN_ENABLE_FREE=1,flow)
	$(call mps_constraints,$(MPS_CI_WORK),3_3_place_gp.odb,mps_func.sdc,,func)
	$(call mps_constraints,$(MPS_CI_WORK),3_3_place_gp.odb,mps_150_func.sdc,,func_150)
	$(call mps_constraints,$(MPS_CI_WORK),3_3_place_gp.odb,mps_shift.sdc,,shift)
	$(call mps_check,$(MPS_CI_WORK),3_3_place_gp.odb)

# clock tree, routing and the final database and layout, each from the stage before it as ORFS keeps it
.PHONY: cts grt route final

cts:
	$(call mps_orfs,$(MPS_WORK)) cts

grt:
	$(call mps_orfs,$(MPS_WORK)) grt

# detailed routing is most of the run, so it gets more threads; each stage keeps its own fixed count
route:
	$(call mps_orfs,$(MPS_WORK)) NUM_CORES=$(MPS_ROUTE_CORES) route

final:
	$(call mps_orfs,$(MPS_WORK)) finish

# timing ECO on the routed database with the parasitics of a sign-off run, as a flow variant of its
# own, then the stock final report and GDS of that variant
MPS_ECO_VARIANT ?= closure
MPS_ECO_SOURCE ?= base
MPS_ECO_SIGNOFF ?= $(MPS_ROOT)/build/signoff/mps
# a driver is mended from this fraction of its slew or load limit on (flow/eco_electrical.tcl)
MPS_ELECTRICAL_MARGIN ?= 0.85
# and, once the round is routed and extracted, from this fraction on: the round's extraction read
# the slews of run r12-d's judged layout about a tenth lower than sign-off (1.62 ns against 1.80 ns)
MPS_EXTRACTED_MARGIN ?= 0.9

.PHONY: eco-timing

eco-timing:
	mkdir -p $(MPS_WORK)/results/ihp-sg13g2/mps/$(MPS_ECO_VARIANT) $(MPS_WORK)/reports/ihp-sg13g2/mps/$(MPS_ECO_VARIANT) \
		$(MPS_WORK)/logs/ihp-sg13g2/mps/$(MPS_ECO_VARIANT)
	MPS_DB_IN=$(MPS_WORK)/results/ihp-sg13g2/mps/$(MPS_ECO_SOURCE)/6_final.odb \
		MPS_DB_OUT=$(MPS_WORK)/results/ihp-sg13g2/mps/$(MPS_ECO_VARIANT)/6_1_fill.odb \
		MPS_SPEF_SLOW=$(MPS_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef MPS_SPEF_FAST=$(MPS_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		MPS_SDC_FILE=$(MPS_FLOW_SDC) MPS_THREADS=$(MPS_ECO_CORES) MPS_ROOT=$(MPS_ROOT) \
		MPS_REPORTS=$(MPS_WORK)/reports/ihp-sg13g2/mps/$(MPS_ECO_VARIANT) \
		MPS_ECO_ELECTRICAL=$(MPS_ROOT)/flow/eco_electrical.tcl MPS_ELECTRICAL_MARGIN=$(MPS_ELECTRICAL_MARGIN) \
		MPS_EXTRACTED_MARGIN=$(MPS_EXTRACTED_MARGIN) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit $(MPS_ROOT)/flow/eco_timing.tcl \
		2>&1 | tee $(MPS_WORK)/logs/ihp-sg13g2/mps/$(MPS_ECO_VARIANT)/6_0_eco_timing.log; exit $${PIPESTATUS[0]}
	$(call mps_orfs,$(MPS_WORK)) FLOW_VARIANT=$(MPS_ECO_VARIANT) do-6_report do-gds

# hand-off views of one revision, each revision in a folder of its own
MPS_VIEWS ?= $(MPS_ROOT)/build/views/base
MPS_VIEW_SOURCE ?= $(MPS_WORK)/results/ihp-sg13g2/mps/closure
MPS_VIEW_SIGNOFF ?= $(MPS_ROOT)/build/signoff/mps
MPS_VIEW_FLOORPLAN ?= $(MPS_WORK)/floorplan
MPS_VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
# SDC views by mode and grade, each as name:file:sign-off run:mode in that run. The base layout is
# judged at both grades; the ECO revision (views-eco) only at the requirements' grade. Each view is
# plain SDC written by flow/sdc_view.tcl for one corner (mps_NAME_CORNER.sdc), because its port
# delays hold the clock arrival of that corner.
MPS_VIEW_SIGNOFF_150 ?= $(MPS_ROOT)/build/signoff/mps_150
MPS_VIEW_MODES ?= func:mps_func.sdc:$(MPS_VIEW_SIGNOFF):func shift:mps_shift.sdc:$(MPS_VIEW_SIGNOFF):shift \
	func_150:mps_150_func.sdc:$(MPS_VIEW_SIGNOFF_150):func

.PHONY: views

views:
	mkdir -p $(MPS_VIEWS)
	cp $(MPS_VIEW_SOURCE)/6_final.gds $(MPS_VIEWS)/mps.gds
	cp $(MPS_VIEW_SOURCE)/6_final.v $(MPS_VIEWS)/mps.v
	rm -f $(MPS_VIEWS)/mps_func.sdc $(MPS_VIEWS)/mps_shift.sdc $(MPS_VIEWS)/mps_150_func.sdc
	for view in $(MPS_VIEW_MODES); do \
		IFS=: read -r mode sdc report run_mode <<< "$$view"; \
		for corner in $(MPS_VIEW_CORNERS); do \
			MPS_CORNER=$${corner%%:*} MPS_DB=$(MPS_VIEW_SOURCE)/6_final.odb MPS_SPEF=$$report/parasitics/$${corner#*:}.spef \
				MPS_SDC_FILE=$(MPS_ROOT)/constraints/$$sdc MPS_VIEW=$(MPS_VIEWS)/mps_$${mode}_$${corner%%:*}.sdc \
				openroad -no_init -threads 2 -exit $(MPS_ROOT)/flow/sdc_view.tcl \
				> $(MPS_VIEWS)/sdc_$${mode}_$${corner%%:*}.log 2>&1 || { tail -n 5 $(MPS_VIEWS)/sdc_$${mode}_$${corner%%:*}.log; exit 1; }; \
		done; \
	done
	cp $(MPS_VIEW_FLOORPLAN)/pins.tcl $(MPS_VIEWS)/mps_pins.tcl
	MPS_DB=$(MPS_VIEW_SOURCE)/6_final.odb MPS_VIEWS=$(MPS_VIEWS) \
		openroad -no_init -threads 2 -exit $(MPS_ROOT)/flow/abstract.tcl > $(MPS_VIEWS)/abstract.log 2>&1
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' -e '/^[[:space:]]*set_drive[[:space:]]/d' \
		$(MPS_ROOT)/constraints/mps_func.sdc > $(MPS_VIEWS)/mps_func_model.sdc
	! grep -n 'set_driv' $(MPS_VIEWS)/mps_func_model.sdc
	for corner in $(MPS_VIEW_CORNERS); do \
		cp $(MPS_VIEW_SIGNOFF)/parasitics/$${corner#*:}.spef $(MPS_VIEWS)/mps_$${corner%%:*}.spef || exit 1; \
		MPS_CORNER=$${corner%%:*} MPS_DB=$(MPS_VIEW_SOURCE)/6_final.odb MPS_SDC_FILE=$(MPS_VIEWS)/mps_func_model.sdc \
			MPS_SPEF=$(MPS_VIEWS)/mps_$${corner%%:*}.spef MPS_VIEWS=$(MPS_VIEWS) \
			openroad -no_init -threads 2 -exit $(MPS_ROOT)/flow/views.tcl > $(MPS_VIEWS)/views_$${corner%%:*}.log 2>&1 || exit 1; \
	done
	ls -l $(MPS_VIEWS)

# Each view read back once against the layout of the revision. Every part writes its own report under
# check/, and views_check.txt gathers their verdicts. A part without its closing count fails.
MPS_VIEW_CHECK = $(MPS_VIEWS)/check
MPS_VIEW_TIMEOUT ?= 3600
# The gate-level build takes about 12 minutes and the eleven runs half an hour, so the check runs the
# AXI test alone; MPS_VIEW_BENCH_RUNS='$(BENCH_RUNS)' runs all of them.
MPS_VIEW_BENCH_RUNS ?= +test=axi
# the bench and its vectors: the repository's own for the base, the patched copy for the ECO revision
MPS_VIEW_BENCH_ROOT ?= $(CURDIR)
mps_cells = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: views-check views-check-lef views-check-liberty views-check-sdc views-check-gds views-check-netlist

views-check:
	rm -rf $(MPS_VIEW_CHECK) $(MPS_VIEWS)/views_check.txt
	mkdir -p $(MPS_VIEW_CHECK)
	-$(MAKE) --no-print-directory views-check-lef
	-$(MAKE) --no-print-directory views-check-liberty
	-$(MAKE) --no-print-directory views-check-sdc
	-$(MAKE) --no-print-directory views-check-gds
	-$(MAKE) --no-print-directory views-check-netlist
	{ echo "views $(abspath $(MPS_VIEWS))"; echo "layout $(MPS_VIEW_SOURCE)/6_final.odb"; \
	  for part in lef $(foreach corner,$(MPS_VIEW_CORNERS),liberty_$(firstword $(subst :, ,$(corner)))) \
	      $(foreach mode,$(MPS_VIEW_MODES),$(foreach corner,$(MPS_VIEW_CORNERS),sdc_$(firstword $(subst :, ,$(mode)))_$(firstword $(subst :, ,$(corner))))) gds netlist; do \
	    report=$(MPS_VIEW_CHECK)/$$part.txt; echo; echo "$$part ($$report)"; \
	    if [ ! -f $$report ]; then echo "FAIL $$part: no report"; continue; fi; \
	    grep -E '^(PASS|FAIL|note) ' $$report; \
	    grep -Eq '^[0-9]+ passed, 0 failed$$' $$report || echo "FAIL $$part: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$report || echo 'no closing count')"; \
	  done; } > $(MPS_VIEWS)/views_check.txt
	echo >> $(MPS_VIEWS)/views_check.txt
	echo "$$(grep -c '^PASS ' $(MPS_VIEWS)/views_check.txt) passed, $$(grep -c '^FAIL ' $(MPS_VIEWS)/views_check.txt) failed" >> $(MPS_VIEWS)/views_check.txt
	cat $(MPS_VIEWS)/views_check.txt
	! grep -q '^FAIL ' $(MPS_VIEWS)/views_check.txt

views-check-lef:
	timeout $(MPS_VIEW_TIMEOUT) openroad -python -exit $(MPS_ROOT)/scripts/check_views_lef.py --db $(MPS_VIEW_SOURCE)/6_final.odb \
		--tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef $(MPS_VIEWS)/mps.lef --pins $(MPS_VIEWS)/mps_pins.tcl \
		> $(MPS_VIEW_CHECK)/lef.txt 2>&1; status=$$?; grep -E '^(PASS|FAIL|note) |passed,' $(MPS_VIEW_CHECK)/lef.txt; exit $$status

# flat timing in OpenROAD on the layout, the model in OpenSTA, one corner a session each
views-check-liberty:
	status=0; \
	for corner in $(MPS_VIEW_CORNERS); do \
		corner=$${corner%%:*}; \
		MPS_CORNER=$$corner MPS_DB=$(MPS_VIEW_SOURCE)/6_final.odb MPS_SDC_FILE=$(MPS_VIEWS)/mps_func_model.sdc \
			MPS_SPEF=$(MPS_VIEWS)/mps_$$corner.spef MPS_OUT=$(MPS_VIEW_CHECK)/flat_$$corner.tsv \
			timeout $(MPS_VIEW_TIMEOUT) openroad -no_init -threads 2 -exit $(MPS_ROOT)/scripts/check_views_flat.tcl \
			> $(MPS_VIEW_CHECK)/flat_$$corner.log 2>&1 || rm -f $(MPS_VIEW_CHECK)/flat_$$corner.tsv; \
		MPS_CORNER=$$corner MPS_LIBERTY=$(MPS_VIEWS)/mps_$$corner.lib MPS_FLAT=$(MPS_VIEW_CHECK)/flat_$$corner.tsv \
			MPS_WRAPPER=$(MPS_VIEW_CHECK)/wrapper_$$corner.v \
			timeout $(MPS_VIEW_TIMEOUT) sta -no_init -exit $(MPS_ROOT)/scripts/check_views_model.tcl \
			> $(MPS_VIEW_CHECK)/liberty_$$corner.txt 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|note) |passed,' $(MPS_VIEW_CHECK)/liberty_$$corner.txt; \
	done; \
	exit $$status

# every SDC view on the layout with the SPEF view of its corner, in a session without sign-off's
# scripts: against the constraints that sign-off held at that mode and corner, and the worst slacks of
# the sign-off run of its grade
views-check-sdc:
	mkdir -p $(MPS_VIEW_CHECK)
	status=0; \
	for view in $(MPS_VIEW_MODES); do \
		IFS=: read -r mode sdc report run_mode <<< "$$view"; \
		for corner in $(MPS_VIEW_CORNERS); do \
			MPS_CORNER=$${corner%%:*} MPS_MODE=$$mode MPS_SIGNOFF_MODE=$$run_mode MPS_DB=$(MPS_VIEW_SOURCE)/6_final.odb \
				MPS_SDC_FILE=$(MPS_VIEWS)/mps_$${mode}_$${corner%%:*}.sdc MPS_SPEF=$(MPS_VIEWS)/mps_$${corner%%:*}.spef \
				MPS_SIGNOFF_REPORT=$$report/report.json MPS_SIGNOFF_CORNER=$${corner#*:} \
				MPS_SIGNOFF_SDC=$$report/timing/$$run_mode/$${corner#*:}/effective.sdc \
				MPS_SDC_WRITTEN=$(MPS_VIEW_CHECK)/sdc_$${mode}_$${corner%%:*}.sdc \
				timeout $(MPS_VIEW_TIMEOUT) openroad -no_init -threads 2 -exit \
				$(MPS_ROOT)/scripts/check_views_sdc.tcl > $(MPS_VIEW_CHECK)/sdc_$${mode}_$${corner%%:*}.txt 2>&1 || status=1; \
			grep -E '^(PASS|FAIL|note) |passed,' $(MPS_VIEW_CHECK)/sdc_$${mode}_$${corner%%:*}.txt; \
		done; \
	done; \
	exit $$status

views-check-gds:
	timeout $(MPS_VIEW_TIMEOUT) $(PYTHON_EXE) $(MPS_ROOT)/scripts/check_views_gds.py --gds $(MPS_VIEWS)/mps.gds \
		--lef $(MPS_VIEWS)/mps.lef --top mps > $(MPS_VIEW_CHECK)/gds.txt 2>&1; status=$$?; cat $(MPS_VIEW_CHECK)/gds.txt; exit $$status

# Gate-level bench on the netlist view with a run-time copy of the kit's cell models, changed twice for
# Verilator. It leaves the delayed signals of $recrem undriven, which holds every flop in reset, so the
# copy names the recovery checks $setuphold. It also turns the sequential primitives into blocking
# assignments, so that in a zero-delay run a flop takes the new state of the flop before it on the same
# edge; the copy gives each flop and latch output a delay of 10 ps.
views-check-netlist:
	rm -rf $(MPS_VIEW_CHECK)/bench
	mkdir -p $(MPS_VIEW_CHECK)/bench
	sed -e 's/\$$recrem\b/$$setuphold/' -e 's/buf (Q\(_N\)\?, int_fwire_IQ\(N\)\?);/buf #(0.01) (Q\1, int_fwire_IQ\2);/' \
		$(mps_cells)/sg13g2_stdcell.v > $(MPS_VIEW_CHECK)/bench/sg13g2_stdcell.v
	test $$(grep -c 'buf #(0.01) (Q' $(MPS_VIEW_CHECK)/bench/sg13g2_stdcell.v) -gt 0
	{ timeout $(MPS_VIEW_TIMEOUT) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DFUNCTIONAL \
		--output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
		--top-module mps_tb -Mdir $(MPS_VIEW_CHECK)/bench/obj $(mps_cells)/sg13g2_udp.v $(MPS_VIEW_CHECK)/bench/sg13g2_stdcell.v \
		$(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(MPS_VIEWS)/mps.v $(MPS_VIEW_BENCH_ROOT)/tb/mps_tb.sv > $(MPS_VIEW_CHECK)/bench/build.log 2>&1 \
		&& echo "PASS netlist.build: $(MPS_VIEWS)/mps.v with $(mps_cells)" \
		|| echo "FAIL netlist.build: see $(MPS_VIEW_CHECK)/bench/build.log"; \
	  for run in $(MPS_VIEW_BENCH_RUNS); do \
		log=$(MPS_VIEW_CHECK)/bench/$$(echo $$run | tr -d '+' | tr ' =' ',_').log; \
		start=$$(date +%s); \
		( cd $(MPS_VIEW_BENCH_ROOT) && timeout $(MPS_VIEW_TIMEOUT) $(abspath $(MPS_VIEW_CHECK))/bench/obj/Vmps_tb $$run \
		  +period_ns=$(BENCH_PERIOD_NS) ) > $$log 2>&1; \
		verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "PASS netlist.bench $$run: $$(grep -m1 '^FIGURE cycles' $$log | cut -d' ' -f3) cycles in $$(( $$(date +%s) - start )) s"; \
		else \
			echo "FAIL netlist.bench $$run: see $$log"; \
		fi; \
	  done; } > $(MPS_VIEW_CHECK)/netlist.txt
	echo "$$(grep -c '^PASS ' $(MPS_VIEW_CHECK)/netlist.txt) passed, $$(grep -c '^FAIL ' $(MPS_VIEW_CHECK)/netlist.txt) failed" >> $(MPS_VIEW_CHECK)/netlist.txt
	cat $(MPS_VIEW_CHECK)/netlist.txt
	! grep -q '^FAIL ' $(MPS_VIEW_CHECK)/netlist.txt
