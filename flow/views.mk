# Hand-off views of both levels

VIEW_MODES := func shift mbist
TOP_VIEWS  := $(TOP_DIR)/views

# corner name of each view suffix
view_corner = $(word 2,$(subst :, ,$(filter $(1):%,SS:slow TT:typical FF:fast)))

# Fail where reading the parasitics or the constraints warned, then keep the read-back's lines: $(1) log
define handoff_result
	@if sed -n '/^handoff read begin/,/^handoff read end/p' $(1) | grep -E "WARNING|ERROR"; then \
		echo "FAIL reading a view warned, see $(1)"; exit 1; fi
	@grep -E "^(handoff:|slack)" $(1) > $@.part && mv $@.part $@
	@cat $@
endef

.PHONY: views slice-handoff top-handoff

views: slice-handoff top-handoff

# The slice's constraints source their port budgets from their own folder, so they are installed
# as they stand.
$(SLICE_DIR)/views/sf_slice_%.sdc: constraints/sf_slice_%.sdc
	@mkdir -p $(@D)
	cp $< $@

SLICE_HANDOFF := $(SLICE_DIR)/6_final.gds $(SLICE_VIEW_FILES) $(foreach corner,SS TT FF,$(SLICE_DIR)/views/sf_slice_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES) ports,$(SLICE_DIR)/views/sf_slice_$(mode).sdc)

# Read every slice view back, one session a mode with every corner loaded
$(SLICE_DIR)/handoff_check_%.txt: $(SLICE_HANDOFF) $(SLICE_FLOW)/handoff_check.tcl $(SLICE_COMMON)
	@mkdir -p $(SLICE_DIR)/logs
	@echo "== sf_slice hand-off read-back, $* mode"
	SLICE_DIR=$(SLICE_DIR) THREADS=$(THREADS) SLICE_MODE=$* \
		/usr/bin/time -f "handoff_check_$*: %e s, %M kB peak" -o $(SLICE_DIR)/logs/handoff_check_$*.time \
		openroad -no_init -no_splash -exit -threads $(THREADS) -log $(SLICE_DIR)/logs/handoff_check_$*.log \
		$(SLICE_FLOW)/handoff_check.tcl > $(SLICE_DIR)/logs/handoff_check_$*.out 2>&1 \
		|| { tail -20 $(SLICE_DIR)/logs/handoff_check_$*.out; exit 1; }
	@cat $(SLICE_DIR)/logs/handoff_check_$*.time
	$(call handoff_result,$(SLICE_DIR)/logs/handoff_check_$*.log)

slice-handoff: $(foreach mode,$(VIEW_MODES),$(SLICE_DIR)/handoff_check_$(mode).txt)

# The top's abstract, one timing model a corner with that corner alone loaded, and each mode's
# constraints as the tool reads them
TOP_HANDOFF_ENV := SLICE_LIB_TYPICAL=$(SLICE_VIEWS)/sf_slice_TT.lib
TOP_HANDOFF_INPUTS := $(TOP_DIR)/6_final.odb $(TOP_DIR)/snoop_filter.spef $(TOP_FLOW)/handoff.tcl $(TOP_COMMON) \
	$(TOP_SLICE_VIEWS) $(SLICE_VIEWS)/sf_slice_TT.lib

$(TOP_VIEWS)/snoop_filter.lef: $(TOP_DIR)/6_final.odb $(TOP_FLOW)/handoff.tcl
	$(call top_stage,handoff,handoff_abstract,TOP_VIEW=abstract)

$(TOP_VIEWS)/snoop_filter_%.lib: $(TOP_HANDOFF_INPUTS)
	$(call top_stage,handoff,handoff_model_$*,TOP_VIEW=model TOP_CORNER=$(call view_corner,$*) $(TOP_HANDOFF_ENV))

$(TOP_VIEWS)/snoop_filter_%.sdc: constraints/snoop_filter_%.sdc constraints/snoop_filter_common.sdc $(TOP_HANDOFF_INPUTS)
	$(call top_stage,handoff,handoff_sdc_$*,TOP_VIEW=sdc TOP_MODE=$* $(TOP_HANDOFF_ENV))

# The kit has one set of extraction rules, so every corner's SPEF is the one extraction of the
# final database, linked under the corner's name.
$(TOP_VIEWS)/snoop_filter_%.spef: $(TOP_DIR)/snoop_filter.spef
	@mkdir -p $(@D)
	ln -sf ../snoop_filter.spef $@

$(TOP_VIEWS)/snoop_filter.v: $(TOP_DIR)/snoop_filter.v
	@mkdir -p $(@D)
	ln -sf ../snoop_filter.v $@

TOP_HANDOFF := $(TOP_DIR)/6_final.gds $(TOP_VIEWS)/snoop_filter.lef $(TOP_VIEWS)/snoop_filter.v \
	$(foreach corner,SS TT FF,$(TOP_VIEWS)/snoop_filter_$(corner).lib $(TOP_VIEWS)/snoop_filter_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/snoop_filter_$(mode).sdc)

# Read every top view back, one session a mode with every corner loaded
$(TOP_DIR)/handoff_check_%.txt: $(TOP_HANDOFF) $(TOP_FLOW)/handoff_check.tcl $(TOP_COMMON) $(TOP_SLICE_VIEWS) \
		$(SLICE_VIEWS)/sf_slice_TT.lib
	$(call top_stage,handoff_check,handoff_check_$*,TOP_MODE=$* $(TOP_HANDOFF_ENV))
	$(call handoff_result,$(TOP_DIR)/logs/handoff_check_$*.log)

top-handoff: $(foreach mode,$(VIEW_MODES),$(TOP_DIR)/handoff_check_$(mode).txt)
