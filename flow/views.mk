# moresca_dpd hand-off views and their checks
PYTHON ?= python3
VIEWS_DIR ?= $(BUILD)/views
VIEWS_RESULTS ?= $(BUILD)/results/asap7/moresca_dpd/$(VARIANT)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_CORNERS = ss tt ff
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/moresca_dpd_$(corner).lib)
VIEWS_GRADE = $(call config_value,MORESCA_GRADE)
VIEWS_ENV = VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
	VIEWS_SDC=$(abspath $(VIEWS_DIR))/moresca_dpd.sdc VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	MORESCA_GRADE="$(VIEWS_GRADE)"

.PHONY: views check-views check-vt-mix check-clock-tree

VIEWS_MODES = func shift
VIEWS_HANDOFF_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/moresca_dpd_$(mode).sdc)

views: $(VIEWS_DIR)/moresca_dpd.lef $(VIEWS_DIR)/moresca_dpd.v $(VIEWS_DIR)/moresca_dpd.spef \
	$(VIEWS_DIR)/moresca_dpd.sdc $(VIEWS_LIBERTY) $(VIEWS_HANDOFF_SDC)

# Constraints
# write_timing_model counts the clock ports' driving cell into every arc, so the copy goes without it. A
# grade other than the first is named at the top of the copy.
$(VIEWS_DIR)/moresca_dpd.sdc: flow/moresca_dpd.sdc
	mkdir -p $(@D)
	{ $(if $(VIEWS_GRADE),echo "set MORESCA_GRADE $(VIEWS_GRADE)";) \
		sed '/^set_driving_cell .*{clk axi_clk}/d' $<; } > $@.tmp
	test $$(wc -l < $@.tmp) -eq $$(($$(wc -l < $<) - 1 $(if $(VIEWS_GRADE),+ 1)))
	mv $@.tmp $@

# Abstract and netlist
$(VIEWS_DIR)/moresca_dpd.lef $(VIEWS_DIR)/moresca_dpd.v &: $(VIEWS_DB) flow/views/write_abstract.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) openroad -no_splash -exit -threads 2 flow/views/write_abstract.tcl \
		> $(VIEWS_DIR)/abstract.log 2>&1 || (tail -20 $(VIEWS_DIR)/abstract.log; false)

# Parasitics
# The extraction rules hold a single corner, so one SPEF serves SS, TT and FF.
$(VIEWS_DIR)/moresca_dpd.spef: $(VIEWS_SPEF)
	mkdir -p $(@D)
	cp $< $@

# Liberty models, one openroad session per corner
$(VIEWS_DIR)/moresca_dpd_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_DIR)/moresca_dpd.sdc \
	flow/views/write_model.tcl flow/views/corners.tcl
	VIEWS_CORNER=$* $(VIEWS_ENV) openroad -no_splash -exit -threads 2 flow/views/write_model.tcl \
		> $(VIEWS_DIR)/model_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/model_$*.log; false)

# Integration constraints, one session per mode
$(VIEWS_DIR)/moresca_dpd_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) flow/moresca_dpd.sdc flow/views/write_sdc.tcl \
	flow/views/corners.tcl
	mkdir -p $(@D)
	VIEWS_MODE=$* VIEWS_BLOCK_SDC=$(abspath flow/moresca_dpd.sdc) $(VIEWS_ENV) \
		openroad -no_splash -exit -threads 2 flow/views/write_sdc.tcl \
		> $(VIEWS_DIR)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/sdc_$*.log; false)
	! grep -q "signoff\|at_mean_arrival" $@

# Checks
check-views: views
	$(PYTHON) tests/check_views.py --views $(VIEWS_DIR) $(if $(VIEWS_WORK),--work $(VIEWS_WORK))

check-vt-mix:
	openroad -python -exit -no_splash tests/check_vt_mix.py $(VIEWS_DB)

check-clock-tree:
	tclsh tests/check_clock_tree.tcl -db $(VIEWS_DB) -spef $(VIEWS_SPEF)
