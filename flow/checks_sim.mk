# Simulation checks on the final netlists

CHECKS_DIR     := $(BUILD)/checks_sim
CHECKS_TIMEOUT ?= 3600

# The slice is checked routed. The top is checked routed once it is, and placed until then.
CHECKS_SLICE_DB ?= $(BUILD)/sf_slice/6_final.odb
CHECKS_TOP_DB   ?= $(or $(wildcard $(BUILD)/snoop_filter/6_final.odb),$(BUILD)/snoop_filter/4_place.odb)
CHECKS_SLICE_V  := $(CHECKS_DIR)/sf_slice_$(basename $(notdir $(CHECKS_SLICE_DB))).v
CHECKS_TOP_V    := $(CHECKS_DIR)/snoop_filter_$(basename $(notdir $(CHECKS_TOP_DB))).v

# Cell models from the typical Liberty of all three thresholds
CHECKS_LIBERTY   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(CHECKS_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)) \
	$(wildcard $(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_*.lib))
CHECKS_CELLS     := $(CHECKS_DIR)/models/asap7_cells.v
CHECKS_PACKAGE   := $(CHECKS_DIR)/models/sf_fault_pkg.sv
CHECKS_MODELS    := models/fakeram_256x64.sv models/fakeregfile_64x64.sv models/fakeram7_64x28.sv
CHECKS_LIBRARY   := --library $(CHECKS_CELLS) --library tests/netlist/asap7_extra_cells.v --library $(CHECKS_PACKAGE)

.PHONY: check-scan check-scan-slice check-scan-top check-scan-fault \
	check-xprop check-xprop-rtl check-xprop-slice check-xprop-top check-xprop-fault \
	check-bist-netlist check-bist-netlist-fault

# Buffers and inverters AND their input with 1, because Icarus passes a floating input on as Z,
# which then loses to any other driver of the net instead of showing the conflict as X.
$(CHECKS_CELLS):
	@mkdir -p $(@D)
	@test -n "$(CHECKS_CELL_LIBS)" || { echo "FAIL: no Liberty under $(CHECKS_LIBERTY)"; exit 1; }
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(CHECKS_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
		opt_clean -purge; write_verilog -noattr $@.tmp"
	sed -e 's/^  assign Y = A;$$/  assign Y = A \& 1'"'"'b1;/' -e 's/^  assign Y = ~A;$$/  assign Y = ~(A \& 1'"'"'b1);/' $@.tmp > $@
	rm $@.tmp
	@test $$(grep -c "^module" $@) -gt 500 || { echo "FAIL: too few cell models in $@"; rm $@; exit 1; }

# Index the string, since Icarus has no getc method.
$(CHECKS_PACKAGE): tb/sf_fault_pkg.sv
	@mkdir -p $(@D)
	sed 's/\.getc(\([^()]*\))/[\1]/g' $< > $@

# Write a database's netlist when it is missing or older than the database.
define checks_netlist
	@test -f $(1) || { echo "FAIL: $(1) is missing"; exit 1; }
	@if [ ! $(2) -nt $(1) ]; then \
		echo "== netlist of $(1)"; \
		mkdir -p $(CHECKS_DIR); \
		CHECKS_DB=$(1) CHECKS_NETLIST=$(2) openroad -no_init -no_splash -exit -threads 1 -log $(2).log \
			scripts/scan_shift_write_netlist.tcl > /dev/null || { tail -5 $(2).log; rm -f $(2); exit 1; }; \
	fi
endef

.PHONY: $(CHECKS_SLICE_V) $(CHECKS_TOP_V)
$(CHECKS_SLICE_V):
	$(call checks_netlist,$(CHECKS_SLICE_DB),$@)

$(CHECKS_TOP_V):
	$(call checks_netlist,$(CHECKS_TOP_DB),$@)

CHECKS_INPUTS := $(CHECKS_CELLS) $(CHECKS_PACKAGE)

# scan shift, the slice alone and the top with the slices in place
CHECKS_SCAN_SLICE := python3 scripts/scan_shift.py --top sf_slice --clock clk --enable scan_en \
	--scan-in scan_in --scan-out scan_out $(CHECKS_LIBRARY) --library models/fakeram_256x64.sv \
	--timeout $(CHECKS_TIMEOUT) --netlist $(CHECKS_SLICE_V)

check-scan: check-scan-slice check-scan-top
	@echo "PASS check-scan: every chain of sf_slice and snoop_filter shifts"

check-scan-slice: $(CHECKS_INPUTS) $(CHECKS_SLICE_V)
	@echo "== scan shift, sf_slice from $(CHECKS_SLICE_DB)"
	set -o pipefail; $(CHECKS_SCAN_SLICE) --work $(CHECKS_DIR)/scan_slice | tee $(CHECKS_DIR)/scan_slice.log

check-scan-top: $(CHECKS_INPUTS) $(CHECKS_SLICE_V) $(CHECKS_TOP_V)
	@echo "== scan shift, snoop_filter from $(CHECKS_TOP_DB) with sf_slice from $(CHECKS_SLICE_DB)"
	set -o pipefail; python3 scripts/scan_shift.py --top snoop_filter --clock test_clk --enable test_scan_en \
		--scan-in test_scan_in --scan-out test_scan_out --hold test_mode=1 $(CHECKS_LIBRARY) \
		$(addprefix --library ,$(CHECKS_MODELS)) --timeout $(CHECKS_TIMEOUT) \
		--netlist $(CHECKS_TOP_V) --netlist $(CHECKS_SLICE_V) --work $(CHECKS_DIR)/scan_top \
		| tee $(CHECKS_DIR)/scan_top.log

# The check must fail on chain 1 alone when one of its links is cut, swapped or inverted.
check-scan-fault: $(CHECKS_INPUTS) $(CHECKS_SLICE_V)
	@set -o pipefail; for kind in cut swap invert; do \
		echo "== scan shift, sf_slice with a $$kind link in chain 1"; \
		log=$(CHECKS_DIR)/scan_fault_$$kind.log; \
		if $(CHECKS_SCAN_SLICE) --break $$kind --break-chain 1 --work $(CHECKS_DIR)/scan_fault_$$kind | tee $$log; then \
			echo "FAIL check-scan-fault: the scan check passed a $$kind link"; exit 1; \
		fi; \
		if ! grep -q "^chain 1: .*shift FAIL" $$log || [ $$(grep -c "^chain [0-9]*: .*(trace ok).*shift ok$$" $$log) -ne 3 ] \
			|| ! grep -q "^FAIL scan shift sf_slice: chain 1\b" $$log; then \
			echo "FAIL check-scan-fault: the $$kind link did not fail chain 1 alone"; exit 1; \
		fi; \
	done
	@echo "PASS check-scan-fault: the scan check fails chain 1 alone on a cut, a swapped and an inverted link"

# four-state simulation of the top's RTL, the slice's netlist and the top's netlist
CHECKS_XPROP_RTL := python3 scripts/xprop.py --bench tests/netlist/xprop_tb.sv --bench-top xprop_tb \
	--design designs/snoop_filter.json --package tb/sf_fault_pkg.sv \
	$(addprefix --model ,$(CHECKS_MODELS)) $(addprefix --blackbox ,$(basename $(notdir $(CHECKS_MODELS)))) \
	$(addprefix --kit-library ,$(filter %_RVT_TT_nldm_220123.lib %INVBUF_RVT_TT_nldm_220122.lib.gz \
		%AO_RVT_TT_nldm_211120.lib.gz,$(CHECKS_CELL_LIBS))) \
	$(CHECKS_LIBRARY) --timeout $(CHECKS_TIMEOUT)

check-xprop: check-xprop-rtl check-xprop-slice check-xprop-top
	@echo "PASS check-xprop: no unknown control output in the top's RTL, the slice or the top's netlist"

check-xprop-rtl: $(CHECKS_INPUTS)
	@echo "== four-state simulation, snoop_filter RTL"
	set -o pipefail; $(CHECKS_XPROP_RTL) --work $(CHECKS_DIR)/xprop_rtl | tee $(CHECKS_DIR)/xprop_rtl.log

check-xprop-slice: $(CHECKS_INPUTS) $(CHECKS_SLICE_V)
	@echo "== four-state simulation, sf_slice from $(CHECKS_SLICE_DB)"
	set -o pipefail; python3 scripts/xprop.py --bench tests/netlist/xprop_slice_tb.sv --bench-top xprop_slice_tb \
		--netlist $(CHECKS_SLICE_V) --model models/fakeram_256x64.sv $(CHECKS_LIBRARY) \
		--timeout $(CHECKS_TIMEOUT) --work $(CHECKS_DIR)/xprop_slice | tee $(CHECKS_DIR)/xprop_slice.log

check-xprop-top: $(CHECKS_INPUTS) $(CHECKS_SLICE_V) $(CHECKS_TOP_V)
	@echo "== four-state simulation, snoop_filter from $(CHECKS_TOP_DB) with sf_slice from $(CHECKS_SLICE_DB)"
	set -o pipefail; python3 scripts/xprop.py --bench tests/netlist/xprop_tb.sv --bench-top xprop_tb \
		--netlist $(CHECKS_TOP_V) --netlist $(CHECKS_SLICE_V) $(addprefix --model ,$(CHECKS_MODELS)) \
		$(CHECKS_LIBRARY) --timeout $(CHECKS_TIMEOUT) --work $(CHECKS_DIR)/xprop_top | tee $(CHECKS_DIR)/xprop_top.log

# The check must fail on the snoop valids when the egress buffers' count has no reset.
CHECKS_XPROP_FAULT_FILE := rtl/sf_egress_buffer.sv
CHECKS_XPROP_FAULT_LINE := count <= 2'd0;

check-xprop-fault: $(CHECKS_INPUTS)
	@echo "== four-state simulation, snoop_filter RTL without '$(CHECKS_XPROP_FAULT_LINE)' in $(CHECKS_XPROP_FAULT_FILE)"
	@set -o pipefail; log=$(CHECKS_DIR)/xprop_fault.log; \
	if $(CHECKS_XPROP_RTL) --remove-reset $(CHECKS_XPROP_FAULT_FILE) "$(CHECKS_XPROP_FAULT_LINE)" \
		--work $(CHECKS_DIR)/xprop_fault | tee $$log; then \
		echo "FAIL check-xprop-fault: the four-state check passed a register without reset"; exit 1; \
	fi; \
	if ! grep -q "^  ERROR cycle [0-9]*: snp_valid" $$log || ! grep -q "^FAIL xprop" $$log; then \
		echo "FAIL check-xprop-fault: the check did not fail on an unknown snoop valid"; exit 1; \
	fi
	@echo "PASS check-xprop-fault: the four-state check fails on the register without reset"

# memory BIST through the top's netlist with the slices' netlists in place, then one run for each
# stuck bit: in a way (slice and way), a tracker bank, or the log
CHECKS_BIST_FAULT ?= way bank log
CHECKS_BIST_SLICE ?= 2
CHECKS_BIST_WAY   ?= 5
CHECKS_BIST_BANK  ?= 1
CHECKS_BIST_SEED  ?= 1

CHECKS_BIST = python3 scripts/bist_netlist.py --bench tests/netlist/bist_tb.sv --srams 35 $(CHECKS_LIBRARY) \
	$(addprefix --library ,$(CHECKS_MODELS)) --timeout $(CHECKS_TIMEOUT) \
	--netlist $(CHECKS_TOP_V) --netlist $(CHECKS_SLICE_V)

check-bist-netlist: $(CHECKS_INPUTS) $(CHECKS_SLICE_V) $(CHECKS_TOP_V)
	@echo "== memory BIST, snoop_filter from $(CHECKS_TOP_DB) with sf_slice from $(CHECKS_SLICE_DB)"
	set -o pipefail; $(CHECKS_BIST) $(addprefix --fault ,$(CHECKS_BIST_FAULT)) --fault-slice $(CHECKS_BIST_SLICE) \
		--fault-way $(CHECKS_BIST_WAY) --fault-bank $(CHECKS_BIST_BANK) --seed $(CHECKS_BIST_SEED) \
		--work $(CHECKS_DIR)/bist | tee $(CHECKS_DIR)/bist.log

# The check must fail when a way SRAM is never written, and when a slice's fail flag is lost.
check-bist-netlist-fault: $(CHECKS_INPUTS) $(CHECKS_SLICE_V) $(CHECKS_TOP_V)
	@set -o pipefail; for entry in write_enable:"ERROR clean run: test_mbist_fail" fail_flag:"ERROR way SRAM of slice 2 way 5: test_mbist_fail is 0"; do \
		kind=$${entry%%:*}; expected=$${entry#*:}; \
		echo "== memory BIST with a broken $$kind"; \
		log=$(CHECKS_DIR)/bist_fault_$$kind.log; \
		if $(CHECKS_BIST) --fault way --fault-slice 2 --fault-way 5 --break $$kind \
			--work $(CHECKS_DIR)/bist_fault_$$kind | tee $$log; then \
			echo "FAIL check-bist-netlist-fault: the BIST check passed a broken $$kind"; exit 1; \
		fi; \
		if ! grep -q "^  $$expected" $$log || ! grep -q "^FAIL bist" $$log; then \
			echo "FAIL check-bist-netlist-fault: the broken $$kind did not fail the expected step"; exit 1; \
		fi; \
	done
	@echo "PASS check-bist-netlist-fault: the BIST check fails on an unwritten way SRAM and on a lost fail flag"

# Throughput on random slices: the figure of the top's sign-off run against two requests a cycle
THROUGHPUT_REPORT ?= $(BUILD)/signoff/snoop_filter/report.json

.PHONY: check-throughput-random check-throughput-random-fault
check-throughput-random:
	@python3 scripts/throughput_random.py $(THROUGHPUT_REPORT)

# A report without the figure or with it at 1.99 must fail, and the same report at 2.0 must pass.
check-throughput-random-fault:
	@mkdir -p $(CHECKS_DIR)/throughput
	@echo "== throughput check without the figure and at 1.99, which must fail, and at 2.0, which must pass"
	@python3 -c 'import json, sys; \
		report = json.load(open(sys.argv[1])); figures = report["checks"]["bench"]["figures"]; \
		figures.pop("bench_requests_per_cycle_random_slices", None); json.dump(report, open(sys.argv[2], "w")); \
		figures["bench_requests_per_cycle_random_slices"] = {"value": 1.99}; json.dump(report, open(sys.argv[3], "w")); \
		figures["bench_requests_per_cycle_random_slices"] = {"value": 2.0}; json.dump(report, open(sys.argv[4], "w"))' \
		$(THROUGHPUT_REPORT) $(CHECKS_DIR)/throughput/missing.json $(CHECKS_DIR)/throughput/below.json \
		$(CHECKS_DIR)/throughput/met.json
	@if python3 scripts/throughput_random.py $(CHECKS_DIR)/throughput/missing.json; then \
		echo "FAIL the throughput check passed a report without the figure"; exit 1; fi
	@if python3 scripts/throughput_random.py $(CHECKS_DIR)/throughput/below.json; then \
		echo "FAIL the throughput check passed a figure of 1.99"; exit 1; fi
	@python3 scripts/throughput_random.py $(CHECKS_DIR)/throughput/met.json \
		|| { echo "FAIL the throughput check failed a figure of 2.0"; exit 1; }
	@echo "PASS the throughput check fails without the figure and passes at 2.0"
