# COMPACT DERIVATIVE
# Release 1.2's function at 1.125 GHz, the netlist of release 1.2's patched
# copy, laid out anew in a die 15% smaller than the base grade's, with a
# macro plan and pin regions of its own. It keeps the base grade's
# constraints, so only its folders, settings and pin plan are its own.
SDC_GRADE := base
SYNTH_DIR := build/compact/synth
SYNTH_RTL := build/eco_src/rtl
SYNTH_PREREQUISITE := build/eco_src/.done
SYNTH_SDC := constraints/func.sdc
PNR_DIR := build/compact/pnr
FINAL_DIR := $(PNR_DIR)
FINAL_NAME := 12_eco
GDS_FILE := build/compact/gds/scad_wbe_compact.gds
HANDOFF_DIR := build/compact/handoff
HANDOFF_NAME := scad_wbe_compact
VIEWS_DIR := views/compact
SPARES_REPORT := $(PNR_DIR)/reports/spares.rpt
GATE_DIR := build/compact/gate
GATE_SRC := build/eco_src
EQUIV_DIR := build/compact/eqcheck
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
GRADE_CONFIG := signoff/scad_wbe_compact.toml
GRADE_SIGNOFF_OUT := build/signoff/scad_wbe_compact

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
PICTURE_NAME := layout_compact
