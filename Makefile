# Amarante-TL1 build

SHELL := /bin/bash
SIGNOFF_JOBS ?= 8

include flow/bank/bank.mk
include flow/top/top.mk
include model/model.mk

.PHONY: ci function bench early checks signoff clean picture check-floorplan-bank

# Function checks on the RTL, each level in a folder of its own
bench:
	signoff run signoff/tl1_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/tl1_top.bench

function:
	signoff run signoff/tl1_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/tl1_top.function
	signoff run signoff/tl1_bank.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/tl1_bank.function

# Constraints and taps on the placed bank and the synthesized top
early: bank-place bank-abstract top-synth
	signoff run signoff/tl1_bank.toml --early $(BANK_BUILD)/3_3_place.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/tl1_top.toml --early $(TOP_SYNTH_DIR)/1_synth.v -j $(SIGNOFF_JOBS)

# The test command of continuous integration
ci: function bank-place early check-floorplan-bank

clean:
	rm -rf build/*

# Floorplan and scan targets on a placed database, and the same check on a damaged copy
CHECK_FLOORPLAN = openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-bank: $(BANK_BUILD)/3_3_place.odb
	CHECK_LEVEL=bank CHECK_ODB=$< $(CHECK_FLOORPLAN) | grep "^check:"; exit $${PIPESTATUS[0]}
	@mkdir -p build/check
	CHECK_ODB=$< CHECK_BAD_ODB=build/check/bank_damaged.odb openroad -exit -no_init tests/cases/floorplan_damage.tcl > /dev/null
	CHECK_LEVEL=bank CHECK_ODB=build/check/bank_damaged.odb $(CHECK_FLOORPLAN) > build/check/bank_damaged.log 2>&1; \
	  status=$$?; grep "^check: FAIL" build/check/bank_damaged.log; \
	  if [ $$status -eq 0 ]; then echo "check: the damaged floorplan passed"; exit 1; fi; \
	  grep -q "is MX, not one of" build/check/bank_damaged.log && grep -q "is not on M6 in the corridor" build/check/bank_damaged.log \
	  || { echo "check: the damaged floorplan failed for another reason"; exit 1; }
	@echo "check: the damaged floorplan failed as expected"

# The README's layout picture, made from the placed bank
picture: $(BANK_BUILD)/3_3_place.odb
	@mkdir -p build/picture
	PICTURE_ODB=$< PICTURE_BOXES=build/picture/tl1_bank_boxes.txt openroad -exit -no_init scripts/layout_boxes.tcl > build/picture/boxes.log
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/tl1_bank_boxes.txt doc/images/tl1_bank_place.png
