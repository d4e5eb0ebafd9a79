# own checks beside signoff: reset X on the RTL, scan shift on the placed netlist, and on the final
# layout the scan chains, clock trees, TopMetal2, the floorplan targets and the spare cells

CHECKS_DIR ?= build/checks
SCAN_DB ?= build/flow/results/ihp-sg13g2/mps/base/3_place.odb

.PHONY: check-reset-x check-scan

check-reset-x:
	python3 scripts/check_reset_x.py --out $(CHECKS_DIR)/reset_x

check-scan:
	python3 scripts/check_scan.py --db $(SCAN_DB) --out $(CHECKS_DIR)/scan

MPS_FINAL ?= build/flow/results/ihp-sg13g2/mps/closure
MPS_PLAN ?= build/flow/floorplan

.PHONY: own-checks check-final-scan check-final-floorplan check-final-spares

own-checks: check-reset-x check-final-scan check-final-floorplan check-final-clock check-final-topmetal2 check-final-spares \
	prove-read-hold prove-copy-guard check-final-reset-timing

check-final-scan:
	$(MAKE) check-scan SCAN_DB=$(MPS_FINAL)/6_final.odb CHECKS_DIR=$(CHECKS_DIR)/final

check-final-floorplan:
	mkdir -p $(CHECKS_DIR)/final
	openroad -python -exit scripts/check_floorplan.py --db $(MPS_FINAL)/6_final.odb --plan $(MPS_PLAN)/plan.json \
		--pins $(MPS_PLAN)/pins.txt --config flow/config.mk > $(CHECKS_DIR)/final/check_floorplan.txt 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/final/check_floorplan.txt; exit $$status

# the ECO revision names the spares that its patch used, one a line
MPS_SPARES_USED ?=

check-final-spares:
	mkdir -p $(CHECKS_DIR)/final
	openroad -python -exit scripts/check_spares.py --db $(MPS_FINAL)/6_final.odb --config flow/config.mk \
		$(if $(MPS_SPARES_USED),--used $(MPS_SPARES_USED)) > $(CHECKS_DIR)/final/check_spares.txt 2>&1; \
		status=$$?; grep -Ev '^(OpenROAD|Features|This program|Components|\[WARNING ORD-0039)' $(CHECKS_DIR)/final/check_spares.txt; exit $$status

# clock trees at each corner and mode, on the parasitics that sign-off extracted
SIGNOFF_OUT ?= build/signoff/mps
CLOCK_RUNS = slow-func fast-func slow-shift fast-shift
spef_slow = slow_1p08V_125C
spef_fast = fast_1p32V_m40C
PYTHON_EXE ?= python3
# blanking adds the check of the ECO revision's flag leaves
MPS_CLOCK_REVISION ?= base
# the blanking revision's patch record, which names its flags
MPS_ECO_SPARES ?=

.PHONY: check-final-clock $(addprefix check-final-clock-,$(CLOCK_RUNS)) check-final-topmetal2

check-final-clock: $(addprefix check-final-clock-,$(CLOCK_RUNS))

$(addprefix check-final-clock-,$(CLOCK_RUNS)): check-final-clock-%:
	mkdir -p $(CHECKS_DIR)/final
	MPS_DB=$(MPS_FINAL)/6_final.odb MPS_CORNER=$(word 1,$(subst -, ,$*)) MPS_MODE=$(word 2,$(subst -, ,$*)) \
		MPS_SPEF=$(SIGNOFF_OUT)/parasitics/$(spef_$(word 1,$(subst -, ,$*))).spef MPS_REVISION=$(MPS_CLOCK_REVISION) MPS_ECO_SPARES=$(MPS_ECO_SPARES) \
		openroad -no_init -threads 2 -exit scripts/check_clock.tcl \
		> $(CHECKS_DIR)/final/check_clock_$*.txt 2>&1; \
		status=$$?; grep -Ev '^(OpenROAD|Features|This program|Components|\[INFO)' $(CHECKS_DIR)/final/check_clock_$*.txt; exit $$status

check-final-topmetal2:
	mkdir -p $(CHECKS_DIR)/final
	$(PYTHON_EXE) scripts/check_topmetal2.py --gds $(MPS_FINAL)/6_final.gds --top mps > $(CHECKS_DIR)/final/check_topmetal2.txt 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/final/check_topmetal2.txt; exit $$status

# the CORDIC's prefix negation against the plain operator, proved by SAT at each width it may take
NEGATE_WIDTHS ?= 2 3 5 8 24 26

.PHONY: prove-negate

prove-negate:
	mkdir -p $(CHECKS_DIR)/proofs
	for width in $(NEGATE_WIDTHS); do \
		TMPDIR=/tmp yosys -q -l $(CHECKS_DIR)/proofs/negate_$$width.log -p "read_slang rtl/mps_negate.sv \
			tests/proofs/negate_equal.sv --top negate_equal -G WIDTH=$$width; proc; flatten; opt_clean; \
			sat -verify -prove equal 1" || { echo "FAIL negate width $$width"; exit 1; }; \
		echo "PASS negate width $$width: equal to the plain negation for every input"; \
	done

# the fault that the ECO revision's flag leaf check must catch (tests/faults/flag_leaf_elsewhere.tcl),
# on a copy of the ECO's database with parasitics estimated from placement
FAULT_ECO_DB ?= build/flow/results/ihp-sg13g2/mps/blanking/6_final.odb
FAULT_ECO_SPARES ?= build/flow/reports/ihp-sg13g2/mps/blanking/eco_spares.txt
FAULT_DIR ?= build/checks/faults

.PHONY: check-fault-flag-leaf

check-fault-flag-leaf:
	mkdir -p $(FAULT_DIR)
	MPS_DB=$(FAULT_ECO_DB) MPS_DB_OUT=$(FAULT_DIR)/flag_leaf_elsewhere.odb MPS_ECO_SPARES=$(FAULT_ECO_SPARES) \
		openroad -no_init -exit tests/faults/flag_leaf_elsewhere.tcl > $(FAULT_DIR)/flag_leaf_elsewhere.log 2>&1 || \
		{ cat $(FAULT_DIR)/flag_leaf_elsewhere.log; exit 1; }
	grep '^fault:' $(FAULT_DIR)/flag_leaf_elsewhere.log
	MPS_DB=$(FAULT_DIR)/flag_leaf_elsewhere.odb MPS_CORNER=slow MPS_MODE=func MPS_REVISION=blanking \
		MPS_ECO_SPARES=$(FAULT_ECO_SPARES) \
		openroad -no_init -threads 2 -exit scripts/check_clock.tcl > $(FAULT_DIR)/check_clock_flag_leaf.txt 2>&1; \
		status=$$?; grep '^FAIL clock.flag_leaf' $(FAULT_DIR)/check_clock_flag_leaf.txt; \
		if [ $$status -ne 0 ] && grep -q '^FAIL clock.flag_leaf' $(FAULT_DIR)/check_clock_flag_leaf.txt; then \
		  echo "pass  the clock check catches the flag off the lane select leaves"; \
		else \
		  echo "FAIL  the clock check missed the flag off the lane select leaves"; exit 1; \
		fi

# the ECO revision against its base on every layer below the metal stack, and the fault that the
# comparison must catch (one inverter of the base moved by a site)
ECO_BASE_GDS ?= build/flow/results/ihp-sg13g2/mps/closure/6_final.gds
ECO_REVISION_GDS ?= build/flow/results/ihp-sg13g2/mps/blanking/6_final.gds

.PHONY: check-eco-base-layers check-fault-base-layers

check-eco-base-layers:
	mkdir -p $(CHECKS_DIR)/final
	$(PYTHON_EXE) scripts/compare_base_layers.py --base $(ECO_BASE_GDS) --revision $(ECO_REVISION_GDS) \
		> $(CHECKS_DIR)/final/base_layers.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/final/base_layers.txt; exit $$status

check-fault-base-layers:
	mkdir -p $(FAULT_DIR)
	$(PYTHON_EXE) tests/faults/move_one_cell.py --gds $(ECO_BASE_GDS) --out $(FAULT_DIR)/base_moved.gds
	$(PYTHON_EXE) scripts/compare_base_layers.py --base $(ECO_BASE_GDS) --revision $(FAULT_DIR)/base_moved.gds \
		> $(FAULT_DIR)/base_layers_moved.txt 2>&1; status=$$?; grep -c '^FAIL' $(FAULT_DIR)/base_layers_moved.txt; \
		if [ $$status -ne 0 ] && grep -q '^FAIL base_layers' $(FAULT_DIR)/base_layers_moved.txt; then \
		  echo "pass  the base-layer comparison catches one moved cell"; \
		else \
		  echo "FAIL  the base-layer comparison missed one moved cell"; exit 1; \
		fi

# the faults that the spare check must catch (tests/faults/spare_tie_and_group.tcl): a spare input on a
# live net and the spare group nearest to the flag position of panel 0 gone
FAULT_SPARE_DB ?= $(MPS_FINAL)/6_final.odb

.PHONY: check-fault-spares

check-fault-spares:
	mkdir -p $(FAULT_DIR)
	MPS_DB=$(FAULT_SPARE_DB) MPS_DB_OUT=$(FAULT_DIR)/spare_tie_and_group.odb \
		openroad -no_init -exit tests/faults/spare_tie_and_group.tcl > $(FAULT_DIR)/spare_tie_and_group.log 2>&1 || \
		{ cat $(FAULT_DIR)/spare_tie_and_group.log; exit 1; }
	grep '^fault:' $(FAULT_DIR)/spare_tie_and_group.log
	openroad -python -exit scripts/check_spares.py --db $(FAULT_DIR)/spare_tie_and_group.odb --config flow/config.mk \
		> $(FAULT_DIR)/check_spares_tie_and_group.txt 2>&1; \
		status=$$?; grep -E '^FAIL spares\.(tied|twice_over\.panel_0):' $(FAULT_DIR)/check_spares_tie_and_group.txt; \
		if [ $$status -ne 0 ] && grep -q '^FAIL spares.tied:' $(FAULT_DIR)/check_spares_tie_and_group.txt && \
		  grep -q '^FAIL spares.twice_over.panel_0:' $(FAULT_DIR)/check_spares_tie_and_group.txt; then \
		  echo "pass  the spare check catches the spare input on a live net and the groups missing at panel 0"; \
		else \
		  echo "FAIL  the spare check missed the spare input on a live net or the groups missing at panel 0"; exit 1; \
		fi

# the wire comparison of the ECO revision must fail when the patch's list leaves out a net whose
# wiring changed
FAULT_ECO_BASE_DB ?= build/flow/results/ihp-sg13g2/mps/closure/6_final.odb
FAULT_ECO_NETS ?= build/flow/reports/ihp-sg13g2/mps/blanking/eco_nets.txt

.PHONY: check-fault-eco-wires

check-fault-eco-wires:
	mkdir -p $(FAULT_DIR)
	tail -n +2 $(FAULT_ECO_NETS) > $(FAULT_DIR)/eco_nets_short.txt
	openroad -python -exit scripts/check_eco_wires.py --base $(FAULT_ECO_BASE_DB) --eco $(FAULT_ECO_DB) \
		--nets $(FAULT_DIR)/eco_nets_short.txt > $(FAULT_DIR)/check_eco_wires_short.txt 2>&1; \
		status=$$?; grep -E '^(FAIL|PASS)|NOT LISTED' $(FAULT_DIR)/check_eco_wires_short.txt; \
		if [ $$status -ne 0 ] && grep -q '^FAIL' $(FAULT_DIR)/check_eco_wires_short.txt; then \
		  echo "pass  the wire comparison catches a changed net that the patch does not list"; \
		else \
		  echo "FAIL  the wire comparison missed a changed net that the patch does not list"; exit 1; \
		fi

# A read waits while the core reset is low, so the read data registers' clock gate is closed then.
# The reset timing check's setup exception from the core reset's clear arcs to those registers rests
# on this proof, and sign-off's equivalence carries it to the netlist.
READ_HOLD_SOURCES ?= rtl/mps_clock_gate.sv rtl/mps_regs.sv

.PHONY: prove-read-hold check-fault-read-hold

# registers and latches are cut, so their outputs are free and the proof holds in every state
read_hold_script = read_slang tb/sg13g2_slgcp_1.v $(READ_HOLD_SOURCES) --top mps_regs; proc; opt_clean; \
	sat -set core_rst_n 0 -prove read 0 -verify w:read %ci* t:*ff* t:$$dlatch* %u %d

prove-read-hold:
	mkdir -p $(CHECKS_DIR)/proofs
	TMPDIR=/tmp yosys -q -l $(CHECKS_DIR)/proofs/read_hold.log -p '$(read_hold_script)' \
		|| { echo "FAIL read hold: the read data registers may load while the core reset is low"; exit 1; }
	echo "PASS read hold: no read while the core reset is low"

# the proof must fail on a register file whose read ignores the core reset
check-fault-read-hold:
	mkdir -p $(FAULT_DIR)
	sed 's/assign read  = read_address_full && core_rst_n;/assign read  = read_address_full;/' rtl/mps_regs.sv \
		> $(FAULT_DIR)/mps_regs_read_free.sv
	! cmp -s rtl/mps_regs.sv $(FAULT_DIR)/mps_regs_read_free.sv || { echo "FAIL  the fault edit did not apply"; exit 1; }
	if $(MAKE) --no-print-directory prove-read-hold CHECKS_DIR=$(FAULT_DIR) \
		READ_HOLD_SOURCES="rtl/mps_clock_gate.sv $(FAULT_DIR)/mps_regs_read_free.sv" > $(FAULT_DIR)/read_hold.txt 2>&1; then \
		echo "FAIL  the read hold proof passed on a read that ignores the core reset"; exit 1; \
	else \
		grep -h 'model found' $(FAULT_DIR)/proofs/read_hold.log | head -n 1; \
		echo "pass  the read hold proof catches a read that ignores the core reset"; \
	fi

# Timing of the paths through the clear arcs of registers, which sign-off's timer leaves out: both
# grades, both modes, both corners, on the parasitics that sign-off extracted from the layout (the
# same for both grades). The shift mode is one set of constraints for both grades, and the ECO
# revision is judged at the requirements' grade only.
RESET_TIMING_BASE_GRADE = mps-func-slow mps-func-fast mps-shift-slow mps-shift-fast
RESET_TIMING_RUNS = $(RESET_TIMING_BASE_GRADE) mps_150-func-slow mps_150-func-fast
reset_timing_sdc_mps-func = constraints/mps_func.sdc
reset_timing_sdc_mps_150-func = constraints/mps_150_func.sdc
reset_timing_sdc_mps-shift = constraints/mps_shift.sdc

.PHONY: check-final-reset-timing check-final-reset-timing-base-grade check-fault-reset-timing
.PHONY: $(addprefix check-final-reset-timing-,$(RESET_TIMING_RUNS))

check-final-reset-timing: $(addprefix check-final-reset-timing-,$(RESET_TIMING_RUNS))

check-final-reset-timing-base-grade: $(addprefix check-final-reset-timing-,$(RESET_TIMING_BASE_GRADE))

$(addprefix check-final-reset-timing-,$(RESET_TIMING_RUNS)): check-final-reset-timing-%:
	mkdir -p $(CHECKS_DIR)/final
	MPS_DB=$(MPS_FINAL)/6_final.odb MPS_CORNER=$(word 3,$(subst -, ,$*)) \
		MPS_SDC=$(reset_timing_sdc_$(word 1,$(subst -, ,$*))-$(word 2,$(subst -, ,$*))) \
		MPS_SPEF=$(SIGNOFF_OUT)/parasitics/$(spef_$(word 3,$(subst -, ,$*))).spef \
		openroad -no_init -threads 2 -exit scripts/check_reset_timing.tcl \
		> $(CHECKS_DIR)/final/check_reset_timing_$*.txt 2>&1; \
		status=$$?; grep -Ev '^(OpenROAD|Features|This program|Components|\[INFO)' $(CHECKS_DIR)/final/check_reset_timing_$*.txt; \
		exit $$status

# the check must fail when a clear path that it times misses: the clear to Q arc of the register
# file's apply request, which reaches the core on the next clk edge, made 15 times slower
check-fault-reset-timing:
	mkdir -p $(FAULT_DIR)
	MPS_DB=$(MPS_FINAL)/6_final.odb MPS_CORNER=slow MPS_SDC=constraints/mps_150_func.sdc \
		MPS_SPEF=$(SIGNOFF_OUT)/parasitics/$(spef_slow).spef MPS_FAULT=tests/faults/slow_apply_clear.tcl \
		openroad -no_init -threads 2 -exit scripts/check_reset_timing.tcl > $(FAULT_DIR)/check_reset_timing.txt 2>&1; \
		status=$$?; grep -E '^(fault|FAIL|PASS)' $(FAULT_DIR)/check_reset_timing.txt; \
		if [ $$status -ne 0 ] && grep -q '^FAIL reset_timing.setup' $(FAULT_DIR)/check_reset_timing.txt; then \
		  echo "pass  the reset timing check catches a clear path that misses"; \
		else \
		  echo "FAIL  the reset timing check missed a clear path that misses"; exit 1; \
		fi

# The core uses the configuration only under its copy at a trigger, and a copy is off while the
# register file reset is asserted, so the clear of the configuration registers never reaches a core
# register. The staging write only cancels a pending apply, which that reset cancels anyway. The
# reset timing check's setup exception through both rests on this.
COPY_GUARD_SOURCES ?= rtl/mps_clock_gate.sv rtl/mps_pulse_control.sv
copy_guard_script = read_slang tb/sg13g2_slgcp_1.v $(COPY_GUARD_SOURCES) --top mps_pulse_control; proc; opt_clean; \
	sat -set rf_reset 1 -prove copy 0 -prove cancel status_pending -verify w:copy w:cancel %u %ci* t:*ff* t:$$dlatch* %u %d

.PHONY: prove-copy-guard check-fault-copy-guard

prove-copy-guard:
	mkdir -p $(CHECKS_DIR)/proofs
	TMPDIR=/tmp yosys -q -l $(CHECKS_DIR)/proofs/copy_guard.log -p '$(copy_guard_script)' \
		|| { echo "FAIL copy guard: the core may copy the configuration during a register file reset"; exit 1; }
	echo "PASS copy guard: no copy while the register file reset is asserted"

# the proof must fail on a copy that ignores the register file reset
check-fault-copy-guard:
	mkdir -p $(FAULT_DIR)
	sed 's/assign cancel = status_pending & (staging_write | rf_reset);/assign cancel = status_pending \& staging_write;/' \
		rtl/mps_pulse_control.sv > $(FAULT_DIR)/mps_pulse_control_unguarded.sv
	! cmp -s rtl/mps_pulse_control.sv $(FAULT_DIR)/mps_pulse_control_unguarded.sv || { echo "FAIL  the fault edit did not apply"; exit 1; }
	if $(MAKE) --no-print-directory prove-copy-guard CHECKS_DIR=$(FAULT_DIR) \
		COPY_GUARD_SOURCES="rtl/mps_clock_gate.sv $(FAULT_DIR)/mps_pulse_control_unguarded.sv" > $(FAULT_DIR)/copy_guard.txt 2>&1; then \
		echo "FAIL  the copy guard proof passed on a copy that ignores the register file reset"; exit 1; \
	else \
		grep -h 'model found' $(FAULT_DIR)/proofs/copy_guard.log | head -n 1; \
		echo "pass  the copy guard proof catches a copy that ignores the register file reset"; \
	fi
