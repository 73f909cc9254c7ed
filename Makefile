SHELL := /bin/bash
.DEFAULT_GOAL := synth

# SPEED GRADE
# The base grade builds into build/ as before. make GRADE=NAME ... builds the
# grade's own layout, whose folders, constraints and settings
# grades/NAME/grade.mk sets ahead of every other include.
GRADE ?= base
ifneq ($(GRADE),base)
include grades/$(GRADE)/grade.mk
endif

# SOURCES AND LIBRARIES
SYNTH_RTL ?= rtl
RTL_FILES = $(sort $(wildcard $(SYNTH_RTL)/*.sv))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32
LIB_FILES := $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))) \
    $(MACROS:%=$(LIB_DIR)/%.lib)
# Both SDCs source the sign-off command's sdc.tcl.
SDC_HELPER := /opt/signoff/sdc.tcl

# STAGE KEYS
# A stage's key lists the hashes of the files it reads and the variables that
# change its result. The key is rewritten only when that changes, and the
# stage's result depends on the key alone, so new file dates redo nothing.
STAGE_KEY := python3 scripts/stage_key.py

.PHONY: FORCE
FORCE:

include tools/tools.mk
include tb/bench.mk
include flow/sdc.mk
include flow/flow.mk
include flow/func_eco.mk
include flow/guards.mk
include flow/handoff.mk
include flow/outline.mk
include flow/grade.mk
include tb/gate.mk
include murphi/model.mk

.PHONY: build-root synth check-clocks check-clocks-bad ci

# build/ may be a link to a cache folder that does not exist yet.
build-root:
	mkdir -p $$(readlink -f build)

synth: $(SYNTH_NETLIST)

# CLOCK CHECK
# GRADE selects the speed grade's SDCs and the periods and bounds expected.
CLOCK_DIR ?= build/clocks/$(GRADE)
CLOCK_CASES := $(sort $(wildcard tests/cases/clocks_*.sed))
CLOCK_CHECK = GRADE=$(GRADE) CLOCK_CHECK_NETLIST=$(SYNTH_NETLIST) CLOCK_CHECK_LIBS="$(LIB_FILES)" \
    $(PNR_SCRIPT) flow/check_clocks.tcl

check-clocks: $(SYNTH_NETLIST)
	mkdir -p $(CLOCK_DIR)
	@for mode in func shift capture; do \
	  MODE=$$mode CLOCK_CHECK_SDC=$(GRADE_SDC_DIR)/$$mode.sdc $(CLOCK_CHECK) > $(CLOCK_DIR)/$$mode.log 2>&1 \
	      || { tail -n 5 $(CLOCK_DIR)/$$mode.log; exit 1; }; \
	  grep '^clock check:' $(CLOCK_DIR)/$$mode.log; \
	done

# Each case is named clocks_MODE_WHAT.sed, or clocks_GRADE_MODE_WHAT.sed where
# it holds for one grade alone. It edits a copy of the grade's SDC of that
# mode, which must then be stopped by the check itself, not by a failure to
# load.
check-clocks-bad: check-clocks
	@test -n "$(CLOCK_CASES)"
	@grades=$$(awk '$$1 == "item" { $$1 = ""; print; exit }' $(GRADE_TABLE)); \
	for case in $(CLOCK_CASES); do \
	  name=$$(basename $$case .sed); \
	  IFS=_ read -r _ mode rest <<< $$name; \
	  if [[ $$mode != func && $$mode != shift && $$mode != capture ]]; then \
	    grep -qw -- "$$mode" <<< "$$grades" || { echo "$$name: $$mode is neither a mode nor a grade"; exit 1; }; \
	    [[ $$mode == $(GRADE) ]] || { echo "$$name: skipped, grade $$mode only"; continue; }; \
	    mode=$${rest%%_*}; \
	  fi; \
	  sdc=$(CLOCK_DIR)/$$name.sdc; \
	  sed -f $$case $(GRADE_SDC_DIR)/$$mode.sdc > $$sdc || exit 1; \
	  cmp -s $(GRADE_SDC_DIR)/$$mode.sdc $$sdc && { echo "$$name: the case changes nothing"; exit 1; }; \
	  if MODE=$$mode CLOCK_CHECK_SDC=$$sdc $(CLOCK_CHECK) > $(CLOCK_DIR)/$$name.log 2>&1; then \
	    echo "$$name: accepted"; exit 1; \
	  fi; \
	  grep -q '^Error: .*clock check:' $(CLOCK_DIR)/$$name.log \
	      || { echo "$$name: stopped without a clock check message"; tail -n 5 $(CLOCK_DIR)/$$name.log; exit 1; }; \
	  echo "$$name: rejected, $$(grep -m 1 '^Error: .*clock check:' $(CLOCK_DIR)/$$name.log | sed 's/.*clock check: //')"; \
	done

# CONTINUOUS INTEGRATION
# Sign-off checks on the sources alone, each distinct RTL once: the tree
# (release 1.0) for design and bench, the patched copy of release 1.2 and
# grade 1g25's copy for design, bench, mutants and coverage. The regular
# flow runs through placement for the tree and for the grade beside them,
# each on cores of its own, and then the lighter checks of its
# configuration.
CI_CHECKS := lock,design,bench
CI_RTL_CHECKS := lock,design,bench,mutants,coverage
CI_RTL_JOBS := 5
PLACED_DEF = $(PNR_DIR)/6_detail_place.def
PLACED_NETLIST = $(PNR_DIR)/6_detail_place.v

.PHONY: ci ci-eco ci-1g25-rtl ci-tree-rtl ci-tree ci-1g25 ci-flow
ci: build-root
	$(MAKE) tools-check
	$(MAKE) check-sdc check-sdc-bad
	$(MAKE) eco-src
	$(MAKE) GRADE=1g25 grade-src
	$(MAKE) -j 5 --output-sync=recurse ci-eco ci-1g25-rtl ci-tree-rtl ci-tree ci-1g25

ci-eco:
	signoff run signoff/scad_wbe_eco.toml -j $(CI_RTL_JOBS) --only $(CI_RTL_CHECKS) --out build/signoff/ci_eco

ci-1g25-rtl:
	signoff run signoff/scad_wbe_1g25.toml -j $(CI_RTL_JOBS) --only $(CI_RTL_CHECKS) --out build/signoff/ci_1g25

ci-tree-rtl:
	signoff run signoff/scad_wbe.toml -j 2 --only $(CI_CHECKS) --out build/signoff/ci

ci-tree:
	$(MAKE) ci-flow PNR_CPUS=0-3
	$(MAKE) check-guards-bad PNR_CPUS=0-3
	signoff run signoff/scad_wbe.toml -j $(TOOL_THREADS) --early $(PLACED_DEF) --out build/signoff/early

ci-1g25:
	$(MAKE) GRADE=1g25 ci-flow PNR_CPUS=4-7
	$(MAKE) GRADE=1g25 check-outline OUTLINE_DEF=build/1g25/pnr/6_detail_place.def
	signoff run signoff/scad_wbe_1g25.toml -j $(TOOL_THREADS) --early build/1g25/pnr/6_detail_place.def \
	    --out build/signoff/early_1g25

ci-flow:
	$(MAKE) synth
	$(MAKE) check-clocks-bad
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)

# SIGN-OFF
# Everything from the RTL to GDS: release 1.0's layout, the functional ECO
# on it, the project's own checks on the final layout, then the sign-off
# command on the ECO's configuration. Release 1.0's own configuration was
# signed off by run 008. A failing own check does not stop the others or the
# command, but fails the target at the end.
SIGNOFF_CONFIG := signoff/scad_wbe_eco.toml
SIGNOFF_OUT := build/signoff/scad_wbe_eco
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(TOOL_THREADS)
OWN_CHECKS := clock-report clock-report-bad scan-shift scan-shift-bad xsim xsim-bad cell-classes cell-classes-bad \
    handoff handoff-bad frozen-except eco-bad

.PHONY: signoff
signoff: build-root
	$(MAKE) eco
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) $$check > build/$$check.log 2>&1; then \
	    echo "$$check: pass"; \
	  else \
	    echo "$$check: FAIL, see build/$$check.log"; failed="$$failed $$check"; \
	  fi; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# README PICTURE
# A small copy of the routed layout's picture, made with ImageMagick.
.PHONY: picture
PICTURE_NAME ?= layout

picture: $(FINAL_DIR)/routed.png
	convert $< -resize 360x -colors 64 PNG8:doc/images/$(PICTURE_NAME).png
