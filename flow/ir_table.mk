# Static IR drop at each level, before and after the SRAM grids

IR_TABLE_DIR := $(BUILD)/ir_table
IR_TABLE_THREADS ?= 3
IR_TABLE_TIMEOUT ?= 3600

# routed databases and the sign-off runs' power tables
IR_TOP_DB      ?= $(BUILD)/snoop_filter/6_final.odb
IR_SLICE_DB    ?= $(BUILD)/sf_slice/6_final.odb
IR_TOP_POWER   ?= $(BUILD)/signoff/snoop_filter/power/instances.tsv
IR_SLICE_POWER ?= $(BUILD)/signoff/sf_slice/power/instances.tsv

# sign-off configurations, for the power added to SRAMs and the feed points
IR_TOP_CONFIG   ?= signoff/snoop_filter.toml
IR_SLICE_CONFIG ?= signoff/sf_slice.toml

IR_TABLE_RUNS := slice:before slice:after top:before top:after flat:before flat:after

.PHONY: ir-table

# The flat script exits 1 on a drop over its limit, which the table reports and does not stop at.
# A solve counts as finished when it has written both rails' rows.
ir-table:
	@mkdir -p $(IR_TABLE_DIR)/logs
	@for input in $(IR_TOP_DB) $(IR_SLICE_DB) $(IR_TOP_POWER) $(IR_SLICE_POWER) $(IR_TOP_CONFIG) $(IR_SLICE_CONFIG); do \
		test -r $$input || { echo "FAIL IR table: missing input $$input"; exit 1; }; \
	done
	@for run in $(IR_TABLE_RUNS); do \
		level=$${run%:*}; grid=$${run#*:}; out=$(IR_TABLE_DIR)/$${level}_$$grid; \
		script=$$([ $$level = flat ] && echo scripts/ir_flat.tcl || echo scripts/ir_level.tcl); \
		echo "== IR drop of the $$level, $$grid the SRAM grids"; \
		rm -rf $$out; \
		IR_LEVEL=$$level IR_GRID=$$grid IR_OUT=$$out IR_TOP_DB=$(IR_TOP_DB) IR_SLICE_DB=$(IR_SLICE_DB) \
			IR_TOP_POWER=$(IR_TOP_POWER) IR_SLICE_POWER=$(IR_SLICE_POWER) IR_TOP_CONFIG=$(IR_TOP_CONFIG) \
			IR_SLICE_CONFIG=$(IR_SLICE_CONFIG) THREADS=$(IR_TABLE_THREADS) \
			timeout $(IR_TABLE_TIMEOUT) openroad -no_init -no_splash -exit -threads $(IR_TABLE_THREADS) $$script \
			> $(IR_TABLE_DIR)/logs/$${level}_$$grid.log 2>&1; \
		grep -E "^(ir |PASS|FAIL)" $(IR_TABLE_DIR)/logs/$${level}_$$grid.log; \
		if [ ! -f $$out/rows.txt ] || [ $$(wc -l < $$out/rows.txt) -ne 2 ]; then \
			tail -5 $(IR_TABLE_DIR)/logs/$${level}_$$grid.log; \
			echo "FAIL IR table: the $$level solve, $$grid the SRAM grids, did not finish"; exit 1; \
		fi; \
	done
	@{ echo "Static IR drop at power-virus power, before and after the SRAM grids"; \
		echo; \
		echo "top database    $(IR_TOP_DB)"; \
		echo "slice database  $(IR_SLICE_DB)"; \
		echo "top power       $(IR_TOP_POWER)"; \
		echo "slice power     $(IR_SLICE_POWER)"; \
		echo "top settings    $(IR_TOP_CONFIG)"; \
		echo "slice settings  $(IR_SLICE_CONFIG)"; \
		echo; \
		echo "Cells and SRAMs draw their total power from the power tables, and each SRAM also the"; \
		echo "power that its level's sign-off configuration adds to it, as the sign-off command counts"; \
		echo "it. Each net is fed at its configuration's points, the slice's on its M6 straps and the"; \
		echo "top's on the M9 straps under its bumps. The top alone counts each slice as a sink of the"; \
		echo "slice's total power, and the flat solve has the four slices' cells and grids in place."; \
		echo "Limits: slice 0.4% and top 2.0% at 1.0 x, flat 3.0% at 1.25 x, of 0.7 V."; \
		echo; \
		printf "%-6s %-7s %-4s %5s %8s %7s  %8s %8s  %s\n" level grid net scale "drop mV" "drop" "x um" "y um" "instance (cell)"; \
		for run in $(IR_TABLE_RUNS); do cat $(IR_TABLE_DIR)/$${run%:*}_$${run#*:}/rows.txt; done; \
		echo; \
		echo "Worst drop at an SRAM's pins:"; \
		echo; \
		printf "%-6s %-7s %-4s %5s %8s %7s  %8s %8s  %s\n" level grid net scale "drop mV" "drop" "x um" "y um" "instance (cell)"; \
		for run in $(IR_TABLE_RUNS); do cat $(IR_TABLE_DIR)/$${run%:*}_$${run#*:}/srams.txt; done; \
		echo; \
		echo "Grid before the fix, as removed in memory from the same databases:"; \
		grep -h "before grid over" $(IR_TABLE_DIR)/logs/*_before.log; \
	} > $(IR_TABLE_DIR)/summary.txt
	@cat $(IR_TABLE_DIR)/summary.txt
