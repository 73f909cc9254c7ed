SHELL := /bin/bash
.DEFAULT_GOAL := synth

# SOURCES AND LIBRARIES
RTL_FILES := $(sort $(wildcard rtl/*.sv))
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
include flow/flow.mk
include flow/func_eco.mk
include flow/guards.mk
include flow/handoff.mk
include tb/gate.mk
include murphi/model.mk

.PHONY: build-root synth check-clocks check-clocks-bad ci

# build/ may be a link to a cache folder that does not exist yet.
build-root:
	mkdir -p $$(readlink -f build)

synth: $(SYNTH_NETLIST)

# CLOCK CHECK
CLOCK_DIR := build/clocks
CLOCK_CASES := $(sort $(wildcard tests/cases/clocks_*.sdc))
CLOCK_CHECK = CLOCK_CHECK_NETLIST=$(SYNTH_NETLIST) CLOCK_CHECK_LIBS="$(LIB_FILES)" \
    $(PNR_SCRIPT) flow/check_clocks.tcl

check-clocks: $(SYNTH_NETLIST)
	mkdir -p $(CLOCK_DIR)
	@for mode in func shift; do \
	  MODE=$$mode CLOCK_CHECK_SDC=constraints/$$mode.sdc $(CLOCK_CHECK) > $(CLOCK_DIR)/$$mode.log 2>&1 \
	      || { tail -n 5 $(CLOCK_DIR)/$$mode.log; exit 1; }; \
	  grep '^clock check:' $(CLOCK_DIR)/$$mode.log; \
	done

# Each case is named clocks_MODE_WHAT.sdc and must be stopped by the check
# itself, not by a failure to load.
check-clocks-bad: check-clocks
	@test -n "$(CLOCK_CASES)"
	@for case in $(CLOCK_CASES); do \
	  name=$$(basename $$case .sdc); \
	  mode=$$(cut -d_ -f2 <<< $$name); \
	  if MODE=$$mode CLOCK_CHECK_SDC=$$case $(CLOCK_CHECK) > $(CLOCK_DIR)/$$name.log 2>&1; then \
	    echo "$$name: accepted"; exit 1; \
	  fi; \
	  grep -q '^Error: .*clock check:' $(CLOCK_DIR)/$$name.log \
	      || { echo "$$name: stopped without a clock check message"; tail -n 5 $(CLOCK_DIR)/$$name.log; exit 1; }; \
	  echo "$$name: rejected, $$(grep -m 1 '^Error: .*clock check:' $(CLOCK_DIR)/$$name.log | sed 's/.*clock check: //')"; \
	done

# CONTINUOUS INTEGRATION
# Sign-off checks on the sources alone. Release 1.0's RTL is frozen, so
# mutants and coverage run on the patched copy of the functional ECO only.
CI_CHECKS := lock,design,bench
CI_ECO_CHECKS := lock,design,bench,mutants,coverage
PLACED_DEF := $(PNR_DIR)/6_detail_place.def
PLACED_NETLIST := $(PNR_DIR)/6_detail_place.v

ci: build-root
	$(MAKE) tools-check
	signoff run signoff/scad_wbe.toml -j $(TOOL_THREADS) --only $(CI_CHECKS) --out build/signoff/ci
	$(MAKE) eco-src
	signoff run signoff/scad_wbe_eco.toml -j $(TOOL_THREADS) --only $(CI_ECO_CHECKS) --out build/signoff/ci_eco
	$(MAKE) synth
	$(MAKE) check-clocks-bad
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) check-guards-bad
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)
	signoff run signoff/scad_wbe.toml -j $(TOOL_THREADS) --early $(PLACED_DEF) --out build/signoff/early

# SIGN-OFF
# Everything from the RTL to GDS: release 1.0's layout, the functional ECO
# on it, the project's own checks on the final layout, then the sign-off
# command on the ECO's configuration. Release 1.0's own configuration was
# signed off by run 008. A failing own check does not stop the others or the
# command, but fails the target at the end.
SIGNOFF_CONFIG := signoff/scad_wbe_eco.toml
SIGNOFF_OUT := build/signoff/scad_wbe_eco
SIGNOFF_ARGS ?=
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
	signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# README PICTURE
# A small copy of the routed layout's picture, made with ImageMagick.
.PHONY: picture
picture: $(FINAL_DIR)/routed.png
	convert $< -resize 360x -colors 64 PNG8:doc/images/layout.png
