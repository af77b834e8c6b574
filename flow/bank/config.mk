# Bank synthesis

export PLATFORM = asap7
export DESIGN_NAME = tl1_bank
export DESIGN_NICKNAME = tl1_bank

BANK_RTL ?= rtl/tl1_pkg.sv $(filter-out rtl/tl1_pkg.sv,$(sort $(wildcard rtl/tl1_bank*.sv))) \
            rtl/tl1_sram_tag.sv rtl/tl1_sram_data.sv rtl/tl1_clock_gate.sv
export VERILOG_FILES = $(BANK_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/tl1_bank_func.sdc

# slow corner, RVT cells
export CORNER = WC
export ASAP7_USE_VT ?= RVT

# Map adders through ABC rather than to FAx1 and HAxp5 chains, which left the queue's
# occupancy count 155 ps short of the period after synthesis.
export ADDER_MAP_FILE =

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_64x28.lib $(LIB_DIR)/fakeram_256x128.lib
