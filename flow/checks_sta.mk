# Flat timing, boundary skew, utilization, flat IR and final SLVT checks

STA_CHECKS_DIR    := $(BUILD)/checks_sta
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600

# Slack that the pending list allows the flat run, in ps
CHECK_FLAT_SETUP_PENDING_PS ?= 0
CHECK_FLAT_HOLD_PENDING_PS  ?= 0

# the slice's routed database and hand-off views
CHECK_SLICE_VIEWS ?= $(BUILD)/sf_slice/views
CHECK_SLICE_DB    ?= $(BUILD)/sf_slice/6_final.odb

# The top's latest database, routed once it is. Until then its wires are estimated from the
# placement and its registers take an ideal clock. The kit has one set of extraction rules, so the
# top writes one SPEF for both corners.
CHECK_TOP_DB ?= $(firstword $(wildcard $(BUILD)/snoop_filter/6_final.odb) $(BUILD)/snoop_filter/4_place.odb)
CHECK_TOP_CLOCK ?= $(if $(filter 5_% 6_%,$(notdir $(CHECK_TOP_DB))),propagated,ideal)
CHECK_TOP_PARASITICS := $(if $(filter ideal,$(CHECK_TOP_CLOCK)),estimated,extracted)
CHECK_TOP_SPEF_SLOW ?= $(if $(filter estimated,$(CHECK_TOP_PARASITICS)),$(STA_CHECKS_DIR)/top/snoop_filter_estimated.spef,$(BUILD)/snoop_filter/snoop_filter.spef)
CHECK_TOP_SPEF_FAST ?= $(if $(filter estimated,$(CHECK_TOP_PARASITICS)),$(STA_CHECKS_DIR)/top/snoop_filter_estimated.spef,$(BUILD)/snoop_filter/snoop_filter.spef)
CHECK_TOP_FINAL_DB ?= $(BUILD)/snoop_filter/6_final.odb

CHECK_MODES   := func mbist shift
CHECK_CORNERS := slow fast

.PHONY: check-flat-timing check-flat-timing-fault check-boundary check-boundary-fault check-utilization \
	check-utilization-fault check-ir-flat check-ir-flat-fault check-slvt-final check-slvt-final-fault checks-sta

checks-sta: check-flat-timing check-boundary check-utilization check-ir-flat check-slvt-final

# The top's netlist, and its wires estimated from the placement where it has no extraction
$(STA_CHECKS_DIR)/top/snoop_filter.v: $(CHECK_TOP_DB) scripts/flat_netlist.tcl
	@mkdir -p $(STA_CHECKS_DIR)/top $(STA_CHECKS_DIR)/logs
	@test -f "$(CHECK_TOP_DB)" || { echo "FAIL missing top database $(CHECK_TOP_DB)"; exit 1; }
	@echo "== flat netlist of $(CHECK_TOP_DB), $(CHECK_TOP_PARASITICS) parasitics"
	@FLAT_TOP_DB=$(CHECK_TOP_DB) FLAT_OUT=$(STA_CHECKS_DIR)/top FLAT_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) \
		SLICE_LIB_SLOW=$(CHECK_SLICE_VIEWS)/sf_slice_SS.lib THREADS=$(CHECK_THREADS) \
		timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
		-log $(STA_CHECKS_DIR)/logs/flat_netlist.log scripts/flat_netlist.tcl > /dev/null \
		|| { tail -20 $(STA_CHECKS_DIR)/logs/flat_netlist.log; rm -f $@; echo "FAIL flat netlist"; exit 1; }
	@grep "^flat netlist" $(STA_CHECKS_DIR)/logs/flat_netlist.log

# One sta session of a level, mode and corner: $(1) level, $(2) mode, $(3) corner, $(4) result,
# $(5) further variables
define flat_session
FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SUMMARY=$(4) SLICE_VIEWS=$(CHECK_SLICE_VIEWS) \
		FLAT_TOP_NETLIST=$(STA_CHECKS_DIR)/top/snoop_filter.v FLAT_TOP_CLOCK=$(CHECK_TOP_CLOCK) FLAT_WORK=$(STA_CHECKS_DIR)/work \
		FLAT_TOP_SPEF=$$( [ $(3) = slow ] && echo $(CHECK_TOP_SPEF_SLOW) || echo $(CHECK_TOP_SPEF_FAST) ) $(5) \
		timeout $(CHECK_TIMEOUT) sta -no_init -exit -threads $(CHECK_THREADS)
endef

# Flat timing of every mode at both corners, beside the top timed against the slice's views
check-flat-timing: $(STA_CHECKS_DIR)/top/snoop_filter.v
	@mkdir -p $(STA_CHECKS_DIR)/flat $(STA_CHECKS_DIR)/work $(STA_CHECKS_DIR)/logs
	@rm -f $(STA_CHECKS_DIR)/flat/*.txt
	@set -o pipefail; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do for level in flat views; do \
		log=$(STA_CHECKS_DIR)/logs/$${level}_$${mode}_$${corner}.log; \
		$(call flat_session,$$level,$$mode,$$corner,$(STA_CHECKS_DIR)/flat/$${level}_$${mode}_$${corner}.txt,) \
			scripts/flat_timing.tcl 2>&1 | tee $$log | grep --line-buffered -E "^(views|flat) |^FAIL" \
			|| { echo "FAIL $$level timing session $$mode $$corner, see $$log"; exit 1; }; \
	done; done; done
	@tclsh scripts/flat_verdict.tcl $(CHECK_FLAT_SETUP_PENDING_PS) $(CHECK_FLAT_HOLD_PENDING_PS) $(STA_CHECKS_DIR)/flat/*.txt \
		| tee $(STA_CHECKS_DIR)/flat_timing.txt; test $${PIPESTATUS[0]} -eq 0

# With the clock period shrunk to 700 ps, the functional mode must fail setup flat
check-flat-timing-fault: $(STA_CHECKS_DIR)/top/snoop_filter.v
	@mkdir -p $(STA_CHECKS_DIR)/fault $(STA_CHECKS_DIR)/work $(STA_CHECKS_DIR)/logs
	@rm -f $(STA_CHECKS_DIR)/fault/flat_func_slow.txt
	@echo "== flat timing at a 700 ps period, which must fail"
	@set -o pipefail; $(call flat_session,flat,func,slow,$(STA_CHECKS_DIR)/fault/flat_func_slow.txt,FLAT_PERIOD_PS=700) \
		scripts/flat_timing.tcl 2>&1 | tee $(STA_CHECKS_DIR)/logs/fault_flat_func_slow.log | grep --line-buffered -E "^flat |^FAIL" \
		|| { echo "FAIL the fault session did not run"; exit 1; }
	@if tclsh scripts/flat_verdict.tcl $(CHECK_FLAT_SETUP_PENDING_PS) $(CHECK_FLAT_HOLD_PENDING_PS) \
		$(STA_CHECKS_DIR)/fault/flat_func_slow.txt > $(STA_CHECKS_DIR)/fault/flat_timing.txt; then \
		cat $(STA_CHECKS_DIR)/fault/flat_timing.txt; echo "FAIL flat timing passed a 700 ps period"; exit 1; fi
	@grep "^FAIL flat timing" $(STA_CHECKS_DIR)/fault/flat_timing.txt
	@grep -q "period changed to 700 ps" $(STA_CHECKS_DIR)/logs/fault_flat_func_slow.log
	@echo "PASS flat timing fails at a 700 ps period"

# Skew between the slices' port registers and the top's registers facing them, at both corners
check-boundary: $(STA_CHECKS_DIR)/top/snoop_filter.v
	@mkdir -p $(STA_CHECKS_DIR)/boundary $(STA_CHECKS_DIR)/work $(STA_CHECKS_DIR)/logs
	@set -o pipefail; status=0; for corner in $(CHECK_CORNERS); do \
		log=$(STA_CHECKS_DIR)/logs/boundary_$$corner.log; \
		$(call flat_session,flat,func,$$corner,,BOUNDARY_REPORT=$(STA_CHECKS_DIR)/boundary/$$corner.txt) \
			scripts/boundary_skew.tcl 2>&1 | tee $$log | grep --line-buffered -E "^flat |^(PASS|FAIL)" || status=1; \
		grep -q "^\(PASS\|FAIL\) boundary skew" $$log || { echo "FAIL boundary session $$corner did not finish, see $$log"; status=1; }; \
	done; exit $$status

# With the top's registers clocked 100 ps late, the boundary check must fail
check-boundary-fault: $(STA_CHECKS_DIR)/top/snoop_filter.v
	@mkdir -p $(STA_CHECKS_DIR)/fault $(STA_CHECKS_DIR)/work $(STA_CHECKS_DIR)/logs
	@echo "== boundary skew with the top's registers 100 ps late, which must fail"
	@log=$(STA_CHECKS_DIR)/logs/fault_boundary_fast.log; \
	if $(call flat_session,flat,func,fast,,BOUNDARY_REPORT=$(STA_CHECKS_DIR)/fault/boundary_fast.txt FLAT_TOP_CLOCK=ideal FLAT_TOP_LATE_PS=100) \
		scripts/boundary_skew.tcl > $$log 2>&1; then \
		grep -E "^(PASS|FAIL)" $$log; echo "FAIL the boundary check passed the top's registers 100 ps late"; exit 1; fi; \
	grep -E "^FAIL boundary skew" $$log || { tail -5 $$log; echo "FAIL the boundary fault session did not finish"; exit 1; }; \
	echo "PASS the boundary check fails with the top's registers 100 ps late"

# the slice's utilization, start and final
check-utilization:
	@mkdir -p $(STA_CHECKS_DIR)/logs
	@SLICE_DB=$(CHECK_SLICE_DB) timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
		-log $(STA_CHECKS_DIR)/logs/utilization.log scripts/utilization.tcl > /dev/null; status=$$?; \
	grep -E "^(utilization|pass|fail|PASS|FAIL)" $(STA_CHECKS_DIR)/logs/utilization.log; \
	grep -q "^PASS utilization" $(STA_CHECKS_DIR)/logs/utilization.log && test $$status -eq 0

# With the core taken a fifth smaller, the final figure must leave the window
check-utilization-fault:
	@mkdir -p $(STA_CHECKS_DIR)/logs
	@echo "== utilization with the core taken a fifth smaller, which must fail"
	@if SLICE_DB=$(CHECK_SLICE_DB) UTILIZATION_CORE_SCALE=0.8 timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit \
		-threads $(CHECK_THREADS) -log $(STA_CHECKS_DIR)/logs/utilization_fault.log scripts/utilization.tcl > /dev/null; then \
		echo "FAIL the utilization check passed a core a fifth smaller"; exit 1; fi
	@grep -E "^fail|^FAIL" $(STA_CHECKS_DIR)/logs/utilization_fault.log
	@grep -q "^fail: final utilization" $(STA_CHECKS_DIR)/logs/utilization_fault.log
	@echo "PASS the utilization check fails with the core a fifth smaller"

# Static IR drop flat at 1.25 times the power-virus power of both sign-off runs, limit 3% a rail
define ir_flat_session
IR_TOP_DB=$(CHECK_TOP_DB) IR_SLICE_DB=$(CHECK_SLICE_DB) IR_OUT=$(1) THREADS=$(CHECK_THREADS) $(2) \
		timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/ir_flat.tcl
endef

check-ir-flat:
	@mkdir -p $(STA_CHECKS_DIR)/ir $(STA_CHECKS_DIR)/logs
	@set -o pipefail; $(call ir_flat_session,$(STA_CHECKS_DIR)/ir,) 2>&1 | tee $(STA_CHECKS_DIR)/logs/ir_flat.log \
		| grep --line-buffered -E "^(ir flat|PASS|FAIL)"

# With the limit lowered to 0.5%, the same solve must fail
check-ir-flat-fault:
	@mkdir -p $(STA_CHECKS_DIR)/fault/ir $(STA_CHECKS_DIR)/logs
	@echo "== flat IR with the limit lowered to 0.5%, which must fail"
	@if $(call ir_flat_session,$(STA_CHECKS_DIR)/fault/ir,IR_LIMIT_PCT=0.5) > $(STA_CHECKS_DIR)/logs/ir_flat_fault.log 2>&1; then \
		grep -E "^(PASS|FAIL)" $(STA_CHECKS_DIR)/logs/ir_flat_fault.log; echo "FAIL the IR check passed a 0.5% limit"; exit 1; fi
	@grep -E "^FAIL ir flat: VDD" $(STA_CHECKS_DIR)/logs/ir_flat_fault.log \
		|| { tail -5 $(STA_CHECKS_DIR)/logs/ir_flat_fault.log; echo "FAIL the IR fault session did not finish"; exit 1; }
	@echo "PASS the IR check fails at a 0.5% limit"

# SLVT share of the final database of each level
check-slvt-final:
	@mkdir -p $(STA_CHECKS_DIR)/logs
	@status=0; for database in $(CHECK_SLICE_DB) $(CHECK_TOP_FINAL_DB); do \
		if [ ! -f $$database ]; then echo "FAIL SLVT: missing final database $$database"; status=1; continue; fi; \
		result=$$(SLVT_DB=$$database timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit scripts/slvt_share.tcl 2>&1); \
		code=$$?; echo "$$result" | grep -E "^(PASS|FAIL)"; \
		if [ $$code -ne 0 ] || ! echo "$$result" | grep -q "^PASS SLVT"; then status=1; fi; \
	done; exit $$status

# With the limit below the slice's share, the count must fail
check-slvt-final-fault:
	@echo "== SLVT share of the final slice against a 0.1% limit, which must fail"
	@test -f $(CHECK_SLICE_DB) || { echo "FAIL missing final database $(CHECK_SLICE_DB)"; exit 1; }
	@if SLVT_DB=$(CHECK_SLICE_DB) SLVT_LIMIT_PCT=0.1 openroad -no_init -no_splash -exit scripts/slvt_share.tcl \
		> $(STA_CHECKS_DIR)/logs/slvt_fault.log 2>&1; then \
		cat $(STA_CHECKS_DIR)/logs/slvt_fault.log; echo "FAIL the SLVT count passed a 0.1% limit"; exit 1; fi
	@grep "^FAIL SLVT" $(STA_CHECKS_DIR)/logs/slvt_fault.log
	@echo "PASS the SLVT count fails at a 0.1% limit"

# Width and area of the top's M3 and M4 wiring on the whole die: the own check that stands in for
# the sign-off DRC's rule items M3.W.1, M3.A.1 and M4.W.5, which the sign-off command judges on window
# cuts that keep a router patch at a window's edge without the wire it extends.
CHECK_TOP_GDS ?= $(BUILD)/snoop_filter/6_final.gds
CHECK_PYTHON  ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-drc-wires check-drc-wires-fault
check-drc-wires:
	@mkdir -p $(STA_CHECKS_DIR)/logs
	@set -o pipefail; python3 scripts/drc_wires.py --gds $(CHECK_TOP_GDS) --work $(STA_CHECKS_DIR)/drc_wires \
		--python $(CHECK_PYTHON) --timeout $(CHECK_TIMEOUT) | tee $(STA_CHECKS_DIR)/logs/drc_wires.log

# With an isolated sliver on M3 and a short stub on M4 added to the GDS, the check must fail on all three rules
check-drc-wires-fault:
	@mkdir -p $(STA_CHECKS_DIR)/logs
	@echo "== M3 and M4 width and area with two fault shapes, which must fail"
	@if python3 scripts/drc_wires.py --gds $(CHECK_TOP_GDS) --work $(STA_CHECKS_DIR)/fault/drc_wires --fault \
		--python $(CHECK_PYTHON) --timeout $(CHECK_TIMEOUT) > $(STA_CHECKS_DIR)/logs/drc_wires_fault.log 2>&1; then \
		cat $(STA_CHECKS_DIR)/logs/drc_wires_fault.log; echo "FAIL the wiring DRC passed the fault shapes"; exit 1; fi
	@for rule in M3.W.1 M3.A.1 M4.W.5; do grep -q "^drc wires: $$rule [1-9][0-9]* markers" $(STA_CHECKS_DIR)/logs/drc_wires_fault.log \
		|| { cat $(STA_CHECKS_DIR)/logs/drc_wires_fault.log; echo "FAIL the fault shapes gave no $$rule marker"; exit 1; }; done
	@echo "PASS the wiring DRC fails on the fault shapes, on all three rules"
