# COMMANDS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# VERSIONS
SYNTH_VERSION := 0.19.0
PNR_VERSION := 0.25.0
SIM_VERSION := 2026-12-14
EQUIV_VERSION := 0.14.0

# THREADS
SYNTH_THREADS := 8
TOOL_THREADS := 4

# Runs a Tcl script in the router and stops at its first error.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_SCRIPT = env PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(TOOL_THREADS) -exit

# SIMULATION
# SIM_BUILD takes Verilator's options and builds an executable. SIM_FOUR_STATE
# compiles and runs a file list at once in four states, with the cells' specify
# blocks off, and exits 1 on $error or a failed assertion.
SIM_BUILD := $(SIM) verilate
SIM_FOUR_STATE := $(SIM) sim -nospecify --timescale 1ns/1ps \
    --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

.PHONY: tools-check
tools-check:
	$(SYNTH) --version | grep -q '^gatesyn $(SYNTH_VERSION) '
	$(PNR) -version | grep -q '^$(PNR_VERSION) laypnr '
	$(SIM) --version | grep -q '^poppy $(SIM_VERSION) '
	$(EQUIV) --version | grep -q '^eqcheck $(EQUIV_VERSION) '

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/scad_wbe.v
SYNTH_FLAVOURS := RVT,LVT
TRACKER_ENTRIES ?=

# The key stays outside the synthesis folder, which every run clears, and a
# failed run removes it so that the next one starts again. The rules serve
# the tree's RTL, the patched copy of the functional ECO and a speed grade:
# $(call synth_rules,FOLDER,RTL FOLDER,PREREQUISITE[,SDC]).
synth_sdc = $(if $(1),$(1),constraints/func.sdc)

define synth_rules
$(1).key: FORCE $(3) | build-root
	@$$(STAGE_KEY) $$@ --input $$(sort $$(wildcard $(2)/*.sv)) $(call synth_sdc,$(4)) $$(SDC_HELPER) tools/synth.tcl \
	    tools/tools.mk --text 'SYNTH_FLAVOURS=$$(SYNTH_FLAVOURS)' 'TRACKER_ENTRIES=$$(TRACKER_ENTRIES)' \
	    'SYNTH_THREADS=$$(SYNTH_THREADS)' 'LIB_DIR=$$(LIB_DIR)'

$(1)/scad_wbe.v: $(1).key
	rm -rf $(1)
	mkdir -p $(1)
	$$(SYNTH) --run-record $(1)/run.json tools/synth.tcl out=$(1) rtl=$(2) sdc=$(call synth_sdc,$(4)) \
	    threads=$$(SYNTH_THREADS) flavours=$$(SYNTH_FLAVOURS) tracker=$$(TRACKER_ENTRIES) \
	    > $(1)/synth.log 2>&1 || { rm -f $$<; tail -n 30 $(1)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(1)/synth.log
	cat $(1)/summary.rpt
endef

$(eval $(call synth_rules,$(SYNTH_DIR),$(SYNTH_RTL),$(SYNTH_PREREQUISITE),$(SYNTH_SDC)))

# Cell counts at each accepted tracker size, and by unit with the units kept
# apart. Neither netlist goes on to layout.
SIZE_DIR := build/synth_sizes
TRACKER_SIZES := 32 64 96

.PHONY: synth-sizes
synth-sizes: | build-root
	mkdir -p $(SIZE_DIR)
	for entries in $(TRACKER_SIZES); do \
	  $(SYNTH) tools/synth.tcl out=$(SIZE_DIR)/tracker_$$entries threads=$(SYNTH_THREADS) \
	      flavours=$(SYNTH_FLAVOURS) tracker=$$entries > $(SIZE_DIR)/tracker_$$entries.log 2>&1 || exit 1; \
	done
	$(SYNTH) tools/synth.tcl out=$(SIZE_DIR)/units threads=$(SYNTH_THREADS) \
	    flavours=$(SYNTH_FLAVOURS) units=1 > $(SIZE_DIR)/units.log 2>&1
	for entries in $(TRACKER_SIZES); do \
	  printf '%s entries: ' $$entries; head -n 1 $(SIZE_DIR)/tracker_$$entries/summary.rpt; \
	done

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs in in/.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= build/eqcheck
EQUIV_WALL := 1200

# Points where two netlists, cut to the same registers, differ.
ECO_POINTS := python3 tools/eqcheck_points.py --threads $(TOOL_THREADS) --wall $(EQUIV_WALL)
ECO_POINTS_INPUTS := tools/eqcheck_points.py

# A layout netlist with rewired spare cells against a synthesized one.
NETLIST_PROOF = python3 tools/prove_netlists.py --threads $(TOOL_THREADS) --wall $(EQUIV_WALL)
NETLIST_PROOF_INPUTS := tools/prove_netlists.py tools/eqcheck_job.py

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) | build-root
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top scad_wbe $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --findings $(EQUIV_DIR)/in/ref.findings --folder $(EQUIV_DIR) \
	    --threads $(TOOL_THREADS) --wall $(EQUIV_WALL) $(LIB_FILES)
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -n 20 check.log; exit $$status
