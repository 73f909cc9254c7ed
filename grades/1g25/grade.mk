# SPEED GRADE 1G25
# Release 1.2's function at 1.25 GHz, with the mends of eco/r32/, in a
# layout of its own in release 1.2's outline and pin plan. Every folder is
# the grade's own.
GRADE_SRC := build/1g25_src
GRADE_PATCHES := $(sort $(wildcard grades/1g25/*.patch))
GRADE_MEND_PATCHES := $(sort $(wildcard eco/r32/*.patch)) $(sort $(wildcard eco/r32/rev2/*.patch))
SYNTH_DIR := build/1g25/synth
SYNTH_RTL := $(GRADE_SRC)/rtl
SYNTH_PREREQUISITE := $(GRADE_SRC)/.done
SYNTH_SDC := constraints/1g25/func.sdc
PNR_DIR := build/1g25/pnr
PNR_SDC := constraints/1g25/func.sdc
SHIFT_SDC := constraints/1g25/shift.sdc
FINAL_DIR := $(PNR_DIR)
FINAL_NAME := 12_eco
GDS_FILE := build/1g25/gds/scad_wbe_1g25.gds
HANDOFF_DIR := build/1g25/handoff
HANDOFF_NAME := scad_wbe_1g25_r32
VIEWS_DIR := views/1g25_r32
SPARES_REPORT := $(PNR_DIR)/reports/spares.rpt
GATE_DIR := build/1g25/gate
GATE_SRC := $(GRADE_SRC)
EQUIV_DIR := build/1g25/eqcheck
CLOCK_DIR := build/1g25/clocks
R21_CHECK_DIR := build/1g25/checks
R21_CONFIG := signoff/scad_wbe_1g25_r32.toml

# LAYOUT
# The grade's settings follow the base settings in every stage, and the
# floorplan takes its die and pins from release 1.2's committed abstract.
GRADE_SETTINGS := grades/1g25/settings.tcl
OUTLINE_DIR := build/1g25/outline
GRADE_OUTLINE := $(OUTLINE_DIR)/outline.tcl $(OUTLINE_DIR)/pins.tcl
GRADE_ENV := GRADE=1g25 PNR_GRADE_SETTINGS=$(GRADE_SETTINGS) PNR_OUTLINE=$(OUTLINE_DIR)/outline.tcl \
    PNR_PIN_PLAN=$(OUTLINE_DIR)/pins.tcl
GRADE_INPUTS := $(GRADE_SETTINGS) $(GRADE_OUTLINE)

# SIGN-OFF
GRADE_CONFIG := signoff/scad_wbe_1g25_r32.toml
GRADE_SIGNOFF_OUT := build/signoff/scad_wbe_1g25_r32
GRADE_FIRST_CHECKS := check-released check-released-bad
GRADE_LOG_DIR := build/1g25/logs
GRADE_LAST_CHECKS := spare-report spare-report-bad early-bad divided-gate premend

# CHECKS
# The grade's layout is no ECO, so its added cells are sorted against its
# own synthesized netlist.
CELL_CLASSES_SYNTH := --synth $(SYNTH_DIR)/scad_wbe.v
PICTURE_NAME := layout_1g25_r32

# The outline is release 1.2's, so the floorplan check reports the start
# utilization and check-outline judges the outline.
FLOORPLAN_CHECK_ARGS := --fixed-outline
HANDOFF_MODES := func shift capture
CLOCK_REPORT_MODES := func shift capture
