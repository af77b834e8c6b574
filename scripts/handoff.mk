# Hand-off views from the routed databases of both levels

HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= python3
# The runs that made the databases, as named in runs/index.rst (for example bank-route-5)
HANDOFF_BANK_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_INPUTS = $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.gds $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
HANDOFF_OPENROAD = openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_STA = FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit

.PHONY: handoff handoff-damage top-route-picture

# The target reads finished databases and never builds them, so that pointing it at a
# kept build cannot start that build's stages. Run it after make signoff.
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "handoff: ERROR missing input $$file"; exit 1; }; done
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_WORK)/bank $(HANDOFF)/logs
	@ln -s $(abspath $(BANK_BUILD)/final.odb) $(HANDOFF_WORK)/bank/final.odb

# bank abstract and timing views, by the bank flow's own scripts in a folder of their own
	@echo "handoff: bank abstract"
	@BANK_BUILD=$(HANDOFF_WORK)/bank BANK_ABSTRACT_SOURCE=final $(HANDOFF_OPENROAD) flow/bank/abstract.tcl \
	  > $(HANDOFF)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	@for corner in SS TT FF; do \
	  echo "handoff: bank timing view at $$corner"; \
	  BANK_BUILD=$(HANDOFF_WORK)/bank BANK_ABSTRACT_SOURCE=final BANK_CORNER=$$corner $(HANDOFF_OPENROAD) \
	    flow/bank/timing_model.tcl > $(HANDOFF)/logs/timing_model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/timing_model_$$corner.log; exit 1; }; \
	done
	@cp $(HANDOFF_WORK)/bank/tl1_bank.lef $(HANDOFF_WORK)/bank/tl1_bank_SS.lib $(HANDOFF_WORK)/bank/tl1_bank_TT.lib \
	  $(HANDOFF_WORK)/bank/tl1_bank_FF.lib $(HANDOFF)/

# netlists, parasitics and constraints, one session for each level and mode
	@for level in bank top; do \
	  odb=$(BANK_BUILD)/final.odb; [ $$level = top ] && odb=$(TOP_BUILD)/final.odb; \
	  for mode in func shift; do \
	    HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_ODB=$$odb HANDOFF_OUT=$(HANDOFF) HANDOFF_BANK_VIEWS=$(HANDOFF) \
	      $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF)/logs/views_$${level}_$$mode.log 2>&1; \
	    status=$$?; grep "^handoff:" $(HANDOFF)/logs/views_$${level}_$$mode.log; \
	    [ $$status -eq 0 ] || { tail -20 $(HANDOFF)/logs/views_$${level}_$$mode.log; exit 1; }; \
	  done; \
	done

# read the views back in a fresh timer, which must give the writing session's slack
	@for level in bank top; do \
	  HANDOFF_LEVEL=$$level HANDOFF_OUT=$(HANDOFF) HANDOFF_WRITTEN_LOG=$(HANDOFF)/logs/views_$${level}_func.log \
	    $(HANDOFF_STA) scripts/handoff_readback.tcl > $(HANDOFF)/logs/readback_$$level.log 2>&1; \
	  status=$$?; grep "^handoff:" $(HANDOFF)/logs/readback_$$level.log; \
	  [ $$status -eq 0 ] || { tail -20 $(HANDOFF)/logs/readback_$$level.log; exit 1; }; \
	done

# GDS as streamed by each level's GDS stage, which sign-off judged
	@cp $(BANK_BUILD)/final.gds $(HANDOFF)/tl1_bank.gds
	@cp $(TOP_BUILD)/final.gds $(HANDOFF)/tl1_top.gds

# port delays against the specification, then the manifest
	@$(HANDOFF_PYTHON) scripts/check_budgets.py doc/spec.rst $(foreach level,bank top,$(foreach mode,func shift,$(HANDOFF)/tl1_$(level)_$(mode).sdc))
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --out $(HANDOFF) --bank-build $(BANK_BUILD) --top-build $(TOP_BUILD) \
	  --bank-run "$(HANDOFF_BANK_RUN)" --top-run "$(HANDOFF_TOP_RUN)"

# The hand-off on a missing database, the budget check on constraints with a changed and
# a missing delay, and the read-back on a changed clock period, which must all fail
HANDOFF_DAMAGED = build/handoff_damaged

handoff-damage:
	@rm -rf $(HANDOFF_DAMAGED)
	@mkdir -p $(HANDOFF_DAMAGED)/empty
	@$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_DAMAGED)/views BANK_BUILD=$(HANDOFF_DAMAGED)/empty \
	  > $(HANDOFF_DAMAGED)/missing.log 2>&1; \
	  status=$$?; grep "^handoff: ERROR" $(HANDOFF_DAMAGED)/missing.log; \
	  if [ $$status -eq 0 ]; then echo "handoff: the missing database passed"; exit 1; fi; \
	  grep -q "missing input $(HANDOFF_DAMAGED)/empty/final.odb" $(HANDOFF_DAMAGED)/missing.log \
	  || { echo "handoff: the missing database failed for another reason"; exit 1; }
	@[ -f $(HANDOFF)/tl1_top_func.sdc ] || { echo "handoff: ERROR run make handoff first, $(HANDOFF)/tl1_top_func.sdc is missing"; exit 1; }
	@sed -e '/-max .*get_ports {miss_ready}/s/^set_input_delay 516.0000 /set_input_delay 600.0000 /' \
	  -e '/-min .*get_ports {rsp0_credit}/d' $(HANDOFF)/tl1_top_func.sdc > $(HANDOFF_DAMAGED)/tl1_top_func.sdc
	@$(HANDOFF_PYTHON) scripts/check_budgets.py doc/spec.rst $(HANDOFF_DAMAGED)/tl1_top_func.sdc > $(HANDOFF_DAMAGED)/budgets.log 2>&1; \
	  status=$$?; grep "MISS\|FAIL\|ERROR" $(HANDOFF_DAMAGED)/budgets.log; \
	  if [ $$status -eq 0 ]; then echo "budgets: the damaged constraints passed"; exit 1; fi; \
	  grep -q "miss_ready -max 600.0 ps, the specification's budget 516.0 ps" $(HANDOFF_DAMAGED)/budgets.log \
	  && grep -q "rsp0_credit has no -min delay" $(HANDOFF_DAMAGED)/budgets.log \
	  || { echo "budgets: the damaged constraints failed for another reason"; exit 1; }
	@mkdir -p $(HANDOFF_DAMAGED)/readback
	@ln -s $(abspath $(HANDOFF))/tl1_bank.v $(abspath $(HANDOFF))/tl1_bank_SS.spef $(HANDOFF_DAMAGED)/readback/
	@sed -e 's/-period 937\.[0-9]* /-period 900.0000 /' $(HANDOFF)/tl1_bank_func.sdc > $(HANDOFF_DAMAGED)/readback/tl1_bank_func.sdc
	@HANDOFF_LEVEL=bank HANDOFF_OUT=$(HANDOFF_DAMAGED)/readback HANDOFF_WRITTEN_LOG=$(HANDOFF)/logs/views_bank_func.log \
	  $(HANDOFF_STA) scripts/handoff_readback.tcl > $(HANDOFF_DAMAGED)/readback.log 2>&1; \
	  status=$$?; grep "^handoff:" $(HANDOFF_DAMAGED)/readback.log; \
	  if [ $$status -eq 0 ]; then echo "handoff: the changed clock period read back the same"; exit 1; fi; \
	  grep -q "tl1_bank read back differently" $(HANDOFF_DAMAGED)/readback.log \
	  || { echo "handoff: the changed clock period failed for another reason"; exit 1; }
	@echo "handoff: the missing database, the damaged constraints and the changed period failed as expected"

# The routed top's picture in the integration notes
top-route-picture:
	@[ -f $(TOP_BUILD)/final.odb ] || { echo "picture: ERROR missing input $(TOP_BUILD)/final.odb"; exit 1; }
	@mkdir -p build/picture
	PICTURE_ODB=$(TOP_BUILD)/final.odb PICTURE_BOXES=build/picture/tl1_top_route_boxes.txt \
	  openroad -no_init -exit scripts/top_route_boxes.tcl > build/picture/top_route.log 2>&1 \
	  || { tail -20 build/picture/top_route.log; exit 1; }
	@grep "^picture:" build/picture/top_route.log
	$(PYTHON_EXE) scripts/top_route_picture.py build/picture/tl1_top_route_boxes.txt doc/images/tl1_top_route.png
