# TESTBENCH
BENCH_TOP       := scad_wbe_tb
BENCH_DIR       := build/tb
BENCH_FILES     := tb/scad_wbe_tb.sv
BENCH_PERIOD_NS := 0.8889
BENCH_RUNS      := test=workload test=interleaved test=strided test=xlate test=faults \
                   test=core_reset test=mgmt_reset test=regs test=contract \
                   test=random,seed=1 test=random,seed=2 test=test_mode

BENCH_RTL ?= $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
             $(wildcard rtl/models/*.sv)

# The kit's own cell models rest on timing-check delays that a two-state
# build leaves undriven, so the few cells that the wrappers use have
# functional models of our own.
BENCH_CELLS ?= tb/kit_cells.sv

.PHONY: vectors sim model-test

vectors:
	python3 model/gen_vectors.py tests/cases

model-test:
	cd model && python3 -m unittest -q test_scad_wbe_model

# Sign-off builds the same files in Verilator, so the bench keeps to what
# both builds take. The object folder is emptied to avoid mixing two builds.
$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_CELLS) $(BENCH_RTL)
	rm -rf $(BENCH_DIR)/obj
	mkdir -p $(BENCH_DIR)
	$(SIM_BUILD) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -j 2 \
	  --Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES)

# Each run goes from the repository root with +period_ns last; a run passes
# when its own last line, ahead of the simulator's summary, is BENCH PASS.
sim: $(BENCH_DIR)/$(BENCH_TOP)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/run.$$run.log; \
	  $(BENCH_DIR)/$(BENCH_TOP) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | tail -n 1); \
	  printf '%-22s %s\n' "$$run" "$$verdict"; \
	  grep '^FIGURE ' $$log || true; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	exit $$status
