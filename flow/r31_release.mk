# RELEASE 3.1 SIGN-OFF
# make signoff builds release 1.2's layout, checks its hashes, makes the
# revision 3 netlist and the metal-only stage on it, then runs the project's
# checks on the result and the sign-off command on signoff/scad_wbe_r31.toml.
R31_DIR := build/r31
R31_NAME := 14_metal_eco
R31_FINAL_DB := $(R31_DIR)/$(R31_NAME).odb
R31_CONFIG := signoff/scad_wbe_r31.toml
R31_MODES := func shift capture

# The project's checks read the stage's result through these.
R31_VARS := FINAL_DIR=$(R31_DIR) FINAL_NAME=$(R31_NAME) GDS_FILE=$(R31_DIR)/gds/scad_wbe_r31.gds \
    HANDOFF_DIR=$(R31_DIR)/handoff HANDOFF_NAME=scad_wbe_r31 VIEWS_DIR=views/r31 \
    CLOCK_REPORT_OUT=$(R31_DIR)/reports 'HANDOFF_MODES=$(R31_MODES)' 'CLOCK_REPORT_MODES=$(R31_MODES)' \
    GATE_DIR=$(R31_DIR)/gate GATE_SRC=$(R31_SRC) R21_CHECK_DIR=$(R31_DIR)/checks \
    SPARES_REPORT=$(ECO_DIR)/reports/13_spares.rpt OUTLINE_DIR=$(R31_DIR)/outline \
    PICTURE_NAME=layout_r31
