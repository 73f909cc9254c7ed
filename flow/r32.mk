# RELEASE 3.2 BENCHES
# Benches of a configuration's copy beyond sign-off's runs, built with the
# options of tb/bench.mk. GRADE selects the copy (GRADE_SRC).
COPY_TB_DIR = build/$(GRADE)/tb

# $(call copy_bench,FOLDER,TOP,RTL FOLDER,BENCH FILES)
define copy_bench
	rm -rf $(1)
	mkdir -p $(1)
	$(SIM_BUILD) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --top-module $(2) -j 2 --Mdir $(1)/obj -o ../$(2) \
	  $(GRADE_SRC)/tb/kit_cells.sv $(3)/*.sv $(3)/models/*.sv $(4) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# COUNTER PRESET
# Revision 3's counter bench (tb/counter_tb.sv of the copy) forces BURSTS_OUT
# just below bit 27 inside u_regs, so it runs on RTL only. It must pass on
# the copy's RTL and fail on a scratch copy whose increment loses bit 27.
COUNTER_DIR = $(COPY_TB_DIR)/counter
COUNTER_BAD := tests/cases/r31_bursts_bit27.sed

.PHONY: counter
counter: $(GRADE_SRC)/.done
	@test -f $(GRADE_SRC)/tb/counter_tb.sv || { echo "counter: $(GRADE_SRC) has no counter bench"; exit 1; }
	$(call copy_bench,$(COUNTER_DIR)/good,counter_tb,$(GRADE_SRC)/rtl,$(GRADE_SRC)/tb/scad_wbe_tb.sv $(GRADE_SRC)/tb/counter_tb.sv)
	rm -rf $(COUNTER_DIR)/rtl
	cp -r $(GRADE_SRC)/rtl $(COUNTER_DIR)/rtl
	sed -i -f $(COUNTER_BAD) $(COUNTER_DIR)/rtl/wbe_regs.sv
	@! cmp -s $(GRADE_SRC)/rtl/wbe_regs.sv $(COUNTER_DIR)/rtl/wbe_regs.sv \
	    || { echo "counter: $(COUNTER_BAD) changed nothing"; exit 1; }
	$(call copy_bench,$(COUNTER_DIR)/bad,counter_tb,$(COUNTER_DIR)/rtl,$(GRADE_SRC)/tb/scad_wbe_tb.sv $(GRADE_SRC)/tb/counter_tb.sv)
	@for build in good bad; do \
	  $(COUNTER_DIR)/$$build/counter_tb +test=regs +cases=$(GRADE_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS) \
	      > $(COUNTER_DIR)/$$build.log 2>&1; \
	  printf '%-5s %s\n' $$build "$$(grep -v '^- ' $(COUNTER_DIR)/$$build.log | tail -n 1)"; \
	done
	@test "$$(grep -v '^- ' $(COUNTER_DIR)/good.log | tail -n 1)" = "BENCH PASS"
	@grep '^BENCH FAIL .*BURSTS_OUT: register 0x14 reads' $(COUNTER_DIR)/bad.log \
	    || { echo "counter: the lost bit 27 was not seen"; exit 1; }

# DIVIDED PORT GATES
# tb/divided_gate_tb.sv of the copy watches u_clocking.divided_ready, whose
# path to the ports constraints/func.sdc bounds rather than times against
# the divided clocks. The power-on run at several power-up states must see
# it rise with both gates closed every time, and the case that holds the
# half enable open must be reported.
DIVIDED_GATE_DIR = $(COPY_TB_DIR)/divided_gate
DIVIDED_GATE_SEEDS := 1 2 3 4 5 6 7 8
DIVIDED_GATE_RUN = +test=power_on+contract +cases=$(GRADE_SRC)/tests/cases +verilator+rand+reset+2

.PHONY: divided-gate
divided-gate: $(GRADE_SRC)/.done
	$(call copy_bench,$(DIVIDED_GATE_DIR),divided_gate_tb,$(GRADE_SRC)/rtl,$(GRADE_SRC)/tb/scad_wbe_tb.sv $(GRADE_SRC)/tb/divided_gate_tb.sv)
	@status=0; \
	for seed in $(DIVIDED_GATE_SEEDS) bad; do \
	  log=$(DIVIDED_GATE_DIR)/run.$$seed.log; \
	  if [ $$seed = bad ]; then extra="+verilator+seed+1 +seed=1 +divided_gate_bad"; \
	  else extra="+verilator+seed+$$seed +seed=$$seed"; fi; \
	  $(DIVIDED_GATE_DIR)/divided_gate_tb $(DIVIDED_GATE_RUN) $$extra +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep '^divided gate: [A-Z]*' $$log | tail -n 1); \
	  printf '%-5s %s\n' $$seed "$$verdict"; \
	  if [ $$seed = bad ]; then \
	    grep -q '^divided gate: FAIL' $$log || { echo "divided-gate: the open half enable was not reported"; status=1; }; \
	  else \
	    grep -q '^divided gate: PASS' $$log && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	        || { echo "divided-gate: seed $$seed failed, see $$log"; status=1; }; \
	  fi; \
	done; \
	exit $$status

# THE MENDS' TESTS ON THE OLD RTL
# The copy's benches on its own RTL with release 3.2's RTL patch taken back.
# Each run with the power_on or a freed_ test must fail on those tests'
# checks, with every other run passing. The bench stops after eight
# failures, before freed_stale in the xlate run, so freed_stale also runs
# alone. The four-state reset run must find a valid output unknown or high
# at the release.
PREMEND_DIR = $(COPY_TB_DIR)/premend
PREMEND_PATCH := eco/r32/01_rtl.patch

.PHONY: premend
premend: $(GRADE_SRC)/.done
	rm -rf $(PREMEND_DIR)
	mkdir -p $(PREMEND_DIR)
	cp -r $(GRADE_SRC)/rtl $(PREMEND_DIR)/rtl
	patch -d $(PREMEND_DIR) -p1 -R -s --no-backup-if-mismatch < $(PREMEND_PATCH)
	$(call copy_bench,$(PREMEND_DIR)/bench,$(BENCH_TOP),$(PREMEND_DIR)/rtl,$(GRADE_SRC)/tb/scad_wbe_tb.sv)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(GRADE_SRC)/design.json > $(PREMEND_DIR)/runs.txt
	@grep -q 'power_on' $(PREMEND_DIR)/runs.txt && grep -q 'freed_fault' $(PREMEND_DIR)/runs.txt \
	    && grep -q 'freed_stale' $(PREMEND_DIR)/runs.txt \
	    || { echo "premend: $(GRADE_SRC)/design.json has no power_on, freed_fault or freed_stale run"; exit 1; }
	@status=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/ *+cases=[^ ]*//; s/^+//; s/ +/,/g'); \
	  log=$(PREMEND_DIR)/run.$$name.log; \
	  $(PREMEND_DIR)/bench/$(BENCH_TOP) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | tail -n 1); \
	  printf '%-56s %s\n' "$$name" "$$verdict"; \
	  case "$$arguments" in \
	    *power_on*) grep -q '^BENCH FAIL .*power-on, .*core_rst_n released with div_rst_n' $$log \
	        || { echo "premend: $$name did not fail on the power-on check"; status=1; } ;; \
	    *freed_*) grep -q '^BENCH FAIL .*after the freed context of rank' $$log \
	        || { echo "premend: $$name did not fail on the freed context's fault"; status=1; } ;; \
	    *) [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
	        || { echo "premend: $$name failed on the old RTL"; status=1; } ;; \
	  esac; \
	done < $(PREMEND_DIR)/runs.txt; \
	log=$(PREMEND_DIR)/run.freed_stale.log; \
	$(PREMEND_DIR)/bench/$(BENCH_TOP) +test=freed_stale +cases=$(GRADE_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	printf '%-56s %s\n' "test=freed_stale" "$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | tail -n 1)"; \
	grep -q '^BENCH FAIL .*is sent again after the stale answer' $$log \
	    || { echo "premend: freed_stale alone did not fail on the stale request sent again"; status=1; }; \
	{ echo $(GRADE_SRC)/tb/reset_tb.sv; echo $(GRADE_SRC)/tb/kit_cells.sv; ls $(PREMEND_DIR)/rtl/*.sv $(PREMEND_DIR)/rtl/models/*.sv; } \
	    > $(PREMEND_DIR)/xsim.f; \
	$(SIM_FOUR_STATE) -f $(PREMEND_DIR)/xsim.f --top reset_tb > $(PREMEND_DIR)/xsim.log 2>&1; \
	xstatus=$$?; \
	printf '%-56s %s\n' "four-state reset" "$$(grep '^XSIM' $(PREMEND_DIR)/xsim.log | tail -n 1)"; \
	[ $$xstatus -ne 0 ] && grep -q '^XSIM FAIL .*after core_rst_n rose with div_rst_n' $(PREMEND_DIR)/xsim.log \
	    || { echo "premend: the four-state reset run did not fail at the release"; status=1; }; \
	test $$status -eq 0 && echo "premend: the old RTL fails the mends' tests alone"
