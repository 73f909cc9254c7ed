# LAYOUT
PNR_DIR ?= build/pnr
PNR_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
PNR_CPUS ?= 4-7
PNR_SETTINGS := flow/settings.tcl flow/common.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

# Each stage runs on its own set of cores and leaves an .odb and a DEF.
PNR_RUN = $(GRADE_ENV) MODE=func PNR_RESULTS=$(PNR_DIR) PNR_NETLIST=$(SYNTH_NETLIST) PNR_SDC=$(PNR_SDC) \
    PNR_SHIFT_SDC=$(SHIFT_SDC) taskset -c $(PNR_CPUS) $(PNR_SCRIPT)

# SHARED STAGE INPUTS
# The kit is keyed by its path alone, and PNR_CPUS not at all, because the
# cores do not change the result. Only the stages after the tree read
# CAPTURE_REPAIR_SDC, so only their keys take its path and its file.
FLOW_INPUTS := flow/guards.tcl flow/check_clocks.tcl $(GRADE_TABLE) $(PNR_HOOKS) tools/tools.mk $(SDC_HELPER) $(GRADE_INPUTS)
FLOW_TEXTS = 'TOOL_THREADS=$(TOOL_THREADS)' 'PLATFORM_DIR=$(PLATFORM_DIR)' \
    $(if $(and $(CAPTURE_REPAIR_SDC),$(filter $(ROUTE_DIR)/8_clock_repair.key $(ROUTE_DIR)/9_global_route.key \
    $(ROUTE_DIR)/10_detail_route.key $(ROUTE_DIR)/11_final.key $(ROUTE_DIR)/12_eco.key,$@)), \
    --input $(CAPTURE_REPAIR_SDC) --text 'CAPTURE_REPAIR_SDC=$(CAPTURE_REPAIR_SDC)')

# A stage's key is made after the stage before it, and hashes that stage's
# database as one of its inputs. A stage that fails removes its key, so that
# it runs again even where it had saved its database before it stopped.
define pnr_stage
$(PNR_DIR)/$(1).key: FORCE $(3)
	@$$(STAGE_KEY) $$@ --input flow/$(2).tcl $(3) $(4) $$(PNR_SETTINGS) $$(PNR_SDC) $$(FLOW_INPUTS) \
	    --text $$(FLOW_TEXTS)

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).key
	mkdir -p $(PNR_DIR)/logs
	$$(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || { rm -f $$<; tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(SYNTH_NETLIST),$(SHIFT_SDC)))
$(eval $(call pnr_stage,2_power,power,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_scan_swap,scan_swap,$(PNR_DIR)/2_power.odb))
$(eval $(call pnr_stage,4_global_place,global_place,$(PNR_DIR)/3_scan_swap.odb))
$(eval $(call pnr_stage,5_scan_stitch,scan_stitch,$(PNR_DIR)/4_global_place.odb))
$(eval $(call pnr_stage,6_detail_place,detail_place,$(PNR_DIR)/5_scan_stitch.odb))

$(PNR_DIR)/placed.png.key: FORCE $(PNR_DIR)/6_detail_place.odb
	@$(STAGE_KEY) $@ --input flow/picture.tcl $(PNR_DIR)/6_detail_place.def --text 'PLATFORM_DIR=$(PLATFORM_DIR)'

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.png.key
	PICTURE_DEF=$(PNR_DIR)/6_detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    taskset -c $(PNR_CPUS) $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { rm -f $<; tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }

.PHONY: floorplan place check-floorplan check-floorplan-bad
floorplan: $(PNR_DIR)/2_power.odb

place: $(PNR_DIR)/6_detail_place.odb $(PNR_DIR)/placed.png
	cat $(PNR_DIR)/reports/6_timing_summary.rpt

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(PNR_DIR)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/6_detail_place.def \
	    --floorplan-def $(PNR_DIR)/1_floorplan.def --settings flow/settings.tcl $(FLOORPLAN_CHECK_ARGS)

# The same check on a damaged copy of the layout and settings must fail, and
# on every item that the case names.
FLOORPLAN_BAD ?= tests/cases/floorplan_bad
check-floorplan-bad: $(PNR_DIR)/6_detail_place.odb
	mkdir -p $(PNR_DIR)/bad
	sed -f $(FLOORPLAN_BAD)/layout.sed $(PNR_DIR)/6_detail_place.def > $(PNR_DIR)/bad/placed.def
	sed -f $(FLOORPLAN_BAD)/settings.sed flow/settings.tcl > $(PNR_DIR)/bad/settings.tcl
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/bad/placed.def \
	    --floorplan-def $(PNR_DIR)/1_floorplan.def --settings $(PNR_DIR)/bad/settings.tcl $(FLOORPLAN_CHECK_ARGS) \
	    > $(PNR_DIR)/bad/check.log; \
	    status=$$?; test $$status -eq 1 || { cat $(PNR_DIR)/bad/check.log; echo "exit $$status, expected 1"; exit 1; }
	while read -r key; do \
	    grep -q "^FAIL $$key:" $(PNR_DIR)/bad/check.log || { echo "no failure on $$key"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected.txt
	echo "bad floorplan case failed as expected"

# CLOCK TREE AND ROUTING
# ROUTE_DIR and PLACED_DB may point elsewhere to route a copy of a placed
# layout while the placement stages run again.
ROUTE_DIR ?= $(PNR_DIR)
PLACED_DB ?= $(PNR_DIR)/6_detail_place.odb
ROUTE_SETTINGS := flow/corners.tcl flow/settings.tcl $(PNR_SDC) $(SHIFT_SDC)

# CAPTURE_REPAIR_SDC names a capture SDC that the repairs after the tree
# time as a third mode. Empty, the stages time func and shift alone.
CAPTURE_REPAIR_SDC ?=
ROUTE_RUN = $(GRADE_ENV) PNR_RESULTS=$(ROUTE_DIR) PNR_PLACED=$(PLACED_DB) PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(SHIFT_SDC) \
    PNR_CAPTURE_SDC=$(CAPTURE_REPAIR_SDC) taskset -c $(PNR_CPUS) $(PNR_SCRIPT)

define route_stage
$(ROUTE_DIR)/$(1).key: FORCE $(3)
	@$$(STAGE_KEY) $$@ --input flow/$(2).tcl $(3) $(4) $$(ROUTE_SETTINGS) $$(FLOW_INPUTS) \
	    --text $$(FLOW_TEXTS) $(5)

$(ROUTE_DIR)/$(1).odb: $(ROUTE_DIR)/$(1).key
	mkdir -p $(ROUTE_DIR)/logs
	$$(ROUTE_RUN) flow/$(2).tcl > $(ROUTE_DIR)/logs/$(1).log 2>&1 || { rm -f $$<; tail -n 30 $(ROUTE_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call route_stage,7_clock_tree,clock_tree,$(PLACED_DB)))
$(eval $(call route_stage,8_clock_repair,clock_repair,$(ROUTE_DIR)/7_clock_tree.odb,flow/scan_order.tcl flow/spares.tcl))
$(eval $(call route_stage,9_global_route,global_route,$(ROUTE_DIR)/8_clock_repair.odb))
$(eval $(call route_stage,10_detail_route,detail_route,$(ROUTE_DIR)/9_global_route.odb,$(ROUTE_DIR)/9_global_route.guide))
$(eval $(call route_stage,11_final,final,$(ROUTE_DIR)/10_detail_route.odb))

# The ECO reads the final stage's extraction, or sign-off's SS.spef of
# 11_final from the folder that ECO_PARASITICS names.
ECO_PARASITICS ?=
ECO_SPEFS := $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef,$(ROUTE_DIR)/11_final.spef)
$(ROUTE_DIR)/12_eco.odb: export ECO_PARASITICS := $(ECO_PARASITICS)
$(eval $(call route_stage,12_eco,eco,$(ROUTE_DIR)/11_final.odb,$(ECO_SPEFS),'ECO_PARASITICS=$(ECO_PARASITICS)'))

# FINAL LAYOUT
# Release 1.1 is the functional ECO on release 1.0's routed database
# (flow/func_eco.mk), so the GDS, the picture and the checks read its result.
FINAL_DIR ?= build/eco
FINAL_NAME ?= 13_func_eco
FINAL_DB := $(FINAL_DIR)/$(FINAL_NAME).odb

# GDS
# The kit has no layout of the fakeram macros, so they stay empty cells.
GDS_FILE ?= build/gds/scad_wbe.gds
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MERGE = $(PYTHON_EXE) scripts/merge_gds.py --top scad_wbe --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram.*'

$(GDS_FILE).key: FORCE $(FINAL_DB)
	@$(STAGE_KEY) $@ --input scripts/merge_gds.py $(FINAL_DIR)/$(FINAL_NAME).def --text "command=$(GDS_MERGE)"

$(GDS_FILE): $(GDS_FILE).key
	mkdir -p $(dir $@) $(FINAL_DIR)/logs
	$(GDS_MERGE) --def $(FINAL_DIR)/$(FINAL_NAME).def --out $@ \
	    > $(FINAL_DIR)/logs/gds.log 2>&1 || { rm -f $<; tail -n 20 $(FINAL_DIR)/logs/gds.log; exit 1; }
	tail -n 1 $(FINAL_DIR)/logs/gds.log

$(FINAL_DIR)/routed.png.key: FORCE $(FINAL_DB)
	@$(STAGE_KEY) $@ --input flow/picture.tcl $(FINAL_DIR)/$(FINAL_NAME).def --text 'PLATFORM_DIR=$(PLATFORM_DIR)'

$(FINAL_DIR)/routed.png: $(FINAL_DIR)/routed.png.key
	PICTURE_DEF=$(FINAL_DIR)/$(FINAL_NAME).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    taskset -c $(PNR_CPUS) $(OPENROAD) -exit flow/picture.tcl > $(FINAL_DIR)/logs/routed_picture.log 2>&1 \
	    || { rm -f $<; tail -n 20 $(FINAL_DIR)/logs/routed_picture.log; exit 1; }

# CLOCK REPORT
# Insertion delay, skew and SLVT share of a layout in each mode at SS and FF.
# The SDC of each mode is the hand-off's (mode_sdc in flow/handoff.mk).
CLOCK_REPORT_DB ?= $(FINAL_DB)
CLOCK_REPORT_OUT ?= $(dir $(CLOCK_REPORT_DB))reports
CLOCK_REPORT_MODES ?= func shift
CLOCK_REPORT = python3 scripts/clock_report.py --db $(CLOCK_REPORT_DB) \
    --out $(CLOCK_REPORT_OUT)/$(1).rpt $(2) -- taskset -c $(PNR_CPUS) $(PNR_SCRIPT)

# The late root case delays core_clk at its port, which must break the
# insertion delay target and stop the report.
CLOCK_REPORT_BAD := tests/cases/clock_report_late_root.sdc

.PHONY: route clock-report clock-report-bad
route: $(ROUTE_DIR)/12_eco.odb
	cat $(ROUTE_DIR)/reports/12_timing_summary.rpt

clock-report: $(CLOCK_REPORT_DB)
	$(call CLOCK_REPORT,clock_report,$(foreach mode,$(CLOCK_REPORT_MODES),--sdc $(mode)=$(call mode_sdc,$(mode))))

clock-report-bad: $(CLOCK_REPORT_DB)
	mkdir -p $(CLOCK_REPORT_OUT)
	if $(call CLOCK_REPORT,clock_report_bad,--sdc func=$(CLOCK_REPORT_BAD) --corner SS) \
	    > $(CLOCK_REPORT_OUT)/clock_report_bad.out; then \
	  echo "late root case passed the clock report"; exit 1; \
	fi
	grep -q 'core insertion max (ps) .* FAIL' $(CLOCK_REPORT_OUT)/clock_report_bad.rpt \
	    || { echo "late root case failed for another reason"; exit 1; }
	echo "late root case failed as expected"

# CELL CLASSES
# The cells that layout added to the synthesized netlist, by class, with each
# hold buffer sorted by the worst hold path through it. Without an extraction
# the placement estimates serve, as for a database before routing.
CELL_CLASSES_DB ?= $(FINAL_DB)
CELL_CLASSES_SPEF ?= $(FINAL_DIR)/$(FINAL_NAME).spef
CELL_CLASSES_BAD := tests/cases/cell_classes_unknown.log

.PHONY: cell-classes cell-classes-bad
# The final layout is the ECO on release 1.0, so its cells are sorted against
# the start's netlist, and the new netlist names the added registers.
CELL_CLASSES_SYNTH ?= --synth $(START_SYNTH) --eco-synth $(NEW_SYNTH)

cell-classes: $(CELL_CLASSES_DB)
	python3 scripts/cell_classes.py --db $(CELL_CLASSES_DB) --spef "$(CELL_CLASSES_SPEF)" \
	    $(CELL_CLASSES_SYNTH) \
	    --out $(dir $(CELL_CLASSES_DB))reports/cell_classes.rpt \
	    -- env GRADE=$(SDC_GRADE) PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(SHIFT_SDC) taskset -c $(PNR_CPUS) $(PNR_SCRIPT)

# A session log with a cell that no class takes must stop the report.
cell-classes-bad: $(SYNTH_NETLIST)
	mkdir -p $(PNR_DIR)/bad
	if python3 scripts/cell_classes.py --log $(CELL_CLASSES_BAD) --synth $(SYNTH_NETLIST) \
	    --out $(PNR_DIR)/bad/cell_classes.rpt > $(PNR_DIR)/bad/cell_classes.out; then \
	  echo "unknown cell was given a class"; exit 1; \
	fi
	grep -q 'no class for added cell spare_gate_3' $(PNR_DIR)/bad/cell_classes.out \
	    || { cat $(PNR_DIR)/bad/cell_classes.out; echo "failed for another reason"; exit 1; }
	echo "unknown cell case failed as expected"
