# PORT CLOCKS
# Mean clock arrival at the port registers of each interface against the
# reference that sign-off's port budgets count from, at every corner of a
# sign-off run. The router lists the registers behind and ahead of the
# ports, and the arrivals come from the run's timing tables.
PORT_CLOCKS_CONFIG ?= $(R21_CONFIG)
PORT_CLOCKS_SIGNOFF ?= build/signoff/$(basename $(notdir $(PORT_CLOCKS_CONFIG)))
PORT_CLOCKS_OUT = $(dir $(FINAL_DB))reports
PORT_CLOCKS = python3 scripts/port_clocks.py --signoff $(1) --config $(PORT_CLOCKS_CONFIG) --db $(FINAL_DB) \
    --out $(2) -- env GRADE=$(SDC_GRADE) PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(SHIFT_SDC) \
    PNR_RESULTS=$(PORT_CLOCKS_OUT) taskset -c $(PNR_CPUS) $(PNR_SCRIPT)

# A timing table without its reference lines must stop the report. The
# copy's other tables are links to the run's own.
PORT_CLOCKS_BAD_CASE := tests/cases/port_clocks_no_reference.sed
PORT_CLOCKS_BAD_TABLE := timing/func/SS/sta.tsv
PORT_CLOCKS_BAD_DIR = $(PORT_CLOCKS_OUT)/port_clocks_bad

.PHONY: port-clocks port-clocks-bad
port-clocks: $(FINAL_DB)
	$(call PORT_CLOCKS,$(PORT_CLOCKS_SIGNOFF),$(PORT_CLOCKS_OUT)/port_clocks.rpt)

port-clocks-bad:
	test -s $(PORT_CLOCKS_SIGNOFF)/$(PORT_CLOCKS_BAD_TABLE)
	rm -rf $(PORT_CLOCKS_BAD_DIR)
	@for table in $(PORT_CLOCKS_SIGNOFF)/timing/*/*/sta.tsv; do \
	  copy=$(PORT_CLOCKS_BAD_DIR)/$${table#$(PORT_CLOCKS_SIGNOFF)/}; \
	  mkdir -p $$(dirname $$copy) && ln -s $$(readlink -f $$table) $$copy || exit 1; \
	done
	rm $(PORT_CLOCKS_BAD_DIR)/$(PORT_CLOCKS_BAD_TABLE)
	sed -f $(PORT_CLOCKS_BAD_CASE) $(PORT_CLOCKS_SIGNOFF)/$(PORT_CLOCKS_BAD_TABLE) \
	    > $(PORT_CLOCKS_BAD_DIR)/$(PORT_CLOCKS_BAD_TABLE)
	@if cmp -s $(PORT_CLOCKS_SIGNOFF)/$(PORT_CLOCKS_BAD_TABLE) $(PORT_CLOCKS_BAD_DIR)/$(PORT_CLOCKS_BAD_TABLE); then \
	  echo "port clocks bad case: the case changes nothing"; exit 1; \
	fi
	@if $(call PORT_CLOCKS,$(PORT_CLOCKS_BAD_DIR),$(PORT_CLOCKS_BAD_DIR)/port_clocks.rpt) \
	    > $(PORT_CLOCKS_BAD_DIR)/port_clocks.out 2>&1; then \
	  echo "port clocks bad case: a table without reference lines passed"; exit 1; \
	fi
	@grep -qF 'port clocks: no reference line for core_clk in $(PORT_CLOCKS_BAD_DIR)/$(PORT_CLOCKS_BAD_TABLE)' \
	    $(PORT_CLOCKS_BAD_DIR)/port_clocks.out \
	    || { cat $(PORT_CLOCKS_BAD_DIR)/port_clocks.out; echo "port clocks bad case: failed for another reason"; exit 1; }
	@echo "port clocks bad case: stopped, $$(sed -n 's/^port clocks: //p' $(PORT_CLOCKS_BAD_DIR)/port_clocks.out)"
