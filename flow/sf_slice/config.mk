# sf_slice synthesis

export DESIGN_NAME     = sf_slice
export PLATFORM        = asap7
export VERILOG_FILES   = $(SLICE_RTL)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/sf_slice_func.sdc

export SYNTH_HDL_FRONTEND = slang

# Keep the per-way and pipeline modules as named hierarchy for floorplanning by query
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = $(SLICE_KEEP_SIZE)

# Map for delay at the slow corner with three thresholds, the stock adder map off
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export SYNTH_REPEATABLE_BUILD = 1
