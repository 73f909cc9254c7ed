# COMPACT DERIVATIVE
# Release 1.2's function at 1.125 GHz with the mends of eco/r32/, laid out
# in a die 15% smaller than the base grade's, with a macro plan and pin
# regions of its own. It keeps the base grade's constraints, so only its
# sources, folders, settings and pin plan are its own.
SDC_GRADE := base
GRADE_SRC := build/compact_src
GRADE_PATCHES :=
GRADE_MEND_PATCHES := $(sort $(wildcard eco/r32/*.patch)) $(sort $(wildcard eco/r32/rev2/*.patch))
SYNTH_DIR := build/compact/synth
SYNTH_RTL := $(GRADE_SRC)/rtl
SYNTH_PREREQUISITE := $(GRADE_SRC)/.done
SYNTH_SDC := constraints/func.sdc
PNR_DIR := build/compact/pnr
FINAL_DIR := $(PNR_DIR)
FINAL_NAME := 12_eco
GDS_FILE := build/compact/gds/scad_wbe_compact.gds
HANDOFF_DIR := build/compact/handoff
HANDOFF_NAME := scad_wbe_compact_r32
VIEWS_DIR := views/compact_r32
SPARES_REPORT := $(PNR_DIR)/reports/spares.rpt
GATE_DIR := build/compact/gate
GATE_SRC := $(GRADE_SRC)
EQUIV_DIR := build/compact/equiv
CLOCK_DIR := build/compact/clocks

# LAYOUT
# The derivative's settings follow the base settings in every stage. Its
# pins are release 1.2's, mapped edge by edge onto the regions that its
# settings give (scripts/remap_pins.py).
GRADE_SETTINGS := grades/compact/settings.tcl
OUTLINE_DIR := build/compact/outline
COMPACT_PIN_DIR := build/compact/pins
COMPACT_PINS := $(COMPACT_PIN_DIR)/pins.tcl
GRADE_OUTLINE := $(COMPACT_PINS)
GRADE_ENV := GRADE=base PNR_GRADE_SETTINGS=$(GRADE_SETTINGS) PNR_PIN_PLAN=$(COMPACT_PINS)
GRADE_INPUTS := $(GRADE_SETTINGS) $(GRADE_OUTLINE)

$(COMPACT_PINS): views/scad_wbe.lef scripts/remap_pins.py scripts/lef_pins.py flow/settings.tcl $(GRADE_SETTINGS) | build-root
	mkdir -p $(COMPACT_PIN_DIR)
	python3 scripts/remap_pins.py --lef views/scad_wbe.lef \
	    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    --settings flow/settings.tcl --settings $(GRADE_SETTINGS) \
	    --outline $(COMPACT_PIN_DIR)/outline.tcl --pins $@ --map $(COMPACT_PIN_DIR)/pin_map.json

# SIGN-OFF
GRADE_CONFIG := signoff/scad_wbe_compact_r32.toml
GRADE_SIGNOFF_OUT := build/signoff/scad_wbe_compact_r32
R21_CONFIG := $(GRADE_CONFIG)

# CHECKS
# The floorplan check holds the layout to the derivative's outline and macro
# plan, and its bad case moves the completion macro off the translation's
# pin edge.
FLOORPLAN_CHECK_ARGS := --grade-settings grades/compact/settings.tcl
FLOORPLAN_BAD := tests/cases/floorplan_compact_bad
# PIN CHECK
# The derivative keeps release 1.2's signal pins, each on its edge, in its
# order and on its layer, inside the regions and pitch floors of its settings.
# CI has only the placed layout, so it names that DEF in PINS_LAYOUT.
PINS_REFERENCE := views/scad_wbe.lef
PINS_LAYOUT ?= $(HANDOFF_DIR)/$(HANDOFF_NAME).lef
PINS_CHECK_DIR := build/compact/pins_check
PINS_ARGS = --reference $(PINS_REFERENCE) \
    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    --settings flow/settings.tcl --settings $(GRADE_SETTINGS) \
    $(MACROS:%=--macro-lef $(FLOW_HOME)/platforms/asap7/lef/%.lef)

.PHONY: check-pins check-pins-bad
check-pins: $(PINS_LAYOUT)
	python3 scripts/check_pins.py $(PINS_ARGS) --layout $(PINS_LAYOUT)

# Each case changes a copy of the layout and must fail the check on exactly
# the item given: the case name, then the item.
define PINS_CASE
	sed -f tests/cases/pins_$(1).sed $(PINS_LAYOUT) > $(PINS_CHECK_DIR)/$(1)$(suffix $(PINS_LAYOUT))
	if cmp -s $(PINS_LAYOUT) $(PINS_CHECK_DIR)/$(1)$(suffix $(PINS_LAYOUT)); then \
	  echo "pins_$(1): the case changes nothing"; exit 1; fi
	python3 scripts/check_pins.py $(PINS_ARGS) --layout $(PINS_CHECK_DIR)/$(1)$(suffix $(PINS_LAYOUT)) \
	    > $(PINS_CHECK_DIR)/$(1).log; \
	    status=$$?; test $$status -eq 1 || { cat $(PINS_CHECK_DIR)/$(1).log; echo "pins_$(1): exit $$status, expected 1"; exit 1; }
	test "$$(grep -c '^FAIL' $(PINS_CHECK_DIR)/$(1).log)" -eq 1 && grep -q '^FAIL $(2):' $(PINS_CHECK_DIR)/$(1).log \
	    || { grep '^FAIL' $(PINS_CHECK_DIR)/$(1).log; echo "pins_$(1): expected one failure, on $(2)"; exit 1; }
	grep '^FAIL' $(PINS_CHECK_DIR)/$(1).log
	echo "pins_$(1) failed as expected"
endef

check-pins-bad: $(PINS_LAYOUT) | build-root
	mkdir -p $(PINS_CHECK_DIR)
	$(call PINS_CASE,swapped_neighbours,order east)
	$(call PINS_CASE,other_edge,edge axi)
	$(call PINS_CASE,other_layer,layer dsc)

CELL_CLASSES_SYNTH := --synth $(SYNTH_DIR)/scad_wbe.v
PICTURE_NAME := layout_compact_r32

# SPARE COMPARISON
# A reference with one clock's spare flops raised above the layout's must
# fail the comparison on that clock alone, and an empty reference must stop
# the report.
SPARE_MORE_CASE := tests/cases/spare_compare_more.sed
SPARE_MORE_ITEM := clock core_clk

.PHONY: spare-compare-bad
spare-compare-bad:
	@test -n "$(SPARE_COMPARE)" || { echo "spare-compare-bad: this grade sets no SPARE_COMPARE"; exit 1; }
	mkdir -p $(SPARE_BAD_DIR)
	sed -f $(SPARE_MORE_CASE) $(SPARE_COMPARE) > $(SPARE_BAD_DIR)/spare_compare_more.tsv
	@if cmp -s $(SPARE_COMPARE) $(SPARE_BAD_DIR)/spare_compare_more.tsv; then \
	  echo "spare_compare_more: the case changes nothing"; exit 1; fi
	: > $(SPARE_BAD_DIR)/spare_compare_empty.tsv
	@for name in spare_compare_more spare_compare_empty; do \
	  $(SPARE_REPORT) --netlist $(SPARE_NETLIST) --out $(SPARE_BAD_DIR)/$$name.rpt \
	      --compare $(SPARE_BAD_DIR)/$$name.tsv > $(SPARE_BAD_DIR)/$$name.log 2>&1; \
	  echo $$? > $(SPARE_BAD_DIR)/$$name.status; \
	done
	@log=$(SPARE_BAD_DIR)/spare_compare_more.log; \
	[ $$(cat $(SPARE_BAD_DIR)/spare_compare_more.status) = 1 ] \
	    || { echo "spare_compare_more: exit $$(cat $(SPARE_BAD_DIR)/spare_compare_more.status), expected 1"; tail -n 5 $$log; exit 1; }; \
	grep -qE '^spare report: FAIL, fewer spares than [^ ]+: $(SPARE_MORE_ITEM) [0-9]+ of [0-9]+$$' $$log \
	    || { echo "spare_compare_more: did not fail on $(SPARE_MORE_ITEM) alone"; tail -n 5 $$log; exit 1; }; \
	echo "spare_compare_more: rejected, $$(sed -n 's/^spare report: FAIL, //p' $$log)"
	@log=$(SPARE_BAD_DIR)/spare_compare_empty.log; \
	[ $$(cat $(SPARE_BAD_DIR)/spare_compare_empty.status) = 1 ] && grep -q '^spare report: FAIL, ' $$log \
	    || { echo "spare_compare_empty: accepted or stopped without a message"; tail -n 5 $$log; exit 1; }; \
	echo "spare_compare_empty: rejected, $$(sed -n 's/^spare report: FAIL, //p' $$log)"

# SPARES
# The spare report holds the derivative's spares to release 1.2's by cell
# type and clock; grades/compact/release_1_2_spares.tsv is release 1.2's
# summary, written by scripts/spare_report.py (its first line gives the
# command).
SPARE_COMPARE := grades/compact/release_1_2_spares.tsv
R21_CHECK_DIR := build/compact/checks

# HAND-OFF AND CLOCK REPORT
# Every view and the clock report take the three modes.
HANDOFF_MODES := func shift capture
CLOCK_REPORT_MODES := func shift capture

# SIGN-OFF
# The project's checks on the derivative's netlist and layout, then the
# sign-off command on its configuration, then the table of port register
# clocks from the sign-off report. The outline check, which holds grade
# 1g25 to release 1.2's outline and pins, does not apply: the pin check
# takes its place.
COMPACT_CHECKS := check-released check-released-bad check-clocks-bad check-floorplan check-floorplan-bad equiv-final clock-report clock-report-bad \
    scan-shift scan-shift-bad xsim xsim-bad cell-classes cell-classes-bad handoff handoff-bad \
    check-pins check-pins-bad spare-report spare-report-bad spare-compare-bad early-bad divided-gate premend
COMPACT_LOG_DIR := build/compact/logs

.PHONY: compact-signoff
compact-signoff: build-root
	$(MAKE) GRADE=compact $(GDS_FILE) $(FINAL_DIR)/routed.png
	$(call signoff_run,$(COMPACT_CHECKS),$(COMPACT_LOG_DIR),$(GRADE_CONFIG),$(GRADE_SIGNOFF_OUT),)
	$(MAKE) GRADE=compact port-clocks port-clocks-bad

# PORT CLOCKS AND PIN ACCESS
# The port register table reads the derivative's own sign-off run. The
# edge access report routes a copy of the global route for one iteration
# and counts the router's violations along each die edge.
PORT_CLOCKS_CONFIG := $(GRADE_CONFIG)

.PHONY: edge-access
edge-access: $(PNR_DIR)/9_global_route.odb
	mkdir -p $(PNR_DIR)/reports
	EDGE_DB=$(PNR_DIR)/9_global_route.odb EDGE_GUIDES=$(PNR_DIR)/9_global_route.guide \
	    EDGE_REPORT=$(PNR_DIR)/reports/edge_access.rpt $(GRADE_ENV) PNR_RESULTS=$(PNR_DIR) \
	    taskset -c $(PNR_CPUS) $(PNR_SCRIPT) flow/edge_access.tcl > $(PNR_DIR)/logs/edge_access.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/edge_access.log; exit 1; }
	grep ' all ' $(PNR_DIR)/reports/edge_access.rpt

.PHONY: route-map
route-map: $(PNR_DIR)/9_global_route.odb
	python3 scripts/route_map.py --def $(PNR_DIR)/9_global_route.def --guides $(PNR_DIR)/9_global_route.guide \
	    --out $(PNR_DIR)/reports/9_route_map.rpt --png $(PNR_DIR)/reports/9_route_map.png

