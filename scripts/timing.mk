# Flat timing and the targets that sign-off does not measure

STA_BUILD ?= build/sta
STA_THREADS ?= 3
VIEWS_BANK ?= $(BANK_BUILD)
VIEWS_TOP ?= $(TOP_BUILD)

.PHONY: flat-timing flat-timing-damage targets targets-damage

# Flat timing, one session for each mode and corner
# Each level's final stage writes final.v and final.spef beside final.odb.
FLAT_SESSIONS = func_SS func_TT func_FF shift_SS shift_TT shift_FF
FLAT_INPUTS = FLAT_TOP_NETLIST=$(VIEWS_TOP)/final.v FLAT_TOP_SPEF=$(VIEWS_TOP)/final.spef \
  FLAT_BANK_NETLIST=$(VIEWS_BANK)/final.v FLAT_BANK_SPEF=$(VIEWS_BANK)/final.spef FLAT_THREADS=$(STA_THREADS)
FLAT_TIMING = sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-timing: $(VIEWS_BANK)/final.odb $(VIEWS_TOP)/final.odb
	@mkdir -p $(STA_BUILD)/flat
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  echo "flat: session $$session"; \
	  $(FLAT_INPUTS) FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} $(FLAT_TIMING) \
	    > $(STA_BUILD)/flat/$$session.log 2>&1 || status=1; \
	  grep "^flat: \(target\|tap\|flip\|macros\|boundary\|func\|shift\|ERROR\|no \)" $(STA_BUILD)/flat/$$session.log; \
	done; \
	exit $$status

# Flat timing on a missing file, on top parasitics twenty times too heavy, and at SS with
# 300 ps of hold uncertainty, each of which must fail
flat-timing-damage: $(VIEWS_BANK)/final.odb $(VIEWS_TOP)/final.odb
	@mkdir -p $(STA_BUILD)/flat
	@$(FLAT_INPUTS) FLAT_TOP_SPEF=$(STA_BUILD)/flat/missing.spef FLAT_MODE=func FLAT_CORNER=SS $(FLAT_TIMING) \
	  > $(STA_BUILD)/flat/missing.log 2>&1; \
	  status=$$?; grep "^flat: ERROR" $(STA_BUILD)/flat/missing.log; \
	  if [ $$status -eq 0 ] || ! grep -q "missing input" $(STA_BUILD)/flat/missing.log; then \
	    echo "flat: the missing parasitics did not stop the check"; exit 1; fi
	@FLAT_TOP_SPEF=$(VIEWS_TOP)/final.spef FLAT_BAD_SPEF=$(STA_BUILD)/flat/damaged.spef tclsh tests/cases/flat_damage.tcl
	@$(FLAT_INPUTS) FLAT_TOP_SPEF=$(STA_BUILD)/flat/damaged.spef FLAT_MODE=func FLAT_CORNER=SS $(FLAT_TIMING) \
	  > $(STA_BUILD)/flat/damaged.log 2>&1; \
	  status=$$?; grep "^flat: target" $(STA_BUILD)/flat/damaged.log; \
	  if [ $$status -eq 0 ]; then echo "flat: the damaged parasitics passed"; exit 1; fi; \
	  grep -q "target insertion delay .* MISS" $(STA_BUILD)/flat/damaged.log \
	    || { echo "flat: the damaged parasitics failed for another reason"; exit 1; }
	@{ echo "source $(abspath constraints/tl1_top_func.sdc)"; echo "set_clock_uncertainty -hold 300 [all_clocks]"; } \
	  > $(STA_BUILD)/flat/hold_damaged.sdc
	@$(FLAT_INPUTS) FLAT_SDC=$(STA_BUILD)/flat/hold_damaged.sdc FLAT_MODE=func FLAT_CORNER=SS $(FLAT_TIMING) \
	  > $(STA_BUILD)/flat/hold_damaged.log 2>&1; \
	  status=$$?; grep "^flat: target hold" $(STA_BUILD)/flat/hold_damaged.log; \
	  if [ $$status -eq 0 ]; then echo "flat: the damaged hold constraint passed"; exit 1; fi; \
	  grep -q "target hold WNS (func SS) .* MISS" $(STA_BUILD)/flat/hold_damaged.log \
	    || { echo "flat: the damaged hold constraint failed for another reason"; exit 1; }
	@echo "flat: the damaged inputs failed as expected"

# Targets of each level, on the routed databases
TARGETS_BANK_ODB ?= $(VIEWS_BANK)/final.odb
TARGETS_TOP_ODB ?= $(VIEWS_TOP)/final.odb
TARGETS_PARASITICS ?= extracted
CHECK_TARGETS = TARGETS_PARASITICS=$(TARGETS_PARASITICS) openroad -threads $(STA_THREADS) -no_init -exit

targets: $(TARGETS_BANK_ODB) $(TARGETS_TOP_ODB)
	@mkdir -p $(STA_BUILD)
	@status=0; \
	for level in bank top; do \
	  odb=$(TARGETS_BANK_ODB); [ $$level = top ] && odb=$(TARGETS_TOP_ODB); \
	  TARGETS_LEVEL=$$level TARGETS_ODB=$$odb $(CHECK_TARGETS) scripts/check_targets.tcl \
	    > $(STA_BUILD)/targets_$$level.log 2>&1 || status=1; \
	  grep "^targets:" $(STA_BUILD)/targets_$$level.log; \
	done; \
	exit $$status

# The same check on damaged copies, which must miss the damaged targets
targets-damage: $(TARGETS_BANK_ODB) $(TARGETS_TOP_ODB)
	@mkdir -p $(STA_BUILD)
	@for level in bank top; do \
	  odb=$(TARGETS_BANK_ODB); [ $$level = top ] && odb=$(TARGETS_TOP_ODB); \
	  expected="bank skew at SS"; [ $$level = top ] && expected="top south vertical channel"; \
	  TARGETS_LEVEL=$$level TARGETS_ODB=$$odb TARGETS_BAD_ODB=$(STA_BUILD)/damaged_$$level.odb \
	    $(CHECK_TARGETS) tests/cases/targets_damage.tcl > $(STA_BUILD)/damage_$$level.log 2>&1 \
	    || { tail -5 $(STA_BUILD)/damage_$$level.log; exit 1; }; \
	  ln -sfn $(basename $(abspath $(TARGETS_BANK_ODB))).spef $(STA_BUILD)/damaged_bank.spef; \
	  TARGETS_LEVEL=$$level TARGETS_ODB=$(STA_BUILD)/damaged_$$level.odb $(CHECK_TARGETS) scripts/check_targets.tcl \
	    > $(STA_BUILD)/damaged_$$level.log 2>&1; \
	  status=$$?; grep "MISS\|ERROR" $(STA_BUILD)/damaged_$$level.log; \
	  if [ $$status -eq 0 ]; then echo "targets: the damaged $$level passed"; exit 1; fi; \
	  for name in "$$level hold buffers" "$$level SLVT" "$$expected"; do \
	    grep -q "^targets: $$name.* MISS" $(STA_BUILD)/damaged_$$level.log \
	      || { echo "targets: the damaged $$level did not miss $$name"; exit 1; }; \
	  done; \
	done
	@echo "targets: the damaged levels failed as expected"
