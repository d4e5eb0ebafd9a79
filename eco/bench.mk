# testbench of the blanking ECO, run in the patched copy of the sources

ECO_SOURCE ?= build/eco/source
ECO_BENCH_DIR ?= $(CURDIR)/build/eco/bench
ECO_BENCH_JOBS ?= 2
ECO_REVISION = blanking
ECO_FIGURE_RUNS = "+test=workload" "+test=workload +seed=2" "+test=blanking"

# figures of the base design's bench, which blanking must keep
ECO_INTERVAL = 4.00
ECO_LATENCY = 14

.PHONY: eco-vectors eco-bench eco-base-vectors

eco-vectors: eco-source
	cd $(ECO_SOURCE) && python3 model/scenarios.py --revision $(ECO_REVISION)

eco-bench: eco-vectors
	@status=0; \
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(ECO_BENCH_DIR) \
	  BENCH_JOBS=$(ECO_BENCH_JOBS) BENCH_REVISION=$(ECO_REVISION) || status=1; \
	for run in $(ECO_FIGURE_RUNS); do \
	  log=$(ECO_BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ' =' ',_').log; \
	  interval=$$(sed -n 's/^FIGURE beam_interval_cycles //p' $$log 2>/dev/null); \
	  latency=$$(sed -n 's/^FIGURE latency_cycles //p' $$log 2>/dev/null); \
	  if [ "$$interval" = "$(ECO_INTERVAL)" ] && [ "$$latency" = "$(ECO_LATENCY)" ]; then \
	    echo "pass  figures $$run  (beam_interval_cycles $$interval, latency_cycles $$latency)"; \
	  else \
	    echo "FAIL  figures $$run  (beam_interval_cycles $${interval:-none}, latency_cycles $${latency:-none};" \
	      "base $(ECO_INTERVAL) and $(ECO_LATENCY))"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# the bench patch alone on the committed sources, whose default revision must rewrite the base
# vectors byte for byte
eco-base-vectors:
	rm -rf build/eco/base-vectors
	mkdir -p build/eco/base-vectors
	git archive HEAD | tar -x -C build/eco/base-vectors
	cd build/eco/base-vectors && cp -r tests/cases committed && patch -p1 -s < $(CURDIR)/eco/blanking_bench.patch
	cd build/eco/base-vectors && python3 model/scenarios.py > /dev/null && diff -r committed tests/cases
	@echo "pass  base vectors unchanged"
