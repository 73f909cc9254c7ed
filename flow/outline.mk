# OUTLINE FROM THE ABSTRACT
# Speed grade 1g25 keeps release 1.2's die and signal pins, read from the
# committed abstract, so that a chip can take either grade. The core is the
# die inset by core_margin of the flow settings.
OUTLINE_LEF := views/scad_wbe.lef
OUTLINE_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
OUTLINE_MARGIN := $(shell awk '$$1 == "set" && $$2 == "core_margin" {print $$3}' flow/settings.tcl)
OUTLINE_ARGS = --lef $(OUTLINE_LEF) --tech-lef $(OUTLINE_TECH_LEF) --core-margin $(OUTLINE_MARGIN)
OUTLINE_DIR ?= build/outline

.PHONY: outline-pins outline-pins-bad check-outline check-outline-bad
outline-pins: $(OUTLINE_DIR)/outline.tcl $(OUTLINE_DIR)/pins.tcl

$(OUTLINE_DIR)/outline.tcl $(OUTLINE_DIR)/pins.tcl &: $(OUTLINE_LEF) scripts/lef_pins.py flow/settings.tcl | build-root
	mkdir -p $(OUTLINE_DIR)
	python3 scripts/lef_pins.py $(OUTLINE_ARGS) --outline $(OUTLINE_DIR)/outline.tcl --pins $(OUTLINE_DIR)/pins.tcl

# A signal pin with a second shape cannot be placed by one place_pin, so the
# generator must refuse the abstract.
OUTLINE_LEF_BAD := tests/cases/outline_second_shape.sed
outline-pins-bad: | build-root
	mkdir -p $(OUTLINE_DIR)/bad
	sed -f $(OUTLINE_LEF_BAD) $(OUTLINE_LEF) > $(OUTLINE_DIR)/bad/second_shape.lef
	if python3 scripts/lef_pins.py --lef $(OUTLINE_DIR)/bad/second_shape.lef --tech-lef $(OUTLINE_TECH_LEF) \
	    --core-margin $(OUTLINE_MARGIN) --outline $(OUTLINE_DIR)/bad/outline.tcl --pins $(OUTLINE_DIR)/bad/pins.tcl \
	    2> $(OUTLINE_DIR)/bad/lef_pins.log; then \
	  echo "abstract with a second pin shape accepted"; exit 1; \
	fi
	grep -q 'pin dsc_valid: 2 shapes' $(OUTLINE_DIR)/bad/lef_pins.log \
	    || { cat $(OUTLINE_DIR)/bad/lef_pins.log; echo "failed for another reason"; exit 1; }
	echo "second shape case failed as expected"

# OUTLINE CHECK
# OUTLINE_DEF is the final layout unless the caller names another.
OUTLINE_DEF ?= $(FINAL_DIR)/$(FINAL_NAME).def

check-outline: $(OUTLINE_DEF)
	python3 scripts/check_outline.py --def $(OUTLINE_DEF) $(OUTLINE_ARGS)

# One pin moved in a copy of the layout must fail the check on that pin alone.
OUTLINE_BAD := tests/cases/outline_moved_pin.sed
OUTLINE_MOVED_PIN := axi_awvalid
check-outline-bad: $(OUTLINE_DEF) | build-root
	mkdir -p $(OUTLINE_DIR)/bad
	sed -f $(OUTLINE_BAD) $(OUTLINE_DEF) > $(OUTLINE_DIR)/bad/moved_pin.def
	python3 scripts/check_outline.py --def $(OUTLINE_DIR)/bad/moved_pin.def $(OUTLINE_ARGS) \
	    > $(OUTLINE_DIR)/bad/check.log; \
	    status=$$?; test $$status -eq 1 || { cat $(OUTLINE_DIR)/bad/check.log; echo "exit $$status, expected 1"; exit 1; }
	test "$$(grep -c '^FAIL' $(OUTLINE_DIR)/bad/check.log)" -eq 1 \
	    && grep -q '^FAIL pin $(OUTLINE_MOVED_PIN):' $(OUTLINE_DIR)/bad/check.log \
	    || { cat $(OUTLINE_DIR)/bad/check.log; echo "expected one failure, on $(OUTLINE_MOVED_PIN)"; exit 1; }
	grep '^FAIL' $(OUTLINE_DIR)/bad/check.log
	echo "moved pin case failed as expected"

# ABSTRACT PINS
# The pins of a grade's abstract, supply pins included, must equal those of
# release 1.2's, shape for shape. The pins are compared in name order, since
# a database read from DEF lists the supply pins first.
ABSTRACT_PINS = awk '/^  PIN /,/^  END [^ ]+$$/' $(1) \
    | awk '/^  PIN / { if (block != "") print block; block = $$0; next } { block = block "\001" $$0 } \
        END { if (block != "") print block }' | LC_ALL=C sort | tr '\001' '\n'
ABSTRACT_LEF ?= $(HANDOFF_DIR)/$(HANDOFF_NAME).lef
ABSTRACT_BAD := tests/cases/abstract_moved_pin.sed

.PHONY: check-abstract-pins check-abstract-pins-bad
check-abstract-pins: $(ABSTRACT_LEF)
	@diff <($(call ABSTRACT_PINS,$(OUTLINE_LEF))) <($(call ABSTRACT_PINS,$(ABSTRACT_LEF))) \
	    || { echo "abstract pins: $(ABSTRACT_LEF) differs from $(OUTLINE_LEF)"; exit 1; }
	@test "$$($(call ABSTRACT_PINS,$(ABSTRACT_LEF)) | grep -c '^  PIN ')" -gt 0
	@echo "abstract pins: $$($(call ABSTRACT_PINS,$(ABSTRACT_LEF)) | grep -c '^  PIN ') pins equal to $(OUTLINE_LEF)"

check-abstract-pins-bad: $(ABSTRACT_LEF) | build-root
	mkdir -p $(OUTLINE_DIR)/bad
	sed -f $(ABSTRACT_BAD) $(ABSTRACT_LEF) > $(OUTLINE_DIR)/bad/moved_pin.lef
	if $(MAKE) --no-print-directory check-abstract-pins ABSTRACT_LEF=$(OUTLINE_DIR)/bad/moved_pin.lef \
	    > $(OUTLINE_DIR)/bad/abstract.log 2>&1; then \
	  echo "moved pin passed the abstract check"; exit 1; \
	fi
	grep -q '^abstract pins: .* differs' $(OUTLINE_DIR)/bad/abstract.log || { cat $(OUTLINE_DIR)/bad/abstract.log; exit 1; }
	echo "moved pin case failed as expected"
