# FUNCTIONAL ECO
# Release 1.0's sources stay as they are, and the regular flow rebuilds its
# routed database. The change of release 1.1 is a set of patches in eco/,
# applied to a copy of the sources in the build folder and synthesized there.
# The cones of the new netlist that differ from the start's are patched into
# the start database, so that the start cells keep their places and the tree
# its shape.
START_DB := $(ROUTE_DIR)/12_eco.odb
START_DEF := $(ROUTE_DIR)/12_eco.def
START_SYNTH := $(SYNTH_NETLIST)
ECO_DIR := build/eco
ECO_PATCH := $(ECO_DIR)/patch.tcl

# PATCHED COPY
# The copy holds what the patches touch: RTL, testbench, model, vectors and
# the design description, whose paths name the copy.
ECO_SRC := build/eco_src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model design.json $(wildcard tests/cases/*.hex)
ECO_SYNTH_DIR := build/eco_synth
NEW_SYNTH := $(ECO_SYNTH_DIR)/scad_wbe.v

.PHONY: start eco eco-src
$(ECO_SRC).key: FORCE | build-root
	@$(STAGE_KEY) $@ --input $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f -not -path "*/__pycache__/*"))

$(ECO_SRC)/.done: $(ECO_SRC).key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model design.json $(ECO_SRC)
	cp tests/cases/*.hex $(ECO_SRC)/tests/cases
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { rm -f $<; exit 1; }; \
	done
	touch $@

eco-src: $(ECO_SRC)/.done

$(eval $(call synth_rules,$(ECO_SYNTH_DIR),$(ECO_SRC)/rtl,$(ECO_SRC)/.done))

# The start is release 1.0's routed database, built by the regular flow.
start: $(START_DB)
	@echo "start: $$(sha256sum $(START_DB) | cut -c1-64)  $(START_DB)"

# PATCH
# The registers that only one netlist has are cut out of both, and an
# equivalence run lists every point whose logic differs. The patch reads
# start nets of the same function where it can, corrects a point's start
# logic under a condition where that is smaller, and copies the new
# netlist's gates for the rest. The patched start netlist is then proven
# equal to the new one. Points that the proof finds different are copied
# whole in the next round, for at most three rounds.
$(ECO_DIR)/patch.key: FORCE $(START_DB) $(NEW_SYNTH)
	@mkdir -p $(ECO_DIR)
	@$(STAGE_KEY) $@ --input scripts/eco_diff.py $(ECO_POINTS_INPUTS) $(START_SYNTH) $(START_DEF) $(NEW_SYNTH) \
	    --text 'LIB_FILES=$(LIB_FILES)'

$(ECO_PATCH): $(ECO_DIR)/patch.key
	rm -rf $(ECO_DIR)/cut $(ECO_DIR)/points.txt $(ECO_DIR)/whole.txt $(ECO_DIR)/differ.txt
	python3 scripts/eco_diff.py cut --old $(START_SYNTH) --new $(NEW_SYNTH) \
	    $(addprefix --lib ,$(LIB_FILES)) --folder $(ECO_DIR)/cut || { rm -f $<; exit 1; }
	$(ECO_POINTS) --cut $(ECO_DIR)/cut --folder $(ECO_DIR)/points --out $(ECO_DIR)/points.txt \
	    $(LIB_FILES) || { rm -f $<; exit 1; }
	touch $(ECO_DIR)/whole.txt
	for round in 1 2 3; do \
	  python3 scripts/eco_diff.py patch --old $(START_SYNTH) --new $(NEW_SYNTH) \
	      $(addprefix --lib ,$(LIB_FILES)) --start $(START_DEF) --points $(ECO_DIR)/points.txt \
	      --whole $(ECO_DIR)/whole.txt --out $(ECO_DIR)/patch.json --report $(ECO_DIR)/patch.rpt \
	      --patched $(ECO_DIR)/patched.v || break; \
	  if $(ECO_POINTS) --prove --old $(ECO_DIR)/patched.v --new $(NEW_SYNTH) --folder $(ECO_DIR)/prove \
	      --out $(ECO_DIR)/differ.txt $(LIB_FILES); then \
	    echo "patch: proven in round $$round"; exit 0; \
	  fi; \
	  test -s $(ECO_DIR)/differ.txt || break; \
	  echo "patch: round $$round leaves $$(wc -l < $(ECO_DIR)/differ.txt) points that differ, copied whole next"; \
	  cat $(ECO_DIR)/differ.txt >> $(ECO_DIR)/whole.txt; \
	done; \
	rm -f $< $@; echo "patch: not proven"; exit 1

# STAGE
ECO_RUN = PNR_RESULTS=$(ECO_DIR) ECO_START=$(START_DB) ECO_PATCH=$(ECO_PATCH) PNR_SDC=$(PNR_SDC) \
    PNR_SHIFT_SDC=$(SHIFT_SDC) taskset -c $(PNR_CPUS) $(PNR_SCRIPT)

$(ECO_DIR)/13_func_eco.key: FORCE $(START_DB) $(ECO_PATCH)
	@$(STAGE_KEY) $@ --input flow/func_eco.tcl $(ECO_PATCH) $(START_DB) $(ROUTE_SETTINGS) $(FLOW_INPUTS) \
	    --text $(FLOW_TEXTS)

$(ECO_DIR)/13_func_eco.odb: $(ECO_DIR)/13_func_eco.key
	mkdir -p $(ECO_DIR)/logs
	$(ECO_RUN) flow/func_eco.tcl > $(ECO_DIR)/logs/13_func_eco.log 2>&1 \
	    || { rm -f $<; tail -n 30 $(ECO_DIR)/logs/13_func_eco.log; exit 1; }

eco: $(GDS_FILE) $(FINAL_DIR)/routed.png
	cat $(ECO_DIR)/patch.rpt | head -n 5
	cat $(ECO_DIR)/reports/13_timing_summary.rpt

# FROZEN EXCEPTIONS
# Sign-off holds the layout to its start. The start cells that the patch
# removed and the registers that it added are its exceptions, written from
# the stage's change list into the section that sign-off includes.
FROZEN_SECTION := signoff/scad_wbe_eco.frozen.toml
FROZEN_BUILT := $(ECO_DIR)/scad_wbe_eco.frozen.toml

.PHONY: frozen-except eco-bad
frozen-except: $(ECO_DIR)/13_func_eco.odb
	python3 scripts/frozen_except.py --changes $(ECO_DIR)/reports/13_changes.rpt --patch $(ECO_DIR)/patch.json \
	    --start $(START_DEF) --out $(FROZEN_BUILT)
	cmp -s $(FROZEN_BUILT) $(FROZEN_SECTION) || echo "frozen-except: $(FROZEN_SECTION) differs from $(FROZEN_BUILT)"

# BAD CASES
# A point that the new netlist lacks stops the patch, two equal netlists stop
# the listing of points, a resized start cell stops the exceptions, and a
# patched netlist with one correction gate of the wrong function fails the
# proof.
ECO_BAD_DIR := $(ECO_DIR)/bad
eco-bad: $(ECO_PATCH)
	rm -rf $(ECO_BAD_DIR)
	mkdir -p $(ECO_BAD_DIR)
	if python3 scripts/eco_diff.py patch --old $(START_SYNTH) --new $(NEW_SYNTH) $(addprefix --lib ,$(LIB_FILES)) \
	    --start $(START_DEF) --points tests/cases/eco_points_unknown.txt --out $(ECO_BAD_DIR)/patch.json > $(ECO_BAD_DIR)/patch.log 2>&1; then \
	  echo "eco-bad: a point that names nothing was patched"; exit 1; \
	fi
	grep -q 'point u_regs.no_such_register.* names nothing' $(ECO_BAD_DIR)/patch.log \
	    || { cat $(ECO_BAD_DIR)/patch.log; echo "eco-bad: the patch stopped for another reason"; exit 1; }
	mkdir -p $(ECO_BAD_DIR)/same
	cp $(ECO_DIR)/cut/old.v $(ECO_BAD_DIR)/same/old.v
	cp $(ECO_DIR)/cut/old.v $(ECO_BAD_DIR)/same/new.v
	if $(ECO_POINTS) --cut $(ECO_BAD_DIR)/same --folder $(ECO_BAD_DIR)/points --out $(ECO_BAD_DIR)/points.txt \
	    $(LIB_FILES) > $(ECO_BAD_DIR)/points.log 2>&1; then \
	  echo "eco-bad: two equal netlists gave points to patch"; exit 1; \
	fi
	grep -q 'nothing to patch' $(ECO_BAD_DIR)/points.log \
	    || { cat $(ECO_BAD_DIR)/points.log; echo "eco-bad: the listing stopped for another reason"; exit 1; }
	if python3 scripts/frozen_except.py --changes tests/cases/eco_changes_resized.rpt --patch $(ECO_DIR)/patch.json \
	    --start start.def --out $(ECO_BAD_DIR)/frozen.toml > $(ECO_BAD_DIR)/frozen.log 2>&1; then \
	  echo "eco-bad: a resized start cell was taken as an exception"; exit 1; \
	fi
	grep -q 'a start cell was resized' $(ECO_BAD_DIR)/frozen.log \
	    || { cat $(ECO_BAD_DIR)/frozen.log; echo "eco-bad: the exceptions stopped for another reason"; exit 1; }
	sed -f tests/cases/eco_patched_correction_nor.sed $(ECO_DIR)/patched.v > $(ECO_BAD_DIR)/patched.v
	if cmp -s $(ECO_DIR)/patched.v $(ECO_BAD_DIR)/patched.v; then echo "eco-bad: the patch has no correction gate to change"; exit 1; fi
	if $(ECO_POINTS) --prove --old $(ECO_BAD_DIR)/patched.v --new $(NEW_SYNTH) --folder $(ECO_BAD_DIR)/prove \
	    --out $(ECO_BAD_DIR)/differ.txt $(LIB_FILES) > $(ECO_BAD_DIR)/prove.log 2>&1; then \
	  echo "eco-bad: a patch with a wrong correction gate was proven"; exit 1; \
	fi
	grep -q 'not proven, [0-9]* points differ' $(ECO_BAD_DIR)/prove.log && test -s $(ECO_BAD_DIR)/differ.txt \
	    || { cat $(ECO_BAD_DIR)/prove.log; echo "eco-bad: the proof stopped for another reason"; exit 1; }
	echo "eco-bad: unknown point, equal netlists, resized start cell and wrong correction gate each stopped as expected"
