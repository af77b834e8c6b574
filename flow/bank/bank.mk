# Bank flow: synthesis in ORFS, then the bank's own OpenROAD stages

FLOW_HOME ?= /opt/orfs/flow
BANK_BUILD ?= build/bank
BANK_SYNTH = $(BANK_BUILD)/results/asap7/tl1_bank/base
BANK_LOGS = $(BANK_BUILD)/logs/stages
BANK_CORNERS = SS TT FF
BANK_ABSTRACT_SOURCE ?= 3_3_place
BANK_RTL ?= rtl/tl1_pkg.sv $(filter-out rtl/tl1_pkg.sv,$(sort $(wildcard rtl/tl1_bank*.sv))) \
            rtl/tl1_sram_tag.sv rtl/tl1_sram_data.sv rtl/tl1_clock_gate.sv
BANK_SDC = constraints/tl1_bank_common.sdc constraints/tl1_bank_func.sdc
BANK_TCL = flow/bank/bank.tcl $(wildcard flow/common/*.tcl)
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Cell flavours: synthesis maps to RVT alone, and setup repair may swap a cell to LVT.
BANK_SYNTH_VT = RVT
export ASAP7_USE_VT ?= RVT LVT

# Content stamps of each stage's source inputs. A stamp is rewritten only when the
# content changes, so a fresh checkout with new dates redoes nothing.
BANK_STAMPS = $(BANK_BUILD)/stamps
BANK_INPUTS_synth = $(BANK_RTL) $(BANK_SDC) flow/bank/config.mk
BANK_INPUTS_floorplan = flow/bank/floorplan.tcl $(BANK_TCL)
BANK_INPUTS_macros = flow/bank/macros.tcl $(BANK_TCL)
BANK_INPUTS_power = flow/bank/power.tcl $(BANK_TCL)
BANK_INPUTS_pins = flow/bank/pins.tcl $(BANK_TCL)
BANK_INPUTS_global_place = flow/bank/global_place.tcl $(BANK_TCL) $(BANK_SDC)
BANK_INPUTS_resize = flow/bank/resize.tcl $(BANK_TCL) $(BANK_SDC)
BANK_INPUTS_repair_timing = flow/bank/repair_timing.tcl $(BANK_TCL) $(BANK_SDC)
BANK_INPUTS_detail_place = flow/bank/detail_place.tcl $(BANK_TCL)
BANK_INPUTS_abstract = flow/bank/abstract.tcl $(BANK_TCL)
BANK_INPUTS_timing_model = flow/bank/timing_model.tcl scripts/timing_common.tcl $(BANK_TCL) constraints/tl1_bank_view.sdc
BANK_INPUTS_clock_tree = flow/bank/clock_tree.tcl flow/bank/corners.tcl $(BANK_TCL) $(BANK_SDC) constraints/tl1_bank_hold.sdc
BANK_INPUTS_global_route = flow/bank/global_route.tcl flow/bank/corners.tcl $(BANK_TCL) $(BANK_SDC) constraints/tl1_bank_hold.sdc
BANK_INPUTS_detail_route = flow/bank/detail_route.tcl flow/bank/corners.tcl $(BANK_TCL)
BANK_INPUTS_extract = flow/bank/extract.tcl flow/bank/corners.tcl $(BANK_TCL) $(BANK_SDC)
BANK_INPUTS_eco = flow/bank/eco.tcl flow/bank/corners.tcl $(BANK_TCL) $(BANK_SDC) constraints/tl1_bank_hold.sdc

$(BANK_STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ $(BANK_INPUTS_$*)

.PHONY: FORCE
FORCE:

# The detailed route stops after this many search-and-repair passes. Run bank-route-3 took
# five hours to reach 12 markers after 24 passes; it had 51 after pass 11 and 20 after 13.
export BANK_ROUTE_END_ITER ?= 16

# Threads for every OpenROAD stage, and for the detailed route and the ECO on their own.
# Results repeat only at one count, so keep these fixed for a run. At eight threads the
# router took 14.8 GB (run bank-route-5).
BANK_THREADS ?= 8
BANK_THREADS_detail_route ?= 10
BANK_THREADS_eco ?= 10

# Run one OpenROAD stage with its log, and show the log's end when it fails.
define bank_stage
	@mkdir -p $(BANK_LOGS)
	@echo "bank: $(1)"
	@BANK_BUILD=$(BANK_BUILD) $(2) openroad -threads $(or $(BANK_THREADS_$(1)),$(BANK_THREADS)) -exit flow/bank/$(1).tcl > $(BANK_LOGS)/$(1)$(3).log 2>&1 \
	  || { tail -20 $(BANK_LOGS)/$(1)$(3).log; exit 1; }
endef

.PHONY: bank-synth bank-floorplan bank-place bank-abstract bank-reports bank-cts bank-route bank-gds

# synthesis, started afresh because ORFS does not see a changed setting
BANK_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/bank/config.mk WORK_HOME=$(BANK_BUILD) \
  NUM_CORES=4 BANK_RTL="$(BANK_RTL)" DONT_USE_CELLS="$(BANK_DONT_USE)" ASAP7_USE_VT="$(BANK_SYNTH_VT)"

bank-synth: $(BANK_BUILD)/synth/1_synth.v

$(BANK_SYNTH)/1_synth.odb: $(BANK_STAMPS)/synth.sha
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth

# the netlist that sign-off reads
$(BANK_BUILD)/synth/1_synth.v: $(BANK_SYNTH)/1_synth.odb
	@mkdir -p $(dir $@)
	cp $(BANK_SYNTH)/1_2_yosys.v $@

# floorplan, macros, grid and pins
bank-floorplan: $(BANK_BUILD)/2_4_pins.odb

$(BANK_BUILD)/2_1_floorplan.odb: $(BANK_BUILD)/synth/1_synth.v $(BANK_STAMPS)/floorplan.sha
	$(call bank_stage,floorplan)

$(BANK_BUILD)/2_2_macros.odb: $(BANK_BUILD)/2_1_floorplan.odb $(BANK_STAMPS)/macros.sha
	$(call bank_stage,macros)

$(BANK_BUILD)/2_3_power.odb: $(BANK_BUILD)/2_2_macros.odb $(BANK_STAMPS)/power.sha
	$(call bank_stage,power)

$(BANK_BUILD)/2_4_pins.odb: $(BANK_BUILD)/2_3_power.odb $(BANK_STAMPS)/pins.sha
	$(call bank_stage,pins)

# placement, scan chains, electrical and setup repair
bank-place: $(BANK_BUILD)/3_3_place.odb bank-reports

$(BANK_BUILD)/3_1_global_place.odb: $(BANK_BUILD)/2_4_pins.odb $(BANK_STAMPS)/global_place.sha
	$(call bank_stage,global_place)

$(BANK_BUILD)/3_2_resize.odb: $(BANK_BUILD)/3_1_global_place.odb $(BANK_STAMPS)/resize.sha
	$(call bank_stage,resize)

$(BANK_BUILD)/3_2_repair.odb: $(BANK_BUILD)/3_2_resize.odb $(BANK_STAMPS)/repair_timing.sha
	$(call bank_stage,repair_timing)

$(BANK_BUILD)/3_3_place.odb: $(BANK_BUILD)/3_2_repair.odb $(BANK_STAMPS)/detail_place.sha
	$(call bank_stage,detail_place)

bank-reports: $(BANK_BUILD)/3_3_place.odb constraints/tl1_bank_shift.sdc flow/bank/report.tcl
	$(call bank_stage,report,BANK_MODE=func BANK_CORNER=SS,_func_SS)
	$(call bank_stage,report,BANK_MODE=func BANK_CORNER=FF,_func_FF)
	$(call bank_stage,report,BANK_MODE=shift BANK_CORNER=SS,_shift_SS)
	@grep -h "^report:\|^wns\|^tns\|^worst slack" $(BANK_LOGS)/report_*.log

# abstract and one timing view a corner, each view in a session of its own
bank-abstract: $(BANK_BUILD)/tl1_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/tl1_bank_$(corner).lib)

$(BANK_BUILD)/tl1_bank.lef: $(BANK_BUILD)/$(BANK_ABSTRACT_SOURCE).odb $(BANK_STAMPS)/abstract.sha
	$(call bank_stage,abstract,BANK_ABSTRACT_SOURCE=$(BANK_ABSTRACT_SOURCE))

$(BANK_BUILD)/tl1_bank_%.lib: $(BANK_BUILD)/$(BANK_ABSTRACT_SOURCE).odb $(BANK_STAMPS)/timing_model.sha
	$(call bank_stage,timing_model,BANK_CORNER=$* BANK_ABSTRACT_SOURCE=$(BANK_ABSTRACT_SOURCE),_$*)

# clock tree with hold repair, then routing and fill
bank-cts: $(BANK_BUILD)/4_1_cts.odb

$(BANK_BUILD)/4_1_cts.odb: $(BANK_BUILD)/3_3_place.odb $(BANK_STAMPS)/clock_tree.sha
	$(call bank_stage,clock_tree)

bank-route: $(BANK_BUILD)/final.odb

$(BANK_BUILD)/5_1_groute.odb: $(BANK_BUILD)/4_1_cts.odb $(BANK_STAMPS)/global_route.sha
	$(call bank_stage,global_route)

$(BANK_BUILD)/5_2_route.odb: $(BANK_BUILD)/5_1_groute.odb $(BANK_STAMPS)/detail_route.sha
	$(call bank_stage,detail_route)

# extraction in a session of its own, since it drops the router's patches from the database
$(BANK_BUILD)/5_2_route.spef: $(BANK_BUILD)/5_2_route.odb $(BANK_STAMPS)/extract.sha
	$(call bank_stage,extract)

# Timing repair on the extracted wires, with the touched nets routed again, in two rounds.
# The second round repairs only what the first round's route left (hold misses of a few
# ps in bank-route-9), so it takes no setup margin, and it fills.
$(BANK_BUILD)/5_3_eco.odb: $(BANK_BUILD)/5_2_route.odb $(BANK_BUILD)/5_2_route.spef $(BANK_STAMPS)/eco.sha
	$(call bank_stage,eco,BANK_ECO_INPUT=5_2_route BANK_ECO_OUTPUT=5_3_eco,_5_3_eco)

$(BANK_BUILD)/final.odb: $(BANK_BUILD)/5_3_eco.odb $(BANK_STAMPS)/eco.sha
	$(call bank_stage,eco,BANK_ECO_INPUT=5_3_eco BANK_ECO_OUTPUT=final BANK_ECO_SETUP_MARGIN=0,_final)

# Stream the routed DEF with the kit's cell layouts. The fakeram macros have no layout
# in the kit, so their cells stay empty in the GDS.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
BANK_FLAVOURS = $(patsubst %VT,%,$(ASAP7_USE_VT))
BANK_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(BANK_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram7_64x28.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef
BANK_CELL_GDS = $(foreach flavour,$(BANK_FLAVOURS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

bank-gds: $(BANK_BUILD)/final.gds

$(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.odb
	@mkdir -p $(BANK_BUILD)/objects $(BANK_LOGS)
	@echo "bank: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(BANK_BUILD)/objects/klayout.lyt --lef-files $(BANK_LEFS) --reference-dir $(BANK_BUILD)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tl1_bank -rd in_def=$(BANK_BUILD)/final.def \
	  -rd in_files="$(BANK_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BANK_BUILD)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BANK_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(BANK_LOGS)/gds.log; rm -f $@; exit 1; }
