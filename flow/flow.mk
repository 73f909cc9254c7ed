# LAYOUT
PNR_DIR := build/pnr
PNR_SDC := constraints/func.sdc
PNR_CPUS ?= 4-7
PNR_SETTINGS := flow/settings.tcl flow/common.tcl
OPENROAD ?= openroad

# Each stage runs on its own set of cores and leaves an .odb and a DEF.
PNR_RUN = MODE=func PNR_RESULTS=$(PNR_DIR) PNR_NETLIST=$(SYNTH_NETLIST) PNR_SDC=$(PNR_SDC) \
    taskset -c $(PNR_CPUS) $(PNR_SCRIPT)

define pnr_stage
$(PNR_DIR)/$(1).odb: flow/$(2).tcl $(3) $(PNR_SETTINGS) flow/check_clocks.tcl
	mkdir -p $(PNR_DIR)/logs
	$$(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(SYNTH_NETLIST) $(PNR_SDC)))
$(eval $(call pnr_stage,2_power,power,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_scan_swap,scan_swap,$(PNR_DIR)/2_power.odb))
$(eval $(call pnr_stage,4_global_place,global_place,$(PNR_DIR)/3_scan_swap.odb))
$(eval $(call pnr_stage,5_scan_stitch,scan_stitch,$(PNR_DIR)/4_global_place.odb))
$(eval $(call pnr_stage,6_detail_place,detail_place,$(PNR_DIR)/5_scan_stitch.odb))

$(PNR_DIR)/placed.png: $(PNR_DIR)/6_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/6_detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    taskset -c $(PNR_CPUS) $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

.PHONY: floorplan place check-floorplan check-floorplan-bad
floorplan: $(PNR_DIR)/2_power.odb

place: $(PNR_DIR)/6_detail_place.odb $(PNR_DIR)/placed.png
	cat $(PNR_DIR)/reports/6_timing_summary.rpt

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(PNR_DIR)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/6_detail_place.def \
	    --floorplan-def $(PNR_DIR)/1_floorplan.def --settings flow/settings.tcl

# The same check on a damaged copy of the layout and settings must fail, and
# on every item that the case names.
FLOORPLAN_BAD := tests/cases/floorplan_bad
check-floorplan-bad: $(PNR_DIR)/6_detail_place.odb
	mkdir -p $(PNR_DIR)/bad
	sed -f $(FLOORPLAN_BAD)/layout.sed $(PNR_DIR)/6_detail_place.def > $(PNR_DIR)/bad/placed.def
	sed -f $(FLOORPLAN_BAD)/settings.sed flow/settings.tcl > $(PNR_DIR)/bad/settings.tcl
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/bad/placed.def \
	    --floorplan-def $(PNR_DIR)/1_floorplan.def --settings $(PNR_DIR)/bad/settings.tcl \
	    > $(PNR_DIR)/bad/check.log; \
	    status=$$?; test $$status -eq 1 || { cat $(PNR_DIR)/bad/check.log; echo "exit $$status, expected 1"; exit 1; }
	while read -r key; do \
	    grep -q "^FAIL $$key:" $(PNR_DIR)/bad/check.log || { echo "no failure on $$key"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected.txt
	echo "bad floorplan case failed as expected"
