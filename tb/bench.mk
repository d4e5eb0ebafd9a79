# testbench of mps: vectors, build and runs

BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 7.27
BENCH_JOBS ?= 4
BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SOURCES = $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                tb/sg13g2_slgcp_1.v tb/mps_tb.sv
BENCH_RUNS = "+test=workload" "+test=phases" "+test=markers" "+test=apply" "+test=core_reset" \
             "+test=axi_reset" "+test=both_resets" "+test=axi" "+test=limits" "+test=valids" \
             "+test=workload +seed=2"

.PHONY: vectors bench-build bench

vectors:
	python3 model/scenarios.py

bench-build: $(BENCH_DIR)/Vmps_tb

$(BENCH_DIR)/Vmps_tb: rtl/files.f $(shell cat rtl/files.f 2>/dev/null) tb/mps_tb.sv tb/sg13g2_slgcp_1.v
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) -DFUNCTIONAL --top-module mps_tb \
	  -Mdir $(BENCH_DIR) -f rtl/files.f $(BENCH_SOURCES)

bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ' =' ',_').log; \
	  $(BENCH_DIR)/Vmps_tb $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run  ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
