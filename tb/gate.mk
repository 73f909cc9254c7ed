# GATE-LEVEL RUNS
GATE_DIR ?= build/gate
GATE_NETLIST ?= $(FINAL_DIR)/$(FINAL_NAME).v
GATE_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CHAINS := 16
# The netlist that ships is the functional ECO's, so the benches come from
# the patched copy of the sources, which reads its ID and captures.
GATE_SRC ?= $(ECO_SRC)
GATE_TB := $(GATE_SRC)/tb
SCAN_BAD := tests/cases/scan_bad_swap.sed
XSIM_BAD := tests/cases/xsim_bad_cpl_valid.sed

.PHONY: gate-cells scan-shift scan-shift-bad xsim xsim-bad

# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so renamed copies outside the repository stand in for them.
gate-cells: | build-root
	rm -rf $(GATE_DIR)/cells
	mkdir -p $(GATE_DIR)/cells
	ls $(GATE_CELL_DIR)/asap7sc7p5t_*_RVT_*.v $(GATE_CELL_DIR)/empty.v > $(GATE_DIR)/cells.f
	for file in $$(cat $(GATE_DIR)/cells.f); do \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(GATE_DIR)/cells/$${flavour}_$$(basename $$file); \
	  done; \
	done
	ls $(GATE_DIR)/cells/*.v rtl/models/*.sv >> $(GATE_DIR)/cells.f

# SCAN SHIFT
# The chain list comes from the netlist given, or from GATE_CHAINS_FROM when a
# bad netlist is to be held against the good one's chains.
GATE_CHAINS_FROM ?= $(GATE_NETLIST)
SCAN_LOG ?= $(GATE_DIR)/scan_shift.log

scan-shift: gate-cells $(GATE_SRC)/.done
	@test -f $(GATE_NETLIST) || { echo "scan-shift: no netlist at $(GATE_NETLIST)"; exit 1; }
	python3 scripts/scan_chains.py $(GATE_CHAINS_FROM) --cells $(GATE_CELL_DIR) --chains $(SCAN_CHAINS) \
	    --out $(GATE_DIR)/scan_chains.hex
	{ echo $(GATE_TB)/scan_shift_tb.sv; echo $(GATE_NETLIST); cat $(GATE_DIR)/cells.f; } > $(GATE_DIR)/scan_shift.f
	@$(SIM_FOUR_STATE) -f $(GATE_DIR)/scan_shift.f --top scan_shift_tb \
	    +chains=$(GATE_DIR)/scan_chains.hex > $(SCAN_LOG) 2>&1; \
	status=$$?; \
	grep '^SCAN' $(SCAN_LOG) || tail -n 20 $(SCAN_LOG); \
	test $$status -eq 0 && test "$$(grep '^SCAN' $(SCAN_LOG) | tail -n 1)" = "SCAN PASS"

# The last links of chains 1 and 2 are swapped, and the chain list is taken
# from the good netlist, so the simulation alone must find the swap.
scan-shift-bad: gate-cells
	@test -f $(GATE_NETLIST) || { echo "scan-shift-bad: no netlist at $(GATE_NETLIST)"; exit 1; }
	sed -f $(SCAN_BAD) $(GATE_NETLIST) > $(GATE_DIR)/scan_bad.v
	@! cmp -s $(GATE_NETLIST) $(GATE_DIR)/scan_bad.v || { echo "scan-shift-bad: $(SCAN_BAD) changed nothing"; exit 1; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift GATE_NETLIST=$(GATE_DIR)/scan_bad.v \
	    GATE_CHAINS_FROM=$(GATE_NETLIST) SCAN_LOG=$(GATE_DIR)/scan_bad.log > /dev/null 2>&1; then \
	  echo "scan-shift-bad: the swapped chains passed"; exit 1; \
	fi
	@grep -q '^SCAN FAIL .*chain [12] of' $(GATE_DIR)/scan_bad.log \
	    || { echo "scan-shift-bad: stopped without a chain mismatch"; tail -n 20 $(GATE_DIR)/scan_bad.log; exit 1; }
	@grep '^SCAN FAIL' $(GATE_DIR)/scan_bad.log

# FOUR-STATE RESET
XSIM_LOG ?= $(GATE_DIR)/xsim.log

xsim: gate-cells $(GATE_SRC)/.done
	@test -f $(GATE_NETLIST) || { echo "xsim: no netlist at $(GATE_NETLIST)"; exit 1; }
	{ echo $(GATE_TB)/reset_tb.sv; echo $(GATE_NETLIST); cat $(GATE_DIR)/cells.f; } > $(GATE_DIR)/xsim.f
	@$(SIM_FOUR_STATE) -f $(GATE_DIR)/xsim.f --top reset_tb > $(XSIM_LOG) 2>&1; \
	status=$$?; \
	grep '^XSIM' $(XSIM_LOG) || tail -n 20 $(XSIM_LOG); \
	test $$status -eq 0 && test "$$(grep '^XSIM' $(XSIM_LOG) | tail -n 1)" = "XSIM PASS"

# The register behind cpl_valid is cut off from its reset, so it must be
# named as unknown after the release.
xsim-bad: gate-cells
	@test -f $(GATE_NETLIST) || { echo "xsim-bad: no netlist at $(GATE_NETLIST)"; exit 1; }
	sed -f $(XSIM_BAD) $(GATE_NETLIST) > $(GATE_DIR)/xsim_bad.v
	@! cmp -s $(GATE_NETLIST) $(GATE_DIR)/xsim_bad.v || { echo "xsim-bad: $(XSIM_BAD) changed nothing"; exit 1; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xsim GATE_NETLIST=$(GATE_DIR)/xsim_bad.v \
	    XSIM_LOG=$(GATE_DIR)/xsim_bad.log > /dev/null 2>&1; then \
	  echo "xsim-bad: the netlist without the reset passed"; exit 1; \
	fi
	@grep -q '^XSIM cpl_valid unknown' $(GATE_DIR)/xsim_bad.log \
	    || { echo "xsim-bad: cpl_valid not reported unknown"; tail -n 20 $(GATE_DIR)/xsim_bad.log; exit 1; }
	@grep '^XSIM cpl_valid unknown' $(GATE_DIR)/xsim_bad.log
