# CONSTRAINTS BY SPEED GRADE
# Every grade's SDCs are written from the grade table and one template per
# mode. The base grade's stay in constraints/, and each other grade's go into
# a folder of its own there.
GRADE ?= base
GRADE_TABLE := constraints/grades.tsv
SDC_TEMPLATES := constraints/template
GRADE_SDC_DIR := constraints$(if $(filter-out base,$(SDC_GRADE)),/$(SDC_GRADE))
WRITE_SDC := python3 scripts/grade_sdc.py --table $(GRADE_TABLE) --templates $(SDC_TEMPLATES)
SDC_CHECK_DIR := build/sdc
SDC_CASES := $(sort $(wildcard tests/cases/sdc_*.sed))

# $(call compare_sdc,FOLDER) compares a folder of SDCs with the generated set.
# diff exits 1 on a difference, and 2 where it cannot compare.
compare_sdc = diff -ru --exclude=template --exclude=grades.tsv $(1) $(SDC_CHECK_DIR)/generated

.PHONY: sdc check-sdc check-sdc-bad
sdc:
	$(WRITE_SDC) --out constraints

check-sdc: | build-root
	rm -rf $(SDC_CHECK_DIR)
	$(WRITE_SDC) --out $(SDC_CHECK_DIR)/generated > /dev/null
	@$(call compare_sdc,constraints) \
	    || { echo "sdc check: the committed SDCs are not what the grade table and templates give, see make sdc"; exit 1; }
	@echo "sdc check: every committed SDC matches the grade table and templates"

# Each case is named sdc_GRADE_MODE_WHAT.sed and edits a copy of that grade's
# committed SDC. The comparison must then fail on that file alone.
check-sdc-bad: check-sdc
	@test -n "$(SDC_CASES)"
	@for case in $(SDC_CASES); do \
	  name=$$(basename $$case .sed); \
	  IFS=_ read -r _ grade mode _ <<< $$name; \
	  file=$$([[ $$grade == base ]] && echo $$mode.sdc || echo $$grade/$$mode.sdc); \
	  copy=$(SDC_CHECK_DIR)/$$name; \
	  mkdir -p $$copy; \
	  cp -r constraints/. $$copy/; \
	  sed -f $$case constraints/$$file > $$copy/$$file || exit 1; \
	  cmp -s constraints/$$file $$copy/$$file && { echo "$$name: the case changes nothing"; exit 1; }; \
	  $(call compare_sdc,$$copy) > $$copy.log 2>&1; status=$$?; \
	  [[ $$status == 0 ]] && { echo "$$name: accepted"; exit 1; }; \
	  [[ $$status == 1 && $$(grep -c '^diff \|^Only in ' $$copy.log) == 1 ]] && grep -q "^diff .* $$copy/$$file " $$copy.log \
	      || { echo "$$name: the comparison failed for another reason"; cat $$copy.log; exit 1; }; \
	  echo "$$name: rejected, $$file differs:"; \
	  grep '^[-+][^-+]' $$copy.log; \
	done
