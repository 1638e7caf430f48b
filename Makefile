# Catfish-SF build

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD   ?= build
# Results repeat only at a fixed thread count, so both counts are pinned. Every stage runs at eight
# threads except the two detailed routes, which take most of make signoff's time and run while no
# other stage does (the slice's before anything that needs it, the top's after the slice's sign-off
# has ended); they take fourteen of the machine's fifteen cores.
THREADS ?= 8
ROUTE_THREADS ?= 14

.PHONY: all lint model model-faults signoff clean

all: slice top

# RTL lint, with the macro models and the kit's cell Verilog for the wrappers
KIT_VERILOG := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -Irtl --top-module snoop_filter \
		rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv)) models/*.sv tb/sf_fault_pkg.sv $(KIT_VERILOG) 2>&1 \
		| grep -v "/verilog/stdcell/" | tee $(BUILD)/lint.log | grep -E "^%Error" && exit 1 || true

# protocol models, outside CI
model:
	$(MAKE) -C model

# each weakened rule must give a counterexample
model-faults:
	$(MAKE) -C model faults

include flow/sf_slice.mk
include flow/snoop_filter.mk
include flow/checks_sim.mk
include flow/checks_sta.mk
include flow/views.mk
include flow/ir_table.mk

# Every level from the checkout to GDS, the sign-off command at both levels, then the project's own
# checks on the final netlists. Keep going past a failure, so that every miss is reported.
OWN_CHECKS := check-scan check-xprop check-bist-netlist check-flat-timing check-boundary check-utilization slice-view-check \
	check-ir-flat check-slvt-final check-drc-wires check-throughput-random
OWN_CHECK_FAULTS := $(addsuffix -fault,$(OWN_CHECKS))

# The checks that read only the routed databases, and those that read the sign-off runs' power tables
# or figures.
OWN_CHECKS_SIGNOFF := check-ir-flat check-throughput-random
OWN_CHECKS_ROUTED  := $(filter-out $(OWN_CHECKS_SIGNOFF),$(OWN_CHECKS))

# In three phases, each of which waits for the one before: the slice's sign-off beside the top's
# flow (the slice's sign-off at six threads, so that the two fit the machine's fifteen cores); then
# the top's sign-off beside the own checks and the views (two threads each); then the IR solves,
# which take each cell's power from both sign-off runs, and the throughput on random slices, which
# the top's sign-off run measures. The phases' order stands in for the
# dependencies that the own checks leave to files (they test that a database exists, and do not
# build it).
SIGNOFF_PHASE1 := slice-signoff top-final
SIGNOFF_PHASE2 := top-signoff $(OWN_CHECKS_ROUTED) views
SIGNOFF_PHASE3 := $(OWN_CHECKS_SIGNOFF) ir-table

.PHONY: own-checks own-check-faults
signoff:
	@status=0; \
	$(MAKE) -k -j2 SLICE_SIGNOFF_THREADS=6 $(SIGNOFF_PHASE1) || status=1; \
	$(MAKE) -k -j3 $(SIGNOFF_PHASE2) || status=1; \
	$(MAKE) -k $(SIGNOFF_PHASE3) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# each own check must fail on its deliberately broken input
own-check-faults: $(OWN_CHECK_FAULTS)

clean:
	rm -rf $(BUILD)/*

# continuous integration: functional sign-off with mutants at both levels,
# the slice through placement with its checks, and the top's early sign-off
.PHONY: ci
ci:
	scripts/ci_steps.sh

# SLVT share of each placed level, at most 32% of the cells
.PHONY: slvt slvt-fault
slvt:
	SLVT_DB=$(BUILD)/sf_slice/4_place.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
	SLVT_DB=$(BUILD)/snoop_filter/4_place.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

# The count must fail where the limit lies below the share.
slvt-fault:
	! SLVT_DB=$(BUILD)/snoop_filter/4_place.odb SLVT_LIMIT_PCT=10 openroad -no_init -no_splash -exit scripts/slvt_share.tcl
