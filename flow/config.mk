# Synthesis in OpenROAD-flow-scripts

export DESIGN_NAME = sce
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Mapping at the slow corner, flops and clock buffers on LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889

# The stock adder map and ABC inside synth leave the multiplier trees too slow for our clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
