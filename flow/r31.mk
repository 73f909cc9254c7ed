# RELEASE 3.1: REVISION 3 OF THE BASE GRADE
# Revision 3 is a metal-only change on release 1.2's layout. Its patches live
# in eco/r31/, outside the glob of eco/*.patch, and apply to a copy of release
# 1.2's patched sources (build/eco_src), which stays as it is.
R31_SRC := build/r31_src
R31_PATCHES := $(sort $(wildcard eco/r31/*.patch))
R31_SYNTH_DIR := build/r31_synth
R31_SYNTH := $(R31_SYNTH_DIR)/scad_wbe.v

.PHONY: r31-src r31-synth
$(R31_SRC).key: FORCE $(ECO_SRC)/.done | build-root
	@$(STAGE_KEY) $@ --input $(R31_PATCHES) $(ECO_SRC).key

$(R31_SRC)/.done: $(R31_SRC).key
	rm -rf $(R31_SRC)
	mkdir -p $(R31_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(R31_SRC)
	for patch in $(R31_PATCHES); do \
	  patch -d $(R31_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { rm -f $<; exit 1; }; \
	done
	touch $@

r31-src: $(R31_SRC)/.done

# The equivalence run below makes the copy's synthesis folder the regular
# one, which then has its rules already.
ifneq ($(SYNTH_DIR),$(R31_SYNTH_DIR))
$(eval $(call synth_rules,$(R31_SYNTH_DIR),$(R31_SRC)/rtl,$(R31_SRC)/.done))
endif

r31-synth: $(R31_SYNTH)

# EQUIVALENCE
# The resynthesized netlist against the copy's RTL, with the regular target.
R31_EQUIV_VARS = SYNTH_DIR=$(R31_SYNTH_DIR) SYNTH_RTL=$(R31_SRC)/rtl SYNTH_PREREQUISITE=$(R31_SRC)/.done

.PHONY: r31-equiv
r31-equiv:
	$(MAKE) equiv $(R31_EQUIV_VARS) EQUIV_NETLIST=$(R31_SYNTH) EQUIV_DIR=build/r31/equiv

# METAL-ONLY STAGE
# Release 1.2's routed database takes revision 3's pin moves onto its spare
# cells, and only the nets whose pins change are routed again. The edits are
# made on the database and written as DEF. A scratch session from that DEF
# holds every other net as special wiring, which the router cannot move, and
# routes the changed nets. Their wiring is spliced into the edited DEF, which
# is read into the stage's database. The placement guard compares the cells
# with the start before routing and after.
METAL_ECO_DIR := build/r31
METAL_ECO_WORK := $(METAL_ECO_DIR)/work
METAL_ECO_START := $(ECO_DIR)/13_func_eco.odb
METAL_ECO_START_DEF := $(ECO_DIR)/13_func_eco.def
METAL_ECO_EDITS ?= $(METAL_ECO_DIR)/patch/edits.json
METAL_ECO_DB := $(METAL_ECO_DIR)/14_metal_eco.odb
METAL_ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
METAL_ECO_SCRIPTS := flow/metal_eco_edit.tcl flow/metal_eco_route.tcl flow/metal_eco_save.tcl flow/metal_eco_open.tcl \
    scripts/metal_eco.py

# Layer ranges of the changed nets, tried in order. The first that routes
# every changed net with no violation is kept. Pins are reached through V1
# from M2.
METAL_ECO_LAYER_RANGES := M2-M3 M2-M4 M2-M5 M2-M7

# A changed net that only gains pins keeps its old wires, and the router adds
# the branches to its new pins. Rerouted whole, such a net loses the M4 and M5
# wire it had, and those masks change with it. 0 reroutes every changed net.
METAL_ECO_KEEP_WIRES := 1

METAL_ECO_RUN = PNR_RESULTS=$(METAL_ECO_DIR) METAL_ECO_WORK=$(METAL_ECO_WORK) METAL_ECO_KEEP_WIRES=$(METAL_ECO_KEEP_WIRES) taskset -c $(PNR_CPUS) $(PNR_SCRIPT)
METAL_ECO = python3 scripts/metal_eco.py

.PHONY: r31-metal-eco r31-guard-bad r31-held-bad r31-open-bad
$(METAL_ECO_DIR)/14_metal_eco.key: FORCE $(METAL_ECO_EDITS) | build-root
	@$(STAGE_KEY) $@ --input $(METAL_ECO_SCRIPTS) $(METAL_ECO_EDITS) $(METAL_ECO_START) $(METAL_ECO_START_DEF) \
	    flow/common.tcl flow/settings.tcl $(FLOW_INPUTS) --text $(FLOW_TEXTS) 'METAL_ECO_LAYER_RANGES=$(METAL_ECO_LAYER_RANGES)' \
	    'METAL_ECO_KEEP_WIRES=$(METAL_ECO_KEEP_WIRES)'

# The start must be release 1.2's database as released (make release-1.2).
$(METAL_ECO_DB): $(METAL_ECO_DIR)/14_metal_eco.key
	rm -rf $(METAL_ECO_WORK) $(METAL_ECO_DIR)/reports $(METAL_ECO_DIR)/logs
	mkdir -p $(METAL_ECO_WORK) $(METAL_ECO_DIR)/reports $(METAL_ECO_DIR)/logs
	grep -E "^[0-9a-f]{64}  $(METAL_ECO_START)$$" $(RELEASED_HASHES) > $(METAL_ECO_WORK)/start.sha256 \
	    || { rm -f $<; echo "metal eco: no released hash of $(METAL_ECO_START)"; exit 1; }
	sha256sum --strict -c $(METAL_ECO_WORK)/start.sha256 \
	    || { rm -f $<; echo "metal eco: $(METAL_ECO_START) is not release 1.2's database, make release-1.2 rebuilds it"; exit 1; }
	$(METAL_ECO) edits --json $(METAL_ECO_EDITS) --out $(METAL_ECO_WORK)/edits.txt || { rm -f $<; exit 1; }
	METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_EDITS=$(METAL_ECO_WORK)/edits.txt $(METAL_ECO_RUN) flow/metal_eco_edit.tcl \
	    > $(METAL_ECO_DIR)/logs/14_edit.log 2>&1 || { rm -f $<; tail -n 20 $(METAL_ECO_DIR)/logs/14_edit.log; exit 1; }
	$(METAL_ECO) guard --label before --start $(METAL_ECO_START_DEF) --layout $(METAL_ECO_WORK)/patched.def || { rm -f $<; exit 1; }
	@echo "route attempts of make r31-metal-eco, in the order of METAL_ECO_LAYER_RANGES" > $(METAL_ECO_DIR)/reports/14_route_attempts.rpt
	@chosen=; for layers in $(METAL_ECO_LAYER_RANGES); do \
	  attempt=$${layers/-/_}; \
	  METAL_ECO_PATCHED=$(METAL_ECO_WORK)/patched.def METAL_ECO_LAYERS=$$layers $(METAL_ECO_RUN) flow/metal_eco_route.tcl \
	      > $(METAL_ECO_DIR)/logs/14_route_$$attempt.log 2>&1 || { rm -f $<; tail -n 20 $(METAL_ECO_DIR)/logs/14_route_$$attempt.log; exit 1; }; \
	  read -r _ _ _ routed _ total _ violations < $(METAL_ECO_WORK)/route_$$attempt.txt; \
	  echo "$$(cat $(METAL_ECO_WORK)/route_$$attempt.txt), $$(grep -o 'detailed_route: wall [0-9.]* s' $(METAL_ECO_DIR)/logs/14_route_$$attempt.log)" \
	      | tee -a $(METAL_ECO_DIR)/reports/14_route_attempts.rpt; \
	  if [ "$$routed" = "$$total" ] && [ "$$violations" = 0 ]; then chosen=$$attempt; break; fi; \
	done; \
	test -n "$$chosen" || { rm -f $<; echo "metal eco: no layer range routed clean"; exit 1; }; \
	echo "kept: $${chosen/_/-}" >> $(METAL_ECO_DIR)/reports/14_route_attempts.rpt; \
	$(METAL_ECO) splice --patched $(METAL_ECO_WORK)/patched.def --routed $(METAL_ECO_WORK)/routed_$$chosen.def \
	    --nets $(METAL_ECO_WORK)/changed_nets.txt --kept $(METAL_ECO_WORK)/kept_nets.txt --out $(METAL_ECO_WORK)/spliced.def || { rm -f $<; exit 1; }
	METAL_ECO_SPLICED=$(METAL_ECO_WORK)/spliced.def $(METAL_ECO_RUN) flow/metal_eco_save.tcl \
	    > $(METAL_ECO_DIR)/logs/14_save.log 2>&1 || { rm -f $<; tail -n 20 $(METAL_ECO_DIR)/logs/14_save.log; exit 1; }
	$(METAL_ECO) guard --label after --start $(METAL_ECO_START_DEF) --layout $(METAL_ECO_DIR)/14_metal_eco.def || { rm -f $<; exit 1; }
	$(METAL_ECO) report --start $(METAL_ECO_START_DEF) --final $(METAL_ECO_DIR)/14_metal_eco.def \
	    --nets $(METAL_ECO_WORK)/changed_nets.txt --tech-lef $(METAL_ECO_TECH_LEF) \
	    --out $(METAL_ECO_DIR)/reports/14_metal_eco.rpt || { rm -f $<; exit 1; }

r31-metal-eco: $(METAL_ECO_DB)
	@echo "metal eco: $$(sha256sum $(METAL_ECO_DB) | cut -c1-64)  $(METAL_ECO_DB)"

# BAD CASES
# A start cell moved by one site must stop the placement guard, which reads
# a copy of the start DEF and needs no routing. A held wire moved by one track
# in a copy of the stage's DEF must fail the comparison with the start. A
# branch with its via to one pin removed must stop the check of the spliced
# layout as an open net.
METAL_ECO_BAD := $(METAL_ECO_DIR)/bad
r31-guard-bad:
	rm -rf $(METAL_ECO_BAD)/guard
	mkdir -p $(METAL_ECO_BAD)/guard
	sed -f tests/cases/r31_guard_moved_cell.sed $(METAL_ECO_START_DEF) > $(METAL_ECO_BAD)/guard/moved_cell.def
	if cmp -s $(METAL_ECO_START_DEF) $(METAL_ECO_BAD)/guard/moved_cell.def; then echo "r31-guard-bad: the case moves no cell"; exit 1; fi
	if $(METAL_ECO) guard --label bad --start $(METAL_ECO_START_DEF) --layout $(METAL_ECO_BAD)/guard/moved_cell.def \
	    > $(METAL_ECO_BAD)/guard/moved_cell.log 2>&1; then \
	  echo "r31-guard-bad: a moved start cell passed the guard"; exit 1; \
	fi
	grep -q 'start cell .* moved from' $(METAL_ECO_BAD)/guard/moved_cell.log \
	    || { cat $(METAL_ECO_BAD)/guard/moved_cell.log; echo "r31-guard-bad: the guard stopped for another reason"; exit 1; }
	echo "r31-guard-bad: $$(grep -m 1 'moved from' $(METAL_ECO_BAD)/guard/moved_cell.log | sed 's/^[^:]*: //')"

r31-held-bad: $(METAL_ECO_DB)
	rm -rf $(METAL_ECO_BAD)/held
	mkdir -p $(METAL_ECO_BAD)/held
	sed -f tests/cases/r31_guard_held_wire.sed $(METAL_ECO_DIR)/14_metal_eco.def > $(METAL_ECO_BAD)/held/held_wire.def
	if cmp -s $(METAL_ECO_DIR)/14_metal_eco.def $(METAL_ECO_BAD)/held/held_wire.def; then echo "r31-held-bad: the case moves no wire"; exit 1; fi
	if $(METAL_ECO) report --start $(METAL_ECO_START_DEF) --final $(METAL_ECO_BAD)/held/held_wire.def \
	    --nets $(METAL_ECO_WORK)/changed_nets.txt --tech-lef $(METAL_ECO_TECH_LEF) --out $(METAL_ECO_BAD)/held/held_wire.rpt \
	    > $(METAL_ECO_BAD)/held/held_wire.log 2>&1; then \
	  echo "r31-held-bad: a moved held wire passed the comparison"; exit 1; \
	fi
	grep -q '^FAULT held nets that differ from the start: 1, on layers M5$$' $(METAL_ECO_BAD)/held/held_wire.rpt \
	    || { cat $(METAL_ECO_BAD)/held/held_wire.log; echo "r31-held-bad: the comparison failed for another reason"; exit 1; }
	echo "r31-held-bad: $$(grep '^FAULT' $(METAL_ECO_BAD)/held/held_wire.rpt | sed 's/^FAULT //')"

r31-open-bad: $(METAL_ECO_DB)
	rm -rf $(METAL_ECO_BAD)/open
	mkdir -p $(METAL_ECO_BAD)/open
	sed -f tests/cases/r31_open_branch.sed $(METAL_ECO_DIR)/14_metal_eco.def > $(METAL_ECO_BAD)/open/open_branch.def
	if cmp -s $(METAL_ECO_DIR)/14_metal_eco.def $(METAL_ECO_BAD)/open/open_branch.def; then echo "r31-open-bad: the case removes no via"; exit 1; fi
	cp $(METAL_ECO_WORK)/changed_nets.txt $(METAL_ECO_BAD)/open
	if METAL_ECO_SPLICED=$(METAL_ECO_BAD)/open/open_branch.def PNR_RESULTS=$(METAL_ECO_BAD)/open METAL_ECO_WORK=$(METAL_ECO_BAD)/open \
	    taskset -c $(PNR_CPUS) $(PNR_SCRIPT) flow/metal_eco_save.tcl > $(METAL_ECO_BAD)/open/check.log 2>&1; then \
	  echo "r31-open-bad: a branch without its pin via passed the check"; exit 1; \
	fi
	grep -q '^metal eco: r31_n3 leaves open: spare_cluster_7_nand_1/B$$' $(METAL_ECO_BAD)/open/check.log \
	    || { tail -n 20 $(METAL_ECO_BAD)/open/check.log; echo "r31-open-bad: the check stopped for another reason"; exit 1; }
	echo "r31-open-bad: $$(cat $(METAL_ECO_BAD)/open/final_check.txt)"

# LOGIC PATCH ON THE SPARES
# The patch is computed against release 1.2's routed netlist itself, so that
# every start net it reads is a net of the layout, and is proven there. It is
# then rebuilt from spare cell functions and start nets, each cell taken from
# the cluster nearest the nets it joins, and the added register put on a
# spare flop of its tree. The start netlist with those pin moves must be
# proven equal to revision 3's netlist before edits.json is written.
R31_DIR := build/r31
R31_PATCH_DIR := $(R31_DIR)/patch
R31_START_DB := $(ECO_DIR)/13_func_eco.odb
R31_START_DEF := $(ECO_DIR)/13_func_eco.def
R31_START_NETLIST := $(ECO_DIR)/13_func_eco.v
R31_SPARE_LIST := $(ECO_DIR)/reports/13_spares.rpt
R31_SPARE_SETTINGS := flow/func_eco.tcl
R31_EDITS := $(R31_PATCH_DIR)/edits.json
R31_LIBS := $(addprefix --lib ,$(LIB_FILES))
R31_PROVE = $(NETLIST_PROOF)

# Start nets that the patch must not read. Both carry core_alive on a long M5
# run beside spare cluster 7, with their M2 and M3 wiring at the far ends, so
# a branch from a cluster 7 pin would join them above M3 and add masks.
R31_AVOID_NETS := eco_isolation_313_net _030153_
R31_PROVE_INPUTS := $(NETLIST_PROOF_INPUTS)

.PHONY: r31-patch r31-patch-bad
$(R31_PATCH_DIR)/patch.key: FORCE $(R31_SYNTH) | build-root
	@grep -F ' $(R31_START_DB)' $(RELEASED_HASHES) | sha256sum --check --status \
	    || { echo "r31-patch: $(R31_START_DB) is not release 1.2's database (make release-1.2)"; exit 1; }
	@mkdir -p $(R31_PATCH_DIR)
	@$(STAGE_KEY) $@ --input scripts/eco_diff.py scripts/spare_map.py $(ECO_POINTS_INPUTS) $(R31_PROVE_INPUTS) \
	    $(R31_START_NETLIST) $(R31_START_DEF) $(R31_SPARE_LIST) $(R31_SPARE_SETTINGS) $(R31_SYNTH) \
	    --text 'LIB_FILES=$(LIB_FILES)' 'R31_AVOID_NETS=$(R31_AVOID_NETS)'

$(R31_EDITS): $(R31_PATCH_DIR)/patch.key
	cd $(R31_PATCH_DIR) && rm -rf view cut points prove mapped prove_mapped bad *.txt *.json *.tcl *.rpt *.v
	python3 scripts/spare_map.py view --layout $(R31_START_NETLIST) --new $(R31_SYNTH) $(R31_LIBS) \
	    --folder $(R31_PATCH_DIR)/view || { rm -f $<; exit 1; }
	python3 scripts/eco_diff.py cut --old $(R31_PATCH_DIR)/view/start.v --new $(R31_PATCH_DIR)/view/new.v $(R31_LIBS) \
	    --folder $(R31_PATCH_DIR)/cut || { rm -f $<; exit 1; }
	$(ECO_POINTS) --cut $(R31_PATCH_DIR)/cut --folder $(R31_PATCH_DIR)/points --out $(R31_PATCH_DIR)/points.txt \
	    $(LIB_FILES) || { rm -f $<; exit 1; }
	touch $(R31_PATCH_DIR)/whole.txt
	for round in 1 2 3; do \
	  python3 scripts/eco_diff.py patch --old $(R31_PATCH_DIR)/view/start.v --new $(R31_PATCH_DIR)/view/new.v $(R31_LIBS) \
	      --start $(R31_PATCH_DIR)/view/start_components.def --points $(R31_PATCH_DIR)/points.txt \
	      --whole $(R31_PATCH_DIR)/whole.txt --out $(R31_PATCH_DIR)/patch.json --report $(R31_PATCH_DIR)/patch.rpt \
	      --patched $(R31_PATCH_DIR)/patched.v || break; \
	  if $(ECO_POINTS) --prove --old $(R31_PATCH_DIR)/patched.v --new $(R31_PATCH_DIR)/view/new.v \
	      --folder $(R31_PATCH_DIR)/prove --out $(R31_PATCH_DIR)/differ.txt $(LIB_FILES); then \
	    echo "r31-patch: patch proven in round $$round"; exit 0; \
	  fi; \
	  test -s $(R31_PATCH_DIR)/differ.txt || break; \
	  cat $(R31_PATCH_DIR)/differ.txt >> $(R31_PATCH_DIR)/whole.txt; \
	done; \
	rm -f $<; echo "r31-patch: patch not proven"; exit 1
	mkdir -p $(R31_PATCH_DIR)/mapped
	python3 scripts/spare_map.py map --layout $(R31_START_NETLIST) $(R31_LIBS) --patch $(R31_PATCH_DIR)/patch.json \
	    --view $(R31_PATCH_DIR)/view --def $(R31_START_DEF) --spares $(R31_SPARE_LIST) \
	    --settings $(R31_SPARE_SETTINGS) $(addprefix --avoid-net ,$(R31_AVOID_NETS)) --prefix r31 --edits $(R31_PATCH_DIR)/mapped/edits.json \
	    --report $(R31_PATCH_DIR)/mapped/map.rpt --nets $(R31_PATCH_DIR)/mapped/nets.txt \
	    --mapped $(R31_PATCH_DIR)/mapped/mapped.v || { rm -f $<; exit 1; }
	$(R31_PROVE) --golden $(R31_SYNTH) --candidate $(R31_PATCH_DIR)/mapped/mapped.v \
	    --folder $(R31_PATCH_DIR)/prove_mapped $(LIB_FILES) || { rm -f $<; exit 1; }
	cp $(R31_PATCH_DIR)/mapped/map.rpt $(R31_PATCH_DIR)/mapped/nets.txt $(R31_PATCH_DIR)/mapped/mapped.v $(R31_PATCH_DIR)
	cp $(R31_PATCH_DIR)/mapped/edits.json $@

r31-patch: $(R31_EDITS)
	@sed -n '/^function/,/^$$/p' $(R31_PATCH_DIR)/map.rpt
	@echo "r31-patch: $$(wc -l < $(R31_PATCH_DIR)/nets.txt) changed nets in $(R31_PATCH_DIR)/nets.txt"

# BAD CASE
# The case swaps the A1 and B1 inputs of every spare AO22, which changes each
# one that the patch uses, so the proof must find the netlists different.
R31_BAD_CASE := tests/cases/r31_patch_ao22_swapped.sed
R31_BAD_DIR := $(R31_PATCH_DIR)/bad

r31-patch-bad: $(R31_EDITS)
	rm -rf $(R31_BAD_DIR)
	mkdir -p $(R31_BAD_DIR)
	sed -f $(R31_BAD_CASE) $(R31_PATCH_DIR)/mapped.v > $(R31_BAD_DIR)/mapped.v
	if cmp -s $(R31_PATCH_DIR)/mapped.v $(R31_BAD_DIR)/mapped.v; then echo "r31-patch-bad: the case changes nothing"; exit 1; fi
	if $(R31_PROVE) --golden $(R31_SYNTH) --candidate $(R31_BAD_DIR)/mapped.v --folder $(R31_BAD_DIR)/prove \
	    $(LIB_FILES) > $(R31_BAD_DIR)/prove.log 2>&1; then \
	  echo "r31-patch-bad: a mapping with swapped AO22 inputs was proven"; exit 1; \
	fi
	grep -q '^prove_netlists: not proven, exit 1,' $(R31_BAD_DIR)/prove.log \
	    || { cat $(R31_BAD_DIR)/prove.log; echo "r31-patch-bad: the proof stopped for another reason"; exit 1; }
	echo "r31-patch-bad: swapped AO22 inputs, $$(sed -n 's/^prove_netlists: //p' $(R31_BAD_DIR)/prove.log)"
