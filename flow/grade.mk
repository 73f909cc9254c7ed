# SPEED GRADES
# make signoff-1g25 builds grade 1g25 from its sources to GDS, checks its
# routed database against release 2.0's, runs the project's checks on it in
# the three modes and the sign-off command on release 2.1's configuration
# of the grade, whose layout is release 2.0's unchanged. make signoff-2.0
# does the same with release 2.0's checks and configuration. Every other
# target takes GRADE=1g25 to work on the grade's build.
R21_1G25_VARS = HANDOFF_DIR=build/1g25/r21/handoff HANDOFF_NAME=scad_wbe_1g25_r21 VIEWS_DIR=views/1g25_r21 \
    CLOCK_REPORT_OUT=build/1g25/r21/reports 'HANDOFF_MODES=$(R21_MODES)' 'CLOCK_REPORT_MODES=$(R21_MODES)'

.PHONY: signoff-1g25 signoff-2.0 release-2.0 r21-views-1g25
signoff-1g25: build-root
	$(MAKE) GRADE=1g25 grade-signoff GRADE_CONFIG=signoff/scad_wbe_1g25_r21.toml \
	    GRADE_SIGNOFF_OUT=build/signoff/scad_wbe_1g25_r21 GRADE_LOG_DIR=build/1g25/r21/logs \
	    'GRADE_FIRST_CHECKS=check-released check-released-bad' \
	    'GRADE_LAST_CHECKS=spare-report spare-report-bad early-bad' \
	    $(R21_1G25_VARS)

signoff-2.0: build-root
	$(MAKE) GRADE=1g25 grade-signoff

# make release-2.0 rebuilds the grade's routed database and checks it
# against release 2.0's hash.
release-2.0: build-root
	$(MAKE) GRADE=1g25 route
	$(MAKE) GRADE=1g25 check-released

# The committed views of release 2.1's layout of the grade.
r21-views-1g25:
	$(MAKE) GRADE=1g25 views $(R21_1G25_VARS)

# COMPACT DERIVATIVE
# make signoff-compact builds the derivative from its sources to GDS, runs
# the project's checks on it and the sign-off command on its configuration.
# make release-3.0 rebuilds its routed database and checks the hash of
# release 3.0's.
.PHONY: signoff-compact release-3.0 compact-views
signoff-compact: build-root
	$(MAKE) GRADE=compact compact-signoff

release-3.0: build-root
	$(MAKE) GRADE=compact route
	$(MAKE) GRADE=compact check-released

compact-views:
	$(MAKE) GRADE=compact views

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
# The grade's copy is release 1.2's patched copy with the grade's own
# patches on top, so the tree and release 1.2's copy stay as they are.
GRADE_PATCHES := $(sort $(wildcard grades/$(GRADE)/*.patch))

.PHONY: grade-src
$(GRADE_SRC).key: FORCE $(ECO_SRC)/.done
	@$(STAGE_KEY) $@ --input $(ECO_SRC).key $(GRADE_PATCHES)

$(GRADE_SRC)/.done: $(GRADE_SRC).key
	rm -rf $(GRADE_SRC)
	cp -r $(ECO_SRC) $(GRADE_SRC)
	rm -f $(GRADE_SRC)/.done
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { rm -f $<; exit 1; }; \
	done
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
