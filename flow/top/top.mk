# Amarante-TL1 top stages

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/top
TOP_THREADS ?= 4
TOP_BANK_VIEWS ?= build/bank
TOP_SYNTH_DIR = $(TOP_BUILD)/synth

# DFFHQx4 has no scan twin, and the platform sets its own list, so the list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) \
  WORK_HOME=$(abspath $(TOP_SYNTH_DIR)) \
  RESULTS_DIR=$(abspath $(TOP_SYNTH_DIR)) \
  LOG_DIR=$(abspath $(TOP_SYNTH_DIR))/logs \
  REPORTS_DIR=$(abspath $(TOP_SYNTH_DIR))/reports \
  OBJECTS_DIR=$(abspath $(TOP_SYNTH_DIR))/objects \
  BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_BANK_VIEWS=$(TOP_BANK_VIEWS) FLOW_HOME=$(FLOW_HOME) \
  openroad -threads $(TOP_THREADS) -no_init -exit

TOP_COMMON = flow/top/load.tcl $(wildcard flow/common/*.tcl) constraints/tl1_top.sdc constraints/tl1_top_func.sdc
TOP_VIEWS = $(TOP_BANK_VIEWS)/tl1_bank.lef $(TOP_BANK_VIEWS)/tl1_bank_SS.lib

# Content stamps of each stage's source inputs, rewritten only when the content
# changes, so that a fresh checkout with new dates redoes nothing.
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_INPUTS_synth = design.json flow/top/config.mk $(sort $(wildcard rtl/*.sv)) constraints/tl1_top.sdc constraints/tl1_top_func.sdc
TOP_INPUTS_floorplan = flow/top/floorplan.tcl $(TOP_COMMON)
TOP_INPUTS_pdn = flow/top/pdn.tcl $(TOP_COMMON)
TOP_INPUTS_pins = flow/top/pins.tcl $(TOP_COMMON)
TOP_INPUTS_place = flow/top/place.tcl $(TOP_COMMON)
TOP_INPUTS_global_route = flow/top/global_route.tcl $(TOP_COMMON)
TOP_INPUTS_clock_tree = flow/top/clock_tree.tcl $(TOP_COMMON)

$(TOP_STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_INPUTS_$*)

.PHONY: top-synth top-floorplan top-place top-groute top-cts

top-synth: $(TOP_SYNTH_DIR)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_pins.odb
top-place: $(TOP_BUILD)/3_place.odb
top-groute: $(TOP_BUILD)/3_groute.odb
top-cts: $(TOP_BUILD)/4_cts.odb

# Synthesis
$(TOP_SYNTH_DIR)/1_synth.v: $(TOP_STAMPS)/synth.sha $(TOP_BANK_VIEWS)/tl1_bank_SS.lib
	rm -f $(TOP_SYNTH_DIR)/1_*
	$(TOP_ORFS) $(abspath $(TOP_SYNTH_DIR))/1_2_yosys.v
	cp $(TOP_SYNTH_DIR)/1_2_yosys.v $@

# Floorplan, power grid and pins
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_SYNTH_DIR)/1_synth.v $(TOP_VIEWS) $(TOP_STAMPS)/floorplan.sha
	mkdir -p $(TOP_BUILD)
	bash -o pipefail -c '$(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/2_1_floorplan.log'

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_STAMPS)/pdn.sha
	bash -o pipefail -c '$(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_BUILD)/2_2_pdn.log'

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/2_2_pdn.odb $(TOP_STAMPS)/pins.sha
	bash -o pipefail -c '$(TOP_OPENROAD) flow/top/pins.tcl 2>&1 | tee $(TOP_BUILD)/2_3_pins.log'

# Global placement
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_3_pins.odb $(TOP_STAMPS)/place.sha
	mkdir -p $(TOP_BUILD)
	bash -o pipefail -c '$(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_BUILD)/3_place.log'

# Global route of the placed top, for congestion
$(TOP_BUILD)/3_groute.odb: $(TOP_BUILD)/3_place.odb $(TOP_STAMPS)/global_route.sha
	mkdir -p $(TOP_BUILD)
	bash -o pipefail -c '$(TOP_OPENROAD) flow/top/global_route.tcl 2>&1 | tee $(TOP_BUILD)/3_groute.log'

# Clock tree
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_STAMPS)/clock_tree.sha
	mkdir -p $(TOP_BUILD)
	bash -o pipefail -c '$(TOP_OPENROAD) flow/top/clock_tree.tcl 2>&1 | tee $(TOP_BUILD)/4_cts.log'
