export DESIGN_NAME = cotillion_mc
export DESIGN_NICKNAME = cotillion_mc
export PLATFORM = asap7

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))..)

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_TOP_PARAMS = LANES 4
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# park SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
# The platform maps for its fast corner unless told otherwise.
export CORNER = WC
# With SLVT offered, ABC maps two thirds of a filter lane to it.
export ASAP7_USE_VT = RVT LVT
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export ARITHMETIC_MODULES = booth_partial_product blend_product carry_save_adder carry_save_level \
	filter_products prefix_adder
# The stock adder map (FAx1, HAxp5) gives slow carry-save trees in this kit.
export ADDER_MAP_FILE =
export ABC_AREA = 0
# The filter tables (256 x 69) read as a ROM and map to logic, which the stock memory limit would refuse.
export SYNTH_MEMORY_MAX_BITS = 20000
