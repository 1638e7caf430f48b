# snoop_filter flow

TOP_DIR    := $(BUILD)/snoop_filter
TOP_FLOW   := flow/snoop_filter
TOP_DESIGN := designs/snoop_filter.json

# RTL files as the design description lists them
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))' 2>/dev/null)

TOP_SDC    := constraints/snoop_filter_func.sdc constraints/snoop_filter_shift.sdc constraints/snoop_filter_mbist.sdc \
	constraints/snoop_filter_common.sdc
TOP_COMMON := flow/common/asap7.tcl $(TOP_FLOW)/views.tcl $(TOP_FLOW)/repeaters.tcl

# The routed slice's hand-off views and GDS, as the slice's own targets write them. Point SLICE_VIEWS
# at $(TOP_DIR)/slice/views for provisional views of the placed slice (top-slice-views).
SLICE_DATABASE ?= $(SLICE_DIR)/4_place.odb
SLICE_VIEWS    ?= $(SLICE_DIR)/views
SLICE_LEF      ?= $(SLICE_VIEWS)/sf_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/sf_slice_SS.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/sf_slice_FF.lib
SLICE_CLOCK_SLOW ?= $(SLICE_VIEWS)/sf_slice_SS_clock.txt
SLICE_CLOCK_FAST ?= $(SLICE_VIEWS)/sf_slice_FF_clock.txt
SLICE_GDS      ?= $(SLICE_DIR)/6_final.gds
TOP_SLICE_VIEWS := $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)

# The slice writes its clock insertion record with each corner's Liberty, just before it. The
# Liberty is an order-only prerequisite, since the record is always a little older than it.
$(SLICE_VIEWS)/sf_slice_%_clock.txt: | $(SLICE_VIEWS)/sf_slice_%.lib ;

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

# One OpenROAD session a stage, logged with its run time and peak memory: the script, then the log's
# name where it differs, and further environment.
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "== snoop_filter $(or $(2),$(1))"
	TOP_DIR=$(TOP_DIR) THREADS=$(THREADS) SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) SLICE_DATABASE=$(SLICE_DATABASE) \
		SLICE_CLOCK_SLOW=$(SLICE_CLOCK_SLOW) SLICE_CLOCK_FAST=$(SLICE_CLOCK_FAST) $(3) \
		/usr/bin/time -f "$(or $(2),$(1)): %e s, %M kB peak" -o $(TOP_DIR)/logs/$(or $(2),$(1)).time \
		openroad -no_init -no_splash -exit -threads $(THREADS) -log $(TOP_DIR)/logs/$(or $(2),$(1)).log $(TOP_FLOW)/$(1).tcl \
		> $(TOP_DIR)/logs/$(or $(2),$(1)).out 2>&1 || { tail -20 $(TOP_DIR)/logs/$(or $(2),$(1)).out; exit 1; }
	@cat $(TOP_DIR)/logs/$(or $(2),$(1)).time
endef


.PHONY: top top-timing top-synth top-slice-views top-floorplan top-pdn top-pins top-scan top-global top-stitch top-place top-image top-ir top-early \
	top-cts top-route top-eco top-final top-stage-timing top-signoff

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
$(TOP_DIR)/slice/views/sf_slice.lef $(TOP_DIR)/slice/views/sf_slice_SS.lib $(TOP_DIR)/slice/views/sf_slice_TT.lib \
		$(TOP_DIR)/slice/views/sf_slice_FF.lib &: \
		$(SLICE_DATABASE) $(TOP_FLOW)/slice_views.tcl flow/common/asap7.tcl
	@mkdir -p $(TOP_DIR)/slice/views $(TOP_DIR)/logs
	@echo "== snoop_filter provisional slice views"
	for corner in slow typical fast; do \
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
$(TOP_DIR)/4_1_global.odb: $(TOP_DIR)/3_3_scan.odb $(TOP_FLOW)/global.tcl $(TOP_COMMON) $(TOP_SDC)
	$(call top_stage,global)

$(TOP_DIR)/4_2_stitch.odb: $(TOP_DIR)/4_1_global.odb $(TOP_FLOW)/stitch.tcl flow/common/scan_stitch.tcl $(TOP_COMMON)
	$(call top_stage,stitch)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_2_stitch.odb $(TOP_FLOW)/place.tcl $(TOP_COMMON) $(TOP_SDC)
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
$(TOP_DIR)/ir/summary.txt: $(TOP_DIR)/4_place.odb $(SLICE_DATABASE) $(TOP_FLOW)/ir.tcl flow/common/ir_flat.tcl $(TOP_COMMON)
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

# clock tree, with hold repaired in the functional mode and then in memory BIST. The functional mode
# times the scan inputs of the flip-flops too, on the same tree that carries test_clk, so the chains'
# hold is repaired with it.
TOP_LATE := $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_VIEWS) $(SLICE_CLOCK_SLOW) $(SLICE_CLOCK_FAST)

$(TOP_DIR)/5_1_cts.odb: $(TOP_DIR)/4_place.odb $(TOP_FLOW)/cts.tcl $(TOP_LATE)
	$(call top_stage,cts)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_1_cts.odb $(TOP_FLOW)/cts_test.tcl $(TOP_LATE)
	$(call top_stage,cts_test,cts_mbist,TOP_MODE=mbist TOP_IN=5_1_cts TOP_OUT=5_cts)

top-cts: $(TOP_DIR)/5_cts.odb

# routing
$(TOP_DIR)/6_1_grt.odb: $(TOP_DIR)/5_cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_LATE)
	$(call top_stage,global_route)

# The detailed route's last iteration, counted from 0; 64 runs it to convergence.
TOP_ROUTE_ITERATIONS ?= 64

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_1_grt.odb $(TOP_FLOW)/route.tcl $(TOP_COMMON)
	$(call top_stage,route,,TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))

# at the route's own pinned thread count (private: its prerequisites keep THREADS)
$(TOP_DIR)/6_route.odb: private override THREADS := $(ROUTE_THREADS)

top-route: $(TOP_DIR)/6_route.odb

# threshold swaps on the routed database, chosen on extracted wires
$(TOP_DIR)/eco_swaps.txt: $(TOP_DIR)/6_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_swaps.tcl flow/common/eco_vt.tcl $(TOP_LATE)
	$(call top_stage,eco)

# Hold delay cells on the routed database with the swaps applied, where a swap cannot help. Each mode
# lists its endpoints below the hold margin at SS or FF in a session of its own; slew and capacitance
# are repaired on the routed extraction with a margin; the cells go in and are placed, and the whole
# top is routed again in detail on its global routes, at the route's thread
# count; cells near a setup miss on the new wires are swapped to SLVT again; then every mode is
# checked again on the extracted wires, and the
# ECO database takes its place only when setup and hold are met. The margin (ps) covers the flat
# timing check's gap to the top's own timing, which reached 6.6 ps at one home input register.
TOP_ECO_HOLD_MARGIN ?= 8
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_DELAY_CELL ?= BUFx2_ASAP7_75t_R
TOP_ECO_DELAY_PS ?= 25
TOP_ECO = TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	TOP_ECO_DELAY_CELL=$(TOP_ECO_DELAY_CELL) TOP_ECO_DELAY_PS=$(TOP_ECO_DELAY_PS)

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_route.odb $(TOP_DIR)/eco_swaps.txt $(TOP_FLOW)/eco_timing.tcl $(TOP_FLOW)/eco_route.tcl \
		$(TOP_FLOW)/eco_swaps.tcl flow/common/eco_vt.tcl flow/common/eco_hold.tcl $(TOP_LATE)
	@rm -rf $(TOP_DIR)/eco
	$(call top_stage,eco_timing,eco_search_func,TOP_MODE=func TOP_ECO_STEP=search $(TOP_ECO))
	$(call top_stage,eco_timing,eco_search_shift,TOP_MODE=shift TOP_ECO_STEP=search $(TOP_ECO))
	$(call top_stage,eco_timing,eco_search_mbist,TOP_MODE=mbist TOP_ECO_STEP=search $(TOP_ECO))
	$(call top_stage,eco_route,,$(TOP_ECO) THREADS=$(ROUTE_THREADS))
	$(call top_stage,eco_timing,eco_swap,TOP_MODE=func TOP_ECO_STEP=swap $(TOP_ECO))
	$(call top_stage,eco_timing,eco_check_func,TOP_MODE=func TOP_ECO_STEP=check $(TOP_ECO))
	$(call top_stage,eco_timing,eco_check_shift,TOP_MODE=shift TOP_ECO_STEP=check $(TOP_ECO))
	$(call top_stage,eco_timing,eco_check_mbist,TOP_MODE=mbist TOP_ECO_STEP=check $(TOP_ECO))
	mv $(TOP_DIR)/eco/6_eco.odb $@

top-eco: $(TOP_DIR)/6_eco.odb

# fill, final database, DEF, netlist and parasitics
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_eco.odb $(TOP_FLOW)/final.tcl $(TOP_LATE)
	$(call top_stage,final)

$(TOP_DIR)/6_final.def $(TOP_DIR)/snoop_filter.v $(TOP_DIR)/snoop_filter.spef: $(TOP_DIR)/6_final.odb

# Stream the GDS from the DEF with the platform's layer map, the cells kept as instances, and the
# slice's own GDS in the slice's cell. The technology file finds its LEF files relative to the DEF's
# folder. The SRAMs have abstracts only.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_PLATFORM)/lef/fakeregfile_64x64.lef $(TOP_PLATFORM)/lef/fakeram7_64x28.lef $(abspath $(SLICE_LEF))
TOP_GDS_CELLS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_FLOW)/gds.py $(SLICE_GDS) $(SLICE_LEF)
	@echo "== snoop_filter GDS"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
		--output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "gds: %e s, %M kB peak" -o $(TOP_DIR)/logs/gds.time \
		klayout -zz -rd design_name=snoop_filter -rd in_def=$(TOP_DIR)/6_final.def -rd tech_file=$(TOP_DIR)/klayout.lyt \
		-rd cell_gds="$(TOP_GDS_CELLS)" -rd slice_gds=$(SLICE_GDS) -rd out_file=$@ \
		-r $(TOP_FLOW)/gds.py > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@cat $(TOP_DIR)/logs/gds.time

# routed layout pictures, one small enough for the documents
$(TOP_DIR)/route.png $(TOP_DIR)/route_small.png &: $(TOP_DIR)/6_final.odb $(TOP_FLOW)/route_image.tcl
	@echo "== snoop_filter routed layout image"
	TOP_DIR=$(TOP_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -log $(TOP_DIR)/logs/route_image.log \
		$(TOP_FLOW)/route_image.tcl > /dev/null 2>&1
	@test -s $(TOP_DIR)/route.png -a -s $(TOP_DIR)/route_small.png

top-final: $(TOP_DIR)/6_final.gds $(TOP_DIR)/route_small.png

# Time every mode at both corners on each stage's database, from the placement estimate to extraction.
top-stage-timing:
	@for entry in place:4_place:placement cts:5_cts:placement route_global:6_1_grt:global final:6_final:extracted; do \
		stage=$${entry%%:*}; rest=$${entry#*:}; database=$(TOP_DIR)/$${rest%%:*}.odb; parasitics=$${rest#*:}; \
		test -f $$database || continue; \
		for mode in func shift mbist; do \
			TOP_DIR=$(TOP_DIR) THREADS=$(THREADS) TOP_MODE=$$mode TOP_STAGE=$$stage TOP_DB=$$database TOP_PARASITICS=$$parasitics \
				SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) \
				openroad -no_init -no_splash -exit -threads $(THREADS) \
				-log $(TOP_DIR)/logs/timing_$${stage}_$$mode.log $(TOP_FLOW)/report.tcl > /dev/null || exit 1; \
			grep "^slack" $(TOP_DIR)/logs/timing_$${stage}_$$mode.log; \
		done; \
	done

# whole sign-off of the top, once the slice has passed its own
top-signoff: top-final
	signoff run signoff/snoop_filter.toml -j $(THREADS) --out $(BUILD)/signoff/snoop_filter
