# Top clock tree on its own

CLOCK_TREE_BUILD ?= build/clock_tree
CLOCK_TREE_FROM ?= $(TOP_BUILD)
CLOCK_TREE_ENV = TOP_BUILD=$(CLOCK_TREE_BUILD) TOP_BANK_VIEWS=$(TOP_BANK_VIEWS) TOP_CHANNEL=$(TOP_CHANNEL) FLOW_HOME=$(FLOW_HOME)
CLOCK_TREE_OPENROAD = openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: clock-tree clock-tree-damage

# Rebuild the H-tree and the top's register trees on a placed top, and report the taps on
# the new tree's estimate and, where the top has been routed, on its extracted wires
clock-tree:
	@for file in $(CLOCK_TREE_FROM)/3_repair.odb $(TOP_BANK_VIEWS)/tl1_bank_SS.lib $(TOP_BANK_VIEWS)/tl1_bank_FF.lib; do \
	  [ -f $$file ] || { echo "clock-tree: missing input $$file"; exit 1; }; done
	@mkdir -p $(CLOCK_TREE_BUILD)
	@echo "clock-tree: tree stage on $(CLOCK_TREE_FROM)/3_repair.odb"
	@$(CLOCK_TREE_ENV) TREE_INPUT=$(CLOCK_TREE_FROM)/3_repair.odb $(CLOCK_TREE_OPENROAD) flow/top/clock_tree.tcl \
	  > $(CLOCK_TREE_BUILD)/4_1_cts.log 2>&1 || { grep "^ERROR" $(CLOCK_TREE_BUILD)/4_1_cts.log; exit 1; }
	@grep "^Tree: trunk\|^Tree: u_bank\|^Tap: paths\|^Own registers\|^Insertion" $(CLOCK_TREE_BUILD)/4_1_cts.log
	@status=0; \
	echo "clock-tree: taps on the estimate"; \
	$(CLOCK_TREE_ENV) TAPS_ODB=$(CLOCK_TREE_BUILD)/4_1_cts.odb \
	  $(CLOCK_TREE_OPENROAD) scripts/clock_taps.tcl > $(CLOCK_TREE_BUILD)/taps_estimated.log 2>&1 || status=1; \
	grep "^clock-tree\|^Tap\|^Insertion\|^ERROR" $(CLOCK_TREE_BUILD)/taps_estimated.log; \
	if [ -f $(CLOCK_TREE_FROM)/final.odb ]; then \
	  echo "clock-tree: taps on the extracted wires of $(CLOCK_TREE_FROM)/final.odb"; \
	  $(CLOCK_TREE_ENV) TAPS_ODB=$(CLOCK_TREE_FROM)/final.odb TAPS_SPEF=$(CLOCK_TREE_FROM)/final.spef \
	    $(CLOCK_TREE_OPENROAD) scripts/clock_taps.tcl > $(CLOCK_TREE_BUILD)/taps_extracted.log 2>&1 || status=1; \
	  grep "^clock-tree\|^Tap\|^Insertion\|^ERROR" $(CLOCK_TREE_BUILD)/taps_extracted.log; \
	else echo "clock-tree: $(CLOCK_TREE_FROM) has no routed top, so no extracted taps"; fi; \
	exit $$status

# The same target on a missing input and on a placed top with one bank moved, which must both fail
clock-tree-damage:
	@mkdir -p $(CLOCK_TREE_BUILD)/damage
	@$(MAKE) --no-print-directory clock-tree CLOCK_TREE_FROM=$(CLOCK_TREE_BUILD)/missing \
	  CLOCK_TREE_BUILD=$(CLOCK_TREE_BUILD)/damage > $(CLOCK_TREE_BUILD)/damage/missing.log 2>&1; \
	  status=$$?; cat $(CLOCK_TREE_BUILD)/damage/missing.log; \
	  if [ $$status -eq 0 ] || ! grep -q "missing input" $(CLOCK_TREE_BUILD)/damage/missing.log; then \
	    echo "clock-tree: the missing input did not stop the target"; exit 1; fi
	@TREE_GOOD_ODB=$(CLOCK_TREE_FROM)/3_repair.odb TREE_BAD_ODB=$(CLOCK_TREE_BUILD)/damage/3_repair.odb \
	  openroad -no_init -exit tests/cases/clock_tree_damage.tcl > $(CLOCK_TREE_BUILD)/damage/make_damage.log 2>&1 \
	  || { tail -5 $(CLOCK_TREE_BUILD)/damage/make_damage.log; exit 1; }
	@$(MAKE) --no-print-directory clock-tree CLOCK_TREE_FROM=$(CLOCK_TREE_BUILD)/damage \
	  CLOCK_TREE_BUILD=$(CLOCK_TREE_BUILD)/damage > $(CLOCK_TREE_BUILD)/damage/moved.log 2>&1; \
	  status=$$?; cat $(CLOCK_TREE_BUILD)/damage/moved.log; \
	  if [ $$status -eq 0 ]; then echo "clock-tree: the moved bank passed"; exit 1; fi; \
	  grep -q "clock pins are not mirrored" $(CLOCK_TREE_BUILD)/damage/moved.log \
	    || { echo "clock-tree: the moved bank failed for another reason"; exit 1; }
	@echo "clock-tree: the damaged inputs failed as expected"
