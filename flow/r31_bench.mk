# REVISION 3 TESTBENCH
# The revision 3 bench, model and vectors live in the copy (build/r31_src),
# patched by eco/r31/. Its runs go as sign-off runs them: every plusargs
# entry of the copy's design description, from the repository root, with
# +period_ns last.
R31_TB_DIR := build/r31_tb_rev3
R31_REV2_DIR := build/r31_tb_rev2
R31_REV2_RTL ?= $(ECO_SRC)/rtl
R31_COUNTER_DIR := build/r31_tb_counter
R31_COUNTER_BAD := tests/cases/r31_bursts_bit27.sed
R31_GATE_NETLIST ?= build/r31/14_metal_eco.v

.PHONY: r31-sim r31-sim-rev2 r31-counter r31-xsim

# $(call r31_bench,FOLDER,TOP,RTL FOLDER,BENCH FILES) builds with the options
# of tb/bench.mk.
define r31_bench
	rm -rf $(1)
	mkdir -p $(1)
	$(SIM_BUILD) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --top-module $(2) -j 2 --Mdir $(1)/obj -o ../$(2) \
	  $(R31_SRC)/tb/kit_cells.sv $(3)/*.sv $(3)/models/*.sv $(4) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# $(call r31_runs,FOLDER) leaves run.NAME.log of each run and a line with its
# verdict and wall time in verdicts.txt.
define r31_runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(R31_SRC)/design.json > $(1)/runs.txt
	@test -s $(1)/runs.txt || { echo "no bench runs in $(R31_SRC)/design.json"; exit 1; }
	@rm -f $(1)/run.*.log $(1)/verdicts.txt
	@while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/ *+cases=[^ ]*//; s/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(1)/$(BENCH_TOP) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $(1)/run.$$name.log 2>&1; \
	  seconds=$$(python3 -c "print('%.1f' % ($$(date +%s.%N) - $$start))"); \
	  verdict=$$(grep -v '^- ' $(1)/run.$$name.log | grep -v '^FIGURE ' | tail -n 1); \
	  printf '%-48s %5s s  %s\n' "$$name" "$$seconds" "$$verdict" | tee -a $(1)/verdicts.txt; \
	done < $(1)/runs.txt
endef

# REVISION 3 RTL
# The benches are built at every call, since R31_REV2_RTL may name another
# RTL folder than the last build's.
r31-sim: $(R31_SRC)/.done
	$(call r31_bench,$(R31_TB_DIR),$(BENCH_TOP),$(R31_SRC)/rtl,$(R31_SRC)/tb/scad_wbe_tb.sv)
	$(call r31_runs,$(R31_TB_DIR))
	@test $$(grep -c ' BENCH PASS$$' $(R31_TB_DIR)/verdicts.txt) -eq $$(wc -l < $(R31_TB_DIR)/runs.txt)
	@! grep -l 'BENCH FAIL' $(R31_TB_DIR)/run.*.log

# RELEASE 1.2 RTL
# Release 1.2 reads ID 0x57424502 and MGMT_STATUS[2] as 0, so every run must
# fail on the ID and power-on reads that each run makes, and the run of the
# reset_seen test on its CORE_RESET_SEEN checks too. A failure of any other
# check would mean that the bench no longer passes release 1.2's behaviour.
r31-sim-rev2: $(R31_SRC)/.done $(ECO_SRC)/.done
	$(call r31_bench,$(R31_REV2_DIR),$(BENCH_TOP),$(R31_REV2_RTL),$(R31_SRC)/tb/scad_wbe_tb.sv)
	$(call r31_runs,$(R31_REV2_DIR))
	@status=0; \
	for log in $(R31_REV2_DIR)/run.*.log; do \
	  run=$$(basename $$log .log | sed 's/^run\.//'); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  case "$$verdict" in \
	    "BENCH FAIL with "*|"BENCH FAIL after "*) ;; \
	    *) echo "$$run: ends with '$$verdict'"; status=1 ;; \
	  esac; \
	  grep -q 'ID reads 0x57424502' $$log || { echo "$$run: ID not read as revision 2"; status=1; }; \
	  grep -q 'MGMT_STATUS after power-on' $$log || { echo "$$run: power-on MGMT_STATUS passed"; status=1; }; \
	  if grep '^BENCH FAIL [0-9.]* ns' $$log \
	      | grep -v -e 'reads 0x57424502' -e 'MGMT_STATUS after power-on' -e 'CORE_RESET_SEEN'; then \
	    echo "$$run: a check that release 1.2 passes failed"; status=1; \
	  fi; \
	  case "$$run" in \
	    *reset_seen*) grep -q '^BENCH FAIL .*CORE_RESET_SEEN' $$log || { echo "$$run: CORE_RESET_SEEN passed"; status=1; } ;; \
	  esac; \
	done; \
	test $$status -eq 0 && echo "r31-sim-rev2: every run fails on the revision 3 checks alone"

# COUNTER PRESET
# Bit 27 of BURSTS_OUT needs 2^27 AW transfers, so counter_tb forces the
# counter just below it inside u_regs. The flat netlists have no u_regs, so
# this bench runs on RTL only. It must pass on the copy's RTL and fail on a
# scratch copy whose increment loses bit 27.
r31-counter: $(R31_SRC)/.done
	$(call r31_bench,$(R31_COUNTER_DIR)/good,counter_tb,$(R31_SRC)/rtl,$(R31_SRC)/tb/scad_wbe_tb.sv $(R31_SRC)/tb/counter_tb.sv)
	rm -rf $(R31_COUNTER_DIR)/rtl
	cp -r $(R31_SRC)/rtl $(R31_COUNTER_DIR)/rtl
	sed -i -f $(R31_COUNTER_BAD) $(R31_COUNTER_DIR)/rtl/wbe_regs.sv
	@! cmp -s $(R31_SRC)/rtl/wbe_regs.sv $(R31_COUNTER_DIR)/rtl/wbe_regs.sv \
	    || { echo "r31-counter: $(R31_COUNTER_BAD) changed nothing"; exit 1; }
	$(call r31_bench,$(R31_COUNTER_DIR)/bad,counter_tb,$(R31_COUNTER_DIR)/rtl,$(R31_SRC)/tb/scad_wbe_tb.sv $(R31_SRC)/tb/counter_tb.sv)
	@for build in good bad; do \
	  $(R31_COUNTER_DIR)/$$build/counter_tb +test=regs +cases=$(R31_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS) \
	      > $(R31_COUNTER_DIR)/$$build.log 2>&1; \
	  printf '%-5s %s\n' $$build "$$(grep -v '^- ' $(R31_COUNTER_DIR)/$$build.log | tail -n 1)"; \
	done
	@test "$$(grep -v '^- ' $(R31_COUNTER_DIR)/good.log | tail -n 1)" = "BENCH PASS"
	@grep '^BENCH FAIL .*BURSTS_OUT: register 0x14 reads' $(R31_COUNTER_DIR)/bad.log \
	    || { echo "r31-counter: the lost bit 27 was not seen"; exit 1; }

# FOUR-STATE RESET
# tb/gate.mk's run with the copy's reset_tb, which reads ID 0x57424503 and
# MGMT_STATUS 0x4 after the power-on resets, then clears CORE_RESET_SEEN.
r31-xsim: $(R31_SRC)/.done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xsim GATE_SRC=$(R31_SRC) \
	    GATE_NETLIST=$(R31_GATE_NETLIST) GATE_DIR=build/r31_tb_gate

# FINAL NETLIST
# The revision 3 bench's regs run, which holds every reset_seen case, on a
# netlist in four states with the kit's cell models, as the scan shift and
# reset runs are.
R31_GATE_RUN ?= +test=regs+reset_seen +cases=$(R31_SRC)/tests/cases
R31_GATE_DIR ?= build/r31_tb_gate

.PHONY: r31-sim-gate
r31-sim-gate: $(R31_SRC)/.done
	@test -f $(R31_GATE_NETLIST) || { echo "r31-sim-gate: no netlist at $(R31_GATE_NETLIST)"; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gate-cells GATE_DIR=$(R31_GATE_DIR)
	{ echo $(R31_SRC)/tb/scad_wbe_tb.sv; echo $(R31_GATE_NETLIST); cat $(R31_GATE_DIR)/cells.f; } > $(R31_GATE_DIR)/bench.f
	@$(SIM_FOUR_STATE) -f $(R31_GATE_DIR)/bench.f --top $(BENCH_TOP) $(R31_GATE_RUN) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(R31_GATE_DIR)/bench.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -v '^- ' $(R31_GATE_DIR)/bench.log | grep -v '^FIGURE ' | tail -n 1); \
	echo "r31-sim-gate: $(R31_GATE_NETLIST): $$verdict (exit $$status)"; \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(R31_GATE_DIR)/bench.log

# Release 1.2's routed netlist must fail the same run, first on ID.
.PHONY: r31-sim-gate-rev2
r31-sim-gate-rev2: $(R31_SRC)/.done
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory r31-sim-gate R31_GATE_NETLIST=$(ECO_DIR)/13_func_eco.v \
	    R31_GATE_DIR=$(R31_GATE_DIR)_rev2 > /dev/null 2>&1; then \
	  echo "r31-sim-gate-rev2: release 1.2's netlist passed"; exit 1; \
	fi
	@grep -q '^BENCH FAIL .*ID reads 0x57424502' $(R31_GATE_DIR)_rev2/bench.log \
	    || { echo "r31-sim-gate-rev2: failed for another reason"; tail -n 5 $(R31_GATE_DIR)_rev2/bench.log; exit 1; }
	@echo "r31-sim-gate-rev2: $$(grep -m 1 '^BENCH FAIL' $(R31_GATE_DIR)_rev2/bench.log)"
