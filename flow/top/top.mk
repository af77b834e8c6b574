# Amarante-TL1 top stages

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/top
# Threads for every stage, and for the detailed route on its own, which runs on twelve because
# its first eleven passes took 110 minutes on eight (run top-congestion-6). Results repeat only
# at one count, so keep these fixed for a run.
TOP_THREADS ?= 4
TOP_THREADS_detail_route ?= 12
# The ECO stage ends in a detailed route of the whole top, which runs on the same twelve.
TOP_THREADS_eco ?= 12
TOP_BANK_VIEWS ?= $(BANK_BUILD)
TOP_SYNTH_DIR ?= $(TOP_BUILD)/synth

# Channel width between the banks, in um
TOP_CHANNEL ?= 39.096

# DFFHQx4 has no scan twin, and the platform sets its own list, so the list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

include flow/top/synth.mk

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) \
  WORK_HOME=$(abspath $(TOP_SYNTH_DIR)) \
  RESULTS_DIR=$(abspath $(TOP_SYNTH_DIR)) \
  LOG_DIR=$(abspath $(TOP_SYNTH_DIR))/logs \
  REPORTS_DIR=$(abspath $(TOP_SYNTH_DIR))/reports \
  OBJECTS_DIR=$(abspath $(TOP_SYNTH_DIR))/objects \
  BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) \
  NUM_CORES=$(TOP_THREADS) \
  ASAP7_USE_VT="$(TOP_SYNTH_VT)" \
  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)"

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_BANK_VIEWS=$(TOP_BANK_VIEWS) TOP_CHANNEL=$(TOP_CHANNEL) FLOW_HOME=$(FLOW_HOME)
TOP_OPENROAD = openroad -no_init -exit

# Run one OpenROAD stage with its log and its time
define top_stage
	@mkdir -p $(TOP_BUILD)
	@echo "top: $(1)"
	@$(TOP_ENV) $(3) /usr/bin/time -f "$(1): %e s" -a -o $(TOP_BUILD)/stage_times.log $(TOP_OPENROAD) -threads $(or $(TOP_THREADS_$(1)),$(TOP_THREADS)) flow/top/$(1).tcl > $(TOP_BUILD)/$(2).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/$(2).log; rm -f $@; exit 1; }
endef

TOP_COMMON = flow/top/load.tcl flow/common/asap7.tcl flow/common/checks.tcl flow/common/scan.tcl constraints/tl1_top.sdc constraints/tl1_top_func.sdc
TOP_VIEWS = $(TOP_BANK_VIEWS)/tl1_bank.lef $(foreach corner,SS TT FF,$(TOP_BANK_VIEWS)/tl1_bank_$(corner).lib)

# Content stamps of each stage's source inputs, rewritten only when the content
# changes, so that a fresh checkout with new dates redoes nothing.
TOP_STAMPS = $(TOP_BUILD)/stamps
# The bank's RTL is left out, because the top reads the bank as a black box.
TOP_INPUTS_synth = design.json flow/top/config.mk flow/top/synth.mk \
  $(filter-out rtl/tl1_bank%.sv rtl/tl1_sram_tag.sv rtl/tl1_sram_data.sv,$(sort $(wildcard rtl/*.sv))) \
  constraints/tl1_top.sdc constraints/tl1_top_func.sdc
TOP_INPUTS_floorplan = flow/top/floorplan.tcl $(TOP_COMMON)
TOP_INPUTS_pdn = flow/top/pdn.tcl $(TOP_COMMON)
TOP_INPUTS_pins = flow/top/pins.tcl $(TOP_COMMON)
TOP_INPUTS_place = flow/top/place.tcl $(TOP_COMMON)
TOP_INPUTS_repair = flow/top/repair.tcl $(TOP_COMMON)
TOP_INPUTS_clock_tree = flow/top/clock_tree.tcl $(TOP_COMMON)
TOP_INPUTS_cts_repair = flow/top/cts_repair.tcl $(TOP_COMMON)
TOP_INPUTS_global_route = flow/top/global_route.tcl flow/top/route_banks.tcl $(TOP_COMMON)
TOP_INPUTS_detail_route = flow/top/detail_route.tcl $(TOP_COMMON)
TOP_INPUTS_extract = flow/top/extract.tcl $(TOP_COMMON)
TOP_INPUTS_eco = flow/top/eco.tcl flow/top/route_banks.tcl $(TOP_COMMON) constraints/tl1_top_hold.sdc
TOP_INPUTS_final = flow/top/final.tcl $(TOP_COMMON)

$(TOP_STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_INPUTS_$*)

# The channel width is a stage input too
$(TOP_STAMPS)/channel.txt: FORCE
	@mkdir -p $(TOP_STAMPS)
	@echo "$(TOP_CHANNEL)" | cmp -s - $@ || { echo "$(TOP_CHANNEL)" > $@; echo "stamp: $@ changed"; }

.PHONY: top-synth top-floorplan top-place top-repair top-cts top-groute top-route top-eco top-final top-gds

top-synth: $(TOP_SYNTH_DIR)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_pins.odb
top-place: $(TOP_BUILD)/3_place.odb
top-repair: $(TOP_BUILD)/3_repair.odb
top-cts: $(TOP_BUILD)/4_2_cts_repair.odb
top-groute: $(TOP_BUILD)/5_1_groute.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

# Synthesis
# The bank is a black box here, so a new bank view needs no new synthesis.
$(TOP_SYNTH_DIR)/1_synth.v: $(TOP_STAMPS)/synth.sha | $(TOP_BANK_VIEWS)/tl1_bank_SS.lib
	rm -f $(TOP_SYNTH_DIR)/1_*
	$(TOP_ORFS) $(abspath $(TOP_SYNTH_DIR))/1_2_yosys.v
	cp $(TOP_SYNTH_DIR)/1_2_yosys.v $@

# Floorplan, power grid and pins
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_SYNTH_DIR)/1_synth.v $(TOP_VIEWS) $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/channel.txt
	$(call top_stage,floorplan,2_1_floorplan)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_STAMPS)/pdn.sha
	$(call top_stage,pdn,2_2_pdn)

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/2_2_pdn.odb $(TOP_STAMPS)/pins.sha
	$(call top_stage,pins,2_3_pins)

# Global placement, then electrical and setup repair
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_3_pins.odb $(TOP_STAMPS)/place.sha
	$(call top_stage,place,3_place)

$(TOP_BUILD)/3_repair.odb: $(TOP_BUILD)/3_place.odb $(TOP_STAMPS)/repair.sha
	$(call top_stage,repair,3_repair)

# Clock tree, then setup and hold repair on it
$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_repair.odb $(TOP_STAMPS)/clock_tree.sha
	$(call top_stage,clock_tree,4_1_cts)

$(TOP_BUILD)/4_2_cts_repair.odb: $(TOP_BUILD)/4_1_cts.odb $(TOP_STAMPS)/cts_repair.sha
	$(call top_stage,cts_repair,4_2_cts_repair)

# Global and detailed routing
$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/4_2_cts_repair.odb $(TOP_STAMPS)/global_route.sha
	$(call top_stage,global_route,5_1_groute)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_groute.odb $(TOP_STAMPS)/detail_route.sha
	$(call top_stage,detail_route,5_2_route)

# Extraction in a session of its own, since it drops the router's patches from the database
$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb $(TOP_STAMPS)/extract.sha
	$(call top_stage,extract,5_2_extract)

# Slew, setup and hold repair on the extracted wires, the touched nets routed again
# The ECO's detailed route stops after TOP_ECO_ROUTE_END_ITER passes (20 unless set).
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef $(TOP_STAMPS)/eco.sha
	$(call top_stage,eco,5_3_eco)

# Fill, final views, parasitics and the final report
# TOP_ECO=1 takes the ECO's database. The ECO's route stops on pins without access points
# while the detailed route leaves thousands of markers (run top-eco-1), so it is off until
# the top routes clean.
TOP_ECO ?= 0
TOP_FINAL_SOURCE = $(if $(filter 1,$(TOP_ECO)),5_3_eco,5_2_route)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(TOP_FINAL_SOURCE).odb $(TOP_STAMPS)/final.sha
	$(call top_stage,final,6_final,TOP_FINAL_SOURCE=$(TOP_FINAL_SOURCE))

# Stream the routed DEF with the kit's cell layouts and the bank's GDS
# The register files have no layout in the kit, and the bank's cell stays empty too until build/bank/final.gds exists.
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_FLAVOURS = $(patsubst %VT,%,$(ASAP7_USE_VT))
TOP_BANK_GDS ?= build/bank/final.gds
TOP_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(TOP_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(abspath $(TOP_BANK_VIEWS))/tl1_bank.lef
TOP_CELL_GDS = $(foreach flavour,$(TOP_FLAVOURS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb
	@mkdir -p $(TOP_BUILD)/objects
	@echo "top: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/objects/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	@if [ -f $(TOP_BANK_GDS) ]; then bank_gds=$(abspath $(TOP_BANK_GDS)); empty='fake.*'; \
	  else bank_gds=; empty='fake.*|tl1_bank'; echo "top: no $(TOP_BANK_GDS), the bank cells stay empty"; fi; \
	  GDS_ALLOW_EMPTY="$$empty" klayout -zz -rd design_name=tl1_top -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_CELL_GDS) $$bank_gds" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/7_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/7_gds.log; rm -f $@; exit 1; }
	@grep -i "error\|warning" $(TOP_BUILD)/7_gds.log | head -20 || true

# Cut-line table and congestion map of a global route
# The congested database is read when the stage stopped on overflow, since the stage then writes no other.
TOP_CUT_ODB ?= $(firstword $(wildcard $(TOP_BUILD)/5_1_groute.odb $(TOP_BUILD)/5_1_groute_congested.odb))
TOP_CUT_PICTURE ?= doc/images/tl1_top_congestion.png
TOP_CUT_TITLE ?= $(TOP_BUILD)

.PHONY: top-cuts
top-cuts:
	@test -n "$(TOP_CUT_ODB)" || { echo "cuts: no global-routed database in $(TOP_BUILD)"; exit 1; }
	@$(TOP_ENV) CUT_ODB=$(TOP_CUT_ODB) CUT_TABLE=$(TOP_BUILD)/5_1_cuts.tsv CUT_GCELLS=$(TOP_BUILD)/5_1_gcells.tsv \
	  $(TOP_OPENROAD) scripts/cut_lines.tcl > $(TOP_BUILD)/5_1_cuts.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/5_1_cuts.log; exit 1; }
	@grep "^cut" $(TOP_BUILD)/5_1_cuts.log
	$(PYTHON_EXE) scripts/congestion_picture.py $(TOP_BUILD)/5_1_gcells.tsv $(TOP_CUT_PICTURE) "$(TOP_CUT_TITLE)"

# IR probe of the top's grid before routing
# Sign-off's IR check needs routed nets, so grids are compared on the power-grid stage's database.
TOP_IR_ODB ?= $(TOP_BUILD)/2_2_pdn.odb

.PHONY: top-ir-probe
top-ir-probe:
	@$(TOP_ENV) PROBE_ODB=$(TOP_IR_ODB) $(TOP_OPENROAD) -threads 1 scripts/ir_probe.tcl > $(TOP_BUILD)/ir_probe.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/ir_probe.log; exit 1; }
	@grep "^probe:\|Percentage drop" $(TOP_BUILD)/ir_probe.log

# Show that the ECO stage stops on a missing SPEF and on the SPEF of another design
# Each case runs the stage on a folder of its own and must end with an error that names the
# SPEF. The stage checks its inputs before it reads them, so an empty database serves here.
TOP_ECO_DAMAGE = $(TOP_BUILD)/eco_damage

.PHONY: top-eco-damage
top-eco-damage:
	@rm -rf $(TOP_ECO_DAMAGE)
	@mkdir -p $(TOP_ECO_DAMAGE)/missing $(TOP_ECO_DAMAGE)/foreign
	@touch $(TOP_ECO_DAMAGE)/missing/5_2_route.odb $(TOP_ECO_DAMAGE)/foreign/5_2_route.odb
	@printf '*SPEF "ieee 1481-1999"\n*DESIGN "tl1_bank"\n' > $(TOP_ECO_DAMAGE)/foreign/5_2_route.spef
	@for case in missing foreign; do \
	  echo "eco-damage: $$case SPEF"; \
	  if $(TOP_ENV) TOP_BUILD=$(TOP_ECO_DAMAGE)/$$case $(TOP_OPENROAD) -threads 1 flow/top/eco.tcl > $(TOP_ECO_DAMAGE)/$$case.log 2>&1; then \
	    echo "eco-damage: ERROR the stage passed with a $$case SPEF"; exit 1; fi; \
	  grep "^ERROR: .*5_2_route.spef" $(TOP_ECO_DAMAGE)/$$case.log \
	    || { echo "eco-damage: ERROR the stage failed without naming the SPEF"; tail -5 $(TOP_ECO_DAMAGE)/$$case.log; exit 1; }; \
	done
	@echo "eco-damage: the stage stops on both damaged inputs"
