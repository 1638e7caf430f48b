# snoop_filter flow

TOP_DIR    := $(BUILD)/snoop_filter
TOP_FLOW   := flow/snoop_filter
TOP_DESIGN := designs/snoop_filter.json

# RTL files as the design description lists them, less the testbench
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))' 2>/dev/null)

TOP_SDC    := constraints/snoop_filter_func.sdc constraints/snoop_filter_shift.sdc constraints/snoop_filter_mbist.sdc \
	constraints/snoop_filter_common.sdc
TOP_COMMON := flow/common/asap7.tcl $(TOP_FLOW)/views.tcl

# The slice's abstract and timing views, as its flow writes them; until then, provisional views
# written here from its placed database.
SLICE_DATABASE ?= $(BUILD)/sf_slice/4_place.odb
SLICE_VIEWS    ?= $(if $(wildcard $(BUILD)/sf_slice/views/sf_slice.lef),$(BUILD)/sf_slice/views,$(TOP_DIR)/slice/views)
SLICE_LEF      ?= $(SLICE_VIEWS)/sf_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/sf_slice_SS.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/sf_slice_FF.lib
TOP_SLICE_VIEWS := $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)

# The platform assigns DONT_USE_CELLS itself, so extend it here, on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_DIR) \
	PROJECT_ROOT=$(CURDIR) \
	TOP_RTL="$(addprefix $(CURDIR)/,$(TOP_RTL))" \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	NUM_CORES=$(THREADS)

TOP_ORFS_RESULTS := $(TOP_DIR)/results/asap7/snoop_filter/base
TOP_ORFS_REPORTS := $(TOP_DIR)/reports/asap7/snoop_filter/base

# One OpenROAD session a stage, logged with its run time and peak memory.
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	@echo "== snoop_filter $(1)"
	TOP_DIR=$(TOP_DIR) THREADS=$(THREADS) SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) SLICE_DATABASE=$(SLICE_DATABASE) \
		/usr/bin/time -f "$(1): %e s, %M kB peak" -o $(TOP_DIR)/logs/$(1).time \
		openroad -no_init -no_splash -exit -threads $(THREADS) -log $(TOP_DIR)/logs/$(1).log $(TOP_FLOW)/$(1).tcl \
		> $(TOP_DIR)/logs/$(1).out 2>&1 || { tail -20 $(TOP_DIR)/logs/$(1).out; exit 1; }
	@cat $(TOP_DIR)/logs/$(1).time
endef


.PHONY: top top-timing top-synth top-slice-views top-floorplan top-pdn top-pins top-scan top-global top-stitch top-place top-image top-ir top-early

top: top-place top-image

# synthesis, with the slices as black boxes
$(TOP_DIR)/1_synth.v: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl constraints/snoop_filter_func.sdc
	@mkdir -p $(TOP_DIR)/logs
	@test -n "$(TOP_RTL)" || { echo "no RTL files: $(TOP_DESIGN) is missing or lists none"; exit 1; }
	@echo "== snoop_filter synthesis"
	/usr/bin/time -f "synth: %e s, %M kB peak" -o $(TOP_DIR)/logs/synth.time \
		$(TOP_ORFS) clean_synth do-yosys-canonicalize do-yosys > $(TOP_DIR)/logs/synth.log 2>&1 \
		|| { tail -30 $(TOP_DIR)/logs/synth.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_DIR)/synth_stat.txt
	@cat $(TOP_DIR)/logs/synth.time

top-synth: $(TOP_DIR)/1_synth.v

# provisional slice views, one corner a session
$(TOP_DIR)/slice/views/sf_slice.lef $(TOP_DIR)/slice/views/sf_slice_SS.lib $(TOP_DIR)/slice/views/sf_slice_FF.lib &: \
		$(SLICE_DATABASE) $(TOP_FLOW)/slice_views.tcl flow/common/asap7.tcl
	@mkdir -p $(TOP_DIR)/slice/views $(TOP_DIR)/logs
	@echo "== snoop_filter provisional slice views"
	for corner in slow fast; do \
		TOP_DIR=$(TOP_DIR) THREADS=$(THREADS) SLICE_CORNER=$$corner SLICE_DATABASE=$(SLICE_DATABASE) \
		openroad -no_init -no_splash -exit -threads $(THREADS) -log $(TOP_DIR)/logs/slice_views_$$corner.log \
			$(TOP_FLOW)/slice_views.tcl > /dev/null || exit 1; \
	done

top-slice-views: $(TOP_DIR)/slice/views/sf_slice.lef

# floorplan, power grid, pins, scan flip-flops
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_VIEWS)
	$(call top_stage,floorplan)

$(TOP_DIR)/3_1_pdn.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
	$(call top_stage,pdn)

$(TOP_DIR)/3_2_pins.odb: $(TOP_DIR)/3_1_pdn.odb $(TOP_FLOW)/pins.tcl $(TOP_COMMON)
	$(call top_stage,pins)

$(TOP_DIR)/3_3_scan.odb: $(TOP_DIR)/3_2_pins.odb $(TOP_FLOW)/scan.tcl flow/common/scan_swap.tcl $(TOP_COMMON)
	$(call top_stage,scan)

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_1_pdn.odb
top-pins: $(TOP_DIR)/3_2_pins.odb
top-scan: $(TOP_DIR)/3_3_scan.odb

# placement
$(TOP_DIR)/4_1_global.odb: $(TOP_DIR)/3_3_scan.odb $(TOP_FLOW)/global.tcl $(TOP_FLOW)/fences.tcl $(TOP_COMMON) $(TOP_SDC)
	$(call top_stage,global)

$(TOP_DIR)/4_2_stitch.odb: $(TOP_DIR)/4_1_global.odb $(TOP_FLOW)/stitch.tcl flow/common/scan_stitch.tcl $(TOP_COMMON)
	$(call top_stage,stitch)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_2_stitch.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/fences.tcl $(TOP_COMMON) $(TOP_SDC)
	$(call top_stage,place)

top-global: $(TOP_DIR)/4_1_global.odb
top-stitch: $(TOP_DIR)/4_2_stitch.odb
top-place: $(TOP_DIR)/4_place.odb

# placement picture
$(TOP_DIR)/place.png: $(TOP_DIR)/4_place.odb $(TOP_FLOW)/image.tcl
	@echo "== snoop_filter image"
	TOP_DIR=$(TOP_DIR) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -log $(TOP_DIR)/logs/image.log \
		$(TOP_FLOW)/image.tcl < /dev/null > /dev/null 2>&1
	@test -s $@

top-image: $(TOP_DIR)/place.png

# Early IR drop of the placed floorplan with the planned power-virus power, the top alone with the
# slices as current sinks and then flat with each slice's own cells and grid.
$(TOP_DIR)/ir/summary.txt: $(TOP_DIR)/4_place.odb $(SLICE_DATABASE) $(TOP_FLOW)/ir.tcl $(TOP_COMMON)
	$(call top_stage,ir)
	@cat $@

top-ir: $(TOP_DIR)/ir/summary.txt

# what CI checks of the top: its constraints on the synthesized netlist
top-early: $(TOP_DIR)/1_synth.v
	signoff run signoff/snoop_filter.toml --early $(TOP_DIR)/1_synth.v

# placed timing of each mode at the slow corner, with the worst paths' ends and units
$(TOP_DIR)/timing.txt: $(TOP_DIR)/4_place.odb $(TOP_FLOW)/timing.tcl $(TOP_COMMON) $(TOP_SDC)
	@echo "== snoop_filter placed timing"
	for mode in func shift mbist; do \
		TOP_DIR=$(TOP_DIR) THREADS=$(THREADS) TOP_MODE=$$mode SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) \
		openroad -no_init -no_splash -exit -threads $(THREADS) -log $(TOP_DIR)/logs/timing_$$mode.log \
			$(TOP_FLOW)/timing.tcl > /dev/null || exit 1; \
	done
	cat $(TOP_DIR)/timing_func.txt $(TOP_DIR)/timing_shift.txt $(TOP_DIR)/timing_mbist.txt > $@
	@grep "WNS" $@

top-timing: $(TOP_DIR)/timing.txt
