# tests of the compact part
COMPACT_TESTS := build/compact

.PHONY: compact-extra

# one configuration write, command or head-base write taken during the
# automatic clear after a core reset, with triangles offered through the reset,
# at both lane counts. The bench reads only the ports and registers, so it runs
# unchanged on any copy. COMPACT_EXTRA_SRC=$(METAL_SRC) runs it on release 1.5,
# where every run must fail.
COMPACT_EXTRA_SRC ?= $(COMPACT_SRC)
COMPACT_EXTRA_DIR := $(COMPACT_TESTS)/extra
COMPACT_EXTRA_RUNS := control grid flush clear head all
COMPACT_EXTRA_LANES := 8 5

compact-extra: $(COMPACT_EXTRA_SRC)/design.json
	rm -rf $(COMPACT_EXTRA_DIR)
	mkdir -p $(COMPACT_EXTRA_DIR)/logs
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $(COMPACT_EXTRA_DIR)/files.f
	for lanes in $(COMPACT_EXTRA_LANES); do \
	  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
	    +define+BENCH_LANES=$$lanes --top-module clear_access_tb --Mdir $(COMPACT_EXTRA_DIR)/obj_$$lanes -o clear_access_tb \
	    -f $(COMPACT_EXTRA_DIR)/files.f $(COMPACT_EXTRA_SRC)/tb/models/icg_cell.sv \
	    $(COMPACT_EXTRA_SRC)/tb/models/fakeram7_64x28.sv $(COMPACT_EXTRA_SRC)/tb/models/fakeregfile_128x64.sv \
	    tests/extra/clear_access_tb.sv \
	    > $(COMPACT_EXTRA_DIR)/build_$$lanes.log 2>&1 || { tail -20 $(COMPACT_EXTRA_DIR)/build_$$lanes.log; exit 1; }; \
	done
	failed=0; \
	for lanes in $(COMPACT_EXTRA_LANES); do \
	  for run in $(COMPACT_EXTRA_RUNS); do \
	    log=$(COMPACT_EXTRA_DIR)/logs/$${run}_$$lanes.log; \
	    status=0; \
	    $(COMPACT_EXTRA_DIR)/obj_$$lanes/clear_access_tb +verilator+seed+1 +test=$$run +period_ns=1 > $$log 2>&1 || status=$$?; \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	      echo "LANES=$$lanes test=$$run pass"; \
	    else \
	      echo "LANES=$$lanes test=$$run FAIL"; grep -m3 -E 'BENCH FAIL|%Error|Assertion failed' $$log; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "compact-extra: $$failed of $$(( $(words $(COMPACT_EXTRA_RUNS)) * $(words $(COMPACT_EXTRA_LANES)) )) runs failed"; \
	[ $$failed -eq 0 ]

# the project bench on the compact part's copy
.PHONY: compact-bench
compact-bench: $(COMPACT_SRC)/design.json
	DESIGN=$< BENCH_WORK=$(COMPACT_COPY)/tb/verilator tb/run.sh verilator
