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
# A layout that keeps another grade's constraints names it in SDC_GRADE.
SDC_GRADE ?= $(GRADE)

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
include flow/r21_checks.mk
include flow/port_clocks.mk
include flow/r31.mk
include flow/r31_release.mk
include tb/gate.mk
include flow/r31_bench.mk
include flow/r32.mk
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
CLOCK_CHECK = GRADE=$(SDC_GRADE) CLOCK_CHECK_NETLIST=$(SYNTH_NETLIST) CLOCK_CHECK_LIBS="$(LIB_FILES)" \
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
	    [[ $$mode == $(SDC_GRADE) ]] || { echo "$$name: skipped, grade $$mode only"; continue; }; \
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
# Sign-off checks on the sources of each configuration that ships (release
# 3.2): design, bench, mutants and coverage on the base grade's copy
# (revision 3) and grade 1g25's copy, with the base grade's counter bench,
# the divided port gate assertion and the mends' tests on the old RTL;
# design and bench on the compact derivative's copy, which differs from the
# base grade's in the register block alone and whose mutant draw is the
# same (its mutants and coverage run in make signoff-compact). The regular
# flow runs through placement for each configuration beside them, each on
# cores of its own, with its floorplan, clock and pin or outline checks,
# equivalence of the placed netlist and an early run of its configuration.
CI_CHECKS := lock,design,bench
CI_RTL_CHECKS := lock,design,bench,mutants,coverage
CI_RTL_JOBS := 5
PLACED_DEF = $(PNR_DIR)/6_detail_place.def
PLACED_NETLIST = $(PNR_DIR)/6_detail_place.v

.PHONY: ci ci-lock ci-flow ci-r32-rtl ci-1g25-rtl ci-compact-rtl ci-r32 ci-1g25 ci-compact
CI_LOCK_CONFIGS := scad_wbe_r32 scad_wbe_1g25_r32 scad_wbe_compact_r32

ci: build-root
	$(MAKE) tools-check
	$(MAKE) check-sdc check-sdc-bad
	$(MAKE) eco-src
	$(MAKE) GRADE=r32 grade-src
	$(MAKE) GRADE=1g25 grade-src
	$(MAKE) GRADE=compact grade-src
	$(MAKE) ci-lock
	$(MAKE) -j 6 --output-sync=recurse ci-r32-rtl ci-1g25-rtl ci-compact-rtl ci-r32 ci-1g25 ci-compact

ci-lock:
	for config in $(CI_LOCK_CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock --out build/signoff/ci_lock_$$config || exit 1; \
	done

ci-r32-rtl:
	signoff run signoff/scad_wbe_r32.toml -j $(CI_RTL_JOBS) --only $(CI_RTL_CHECKS) --out build/signoff/ci_r32
	$(MAKE) GRADE=r32 counter divided-gate premend

ci-1g25-rtl:
	signoff run signoff/scad_wbe_1g25_r32.toml -j $(CI_RTL_JOBS) --only $(CI_RTL_CHECKS) --out build/signoff/ci_1g25
	$(MAKE) GRADE=1g25 divided-gate premend

ci-compact-rtl:
	signoff run signoff/scad_wbe_compact_r32.toml -j 2 --only $(CI_CHECKS) --out build/signoff/ci_compact
	$(MAKE) GRADE=compact divided-gate premend

ci-r32:
	$(MAKE) GRADE=r32 ci-flow PNR_CPUS=0-3
	$(MAKE) GRADE=r32 check-guards-bad PNR_CPUS=0-3
	$(MAKE) GRADE=r32 check-outline OUTLINE_DEF=build/r32/pnr/6_detail_place.def
	signoff run signoff/scad_wbe_r32.toml -j 2 --early build/r32/pnr/6_detail_place.def --out build/signoff/early_r32

ci-1g25:
	$(MAKE) GRADE=1g25 ci-flow PNR_CPUS=4-7
	$(MAKE) GRADE=1g25 check-outline OUTLINE_DEF=build/1g25/pnr/6_detail_place.def
	signoff run signoff/scad_wbe_1g25_r32.toml -j 2 --early build/1g25/pnr/6_detail_place.def --out build/signoff/early_1g25

ci-compact:
	$(MAKE) GRADE=compact ci-flow PNR_CPUS=8-11
	$(MAKE) GRADE=compact check-pins check-pins-bad PINS_LAYOUT=build/compact/pnr/6_detail_place.def
	signoff run signoff/scad_wbe_compact_r32.toml -j 2 --early build/compact/pnr/6_detail_place.def \
	    --out build/signoff/early_compact

ci-flow:
	$(MAKE) synth
	$(MAKE) check-clocks-bad
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)

# SIGN-OFF
# make signoff signs off release 3.2: the base grade's layout, grade 1g25's
# and the compact derivative's, one after the other (flow/grade.mk). A
# failing own check does not stop the others or the command, but fails the
# target at the end.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(TOOL_THREADS)

.PHONY: signoff
signoff: build-root
	@failed=""; \
	for target in signoff-r32 signoff-1g25 signoff-compact; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# RELEASES 1.2 TO 3.1
# make signoff-3.1 signs off release 3.1, revision 3 on release 1.2's layout
# (flow/r31_release.mk). make signoff-2.1 signs off release 2.1's base
# layout, which is release 1.2's database unchanged: release 1.0's layout
# and the functional ECO on it from the RTL to GDS, their hashes against
# the released ones, the project's own checks in the three modes, then the
# sign-off command on release 2.1's configuration. make signoff-1.2 does
# the same with release 1.2's checks and configuration.
# $(call signoff_run,CHECKS,LOG_DIR,CONFIG,OUT,VARIABLES)
define signoff_run
	@mkdir -p $(2)
	@failed=""; \
	for check in $(1); do \
	  if $(MAKE) $$check $(5) > $(2)/$$check.log 2>&1; then \
	    echo "$$check: pass"; \
	  else \
	    echo "$$check: FAIL, see $(2)/$$check.log"; failed="$$failed $$check"; \
	  fi; \
	done; \
	signoff run $(3) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(4) || failed="$$failed signoff"; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
endef

# RELEASE 2.1
# Its views, reports and logs go into folders of their own, so that release
# 1.2's hand-off stays as it was built.
R21_MODES := func shift capture
R21_VARS := HANDOFF_DIR=build/r21/handoff HANDOFF_NAME=scad_wbe_r21 VIEWS_DIR=views/r21 \
    CLOCK_REPORT_OUT=build/r21/reports 'HANDOFF_MODES=$(R21_MODES)' 'CLOCK_REPORT_MODES=$(R21_MODES)'
R21_CHECKS := check-released check-released-bad check-clocks-bad clock-report clock-report-bad \
    scan-shift scan-shift-bad xsim xsim-bad cell-classes cell-classes-bad handoff handoff-bad \
    spare-report spare-report-bad early-bad

.PHONY: signoff-2.1 r21-views
signoff-2.1: build-root
	$(MAKE) eco
	$(call signoff_run,$(R21_CHECKS),build/r21/logs,signoff/scad_wbe_r21.toml,build/signoff/scad_wbe_r21,$(R21_VARS))

# The committed views of release 2.1's base layout.
r21-views:
	$(MAKE) views $(R21_VARS)

# RELEASE 1.2
# make release-1.2 rebuilds release 1.0's layout and release 1.2's ECO on it
# and checks both databases against their released hashes.
RELEASE_12_CHECKS := clock-report clock-report-bad scan-shift scan-shift-bad xsim xsim-bad cell-classes cell-classes-bad \
    handoff handoff-bad frozen-except eco-bad

.PHONY: release-1.2 signoff-1.2
release-1.2: build-root
	$(MAKE) eco
	$(MAKE) check-released

signoff-1.2: build-root
	$(MAKE) release-1.2
	$(call signoff_run,$(RELEASE_12_CHECKS),build,signoff/scad_wbe_eco.toml,build/signoff/scad_wbe_eco,)

# README PICTURE
# A small copy of the routed layout's picture, made with ImageMagick.
.PHONY: picture
PICTURE_NAME ?= layout

picture: $(FINAL_DIR)/routed.png
	convert $< -resize 360x -colors 64 PNG8:doc/images/$(PICTURE_NAME).png
