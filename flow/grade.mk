# RELEASE 3.2
# Release 3.2 lays out each configuration that ships anew from its mended
# sources (eco/r32/): the base grade (GRADE=r32, revision 3), grade 1g25 and
# the compact derivative (both revision 2). Each sign-off target builds its
# layout from the sources to GDS, runs the project's checks on it and then
# the sign-off command on the configuration. Every other target takes
# GRADE=NAME to work on that build. Releases 2.0, 2.1 and 3.0 of grade 1g25
# and of the derivative build from their commits (README.rst, Releases).
.PHONY: signoff-r32 signoff-1g25 signoff-compact views-r32 views-1g25 views-compact
signoff-r32: build-root
	$(MAKE) GRADE=r32 grade-signoff

signoff-1g25: build-root
	$(MAKE) GRADE=1g25 grade-signoff

signoff-compact: build-root
	$(MAKE) GRADE=compact compact-signoff

# make release-3.2 rebuilds the three routed databases and checks each
# against its released hash (flow/released.sha256).
.PHONY: release-3.2
release-3.2: build-root
	@for grade in r32 1g25 compact; do \
	  $(MAKE) GRADE=$$grade route && $(MAKE) GRADE=$$grade check-released || exit 1; \
	done

# The committed views of each layout.
views-r32 views-1g25 views-compact: views-%:
	$(MAKE) GRADE=$* views

# RELEASE 1.2 AT 1.25 GHZ
# Release 1.2's routed database timed with the grade's constraints, with
# its failing endpoints counted by class.
BASE_AT_1G25 := build/1g25/release_1.2
CLASSES_RUN = GRADE=$(1) CLASSES_DB=$(2) CLASSES_SPEF=$(3) CLASSES_REPORT=$(4) PNR_RESULTS=$(dir $(4)) \
    PNR_SDC=constraints/$(1)/func.sdc PNR_SHIFT_SDC=constraints/$(1)/shift.sdc \
    taskset -c $(PNR_CPUS) $(PNR_SCRIPT) flow/endpoint_classes.tcl

.PHONY: release-1.2-at-1g25
release-1.2-at-1g25: $(ECO_DIR)/13_func_eco.odb
	mkdir -p $(BASE_AT_1G25)
	$(call CLASSES_RUN,1g25,$(ECO_DIR)/13_func_eco.odb,$(ECO_DIR)/13_func_eco.spef,$(BASE_AT_1G25)/endpoint_classes.rpt) \
	    > $(BASE_AT_1G25)/endpoint_classes.log 2>&1 || { tail -n 20 $(BASE_AT_1G25)/endpoint_classes.log; exit 1; }
	cat $(BASE_AT_1G25)/endpoint_classes.rpt

ifneq ($(GRADE),base)
ifneq ($(GRADE_SRC),)

# GRADE SOURCES
# A configuration's copy is release 1.2's patched copy with its own patches
# on top (GRADE_PATCHES, grades/NAME/*.patch unless its grade.mk names
# others), then release 3.2's mends (GRADE_MEND_PATCHES), so the tree and
# release 1.2's copy stay as they are. The mends' hunks of the design
# description name the copy's folder as @COPY@, so its paths are set to
# that before them and to the copy's own after.
GRADE_PATCHES ?= $(sort $(wildcard grades/$(GRADE)/*.patch))
GRADE_MEND_PATCHES ?=

.PHONY: grade-src
$(GRADE_SRC).key: FORCE $(ECO_SRC)/.done
	@$(STAGE_KEY) $@ --input $(ECO_SRC).key $(GRADE_PATCHES) $(GRADE_MEND_PATCHES) \
	    --text 'PATCHES=$(GRADE_PATCHES)' 'MEND_PATCHES=$(GRADE_MEND_PATCHES)' 

$(GRADE_SRC)/.done: $(GRADE_SRC).key
	rm -rf $(GRADE_SRC)
	cp -r $(ECO_SRC) $(GRADE_SRC)
	rm -f $(GRADE_SRC)/.done
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { rm -f $<; exit 1; }; \
	done
	sed -i -E 's#build/[a-z0-9_]+_src/#@COPY@/#g' $(GRADE_SRC)/design.json
	for patch in $(GRADE_MEND_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { rm -f $<; exit 1; }; \
	done
	sed -i 's#@COPY@/#$(GRADE_SRC)/#g' $(GRADE_SRC)/design.json
	! grep -n '@COPY@\|build/[a-z0-9_]*_src/' $(GRADE_SRC)/design.json | grep -v '$(GRADE_SRC)/' \
	    || { rm -f $<; echo "$(GRADE_SRC)/design.json names another copy"; exit 1; }
	touch $@

grade-src: $(GRADE_SRC)/.done
endif

# OUTLINE
# The floorplan reads the die, the core and the pins that flow/outline.mk
# takes from release 1.2's abstract.
$(PNR_DIR)/1_floorplan.key: $(GRADE_OUTLINE)

# SIGN-OFF
# The same own checks as release 1.2's, less those of the functional ECO,
# and the outline against release 1.2's abstract. A failing check does not
# stop the others or the command, but fails the target at the end.
GRADE_CHECKS := check-clocks-bad check-outline check-outline-bad equiv-final clock-report clock-report-bad \
    scan-shift scan-shift-bad xsim xsim-bad cell-classes cell-classes-bad handoff handoff-bad \
    check-abstract-pins check-abstract-pins-bad

# The final netlist against the grade's RTL, which is release 1.2's.
.PHONY: equiv-final
equiv-final: $(FINAL_DB)
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_DIR)/$(FINAL_NAME).v

GRADE_LOG_DIR ?= build/$(GRADE)

.PHONY: grade-signoff
grade-signoff: build-root
	$(MAKE) $(GDS_FILE) $(FINAL_DIR)/routed.png
	$(call signoff_run,$(GRADE_FIRST_CHECKS) $(GRADE_CHECKS) $(GRADE_LAST_CHECKS),$(GRADE_LOG_DIR),$(GRADE_CONFIG),$(GRADE_SIGNOFF_OUT),)

endif
