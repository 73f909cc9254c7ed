# BASE GRADE, RELEASE 3.2
# Revision 3 of the base grade with the reset and translation mends of
# eco/r32/, laid out anew by the regular flow in release 1.2's outline and
# pin plan at the base grade's constraints. Every folder is its own.
SDC_GRADE := base
GRADE_SRC := build/r32_src
GRADE_PATCHES := $(sort $(wildcard eco/r31/*.patch))
GRADE_MEND_PATCHES := $(sort $(wildcard eco/r32/*.patch)) $(sort $(wildcard eco/r32/rev3/*.patch))
SYNTH_DIR := build/r32/synth
SYNTH_RTL := $(GRADE_SRC)/rtl
SYNTH_PREREQUISITE := $(GRADE_SRC)/.done
SYNTH_SDC := constraints/func.sdc
PNR_DIR := build/r32/pnr
FINAL_DIR := $(PNR_DIR)
FINAL_NAME := 12_eco
GDS_FILE := build/r32/gds/scad_wbe_r32.gds
HANDOFF_DIR := build/r32/handoff
HANDOFF_NAME := scad_wbe_r32
VIEWS_DIR := views/r32
SPARES_REPORT := $(PNR_DIR)/reports/spares.rpt
GATE_DIR := build/r32/gate
GATE_SRC := $(GRADE_SRC)
EQUIV_DIR := build/r32/eqcheck
CLOCK_DIR := build/r32/clocks
R21_CHECK_DIR := build/r32/checks
R21_CONFIG := signoff/scad_wbe_r32.toml

# LAYOUT
# The base settings with spare cells, and release 1.2's die and pins from
# its committed abstract.
GRADE_SETTINGS := grades/r32/settings.tcl
OUTLINE_DIR := build/r32/outline
GRADE_OUTLINE := $(OUTLINE_DIR)/outline.tcl $(OUTLINE_DIR)/pins.tcl
GRADE_ENV := GRADE=base PNR_GRADE_SETTINGS=$(GRADE_SETTINGS) PNR_OUTLINE=$(OUTLINE_DIR)/outline.tcl \
    PNR_PIN_PLAN=$(OUTLINE_DIR)/pins.tcl
GRADE_INPUTS := $(GRADE_SETTINGS) $(GRADE_OUTLINE)

# SIGN-OFF
GRADE_CONFIG := signoff/scad_wbe_r32.toml
GRADE_SIGNOFF_OUT := build/signoff/scad_wbe_r32
GRADE_FIRST_CHECKS := check-released check-released-bad
GRADE_LOG_DIR := build/r32/logs
GRADE_LAST_CHECKS := spare-report spare-report-bad early-bad counter divided-gate premend

# CHECKS
CELL_CLASSES_SYNTH := --synth $(SYNTH_DIR)/scad_wbe.v
PICTURE_NAME := layout_r32
FLOORPLAN_CHECK_ARGS := --fixed-outline
HANDOFF_MODES := func shift capture
CLOCK_REPORT_MODES := func shift capture
