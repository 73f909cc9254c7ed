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
