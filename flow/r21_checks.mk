# RELEASE 2.1 CHECKS
# Both run on the released layout of the grade that GRADE selects, and write
# only into a folder of their own.
R21_CHECK_DIR ?= $(if $(filter base,$(GRADE)),build/r21,build/$(GRADE)/r21)
R21_CONFIG ?= signoff/scad_wbe$(if $(filter base,$(GRADE)),,_$(GRADE))_r21.toml

.PHONY: spare-report spare-report-bad early-bad check-released check-released-bad

# RELEASED DATABASES
# Release 2.1's layouts are the databases of releases 1.2 and 2.0 as make
# rebuilds them. Each must keep the SHA-256 that its release run recorded:
# release 1.0's start and release 1.2's ECO for the base grade, release
# 2.0's routed database for grade 1g25.
RELEASED_HASHES := flow/released.sha256
RELEASED_DBS ?= $(if $(filter base,$(GRADE)),$(START_DB) $(FINAL_DB),$(FINAL_DB))
RELEASED_DIR = $(R21_CHECK_DIR)/released

check-released:
	mkdir -p $(RELEASED_DIR)
	@for db in $(RELEASED_DBS); do \
	  grep -E "^[0-9a-f]{64}  $$db$$" $(RELEASED_HASHES) > $(RELEASED_DIR)/$$(basename $$db).sha256 \
	      || { echo "released: no hash of $$db in $(RELEASED_HASHES)"; exit 1; }; \
	  sha256sum --strict -c $(RELEASED_DIR)/$$(basename $$db).sha256 || { echo "released: $$db differs"; exit 1; }; \
	done

# A hash with one digit changed must fail the comparison.
check-released-bad:
	mkdir -p $(RELEASED_DIR)
	@db=$(FINAL_DB); \
	grep -E "^[0-9a-f]{64}  $$db$$" $(RELEASED_HASHES) \
	    | awk '{ first = substr($$1, 1, 1); $$1 = (first == "0" ? "1" : "0") substr($$1, 2); print $$1 "  " $$2 }' \
	    > $(RELEASED_DIR)/bad.sha256; \
	test -s $(RELEASED_DIR)/bad.sha256 || { echo "released: no hash of $$db"; exit 1; }; \
	if sha256sum --strict -c $(RELEASED_DIR)/bad.sha256 > $(RELEASED_DIR)/bad.out 2>&1; then \
	  echo "released: a wrong hash of $$db passed"; exit 1; \
	fi; \
	echo "released: a wrong hash of $$db fails: $$(cat $(RELEASED_DIR)/bad.out | head -n 1)"

# SPARE REPORT
# The spare stage's report names the clusters and the spare flops, and the
# stage's settings name the gates of a cluster.
SPARE_NETLIST ?= $(FINAL_DIR)/$(FINAL_NAME).v
SPARE_LIST ?= $(SPARES_REPORT)
SPARE_SETTINGS ?= $(if $(GRADE_SETTINGS),$(GRADE_SETTINGS),flow/func_eco.tcl)
SPARE_OUT ?= $(R21_CHECK_DIR)/spares/spare_use.rpt
SPARE_LEFS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARE_REPORT = python3 scripts/spare_report.py --list $(SPARE_LIST) --settings $(SPARE_SETTINGS) --lef $(SPARE_LEFS)

# A grade may also write its spares by cell and clock (SPARE_SUMMARY) and
# hold them to another layout's summary (SPARE_COMPARE). Both are off here.
SPARE_SUMMARY ?=
SPARE_COMPARE ?=

spare-report:
	$(SPARE_REPORT) --netlist $(SPARE_NETLIST) --out $(SPARE_OUT)$(if $(SPARE_SUMMARY), --summary $(SPARE_SUMMARY))$(if $(SPARE_COMPARE), --compare $(SPARE_COMPARE))

# One case deletes a listed spare flop, which must stop the report. The other
# joins an input of a spare gate to a logic net, which must leave that gate
# the one gate or flop used beyond those of the good netlist. Its cluster's
# tie cell then counts as used too.
SPARE_BAD_DIR = $(R21_CHECK_DIR)/spares/bad
SPARE_MISSING_CASE := tests/cases/spare_missing_flop.sed
SPARE_MISSING_NAME := spare_half_clk_2
SPARE_JOINED_CASE := tests/cases/spare_joined_nand.sed
SPARE_JOINED_NAME := spare_cluster_5_nand_1

spare-report-bad:
	mkdir -p $(SPARE_BAD_DIR)
	@for case in $(SPARE_MISSING_CASE) $(SPARE_JOINED_CASE); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(SPARE_NETLIST) > $(SPARE_BAD_DIR)/$$name.v || exit 1; \
	  cmp -s $(SPARE_NETLIST) $(SPARE_BAD_DIR)/$$name.v && { echo "$$name: the case changes nothing"; exit 1; }; \
	  $(SPARE_REPORT) --netlist $(SPARE_BAD_DIR)/$$name.v --out $(SPARE_BAD_DIR)/$$name.rpt \
	      > $(SPARE_BAD_DIR)/$$name.log 2>&1; \
	  echo $$? > $(SPARE_BAD_DIR)/$$name.status; \
	done
	@log=$(SPARE_BAD_DIR)/spare_missing_flop.log; \
	if [ $$(cat $(SPARE_BAD_DIR)/spare_missing_flop.status) = 0 ]; then echo "spare_missing_flop: accepted"; exit 1; fi; \
	grep -q '^spare report: FAIL, listed spare cells missing from the netlist: $(SPARE_MISSING_NAME)$$' $$log \
	    || { echo "spare_missing_flop: stopped without naming $(SPARE_MISSING_NAME)"; tail -n 5 $$log; exit 1; }; \
	echo "spare_missing_flop: rejected, $$(sed -n 's/^spare report: FAIL, //p' $$log)"
	@$(SPARE_REPORT) --netlist $(SPARE_NETLIST) --out $(SPARE_BAD_DIR)/good.rpt > $(SPARE_BAD_DIR)/good.log 2>&1 \
	    || { echo "spare report of the good netlist failed"; tail -n 5 $(SPARE_BAD_DIR)/good.log; exit 1; }
	@report=$(SPARE_BAD_DIR)/spare_joined_nand.rpt; \
	[ $$(cat $(SPARE_BAD_DIR)/spare_joined_nand.status) = 0 ] \
	    || { echo "spare_joined_nand: the report failed"; tail -n 5 $(SPARE_BAD_DIR)/spare_joined_nand.log; exit 1; }; \
	used=$$(awk '/^gates and flops / { print $$5 }' $$report); \
	before=$$(awk '/^gates and flops / { print $$5 }' $(SPARE_BAD_DIR)/good.rpt); \
	[ -n "$$before" ] || { echo "spare_joined_nand: no count of used spares in the good netlist's report"; exit 1; }; \
	grep -q '^  $(SPARE_JOINED_NAME) ' $$report && [ "$$used" = $$((before + 1)) ] \
	    || { echo "spare_joined_nand: $(SPARE_JOINED_NAME) is not the one more used gate or flop ($$before used before, $$used after)"; exit 1; }; \
	echo "spare_joined_nand: $$(grep '^  $(SPARE_JOINED_NAME) ' $$report | sed 's/  */ /g;s/^ //')"

# CAPTURE MODE IN THE CONFIGURATION
# Each release 2.1 configuration repeats the locked capture clock without
# optional. A copy with the capture mode taken out must then fail an early
# run on the released layout's DEF, on the sdc check.
EARLY_BAD_DIR = $(R21_CHECK_DIR)/early_bad
EARLY_BAD_COPY = $(EARLY_BAD_DIR)/$(notdir $(R21_CONFIG))
EARLY_BAD_OUT = build/signoff/$(basename $(notdir $(R21_CONFIG)))_early_bad
EARLY_BAD_DEF ?= $(FINAL_DIR)/$(FINAL_NAME).def

early-bad:
	test -s $(EARLY_BAD_DEF)
	mkdir -p $(EARLY_BAD_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    cut = re.sub(r"\n\[\[mode\]\]\nname = \"capture\"\nsdc = \[[^]]*\]\n", "\n", text); \
	    sys.exit("early bad case: no capture mode to take out") if cut == text else open(sys.argv[2], "w").write(cut)' \
	    $(R21_CONFIG) $(EARLY_BAD_COPY)
	@if signoff run $(EARLY_BAD_COPY) -j $(TOOL_THREADS) --early $(EARLY_BAD_DEF) --out $(EARLY_BAD_OUT) \
	    > $(EARLY_BAD_DIR)/signoff.log 2>&1; then \
	  echo "early bad case: $(R21_CONFIG) without its capture mode passed"; exit 1; \
	fi
	@grep -E '^(FAIL|ERROR) ' $(EARLY_BAD_DIR)/signoff.log
	@grep -qE '^FAIL +sdc ' $(EARLY_BAD_DIR)/signoff.log \
	    || { echo "early bad case: failed, but not on the sdc check"; tail -n 5 $(EARLY_BAD_DIR)/signoff.log; exit 1; }
	@echo "early bad case: $(R21_CONFIG) without its capture mode fails the sdc check"

# CAPTURE BY CLASS
# Every capture endpoint at SS, TT and FF, counted by the kind of path that
# ends there, with the worst slack and the failing count of each kind. The
# extraction is sign-off's, from a run of the release 2.1 configuration.
CLASSES_MODE_SDC ?= $(GRADE_SDC_DIR)/capture.sdc
CLASSES_SPEF_DIR ?= build/signoff/$(basename $(notdir $(R21_CONFIG)))/parasitics
CLASSES_DB ?= $(FINAL_DB)
CLASSES_DIR = $(R21_CHECK_DIR)/classes

.PHONY: capture-classes
capture-classes:
	mkdir -p $(CLASSES_DIR)
	@for corner in SS TT FF; do \
	  test -s $(CLASSES_SPEF_DIR)/$$corner.spef || { echo "capture classes: no $(CLASSES_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	  CLASSES_DB=$(CLASSES_DB) CLASSES_SPEF=$(CLASSES_SPEF_DIR)/$$corner.spef CLASSES_SDC=$(CLASSES_MODE_SDC) \
	  GRADE=$(SDC_GRADE) CLASSES_CORNER=$$corner CLASSES_REPORT=$(CLASSES_DIR)/capture_$$corner.rpt \
	      taskset -c $(PNR_CPUS) $(PNR_SCRIPT) flow/mode_classes.tcl > $(CLASSES_DIR)/capture_$$corner.log 2>&1 \
	      || { tail -n 20 $(CLASSES_DIR)/capture_$$corner.log; exit 1; }; \
	  cat $(CLASSES_DIR)/capture_$$corner.rpt; \
	done
