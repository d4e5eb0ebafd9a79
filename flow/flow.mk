FLOW_HOME ?= /opt/orfs/flow
MPS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MPS_FILE_LIST ?= $(MPS_ROOT)/rtl/files.f
MPS_CORES ?= 8
MPS_ROUTE_CORES ?= 12
MPS_WORK ?= $(MPS_ROOT)/build/flow
MPS_CI_WORK ?= $(MPS_ROOT)/build/ci-flow

mps_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(MPS_ROOT)/flow/config.mk WORK_HOME=$(1) MPS_FLOORPLAN=$(1)/floorplan \
	MPS_FILE_LIST=$(MPS_FILE_LIST) NUM_CORES=$(MPS_CORES)
mps_results = $(1)/results/ihp-sg13g2/mps/base
mps_reports = $(1)/reports/ihp-sg13g2/mps/base

# floorplan generator, and the checks of a database against the floorplan and the constraints
mps_plan = openroad -python -exit $(MPS_ROOT)/flow/floorplan.py \
	--db $(call mps_results,$(1))/1_synth.odb --out $(1)/floorplan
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

floorplan: synth
	$(call mps_plan,$(MPS_WORK))
	$(call mps_orfs,$(MPS_WORK)) floorplan

place: floorplan
	$(call mps_orfs,$(MPS_WORK)) place
	$(call mps_check,$(MPS_WORK),3_place.odb)
	MPS_DB=$(call mps_results,$(MPS_WORK))/3_place.odb MPS_SDC_FILE=$(MPS_ROOT)/constraints/mps_func.sdc \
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
	$(call mps_constraints,$(MPS_CI_WORK),3_3_place_gp.odb,mps_func.sdc,MPS_SCAN_ENABLE_FREE=1,flow)
	$(call mps_constraints,$(MPS_CI_WORK),3_3_place_gp.odb,mps_func.sdc,,func)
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

.PHONY: eco-timing

eco-timing:
	mkdir -p $(MPS_WORK)/results/ihp-sg13g2/mps/$(MPS_ECO_VARIANT) $(MPS_WORK)/reports/ihp-sg13g2/mps/$(MPS_ECO_VARIANT) \
		$(MPS_WORK)/logs/ihp-sg13g2/mps/$(MPS_ECO_VARIANT)
	MPS_DB_IN=$(MPS_WORK)/results/ihp-sg13g2/mps/$(MPS_ECO_SOURCE)/6_final.odb \
		MPS_DB_OUT=$(MPS_WORK)/results/ihp-sg13g2/mps/$(MPS_ECO_VARIANT)/6_1_fill.odb \
		MPS_SPEF_SLOW=$(MPS_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef MPS_SPEF_FAST=$(MPS_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		MPS_SDC_FILE=$(MPS_ROOT)/constraints/mps_func.sdc MPS_THREADS=$(MPS_ROUTE_CORES) \
		MPS_REPORTS=$(MPS_WORK)/reports/ihp-sg13g2/mps/$(MPS_ECO_VARIANT) \
		MPS_ECO_ELECTRICAL=$(MPS_ROOT)/flow/eco_electrical.tcl MPS_ELECTRICAL_MARGIN=$(MPS_ELECTRICAL_MARGIN) \
		openroad -no_init -exit $(MPS_ROOT)/flow/eco_timing.tcl \
		2>&1 | tee $(MPS_WORK)/logs/ihp-sg13g2/mps/$(MPS_ECO_VARIANT)/6_0_eco_timing.log; exit $${PIPESTATUS[0]}
	$(call mps_orfs,$(MPS_WORK)) FLOW_VARIANT=$(MPS_ECO_VARIANT) do-6_report do-gds

# hand-off views of one revision, each revision in a folder of its own
MPS_VIEWS ?= $(MPS_ROOT)/build/views
MPS_VIEW_SOURCE ?= $(MPS_WORK)/results/ihp-sg13g2/mps/closure4
MPS_VIEW_SIGNOFF ?= $(MPS_ROOT)/build/signoff/mps
MPS_VIEW_FLOORPLAN ?= $(MPS_WORK)/floorplan
MPS_VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: views

views:
	mkdir -p $(MPS_VIEWS)
	cp $(MPS_VIEW_SOURCE)/6_final.gds $(MPS_VIEWS)/mps.gds
	cp $(MPS_VIEW_SOURCE)/6_final.v $(MPS_VIEWS)/mps.v
	cp $(MPS_ROOT)/constraints/mps_func.sdc $(MPS_ROOT)/constraints/mps_shift.sdc $(MPS_VIEWS)/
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
