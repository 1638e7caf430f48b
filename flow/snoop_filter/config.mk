# snoop_filter synthesis

export DESIGN_NAME     = snoop_filter
export PLATFORM        = asap7
export VERILOG_FILES   = $(TOP_RTL)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/snoop_filter_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

export SYNTH_HDL_FRONTEND = slang

# The slices are hardened; their RTL stays in the file list and synthesis sees only their ports.
export SYNTH_BLACKBOXES = sf_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/snoop_filter/synth_canonicalize.tcl

# Keep every unit of the top as a module, so that the floorplan can fence its cells by name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map for delay at the slow corner with three thresholds, the stock adder map off.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# The way SRAM stands only inside the slice, but the front end resolves every module in the file list.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export SYNTH_REPEATABLE_BUILD = 1
