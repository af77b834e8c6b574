# Amarante-TL1 build

SHELL := /bin/bash
SIGNOFF_JOBS ?= 8

include flow/bank/bank.mk
include flow/top/top.mk
include flow/top/clock.mk
include model/model.mk
include scripts/timing.mk
include scripts/handoff.mk

.PHONY: ci function bench early checks signoff clean picture check-floorplan-bank

# Function checks on the RTL, each level in a folder of its own
bench:
	signoff run signoff/tl1_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/tl1_top.bench

function:
	signoff run signoff/tl1_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/tl1_top.function
	signoff run signoff/tl1_bank.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/tl1_bank.function

# Constraints and taps on the placed bank and the synthesized top
early: bank-place bank-abstract top-synth
	signoff run signoff/tl1_bank.toml --early $(BANK_BUILD)/3_3_place.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/tl1_top.toml --early $(TOP_SYNTH_DIR)/1_synth.v -j $(SIGNOFF_JOBS)

# The test command of continuous integration
ci: function bank-place early check-floorplan-bank

clean:
	rm -rf build/*

# Every level from the checkout to GDS, the command on each, then the project's own
# scripts. Every step runs, and the target fails at the end if any step failed.
SIGNOFF_STEPS = signoff-bank signoff-top scan-shift reset-x flat-timing targets

# The bank's ECO repairs and routes again (about an hour, run bank-route-7). The top's global
# route stops after fifteen passes and hands on what overflow is left, and its detailed route
# stops after twelve passes (run top-congestion-6).
SIGNOFF_BANK_SETTINGS =
SIGNOFF_TOP_SETTINGS = TOP_GROUTE_PASSES=15 TOP_ALLOW_OVERFLOW=1 TOP_ROUTE_END_ITER=11

signoff:
	$(MAKE) bank-gds bank-abstract BANK_ABSTRACT_SOURCE=final $(SIGNOFF_BANK_SETTINGS)
	$(MAKE) top-gds TOP_BANK_VIEWS=$(BANK_BUILD) $(SIGNOFF_TOP_SETTINGS)
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; $(MAKE) $$step TOP_BANK_VIEWS=$(BANK_BUILD) || status=1; \
	done; exit $$status

.PHONY: signoff-bank signoff-top
# Each level's figures go to runs/signoff.csv, which sign-off's record check reads.
signoff-bank:
	signoff run signoff/tl1_bank.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/tl1_bank

signoff-top:
	signoff run signoff/tl1_top.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/tl1_top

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

# Scan shift through every chain of the routed bank and top, and four-state reset
# simulations of the RTL and the netlists, each also run once on a damaged input
SIM_CHECKS = build/sim_checks
SIM_PYTHON ?= python3
SIM_BANK_ODB ?= $(BANK_BUILD)/final.odb
SIM_BANK_CHAINS ?= $(BANK_BUILD)/scan_chains.tsv
SIM_TOP_ODB ?= $(TOP_BUILD)/final.odb
SIM_TOP_CHAINS ?= $(TOP_BUILD)/3_scan_chains.tsv

.PHONY: scan-shift reset-x

scan-shift: $(SIM_BANK_ODB) $(SIM_TOP_ODB)
	$(SIM_PYTHON) scripts/scan_shift.py --level bank --odb $(SIM_BANK_ODB) --record $(SIM_BANK_CHAINS) \
	  --work $(SIM_CHECKS)/scan_bank
	$(SIM_PYTHON) tests/cases/scan_damage.py $(SIM_CHECKS)/scan_bank/tl1_bank.v $(SIM_CHECKS)/scan_damaged/tl1_bank.v
	$(SIM_PYTHON) scripts/scan_shift.py --level bank --netlist $(SIM_CHECKS)/scan_damaged/tl1_bank.v \
	  --record $(SIM_BANK_CHAINS) --label "bank damaged" --work $(SIM_CHECKS)/scan_damaged > $(SIM_CHECKS)/scan_damaged.log 2>&1; \
	  status=$$?; grep "^fault:\|^scan-shift bank damaged" $(SIM_CHECKS)/scan_damaged.log; \
	  if [ $$status -eq 0 ]; then echo "scan-shift: the damaged netlist passed"; exit 1; fi; \
	  grep -q "^fault: chain 0: simulated against" $(SIM_CHECKS)/scan_damaged.log \
	  && grep -q "^fault: chain 2: simulated against" $(SIM_CHECKS)/scan_damaged.log \
	  && grep -q "are on no chain" $(SIM_CHECKS)/scan_damaged.log \
	  || { echo "scan-shift: the damaged netlist failed for another reason"; exit 1; }
	@echo "scan-shift: the damaged netlist failed as expected"
	$(SIM_PYTHON) scripts/scan_shift.py --level top --odb $(SIM_TOP_ODB) --bank-netlist $(SIM_CHECKS)/scan_bank/tl1_bank.v \
	  --record $(SIM_TOP_CHAINS) --work $(SIM_CHECKS)/scan_top

reset-x: $(SIM_BANK_ODB) $(SIM_TOP_ODB)
	$(SIM_PYTHON) scripts/reset_x.py --level bank --work $(SIM_CHECKS)/reset_bank_rtl
	$(SIM_PYTHON) scripts/reset_x.py --level top --work $(SIM_CHECKS)/reset_top_rtl
	$(SIM_PYTHON) scripts/reset_x.py --level bank --odb $(SIM_BANK_ODB) --work $(SIM_CHECKS)/reset_bank_netlist
	$(SIM_PYTHON) scripts/reset_x.py --level top --odb $(SIM_TOP_ODB) --bank-netlist $(SIM_CHECKS)/reset_bank_netlist/tl1_bank.v \
	  --work $(SIM_CHECKS)/reset_top_netlist
	$(SIM_PYTHON) tests/cases/reset_damage.py $(SIM_CHECKS)/reset_damaged/rtl
	for level in bank top; do \
	  $(SIM_PYTHON) scripts/reset_x.py --level $$level --rtl-dir $(SIM_CHECKS)/reset_damaged/rtl \
	    --label "$$level RTL damaged" --work $(SIM_CHECKS)/reset_damaged/$$level > $(SIM_CHECKS)/reset_damaged/$$level.log 2>&1; \
	  status=$$?; grep "^reset-x " $(SIM_CHECKS)/reset_damaged/$$level.log; \
	  if [ $$status -eq 0 ]; then echo "reset-x: the damaged $$level RTL passed"; exit 1; fi; \
	  grep -q "error: cycle .* is unknown" $(SIM_CHECKS)/reset_damaged/$$level.log \
	  || { echo "reset-x: the damaged $$level RTL failed for another reason"; exit 1; }; \
	done
	@echo "reset-x: the damaged RTL failed as expected"
