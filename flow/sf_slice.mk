# sf_slice flow

SLICE_DIR    := $(BUILD)/sf_slice
SLICE_FLOW   := flow/sf_slice
SLICE_DESIGN := designs/sf_slice.json

# RTL files as the design description lists them
ifndef SLICE_RTL
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLICE_DESIGN)"))["files"]))' 2>/dev/null)
endif

SLICE_SDC    := constraints/sf_slice_func.sdc constraints/sf_slice_shift.sdc constraints/sf_slice_mbist.sdc constraints/sf_slice_ports.sdc
SLICE_COMMON := flow/common/asap7.tcl $(SLICE_FLOW)/settings.tcl

# Keep modules above this many NAND2 equivalents as hierarchy.
SLICE_KEEP_SIZE ?= 0

# The platform assigns DONT_USE_CELLS itself, so extend it here, on make's command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE_DIR) \
	PROJECT_ROOT=$(CURDIR) \
	SLICE_RTL="$(addprefix $(CURDIR)/,$(SLICE_RTL))" \
	SLICE_KEEP_SIZE=$(SLICE_KEEP_SIZE) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	NUM_CORES=$(THREADS)

SLICE_ORFS_RESULTS := $(SLICE_DIR)/results/asap7/sf_slice/base
SLICE_ORFS_REPORTS := $(SLICE_DIR)/reports/asap7/sf_slice/base

# One OpenROAD session a stage, logged with its run time and peak memory.
define slice_stage
	@mkdir -p $(SLICE_DIR)/logs
	@echo "== sf_slice $(1)"
	SLICE_DIR=$(SLICE_DIR) THREADS=$(THREADS) /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(SLICE_DIR)/logs/$(1).time \
		openroad -no_init -no_splash -exit -threads $(THREADS) -log $(SLICE_DIR)/logs/$(1).log $(SLICE_FLOW)/$(1).tcl > /dev/null \
		|| { tail -20 $(SLICE_DIR)/logs/$(1).log; exit 1; }
	@cat $(SLICE_DIR)/logs/$(1).time
endef

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-scan slice-global slice-stitch slice-place slice-image \
	slice-checks slice-check-floorplan slice-check-floorplan-broken slice-early slice-ci \
	slice-cts slice-route slice-final slice-views slice-timing slice-signoff

slice: slice-place slice-image

# synthesis
$(SLICE_DIR)/1_synth.v: $(SLICE_RTL) $(wildcard $(SLICE_DESIGN)) $(SLICE_FLOW)/config.mk constraints/sf_slice_func.sdc
	@mkdir -p $(SLICE_DIR)/logs
	@test -n "$(SLICE_RTL)" || { echo "no RTL files: $(SLICE_DESIGN) is missing or lists none"; exit 1; }
	@echo "== sf_slice synthesis"
	/usr/bin/time -f "synth: %e s, %M kB peak" -o $(SLICE_DIR)/logs/synth.time \
		$(SLICE_ORFS) clean_synth do-yosys-canonicalize do-yosys > $(SLICE_DIR)/logs/synth.log 2>&1 \
		|| { tail -30 $(SLICE_DIR)/logs/synth.log; exit 1; }
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(SLICE_ORFS_REPORTS)/synth_stat.txt $(SLICE_DIR)/synth_stat.txt
	@cat $(SLICE_DIR)/logs/synth.time

slice-synth: $(SLICE_DIR)/1_synth.v

# floorplan, power grid, scan
$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.v $(SLICE_FLOW)/floorplan.tcl $(SLICE_COMMON)
	$(call slice_stage,floorplan)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/2_floorplan.odb $(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON)
	$(call slice_stage,pdn)

$(SLICE_DIR)/3_scan.odb: $(SLICE_DIR)/3_pdn.odb $(SLICE_FLOW)/scan.tcl flow/common/scan_swap.tcl $(SLICE_COMMON)
	$(call slice_stage,scan)

slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-scan: $(SLICE_DIR)/3_scan.odb

# placement
$(SLICE_DIR)/4_1_global.odb: $(SLICE_DIR)/3_scan.odb $(SLICE_FLOW)/global.tcl $(SLICE_COMMON) $(SLICE_SDC)
	$(call slice_stage,global)

$(SLICE_DIR)/4_2_stitch.odb: $(SLICE_DIR)/4_1_global.odb $(SLICE_FLOW)/stitch.tcl flow/common/scan_stitch.tcl $(SLICE_COMMON)
	$(call slice_stage,stitch)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4_2_stitch.odb $(SLICE_FLOW)/place.tcl $(SLICE_COMMON) $(SLICE_SDC)
	$(call slice_stage,place)

slice-global: $(SLICE_DIR)/4_1_global.odb
slice-stitch: $(SLICE_DIR)/4_2_stitch.odb
slice-place: $(SLICE_DIR)/4_place.odb

$(SLICE_DIR)/place.png: $(SLICE_DIR)/4_place.odb $(SLICE_FLOW)/image.tcl
	@echo "== sf_slice layout image"
	SLICE_DIR=$(SLICE_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -log $(SLICE_DIR)/logs/image.log \
		$(SLICE_FLOW)/image.tcl > /dev/null 2>&1
	@test -s $@

slice-image: $(SLICE_DIR)/place.png

# checks
slice-checks: $(SLICE_DIR)/4_place.odb
	@for mode in func shift mbist; do \
		echo "== sf_slice checks, $$mode mode"; \
		log=$(SLICE_DIR)/logs/checks_$$mode.log; \
		SLICE_MODE=$$mode SLICE_DB=$< THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS) \
			-log $$log $(SLICE_FLOW)/checks.tcl > /dev/null; status=$$?; \
		grep -E "^(PASS|FAIL|slack)" $$log | grep -v "^PASS.* is \(fixed\|on the\)\|lies inside"; \
		if sed -n '/^sdc begin/,/^sdc end/p' $$log | grep -E "WARNING|ERROR"; then \
			echo "FAIL $$mode: the SDC warns, so some constraint matches nothing"; exit 1; \
		fi; \
		test $$status -eq 0 || exit 1; \
	done

slice-check-floorplan: $(SLICE_DIR)/4_place.odb
	@echo "== sf_slice floorplan check"
	SLICE_DB=$< openroad -no_init -no_splash -exit -log $(SLICE_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The floorplan check must reject a copy with one pin moved to the west edge, for that reason alone.
slice-check-floorplan-broken: $(SLICE_DIR)/4_place.odb
	@echo "== sf_slice floorplan check on a pin moved west"
	SLICE_DB=$< SLICE_BROKEN=$(SLICE_DIR)/broken_pin.odb openroad -no_init -no_splash -exit \
		-log $(SLICE_DIR)/logs/break_pin.log $(SLICE_FLOW)/break_pin.tcl > /dev/null
	@if SLICE_DB=$(SLICE_DIR)/broken_pin.odb openroad -no_init -no_splash -exit \
		-log $(SLICE_DIR)/logs/check_floorplan_broken.log scripts/check_floorplan.tcl > /dev/null; then \
		echo "FAIL: the floorplan check passed a pin on the west edge"; exit 1; \
	fi
	@grep -E "^FAIL" $(SLICE_DIR)/logs/check_floorplan_broken.log
	@if [ "$$(grep -c '^FAIL' $(SLICE_DIR)/logs/check_floorplan_broken.log)" = 2 ] && \
		grep -q '^FAIL all .* signal pins on the east edge req_valid$$' $(SLICE_DIR)/logs/check_floorplan_broken.log; then \
		echo "PASS: the floorplan check rejects the pin on the west edge and nothing else"; \
	else \
		echo "FAIL: the floorplan check did not fail on the moved pin alone"; exit 1; \
	fi

slice-early: $(SLICE_DIR)/4_place.odb
	signoff run signoff/sf_slice.toml --early $<

slice-ci: slice-checks slice-check-floorplan slice-check-floorplan-broken slice-early

# clock tree, with hold repaired in the functional mode and then along the scan chains
SLICE_LATE := $(SLICE_COMMON) $(SLICE_FLOW)/slack.tcl $(SLICE_SDC)

$(SLICE_DIR)/5_1_cts.odb: $(SLICE_DIR)/4_place.odb $(SLICE_FLOW)/cts.tcl $(SLICE_LATE)
	$(call slice_stage,cts)

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/5_1_cts.odb $(SLICE_FLOW)/cts_shift.tcl $(SLICE_LATE)
	$(call slice_stage,cts_shift)

slice-cts: $(SLICE_DIR)/5_cts.odb

# routing
$(SLICE_DIR)/6_1_grt.odb: $(SLICE_DIR)/5_cts.odb $(SLICE_FLOW)/global_route.tcl $(SLICE_LATE)
	@mkdir -p $(SLICE_DIR)/reports
	$(call slice_stage,global_route)

$(SLICE_DIR)/6_route.odb: $(SLICE_DIR)/6_1_grt.odb $(SLICE_FLOW)/route.tcl $(SLICE_COMMON)
	$(call slice_stage,route)

# at the route's own pinned thread count (private: its prerequisites keep THREADS)
$(SLICE_DIR)/6_route.odb: private override THREADS := $(ROUTE_THREADS)

slice-route: $(SLICE_DIR)/6_route.odb

# threshold swaps on the routed database, chosen on extracted wires
$(SLICE_DIR)/eco_swaps.txt: $(SLICE_DIR)/6_route.odb $(SLICE_FLOW)/eco.tcl flow/common/eco_vt.tcl $(SLICE_LATE)
	$(call slice_stage,eco)

# fill, final database, DEF, netlist and parasitics
$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/6_route.odb $(SLICE_DIR)/eco_swaps.txt $(SLICE_FLOW)/final.tcl flow/common/eco_vt.tcl $(SLICE_LATE)
	$(call slice_stage,final)

$(SLICE_DIR)/6_final.def $(SLICE_DIR)/views/sf_slice.v $(SLICE_DIR)/views/sf_slice_SS.spef \
	$(SLICE_DIR)/views/sf_slice_TT.spef $(SLICE_DIR)/views/sf_slice_FF.spef: $(SLICE_DIR)/6_final.odb

# Stream the GDS from the DEF with the platform's layer map, the cells kept as instances. The
# technology file finds its LEF files relative to the DEF's folder.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_GDS_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_PLATFORM)/lef/fakeram_256x64.lef
SLICE_GDS_CELLS := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb
	@echo "== sf_slice GDS"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
		--output $(SLICE_DIR)/klayout.lyt --lef-files $(SLICE_GDS_LEFS) --reference-dir $(SLICE_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds: %e s, %M kB peak" -o $(SLICE_DIR)/logs/gds.time \
		klayout -zz -rd design_name=sf_slice -rd in_def=$(SLICE_DIR)/6_final.def -rd in_files="$(SLICE_GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/gds.log; exit 1; }
	@if grep -q "ERROR" $(SLICE_DIR)/logs/gds.log; then grep "ERROR" $(SLICE_DIR)/logs/gds.log; rm -f $@; exit 1; fi
	@cat $(SLICE_DIR)/logs/gds.time

$(SLICE_DIR)/route.png: $(SLICE_DIR)/6_final.odb $(SLICE_FLOW)/route_image.tcl
	@echo "== sf_slice routed layout image"
	SLICE_DIR=$(SLICE_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -log $(SLICE_DIR)/logs/route_image.log \
		$(SLICE_FLOW)/route_image.tcl > /dev/null 2>&1
	@test -s $@

slice-final: $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/route.png

# hand-off views: abstract, Liberty written in one session a corner, netlist and parasitics
$(SLICE_DIR)/views/sf_slice.lef: $(SLICE_DIR)/6_final.odb $(SLICE_FLOW)/abstract.tcl
	$(call slice_stage,abstract)

$(SLICE_DIR)/views/sf_slice_%.lib: $(SLICE_DIR)/views/sf_slice_%.spef $(SLICE_DIR)/6_final.odb $(SLICE_FLOW)/views.tcl \
		constraints/sf_slice_views.sdc $(SLICE_COMMON)
	@echo "== sf_slice timing view $*"
	SLICE_DIR=$(SLICE_DIR) THREADS=$(THREADS) SLICE_CORNER=$(word 2,$(subst :, ,$(filter $*:%,SS:slow TT:typical FF:fast))) \
		/usr/bin/time -f "views $*: %e s, %M kB peak" -o $(SLICE_DIR)/logs/views_$*.time \
		openroad -no_init -no_splash -exit -threads $(THREADS) -log $(SLICE_DIR)/logs/views_$*.log $(SLICE_FLOW)/views.tcl > /dev/null \
		|| { tail -20 $(SLICE_DIR)/logs/views_$*.log; exit 1; }
	@cat $(SLICE_DIR)/logs/views_$*.time

SLICE_VIEW_FILES := $(SLICE_DIR)/views/sf_slice.lef $(foreach corner,SS TT FF,$(SLICE_DIR)/views/sf_slice_$(corner).lib) \
	$(SLICE_DIR)/views/sf_slice.v

slice-views: $(SLICE_VIEW_FILES)

# Time every mode at both corners on each stage's database, from the placement estimate to extraction
slice-timing:
	@for entry in cts:5_cts:placement route_global:6_1_grt:global final:6_final:extracted; do \
		stage=$${entry%%:*}; rest=$${entry#*:}; database=$(SLICE_DIR)/$${rest%%:*}.odb; parasitics=$${rest#*:}; \
		test -f $$database || continue; \
		for mode in func shift mbist; do \
			SLICE_DIR=$(SLICE_DIR) THREADS=$(THREADS) SLICE_MODE=$$mode SLICE_STAGE=$$stage SLICE_DB=$$database \
				SLICE_PARASITICS=$$parasitics openroad -no_init -no_splash -exit -threads $(THREADS) \
				-log $(SLICE_DIR)/logs/timing_$${stage}_$$mode.log $(SLICE_FLOW)/report.tcl > /dev/null || exit 1; \
			grep "^slack" $(SLICE_DIR)/logs/timing_$${stage}_$$mode.log; \
		done; \
	done

# whole sign-off of the slice
SLICE_SIGNOFF_THREADS ?= 8

slice-signoff: $(SLICE_DIR)/6_final.gds $(SLICE_VIEW_FILES)
	signoff run signoff/sf_slice.toml -j $(SLICE_SIGNOFF_THREADS) --out $(BUILD)/signoff/sf_slice

# Each view against the routed slice at every boundary pin, between the view's grid points. A
# view may be pessimistic by at most VIEW_PESSIMISM_PS and never optimistic.
VIEW_PESSIMISM_PS ?= 5
VIEW_CHECK_DIR := $(SLICE_DIR)/view_check

# One corner's check of the Liberty $(1): $(2) corner name, $(3) folder
define view_check
	@mkdir -p $(3) $(SLICE_DIR)/logs
	@echo "== sf_slice view check $(2) of $(1)"
	python3 scripts/view_compare.py wrapper $(1) $(3)/wrapper_$(2).v
	@for source in netlist view; do \
		SLICE_DIR=$(SLICE_DIR) THREADS=$(THREADS) SLICE_CORNER=$(word 2,$(subst :, ,$(filter $(2):%,SS:slow TT:typical FF:fast))) \
		VIEW_CHECK_SOURCE=$$source VIEW_CHECK_LIB=$(1) VIEW_CHECK_WRAPPER=$(3)/wrapper_$(2).v \
		VIEW_CHECK_CSV=$(3)/$${source}_$(2).csv \
		openroad -no_init -no_splash -exit -threads $(THREADS) -log $(3)/$${source}_$(2).log \
			$(SLICE_FLOW)/view_check.tcl > /dev/null || { tail -20 $(3)/$${source}_$(2).log; exit 1; }; \
		if grep -E "^(\[ERROR|Error)" $(3)/$${source}_$(2).log; then echo "FAIL the $$source session erred"; exit 1; fi; \
	done
	python3 scripts/view_compare.py compare $(2) $(3)/netlist_$(2).csv $(3)/view_$(2).csv $(VIEW_PESSIMISM_PS) $(3)/table_$(2).txt
endef

$(VIEW_CHECK_DIR)/table_%.txt: $(SLICE_DIR)/views/sf_slice_%.lib $(SLICE_FLOW)/view_check.tcl $(SLICE_FLOW)/characterize.tcl \
		scripts/view_compare.py
	$(call view_check,$(SLICE_DIR)/views/sf_slice_$*.lib,$*,$(VIEW_CHECK_DIR))

.PHONY: slice-view-check slice-view-check-fault
slice-view-check: $(foreach corner,SS TT FF,$(VIEW_CHECK_DIR)/table_$(corner).txt)

# The model writer's own view, without the rewritten arcs, must fail at SS
slice-view-check-fault: $(SLICE_DIR)/views/sf_slice_SS.lib
	@if $(MAKE) --no-print-directory view-check-base; then echo "FAIL the view check passed the model writer's own view"; exit 1; fi
	@grep "^FAIL slice view SS" $(VIEW_CHECK_DIR)/fault/table_SS.txt
	@echo "PASS the view check fails on the model writer's own view"

.PHONY: view-check-base
view-check-base:
	$(call view_check,$(SLICE_DIR)/views/sf_slice_SS_base.lib,SS,$(VIEW_CHECK_DIR)/fault)
