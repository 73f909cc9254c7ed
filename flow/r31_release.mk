# RELEASE 3.1 SIGN-OFF
# make signoff-3.1 builds release 1.2's layout, checks its hashes, makes the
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

# EXTRACTION AND TIMING OF THE STAGE
# The router's extraction of the final layout, for the hand-off views and the
# checks that read one, and the slack through every used spare cell.
R31_CELLS = $(shell python3 -c 'import json,sys; print(" ".join(sorted({e["inst"] for e in json.load(open(sys.argv[1]))["map"]})))' $(METAL_ECO_EDITS))

$(R31_DIR)/$(R31_NAME).spef.key: FORCE $(R31_FINAL_DB)
	@$(STAGE_KEY) $@ --input flow/metal_eco_timing.tcl flow/corners.tcl flow/settings.tcl $(R31_FINAL_DB) \
	    constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(METAL_ECO_EDITS)

$(R31_DIR)/$(R31_NAME).spef: $(R31_DIR)/$(R31_NAME).spef.key
	mkdir -p $(R31_DIR)/logs
	PNR_RESULTS=$(R31_DIR) PNR_CAPTURE_SDC=constraints/capture.sdc METAL_ECO_CELLS='$(R31_CELLS)' \
	    taskset -c $(PNR_CPUS) $(PNR_SCRIPT) flow/metal_eco_timing.tcl > $(R31_DIR)/logs/14_timing.log 2>&1 \
	    || { rm -f $<; tail -n 20 $(R31_DIR)/logs/14_timing.log; exit 1; }
	cat $(R31_DIR)/reports/14_timing_summary.rpt

.PHONY: r31-timing
r31-timing: $(R31_DIR)/$(R31_NAME).spef

# EQUIVALENCE OF THE FINAL NETLIST
# The metal-only layout's netlist is proven equal to revision 3's synthesized
# netlist, and that netlist to revision 3's RTL. The checker's direct run of
# the layout netlist against the RTL ended undecided (runs/022), since
# release 1.0's register names of the layout and the names that the
# resynthesis hints give do not meet; the two proofs together stand for it.
.PHONY: r31-equiv-final
r31-equiv-final: $(R31_FINAL_DB)
	$(NETLIST_PROOF) --golden $(R31_SYNTH) --candidate $(R31_DIR)/$(R31_NAME).v \
	    --folder $(R31_DIR)/equiv_final $(LIB_FILES)
	$(MAKE) r31-equiv

# LAYOUT PICTURE
# The final layout with the spare cells that the change uses ringed.
.PHONY: r31-picture
$(R31_DIR)/routed_spares.png.key: FORCE $(R31_FINAL_DB)
	@$(STAGE_KEY) $@ --input flow/picture.tcl scripts/mark_cells.py $(R31_DIR)/$(R31_NAME).def $(METAL_ECO_EDITS)

$(R31_DIR)/routed_spares.png: $(R31_DIR)/routed_spares.png.key
	$(MAKE) $(R31_DIR)/routed.png $(R31_VARS)
	python3 scripts/mark_cells.py --def $(R31_DIR)/$(R31_NAME).def --picture $(R31_DIR)/routed.png \
	    --cells $(R31_CELLS) --out $@ || { rm -f $<; exit 1; }

r31-picture: $(R31_DIR)/routed_spares.png
	convert $< -resize 360x -colors 64 PNG8:doc/images/layout_r31.png

# BUILD
# Release 1.2's layout from the committed files, its hashes, then revision
# 3's copy, netlist, patch, stage, extraction, GDS and picture.
.PHONY: r31-build
r31-build: build-root
	$(MAKE) eco
	$(MAKE) check-released check-released-bad
	$(MAKE) r31-src r31-synth r31-equiv r31-patch
	$(MAKE) r31-metal-eco r31-timing
	$(MAKE) $(R31_DIR)/gds/scad_wbe_r31.gds $(R31_VARS)
	$(MAKE) $(R31_DIR)/routed_spares.png

# PROJECT CHECKS
# The bad cases of the patch, the guard and the held wires; the clock
# check's cases; the final netlist's equivalence, clock report, scan shift,
# four-state reset and revision 3 bench runs; the bench on release 1.2's RTL,
# which must fail on revision 3's checks alone; the counter bench; hand-off
# views, the abstract against release 1.2's pin for pin, and the spares left.
R31_CHECKS := r31-patch-bad r31-guard-bad r31-held-bad r31-open-bad check-clocks-bad r31-equiv-final \
    clock-report clock-report-bad scan-shift scan-shift-bad xsim xsim-bad r31-sim r31-sim-rev2 r31-sim-gate r31-sim-gate-rev2 \
    r31-counter handoff handoff-bad check-abstract-pins check-abstract-pins-bad spare-report spare-report-bad

.PHONY: signoff-3.1 release-3.1 r31-views
signoff-3.1: build-root
	$(MAKE) r31-build
	$(call signoff_run,$(R31_CHECKS),$(R31_DIR)/logs/checks,$(R31_CONFIG),build/signoff/scad_wbe_r31,$(R31_VARS))

# The committed views of revision 3: abstract, timing models and SDCs, which
# sign-off compares with the built ones, and the GDS, netlist and clock
# report, which hand-off takes as they are.
r31-views:
	$(MAKE) handoff $(R31_VARS)
	mkdir -p views/r31
	cp $(R31_DIR)/handoff/scad_wbe_r31.lef $(R31_DIR)/handoff/*.lib $(R31_DIR)/handoff/*.sdc \
	    $(R31_DIR)/handoff/scad_wbe_r31_clock_report.rpt views/r31/
	gzip -n -9 -c $(R31_DIR)/handoff/scad_wbe_r31.v > views/r31/scad_wbe_r31.v.gz
	gzip -n -9 -c $(R31_DIR)/handoff/scad_wbe_r31.gds > views/r31/scad_wbe_r31.gds.gz

# make release-3.1 rebuilds release 3.1's database and checks it against
# its released hash.
release-3.1: build-root
	$(MAKE) r31-build
	$(MAKE) check-released RELEASED_DBS=$(R31_FINAL_DB) R21_CHECK_DIR=$(R31_DIR)/checks
